source [file join [file dirname [info script]] eco_load.tcl]

set reports $::env(ECO_REPORTS)
estimate_parasitics -global_routing

# BEFORE REPAIR
timing_report $reports/repair_before.rpt

# REPAIR
# Slew, load and hold, by sizing and buffering alone, with the clock tree and
# its sinks held. Hold repair runs only where an end misses: called on a
# design that met, it padded 52 ends. Setup is repaired after routing, on
# extracted wires.
set clock_tree [clock_tree_record]
set before [cell_snapshot]
hold_clock_tree 1
global_route -start_incremental

# Slew is repaired 10% inside its limit, because the routed wires of the
# moved sample outputs came up to 5 ps over it at ss.
repair_design -slew_margin 10
if {[worst_slack_of_modes min] < 0.0} {
  repair_timing -hold -skip_pin_swap -skip_gate_cloning -skip_last_gasp -hold_margin 0.0
}

set changes [cell_changes $before]
legalize_changed $changes
set changes [cell_changes $before]
report_changes repair $changes

destroy_wires [dict get $changes nets]
global_route -end_incremental
hold_clock_tree 0
if {[clock_tree_record] ne $clock_tree} { utl::error FLW 935 "the clock tree changed" }

# AFTER REPAIR
estimate_parasitics -global_routing
timing_report $reports/repair_after.rpt

write_changes $reports/repair_cells.txt $changes

write_db $::env(ECO_OUTPUT)
