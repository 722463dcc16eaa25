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
# Edges over the reserve, in the reorder buffer's read band and channel mouths
# and elsewhere. A box is x0 y0 x1 y1 in um.
set hot_box {1250 850 2250 1250}
set mouth_box {1250 850 1450 1250}
set report [open $report_file]
set text [read $report]
close $report
set edges 0
set tracks 0
set hot_edges 0
set mouth_edges 0
set mouth_tracks 0
foreach {- over x y} [regexp -all -inline {congestion:(\d+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\)} $text] {
  incr edges
  incr tracks $over
  lassign $hot_box x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr hot_edges }
  lassign $mouth_box x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    incr mouth_edges
    incr mouth_tracks $over
  }
}
set listed [regexp -all {violation type:} $text]
if {$listed != $edges} { utl::error FLW 930 "read $edges of $listed entries in $report_file" }
puts [format "CONGESTION edges %d tracks %d read_band %d west_mouth %d (%d tracks) elsewhere %d" $edges $tracks \
  $hot_edges $mouth_edges $mouth_tracks [expr {$edges - $hot_edges}]]
