# TREE ON ROUTED WIRES
# The tree was balanced on estimated wires, and the routed ones differ from
# them by up to 0.2 ns between regions of the die, a third of the window.
# It is evened out once more on the extracted routes, with the slow corner's
# rules because the window is tightest there, and with both modes timed so
# that no repaired check fails again.
source [file join [file dirname [info script]] modes.tcl]
repair_clock_tree -max_skew 0.1 -judge_by skew -rounds 6 \
  -extract_args "-ext_model_file $::env(SLOW_RC_RULES)"
set ::root_route_args [expr {[info exists ::all_args] ? $::all_args : {}}]
source [file join [file dirname [info script]] root_delay.tcl]
source [file join [file dirname [info script]] slew_fix.tcl]
source [file join [file dirname [info script]] antenna_fix.tcl]
detailed_route -check_only
