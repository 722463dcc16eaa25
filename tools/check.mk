.PHONY: equiv equiv-case scan-shift scan-shift-case xcheck xcheck-case

comma := ,
CHECK_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# EQUIVALENCE
# The placed netlist is proved against the RTL in two steps: the RTL against
# the synthesized netlist, guided by the synthesis stages, and that netlist
# against the placed one, register by register. A single job does not finish,
# because the clock gate copies made in placement have no partner in the hints.
#
# eqcheck pairs registers one to one only where each has a partner, and its
# rule for spare registers needs free ones. The second job therefore reads a
# copy of the placed netlist without the unused spare flops, whose outputs
# are tied low in it. A third job proves the tie: every state of the placed
# netlist must act as one of the copy, with the output of each unused spare
# flop as a port. A spare flop that a fix uses is listed in EQUIV_PAIRS
# beside its register, and the copy gives it the register's name.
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

EQUIV_PAIRS ?=

equiv: $(EQUIV_DIR)/rtl/pass $(EQUIV_DIR)/layout/pass $(EQUIV_DIR)/spares/pass
equiv-case: $(EQUIV_DIR)/case/pass $(EQUIV_DIR)/spare_case/pass

define EQUIV_SETTINGS
verilog_design1_top: 'mseq'
verilog_design2_top: 'mseq'
liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(EQUIV_LIBS))))]
clock: ['core_clk', 'cfg_clk']

# Functional mode only. The scan shift simulation covers the chains.
constants: {scan_en: 0, test_mode: 0}

# The two clocks are asynchronous, and sign-off checks the crossings.
control_rule: off

# The RTL gates register banks through mseq_clock_gate, and the gates are read
# as enables of their registers.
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

# Placement copies every clock gate so that each copy drives a few nearby
# flops. The copies share their inputs and are taken to power up alike.
define EQUIV_LAYOUT_JOB
input_paths:
  - ['gold/mseq.v']
  - ['net/mseq.v']
registers: paired
cloned_gates: allow

$(EQUIV_SETTINGS)
endef

# The copy with the spare flops tied low is the golden here. Mode replace
# after one tick of each clock is the mode that passed. Mode settled ended
# INCONCLUSIVE (no-reset) in 16 s, and mode reset used up the budget with
# 6,791 registers of the golden unknown.
define EQUIV_SPARE_JOB
input_paths:
  - ['gold/mseq.v']
  - ['net/mseq.v']
mode: replace
settle_on: each_clock
settle_ticks: 1

$(EQUIV_SETTINGS)
endef

.PRECIOUS: $(EQUIV_DIR)/%/gold/mseq.v $(EQUIV_DIR)/%/net/mseq.v
$(EQUIV_DIR)/rtl/pass: export EQUIV_JOB = $(EQUIV_RTL_JOB)
$(EQUIV_DIR)/layout/pass $(EQUIV_DIR)/case/pass: export EQUIV_JOB = $(EQUIV_LAYOUT_JOB)
$(EQUIV_DIR)/spares/pass $(EQUIV_DIR)/spare_case/pass: export EQUIV_JOB = $(EQUIV_SPARE_JOB)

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

$(EQUIV_DIR)/layout/net/mseq_full.v: $(EQUIV_DB) scripts/drop_output.py
	mkdir -p $(@D)
	echo 'read_db $(abspath $<); write_verilog $(abspath $(@D))/mseq_layout.v' > $(@D)/write.tcl
	$(LAYOUT) -exit $(@D)/write.tcl > $(@D)/write.log
	python3 scripts/drop_output.py $(@D)/mseq_layout.v $@ scan_out

# SPARE FLOPS
# The pair list holds the register and the spare flop, one pair a line. Its
# copy changes only with the list, so that another list builds the netlists
# again.
EQUIV_SPARE_NETLIST = python3 scripts/spare_netlist.py $< $@ --pairs $(EQUIV_DIR)/pairs.txt

.PHONY: equiv-pairs
$(EQUIV_DIR)/pairs.txt: equiv-pairs $(EQUIV_PAIRS)
	mkdir -p $(@D)
	cat /dev/null $(EQUIV_PAIRS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/layout/net/mseq.v: $(EQUIV_DIR)/layout/net/mseq_full.v $(EQUIV_DIR)/layout/gold/mseq.v \
  $(EQUIV_DIR)/pairs.txt scripts/spare_netlist.py
	$(EQUIV_SPARE_NETLIST) --rename $(EQUIV_DIR)/layout/gold/mseq.v --tie > $(@D)/spares.log

$(EQUIV_DIR)/spares/gold/mseq.v: $(EQUIV_DIR)/layout/net/mseq_full.v $(EQUIV_DIR)/pairs.txt scripts/spare_netlist.py
	mkdir -p $(@D)
	$(EQUIV_SPARE_NETLIST) --tie --observe > $(@D)/spares.log

$(EQUIV_DIR)/spares/net/mseq.v: $(EQUIV_DIR)/layout/net/mseq_full.v $(EQUIV_DIR)/pairs.txt scripts/spare_netlist.py
	mkdir -p $(@D)
	$(EQUIV_SPARE_NETLIST) --observe > $(@D)/spares.log

# JOBS
$(EQUIV_DIR)/rtl/pass: $(EQUIV_DIR)/rtl/ref/mseq_ref.v $(EQUIV_DIR)/rtl/net/mseq.v tools/check.mk
$(EQUIV_DIR)/layout/pass: $(EQUIV_DIR)/layout/gold/mseq.v $(EQUIV_DIR)/layout/net/mseq.v tools/check.mk
$(EQUIV_DIR)/spares/pass: $(EQUIV_DIR)/spares/gold/mseq.v $(EQUIV_DIR)/spares/net/mseq.v tools/check.mk

$(EQUIV_DIR)/rtl/pass $(EQUIV_DIR)/layout/pass $(EQUIV_DIR)/spares/pass:
	rm -f $@
	printf '%s\n' "$$EQUIV_JOB" > $(@D)/job.yaml
	$(EQUIV_RUN) || { grep -v 'at work' $(@D)/run.out | tail -n 20; exit 1; }
	grep -o 'Verdict: EQUIVALENT (exit 0)' $(@D)/run.out
	$(EQUIV_NAMES)
	touch $@

# A register that the checker pairs by its behaviour alone is a pair that no
# name and no list gave, so it fails the job.
$(EQUIV_DIR)/layout/pass: EQUIV_NAMES = grep -o '"renamed_count":0,' $(@D)/report.json \
  || { grep -o '"renamed":[^]]*]' $(@D)/report.json; exit 1; }

# The first NAND of the placed netlist becomes a NOR. The job must find a
# difference and name that cell.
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
	grep -F "suspect: $$(cat $(@D)/net/changed_cell.txt) (sky130_fd_sc_hd__nor2_1)" $(@D)/run.out
	touch $@

# The first spare flop of the placed netlist takes its data from core_rst_n,
# as a fix would that leaves the flop off the pair list. The spare job must
# find a difference at that flop's output and nowhere else.
$(EQUIV_DIR)/spare_case/gold/mseq.v: $(EQUIV_DIR)/spares/gold/mseq.v
	mkdir -p $(@D)
	cp $< $@

$(EQUIV_DIR)/spare_case/net/mseq.v: $(EQUIV_DIR)/spares/net/mseq.v
	mkdir -p $(@D)
	sed '0,/\.D(spare_[a-z]*_[0-9]*_low)/s//.D(core_rst_n)/' $< > $@
	grep -m 1 -o '^ sky130_fd_sc_hd__sdfrtp_1 [a-z0-9_]* (\.D(spare_[a-z]*_[0-9]*_low)' $< | cut -d ' ' -f 3 > $(@D)/changed_flop.txt
	! cmp -s $< $@

$(EQUIV_DIR)/spare_case/pass: $(EQUIV_DIR)/spare_case/gold/mseq.v $(EQUIV_DIR)/spare_case/net/mseq.v tools/check.mk
	rm -f $@
	printf '%s\n' "$$EQUIV_JOB" > $(@D)/job.yaml
	$(EQUIV_RUN); test $$? -eq 1
	grep -o 'Verdict: NOT-EQUIVALENT (exit 1)' $(@D)/run.out
	grep -o '"differences_found":[0-9]*' $(@D)/report.json | grep -x '"differences_found":1'
	grep -F "Found difference for PO: $$(cat $(@D)/net/changed_flop.txt)_q (index 0)" $(@D)/run.out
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
