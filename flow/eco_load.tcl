# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# DATABASE AND CONSTRAINTS
# The routing settings of the base are read again, and with them both modes
# of revision B's constraints.
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] route.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

set block [ord::get_db_block]

# CELL CHANGES
# Every standard cell and macro with its master, place and signal nets, so
# that a stage can tell what it added, removed, resized or moved. Fill and
# tap cells are left out.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return $nets
}

proc cell_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [signal_nets $inst]]
  }
  return $snapshot
}

# Cells added, removed, resized and moved since the snapshot, and the nets
# that one of them is or was on.
proc cell_changes {before} {
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set now {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$inst getName]
    set nets [signal_nets $inst]
    dict set now $name 1
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      dict lappend changes nets {*}$nets
      continue
    }
    lassign [dict get $before $name] master location orient old_nets
    set changed 0
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
      set changed 1
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
      set changed 1
    }
    if {$changed || $nets ne $old_nets} { dict lappend changes nets {*}$nets {*}$old_nets }
  }
  dict for {name record} $before {
    if {[dict exists $now $name]} continue
    dict lappend changes removed $name
    dict lappend changes nets {*}[lindex $record 3]
  }
  set names [lsort -unique [lmap pair [dict get $changes nets] { lindex [split $pair =] 1 }]]
  dict set changes nets $names
  return $changes
}

proc write_changes {file changes} {
  set list_file [open $file w]
  foreach kind {added removed resized moved} {
    foreach name [dict get $changes $kind] { puts $list_file "$kind $name" }
  }
  close $list_file
}

proc report_changes {stage changes} {
  utl::info FLW 931 [format "%s: %d cells added, %d removed, %d resized, %d moved, %d nets touched" $stage \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
}

# Wires of the named nets are taken out, so that detailed routing connects
# their pins again from the new guides.
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  utl::info FLW 932 "wires of $count nets taken out"
}

# New, resized and moved cells are legalized around the others, which are
# locked for the step and placed again after it.
proc legalize_changed {changes} {
  set movable {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    dict set movable $name 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# SLACK
# Worst setup (max) or hold (min) slack in ns over both modes.
proc worst_slack_of_modes {min_max} {
  set worst 1e30
  foreach mode {func shift} {
    set_mode $mode
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_cmd $min_max]])}]
  }
  set_mode func
  return $worst
}

# EXTRACTION
# Each corner's wires with its own rules, read by the timer from SPEF files
# named after the stem.
proc read_extracted {stem} {
  foreach {corner rules} [list slow $::env(SLOW_RC_RULES) fast $::env(FAST_RC_RULES)] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# TIMING REPORT
proc timing_report {file} {
  set report [open $file w]
  puts $report [format "worst setup %.3f ns, worst hold %.3f ns, both modes" \
    [worst_slack_of_modes max] [worst_slack_of_modes min]]
  close $report
  report_tns -digits 3 >> $file
  report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $file
  report_checks -path_delay max -to [get_ports m_axis_*] -group_path_count 5 -format end -digits 3 >> $file
  report_checks -path_delay max -from [get_ports -filter "direction == input" ddr_*] -group_path_count 5 \
    -format end -digits 3 >> $file
  report_checks -path_delay max -to [get_ports -filter "direction == output" ddr_*] -group_path_count 5 \
    -format end -digits 3 >> $file
  report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# CLOCK TREE
# Cells and nets of the clock networks, the sinks included, as one list that
# must not differ between the start and the end of a stage.
proc clock_tree_record {} {
  set record {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    lappend record [list [$net getName] [lsort $pins]]
  }
  lsort -index 0 $record
}

# Repair moves neighbours of the cells it inserts, so the tree's cells and
# sinks are also locked in place while it is held.
proc hold_clock_tree {on} {
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $on
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $inst setDoNotTouch $on
      if {$on && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::clock_tree_locked $inst
      }
    }
  }
  if {!$on && [info exists ::clock_tree_locked]} {
    foreach inst [lsort -unique $::clock_tree_locked] { $inst setPlacementStatus PLACED }
    unset ::clock_tree_locked
  }
}
