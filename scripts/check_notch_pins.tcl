foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_lef $::env(NOTCH_LEF)
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set failures 0

proc check {name passed detail} {
  global failures
  puts [format "%-5s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc um {value} { format %.3f [expr {$value / $::units}] }
proc box_um {box} { lassign $box x1 y1 x2 y2; return "([um $x1], [um $y1]) to ([um $x2], [um $y2])" }
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc grown {box margin} {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}
proc box_of {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }

# OUTLINE
# The notch's inner corner is the one vertex that is not a corner of the
# bounding box. The vertices are read from the DEF itself.
set def [open $::env(LAYOUT_DEF)]
set points {}
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> points]} break
}
close $def
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set corner {}
set vertices [regexp -all -inline {\d+} $points]
foreach {x y} $vertices {
  if {$x != 0 && $x != $width && $y != 0 && $y != $height} { set corner [list $x $y] }
}
check outline [expr {[llength $corner] == 2 && [$die xMin] == 0 && [$die yMin] == 0 && [llength $vertices] == 12}] \
  "die [um $width] x [um $height] um, notch corner at ([um [lindex $corner 0]], [um [lindex $corner 1]])"
if {[llength $corner] != 2} { exit 1 }
lassign $corner notch_x notch_y
set notch [list $notch_x $notch_y $width $height]

# The outline's edges, each as the line it lies on, the span along it and
# the side on which the block lies.
set edges [list \
  [list west x 0 0 $height +] [list south y 0 0 $width +] [list east x $width 0 $notch_y -] \
  [list north y $height 0 $notch_x -] [list notch_west x $notch_x $notch_y $height -] \
  [list notch_north y $notch_y $notch_x $width -]]

# The edge nearest a box, and the gap between them.
proc nearest_edge {box} {
  lassign $box x1 y1 x2 y2
  set best {}
  foreach edge $::edges {
    lassign $edge name axis line from to side
    if {$axis eq "x"} {
      set gap [expr {$side eq "+" ? $x1 - $line : $line - $x2}]
      set along [expr {max(0, max($from - $y2, $y1 - $to))}]
    } else {
      set gap [expr {$side eq "+" ? $y1 - $line : $line - $y2}]
      set along [expr {max(0, max($from - $x2, $x1 - $to))}]
    }
    set distance [expr {$gap < 0 ? 1e12 : hypot($gap, $along)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $edge $distance $gap $along] }
  }
  return $best
}

# The strip between a box and its edge, empty where the box touches it.
proc corridor {box edge} {
  lassign $box x1 y1 x2 y2
  lassign $edge name axis line from to side
  if {$axis eq "x"} {
    return [expr {$side eq "+" ? [list $line $y1 $x1 $y2] : [list $x2 $y1 $line $y2]}]
  }
  return [expr {$side eq "+" ? [list $x1 $line $x2 $y1] : [list $x1 $y2 $x2 $line]}]
}

# SIGNAL PINS OF THE LAYOUT
# Each pin box with its net, layer, clearance (the box grown by the layer's
# minimum spacing) and the strip out to its edge.
set pins {}
set untouched {}
set notch_count 0
set notch_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [box_of $box]
      set layer [$box getTechLayer]
      lassign [nearest_edge $shape] edge distance gap along
      set clearance [grown $shape [$layer getSpacing]]
      set strip [corridor $shape $edge]
      lappend pins [list [$bterm getName] [[$bterm getNet] getName] [$layer getName] $shape $clearance $strip [lindex $edge 0]]
      if {$gap != 0 || $along != 0} { lappend untouched "[$bterm getName] [um $gap] um from the [lindex $edge 0] edge" }
      if {[lindex $edge 0] in {notch_west notch_north}} {
        incr notch_count
        dict incr notch_layers [$layer getName]
      }
    }
  }
}
set layer_counts [join [lmap {layer count} $notch_layers { list $count on $layer }] ", "]
check notch_pins [expr {$notch_count > 0}] "$notch_count pin shapes on the notch's two edges ($layer_counts)"
check pin_touch [expr {![llength $untouched]}] \
  "[llength $pins] signal pin shapes[expr {[llength $untouched] ? ", not on the outline: [join [lrange $untouched 0 4] {; }]" : " all touch the outline"}]"

# SHAPES OF THE LAYOUT
# Every wire, via, supply shape and routing obstruction, with its net and
# layer, that comes within 5 um of the outline or into the notch. A via
# counts on both metal layers with its whole outline.
set reach [expr {5 * $units}]
proc near_outline {box} {
  lassign $box x1 y1 x2 y2
  expr {$x1 < $::reach || $y1 < $::reach || $x2 > $::width - $::reach || $y2 > $::height - $::reach ||
        ($x2 > $::notch_x - $::reach && $y2 > $::notch_y - $::reach)}
}
proc via_layers {via} { list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] }

# The shapes of a via on each of its metal layers, placed where the wire's
# shape puts the via. The shape's box is their union, so the union of the
# via's own boxes gives the offset.
proc via_shapes {via box} {
  set own {}
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend own [list [$layer getName] [box_of $via_box]]
  }
  set xs {}; set ys {}
  foreach entry $own { lassign [lindex $entry 1] x1 y1 x2 y2; lappend xs $x1 $x2; lappend ys $y1 $y2 }
  set dx [expr {[lindex $box 0] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[lindex $box 1] - [tcl::mathfunc::min {*}$ys]}]
  lmap entry $own {
    lassign [lindex $entry 1] x1 y1 x2 y2
    list [lindex $entry 0] [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
  }
}

set shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [box_of $shape]
        if {![near_outline $box]} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          foreach entry [via_shapes $via $box] { lappend shapes [list $name {*}$entry "wire"] }
        } else {
          lappend shapes [list $name [[$shape getTechLayer] getName] $box "wire"]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [box_of $sbox]
      if {![near_outline $box]} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        foreach layer [via_layers $via] { lappend shapes [list $name $layer $box "supply"] }
      } else {
        lappend shapes [list $name [[$sbox getTechLayer] getName] $box "supply"]
      }
    }
  }
}
# The database models the notch itself with a placement blockage and a
# routing obstruction on each layer, exactly over it, which the DEF does not
# hold. Those stand for the outline, not for the layout, and are counted
# apart.
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_of $box] eq $notch} {
    incr notch_obstructions
    continue
  }
  lappend shapes [list "" [[$box getTechLayer] getName] [box_of $box] "obstruction"]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$bterm getNet] getName] [[$box getTechLayer] getName] [box_of $box] "pin"]
    }
  }
}

# Nothing of another net on a pin's layer may lie in its clearance.
set crowded {}
foreach pin $pins {
  lassign $pin name net layer shape clearance strip
  foreach other $shapes {
    lassign $other other_net other_layer box kind
    if {$other_layer ne $layer || $other_net eq $net} continue
    if {[overlaps $box $clearance] || [overlaps $box $strip]} {
      lappend crowded "$name: $kind [expr {$other_net eq "" ? "" : "of $other_net "}]at [box_um $box]"
    }
  }
}
foreach inst [$block getInsts] {
  set box [box_of [$inst getBBox]]
  if {![near_outline $box]} continue
  foreach pin $pins {
    if {[overlaps $box [lindex $pin 4]]} { lappend crowded "[lindex $pin 0]: instance [$inst getName]" }
  }
}
check pin_clearance [expr {![llength $crowded]}] \
  "[expr {[llength $crowded] ? [join [lrange $crowded 0 4] {; }] : "no shape of another net within spacing of a pin or between it and the outline"}]"

# Nothing of the layout lies in the notch.
set intruders {}
foreach other $shapes {
  lassign $other other_net layer box kind
  if {[overlaps $box $notch]} { lappend intruders "$kind [expr {$other_net eq "" ? "" : "of $other_net "}]on $layer at [box_um $box]" }
}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $notch]} { lappend intruders "instance [$inst getName]" }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $notch]} { lappend intruders "row [$row getName]" }
}
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {$box eq $notch} {
    incr notch_obstructions
  } elseif {[overlaps $box $notch]} {
    lappend intruders "placement blockage at [box_um $box]"
  }
}
check notch_empty [expr {![llength $intruders]}] \
  "[expr {[llength $intruders] ? [join [lrange $intruders 0 4] {; }] : "no wire, via, cell, row, pin or blockage in the notch"}]; $notch_obstructions blockages of the database exactly over it stand for the outline"

# ABSTRACT
# The LEF abstract of the same design: its outline, pins and obstructions.
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  check abstract_outline 0 "no macro [$block getName] in $::env(NOTCH_LEF)"
  exit 1
}
set origin [$master getOrigin]
check abstract_outline [expr {[$master getWidth] == $width && [$master getHeight] == $height && [lindex $origin 0] == 0 && [lindex $origin 1] == 0}] \
  "SIZE [um [$master getWidth]] BY [um [$master getHeight]], die [um $width] x [um $height]"

set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [list [[$box getTechLayer] getName] [box_of $box]]
}

# Every signal pin of the layout, with the same boxes.
set mismatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} { lappend mismatched "[$bterm getName] missing"; continue }
  set layout_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layout_boxes [list [[$box getTechLayer] getName] {*}[box_of $box]] }
  }
  set abstract_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend abstract_boxes [list [[$box getTechLayer] getName] {*}[box_of $box]] }
  }
  if {[lsort $layout_boxes] ne [lsort $abstract_boxes]} { lappend mismatched "[$bterm getName] at [lsort $abstract_boxes]" }
}
check abstract_pins [expr {![llength $mismatched]}] \
  "[expr {[llength $mismatched] ? [join [lrange $mismatched 0 4] {; }] : "every signal pin as in the layout"}]"

# No obstruction of a pin's layer covers the pin or lies between it and the
# outline. The obstructions may abut the pin inside the block, where its own
# wire leaves it.
set covered {}
foreach pin $pins {
  lassign $pin name net layer shape clearance strip
  foreach obstruction $obstructions {
    lassign $obstruction other_layer box
    if {$other_layer eq $layer && ([overlaps $box $shape] || [overlaps $box $strip])} {
      lappend covered "$name under $layer [box_um $box]"
      break
    }
  }
}
check abstract_clearance [expr {![llength $covered]}] \
  "[expr {[llength $covered] ? "[llength $covered] pins: [join [lrange $covered 0 4] {; }]" : "no obstruction over a pin or between it and the outline"}]"

# Nothing of the abstract lies in the notch.
set intruders {}
set layers {}
foreach obstruction $obstructions {
  lassign $obstruction layer box
  dict set layers $layer 1
  if {[overlaps $box $notch]} { lappend intruders "obstruction on $layer at [box_um $box]" }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[overlaps [box_of $box] $notch]} { lappend intruders "pin [$mterm getName]" }
    }
  }
}
check abstract_notch [expr {[dict size $layers] > 0 && ![llength $intruders]}] \
  "[expr {[llength $intruders] ? [join [lrange $intruders 0 4] {; }] : "[llength $obstructions] obstructions on [dict size $layers] layers, none in the notch"}]"

# ROUTER MARKERS
# Where the router's own report is given, each of its markers must be the
# contact of one notch pin with the notch edge: no wider than 2 nm across the
# edge, within the pin's span along it, on the pin's layer.
if {[info exists ::env(ROUTER_REPORT)]} {
  set notch_pins {}
  foreach pin $pins {
    lassign $pin name net layer shape clearance strip edge
    if {$edge in {notch_west notch_north}} { dict lappend notch_pins $net [list $layer $shape $edge] }
  }
  set report [open $::env(ROUTER_REPORT)]
  set text [read $report]
  close $report
  set markers [regexp -all -inline {violation type: (\S+)\s+srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
  set others {}
  set matched {}
  set by_layer {}
  foreach {all type sources x1 y1 x2 y2 layer} $markers {
    set marker [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    set found 0
    if {$type eq "Short" && [regexp {^net:(\S+) obstruction:\s*$} $sources -> net] && [dict exists $notch_pins $net]} {
      foreach candidate [dict get $notch_pins $net] {
        lassign $candidate pin_layer shape edge
        lassign $shape px1 py1 px2 py2
        lassign $marker mx1 my1 mx2 my2
        if {$pin_layer ne $layer} continue
        if {$edge eq "notch_west"} {
          set found [expr {$mx1 < $notch_x && $mx2 > $notch_x && $mx2 - $mx1 <= 2 && $my1 >= $py1 && $my2 <= $py2}]
        } else {
          set found [expr {$my1 < $notch_y && $my2 > $notch_y && $my2 - $my1 <= 2 && $mx1 >= $px1 && $mx2 <= $px2}]
        }
        if {$found} break
      }
    }
    if {$found && ![dict exists $matched $net]} {
      dict set matched $net 1
      dict incr by_layer $layer
    } else {
      lappend others "$type [string trim $sources] on $layer at ($x1, $y1) to ($x2, $y2)"
    }
  }
  set layer_counts [join [lmap {layer count} $by_layer { list $count on $layer }] ", "]
  set markers_found [expr {[llength $markers] / 8}]
  check router_markers [expr {$markers_found > 0 && ![llength $others] && [dict size $matched] == [dict size $notch_pins]}] \
    "$markers_found markers, [dict size $matched] of [dict size $notch_pins] notch pins each with one zero-width contact on the notch edge ($layer_counts)[expr {[llength $others] ? "; other markers: [join [lrange $others 0 2] {; }]" : ""}]"
}

puts [expr {$failures ? "NOTCH PIN CHECK FAILED ($failures)" : "NOTCH PIN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
