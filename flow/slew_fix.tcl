# SLEW IN SIGN-OFF'S READING
# The open extractor reads some long routed nets heavier than the router's
# own extraction: on the derivative the 1.7 mm net from the reorder buffer's
# write data to u_rob.u_ram[3] din0[8] read 0.855 ns at ss against the 0.75 ns
# limit, where the flow's own check found no pin over. The routed design is
# read by the open timer, and each net with a pin over the limit gets a
# buffer halfway between its driver and that pin, and is routed again.
set ::block [ord::get_db_block]
set ::slew_settings [list SLEW_LEFS=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] " "] \
  SLEW_LIBERTY=[join $::env(SLOW_LIB_FILES) " "] SLEW_SDC=$::env(MSEQ_SDC) SLEW_RC_RULES=$::env(SLOW_RC_RULES) \
  SLEW_LIMIT=0.75]
set ::slew_script [file join [file dirname [info script]] .. scripts slew_pins.tcl]

proc slew_pins {def} {
  set output [exec env {*}$::slew_settings SLEW_DEF=$def SLEW_REPORT=$def.slew.rpt \
    openroad -no_init -threads $::env(NUM_CORES) -exit $::slew_script 2>@1]
  if {![regexp {SLEW_PINS (\d+)} $output -> count]} {
    utl::error FLW 975 "the slew reading gave no count: [lrange [split $output \n] end-5 end]"
  }
  set pins {}
  foreach line [split $output \n] {
    if {[regexp {^VIOLATED (\S+) (\S+)} $line -> pin slew]} { lappend pins $pin }
  }
  return $pins
}

proc find_iterm {pin} {
  set split [string last / $pin]
  set name [string range $pin 0 $split-1]
  set inst [$::block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return [$inst findITerm [string range $pin $split+1 end]]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set report_dir $::env(REPORTS_DIR)
write_def $report_dir/slew_check.def
set pins [slew_pins $report_dir/slew_check.def]
utl::info FLW 976 "sign-off's slew reading: [llength $pins] pins over 0.75 ns"

set round 0
set count 0
while {[llength $pins] && $round < 2} {
  incr round
  global_route -start_incremental
  set added {}
  set nets {}
  foreach pin $pins {
    set load [find_iterm $pin]
    set net [$load getNet]
    if {[$net getName] in $nets} continue
    lappend nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { utl::error FLW 977 "$pin has no driver on [$net getName]" }
    lassign [centre $driver] x0 y0
    lassign [centre $load] x1 y1
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -buffer_name slew_fix_$count -net_name slew_fix_net_$count]
    lappend added [$::block findInst [get_full_name $buffer]]
    incr count
  }

  # Only the new buffers move, onto the nearest free sites outside the macros.
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  detailed_placement -max_displacement {400 100}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::root_route_args

  write_def $report_dir/slew_check.def
  set pins [slew_pins $report_dir/slew_check.def]
  utl::info FLW 978 "round $round: [llength $pins] pins still over 0.75 ns"
}
if {[llength $pins]} { utl::error FLW 979 "sign-off's slew reading still fails at [join $pins {, }]" }
