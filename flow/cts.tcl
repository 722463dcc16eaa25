# ROOT DELAY
# The top's budgets assume a mean insertion delay of 3.5 ns at ss. The tree
# comes out shorter, and buffers between the clock pin and the root make up
# the difference. Every sink gets the same delay, so the window does not
# change. The mean is taken at the register clock pins, without derates and
# on the slow corner's wire values. Routing and the tree's repair on the
# routed wires add 0.13 to 0.18 ns to it, and the root delay stage on the
# routed wires makes up the rest, so the target here is 3.22 ns. On the
# derivative they added 0.45 ns, and its target is set in the flow's settings.
set target [expr {[info exists ::env(CLOCK_ROOT_TARGET)] ? $::env(CLOCK_ROOT_TARGET) : 3.22}]
set delay_cell sky130_fd_sc_hd__clkbuf_8
set trim_cells {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}

proc mean_insertion {} {
  estimate_parasitics -placement
  set pins [all_registers -clock core_clk -clock_pins]
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}

proc add_root_buffer {cell x} {
  insert_buffer -buffer_cell $cell -net core_clk -location [list $x 20.0] \
    -buffer_name clock_delay -net_name clock_delay
}

unset_timing_derate
set_extraction_rules_file $::env(SLOW_RC_RULES)
set port [[ord::get_db_block] findBTerm core_clk]
set x [expr {[[$port getBBox] xMin] / 1000.0}]
set mean [mean_insertion]
utl::info FLW 915 [format "core_clk tree: mean insertion %.3f ns at ss" $mean]
if {$mean > $target} { utl::warn FLW 917 [format "core_clk tree is %.3f ns over its target before any root buffer" [expr {$mean - $target}]] }

# Whole buffers while a whole step still fits
set step 0.25
set added 0
while {$target - $mean > $step} {
  add_root_buffer $delay_cell $x
  set later [mean_insertion]
  set step [expr {$later - $mean}]
  set mean $later
  incr added
}

# One more buffer, of the size that lands nearest the target. A whole buffer
# adds about 0.13 ns here, and its five sizes spread that over 0.06 ns.
if {$target - $mean > 0.02} {
  set before $mean
  set trim [add_root_buffer $delay_cell $x]
  set best {}
  foreach cell $trim_cells {
    replace_cell $trim sky130_fd_sc_hd__$cell
    set trial [mean_insertion]
    utl::info FLW 918 [format "core_clk tree: last root buffer %s gives %.3f ns" $cell $trial]
    set error [expr {abs($trial - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $cell $error] }
  }
  if {[lindex $best 1] < $target - $before} {
    replace_cell $trim sky130_fd_sc_hd__[lindex $best 0]
    incr added
  } else {
    remove_buffers $trim
  }
  set mean [mean_insertion]
}
utl::info FLW 916 [format "core_clk tree: %d root buffers, mean insertion %.3f ns at ss" $added $mean]
set_estimate_model openroad
estimate_parasitics -placement

# PORT BUDGETS BEHIND THE TREE
# Port delays count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
