lassign $argv out_dir num_tags sdc_file sram_libs
set rtl_files [lrange $argv 4 end]
set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count 4

# LIBRARIES
# The slow corner comes first because it sets the units. The SRAMs have a
# typical view only, in the run-time copy without the address slew limit.
read_liberty $pdk_libs/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty {*}$sram_libs
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Enable flops would become sedfxtp scan cells, which are slower than a mux
# before sdfxtp, so data enables are left to the clock gates and muxes.
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
}

# DESIGN
read_rtl -top mseq -parameter NUM_TAGS=$num_tags {*}$rtl_files
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# CLOCK GATES
# Every gate is an instance of mseq_clock_gate in the RTL, so none is inferred.
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
report_results
report_cell_usage -flat
write_netlist $out_dir/mseq.v
write_register_record $out_dir/registers.tsv
write_cell_counts -netlist $out_dir/mseq.v -top mseq -macro_lib [lindex $sram_libs 0] $out_dir/cell_counts.txt
