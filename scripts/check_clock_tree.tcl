set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set insertion_target [expr {[info exists ::env(CLOCK_INSERTION)] ? $::env(CLOCK_INSERTION) : 3.5}]
set insertion_tolerance 0.05
set window_limit 0.6
set slow_corner ss_100C_1v60
set failures 0

proc check {name passed detail} {
  global failures corner mode
  puts [format "%-5s %-14s %-6s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $corner $mode $name $detail]
  if {!$passed} { incr failures }
}

# DESIGN
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach liberty $::env(CLOCK_LIBERTY) { read_liberty $liberty }
read_def $::env(LAYOUT_DEF)

# CONSTRAINTS
# A clock-path slew limit is noted as the constraints set it, because the timer
# has no query that returns it.
set clock_slew_limits {}
rename set_max_transition constraints_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set clocks [lmap object [concat {*}[lrange $values 1 end]] { get_name $object }]
    lappend ::clock_slew_limits [list [lindex $values 0] $clocks]
  }
  constraints_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay is measured without the derates, which sign-off adds on top.
unset_timing_derate

# PARASITICS
if {[file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
  write_spef $::env(CLOCK_SPEF)
  read_spef $::env(CLOCK_SPEF)
}

# CLOCK NETWORK
# Walks from the net of the clock port through buffers and inverters.
# Register clock pins and SRAM clock pins end the walk. A clock gate is a node
# of the tree, not an end point, so the walk goes on behind it and the gate's
# own clock pin is kept apart. Cells without outputs (antenna diodes) are no
# sinks. Each pin keeps the number of inversions above it.
proc walk {net inversions} {
  global tree_pins sinks
  if {$net eq ""} return
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend tree_pins [list $driver $inversions]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend tree_pins [list $load $inversions]
    set cell [get_cells -of_objects $load]
    set library_cell [get_lib_cells -of_objects $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} continue
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set next [expr {$inversions + [get_property $library_cell is_inverter]}]
      foreach output $outputs { walk [get_nets -of_objects $output] $next }
    } elseif {[get_property $load is_register_clock]} {
      lappend sinks [list $load $inversions [expr {[get_property $library_cell is_memory] ? "sram" : "flop"}]]
    } else {
      set clock_outputs [lmap output $outputs { expr {[sta::is_clock $output] ? $output : [continue]} }]
      lappend sinks [list $load $inversions [expr {[llength $clock_outputs] ? "gate" : "other"}]]
      foreach output $clock_outputs { walk [get_nets -of_objects $output] $inversions }
    }
  }
}

proc arrival {pin inversions} {
  get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]
}

proc slew {pin} { get_property $pin slew_max }

# ARRIVALS
foreach clock {core_clk cfg_clk} {
  set tree_pins {}
  set sinks {}
  walk [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]] 0

  set counts [dict create flop 0 gate 0 sram 0 other 0]
  set times {}
  set gate_times {}
  foreach sink $sinks {
    lassign $sink pin inversions kind
    dict incr counts $kind
    switch $kind {
      flop - sram { lappend times [arrival $pin $inversions] }
      gate { lappend gate_times [arrival $pin $inversions] }
    }
  }
  set sink_pins [lmap sink $sinks { get_full_name [lindex $sink 0] }]
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] ni $sink_pins} { incr missing }
  }

  check "$clock sinks" [expr {[llength $times] > 0 && $missing == 0 && [dict get $counts other] == 0}] \
    [format "%d flops, %d SRAM pins, %d not reached, %d other loads" \
      [dict get $counts flop] [dict get $counts sram] $missing [dict get $counts other]]
  if {![llength $times]} continue

  # Insertion and window over the register and SRAM clock pins alone
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set window [expr {$latest - $earliest}]
  if {$clock eq "core_clk" && $corner eq $slow_corner} {
    check "$clock insertion" [expr {abs($mean - $insertion_target) <= $insertion_tolerance}] \
      [format "mean %.3f ns, target %.2f +- %.2f ns" $mean $insertion_target $insertion_tolerance]
  } else {
    check "$clock insertion" 1 [format "mean %.3f ns" $mean]
  }
  check "$clock window" [expr {$window <= $window_limit}] \
    [format "%.3f ns (%.3f to %.3f), limit %.1f ns" $window $earliest $latest $window_limit]

  # Clock gates, which lead their own flops by the gate delay
  if {[llength $gate_times]} {
    check "$clock gates" 1 [format "%d gates, mean %.3f ns (%.3f to %.3f), not in the window" \
      [llength $gate_times] [expr {[tcl::mathop::+ {*}$gate_times] / [llength $gate_times]}] \
      [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
  }

  set limits {}
  foreach entry $clock_slew_limits {
    lassign $entry value clocks
    if {$clock in $clocks} { lappend limits $value }
  }
  if {[llength $limits]} {
    set limit [tcl::mathfunc::min {*}$limits]
    set over [lmap entry $tree_pins { expr {[slew [lindex $entry 0]] > $limit ? [lindex $entry 0] : [continue]} }]
    set worst [tcl::mathfunc::max {*}[lmap entry $tree_pins { slew [lindex $entry 0] }]]
    check "$clock slew" [expr {[llength $over] == 0}] \
      [format "worst %.3f ns on %d pins, limit %.3f ns, %d over" $worst [llength $tree_pins] $limit [llength $over]]
    foreach pin [lrange $over 0 9] { puts [format "      %.3f ns %s" [slew $pin] [get_full_name $pin]] }
  } else {
    check "$clock slew" 1 "the constraints set no clock-path slew limit"
  }
}

exit [expr {$failures > 0}]
