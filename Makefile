.DEFAULT_GOAL := help
SHELL := /bin/bash

BUILD := build
SIGNOFF_CONFIG := signoff/mseq.toml
REVB_SIGNOFF_CONFIG := signoff/mseq_revb.toml
SIGNOFF_OUT := $(BUILD)/signoff
# Sign-off's own jobs. Its figures do not depend on them, unlike the layout's,
# which NUM_CORES pins.
SIGNOFF_JOBS ?= 12

include tools/flow.mk
include tools/sim.mk
include tools/check.mk
include tools/env.mk
include tools/eco.mk
include tools/views.mk
include tools/models.mk
include tools/equiv_rtl13.mk

.PHONY: help ci lock bench bench-ci early model model-case signoff views clean check-gated-branches \
  check-gated-branches-case

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       sign-off's bench check on the RTL"
	@echo "make model       the protocol models (outside CI)"
	@echo "make model-case  a broken pipeline model, which must fail"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make equiv       equivalence of the placed netlist with the RTL"
	@echo "make equiv-rtl13        the present RTL against release 1.3's, unit by unit"
	@echo "make equiv-rtl13-cases  two broken clock and SRAM enables and a gate without latch, which must fail"
	@echo "make equiv-rtl13-mutant the SRAM port 1 chip select tied low against the present RTL"
	@echo "make early       sign-off's early check on the placed design"
	@echo "make final       the base revision to GDS"
	@echo "make revb        revision B, the ECO on the base's routed database, to GDS"
	@echo "make congestion  every net of both final layouts routed again globally"
	@echo "make gate-picture the base's clock gate copies and their flops (doc/images/mseq_gates.png)"
	@echo "make check-revb  revision B's pins, clock tree, equivalence and scan chains"
	@echo "make signoff     both revisions from a clean build to GDS, then sign-off"
	@echo "make views       hand-off views of both revisions: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make check-models       each Liberty model against the block's flat timing, port by port"
	@echo "make check-models-case  a broken model, which must fail"
	@echo "make check-notch-pins  the notch pins in the final DEF and the LEF abstract"
	@echo "make enable-census     every register group's load enable and its duty in the workload run"
	@echo "make power-breakdown   sign-off's power of POWER_RUN by unit and class, with gating estimates"
	@echo "make check-gated-branches       the branches that sign-off's coverage leaves out, proved unreachable"
	@echo "make check-gated-branches-case  a narrowed gate enable, which must fail"

# LANDING CHECKS
ci: bench-ci sim-wrap sim-held sim-bench-cases-caught place check-floorplan check-floorplan-case check-revb-pins-case equiv equiv-case \
  scan-shift scan-shift-case xcheck xcheck-case early check-notch-pins-case check-gated-branches check-gated-branches-case \
  equiv-rtl13 equiv-rtl13-cases

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(SIGNOFF_OUT)/lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench-ci

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# Rebuilds both revisions from an empty build folder to GDS and the hand-off
# views, runs the project's own checks on each final layout, then the
# sign-off command on each. Revision B is signed off even if the base fails.
signoff:
	rm -rf $(BUILD)/flow $(BUILD)/mseq $(BUILD)/revb $(BUILD)/equiv $(BUILD)/equiv_revb $(BUILD)/scan \
	  $(BUILD)/scan_revb $(BUILD)/xcheck $(BUILD)/views $(BUILD)/congestion $(BUILD)/sim/gate $(BUILD)/equiv_rtl13 \
	  $(BUILD)/gated_branches
	$(MAKE) final
	$(MAKE) revb
	$(MAKE) views
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(SIGNOFF_DEF)
	$(MAKE) check-clock-tree check-notch-pins check-view-sdc-case check-models check-models-case
	$(MAKE) equiv scan-shift xcheck EQUIV_DB=$(FINAL_DB) SCAN_DB=$(FINAL_DB)
	$(MAKE) check-revb congestion
	$(MAKE) equiv-rtl13 equiv-rtl13-cases equiv-rtl13-mutant check-gated-branches check-gated-branches-case
	$(MAKE) sim-gate sim-gate-wrap sim-gate-times sim-gate-deposit-case GATE_NETLIST=$(SIGNOFF_VERILOG) GATE_NAME=base
	$(MAKE) sim-gate sim-gate-wrap sim-gate-times GATE_NETLIST=$(REVB_NETLIST) GATE_NAME=revb
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mseq || status=1; \
	signoff run $(REVB_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mseq_revb || status=1; \
	exit $$status

# The base's spare clusters (cyan) over its other cells, macros and pins
SPARE_IMAGE ?= doc/images/mseq_spares.png

.PHONY: spare-picture
spare-picture: $(SIGNOFF_DEF) scripts/cone_picture.py $(SRAM_LEFS)
	python3 scripts/cone_picture.py $(SIGNOFF_DEF) /dev/null $(SPARE_IMAGE) \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --cone-pattern 'spare_*' --width 1200

# The clock gate copies (white) with their flops in one colour per copy, and an
# enlarged window with a line from each copy to its flops
GATE_IMAGE ?= doc/images/mseq_gates.png

.PHONY: gate-picture
gate-picture: $(SIGNOFF_DEF) scripts/gate_picture.py $(SRAM_LEFS)
	python3 scripts/gate_picture.py $(SIGNOFF_DEF) $(GATE_IMAGE) \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

model-case:
	$(MAKE) -C model/murphi case BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/*

# README PICTURE
# The committed picture of the routed design, with its cells, macros and met3
# and met4 wires. It is drawn at 0.5 um per pixel, where the viewer outlines
# each cell, and then scaled down, so that cells and wires show as shades of
# their own colours.
.PHONY: picture
picture: $(SIGNOFF_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(SIGNOFF_DEF) \
	  LAYOUT_IMAGE=$(BUILD)/mseq_routed_full.png LAYOUT_RESOLUTION=0.5 LAYOUT_ROUTING="met3 met4" \
	  openroad -no_init -exit flow/image.tcl
	convert $(BUILD)/mseq_routed_full.png -resize 800x -colors 32 -strip doc/images/mseq_routed.png

# R CHANNEL CONE PICTURE
# Revision B's busy lookup (yellow), the cone behind the tag release or its
# copies and selectors (cyan), the register inputs (red) and the R channel's
# pins (green). CONE_DEF draws another layout with the same list, such as
# release 1.0's.
CONE_DEF ?= $(REVB_DEF)
CONE_IMAGE ?= runs/images/revb_cone_after.png

.PHONY: cone-picture
cone-picture: $(REVB_DEF) scripts/cone_picture.py $(SRAM_LEFS)
	python3 scripts/cone_picture.py $(CONE_DEF) $(REVB_REPORTS)/decompose_cone.txt $(CONE_IMAGE) \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --cone-pattern 'decompose_*'

# POWER BREAKDOWN
# Sign-off's power table of a run folder summed by unit and class, the clock
# gates and the flops behind them, and the savings that the enable census
# points to. The cases change one input each, and the breakdown must refuse it.
POWER_RUN ?= $(SIGNOFF_OUT)/mseq
POWER_DIR := $(BUILD)/power
POWER_CASE_DIR := $(POWER_DIR)/cases
POWER_RUN_PARTS := report.json layout activity power

.PHONY: power-breakdown power-breakdown-case
power-breakdown: $(CENSUS_DIR)/enable_census.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(POWER_RUN) --census $< --out $(POWER_DIR)

power-breakdown-case: $(POWER_CASE_DIR)/power_total_off.pass $(POWER_CASE_DIR)/power_row_bad.pass

$(POWER_CASE_DIR)/power_total_off.pass: tests/cases/power_total_off.sed tests/cases/power_total_off.expected \
  scripts/power_breakdown.py
	rm -rf $(@:.pass=) && mkdir -p $(@:.pass=)
	for part in $(POWER_RUN_PARTS); do ln -s $(abspath $(POWER_RUN))/$$part $(@:.pass=)/; done
	rm $(@:.pass=)/report.json
	sed -f $< $(POWER_RUN)/report.json > $(@:.pass=)/report.json
	! python3 scripts/power_breakdown.py $(@:.pass=) > /dev/null 2> $(@:.pass=.log)
	grep -qF -f tests/cases/power_total_off.expected $(@:.pass=.log)
	touch $@

$(POWER_CASE_DIR)/power_row_bad.pass: tests/cases/power_row_bad.sed tests/cases/power_row_bad.expected \
  scripts/power_breakdown.py
	rm -rf $(@:.pass=) && mkdir -p $(@:.pass=)/power
	for part in $(filter-out power,$(POWER_RUN_PARTS)); do ln -s $(abspath $(POWER_RUN))/$$part $(@:.pass=)/; done
	sed -f $< $(POWER_RUN)/power/instances.tsv > $(@:.pass=)/power/instances.tsv
	! python3 scripts/power_breakdown.py $(@:.pass=) > /dev/null 2> $(@:.pass=.log)
	grep -qF -f tests/cases/power_row_bad.expected $(@:.pass=.log)
	touch $@

# GATED BRANCHES
# The hold arm of a register group whose clock gate opens only on the group's
# load condition is never taken, and sign-off's coverage leaves such branches
# out. For each branch of GATED_BRANCHES, scripts/gated_branches.py adds
# assertions after its process in a copy of the RTL, and Yosys proves them over
# every state with scan_en and test_mode low: on the path to the branch's if,
# its condition equals the gate's enable and the gate's scan enable is low.
# Every exclusion whose reason names this target must match exactly one
# line of its module, a proved one, in both sign-off configurations. The edge
# that the gate cell passes is proved apart, with the equivalence check.
GATED_DIR := $(BUILD)/gated_branches
GATED_BRANCHES := rtl/mseq_cfg_port.sv:80 rtl/mseq_compress.sv:116 rtl/mseq_regs.sv:186 rtl/mseq_regs.sv:194 \
  rtl/mseq_regs.sv:254 rtl/mseq_sched.sv:296 rtl/mseq_sched.sv:347 rtl/mseq_stepper.sv:78 rtl/mseq_stepper.sv:87 \
  rtl/mseq_stepper.sv:327 rtl/mseq_wstage.sv:98 rtl/mseq_wstage.sv:108 rtl/mseq_wstage.sv:138 rtl/mseq_wstage.sv:155 \
  rtl/mseq_wstage.sv:249
GATED_CASE := tests/cases/gated_branch_narrowed.patch
GATED_PROOF = python3 scripts/gated_branches.py $(1) $(GATED_BRANCHES) --files design.json \
  --cells scripts/enable_census_cells.sv --num-tags $(NUM_TAGS)

check-gated-branches: $(GATED_DIR)/pass
check-gated-branches-case: $(GATED_DIR)/case/pass

$(GATED_DIR)/pass: $(RTL_FILES) scripts/gated_branches.py scripts/enable_census_cells.sv $(SIGNOFF_CONFIG) \
  $(REVB_SIGNOFF_CONFIG)
	rm -rf $(@D)/proof && mkdir -p $(@D)
	$(call GATED_PROOF,$(@D)/proof) --config $(SIGNOFF_CONFIG) --config $(REVB_SIGNOFF_CONFIG) > $(@D)/proof.log \
	  || { grep FAIL $(@D)/proof.log; exit 1; }
	touch $@

# The case narrows the enable of the write completion gate to its drain term,
# and the proof of wstage line 155 must fail while the other branches pass.
$(GATED_DIR)/case/pass: $(GATED_CASE) $(GATED_CASE:.patch=.expected) $(RTL_FILES) scripts/gated_branches.py
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	! $(call GATED_PROOF,$(@D)/proof) --source $(@D) > $(@D)/proof.log
	grep '^FAIL' $(@D)/proof.log | cut -d' ' -f1-2 | diff - $(GATED_CASE:.patch=.expected)
	touch $@
