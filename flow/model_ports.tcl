# DESIGN
foreach lib $::env(MODEL_LIBS) { read_liberty $lib }
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)
if {[info exists ::env(MODEL_SPEF)]} { read_spef $::env(MODEL_SPEF) }
read_sdc $::env(MODEL_SDC)

# REFERENCE ARRIVALS
# The arrival at each register that the port budgets name, early and late,
# as this session's own paths take it from the clock source.
proc rising_arrival {pin} {
  with_output_to_variable report { report_arrival -digits 6 $pin }
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> clock early late]} {
    error "no rising arrival at [get_full_name $pin]:\n$report"
  }
  return [list $clock $early $late]
}

if {[info exists ::env(MODEL_ARRIVALS)]} {
  set file [open $::env(MODEL_SDC)]
  set text [regsub -all {\\\n} [read $file] " "]
  close $file
  set out [open $::env(MODEL_ARRIVALS) w]

  set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if {![llength $names]} { error "no reference pin in $::env(MODEL_SDC)" }
  foreach name $names {
    regexp {\{([^\}]+)\}} $name -> name
    lassign [rising_arrival [get_pins $name]] clock early late
    puts $out "reference $clock $name $early $late"
  }

  # A bound that ignores clock latency ends at registers whose insertion the
  # model has already taken off its arcs. The latest early insertion from
  # the clock pin among the registers that each port reaches is measured, so
  # that the bound can be shortened by it.
  # The clock pin is taken at the first load of the clock port's net, past
  # the driving cell, which the model was written without.
  set pin_arrival {}
  foreach clock [all_clocks] {
    set net [get_nets -of_objects [get_property $clock sources]]
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    dict set pin_arrival [get_name $clock] [lindex [rising_arrival $load] 1]
  }
  foreach statement [split $text "\n"] {
    if {![string match "set_max_delay *-ignore_clock_latency*" $statement]} continue
    set to [lindex [regexp -inline {\-to \[get_clocks \{([^\}]+)\}\]} $statement] 1]
    foreach {- name} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $statement] {
      set insertion {}
      foreach end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq ""} continue
        lassign [rising_arrival $clock_pin] clock early
        if {$to ne "" && $clock ne $to} continue
        set early [format %.6f [expr {$early - [dict get $pin_arrival $clock]}]]
        if {![dict exists $insertion $clock] || $early > [dict get $insertion $clock]} {
          dict set insertion $clock $early
        }
      }
      if {![dict size $insertion]} { error "$name reaches no register under its bound" }
      dict for {clock early} $insertion { puts $out "insertion $clock $name $early" }
    }
  }
  close $out
}

# PORT SLACKS
# One line a port bit and clock: direction, the clock at the path's other
# end, worst setup and worst hold slack, INF where no constrained path runs.
proc worst_slack {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return INF }
  return [get_property [lindex $ends 0] slack]
}

if {[info exists ::env(MODEL_SLACKS)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }

  set out [open $::env(MODEL_SLACKS) w]
  set count 0
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      foreach clock [all_clocks] {
        if {$direction eq "input"} {
          set slacks [list [worst_slack $port $clock max] [worst_slack $port $clock min]]
        } else {
          set slacks [list [worst_slack $clock $port max] [worst_slack $clock $port min]]
        }
        puts $out "$name $direction [get_name $clock] [join $slacks]"
      }
      incr count
    }
  }
  close $out
  puts "port slacks: $count ports, clocks [lsort $clock_ports]"
}
