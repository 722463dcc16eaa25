lassign $argv out_dir top boxes
set sources [lrange $argv 3 end]

set_thread_count 4

# LIBRARY
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
}

# DESIGN
# The sources are the elaborated unit, whose undefined values are already
# fixed, and the port lists of the units that stay black boxes.
set read_options [list -top $top -boxes_by_parameters]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set_clock_gating -off

# BUILD
file mkdir $out_dir/stages
synthesize -effort low -provable -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist $out_dir/mseq.v
write_register_record $out_dir/registers.tsv
