read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# A gate is in use once an input leaves its cluster's tie net or its output
# drives a load. A flop is in use once D leaves the tie net. The tie cell is
# listed as such.
proc in_use {inst tie} {
  set flop [string match *_flop* [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$flop} {
      if {$pin eq "D" && $net ne $tie} { return 1 }
      continue
    }
    if {[$iterm isInputSignal] && $net ne $tie} { return 1 }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 1 }
  }
  return 0
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster]} { lappend spares [list $cluster [$inst getName] $inst] }
}
if {![llength $spares]} { utl::error FLW 960 "no spare cells in $::env(VIEW_DB)" }

set list [open $::env(VIEW_SPARES) w]
puts $list "cluster,instance,cell,x_um,y_um,orientation,state"
set used 0
foreach entry [lsort -index 1 $spares] {
  lassign $entry cluster name inst
  set tie [$block findNet ${cluster}_low]
  if {$tie eq "NULL"} { utl::error FLW 961 "cluster $cluster has no tie net" }
  if {[string match *_tie $name]} {
    set state tie
  } elseif {[in_use $inst $tie]} {
    set state used
    incr used
  } else {
    set state free
  }
  lassign [$inst getLocation] x y
  puts $list [format "%s,%s,%s,%.3f,%.3f,%s,%s" $cluster $name [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient] $state]
}
close $list
utl::info FLW 962 "[llength $spares] spare cells listed, $used in use"
