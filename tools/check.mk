.PHONY: equiv equiv-case scan-shift scan-shift-case xcheck xcheck-case

comma := ,
CHECK_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# EQUIVALENCE
# The placed netlist is proved against the RTL in two jobs: the RTL against
# the synthesized netlist, guided by the synthesis stages, and that netlist
# against the placed one, register by register. A single job does not finish,
# because the clock gate copies made in placement have no partner in the hints.
#
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so each job runs in the real folder behind build/ with its inputs one level
# below. Hints named through the link are passed over without a word, and the
# first job then ends undecided after ten minutes.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_DB ?= $(PLACE_DB)
EQUIV_LIBS := $(CHECK_CELL_LIB) $(SRAM_LIBS)
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_RUN = (cd "$$(realpath $(@D))" && eqcheck --config job.yaml > run.out 2>&1)

equiv: $(EQUIV_DIR)/rtl/pass $(EQUIV_DIR)/layout/pass
equiv-case: $(EQUIV_DIR)/case/pass

define EQUIV_SETTINGS
verilog_design1_top: 'mseq'
verilog_design2_top: 'mseq'
liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(EQUIV_LIBS))))]
clock: ['core_clk', 'cfg_clk']

# Functional mode only. The scan shift simulation covers the chains.
constants: {scan_en: 0, test_mode: 0}

# The two clocks are asynchronous, and sign-off checks the crossings.
control_rule: off

# Synthesis gates register banks that have an enable, and its hints ask for
# the gates to be read as enables.
clock_gates: as_enables

threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

define EQUIV_RTL_JOB
input_paths:
  - ['ref/mseq_ref.v', 'ref/mseq_ref.v.boxes']
  - ['net/mseq.v', 'ref/mseq_ref.v.boxes']
coarse_cells: true
hints: ['$(realpath $(EQUIV_STAGES))']

# Both designs start from a reset held for 8 ticks, the minimum reset length
# of 8 cfg_clk cycles. Registers are matched by name and behaviour.
mode: reset
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 8

# The aligner reads five-entry arrays with three-bit indexes. Past the end the
# RTL gives x and the netlist any value.
golden_x: dont_care

$(EQUIV_SETTINGS)
endef

define EQUIV_LAYOUT_JOB
input_paths:
  - ['gold/mseq.v']
  - ['net/mseq.v']
# The spare flops have no partner, so registers are matched freely and
# compared once settled. A one-to-one pairing refuses them, and the rule for
# spare registers wants every register reset. Sign-off's equiv check compares
# register by register.
mode: settled
registers: free

$(EQUIV_SETTINGS)
endef

.PRECIOUS: $(EQUIV_DIR)/%/gold/mseq.v $(EQUIV_DIR)/%/net/mseq.v
$(EQUIV_DIR)/rtl/pass: export EQUIV_JOB = $(EQUIV_RTL_JOB)
$(EQUIV_DIR)/layout/pass $(EQUIV_DIR)/case/pass: export EQUIV_JOB = $(EQUIV_LAYOUT_JOB)

# NETLISTS
# The RTL ties scan_out to 0, so the reference leaves it out and each netlist
# copy keeps it as an inner net.
$(EQUIV_DIR)/rtl/ref/mseq_ref.v: $(RTL_FILES) $(SRAM_LIBS)
	mkdir -p $(@D)
	gatesyn ref --top mseq -G NUM_TAGS=$(NUM_TAGS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1

$(EQUIV_DIR)/rtl/net/mseq.v: $(SYNTH_NETLIST) scripts/drop_output.py
	mkdir -p $(@D)
	python3 scripts/drop_output.py $< $@ scan_out

$(EQUIV_DIR)/%/gold/mseq.v: $(SYNTH_NETLIST) scripts/drop_output.py
	mkdir -p $(@D)
	python3 scripts/drop_output.py $< $@ scan_out

$(EQUIV_DIR)/layout/net/mseq.v: $(EQUIV_DB) scripts/drop_output.py
	mkdir -p $(@D)
	echo 'read_db $(abspath $<); write_verilog $(abspath $(@D))/mseq_layout.v' > $(@D)/write.tcl
	$(LAYOUT) -exit $(@D)/write.tcl > $(@D)/write.log
	python3 scripts/drop_output.py $(@D)/mseq_layout.v $@ scan_out

# JOBS
$(EQUIV_DIR)/rtl/pass: $(EQUIV_DIR)/rtl/ref/mseq_ref.v $(EQUIV_DIR)/rtl/net/mseq.v tools/check.mk
$(EQUIV_DIR)/layout/pass: $(EQUIV_DIR)/layout/gold/mseq.v $(EQUIV_DIR)/layout/net/mseq.v tools/check.mk

$(EQUIV_DIR)/rtl/pass $(EQUIV_DIR)/layout/pass:
	rm -f $@
	printf '%s\n' "$$EQUIV_JOB" > $(@D)/job.yaml
	$(EQUIV_RUN) || { grep -v 'at work' $(@D)/run.out | tail -n 20; exit 1; }
	grep -o 'Verdict: EQUIVALENT (exit 0)' $(@D)/run.out
	touch $@

# The first NAND of the placed netlist becomes a NOR. The job must find a
# difference. Once settled, it names the points that differ, not the cell.
$(EQUIV_DIR)/case/net/mseq.v: $(EQUIV_DIR)/layout/net/mseq.v
	mkdir -p $(@D)
	sed '0,/^ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /' $< > $@
	grep -m 1 -o '^ sky130_fd_sc_hd__nand2_1 [^ ]*' $< | cut -d ' ' -f 3 > $(@D)/changed_cell.txt
	! cmp -s $< $@

$(EQUIV_DIR)/case/pass: $(EQUIV_DIR)/case/gold/mseq.v $(EQUIV_DIR)/case/net/mseq.v tools/check.mk
	rm -f $@
	printf '%s\n' "$$EQUIV_JOB" > $(@D)/job.yaml
	$(EQUIV_RUN); test $$? -eq 1
	grep -o 'Verdict: NOT-EQUIVALENT (exit 1)' $(@D)/run.out
	grep -o 'points that differ, with registers paired by name or behaviour ([1-9][0-9]*)' $(@D)/run.out
	touch $@

# SCAN SHIFT
# Shift mode in the simulator with the kit's cell and SRAM models. A pattern
# is shifted through every chain, and every flop of the netlist must be on a
# chain that flushes it unchanged.
SCAN_DIR := $(BUILD)/scan
SCAN_DB ?= $(PLACE_DB)
SCAN_CASE_CHAIN := 3
SCAN_SIM = poppy sim -f $(1) --top mseq_scan_tb --seed 1 --threads 4 --build-threads 4 -nospecify \
  --cache $(SCAN_DIR)/cache

scan-shift: $(SCAN_DIR)/pass
scan-shift-case: $(SCAN_DIR)/case/pass

$(SCAN_DIR)/mseq.v: $(SCAN_DB)
	mkdir -p $(@D)
	echo 'read_db $(abspath $<); write_verilog $(abspath $@)' > $(@D)/write.tcl
	$(LAYOUT) -exit $(@D)/write.tcl > $(@D)/write.log

$(SCAN_DIR)/pass: $(SCAN_DIR)/mseq.v scripts/mseq_scan_tb.sv scripts/scan_verdict.py tools/check.mk
	rm -f $@
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= scripts/mseq_scan_tb.sv $< $(KIT_MODELS) \
	  $(addprefix '-v ',$(KIT_CELLS)) > $(@D)/files.f
	$(call SCAN_SIM,$(@D)/files.f) > $(@D)/sim.log 2>&1 || { grep SCAN $(@D)/sim.log; exit 1; }
	python3 scripts/scan_verdict.py $(@D)/sim.log $<
	touch $@

# A copy of the netlist with one chain cut halfway must fail on that chain alone.
$(SCAN_DIR)/case/mseq.v: $(SCAN_DIR)/mseq.v scripts/cut_scan_link.py
	mkdir -p $(@D)
	python3 scripts/cut_scan_link.py $< $@ --chain $(SCAN_CASE_CHAIN)

$(SCAN_DIR)/case/pass: $(SCAN_DIR)/case/mseq.v scripts/mseq_scan_tb.sv scripts/scan_verdict.py tools/check.mk
	rm -f $@
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= scripts/mseq_scan_tb.sv $< $(KIT_MODELS) \
	  $(addprefix '-v ',$(KIT_CELLS)) > $(@D)/files.f
	! $(call SCAN_SIM,$(@D)/files.f) > $(@D)/sim.log 2>&1
	python3 scripts/scan_verdict.py $(@D)/sim.log $< --expect-fail $(SCAN_CASE_CHAIN)
	touch $@

# RESET CHECK
# Four-state runs from an unknown start. Both resets are held for their
# minimum length and released, and no control output may then be unknown.
# The RTL runs with core_clk at its functional and at its shift rate, where
# the reset covers the fewest core cycles.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_CASE := tests/cases/xcheck_reset_sync.sv
XCHECK_SIM = poppy sim -f $(1) --top mseq_xcheck_tb --seed 1 --threads 1 --build-threads 4 -nospecify \
  --cache $(XCHECK_DIR)/cache
XCHECK_VERDICT = grep -x 'XCHECK PASS' $(1) && ! grep -q 'XCHECK ERROR' $(1) || { grep XCHECK $(1); exit 1; }

xcheck: $(XCHECK_DIR)/rtl.pass $(XCHECK_DIR)/rtl_shift_rate.pass $(XCHECK_DIR)/synth.pass
xcheck-case: $(XCHECK_DIR)/case.pass

XCHECK_FILES = printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(1) scripts/mseq_xcheck_tb.sv $(KIT_MODELS) \
  $(addprefix '-v ',$(KIT_CELLS)) > $(2)

$(XCHECK_DIR)/rtl.f: $(RTL_FILES) scripts/mseq_xcheck_tb.sv tools/check.mk
	mkdir -p $(@D)
	$(call XCHECK_FILES,$(RTL_FILES),$@)

$(XCHECK_DIR)/synth.f: $(SYNTH_NETLIST) scripts/mseq_xcheck_tb.sv tools/check.mk
	mkdir -p $(@D)
	$(call XCHECK_FILES,$<,$@)

$(XCHECK_DIR)/case.f: $(RTL_FILES) $(XCHECK_CASE) scripts/mseq_xcheck_tb.sv tools/check.mk
	mkdir -p $(@D)
	$(call XCHECK_FILES,$(filter-out rtl/mseq_reset_sync.sv,$(RTL_FILES)) $(XCHECK_CASE),$@)

$(XCHECK_DIR)/rtl.pass $(XCHECK_DIR)/synth.pass: $(XCHECK_DIR)/%.pass: $(XCHECK_DIR)/%.f
	rm -f $@
	$(call XCHECK_SIM,$<) > $(@:.pass=.log) 2>&1 || { grep XCHECK $(@:.pass=.log); exit 1; }
	@$(call XCHECK_VERDICT,$(@:.pass=.log))
	touch $@

$(XCHECK_DIR)/rtl_shift_rate.pass: $(XCHECK_DIR)/rtl.f
	rm -f $@
	$(call XCHECK_SIM,$<) +core_period_ns=40 > $(@:.pass=.log) 2>&1 || { grep XCHECK $(@:.pass=.log); exit 1; }
	@$(call XCHECK_VERDICT,$(@:.pass=.log))
	touch $@

# A synchronizer that never asserts leaves the core unknown, and exactly the
# outputs listed beside the case must be reported.
$(XCHECK_DIR)/case.pass: $(XCHECK_DIR)/case.f $(XCHECK_CASE:.sv=.expected)
	rm -f $@
	! $(call XCHECK_SIM,$<) > $(@:.pass=.log) 2>&1
	sed -n 's/^XCHECK ERROR \([a-z_]*\) unknown .*/\1/p' $(@:.pass=.log) | diff - $(XCHECK_CASE:.sv=.expected)
	touch $@
