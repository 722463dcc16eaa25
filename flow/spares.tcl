set block [ord::get_db_block]
set db [ord::get_db]

# CLUSTER
# Each cluster carries the cells below and its own tie cell. The flops are
# scan flops with an asynchronous reset, so a fix can add state of either kind.
set cluster_cells {
  flop0 sdfrtp_1  flop1 sdfrtp_1
  nand0 nand2_2   nand1 nand2_2
  nor0  nor2_2    nor1  nor2_2
  aoi0  a21oi_2   oai0  o21ai_2
  mux0  mux2_2
  xor0  xor2_1    xor1  xor2_1
  inv0  inv_2     inv1  inv_2
  buf0  buf_4
}
set cluster_count 60
set unit_minimum 200        ;# core flops a unit needs to get clusters

# Routing hot spots: the reorder buffer's read band at its west opening and
# where the channel between its columns crosses it, and on the notched
# outline the notch's inner corner (SPARE_CORNER_KEEPOUT), x0 y0 x1 y1 in um.
# No cluster is centred in them.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
    }
  }
  utl::error FLW 926 "no macro $pattern"
}
lassign [macro_box {u_rob.u_ram\[0\]*}] band_west band_top gap_west -
lassign [macro_box {u_rob.u_ram\[2\]*}] - - - band_bottom
set gap_east [lindex [macro_box {u_rob.u_ram\[1\]*}] 0]
set keepouts [list \
  [list [expr {$band_west - 100.0}] [expr {$band_bottom - 60.0}] [expr {$band_west + 60.0}] [expr {$band_top + 50.0}]] \
  [list [expr {$gap_west - 40.0}] [expr {$band_bottom - 60.0}] [expr {$gap_east + 40.0}] [expr {$band_top + 50.0}]]]
if {[info exists ::env(SPARE_CORNER_KEEPOUT)]} { lappend keepouts $::env(SPARE_CORNER_KEEPOUT) }
utl::info FLW 925 "spare keep-outs [join [lmap box $keepouts { format {(%.0f %.0f %.0f %.0f)} {*}$box }] {, }]"

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The net at the top of a buffer chain.
proc root_net {net} {
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc in_keepout {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# CORE FLOPS BY UNIT
# Synthesis is flat, so only the registers keep their unit's name.
set reset_roots {}
set unit_flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  if {[clock_port $inst] ne "core_clk"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *_sync.* $name]} continue
  if {![regexp {^u_([a-z0-9_]+)\.} $name -> unit]} continue
  dict lappend unit_flops $unit [list $inst {*}[centre $inst]]
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr reset_roots [[root_net [$reset getNet]] getName]
  }
}

# The core reset is the root with the most reset pins.
set core_reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_roots] 0]
utl::info FLW 920 "spare flops join the reset tree of net $core_reset"

# CLUSTERS PER UNIT
# In proportion to the unit's flops, by largest remainder.
set units {}
set total 0
dict for {unit flops} $unit_flops {
  if {[llength $flops] < $unit_minimum} continue
  lappend units $unit
  incr total [llength $flops]
}
set shares {}
set given 0
foreach unit $units {
  set exact [expr {double($cluster_count) * [llength [dict get $unit_flops $unit]] / $total}]
  dict set counts $unit [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend shares [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $cluster_count} break
  dict incr counts [lindex $entry 0]
  incr given
}

# SITES
# A unit's flops are halved across the longer side of their box, largest part
# first, until there is one part for each cluster. A cluster sits at the flop
# of its part nearest to the part's centre, outside the hot spots.
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc split_part {part} {
  set xs [lmap entry $part { lindex $entry 1 }]
  set ys [lmap entry $part { lindex $entry 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $part]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

proc nearest_outside {entries x y keepouts} {
  set best {}
  foreach entry $entries {
    lassign $entry inst fx fy
    if {[in_keepout $fx $fy $keepouts]} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst $fx $fy] }
  }
  return $best
}

set sites {}
foreach unit $units {
  set parts [list [dict get $unit_flops $unit]]
  while {[llength $parts] < [dict get $counts $unit]} {
    set parts [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $parts]
    set parts [concat [split_part [lindex $parts 0]] [lrange $parts 1 end]]
  }
  set parts [lsort -real -index 0 [lmap part $parts {
    set x [mean [lmap entry $part { lindex $entry 1 }]]
    set y [mean [lmap entry $part { lindex $entry 2 }]]
    list $x $y $part
  }]]
  set number 0
  foreach part $parts {
    lassign $part x y members
    set best [nearest_outside $members $x $y $keepouts]
    if {$best eq {}} {
      utl::warn FLW 924 [format "every flop of a part of %s lies in a hot spot, the cluster goes to the unit's nearest flop outside" $unit]
      set best [nearest_outside [dict get $unit_flops $unit] $x $y $keepouts]
    }
    if {$best eq {}} { utl::error FLW 921 "every flop of $unit lies in a hot spot" }
    lappend sites [list [format "spare_%s_%02d" $unit $number] {*}[lrange $best 1 3]]
    incr number
  }
}

proc nearest_pin {x y pin candidates} {
  set best {}
  foreach entry $candidates {
    lassign $entry inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  [lindex $best 1] findITerm $pin
}

# BUILD
set clock_net [[$block findBTerm core_clk] getNet]
set site_height 2720
set row_width 20000
set all_flops [concat {*}[dict values $unit_flops]]
set reset_flops [lmap entry $all_flops {
  set reset [[lindex $entry 0] findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  if {[[root_net [$reset getNet]] getName] ne $core_reset} continue
  set entry
}]

set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-18s %9s %9s  %s" cluster "x um" "y um" "chain link before"]
set created 0
foreach site $sites {
  lassign $site cluster anchor x y
  set origin_x [expr {round($x * 1000) - $row_width / 2}]
  set origin_y [expr {round($y * 1000) - $site_height}]

  # Tie cell first, then the cells in rows of about 20 um.
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${cluster}_tie]
  set low [odb::dbNet_create $block ${cluster}_low]
  odb::dbITerm_connect [$tie findITerm LO] $low
  set insts [list $tie]
  foreach {role cell} $cluster_cells {
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] ${cluster}_$role]
    lappend insts $inst
    if {[string match flop* $role]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { odb::dbITerm_connect $iterm $low }
    }
  }
  set offset 0
  set row 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$offset + $width > $row_width} {
      set offset 0
      incr row
    }
    $inst setLocation [expr {$origin_x + $offset}] [expr {$origin_y + $row * $site_height}]
    $inst setPlacementStatus PLACED
    incr offset $width
  }

  # Spare flops are sinks of the core tree, on the nearest reset and scan
  # enable nets, with D tied low. Both enter the chain just ahead of the
  # nearest chain flop.
  set next [nearest_pin $x $y SCD $all_flops]
  set link [$next getNet]
  if {$link eq "NULL"} { utl::error FLW 922 "[[$next getInst] getName] is on no chain" }
  $next disconnect
  foreach role {flop0 flop1} {
    set flop [$block findInst ${cluster}_$role]
    odb::dbITerm_connect [$flop findITerm CLK] $clock_net
    odb::dbITerm_connect [$flop findITerm D] $low
    odb::dbITerm_connect [$flop findITerm RESET_B] [[nearest_pin $x $y RESET_B $reset_flops] getNet]
    odb::dbITerm_connect [$flop findITerm SCE] [[nearest_pin $x $y SCE $all_flops] getNet]
    odb::dbITerm_connect [$flop findITerm SCD] $link
    set link [odb::dbNet_create $block ${cluster}_${role}_q]
    odb::dbITerm_connect [$flop findITerm Q] $link
  }
  odb::dbITerm_connect $next $link

  # The gates, the tie cell and its net are held from repair, but the flops
  # stay free, because the tree builder must reach them.
  foreach inst $insts {
    if {![string match *_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  puts $report [format "%-18s %9.2f %9.2f  %s" $cluster $x $y [[$next getInst] getName]]
  incr created [llength $insts]
}
close $report
utl::info FLW 923 "[llength $sites] spare clusters, $created cells"
