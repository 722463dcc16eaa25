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

# NETLIST
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $::env(ECO_NETLIST)
