set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_loads 16           ;# flops behind one gate
set gate_reach 235000       ;# half perimeter of their box plus 16 um a flop, database units
set ::flop_length 16000     ;# database units

# The place of a clock pin: a flop's centre, or the pin itself on an SRAM,
# whose centre lies far from its clock pins.
proc centre {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves the loads across the longer side of their box until no part holds
# more than the limit, and the half perimeter of each part's box, with a
# length for each of its loads, stays within the reach.
proc split_loads {iterms limit reach} {
  set points [lmap iterm $iterms { list $iterm {*}[centre $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {$width + $height + $::flop_length * [llength $iterms]}]
  if {[llength $iterms] <= $limit && $length <= $reach} { return [list $iterms] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1] $limit $reach] \
    [split_loads [lrange $sorted $half end] $limit $reach]
}

# CLOCK GATE COPIES
# The clock pin of a gate is a sink of the tree too, and it sees the clock one
# gate delay before the flops behind it. The tree builder balances that lead.
# Every gate is copied until each copy drives a few nearby flops with no
# buffer between. A copy's clock pin costs about as much power in each cycle
# as two flops' clock pins, and the flops of one register group lie spread
# along their readers, so a copy should take as many as its edge allows.
# Sign-off holds every register clock pin to 150 ps of slew at tt. On the
# first gated layout an sdlclkp_4 copy's edge there came to about 18 ps +
# 6.8 ps a flop + 0.44 ps an um of its flops' half perimeter, so a copy takes
# at most 16 flops and no more than 235 um of half perimeter plus 16 um a
# flop, which aims at 120 ps. The copies share the enable and scan_en, and
# the tree builder must neither buffer below them nor size them down, so they
# are marked do-not-touch.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set name [$gate getName]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }

  set number 0
  foreach part [split_loads $loads $gate_loads $gate_reach] {
    if {$number == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master ${name}_copy_$number]
      foreach pin {CLK GATE SCE} {
        odb::dbITerm_connect [$copy findITerm $pin] [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock_$number]
      $net setSigType CLOCK
      odb::dbITerm_connect [$copy findITerm GCLK] $net
      foreach iterm $part {
        $iterm disconnect
        odb::dbITerm_connect $iterm $net
      }
      incr copies
    }
    set xs [lmap iterm $part { lindex [centre $iterm] 0 }]
    set ys [lmap iterm $part { lindex [centre $iterm] 1 }]
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    incr number
  }
}
utl::info FLW 914 "[llength $gates] clock gates copied to [expr {[llength $gates] + $copies}], each driving up to $gate_loads flops"

# FANOUT LIMIT
# On the derivative's outline the buffering of scan_en left one net of its
# tree with 71 loads, over the limit that the repair hook holds the tree to,
# so there repair works to that limit on every net.
if {[info exists ::env(REPAIR_MAX_FANOUT)]} { set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design] }
