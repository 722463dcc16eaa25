# A metal-only fix on a routed layout. Spare cells are rewired as the table
# says, every other net is held as fixed wiring, and only the fix's nets are
# routed. scripts/eco_splice.py then takes the router's wiring of those nets
# into the start DEF.

# LAYOUT
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(ECO_REPORTS)
set cells_before [llength [$block getInsts]]

# TABLE
# Names are written as synthesis gives them; the database escapes brackets.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { utl::error FLW 970 "no cell $name in the start layout" }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 971 "no pin $pin on $name" }
  return $iterm
}

set rows {}
set table [open $::env(ECO_TABLE) r]
gets $table
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line ,] cell pin target
  lappend rows [list $cell $pin $target]
}
close $table

# Every net named by a pin is looked up before anything is rewired, so a row
# reads the start layout whatever its place in the table.
set changed {}
set lost {}
set connections {}
foreach row $rows {
  lassign $row cell pin target
  set iterm [find_iterm $cell $pin]
  if {![string match spare_* $cell] && $pin ne "D"} {
    utl::error FLW 972 "$cell/$pin: only spare cells and register inputs may be rewired"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    dict set lost [$old getName] 1
  }
  switch -- [lindex $target 0] {
    pin {
      lassign [split [lindex $target 1] /] ref_cell ref_pin
      set net [[find_iterm $ref_cell $ref_pin] getNet]
      if {$net eq "NULL"} { utl::error FLW 973 "$target has no net" }
      set name [$net getName]
    }
    new { set name [lindex $target 1] }
    default { utl::error FLW 974 "unknown target $target" }
  }
  dict set changed $name 1
  lappend connections [list $iterm $name]
}

# REWIRING
foreach connection $connections {
  lassign $connection iterm name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  $iterm disconnect
  $iterm connect $net
}
if {[llength [$block getInsts]] != $cells_before} { utl::error FLW 975 "the cell count changed" }

# WIRE SHAPES
set shape [odb::new_dbShape]
set shape_iterator [odb::new_dbWireShapeItr]

proc wire_layers {wire} {
  set layers {}
  odb::dbWireShapeItr_begin $::shape_iterator $wire
  while {[odb::dbWireShapeItr_next $::shape_iterator $::shape]} {
    if {[odb::dbShape_isVia $::shape]} {
      set via [odb::dbShape_getTechVia $::shape]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[odb::dbShape_getTechLayer $::shape] getName]
    }
  }
  lsort -unique $layers
}

# A net is held by turning it into a special net with its shapes as special
# wiring, which the router neither rips up nor moves. A patch that is odd in
# both directions is held as two overlapping boxes that are even in one,
# since the DEF writer can't give it a centre line.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $::shape_iterator $wire
    while {[odb::dbWireShapeItr_next $::shape_iterator $::shape]} {
      if {[odb::dbShape_isVia $::shape]} {
        lassign [odb::dbShape_getViaXY $::shape] x y
        odb::dbSBox_create $special [odb::dbShape_getTechVia $::shape] $x $y NONE
      } else {
        set x0 [odb::dbShape_xMin $::shape]
        set y0 [odb::dbShape_yMin $::shape]
        set x1 [odb::dbShape_xMax $::shape]
        set y1 [odb::dbShape_yMax $::shape]
        set layer [odb::dbShape_getTechLayer $::shape]
        if {($x1 - $x0) % 2 && ($y1 - $y0) % 2 && $x1 - $x0 > 5} {
          odb::dbSBox_create $special $layer $x0 $y0 [expr {$x1 - 5}] $y1 NONE
          odb::dbSBox_create $special $layer [expr {$x1 - 10}] $y0 $x1 $y1 NONE
        } elseif {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
          odb::dbSBox_create $special $layer $x0 $y0 $x1 [expr {$y1 - 5}] NONE
          odb::dbSBox_create $special $layer $x0 [expr {$y1 - 10}] $x1 $y1 NONE
        } else {
          odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

proc release_net {net} {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}

# PASSES
# New wire goes on the fix's layers alone. A net that only gains a pin but
# has wire above them keeps that wire, and its branch is routed first with
# every layer open, since the router routes anew a net with wire above its
# top layer. Every other net of the fix is then routed anew on the fix's
# layers, the first pass's branch held with the rest.
set fix_layers $::env(ECO_LAYERS)
set pass_a {}
set pass_b {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  if {$drivers != 1} { utl::error FLW 976 "net $name has $drivers drivers" }
  set above 0
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[[$tech findLayer $layer] getType] eq "ROUTING" && $layer ni [concat li1 $fix_layers]} { set above 1 }
    }
  }
  if {$above && ![dict exists $lost $name]} {
    lappend pass_a $name
  } else {
    lappend pass_b $name
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

set report [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set pass [expr {$name in $pass_a ? "a" : "b"}]
  puts $report "$name [llength [[$block findNet $name] getITerms]] $pass"
}
close $report
utl::info FLW 977 "[dict size $changed] nets rewired: [llength $pass_a] keep their wire and gain a branch"

set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  hold_net $net
  incr held
}
foreach name $pass_b { [$block findNet $name] setSpecial }
utl::info FLW 978 "$held nets held"

# ROUTING
# Global routing is offered only the fix's layers, whatever the top layer.
proc route_pass {pass top} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1} continue
    set_global_routing_layer_adjustment [$layer getName] [expr {[$layer getName] in $::fix_layers ? 0.0 : 1.0}]
  }
  global_route -verbose
  detailed_route -output_drc $::reports/eco_route_${pass}_drc.rpt -bridge_antennas -verbose 1
  if {[llength [$::block getInsts]] != $::cells_before} { utl::error FLW 979 "routing changed the cell count" }
}

# The router may lay a branch on any layer up to the top. Each branch's reach,
# from its new pins to the nearest wire of its net on the fix's layers, is
# closed to the other layers for this pass, where that net has no wire of
# its own on them.
set branch_margin [expr {10 * [$block getDbUnitsPerMicron]}]
set branch_blocks {}
foreach name $pass_a {
  set net [$block findNet $name]
  set own {}
  set near {}
  odb::dbWireShapeItr_begin $shape_iterator [$net getWire]
  while {[odb::dbWireShapeItr_next $shape_iterator $shape]} {
    set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
    if {[odb::dbShape_isVia $shape]} {
      if {[[[odb::dbShape_getTechVia $shape] getTopLayer] getName] ni $fix_layers} { lappend own $box }
    } elseif {[[odb::dbShape_getTechLayer $shape] getName] in $fix_layers} {
      lappend near $box
    } else {
      lappend own $box
    }
  }
  foreach connection $connections {
    lassign $connection iterm target
    if {$target ne $name} continue
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    set best_distance 1e30
    foreach box $near {
      lassign $box x0 y0 x1 y1
      set distance [expr {max($x0 - $px, 0, $px - $x1) + max($y0 - $py, 0, $py - $y1)}]
      if {$distance < $best_distance} { set best_distance $distance; set best $box }
    }
    if {$best eq ""} continue
    lassign $best x0 y0 x1 y1
    set window [list [expr {min($x0, $px) - $branch_margin}] [expr {min($y0, $py) - $branch_margin}] \
      [expr {max($x1, $px) + $branch_margin}] [expr {max($y1, $py) + $branch_margin}]]
    set clear 1
    foreach box $own {
      if {[lindex $box 0] < [lindex $window 2] && [lindex $box 2] > [lindex $window 0] &&
          [lindex $box 1] < [lindex $window 3] && [lindex $box 3] > [lindex $window 1]} { set clear 0 }
    }
    if {!$clear} {
      utl::warn FLW 983 "$name: its own wire lies in the branch's reach, which stays open on every layer"
      continue
    }
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getName] in $fix_layers} continue
      if {[$layer getRoutingLevel] <= [[$tech findLayer [lindex $fix_layers end]] getRoutingLevel]} continue
      if {[$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
      lappend branch_blocks [odb::dbObstruction_create $block $layer {*}$window]
    }
    utl::info FLW 984 "$name: branch reach [lmap value $window { expr {$value / 1000.0} }] closed above [lindex $fix_layers end]"
  }
}

if {[llength $pass_a]} {
  route_pass a $::env(MAX_ROUTING_LAYER)
  foreach obstruction $branch_blocks { odb::dbObstruction_destroy $obstruction }
  write_def $reports/eco_routed_a.def
  foreach name $pass_a { hold_net [$block findNet $name] }
}
foreach name $pass_b { release_net [$block findNet $name] }
route_pass b [lindex $fix_layers end]
write_def $reports/eco_routed_b.def
