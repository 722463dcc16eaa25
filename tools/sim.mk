# BENCH RUNS
# The same runs as design.json lists, in Verilator (built as sign-off builds it) and
# in Poppy, which simulates in four states. A run passes when it ends on BENCH PASS.
# The extra runs are those of the extra bench in signoff/mseq.toml. The wrap runs
# set the design's counters by name and need a bench built with MSEQ_TB_DEPOSIT.
# Sign-off's netlists lack those names, so CI runs both wrap runs here, in
# Verilator (sim-wrap).

SIM_DIR := $(BUILD)/sim
CORE_PERIOD_NS := 13.333

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
KIT_MODELS := $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
KIT_CELLS := $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

BENCH_FILES := model/mseq_model_pkg.sv tb/mseq_tb_ddr.sv tb/mseq_tb_host.sv tb/mseq_tb.sv
BENCH_INCLUDES := tb/mseq_tb_tests.svh tb/mseq_tb_deposit.svh

# RUNS
RUN_NAMES := workload limit_jumps boundaries delay_limits errors overflow table resets reset_random register enables edge_cases
RUN_workload := +test=workload +seed=1
RUN_limit_jumps := +test=limit_jumps +seed=11
RUN_boundaries := +test=boundaries +seed=2
RUN_delay_limits := +test=delay_limits +seed=3
RUN_errors := +test=errors +seed=4
RUN_overflow := +test=overflow +seed=5
RUN_table := +test=table +seed=6
RUN_resets := +test=resets +seed=7
RUN_reset_random := +test=reset_random +seed=8 +verilator+rand+reset+2
RUN_register := +test=register +seed=9
RUN_enables := +test=enables +seed=10
RUN_edge_cases := +test=edge_cases +seed=12

EXTRA_RUN_NAMES := tag_limit tag_shortfall
RUN_tag_limit := +test=tag_limit +seed=15
RUN_tag_shortfall := +test=tag_shortfall +seed=16

# A run at the tag limit that holds back one B and then the last beat of
# every burst, outside design.json for lack of a thirteenth run. CI runs it
# in Verilator (sim-held).
HELD_RUN_NAMES := held_responses
RUN_held_responses := +test=held_responses +seed=17

# Two cases that also run inside limit_jumps and register, alone for a quick
# look in either simulator, e.g. make build/sim/poppy/late_stretch.pass.
RUN_late_stretch := +test=late_stretch +seed=1
RUN_drop_discard := +test=drop_discard +seed=1

WRAP_RUN_NAMES := timeline_wrap burst_wrap
RUN_timeline_wrap := +test=timeline_wrap +seed=13
RUN_burst_wrap := +test=burst_wrap +seed=14

# The reset run starts every flop of the design from a random two-state value.
POPPY_START_reset_random := --two-state=random:8 --two-state-module mseq

SIM_VERDICT = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) || { echo "FAIL $(1)"; grep -m 5 ERROR $(1); exit 1; }

.PHONY: sim sim-verilator sim-poppy sim-wrap sim-held
sim: sim-verilator sim-poppy

# VERILATOR
VERILATOR_BENCH := $(SIM_DIR)/verilator/obj/Vmseq_tb
VERILATOR_WRAP_BENCH := $(SIM_DIR)/verilator_wrap/obj/Vmseq_tb
VERILATOR_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -DUNIT_DELAY= $(1) --x-initial unique --x-assign unique -j 4 -Itb --top-module mseq_tb -Mdir $(@D) -o Vmseq_tb \
  $(or $(2),$(RTL_FILES)) $(BENCH_FILES) $(KIT_MODELS) $(addprefix -v ,$(KIT_CELLS))

sim-verilator: $(addprefix $(SIM_DIR)/verilator/,$(addsuffix .pass,$(RUN_NAMES) $(EXTRA_RUN_NAMES) $(HELD_RUN_NAMES))) \
  $(addprefix $(SIM_DIR)/verilator_wrap/,$(addsuffix .pass,$(WRAP_RUN_NAMES)))

sim-wrap: $(addprefix $(SIM_DIR)/verilator_wrap/,$(addsuffix .pass,$(WRAP_RUN_NAMES)))

sim-held: $(addprefix $(SIM_DIR)/verilator/,$(addsuffix .pass,$(HELD_RUN_NAMES)))

$(VERILATOR_BENCH): $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(SIM_DIR)/verilator
	$(call VERILATOR_BUILD,) > $(SIM_DIR)/verilator/build.log 2>&1

$(VERILATOR_WRAP_BENCH): $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(SIM_DIR)/verilator_wrap
	$(call VERILATOR_BUILD,-DMSEQ_TB_DEPOSIT) > $(SIM_DIR)/verilator_wrap/build.log 2>&1

$(SIM_DIR)/verilator/%.pass: $(VERILATOR_BENCH)
	rm -f $@
	$(VERILATOR_BENCH) +verilator+seed+1 $(RUN_$*) +period_ns=$(CORE_PERIOD_NS) > $(@:.pass=.log) 2>&1
	@$(call SIM_VERDICT,$(@:.pass=.log))
	touch $@

$(SIM_DIR)/verilator_wrap/%.pass: $(VERILATOR_WRAP_BENCH)
	rm -f $@
	$(VERILATOR_WRAP_BENCH) +verilator+seed+1 $(RUN_$*) +period_ns=$(CORE_PERIOD_NS) > $(@:.pass=.log) 2>&1
	@$(call SIM_VERDICT,$(@:.pass=.log))
	touch $@

# POPPY
POPPY_FILES := $(SIM_DIR)/poppy/files.f
POPPY_WRAP_FILES := $(SIM_DIR)/poppy_wrap/files.f
POPPY_FILE_LIST = printf '%s\n' +incdir+tb -DFUNCTIONAL -DUNIT_DELAY= $(1) $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS) \
  $(addprefix '-v ',$(KIT_CELLS)) > $@
POPPY_RUN = poppy sim -f $(1) --top mseq_tb --seed 1 --threads 1 --build-threads 4 --cache $(dir $(1))cache \
  $(POPPY_START_$*) $(RUN_$*) +period_ns=$(CORE_PERIOD_NS) > $(@:.pass=.log) 2>&1

sim-poppy: $(addprefix $(SIM_DIR)/poppy/,$(addsuffix .pass,$(RUN_NAMES) $(EXTRA_RUN_NAMES) $(HELD_RUN_NAMES))) \
  $(addprefix $(SIM_DIR)/poppy_wrap/,$(addsuffix .pass,$(WRAP_RUN_NAMES)))

$(POPPY_FILES): $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(@D)
	$(call POPPY_FILE_LIST,)

$(POPPY_WRAP_FILES): $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(@D)
	$(call POPPY_FILE_LIST,-DMSEQ_TB_DEPOSIT)

$(SIM_DIR)/poppy/%.pass: $(POPPY_FILES)
	rm -f $@
	$(call POPPY_RUN,$(POPPY_FILES))
	@$(call SIM_VERDICT,$(@:.pass=.log))
	touch $@

$(SIM_DIR)/poppy_wrap/%.pass: $(POPPY_WRAP_FILES)
	rm -f $@
	$(call POPPY_RUN,$(POPPY_WRAP_FILES))
	@$(call SIM_VERDICT,$(@:.pass=.log))
	touch $@

# GATE-LEVEL RUNS
# The bench on a flat netlist (GATE_NETLIST) in Poppy with the kit's cell
# models, results in $(SIM_DIR)/gate/GATE_NAME. sim-gate makes the runs of
# GATE_RUNS and sim-gate-wrap those of GATE_WRAP_RUNS, every bench run by
# default, and each needs BENCH PASS. The reset run starts the netlist from
# random two-state values, as it starts the RTL. Each run's wall time goes
# into a .seconds file beside its log, and sim-gate-times lists them. The wrap runs read a deposit include that scripts/netlist_deposit.py
# writes from the bench's own for the netlist's flops, and which stands ahead
# of tb/ on the include path. sim-gate-deposit-case renames one flop of a
# preset register and expects the include to be refused.
GATE_NAME ?=
GATE_RUNS ?= $(RUN_NAMES) $(EXTRA_RUN_NAMES) $(HELD_RUN_NAMES)
GATE_WRAP_RUNS ?= $(WRAP_RUN_NAMES)
GATE_DIR := $(SIM_DIR)/gate/$(GATE_NAME)
GATE_DEPOSIT_CASE := tests/cases/deposit_bit_missing.sed
GATE_TARGETS := sim-gate sim-gate-wrap sim-gate-deposit-case sim-gate-times sim-gate-verilator sim-gate-states \
  sim-gate-states-case

# The issue stepper's lap is unread, since the check takes its lap from the
# output side, so synthesis removes it.
GATE_UNUSED := u_traj.u_issue.beat_lap

ifneq ($(filter $(GATE_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(and $(GATE_NETLIST),$(GATE_NAME)),)
$(error give the netlist and a name for its runs: GATE_NETLIST=... GATE_NAME=...)
endif
endif

GATE_FILE_LIST = printf '%s\n' $(2) -DFUNCTIONAL -DUNIT_DELAY= $(1) $(GATE_NETLIST) $(BENCH_FILES) $(KIT_MODELS) \
  $(addprefix '-v ',$(KIT_CELLS)) > $@
GATE_RUN = poppy sim -f $(1) --top mseq_tb --seed 1 --threads 4 --build-threads 4 -nospecify --cache $(dir $(1))cache \
  $(POPPY_START_$*) $(RUN_$*) +period_ns=$(CORE_PERIOD_NS) > $(2) 2>&1
GATE_DEPOSIT = python3 scripts/netlist_deposit.py tb/mseq_tb_deposit.svh $(1) $(2) $(addprefix --unused ,$(GATE_UNUSED))

define GATE_PASS
	rm -f $@ $(@:.pass=.seconds)
	start=$$(date +%s%N); status=0; $(call GATE_RUN,$<,$(@:.pass=.log)) || status=$$?; \
	  echo $$(( $$(date +%s%N) - start )) | awk '{ printf "%.1f\n", $$1 / 1e9 }' > $(@:.pass=.seconds); exit $$status
	@$(call SIM_VERDICT,$(@:.pass=.log))
	touch $@
endef

.PHONY: $(GATE_TARGETS)
sim-gate: $(addprefix $(GATE_DIR)/bench/,$(addsuffix .pass,$(GATE_RUNS)))
sim-gate-wrap: $(addprefix $(GATE_DIR)/wrap/,$(addsuffix .pass,$(GATE_WRAP_RUNS)))
sim-gate-deposit-case: $(GATE_DIR)/deposit_case/pass

$(GATE_DIR)/bench/files.f: $(GATE_NETLIST) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(@D)
	$(call GATE_FILE_LIST,,+incdir+tb)

$(GATE_DIR)/wrap/mseq_tb_deposit.svh: $(GATE_NETLIST) tb/mseq_tb_deposit.svh scripts/netlist_deposit.py
	mkdir -p $(@D)
	$(call GATE_DEPOSIT,$(GATE_NETLIST),$@) > $(@D)/deposit.log

$(GATE_DIR)/wrap/files.f: $(GATE_DIR)/wrap/mseq_tb_deposit.svh $(BENCH_FILES) $(BENCH_INCLUDES)
	$(call GATE_FILE_LIST,-DMSEQ_TB_DEPOSIT,+incdir+$(@D) +incdir+tb)

$(GATE_DIR)/bench/%.pass: $(GATE_DIR)/bench/files.f
	$(GATE_PASS)

$(GATE_DIR)/wrap/%.pass: $(GATE_DIR)/wrap/files.f
	$(GATE_PASS)

$(GATE_DIR)/deposit_case/pass: $(GATE_NETLIST) $(GATE_DEPOSIT_CASE) $(GATE_DEPOSIT_CASE:.sed=.expected) \
  tb/mseq_tb_deposit.svh scripts/netlist_deposit.py
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -f $(GATE_DEPOSIT_CASE) $(GATE_NETLIST) > $(@D)/netlist.v
	! $(call GATE_DEPOSIT,$(@D)/netlist.v,$(@D)/mseq_tb_deposit.svh) > $(@D)/deposit.log 2>&1
	diff $(@D)/deposit.log $(GATE_DEPOSIT_CASE:.sed=.expected)
	touch $@

# One line a run: bench or wrap, run, seconds, and pass where the run passed.
.PHONY: sim-gate-times
sim-gate-times: $(addprefix $(GATE_DIR)/bench/,$(addsuffix .pass,$(GATE_RUNS))) \
  $(addprefix $(GATE_DIR)/wrap/,$(addsuffix .pass,$(GATE_WRAP_RUNS)))
	@printf 'netlist\tkind\trun\tseconds\tresult\n' > $(GATE_DIR)/times.tsv
	@for kind in bench wrap; do \
	  if [ $$kind = bench ]; then runs="$(GATE_RUNS)"; else runs="$(GATE_WRAP_RUNS)"; fi; \
	  for run in $$runs; do \
	    test -f $(GATE_DIR)/$$kind/$$run.seconds || { echo "no time for $$kind/$$run"; exit 1; }; \
	    result=$$(test -f $(GATE_DIR)/$$kind/$$run.pass && echo pass || echo fail); \
	    printf '%s\t%s\t%s\t%s\t%s\n' $(GATE_NAME) $$kind $$run $$(cat $(GATE_DIR)/$$kind/$$run.seconds) $$result; \
	  done; \
	done >> $(GATE_DIR)/times.tsv
	@cat $(GATE_DIR)/times.tsv

# GATE-LEVEL RUNS IN VERILATOR
# The netlist bench built as the RTL bench, with the netlist in place of rtl/,
# in $(GATE_DIR)/verilator, and the runs of GATE_RUNS. GATE_VERILATOR_MODELS
# stands ahead of the kit's cell models and replaces its tie cell and flop
# primitives, which Verilator 5.046 simulates wrongly (Tools, section
# Verilator and the kit's models).
GATE_VERILATOR_MODELS ?= scripts/kit_cell_models.v
GATE_VERILATOR_DIR := $(GATE_DIR)/verilator
GATE_VERILATOR_BENCH := $(GATE_VERILATOR_DIR)/obj/Vmseq_tb
GATE_VERILATOR_RUN = $(1) +verilator+seed+1 $(RUN_$*) +period_ns=$(CORE_PERIOD_NS) > $(2) 2>&1

.PHONY: sim-gate-verilator
sim-gate-verilator: $(addprefix $(GATE_VERILATOR_DIR)/,$(addsuffix .pass,$(GATE_RUNS)))

$(GATE_VERILATOR_BENCH): $(GATE_NETLIST) $(GATE_VERILATOR_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(@D)
	$(call VERILATOR_BUILD,,$(GATE_VERILATOR_MODELS) $(GATE_NETLIST)) > $(GATE_VERILATOR_DIR)/build.log 2>&1

$(GATE_VERILATOR_DIR)/%.pass: $(GATE_VERILATOR_BENCH)
	rm -f $@
	$(call GATE_VERILATOR_RUN,$<,$(@:.pass=.log))
	@$(call SIM_VERDICT,$(@:.pass=.log))
	touch $@

# NETLIST STATES IN BOTH SIMULATORS
# A probe bound into the netlist (scripts/state_probe.py) prints every port
# but the clocks and every flop at each falling core_clk edge, in Poppy and in
# Verilator, and scripts/compare_states.py names the first cycle and bits that
# differ. The bench draws its stimulus from $urandom, whose sequence differs
# between the simulators, and it redraws s_axis_tdata on every cycle. That
# input is left free, and the comparison ends where another input differs.
# The first difference is then the design's first load of s_axis_tdata, and
# sim-gate-states expects exactly that: the cycle of that load and only bits
# of the compressor's beat register (tests/cases/gate_states_models.expected),
# and BENCH PASS in both runs. Which of those bits differ follows the random
# values each simulator draws, which change with the netlist.
# sim-gate-states-case builds the Verilator side on the kit's models alone and
# expects the tied outputs of tests/cases/gate_states_kit.expected, which the
# rule of sim-gate-states must refuse.
GATE_STATES_DIR := $(GATE_DIR)/states
GATE_PROBE := $(GATE_STATES_DIR)/state_probe.sv
GATE_PROBE_NAMES := $(GATE_STATES_DIR)/state_names.txt
GATE_STATES_FREE := s_axis_tdata
GATE_STATES_EXPECTED := tests/cases/gate_states_models.expected
GATE_STATES_CASE := tests/cases/gate_states_kit.expected
GATE_STATES_COMPARE = python3 scripts/compare_states.py $(GATE_PROBE_NAMES) $(GATE_STATES_DIR)/poppy/workload.log \
  $(GATE_STATES_DIR)/$(1)/workload.log $(addprefix --free-input ,$(GATE_STATES_FREE))

# The first line and every bit of a comparison against the expected load
GATE_STATES_JUDGE = head -n 1 $(1) | grep -qF "$$(sed -n 1p $(GATE_STATES_EXPECTED)) (" && \
  awk -v register="$$(sed -n 2p $(GATE_STATES_EXPECTED))" \
  'NR > 2 && index($$1, register) != 1 { print "not the sample data load: " $$1; bad = 1 } END { exit bad }' $(1)

.PHONY: sim-gate-states sim-gate-states-case
sim-gate-states: $(GATE_STATES_DIR)/pass
sim-gate-states-case: $(GATE_STATES_DIR)/case_pass

$(GATE_PROBE): $(GATE_NETLIST) scripts/state_probe.py
	mkdir -p $(@D)
	python3 scripts/state_probe.py $(GATE_NETLIST) $@ $(GATE_PROBE_NAMES) > $(@D)/probe.log

$(GATE_STATES_DIR)/poppy/files.f: $(GATE_PROBE) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(@D)
	$(call GATE_FILE_LIST,$(GATE_PROBE),+incdir+tb)

$(GATE_STATES_DIR)/poppy/%.log: $(GATE_STATES_DIR)/poppy/files.f
	$(call GATE_RUN,$<,$@) || true

$(GATE_STATES_DIR)/verilator/obj/Vmseq_tb: $(GATE_PROBE) $(GATE_NETLIST) $(GATE_VERILATOR_MODELS) $(BENCH_FILES) \
  $(BENCH_INCLUDES)
	mkdir -p $(@D)
	$(call VERILATOR_BUILD,,$(GATE_VERILATOR_MODELS) $(GATE_PROBE) $(GATE_NETLIST)) > $(@D)/../build.log 2>&1

$(GATE_STATES_DIR)/verilator_kit/obj/Vmseq_tb: $(GATE_PROBE) $(GATE_NETLIST) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(@D)
	$(call VERILATOR_BUILD,,$(GATE_PROBE) $(GATE_NETLIST)) > $(@D)/../build.log 2>&1

# Each log is judged by the rules below.
$(GATE_STATES_DIR)/verilator/%.log: $(GATE_STATES_DIR)/verilator/obj/Vmseq_tb
	$(call GATE_VERILATOR_RUN,$<,$@) || true

$(GATE_STATES_DIR)/verilator_kit/%.log: $(GATE_STATES_DIR)/verilator_kit/obj/Vmseq_tb
	$(call GATE_VERILATOR_RUN,$<,$@) || true

$(GATE_STATES_DIR)/pass: $(GATE_STATES_DIR)/poppy/workload.log $(GATE_STATES_DIR)/verilator/workload.log \
  scripts/compare_states.py $(GATE_STATES_EXPECTED)
	rm -f $@
	! $(call GATE_STATES_COMPARE,verilator) --show 1000000 > $(@D)/compare.log
	$(call GATE_STATES_JUDGE,$(@D)/compare.log)
	@$(call SIM_VERDICT,$(GATE_STATES_DIR)/poppy/workload.log)
	@$(call SIM_VERDICT,$(GATE_STATES_DIR)/verilator/workload.log)
	touch $@

$(GATE_STATES_DIR)/case_pass: $(GATE_STATES_DIR)/poppy/workload.log $(GATE_STATES_DIR)/verilator_kit/workload.log \
  scripts/compare_states.py $(GATE_STATES_CASE)
	rm -f $@
	! $(call GATE_STATES_COMPARE,verilator_kit) > $(@D)/case.log
	diff $(@D)/case.log $(GATE_STATES_CASE)
	! $(call GATE_STATES_COMPARE,verilator_kit) --show 1000000 > $(@D)/case_all.log
	! { $(call GATE_STATES_JUDGE,$(@D)/case_all.log); }
	touch $@

# KIT MODELS CASE
# A tie cell behind a port, and a flop that feeds a clock gate's enable and is
# read by a flop on another leaf, in Verilator with the kit's models alone and
# with GATE_VERILATOR_MODELS ahead of them. Each run must print exactly the
# CASE lines of its expected file: the first shows both faults, the second
# none.
MODELS_CASE := tests/cases/kit_models_case.sv
MODELS_CASE_DIR := $(SIM_DIR)/kit_models_case
MODELS_CASE_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 --top-module kit_models_case -Mdir $(@D) -o case \
  $(1) $(MODELS_CASE) $(addprefix -v ,$(KIT_CELLS))

.PHONY: sim-gate-models-case
sim-gate-models-case: $(MODELS_CASE_DIR)/kit.pass $(MODELS_CASE_DIR)/models.pass

$(MODELS_CASE_DIR)/kit/case: $(MODELS_CASE)
	mkdir -p $(@D)
	$(call MODELS_CASE_BUILD,) > $(@D)/build.log 2>&1

$(MODELS_CASE_DIR)/models/case: $(MODELS_CASE) $(GATE_VERILATOR_MODELS)
	mkdir -p $(@D)
	$(call MODELS_CASE_BUILD,$(GATE_VERILATOR_MODELS)) > $(@D)/build.log 2>&1

$(MODELS_CASE_DIR)/%.pass: $(MODELS_CASE_DIR)/%/case tests/cases/kit_models_%.expected
	rm -f $@
	$< +verilator+seed+1 > $(@D)/$*.log 2>&1
	grep '^CASE' $(@D)/$*.log | diff - tests/cases/kit_models_$*.expected
	touch $@

# GATED RESET CASE
# A flop whose asynchronous reset passes through a gate, as every reset does
# in the netlist that sign-off simulates for its mutants, misses the falling
# edge of a reset pin that a class method writes and is reset only at the
# next clock edge. The case is built and run with the options of that
# simulation, and both lines of the expected result must appear. The bench
# drives its reset pins and test_mode from module processes for this reason.
GATED_RESET_CASE := tests/cases/gated_reset_edge.sv
GATED_RESET_DIR := $(SIM_DIR)/gated_reset_case

.PHONY: sim-gated-reset-case
sim-gated-reset-case: $(GATED_RESET_DIR)/pass

$(GATED_RESET_DIR)/pass: $(GATED_RESET_CASE) $(GATED_RESET_CASE:.sv=.expected)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --cc --main --exe \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --prefix Vcase --top-module gated_reset_case -o case --Mdir $(@D)/obj $< > $(@D)/build.log 2>&1
	$(MAKE) -s -C $(@D)/obj -f Vcase.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(@D)/build.log 2>&1
	$(@D)/obj/case +verilator+seed+1 +verilator+rand+reset+2 > $(@D)/run.log 2>&1
	grep '^CASE' $(@D)/run.log | diff - $(GATED_RESET_CASE:.sv=.expected)
	touch $@

# BENCH CASES
# Each patch breaks a copy of the RTL, and a bench run at its usual seed must
# end in BENCH FAIL with every line of the expected result among its errors.
# The run is edge_cases unless BENCH_CASE_RUN_<case> names another.
# ar_read_not_due loads a read into the AR register before its write has
# completed, and write_bank_any holds every bank, not only its own, while a
# read waits for a tag. seg_readback_no_reset and capture_valid_no_reset take
# the reset away from the read-back strobe and from the aligner's capture
# flag, as two of sign-off's mutants do. Only a test-mode core reset between
# two edges can show either, and run resets gives one. No port shows the
# capture flag even then. gap_open_every_cycle lets the issue side's gap flag
# follow the stage between ticks, as a sign-off mutant does; run workload
# catches it at half input rate. delay_laps_bit_lost loses bit 1 of the output
# side's delay laps as it steps, as another mutant does; run overflow catches
# it above the maximum delay. A case that the bench does not catch stays in as a
# known miss in BENCH_CASE_MISSES: sim-bench-cases fails on it, and CI runs
# the other cases.
BENCH_CASES := issue_aw_with_ar tag_offered_early ar_read_not_due write_bank_any seg_readback_no_reset \
  capture_valid_no_reset gap_open_every_cycle delay_laps_bit_lost
BENCH_CASE_MISSES := capture_valid_no_reset
BENCH_CASE_DIR := $(SIM_DIR)/bench_cases
BENCH_CASE_RUN_ar_read_not_due := held_responses
BENCH_CASE_RUN_write_bank_any := held_responses
BENCH_CASE_RUN_seg_readback_no_reset := resets
BENCH_CASE_RUN_capture_valid_no_reset := resets
BENCH_CASE_RUN_gap_open_every_cycle := workload
BENCH_CASE_RUN_delay_laps_bit_lost := overflow

.PHONY: sim-bench-cases sim-bench-cases-caught
.PRECIOUS: $(BENCH_CASE_DIR)/%/obj/Vmseq_tb
sim-bench-cases: $(addprefix $(BENCH_CASE_DIR)/,$(addsuffix .pass,$(BENCH_CASES)))
sim-bench-cases-caught: $(addprefix $(BENCH_CASE_DIR)/,$(addsuffix .pass,$(filter-out $(BENCH_CASE_MISSES),$(BENCH_CASES))))

$(BENCH_CASE_DIR)/%/obj/Vmseq_tb: tests/cases/%.patch $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	rm -rf $(BENCH_CASE_DIR)/$*
	mkdir -p $(BENCH_CASE_DIR)/$*
	cp -r rtl $(BENCH_CASE_DIR)/$*/rtl
	patch -s -p1 -d $(BENCH_CASE_DIR)/$* < $<
	$(call VERILATOR_BUILD,,$(addprefix $(BENCH_CASE_DIR)/$*/,$(RTL_FILES))) > $(BENCH_CASE_DIR)/$*/build.log 2>&1

# The verdict comes from the log alone, so a run that stops early fails here.
$(BENCH_CASE_DIR)/%.pass: $(BENCH_CASE_DIR)/%/obj/Vmseq_tb tests/cases/%.expected
	rm -f $@
	$< +verilator+seed+1 $(RUN_$(or $(BENCH_CASE_RUN_$*),edge_cases)) +period_ns=$(CORE_PERIOD_NS) > $(@:.pass=.log) 2>&1 || true
	grep -qx 'BENCH FAIL' $(@:.pass=.log)
	grep '^ERROR' $(@:.pass=.log) | grep -oFf tests/cases/$*.expected | sort -u | diff - <(sort -u tests/cases/$*.expected)
	touch $@

# ENABLE CENSUS
# Yosys flattens the RTL with every load enable extracted and writes it with
# the enable nets under their own names. The bench is built on that netlist
# as the RTL bench is, with a probe bound into mseq that counts the core
# clock edges of sign-off's activity window at which each enable is high.
# The workload run must still end on BENCH PASS.
CENSUS_DIR := $(BUILD)/census
CENSUS_BENCH := $(CENSUS_DIR)/obj/Vmseq_tb
CENSUS_WINDOW := +census_from_ns=15900.8 +census_to_ns=55902.8

.PHONY: enable-census
enable-census: $(CENSUS_DIR)/enable_census.tsv

$(CENSUS_DIR)/flat.v: $(RTL_FILES) scripts/enable_census.ys scripts/enable_census_cells.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang --allow-use-before-declare --top mseq -G NUM_TAGS=$(NUM_TAGS) \
	  scripts/enable_census_cells.sv $(RTL_FILES); script scripts/enable_census.ys; stat; \
	  write_json $(@D)/census.json; write_verilog -norename -noattr $@"

$(CENSUS_DIR)/groups.tsv: $(CENSUS_DIR)/flat.v scripts/enable_census.py
	python3 scripts/enable_census.py groups $(@D)/census.json $(@D) > $(@D)/groups.log

$(CENSUS_BENCH): $(CENSUS_DIR)/groups.tsv scripts/enable_probe.sv $(BENCH_FILES) $(BENCH_INCLUDES)
	$(call VERILATOR_BUILD,,$(CENSUS_DIR)/flat.v scripts/enable_probe.sv $(CENSUS_DIR)/enable_bind.sv) \
	  > $(CENSUS_DIR)/build.log 2>&1

$(CENSUS_DIR)/enable_counts.txt: $(CENSUS_BENCH)
	rm -f $@
	$(CENSUS_BENCH) +verilator+seed+1 $(RUN_workload) +period_ns=$(CORE_PERIOD_NS) $(CENSUS_WINDOW) \
	  +census_counts=$@.part > $(@D)/workload.log 2>&1
	@$(call SIM_VERDICT,$(@D)/workload.log)
	mv $@.part $@

$(CENSUS_DIR)/enable_census.tsv: $(CENSUS_DIR)/groups.tsv $(CENSUS_DIR)/enable_counts.txt
	python3 scripts/enable_census.py duty $< $(CENSUS_DIR)/enable_counts.txt $@

# The case runs the census bench with a window after the run's end, and the
# duty step must refuse the counts.
CENSUS_CASE := tests/cases/enable_census_late_window.expected

.PHONY: enable-census-case
enable-census-case: $(CENSUS_DIR)/case/pass

$(CENSUS_DIR)/case/pass: $(CENSUS_BENCH) $(CENSUS_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(CENSUS_BENCH) +verilator+seed+1 $(RUN_workload) +period_ns=$(CORE_PERIOD_NS) +census_from_ns=1e9 \
	  +census_to_ns=2e9 +census_counts=$(@D)/enable_counts.txt > $(@D)/workload.log 2>&1
	@$(call SIM_VERDICT,$(@D)/workload.log)
	! python3 scripts/enable_census.py duty $(CENSUS_DIR)/groups.tsv $(@D)/enable_counts.txt \
	  $(@D)/enable_census.tsv 2> $(@D)/duty.log
	grep -qF -f $(CENSUS_CASE) $(@D)/duty.log

# GATE DUTY
# The workload run in Verilator with a probe bound into every clock gate, which
# counts the core or register clock edges that the gate passes in the bench's
# throughput window. The table takes the flops and macro clock pins behind each
# gate from the synthesized netlist. sim-gate-duty-case drops one gate's count
# from the log and expects the table to be refused.
GATE_DUTY_DIR := $(SIM_DIR)/gate_duty
GATE_DUTY_BENCH := $(GATE_DUTY_DIR)/obj/Vmseq_tb
GATE_DUTY_PROBE := scripts/mseq_gate_probe.sv

.PHONY: sim-gate-duty sim-gate-duty-case
sim-gate-duty: $(SIM_DIR)/gate_duty.tsv
sim-gate-duty-case: $(GATE_DUTY_DIR)/case.pass

$(GATE_DUTY_BENCH): $(RTL_FILES) $(GATE_DUTY_PROBE) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(GATE_DUTY_DIR)
	$(call VERILATOR_BUILD,,$(RTL_FILES) $(GATE_DUTY_PROBE)) > $(GATE_DUTY_DIR)/build.log 2>&1

$(SIM_DIR)/gate_duty.tsv: $(GATE_DUTY_BENCH) $(SYNTH_NETLIST) scripts/gate_duty.py
	$(GATE_DUTY_BENCH) +verilator+seed+1 $(RUN_workload) +period_ns=$(CORE_PERIOD_NS) > $(GATE_DUTY_DIR)/workload.log 2>&1
	@$(call SIM_VERDICT,$(GATE_DUTY_DIR)/workload.log)
	python3 scripts/gate_duty.py $(GATE_DUTY_DIR)/workload.log $(SYNTH_NETLIST) $@

$(GATE_DUTY_DIR)/case.pass: $(SIM_DIR)/gate_duty.tsv
	rm -f $@
	sed '0,/^GATE /{/^GATE /d}' $(GATE_DUTY_DIR)/workload.log > $(GATE_DUTY_DIR)/case.log
	! python3 scripts/gate_duty.py $(GATE_DUTY_DIR)/case.log $(SYNTH_NETLIST) $(GATE_DUTY_DIR)/case.tsv \
	  2> $(GATE_DUTY_DIR)/case.err
	grep -c '^ERROR .*: no count in the log$$' $(GATE_DUTY_DIR)/case.err | grep -qx 1
	touch $@
