# SPARES
# Once legalized, the spare clusters are held where the pool's list puts
# them, so that the tree, repair and the ECO move none of them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# GUARDS
# The flow stops at placement on an endpoint that no constraint times or on a
# supply net that is not one connected grid.
set setup_file $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $setup_file
set setup_report [open $setup_file]
set setup_text [read $setup_report]
close $setup_report
if {[regexp -line {^Warning: .*} $setup_text warning]} {
  utl::error FLW 913 "constraints leave gaps, see $setup_file: $warning"
}
check_power_grid -net VDD
check_power_grid -net VSS

# WORST PATH OF EACH UNIT
# Setup endpoints at the slow corner are grouped by the unit in their instance
# name (u_rob.slot_state belongs to u_rob). Ports and the top's own registers
# form the group top.
set report_file $::env(REPORTS_DIR)/3_unit_paths.rpt
set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1]

set worst {}
set failing {}
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  set unit [expr {[regexp {^(u_[a-z0-9_]+)[./]} [string map {\\ {}} $name] -> prefix] ? $prefix : "top"}]
  if {![dict exists $worst $unit]} {
    dict set worst $unit $end
    dict set failing $unit 0
  }
  if {[get_property $end slack] < 0} { dict incr failing $unit }
}

set report [open $report_file w]
puts $report [format "%-12s %10s %8s  %s" unit "slack ns" failing endpoint]
dict for {unit end} $worst {
  puts $report [format "%-12s %10.3f %8d  %s" $unit [get_property $end slack] \
    [dict get $failing $unit] [get_full_name [get_property $end endpoint]]]
}
puts $report ""
close $report

dict for {unit end} $worst {
  report_checks -path_delay max -corner slow -to [get_property $end endpoint] -format full_clock_expanded -digits 3 >> $report_file
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
