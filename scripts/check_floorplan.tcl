foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set failures 0

# A check named in FLOORPLAN_OPEN is a miss that stands in signoff/pending.
# It still runs and prints OPEN when it misses, and fails once it passes, so
# that the listing is taken out.
set open_checks [expr {[info exists ::env(FLOORPLAN_OPEN)] ? $::env(FLOORPLAN_OPEN) : {}}]

proc check {name passed detail} {
  global failures open_checks
  if {$name in $open_checks} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "FAIL" : "OPEN"}] $name \
      [expr {$passed ? "$detail, but listed as open" : "$detail, listed in signoff/pending"}]]
    if {$passed} { incr failures }
    return
  }
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc um {value} { expr {$value / $::units} }

proc clean_name {object} { string map {\\ {}} [$object getName] }

# OUTLINE
# The base's die is a rectangle less its northeast notch. The notch's inner
# corner is the one vertex of the outline that is not a corner of its bounding
# box. The vertices are read from the DEF itself, since the database gives
# them to Tcl differently in each tool. The derivative's die is a plain
# rectangle (FLOORPLAN_OUTLINE rectangle), and its notch corner is taken as the
# die's northeast corner, so that nothing lies in the notch.
set rectangle [expr {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) eq "rectangle"}]
set die [$block getDieArea]
set corner {}
set def [open $::env(LAYOUT_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> points]} break
}
close $def
foreach {x y} [regexp -all -inline {\d+} $points] {
  if {$x ne [$die xMin] && $x ne [$die xMax] && $y ne [$die yMin] && $y ne [$die yMax]} {
    set corner [list [um $x] [um $y]]
  }
}
set vertices [llength [regexp -all -inline {\d+} $points]]
if {$rectangle} {
  check outline [expr {![llength $corner] && $vertices <= 8}] "die [um [$die dx]] x [um [$die dy]] um, [expr {$vertices / 2}] vertices"
  set corner [list [um [$die xMax]] [um [$die yMax]]]
} else {
  check outline [expr {[llength $corner] == 2}] "die [um [$die dx]] x [um [$die dy]] um, notch corner at ([join $corner {, }])"
}
if {![llength $corner]} { exit 1 }
lassign $corner notch_x notch_y
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
set die_south [um [$die yMin]]
set die_north [um [$die yMax]]

proc in_notch {x y} { expr {$x > $::notch_x && $y > $::notch_y} }

# UTILIZATION
# The core is the notched area of the rows as they were made, one row height
# at a time, before the cuts around macros. Tap cells and macros count as
# used. The specification gives 46% to whole percent, so up to 46.5% passes.
# Below 42% the standard cells would take under half the planned area, and
# the outline would be too large.
set target 46.0
set ceiling 46.5
set floor 42.0
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$box yMin]
  if {[dict exists $spans $key]} {
    lassign [dict get $spans $key] west east height
    dict set spans $key [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}] $height]
  } else {
    dict set spans $key [list [$box xMin] [$box xMax] [$box dy]]
  }
}
set core_area 0.0
dict for {key span} $spans {
  lassign $span west east height
  set core_area [expr {$core_area + [um [expr {$east - $west}]] * [um $height]}]
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set notch_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getType] {
    BLOCK        { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    CORE_SPACER  { }
    default      { set cell_area [expr {$cell_area + $area}] }
  }
  set box [$inst getBBox]
  if {[in_notch [um [$box xMax]] [um [$box yMax]]]} { incr notch_cells }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set detail [format "%.2f%% (target %.0f%%, pass %.1f to %.1f): cells %.3f, taps %.3f, macros %.3f, %s %.3f mm2" \
  $utilization $target $floor $ceiling [expr {$cell_area / 1e6}] [expr {$tap_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$rectangle ? "core" : "notched core"}] [expr {$core_area / 1e6}]]
check utilization [expr {$utilization >= $floor && $utilization <= $ceiling}] $detail
if {!$rectangle} { check notch [expr {$notch_cells == 0}] "$notch_cells instances in the notch" }

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0.0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0.0, max($by1 - $ay2, $ay1 - $by2))}]
  expr {hypot($dx, $dy)}
}
check macros [expr {[llength $macros] == 10}] "[llength $macros] macros"

# No macro lies within 400 um of the notch's inner corner.
if {!$rectangle} {
  set nearest 1e9
  foreach inst $macros {
    set nearest [expr {min($nearest, [gap [box_um $inst] [list $notch_x $notch_y $notch_x $notch_y]])}]
  }
  check corner_keepout [expr {$nearest >= 400.0}] [format "nearest macro %.1f um from the corner (at least 400)" $nearest]
}

# Channels of at least 60 um between macros and to every die edge, the notch
# edges included, and a soft blockage in each one under 100 um.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc covered {x y} {
  foreach box $::soft {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}
set narrowest 1e9
set bare {}
set edges [list \
  [list $die_west $die_south $die_west $die_north] [list $die_east $die_south $die_east $notch_y] \
  [list $die_west $die_south $die_east $die_south] [list $die_west $die_north $notch_x $die_north] \
  [list $notch_x $notch_y $notch_x $die_north] [list $notch_x $notch_y $die_east $notch_y]]
foreach inst $macros {
  set box [box_um $inst]
  set neighbours $edges
  foreach other $macros {
    if {$other ne $inst} { lappend neighbours [box_um $other] }
  }
  foreach other $neighbours {
    lassign $box ax1 ay1 ax2 ay2
    lassign $other bx1 by1 bx2 by2
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$overlap_x < 0 && $overlap_y < 0} continue
    set width [gap $box $other]
    set narrowest [expr {min($narrowest, $width)}]
    if {$width >= 100.0} continue
    if {$overlap_y >= 0} {
      set x [expr {($ax2 < $bx1) ? ($ax2 + $bx1) / 2 : ($bx2 + $ax1) / 2}]
      set y [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2}]
    } else {
      set x [expr {(max($ax1, $bx1) + min($ax2, $bx2)) / 2}]
      set y [expr {($ay2 < $by1) ? ($ay2 + $by1) / 2 : ($by2 + $ay1) / 2}]
    }
    if {![covered $x $y]} { lappend bare [format "%s at (%.0f, %.0f)" [clean_name $inst] $x $y] }
  }
}
check channels [expr {$narrowest >= 60.0}] [format "narrowest %.1f um (at least 60)" $narrowest]
check soft_blockages [expr {![llength $bare]}] "[llength $soft] soft blockages[expr {[llength $bare] ? ", none over [join $bare {; }]" : ""}]"

# Orientations and rows: staging all R0, the reorder buffer's top row MX and
# bottom row R0, the table R0. Every top edge lies 0.8 um above a multiple of
# 6.9 um.
set wrong {}
set rob_rows {}
foreach inst $macros {
  if {[string match u_rob.* [clean_name $inst]]} { lappend rob_rows [lindex [box_um $inst] 1] }
}
set rob_rows [lsort -real -unique $rob_rows]
foreach inst $macros {
  set name [clean_name $inst]
  set orientation [$inst getOrient]
  set bottom [lindex [box_um $inst] 1]
  set top [lindex [box_um $inst] 3]
  switch -glob $name {
    u_wstage.* { set expected R0 }
    u_traj.*   { set expected R0 }
    u_rob.*    { set expected [expr {$bottom == [lindex $rob_rows end] ? "MX" : "R0"}] }
    default    { set expected unknown }
  }
  if {$orientation ne $expected} { lappend wrong "$name $orientation (expected $expected)" }
  set offset [expr {fmod($top - 0.8, 6.9)}]
  if {min($offset, 6.9 - $offset) > 0.05} { lappend wrong [format "%s top edge %.2f" $name $top] }
}
check orientations [expr {[llength $rob_rows] == 2 && ![llength $wrong]}] \
  "[llength $rob_rows] reorder buffer rows[expr {[llength $wrong] ? ": [join $wrong {; }]" : ""}]"

# On the derivative every 512x32 macro is unrotated or mirrored, so that its
# met4 supply bars cross the met5 straps, and no row holds more than three.
if {$rectangle} {
  set turned {}
  set rows {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend turned "[clean_name $inst] [$inst getOrient]" }
    dict lappend rows [lindex [box_um $inst] 1] [clean_name $inst]
  }
  set crowded [dict filter $rows script {y names} { expr {[llength $names] > 3} }]
  check macro_rows [expr {![llength $turned] && ![dict size $crowded]}] \
    "[dict size $rows] rows of 512x32 macros, at most [tcl::mathfunc::max 0 {*}[lmap {y names} $rows { llength $names }]] a row[expr {[llength $turned] ? ", turned: [join $turned {; }]" : ""}]"
}

# Placement of the groups: staging north of the corner keep-out and west of
# the notch, the reorder buffer under the notch, the table in the southwest.
# On the derivative staging takes the upper two thirds, the reorder buffer
# the east two thirds below the top quarter, and the table the south quarter
# of the west two thirds.
set misplaced {}
foreach inst $macros {
  lassign [box_um $inst] x1 y1 x2 y2
  set name [clean_name $inst]
  set third [expr {($die_east - $die_west) / 3}]
  switch -glob $rectangle,$name {
    0,u_wstage.* { set good [expr {$x2 < $notch_x && $y2 > $notch_y}] }
    0,u_rob.*    { set good [expr {$x2 > $notch_x && $y2 < $notch_y}] }
    0,u_traj.*   { set good [expr {$x2 < ($die_west + $die_east) / 2 && $y2 < $notch_y / 2}] }
    1,u_wstage.* { set good [expr {$y1 > $die_north / 3}] }
    1,u_rob.*    { set good [expr {$x1 > $die_west + $third && $y1 > $die_north / 5 && $y2 < $die_north * 0.75}] }
    1,u_traj.*   { set good [expr {$x2 < $die_east - $third && $y2 < $die_north / 4}] }
    default      { set good 0 }
  }
  if {!$good} { lappend misplaced $name }
}
check macro_groups [expr {![llength $misplaced]}] "[join $misplaced {, }]"

# PINS
# Each interface on its edge. Pins count as on an edge within 2 um of it.
proc pin_centres {pattern} {
  set centres {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend centres [list [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
      }
    }
  }
  return $centres
}
proc on_edge {patterns edge} {
  set stray {}
  set count 0
  foreach pattern $patterns {
    foreach centre [pin_centres $pattern] {
      lassign $centre name x y
      incr count
      switch $edge {
        west        { set good [expr {abs($x - $::die_west) <= 2.0}] }
        east        { set good [expr {abs($x - $::die_east) <= 2.0 && $y < $::notch_y}] }
        notch_west  { set good [expr {abs($x - $::notch_x) <= 2.0 && $y > $::notch_y}] }
        notch_north { set good [expr {abs($y - $::notch_y) <= 2.0 && $x > $::notch_x}] }
        south_west  { set good [expr {abs($y - $::die_south) <= 2.0 && $x < ($::die_west + $::die_east) / 2}] }
        south_east  { set good [expr {abs($y - $::die_south) <= 2.0 && $x > ($::die_west + $::die_east) / 2}] }
        north       { set good [expr {abs($y - $::die_north) <= 2.0}] }
      }
      if {!$good} { lappend stray $name }
    }
  }
  check "pins_$edge" [expr {$count > 0 && ![llength $stray]}] \
    "$count pins[expr {[llength $stray] ? ", off the edge: [lrange $stray 0 4]" : ""}]"
}
on_edge {s_axis_*} west
on_edge {reg_* core_clk core_rst_n cfg_clk cfg_rst_n scan_* test_mode} south_west
if {$rectangle} {
  on_edge {m_axis_*} south_east
  on_edge {ddr_*} north
} else {
  on_edge {m_axis_*} east
  on_edge {ddr_aw* ddr_w* ddr_b*} notch_west
  on_edge {ddr_ar* ddr_r*} notch_north

  # The south edge's east half stays free for revision B.
  set taken {}
  foreach centre [pin_centres *] {
    lassign $centre name x y
    if {abs($y - $die_south) <= 2.0 && $x >= ($die_west + $die_east) / 2} { lappend taken $name }
  }
  check south_east_free [expr {![llength $taken]}] "[llength $taken] pins on the south edge's east half"
}

# Order along the notch edges: AW and B nearest the corner with W data north
# of them, AR nearest the corner with R data east of it.
proc extent {patterns axis} {
  set values {}
  foreach pattern $patterns {
    foreach centre [pin_centres $pattern] { lappend values [lindex $centre [expr {$axis eq "x" ? 1 : 2}]] }
  }
  if {![llength $values]} { return {none none} }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
# On the derivative's north edge each data lane, bits 32k to 32k + 31, lies
# within 700 um of the middle of the macro that it serves.
if {$rectangle} {
  set far {}
  foreach {bus array} {ddr_wdata u_wstage.u_ram ddr_rdata u_rob.u_ram} {
    for {set lane 0} {$lane < 4} {incr lane} {
      set xs {}
      for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        foreach centre [pin_centres "$bus\\\[$bit\\\]"] { lappend xs [lindex $centre 1] }
      }
      set macro_x none
      foreach inst $macros {
        if {[string match "$array?$lane?.*" [clean_name $inst]]} { set macro_x [expr {([lindex [box_um $inst] 0] + [lindex [box_um $inst] 2]) / 2}] }
      }
      if {[llength $xs] != 32 || $macro_x eq "none"} { lappend far "$bus lane $lane unmatched"; continue }
      set mean [expr {[tcl::mathop::+ {*}$xs] / 32.0}]
      if {abs($mean - $macro_x) > 700.0} { lappend far [format "%s lane %d at x %.0f, macro at %.0f" $bus $lane $mean $macro_x] }
    }
  }
  check pin_order [expr {![llength $far]}] "[expr {[llength $far] ? [join $far {; }] : "8 data lanes over their macros"}]"
} else {
  set address_y [extent {ddr_aw* ddr_b*} y]
  set wdata_y [extent {ddr_wdata*} y]
  set address_x [extent {ddr_ar*} x]
  set rdata_x [extent {ddr_rdata*} x]
  set ordered [expr {"none" ni [concat $address_y $wdata_y $address_x $rdata_x]}]
  if {$ordered} {
    set ordered [expr {[lindex $address_y 1] < [lindex $wdata_y 0] && [lindex $address_x 1] < [lindex $rdata_x 0]}]
  }
  check pin_order $ordered \
    "AW and B up to y [lindex $address_y 1], W data from [lindex $wdata_y 0]; AR up to x [lindex $address_x 1], R data from [lindex $rdata_x 0]"
}

# ROUTING LAYERS
# The flow routes signals on met1 to met4, and the supply pins are on met5.
# The placed design has no signal wires yet, so only the flow's settings and
# the pins are judged here. Sign-off's routing check holds the routed wires to
# the specification's top layer.
lassign $::env(ROUTING_LAYERS) lowest highest
set layer_faults {}
if {$lowest ne "met1" || $highest ne "met4"} { lappend layer_faults "flow routes $lowest to $highest" }
foreach centre [pin_centres *] {
  lassign $centre name x y layer
  set supply [expr {[[[$block findBTerm $name] getNet] getSigType] in {POWER GROUND}}]
  if {$supply && $layer ne "met5"} { lappend layer_faults "supply pin $name on $layer" }
  if {!$supply && $layer ni {met1 met2 met3 met4}} { lappend layer_faults "pin $name on $layer" }
}
check routing_layers [expr {![llength $layer_faults]}] "[lrange $layer_faults 0 4]"

# SCAN CHAINS
# Eight chains from scan_in[k] to scan_out[k], through buffers and inverters
# that repair added: chains 0 to 6 on core_clk and chain 7 on cfg_clk. Every
# flop is a scan flop in exactly one chain, and no chain ends on the first
# stage of a synchronizer.
set first_stage $::env(SCAN_FIRST_STAGE)
proc drivers_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc is_repeater {inst} { regexp {__(clk)?(dly)?(buf|inv|gate|metal)} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {__s?e?df} [[$inst getMaster] getName] }

# Clock port of a flop, back through gates, buffers and inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [drivers_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# The next stop of a chain from a net: a scan data pin or the output port,
# through repeaters. A routed layout has buffers whose output is open, which
# the router added as antenna loads; they lead nowhere.
proc next_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend stops [list flop $inst]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stops {*}[next_stops [$output getNet]] }
      }
    }
  }
  return $stops
}

set plain 0
set flops 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  incr flops
  if {[$inst findITerm SCD] eq "NULL"} { incr plain }
}
check scan_flops [expr {$plain == 0 && $flops > 0}] "$flops flops, $plain without scan"

set stitched {}
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
  set clock [expr {$index < 7 ? "core_clk" : "cfg_clk"}]
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL"} { lappend chain_faults "no port scan_in\[$index\]"; continue }
  set net [$bterm getNet]
  set length 0
  set last none
  set end ""
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 1} { set end "[llength $stops] ways after [expr {$last eq "none" ? "the port" : [clean_name $last]}]"; break }
    lassign [lindex $stops 0] kind target
    if {$kind eq "port"} { set end $target; break }
    if {[dict exists $stitched $target]} { set end "a loop"; break }
    dict set stitched $target $index
    set domain [clock_port $target]
    if {$domain ne $clock} { lappend chain_faults "chain $index holds [clean_name $target] on $domain" }
    incr length
    set last $target
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} { set end "an open Q"; break }
  }
  if {$end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at $end" }
  if {$last ne "none" && [string match $first_stage [clean_name $last]]} {
    lappend chain_faults "chain $index ends on [clean_name $last]"
  }
  puts [format "      chain %d on %s: %d flops" $index $clock $length]
}
set loose [expr {$flops - [dict size $stitched]}]
if {$loose} { lappend chain_faults "$loose flops in no chain" }
check scan_chains [expr {![llength $chain_faults]}] "[dict size $stitched] of $flops flops in 8 chains[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {; }]" : ""}]"

set opens [llength $open_checks]
puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : ($opens ? "FLOORPLAN CHECK PASSED, $opens open" : "FLOORPLAN CHECK PASSED")}]
exit [expr {$failures ? 1 : 0}]
