# DESIGN
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach liberty $::env(GRADE_LIBERTY) { read_liberty $liberty }
read_def $::env(LAYOUT_DEF)
read_spef $::env(GRADE_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# One line for each setup endpoint under GRADE_SLACK ns, worst first, with its
# worst path's start, and the clock of each.
set out $::env(GRADE_OUT)
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(GRADE_SLACK) -sort_by_slack]
set file [open $out/endpoints.tsv w]
puts $file "slack\tstart\tend\tlaunch\tcapture"
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  puts $file [format "%.4f\t%s\t%s\t%s\t%s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]]
}
close $file

# WORST PATHS
report_checks -path_delay max -group_path_count $::env(GRADE_PATHS) -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 4 > $out/paths.rpt

report_worst_slack -max -digits 4
report_tns -digits 4
puts "GRADE endpoints [llength $ends]"
