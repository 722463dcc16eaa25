# One corner a session: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
set corner $::env(VIEW_CORNER)

# PARASITICS
# Given VIEW_SPEF, the session times that corner's shipped parasitics and
# writes the model alone.
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
} else {
  set spef $::env(VIEW_DIR)/mseq_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef $spef
}

# HAND-OFF NETLIST
# The antenna diodes are deleted before the model is timed, because the
# hand-off netlist leaves them out. Their pin loads (about 1 fF each) would
# otherwise slow the model's input arcs beyond the flat timing of the netlist
# and SPEF, which makes its hold checks optimistic.
set diodes [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
  $inst getName
}]
if {[llength $diodes]} { delete_instance [get_cells $diodes] }
read_spef $spef

# TIMING MODEL
# The constraints come without their driving cells, which the model would
# otherwise count into every arc from an input.
set sdc_in [open $::env(VIEW_SDC)]
set model_sdc $::env(VIEW_WORK)/model_$corner.sdc
set sdc_out [open $model_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name mseq_$corner $::env(VIEW_DIR)/mseq_$corner.lib
