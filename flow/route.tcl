# conb_1 beside some cells breaks the npc.2 rule, so it keeps one free site
# on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] modes.tcl]
