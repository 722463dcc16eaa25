include = ["signoff/mseq_revb_80.limits.toml", "signoff/mseq_revb.limits.toml", "signoff/mseq.limits.toml"]
name = "mseq-revb-80"
design = "design_80.json"

[vars]
layout = "build/revb"

[files]
synth = "build/mseq/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mseq_revb_80_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mseq_revb_shift.sdc"]

# MACROS
# The layout reads run-time copies of the kit's LEF views that give every
# input pin an antenna gate area, which the kit's views leave out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ddr_awid", "ddr_awlen", "ddr_awsize", "ddr_awburst", "ddr_arlen", "ddr_arsize", "ddr_arburst", "ddr_wstrb"]
reason = "AXI4 fields that the specification fixes: AWID 0, 16-beat INCR bursts of 16 bytes, full write strobes"

[[allow]]
what = "constant_output"
names = ["ddr_awaddr[0]", "ddr_awaddr[1]", "ddr_awaddr[2]", "ddr_awaddr[3]", "ddr_awaddr[4]", "ddr_awaddr[5]", "ddr_awaddr[6]", "ddr_awaddr[7]", "ddr_araddr[0]", "ddr_araddr[1]", "ddr_araddr[2]", "ddr_araddr[3]", "ddr_araddr[4]", "ddr_araddr[5]", "ddr_araddr[6]", "ddr_araddr[7]"]
reason = "bursts are 256 bytes and aligned to 256 bytes, so the low eight address bits are always 0"

[[allow]]
what = "unread_input"
names = ["ddr_bid"]
reason = "every write uses AWID 0, so B responses return in order and their ID carries nothing"

# SRAM PINS
[[timing.macro_pin]]
name = ["u_wstage.u_ram*.u_macro/addr0*", "u_wstage.u_ram*.u_macro/addr1*", "u_wstage.u_ram*.u_macro/wmask0*",
        "u_rob.u_ram*.u_macro/addr0*", "u_rob.u_ram*.u_macro/addr1*", "u_rob.u_ram*.u_macro/wmask0*",
        "u_traj.u_table*.u_macro/addr0*", "u_traj.u_table*.u_macro/addr1*", "u_traj.u_table*.u_macro/wmask0*"]
reason = "the macros' typical view limits address and mask slew to 0.04 ns, which no cell of the kit meets; the constraints' 0.75 ns transition limit binds instead"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_request", "u_regs.core_acknowledge"]
reason = "four-phase register handshake: the request level enters core_clk and the acknowledge level enters cfg_clk through two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cfg_address", "u_cfg_port.cfg_write", "u_cfg_port.cfg_write_data"]
reason = "held by the register port from before the request rises until the acknowledge has fallen; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["u_cfg_port.reg_rdata"]
reason = "held by the core from before the acknowledge rises until the request has fallen; the register port takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "the core reset enters core_clk through a two-flop synchronizer that asserts and releases on the clock"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_handshake_reset_sync.meta"]
reason = "the register port reset enters core_clk for the core half of the handshake through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.synced"]
reason = "the register port reset asserts at once in the cfg_clk domain and releases through two flops"

# EXTRA BENCH
# The runs at the tag limit are here because the bench of design.json already
# holds twelve runs. The wrap runs set the RTL's counters by name, which the
# netlist of the mutant check does not have, so they run only in make's
# simulations.
[[extra_bench]]
top = "mseq_tb"
files = ["model/mseq_model_pkg.sv", "tb/mseq_tb_ddr.sv", "tb/mseq_tb_host.sv", "tb/mseq_tb.sv"]
inc = ["tb"]
plusargs = ["+test=tag_limit +seed=15", "+test=tag_shortfall +seed=16"]

# COVERAGE
# Branches that no functional input reaches. Each one is proved by its make
# target, and each text matches exactly one line of its module.
[[coverage.exclude]]
module = "mseq_cfg_port"
text = ["end else if (read_load) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_compress"
text = ["end else if (burst_done) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_regs"
text = ["end else if (write_ring_base) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_regs"
text = ["end else if (write_ring_bursts) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_regs"
text = ["end else if (readback_valid) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_sched"
text = ["end else if (read_issue) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_stepper"
text = ["if (beat_phase == 5'd23) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_stepper"
text = ["end else if (request_first || request_second) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_traj"
text = ["end else if (divide_step != 5'd0) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_traj"
text = ["end else if (head_step != 5'd0) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_wstage"
text = ["end else if (burst_start) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_wstage"
text = ["end else if (burst_admit) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_wstage"
text = ["end else if (drop_first) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_wstage"
text = ["end else if (b_done) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"

[[coverage.exclude]]
module = "mseq_wstage"
text = ["end else if (aw_issue) begin"]
reason = "the register group's clock gate passes an edge only while its enable is high, as the gate cell check of make equiv-rtl13 shows, and on the path to this if its condition equals that enable (make check-gated-branches), so the hold arm is never taken in functional mode"
