source [file join [file dirname [info script]] eco_load.tcl]

set reports $::env(ECO_REPORTS)
set db [ord::get_db]
estimate_parasitics -global_routing
timing_report $reports/decompose_before.rpt

# LATE NET AND ENDPOINTS
# The R channel's inputs reach about 80 registers through the busy lookup of
# the beat's tag and the tag release. The late net is the last one on the
# worst path that reaches every register input with less than the margin
# below, and through which alone the worst input depends on the R channel.
# The cone behind it then gets both of its outcomes from registers, and the
# late net selects between them at the registers.
set margin 0.6
set late_ports [get_ports {ddr_rid[*] ddr_rvalid ddr_rlast}]
set late_names [lmap port $late_ports { get_full_name $port }]
set worst [lindex [find_timing_paths -path_delay max -from $late_ports -group_path_count 1] 0]
if {$worst eq ""} { utl::error FLW 940 "no path from the R channel's inputs" }
set worst_end [get_full_name [get_property $worst endpoint]]

set ends {}
foreach path [find_timing_paths -path_delay max -from $late_ports -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { utl::error FLW 955 "[get_full_name $pin] is an output port" }
  lappend ends [get_full_name $pin]
}
set ends [lsort -unique $ends]
utl::info FLW 943 "[llength $ends] register inputs behind the R channel have less than $margin ns"

# Whether the R channel reaches the net of a register input only through the
# given net, walking back to registers and ports.
proc reached_only_through {end_pin through} {
  lassign [split $end_pin /] inst_name pin_name
  set start [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::late_names} { return 0 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} continue
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set name [[$input getNet] getName]
        if {$name eq $through || [dict exists $seen $name]} continue
        dict set seen $name 1
        lappend queue [$input getNet]
      }
    }
  }
  return 1
}

set late_net ""
foreach point [lreverse [get_property $worst points]] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
  set net [get_nets -of_objects $pin]
  set reached {}
  foreach end [get_fanout -from $net -flat -endpoints_only] { dict set reached [get_full_name $end] 1 }
  set covered 1
  foreach end $ends { if {![dict exists $reached $end]} { set covered 0; break } }
  if {!$covered || ![reached_only_through $worst_end [get_full_name $net]]} continue
  set late_net [get_full_name $net]
  set late_arrival [get_property $point arrival]
  break
}
if {$late_net eq ""} { utl::error FLW 941 "no net of the worst path reaches every register input" }
utl::info FLW 942 [format "late net %s, arrival %.3f ns" $late_net $late_arrival]

# Inputs that the R channel also reaches around the late net would only get
# slower through a selector, so they are left as they are.
set dominated {}
foreach end $ends {
  if {[reached_only_through $end $late_net]} { lappend dominated $end }
}
utl::info FLW 959 "[llength $dominated] of them depend on the R channel only through the late net"

# Sign-off's frozen check reads every decomposed register as changed logic,
# so the registers are held to the set that release 1.1 listed. A new base
# with the spare pool also offered the tag_available and tag_next[4] inputs.
set decompose_registers {
  {^u_sched\.bank_timer\[}
  {^u_sched\.ddr_arvalid\$}
  {^u_rob\.record_slot\[}
  {^u_rob\.tag_next\[[13]\]}
}
set ends {}
foreach end $dominated {
  set name [string map {\\ {}} $end]
  foreach pattern $decompose_registers {
    if {[regexp $pattern $name]} {
      lappend ends $end
      break
    }
  }
}
utl::info FLW 964 "[llength $ends] of them are registers that may be decomposed"
set register_list [open $reports/decompose_registers.txt w]
foreach end $ends { puts $register_list [string map {\\ {}} $end] }
close $register_list

# SELECTS
# Each of those register inputs selects between the two outcomes of its own
# cone. A selector further back, at the enables of the bank timers, left
# more gates behind the late net than it saved.
set from_late {}
foreach inst [get_fanout -from [get_nets $late_net] -flat -only_cells] {
  set name [get_full_name $inst]
  if {$name ne ""} { dict set from_late $name 1 }
}
set cuts {}
foreach end $ends {
  lassign [split $end /] inst_name pin_name
  dict set cuts [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getName] 1
}
set cuts [dict keys $cuts]

# CONE
# Gates between the late net and the cuts, in topological order.
set cone {}
foreach inst [get_fanin -to [get_nets $cuts] -flat -only_cells] {
  set name [get_full_name $inst]
  if {$name eq "" || ![dict exists $from_late $name]} continue
  set master [[$block findInst $name] getMaster]
  if {[$master isSequential]} continue
  dict set cone $name 1
}

proc output_iterm {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $outputs] != 1} { utl::error FLW 945 "[$inst getName] has [llength $outputs] outputs" }
  return [lindex $outputs 0]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

set driver_of {}
foreach name [dict keys $cone] {
  dict set driver_of [[[output_iterm [$block findInst $name]] getNet] getName] $name
}
set order {}
set placed {}
while {[llength $order] < [dict size $cone]} {
  set progress 0
  foreach name [dict keys $cone] {
    if {[dict exists $placed $name]} continue
    set ready 1
    foreach iterm [input_iterms [$block findInst $name]] {
      set net [[$iterm getNet] getName]
      if {[dict exists $driver_of $net] && ![dict exists $placed [dict get $driver_of $net]]} { set ready 0 }
    }
    if {$ready} {
      lappend order $name
      dict set placed $name 1
      set progress 1
    }
  }
  if {!$progress} { utl::error FLW 946 "the cone has a loop" }
}
utl::info FLW 947 "cone of [llength $order] gates"

# CELL FUNCTIONS
# Each master's output function from the slow library, as a Tcl expression
# over its input pins.
set functions {}
proc master_function {master} {
  if {[dict exists $::functions $master]} { return [dict get $::functions $master] }
  set function ""
  foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    if {[get_property $port direction] eq "output"} { set function [get_property $port function] }
  }
  if {$function eq ""} { utl::error FLW 948 "$master has no output function" }
  regsub -all {\m([A-Z][A-Z0-9_]*)\M} $function {$in(\1)} function
  set function [string map {* && + ||} $function]
  dict set ::functions $master $function
  return $function
}

# The output of a gate whose inputs are nets or constants: a constant, one of
# its input nets, or {} when the gate is still needed.
proc reduce {master inputs} {
  set function [master_function $master]
  set variables [lsort -unique [lmap {pin value} $inputs { if {$value in {0 1}} continue; set value }]]
  set count [llength $variables]
  set table {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    foreach {pin value} $inputs {
      set in($pin) [expr {$value in {0 1} ? $value : (($row >> [lsearch -exact $variables $value]) & 1)}]
    }
    lappend table [expr $function]
  }
  if {[lsort -unique $table] eq "0"} { return 0 }
  if {[lsort -unique $table] eq "1"} { return 1 }
  for {set index 0} {$index < $count} {incr index} {
    set same 1
    for {set row 0} {$row < (1 << $count)} {incr row} {
      if {[lindex $table $row] != (($row >> $index) & 1)} { set same 0; break }
    }
    if {$same} { return [lindex $variables $index] }
  }
  return {}
}

# CONE REPORT
# The busy lookup, the cone behind the late net and the register inputs, for
# the picture of the cone.
set lookup {}
foreach inst [get_fanin -to [get_nets $late_net] -flat -only_cells -levels 40] {
  set name [get_full_name $inst]
  if {$name eq "" || [[[$block findInst $name] getMaster] isSequential]} continue
  foreach port [get_fanin -to [get_pins -of_objects $inst -filter direction==output] -flat -startpoints_only] {
    if {[get_full_name $port] in $late_names} { lappend lookup $name; break }
  }
}
set report [open $reports/decompose_cone.txt w]
puts $report "late $late_net"
foreach name [lsort -unique $lookup] { puts $report "lookup $name" }
foreach name $order { puts $report "cone $name" }
foreach end $ends { puts $report "end [lindex [split $end /] 0]" }
close $report

set clock_tree [clock_tree_record]
set before [cell_snapshot]
global_route -start_incremental

# COPIES
# For each value of the late net, the cone is copied with that value put in
# and propagated. Gates that reduce to a constant or to one of their inputs
# are left out. A copy that keeps a constant input takes it from a tie cell
# of its own.
proc new_inst {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  if {$inst eq "NULL"} { utl::error FLW 949 "cannot create $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { utl::error FLW 950 "cannot create net $name" }
  return $net
}

proc tie_net {owner value x y} {
  set tie [$::block findInst ${owner}_tie]
  if {$tie eq "NULL"} { set tie [new_inst sky130_fd_sc_hd__conb_1 ${owner}_tie $x $y] }
  set pin [expr {$value ? "HI" : "LO"}]
  set iterm [$tie findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  set net [new_net ${owner}_tie_$pin]
  $iterm connect $net
  return $net
}

proc connect_value {iterm value owner x y} {
  if {$value in {0 1}} {
    $iterm connect [tie_net $owner $value $x $y]
  } else {
    $iterm connect [$::block findNet $value]
  }
}

set copies 0
foreach value {0 1} {
  set known [dict create $late_net $value]
  foreach name $order {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [input_iterms $inst] {
      set net [[$iterm getNet] getName]
      lappend inputs [[$iterm getMTerm] getName] [expr {[dict exists $known $net] ? [dict get $known $net] : $net}]
    }
    set output [[[output_iterm $inst] getNet] getName]
    set reduced [reduce $master $inputs]
    if {$reduced ne ""} {
      dict set known $output $reduced
      continue
    }
    lassign [$inst getLocation] x y
    set copy_name decompose_${value}_$name
    set copy [new_inst $master $copy_name $x $y]
    foreach {pin input} $inputs { connect_value [$copy findITerm $pin] $input $copy_name $x $y }
    set copy_net [new_net decompose_${value}_$output]
    [output_iterm $copy] connect $copy_net
    dict set known $output [$copy_net getName]
    incr copies
  }
  set value_of($value) $known
}
utl::info FLW 951 "$copies gates copied"

# SELECTION
# Each cut takes the copy for its value of the late net, through the
# smallest gate that selects between the two, and keeps its loads.
proc move_loads {from to} {
  if {[llength [$from getBTerms]]} { utl::error FLW 958 "[$from getName] drives a port" }
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}

set selects 0
set index 0
proc inverted {value owner x y} {
  if {$value in {0 1}} { return [expr {!$value}] }
  set gate [new_inst sky130_fd_sc_hd__inv_1 ${owner} $x $y]
  [$gate findITerm A] connect [$::block findNet $value]
  set net [new_net ${owner}_out]
  [$gate findITerm Y] connect $net
  return [$net getName]
}

foreach net $cuts {
  set low [expr {[dict exists $value_of(0) $net] ? [dict get $value_of(0) $net] : $net}]
  set high [expr {[dict exists $value_of(1) $net] ? [dict get $value_of(1) $net] : $net}]
  set cut_net [$block findNet $net]
  set driver [lindex [lmap iterm [$cut_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  lassign [[$driver getInst] getLocation] x y
  set name decompose_select_$index
  incr index
  if {$low eq $high} { utl::error FLW 952 "$net does not depend on the late net" }
  if {$low eq "0" && $high eq "1"} {
    move_loads $cut_net [$block findNet $late_net]
    continue
  }
  if {$low eq "0"} {
    set gate [new_inst sky130_fd_sc_hd__and2_1 $name $x $y]
    set pins [list A $late_net B $high]
  } elseif {$high eq "0"} {
    set gate [new_inst sky130_fd_sc_hd__nor2b_1 $name $x $y]
    set pins [list A $late_net B_N $low]
  } elseif {$low eq "1"} {
    set gate [new_inst sky130_fd_sc_hd__nand2b_1 $name $x $y]
    set pins [list A_N $high B $late_net]
  } elseif {$high eq "1"} {
    set gate [new_inst sky130_fd_sc_hd__or2_1 $name $x $y]
    set pins [list A $late_net B $low]
  } else {
    # The inverting selector takes half the time of the plain one at the
    # slow corner, and the outcomes are early enough to be inverted first.
    set gate [new_inst sky130_fd_sc_hd__mux2i_1 $name $x $y]
    set pins [list S $late_net A0 [inverted $low ${name}_low $x $y] A1 [inverted $high ${name}_high $x $y]]
  }
  foreach {pin input} $pins { connect_value [$gate findITerm $pin] $input $name $x $y }
  set select_net [new_net ${name}_out]
  move_loads $cut_net $select_net
  [output_iterm $gate] connect $select_net
  incr selects
}
utl::info FLW 953 "$selects select gates"

# DEAD GATES
# Gates of the old cone that now drive nothing are removed.
set removed 0
foreach name [lreverse $order] {
  set inst [$block findInst $name]
  set net [[output_iterm $inst] getNet]
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 954 "$removed gates of the old cone removed"

# The copies start on their originals, which stand packed around the bank
# timers at the read band's west mouth, so the added cells are padded while
# they are legalized, to spread their wires over more routing tracks.
set changes [cell_changes $before]
set added_cells [get_cells [dict get $changes added]]
set_placement_padding -instances $added_cells -left 2 -right 2
legalize_changed $changes
set_placement_padding -instances $added_cells -left 0 -right 0
set changes [cell_changes $before]
report_changes decompose $changes
write_changes $reports/decompose_cells.txt $changes

destroy_wires [dict get $changes nets]
global_route -end_incremental
if {[clock_tree_record] ne $clock_tree} { utl::error FLW 935 "the clock tree changed" }

# AFTER
estimate_parasitics -global_routing
timing_report $reports/decompose_after.rpt

write_db $::env(ECO_OUTPUT)
