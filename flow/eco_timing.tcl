source [file join [file dirname [info script]] eco_load.tcl]

set reports $::env(ECO_REPORTS)

# BEFORE REPAIR
# Global routes read the R channel's path into the bank timers 0.1 ns better
# than the routed wires do, so setup is repaired once every net is routed, on
# extracted wires.
read_extracted $reports/timing
timing_report $reports/timing_before.rpt

# REPAIR
# Setup is repaired below 0.2 ns, because sign-off's extraction has read
# the R channel's paths up to 0.08 ns apart from this one, and a later metal
# change needs room. Hold is repaired only where an end misses. Both size and
# buffer alone.
set setup_aim 0.2
set clock_tree [clock_tree_record]
set before [cell_snapshot]
hold_clock_tree 1
global_route -start_incremental

# Slew and load on the extracted wires first: the moved sample outputs' long
# routes came up to 0.04 ns over the 0.75 ns slew limit at ss.
repair_design -slew_margin 10
if {[worst_slack_of_modes max] < $setup_aim} {
  repair_timing -setup -sequence "sizeup,sizedown,buffer,unbuffer" -skip_pin_swap -skip_gate_cloning \
    -setup_margin $setup_aim
}
if {[worst_slack_of_modes min] < 0.0} {
  repair_timing -hold -skip_pin_swap -skip_gate_cloning -skip_last_gasp -hold_margin 0.0
}
utl::info FLW 938 [format "after repair: worst setup %.3f ns, worst hold %.3f ns" \
  [worst_slack_of_modes max] [worst_slack_of_modes min]]

set changes [cell_changes $before]
legalize_changed $changes
set changes [cell_changes $before]
report_changes timing $changes
write_changes $reports/timing_cells.txt $changes

destroy_wires [dict get $changes nets]
global_route -end_incremental
hold_clock_tree 0
if {[clock_tree_record] ne $clock_tree} { utl::error FLW 935 "the clock tree changed" }

write_db $::env(ECO_OUTPUT)
