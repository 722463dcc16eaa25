# GLOBAL ROUTING OF A FINISHED LAYOUT
# Every net is routed again from scratch with the flow's layer reserve, so that
# layouts compare on equal terms whatever their own incremental routes left.
read_db $::env(CONGESTION_DB)

# A database read from a DEF keeps its detailed wires as routes, so the wires
# are taken out first.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
source [file join [file dirname [info script]] route_layers.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_file $::env(CONGESTION_REPORT)
global_route -congestion_iterations 50 -congestion_report_file $report_file

# SUMMARY
# Edges over the reserve in each named box of CONGESTION_BOXES (name, then
# x0 y0 x1 y1 in um), and outside all of them. The default boxes are the
# notched layout's read band and its west mouth.
set boxes {read_band {1250 850 2250 1250} west_mouth {1250 850 1450 1250}}
if {[info exists ::env(CONGESTION_BOXES)]} { set boxes $::env(CONGESTION_BOXES) }
set report [open $report_file]
set text [read $report]
close $report
set edges 0
set tracks 0
set elsewhere 0
set counts [dict create]
foreach {name box} $boxes { dict set counts $name {0 0} }
foreach {- over x y} [regexp -all -inline {congestion:(\d+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\)} $text] {
  incr edges
  incr tracks $over
  set inside 0
  foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lassign [dict get $counts $name] box_edges box_tracks
      dict set counts $name [list [incr box_edges] [incr box_tracks $over]]
      set inside 1
    }
  }
  if {!$inside} { incr elsewhere }
}
set listed [regexp -all {violation type:} $text]
if {$listed != $edges} { utl::error FLW 930 "read $edges of $listed entries in $report_file" }
set parts [lmap {name box} $boxes { format "%s %d (%d tracks)" $name {*}[dict get $counts $name] }]
puts [format "CONGESTION edges %d tracks %d %s elsewhere %d" $edges $tracks [join $parts " "] $elsewhere]
