# ANTENNAS IN SIGN-OFF'S READING
# Sign-off's antenna check reads the met4 piece at some SRAM input pins as
# unprotected where the router's own check finds the net's driver connected
# below it (net10791 at u_rob.u_ram[2] addr1[1]: side ratio 4995 against 400).
# The routed design is read by the open timer's check, and each pin that it
# finds violated gets a diode beside it, on its own net, routed again alone.
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set ::antenna_lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::antenna_script [file join [file dirname [info script]] .. scripts antenna_pins.tcl]

proc violated_pins {def} {
  set settings [list ANTENNA_LEFS=[join $::antenna_lefs " "] ANTENNA_DEF=$def ANTENNA_REPORT=$def.antenna.rpt]
  set output [exec env {*}$settings openroad -no_init -exit $::antenna_script 2>@1]
  set pins {}
  foreach line [split $output \n] {
    if {[regexp {^VIOLATED (\S+)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}

write_def $report_dir/antenna_check.def
set pins [violated_pins $report_dir/antenna_check.def]
utl::info FLW 970 "sign-off's antenna reading: [llength $pins] violated pins"

# A pin whose net already has a diode can still read as violated once the
# net is routed again, because the router may join the diode to the pin's
# met4 piece from the other side. Such a pin gets one more diode and its net
# is routed again, up to three rounds.
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set added {}
set round 0
while {[llength $pins] && $round < 3} {
  incr round
  global_route -start_incremental
  set placed {}
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 $split-1]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string range $pin 0 $split-1]] }
    set iterm [$inst findITerm [string range $pin $split+1 end]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set cell [odb::dbInst_create $block $diode antenna_fix_[llength $added]]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    odb::dbITerm_connect [$cell findITerm DIODE] $net
    lappend added $cell
    lappend placed $cell
  }

  # Only the new diodes move, onto the nearest free sites outside the macros.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  detailed_placement -max_displacement {100 40}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach cell $placed {
    set wire [[[$cell findITerm DIODE] getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$::root_route_args

  write_def $report_dir/antenna_check.def
  set pins [violated_pins $report_dir/antenna_check.def]
  utl::info FLW 974 "round $round: [llength $pins] pins still violated"
}
if {[llength $pins]} { utl::error FLW 971 "sign-off's antenna reading still fails at [join $pins {, }]" }
if {[llength $added]} { utl::info FLW 972 "[llength $added] antenna diodes added beside violated pins" }
