# ROOT DELAY ON ROUTED WIRES
# The root buffers were chosen on placement estimates, and routing with the
# repair of the routed tree moved the mean by 0.07 to 0.26 ns. The mean is
# measured again on the extracted wires, and the root is given whichever
# change lands nearest the target: the last two root buffers resized, one
# whole buffer more, sized, or, over the target, one buffer fewer. The root nets are short, so each change is priced by its
# difference on placement estimates, and only the nets that it touches are
# routed again.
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

# The routed mean is read by the tree check itself, in openroad on a DEF of
# this session, at ss in the functional mode. The router's own extraction
# gives the clock nets other capacitances than the open extractor with the
# same rules, and put the mean 0.027 ns below the check on the 80 MHz base.
# The target is therefore the check's own.
set ::root_target 3.5
set ::clock_check [file join [file dirname [info script]] .. scripts check_clock_tree.tcl]

proc routed_mean {} {
  set def $::env(RESULTS_DIR)/root_delay.def
  set spef $::env(RESULTS_DIR)/root_delay.spef
  write_def $def
  file delete $spef
  set settings [list LAYOUT_LEFS=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
    LAYOUT_DEF=$def CLOCK_CORNER=ss_100C_1v60 CLOCK_MODE=func CLOCK_SDC=$::env(MSEQ_SDC) \
    CLOCK_LIBERTY=[join $::env(SLOW_LIB_FILES)] CLOCK_RC_RULES=$::env(SLOW_RC_RULES) CLOCK_SPEF=$spef \
    CLOCK_INSERTION=$::root_target]
  # The check fails while the mean is off target, so only its reading is kept.
  catch {exec env {*}$settings openroad -no_init -threads $::env(NUM_CORES) -exit $::clock_check} output
  if {![regexp {core_clk insertion +mean ([0-9.]+) ns} $output -> mean]} {
    utl::error FLW 934 "the clock tree check gave no core_clk mean: [lrange [split $output \n] end-5 end]"
  }
  return $mean
}

# Changes are priced on estimates in the session's own timer, which reads the
# slow scene of the functional mode, so the derates come off there.
foreach mode {shift func} {
  set_mode $mode
  unset_timing_derate
}
set ::routed_mean [routed_mean]
estimate_parasitics -placement
set ::estimated_mean [register_mean]
utl::info FLW 930 [format "core_clk root: routed mean %.3f ns, %.3f ns on estimates" $::routed_mean $::estimated_mean]

# Each pair of sizes of the last two root buffers is tried in place and
# priced on estimates. A whole buffer adds 0.13 to 0.19 ns, and the sizes of
# one buffer spread only 0.06 ns, so the pair gives the finer step. One buffer
# more is tried only where no pair comes within 0.02 ns, and kept only where
# it lands nearer.
proc root_error {} { expr {abs($::routed_mean + [register_mean] - $::estimated_mean - $::root_target)} }

proc best_pair {buffers} {
  set best {}
  set first [lindex $buffers end-1]
  set second [lindex $buffers end]
  foreach first_cell [expr {$first eq "" ? {{}} : $::root_cells}] {
    if {$first ne ""} { replace_cell [$first getName] sky130_fd_sc_hd__$first_cell }
    foreach second_cell $::root_cells {
      replace_cell [$second getName] sky130_fd_sc_hd__$second_cell
      set error [root_error]
      if {$best eq "" || $error < [lindex $best 2]} { set best [list $first_cell $second_cell $error] }
    }
  }
  return $best
}

proc apply_pair {buffers pair} {
  lassign $pair first_cell second_cell
  if {$first_cell ne ""} { replace_cell [[lindex $buffers end-1] getName] sky130_fd_sc_hd__$first_cell }
  replace_cell [[lindex $buffers end] getName] sky130_fd_sc_hd__$second_cell
}

global_route -start_incremental
set buffers [root_buffers]
set changed {}
if {![llength $buffers]} {
  # The tree came out at or over its target on estimates, so the clock tree
  # step added no root buffer. Where the routed mean still falls short, one is
  # added at the clock pin, sized, and kept only where it lands nearer.
  set error [expr {abs($::routed_mean - $::root_target)}]
  set pair {}
  if {$error > 0.02 && $::routed_mean < $::root_target} {
    set port [[ord::get_db_block] findBTerm core_clk]
    set x [expr {[[$port getBBox] xMin] / 1000.0}]
    set added [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -net core_clk -location [list $x 20.0] -buffer_name clock_delay -net_name clock_delay]]]
    set pair [best_pair [list $added]]
    if {[lindex $pair 2] < $error} {
      apply_pair [list $added] $pair
      lappend changed $added
    } else {
      remove_buffers [list [$added getName]]
      set pair {}
    }
  }
  if {[llength $pair]} {
    utl::info FLW 931 [format "core_clk root: 1 buffer added, %s, %.3f ns from the target on estimates" \
      [[$added getMaster] getName] [lindex $pair 2]]
  } else {
    utl::info FLW 931 [format "core_clk root: no root buffer, %.3f ns from the target" $error]
  }
} else {
  set originals [lmap inst $buffers { [$inst getMaster] getName }]
  set kept [best_pair $buffers]
  set chosen $buffers
  set pair $kept
  if {[lindex $kept 2] > 0.02 && $::routed_mean < $::root_target} {
    set added [[ord::get_db_block] findInst [get_full_name [add_root_buffer clkbuf_8]]]
    set longer [concat $buffers [list $added]]
    set grown [best_pair $longer]
    utl::info FLW 933 [format "core_clk root: %.3f ns from the target with the buffers resized, %.3f ns with one more" \
      [lindex $kept 2] [lindex $grown 2]]
    if {[lindex $grown 2] < [lindex $kept 2]} {
      set chosen $longer
      set pair $grown
      lappend changed $added
    } else {
      remove_buffers [list [$added getName]]
    }
  } elseif {[lindex $kept 2] > 0.02 && $::routed_mean > $::root_target && [llength $buffers] > 1} {
    # The repair of the routed tree can also overshoot, where it delays the
    # early sinks over several rounds. The last root buffer is then taken out,
    # and the one that fed it drives the tree's root.
    set removed [lindex $buffers end]
    set removed_cell [lindex $originals end]
    set buffers [lrange $buffers 0 end-1]
    set originals [lrange $originals 0 end-1]
    remove_buffers [list [$removed getName]]
    set shrunk [best_pair $buffers]
    utl::info FLW 939 [format "core_clk root: %.3f ns from the target with the buffers resized, %.3f ns with one fewer" \
      [lindex $kept 2] [lindex $shrunk 2]]
    lappend changed [lindex $buffers end]
    if {[lindex $shrunk 2] < [lindex $kept 2]} {
      set chosen $buffers
      set pair $shrunk
    } else {
      set added [[ord::get_db_block] findInst [get_full_name [add_root_buffer [regsub {^sky130_fd_sc_hd__} $removed_cell {}]]]]
      set chosen [concat $buffers [list $added]]
      set pair [best_pair $chosen]
      lappend changed $added
    }
  }
  apply_pair $chosen $pair
  foreach inst $buffers original $originals {
    if {[[$inst getMaster] getName] ne $original} { lappend changed $inst }
  }
  utl::info FLW 931 [format "core_clk root: %d buffers, last two %s, %.3f ns from the target on estimates" \
    [llength $chosen] [lmap inst [lrange $chosen end-1 end] { [$inst getMaster] getName }] [lindex $pair 2]]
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

utl::info FLW 932 [format "core_clk root: routed mean %.3f ns" [routed_mean]]
