source [file join [file dirname [info script]] eco_load.tcl]

set reports $::env(ECO_REPORTS)

# ANTENNAS
# No diode can be added in metal, so the routing alone must hold the rule.
set violations [check_antennas -report_file $reports/eco_antennas.rpt]
utl::info FLW 980 "antenna check: $violations violations"
if {$violations} { utl::error FLW 981 "$violations antenna violations on the fixed layout" }

# TIMING ON EXTRACTED WIRES
read_extracted $reports/eco_final
timing_report $reports/eco_final_timing.rpt

# No cell can be resized, so a slew or load over its limit must be mended by
# the choice of spares and wiring.
set electrical 0
foreach mode {func shift} {
  set_mode $mode
  incr electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set_mode func
utl::info FLW 982 "slew and capacitance: $electrical violations"
if {$electrical} { utl::error FLW 985 "$electrical slew or capacitance violations on the fixed layout" }

# NETLIST
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $::env(ECO_NETLIST)
