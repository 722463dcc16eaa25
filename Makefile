.DEFAULT_GOAL := help
SHELL := /bin/bash

BUILD := build
SIGNOFF_CONFIG := signoff/mseq.toml
REVB_SIGNOFF_CONFIG := signoff/mseq_revb.toml
SIGNOFF_80_CONFIG := signoff/mseq_80.toml
REVB_80_SIGNOFF_CONFIG := signoff/mseq_revb_80.toml
RECT_SIGNOFF_CONFIG := signoff/mseq_rect.toml
RECT_80_SIGNOFF_CONFIG := signoff/mseq_rect_80.toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(REVB_SIGNOFF_CONFIG) $(SIGNOFF_80_CONFIG) $(REVB_80_SIGNOFF_CONFIG) \
  $(RECT_SIGNOFF_CONFIG) $(RECT_80_SIGNOFF_CONFIG)
SIGNOFF_OUT := $(BUILD)/signoff
# Sign-off's own jobs. Its figures do not depend on them, unlike the layout's,
# which NUM_CORES pins. make signoff runs two configurations at a time.
SIGNOFF_JOBS ?= 12
SIGNOFF_PAIR_JOBS ?= 7

include tools/flow.mk
include tools/sim.mk
include tools/check.mk
include tools/env.mk
include tools/eco.mk
include tools/views.mk
include tools/models.mk
include tools/equiv_rtl13.mk

.PHONY: help ci lock bench bench-ci bench-ci-80 early early-rect placements early-both check-rect-pins-placed model model-case signoff views clean check-gated-branches \
  check-gated-branches-case

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       sign-off's bench check on the RTL"
	@echo "make model       the protocol models (outside CI)"
	@echo "make model-case  a broken pipeline model, which must fail"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make equiv       equivalence of the placed netlist with the RTL"
	@echo "make equiv-rtl13        every unit against its synthesis, and the unmended ones against release 1.3's RTL"
	@echo "make equiv-rtl13-cases  two broken clock and SRAM enables and a gate without latch, which must fail"
	@echo "make equiv-rtl13-mutant the SRAM port 1 chip select tied low against the present RTL"
	@echo "make early       sign-off's early check on the placed design"
	@echo "make final       the base revision to GDS"
	@echo "make revb        revision B, the ECO on the base's routed database, to GDS"
	@echo "make rect-place  the rectangular derivative's floorplan and placement"
	@echo "make rect-final  the rectangular derivative to GDS"
	@echo "make check-rect  the derivative's pins, floorplan, clock tree, equivalence and scan chains"
	@echo "make congestion  every net of each final layout routed again globally"
	@echo "make gate-picture the base's clock gate copies and their flops (doc/images/mseq_gates.png)"
	@echo "make check-revb  revision B's pins, clock tree, equivalence and scan chains"
	@echo "make signoff     every layout from a clean build to GDS, then sign-off at both grades"
	@echo "make views       hand-off views of every layout: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make check-models       each Liberty model against the block's flat timing, port by port, at both grades"
	@echo "make check-model-grade-case  a model written with another derate, which must differ from the shipped one"
	@echo "make check-models-case  a broken model, which must fail"
	@echo "make check-notch-pins  the notch pins in the final DEF and the LEF abstract"
	@echo "make enable-census     every register group's load enable and its duty in the workload run"
	@echo "make power-breakdown   sign-off's power of POWER_RUN by unit and class, with gating estimates"
	@echo "make check-gated-branches       the branches that sign-off's coverage leaves out, proved unreachable"
	@echo "make check-gated-branches-case  a narrowed gate enable, which must fail"
	@echo "make check-align-index       the aligner's entry indices, proved below the arrays' size"
	@echo "make check-align-index-case  a ticket that wraps one entry late, which must fail"

# LANDING CHECKS
ci: bench-ci bench-ci-80 sim-wrap sim-held sim-bench-cases-caught placements check-floorplan check-floorplan-case \
  check-floorplan-rect check-floorplan-rect-case check-rect-pins-placed check-rect-pins-case check-revb-pins-case equiv \
  equiv-case scan-shift scan-shift-case xcheck xcheck-case early-both check-notch-pins-case check-gated-branches \
  check-gated-branches-case check-align-index check-align-index-case equiv-rtl13 equiv-rtl13-cases

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(SIGNOFF_OUT)/lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench-ci

# The bench at the 80 MHz grade's period
bench-ci-80:
	signoff run $(SIGNOFF_80_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench-ci-80

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

early-rect: $(RECT_PLACE_DEF)
	signoff run $(RECT_SIGNOFF_CONFIG) --early $(RECT_PLACE_DEF) --out $(SIGNOFF_OUT)/early_rect

# Both placements, and then the early check of each, side by side
placements:
	$(MAKE) --no-print-directory -j 2 place rect-place

early-both:
	$(MAKE) --no-print-directory -j 2 early early-rect

check-rect-pins-placed: $(RECT_PLACE_DEF)
	$(MAKE) --no-print-directory check-rect-pins RECT_PINS_DEF=$(RECT_PLACE_DEF)

# SIGN-OFF
# Rebuilds every layout from an empty build folder to GDS and the hand-off
# views, runs the project's own checks on each final layout, then the
# sign-off command on each layout at each grade, two at a time. Every
# configuration is signed off even if another fails.
signoff:
	rm -rf $(BUILD)/flow $(BUILD)/mseq $(BUILD)/revb $(BUILD)/rect $(BUILD)/equiv $(BUILD)/equiv_revb $(BUILD)/equiv_rect \
	  $(BUILD)/equiv_rect_placed $(BUILD)/scan $(BUILD)/scan_revb $(BUILD)/scan_rect $(BUILD)/xcheck $(BUILD)/views \
	  $(BUILD)/congestion $(BUILD)/sim/gate $(BUILD)/equiv_rtl13 $(BUILD)/gated_branches $(BUILD)/align_index $(BUILD)/grade
	$(MAKE) -j 2 final rect-final
	$(MAKE) revb
	$(MAKE) views
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(SIGNOFF_DEF)
	$(MAKE) check-clock-tree check-notch-pins check-view-sdc-case check-model-grade-case check-models check-models-case
	$(MAKE) equiv scan-shift xcheck EQUIV_DB=$(FINAL_DB) SCAN_DB=$(FINAL_DB)
	$(MAKE) check-revb check-rect congestion
	$(MAKE) equiv-rtl13 equiv-rtl13-cases equiv-rtl13-mutant check-gated-branches check-gated-branches-case
	$(MAKE) check-align-index check-align-index-case
	$(MAKE) sim-gate sim-gate-wrap sim-gate-times sim-gate-deposit-case sim-gate-verilator sim-gate-states \
	  sim-gate-states-case GATE_NETLIST=$(SIGNOFF_VERILOG) GATE_NAME=base
	$(MAKE) sim-gate sim-gate-wrap sim-gate-times sim-gate-verilator sim-gate-states GATE_NETLIST=$(REVB_NETLIST) \
	  GATE_NAME=revb
	$(MAKE) sim-gate sim-gate-wrap sim-gate-times sim-gate-verilator sim-gate-states GATE_NETLIST=$(RECT_VERILOG) \
	  GATE_NAME=rect
	$(MAKE) -k -j 2 $(foreach config,$(SIGNOFF_CONFIGS),signoff-run-$(basename $(notdir $(config)))) \
	  SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS)

# One configuration, in a folder of its own
signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*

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

# The same for the rectangular derivative, routed and placed
.PHONY: rect-picture
rect-picture: $(RECT_DEF) $(RECT_PLACE_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(RECT_DEF) \
	  LAYOUT_IMAGE=$(BUILD)/rect_routed_full.png LAYOUT_RESOLUTION=0.5 LAYOUT_ROUTING="met3 met4" \
	  openroad -no_init -exit flow/image.tcl
	convert $(BUILD)/rect_routed_full.png -resize 640x -colors 32 -strip doc/images/mseq_rect_routed.png
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(RECT_PLACE_DEF) \
	  LAYOUT_IMAGE=$(BUILD)/rect_placed_full.png LAYOUT_RESOLUTION=0.5 openroad -no_init -exit flow/image.tcl
	convert $(BUILD)/rect_placed_full.png -resize 640x -colors 32 -strip runs/images/34_rect_placed.png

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
# line of its module, a proved one, in every sign-off configuration. The edge
# that the gate cell passes is proved apart, with the equivalence check.
GATED_DIR := $(BUILD)/gated_branches
GATED_BRANCHES := rtl/mseq_cfg_port.sv:80 rtl/mseq_compress.sv:116 rtl/mseq_regs.sv:186 rtl/mseq_regs.sv:194 \
  rtl/mseq_regs.sv:254 rtl/mseq_sched.sv:335 rtl/mseq_sched.sv:386 rtl/mseq_stepper.sv:85 rtl/mseq_stepper.sv:94 \
  rtl/mseq_stepper.sv:364 rtl/mseq_wstage.sv:98 rtl/mseq_wstage.sv:108 rtl/mseq_wstage.sv:138 rtl/mseq_wstage.sv:155 \
  rtl/mseq_wstage.sv:249 rtl/mseq_traj.sv:363 rtl/mseq_traj.sv:566
GATED_CASE := tests/cases/gated_branch_narrowed.patch
GATED_PROOF = python3 scripts/gated_branches.py $(1) $(GATED_BRANCHES) --files design.json \
  --cells scripts/enable_census_cells.sv --num-tags $(NUM_TAGS)

check-gated-branches: $(GATED_DIR)/pass
check-gated-branches-case: $(GATED_DIR)/case/pass

$(GATED_DIR)/pass: $(RTL_FILES) scripts/gated_branches.py scripts/enable_census_cells.sv $(SIGNOFF_CONFIGS)
	rm -rf $(@D)/proof && mkdir -p $(@D)
	$(call GATED_PROOF,$(@D)/proof) $(addprefix --config ,$(SIGNOFF_CONFIGS)) > $(@D)/proof.log \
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

# ALIGNER INDICES
# The aligner's five-entry arrays are indexed by the entry bits of four-bit
# tickets, which can reach 7. scripts/align_index.py lists every read and
# write in the RTL that can index past the end of an array, adds an assertion
# on each index to a copy of the RTL with the invariants of
# scripts/align_index.sv, and Yosys proves them all together by induction
# from reset. The reset pins are low in steps 1 and 2 and free after them,
# and scan_en and test_mode are held low. A write is checked on the path to
# its statement, a continuous read in the cycles that store its value
# (ALIGN_INDEX_GUARD).
#
# The reads are also searched without the guard, with the reset pins held
# high after step 2, so that the core leaves reset at step 5. Their traces
# are listed as OPEN and do not fail the check.
#
# The nets in ALIGN_INDEX_FREE take any value in every cycle, which can only
# add states. With the list empty the proof covers the whole core and takes
# about seven minutes and 4 GB.
ALIGN_INDEX_DIR := $(BUILD)/align_index
ALIGN_INDEX_GUARD := select_active || select_valid
ALIGN_INDEX_FREE := $(addprefix u_align.,tick desc_active desc_request desc_span desc_offset desc_fraction \
  query_first_ready query_second_ready desc_lap desc_burst desc_wrap read_data session ctrl_output)
ALIGN_INDEX_CASE := tests/cases/align_ticket_wraps_late.patch
ALIGN_INDEX_PROOF = python3 -B scripts/align_index.py $(1) --unit rtl/mseq_align.sv --snippet scripts/align_index.sv \
  --read-guard '$(ALIGN_INDEX_GUARD)' --free $(ALIGN_INDEX_FREE) --files design.json \
  --cells scripts/enable_census_cells.sv --num-tags $(NUM_TAGS) --jobs 4
ALIGN_INDEX_SCRIPTS := scripts/align_index.py scripts/align_index.sv scripts/gated_branches.py \
  scripts/enable_census_cells.sv

.PHONY: check-align-index check-align-index-case
check-align-index: $(ALIGN_INDEX_DIR)/pass
check-align-index-case: $(ALIGN_INDEX_DIR)/case/pass

$(ALIGN_INDEX_DIR)/pass: $(RTL_FILES) $(ALIGN_INDEX_SCRIPTS)
	rm -rf $(@D)/proof && mkdir -p $(@D)
	$(call ALIGN_INDEX_PROOF,$(@D)/proof) --unguarded > $(@D)/proof.log || { grep FAIL $(@D)/proof.log; exit 1; }
	grep -E '^(OPEN|NOTE)' $(@D)/proof.log || true
	touch $@

# The case wraps the ticket's entry after 5 instead of 4, and every index
# check must fail with a trace from reset, as must the invariants on the
# tickets.
$(ALIGN_INDEX_DIR)/case/pass: $(ALIGN_INDEX_CASE) $(ALIGN_INDEX_CASE:.patch=.expected) $(RTL_FILES) \
  $(ALIGN_INDEX_SCRIPTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	! $(call ALIGN_INDEX_PROOF,$(@D)/proof) --source $(@D) > $(@D)/proof.log
	grep '^FAIL' $(@D)/proof.log | cut -d' ' -f1-2 | diff - $(ALIGN_INDEX_CASE:.patch=.expected)
	touch $@

# SPEED GRADES
# Each final layout timed at ss with sign-off's parasitics, at a core_clk
# period where every budget keeps its share of the cycle: the failing ends by
# class and the worst paths by stage at the next grade (12.0 ns), and the
# shortest period that meets setup, found by bisection to 5 ps.
GRADE_DIR := $(BUILD)/grade
GRADE_NEXT_NS := 12.0
GRADE_LIBERTY := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
GRADE_REVISIONS := base:$(SIGNOFF_DEF):mseq:constraints/mseq_func.sdc revb:$(REVB_DEF):mseq_revb:constraints/mseq_revb_func.sdc
GRADE_STA = LAYOUT_LEFS="$(LAYOUT_LEFS)" GRADE_LIBERTY="$(GRADE_LIBERTY)" LAYOUT_DEF=$(1) \
  GRADE_SPEF=$(SIGNOFF_OUT)/$(2)/parasitics/ss_100C_1v60.spef openroad -no_init -threads 4 -exit scripts/grade_timing.tcl

.PHONY: grade-analysis grade-case
grade-analysis: $(SRAM_LIBS)
	set -e; for entry in $(GRADE_REVISIONS); do \
	  IFS=: read revision def run sdc <<< "$$entry"; \
	  test -f $(SIGNOFF_OUT)/$$run/parasitics/ss_100C_1v60.spef || { echo "no sign-off parasitics for $$revision"; exit 1; }; \
	  mkdir -p $(GRADE_DIR)/$$revision/next; \
	  python3 scripts/grade_sdc.py $$sdc $(GRADE_NEXT_NS) $(GRADE_DIR)/$$revision/next/func.sdc; \
	  GRADE_SDC=$(GRADE_DIR)/$$revision/next/func.sdc GRADE_OUT=$(GRADE_DIR)/$$revision/next GRADE_SLACK=0 GRADE_PATHS=20 \
	    $(call GRADE_STA,$$def,$$run) > $(GRADE_DIR)/$$revision/next/sta.log 2>&1; \
	  python3 scripts/grade_paths.py $(GRADE_DIR)/$$revision/next --title "$$revision at $(GRADE_NEXT_NS) ns: " \
	    > $(GRADE_DIR)/$$revision/next.md; \
	  python3 scripts/grade_search.py $$sdc --work $(GRADE_DIR)/$$revision/search --low 11.0 --high 12.5 \
	    --command '$(call GRADE_STA,'$$def','$$run')' > $(GRADE_DIR)/$$revision/search.md; \
	  head -n 1 $(GRADE_DIR)/$$revision/next.md; tail -n 1 $(GRADE_DIR)/$$revision/search.md; \
	done

# Constraints without the core clock must be refused.
grade-case:
	mkdir -p $(GRADE_DIR)
	! python3 scripts/grade_sdc.py constraints/mseq_shift.sdc 12.0 $(GRADE_DIR)/case.sdc > $(GRADE_DIR)/case.log 2>&1
	grep -q 'no clock line found to scale' $(GRADE_DIR)/case.log

# SIGN-OFF EXCERPTS
# The worst setup and hold paths of each sign-off run, from its reports, which
# keep five paths of each path group. The worst ten setup ends at ss are timed
# again from sign-off's parasitics and the configuration's constraints, which
# lists the ends that the five of a group leave out.
EXCERPT_DIR := $(BUILD)/excerpts
EXCERPT_RUNS := mseq:13.333:$(SIGNOFF_DEF):constraints/mseq_func.sdc \
  mseq_revb:13.333:$(REVB_DEF):constraints/mseq_revb_func.sdc \
  mseq_80:12.5:$(SIGNOFF_DEF):constraints/mseq_80_func.sdc \
  mseq_revb_80:12.5:$(REVB_DEF):constraints/mseq_revb_80_func.sdc \
  mseq_rect:13.333:$(RECT_DEF):constraints/mseq_revb_func.sdc \
  mseq_rect_80:12.5:$(RECT_DEF):constraints/mseq_revb_80_func.sdc

.PHONY: signoff-excerpts
signoff-excerpts: $(SRAM_LIBS)
	set -e; for entry in $(EXCERPT_RUNS); do \
	  IFS=: read run period def sdc <<< "$$entry"; \
	  mkdir -p $(EXCERPT_DIR)/$$run; \
	  python3 scripts/signoff_excerpt.py $(SIGNOFF_OUT)/$$run --period $$period > $(EXCERPT_DIR)/$$run.md; \
	  GRADE_SDC=$$sdc GRADE_OUT=$(EXCERPT_DIR)/$$run GRADE_SLACK=3.0 GRADE_PATHS=1 \
	    $(call GRADE_STA,$$def,$$run) > $(EXCERPT_DIR)/$$run/sta.log 2>&1; \
	  { echo "Worst 10 setup ends at ss_100C_1v60 in func mode, timed from sign-off's parasitics"; echo; \
	    echo "| # | Start | End | Slack (ns) |"; echo "|---|---|---|---|"; \
	    awk -F'\t' 'NR > 1 && NR <= 11 { printf "| %d | %s | %s | %+.4f |\n", NR - 1, $$2, $$3, $$1 }' \
	      $(EXCERPT_DIR)/$$run/endpoints.tsv; } >> $(EXCERPT_DIR)/$$run.md; \
	  test $$(awk 'NR > 1' $(EXCERPT_DIR)/$$run/endpoints.tsv | wc -l) -ge 10 || { echo "$$run: fewer than 10 ends"; exit 1; }; \
	done
