# ROOT DELAY ON ROUTED WIRES
# The root buffers were chosen on placement estimates, and routing with the
# repair of the routed tree moved the mean by 0.07 to 0.26 ns. The mean is
# measured again on the extracted wires, and the root is given whichever
# change lands nearest the target: the last root buffer resized, or one whole
# buffer more, sized. The root nets are short, so each change is priced by its
# difference on placement estimates, and only the nets that it touches are
# routed again. This session's extraction reads the mean about 0.06 ns below
# the tree check and sign-off on the same layout, so the target here is 3.44
# ns for their 3.5 ns.
set ::root_target 3.44
set ::root_cells {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}

proc register_mean {} {
  set pins [all_registers -edge_triggered -clock core_clk -clock_pins]
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}

# The root buffers, from the clock pin down to the tree's own root.
proc root_buffers {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm core_clk] getNet]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clock_delay* [$inst getName]] && [$iterm isInputSignal]} { set next $inst }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

# The rows beside the clock pin are full by now, so a buffer added here goes
# where the trunk climbs from the last root buffer.
proc add_root_buffer {cell} {
  set last [lindex [root_buffers] end]
  lassign [$last getLocation] x y
  set net [[$last findITerm X] getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -net [$net getName] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 40.0}]] \
    -buffer_name clock_delay -net_name clock_delay
}

# Both modes are loaded, and the mean is read over every scene, so the derates
# come off in each.
foreach mode {shift func} {
  set_mode $mode
  unset_timing_derate
}
catch {define_process_corner -ext_model_index 0 X}
proc read_routed {} {
  extract_parasitics -ext_model_file $::env(SLOW_RC_RULES)
  write_spef $::env(RESULTS_DIR)/root_delay.spef
  read_spef $::env(RESULTS_DIR)/root_delay.spef
}
read_routed
set ::routed_mean [register_mean]
estimate_parasitics -placement
set ::estimated_mean [register_mean]
utl::info FLW 930 [format "core_clk root: routed mean %.3f ns, %.3f ns on estimates" $::routed_mean $::estimated_mean]

# Each size is tried in place and priced on estimates. A whole buffer more is
# added only where no size of the last one comes within 0.04 ns.
proc best_size {inst} {
  set best {}
  foreach cell $::root_cells {
    replace_cell [$inst getName] sky130_fd_sc_hd__$cell
    set error [expr {abs($::routed_mean + [register_mean] - $::estimated_mean - $::root_target)}]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $cell $error] }
  }
  replace_cell [$inst getName] sky130_fd_sc_hd__[lindex $best 0]
  return $best
}

global_route -start_incremental
set last [lindex [root_buffers] end]
set changed {}
if {$last eq ""} {
  # The tree came out at or over the target on estimates, so the clock
  # tree step added no root buffer, and none is added here.
  set cell ""
  set original ""
  set error [expr {abs($::routed_mean - $::root_target)}]
} else {
  set original [[$last getMaster] getName]
  lassign [best_size $last] cell error
}
if {$last eq ""} {
  utl::info FLW 931 [format "core_clk root: no root buffer, %.3f ns from the target" $error]
} elseif {$error > 0.04 && $::routed_mean < $::root_target} {
  replace_cell [$last getName] $original
  set added [[ord::get_db_block] findInst [get_full_name [add_root_buffer clkbuf_8]]]
  lassign [best_size $added] cell error
  lappend changed $added
  utl::info FLW 931 [format "core_clk root: one buffer added, %s, %.3f ns from the target on estimates" $cell $error]
} elseif {"sky130_fd_sc_hd__$cell" ne $original} {
  lappend changed $last
  utl::info FLW 931 [format "core_clk root: last buffer now %s, %.3f ns from the target on estimates" $cell $error]
} else {
  utl::info FLW 931 "core_clk root: unchanged"
}

# Only the changed buffers may move, and only their nets are routed again.
if {[llength $changed]} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  detailed_placement -max_displacement {400 100}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
global_route -end_incremental
if {[llength $changed]} { detailed_route {*}$::root_route_args }

read_routed
utl::info FLW 932 [format "core_clk root: routed mean %.3f ns" [register_mean]]
