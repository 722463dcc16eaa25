NUM_TAGS ?= 27
NUM_CORES ?= 6

FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/mseq/base
FLOW_CONFIG := $(CURDIR)/flow/config.mk
SYNTH_DIR := $(FLOW_WORK)/synth

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The layout is built at the 80 MHz grade, whose constraints are tighter on
# every path than the 75 MHz ones, and signed off at both.
FUNC_SDC := constraints/mseq_80_func.sdc

# Placement is timed against the base's constraints, and every repair from the
# clock tree on against revision B's (SDC_FILE in flow/config.mk), which are
# tighter on the DDR ports and the sample output, so that the R channel's cone
# is sized for the ECO that builds revision B on this layout. Timed against
# revision B's from placement on, the placer's own repair took the R channel's
# first gate onto the ddr_rvalid port net, around its buffer, and revision B
# still needed its decomposition. Synthesis keeps the base's constraints.
LAYOUT_SDC := constraints/mseq_80_func.sdc

# A marker of the NUM_TAGS setting, so that a new setting synthesizes again.
SYNTH_SETTING := $(SYNTH_DIR)/num_tags_$(NUM_TAGS)

$(SYNTH_SETTING):
	mkdir -p $(@D)
	rm -f $(SYNTH_DIR)/num_tags_*
	touch $@

# SRAM VIEWS
# Run-time copies of the typical Liberty views without the 0.04 ns slew limit
# on address and mask pins, which no cell meets.
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(FLOW_WORK)/lib/$(sram)_TT_1p8V_25C.lib)

$(FLOW_WORK)/lib/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run-time copies of the LEF views with an antenna gate area on every input
# pin. The kit's views have none, so antenna repair would leave the nets into
# the SRAMs unprotected.
SRAM_LEFS := $(foreach sram,$(SRAMS),$(FLOW_WORK)/lib/$(sram).lef)

$(FLOW_WORK)/lib/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# STAGES
# Each stage restarts from the database of the one before, and only when its
# own scripts or its input changed.
FLOORPLAN_SCRIPTS := flow/config.mk flow/macro_rules.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
BASE_FLOORPLAN_SCRIPTS := flow/macros.tcl flow/pins.tcl
RECT_FLOORPLAN_SCRIPTS := flow/rect_grid.tcl flow/macros_rect.tcl flow/pins_rect.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/spares.tcl flow/clock_gates.tcl flow/padding.tcl flow/repair.tcl flow/place.tcl
CTS_SCRIPTS := flow/tree.tcl flow/padding.tcl flow/cts.tcl flow/modes.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/route_layers.tcl flow/modes.tcl flow/global_routes.tcl flow/routed_tree.tcl flow/root_delay.tcl \
  flow/antenna_fix.tcl scripts/antenna_pins.tcl scripts/check_clock_tree.tcl

SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOORPLAN_DB := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_DB := $(FLOW_RESULTS)/3_place.odb
CTS_DB := $(FLOW_RESULTS)/4_cts.odb
ROUTE_DB := $(FLOW_RESULTS)/5_route.odb
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

PLACE_DEF := $(FLOW_WORK)/mseq_placed.def
PLACE_IMAGE := $(FLOW_WORK)/mseq_placed.png

# RECTANGULAR DERIVATIVE
# Revision B's budgets from placement on, since no ECO is built on it.
RECT_RESULTS := $(FLOW_WORK)/results/sky130hd/mseq/rect
RECT_LAYOUT_SDC := constraints/mseq_revb_80_func.sdc
RECT_FLOORPLAN_DB := $(RECT_RESULTS)/2_floorplan.odb
RECT_PLACE_DB := $(RECT_RESULTS)/3_place.odb
RECT_CTS_DB := $(RECT_RESULTS)/4_cts.odb
RECT_ROUTE_DB := $(RECT_RESULTS)/5_route.odb
RECT_FINAL_DB := $(RECT_RESULTS)/6_final.odb
RECT_PLACE_DEF := $(FLOW_WORK)/rect_placed.def
RECT_PLACE_IMAGE := $(FLOW_WORK)/rect_placed.png

# LAYOUT PICTURE
LAYOUT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

$(PLACE_IMAGE) $(RECT_PLACE_IMAGE): $(FLOW_WORK)/%_placed.png: $(FLOW_WORK)/%_placed.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl

# FLOORPLAN CHECK
# Reads the placed DEF and the layer settings of the flow.
ROUTING_LAYERS := $(shell sed -n "s/^export M[AI][XN]_ROUTING_LAYER = //p" flow/config.mk)
SCAN_FIRST_STAGE := $(shell sed -n "s/^export SCAN_FIRST_STAGE = //p" flow/config.mk)

FLOORPLAN_DEF ?= $(PLACE_DEF)
FLOORPLAN_OUTLINE ?= notched

.PHONY: check-floorplan check-floorplan-rect
check-floorplan: $(FLOORPLAN_DEF)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< ROUTING_LAYERS="$(ROUTING_LAYERS)" SCAN_FIRST_STAGE="$(SCAN_FIRST_STAGE)" \
	  FLOORPLAN_OUTLINE=$(FLOORPLAN_OUTLINE) FLOORPLAN_OPEN="$(FLOORPLAN_OPEN)" openroad -no_init -exit scripts/check_floorplan.tcl

# The derivative's placed layout, or another of its DEFs in RECT_FLOORPLAN_DEF.
# Its utilization misses the 46% target since release 5.0's mends (46.6%
# placed, 46.8% final, over the 46.5% ceiling), on the outline that the
# specification fixes; the miss stands in signoff/pending.
RECT_FLOORPLAN_DEF ?= $(RECT_PLACE_DEF)
RECT_FLOORPLAN_OPEN := utilization

check-floorplan-rect: $(RECT_FLOORPLAN_DEF)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$< FLOORPLAN_OUTLINE=rectangle \
	  FLOORPLAN_OPEN="$(RECT_FLOORPLAN_OPEN)"

# The small bad floorplan must fail exactly the checks listed beside it.
.PHONY: check-floorplan-case
check-floorplan-case:
	mkdir -p $(FLOW_WORK)
	! LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=tests/cases/floorplan_bad.def ROUTING_LAYERS="met1 met5" \
	  SCAN_FIRST_STAGE="$(SCAN_FIRST_STAGE)" openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan_bad.log
	awk '$$1 == "FAIL" { print $$2 }' $(FLOW_WORK)/check_floorplan_bad.log | diff - tests/cases/floorplan_bad.expected

# The same for a small bad rectangular floorplan, read by the derivative's rules
.PHONY: check-floorplan-rect-case
check-floorplan-rect-case:
	mkdir -p $(FLOW_WORK)
	! LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=tests/cases/floorplan_rect_bad.def ROUTING_LAYERS="met1 met4" \
	  SCAN_FIRST_STAGE="$(SCAN_FIRST_STAGE)" FLOORPLAN_OUTLINE=rectangle openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan_rect_bad.log
	awk '$$1 == "FAIL" { print $$2 }' $(FLOW_WORK)/check_floorplan_rect_bad.log | diff - tests/cases/floorplan_rect_bad.expected

# SIGN-OFF FILES
SIGNOFF_FILES := build/mseq
SIGNOFF_NETLIST := $(SIGNOFF_FILES)/synth.v
SIGNOFF_DEF := $(SIGNOFF_FILES)/final.def
SIGNOFF_GDS := $(SIGNOFF_FILES)/final.gds
SIGNOFF_IMAGE := $(SIGNOFF_FILES)/final.png
SIGNOFF_VERILOG := $(SIGNOFF_FILES)/final.v

$(SIGNOFF_NETLIST): $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(SIGNOFF_DEF): $(FINAL_DB)
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.def $@

# The final netlist, without fill and tap cells
$(SIGNOFF_VERILOG): $(FINAL_DB)
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.v $@

# The flow streams the block's pins on datatype 16 alone. They are copied to
# the drawing datatype 20, or a wire of the top level could end short of them.
$(SIGNOFF_GDS): $(FINAL_GDS) flow/gds_pins.py
	mkdir -p $(@D)
	klayout -zz -rd input=$< -rd output=$@ -r flow/gds_pins.py

$(SIGNOFF_IMAGE): $(SIGNOFF_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl

# The derivative's sign-off files, as the base's
RECT_FILES := build/rect
RECT_NETLIST := $(RECT_FILES)/synth.v
RECT_DEF := $(RECT_FILES)/final.def
RECT_GDS := $(RECT_FILES)/final.gds
RECT_IMAGE := $(RECT_FILES)/final.png
RECT_VERILOG := $(RECT_FILES)/final.v

$(RECT_NETLIST): $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(RECT_DEF): $(RECT_FINAL_DB)
	mkdir -p $(@D)
	cp $(RECT_RESULTS)/6_final.def $@

$(RECT_VERILOG): $(RECT_FINAL_DB)
	mkdir -p $(@D)
	cp $(RECT_RESULTS)/6_final.v $@

$(RECT_GDS): $(RECT_RESULTS)/6_final.gds flow/gds_pins.py
	mkdir -p $(@D)
	klayout -zz -rd input=$< -rd output=$@ -r flow/gds_pins.py

$(RECT_IMAGE): $(RECT_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl

# CLOCK TREE CHECK
# Every corner and mode in a session of its own. Each corner's parasitics are
# extracted once from the final DEF with the kit's rules for that corner, as
# sign-off extracts them.
CLOCK_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
CLOCK_MODES := func shift
CLOCK_LOG := $(FLOW_WORK)/check_clock_tree.log
CLOCK_DEF := $(SIGNOFF_DEF)
CLOCK_SDC_STEM := constraints/mseq
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

.PHONY: check-clock-tree
check-clock-tree: $(CLOCK_DEF) $(SRAM_LIBS)
	rm -f $(FLOW_WORK)/clock_check_*.spef $(CLOCK_LOG)
	status=0; \
	for pair in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  corner=$${pair%:*}; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	  CLOCK_SDC=$(CLOCK_SDC_STEM)_$$mode.sdc CLOCK_LIBERTY="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	  CLOCK_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$${pair#*:}.calibre \
	  CLOCK_SPEF=$(FLOW_WORK)/clock_check_$$corner.spef \
	  openroad -no_init -exit scripts/check_clock_tree.tcl >> $(CLOCK_LOG) 2>&1 || status=1; \
	done; done; \
	grep -E '^(PASS|FAIL) ' $(CLOCK_LOG); exit $$status

# A mean insertion target of 2.5 ns, which the tree is kept well away from,
# must fail the check at ss.
.PHONY: check-clock-tree-case
check-clock-tree-case: $(SIGNOFF_DEF) $(SRAM_LIBS)
	! LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< CLOCK_CORNER=ss_100C_1v60 CLOCK_MODE=func \
	  CLOCK_SDC=constraints/mseq_func.sdc CLOCK_LIBERTY="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	  CLOCK_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	  CLOCK_SPEF=$(FLOW_WORK)/clock_check_ss_100C_1v60.spef CLOCK_INSERTION=2.5 \
	  openroad -no_init -exit scripts/check_clock_tree.tcl > $(FLOW_WORK)/check_clock_tree_bad.log 2>&1
	grep -E '^(PASS|FAIL) ' $(FLOW_WORK)/check_clock_tree_bad.log
	grep -q '^FAIL .* core_clk insertion ' $(FLOW_WORK)/check_clock_tree_bad.log

# HAND-OFF VIEWS
# The rules that write them are in the tool include. Each revision has a
# folder of its own.
VIEWS_DIR := build/views

# NOTCH PIN CHECK
# Holds the pins on the notch's edges, in the final DEF and in the LEF
# abstract, to the outline: each touches it, and nothing of its layer lies
# over it or between it and the notch. The router's marker report is read
# too, and each marker must be one notch pin's contact with the notch edge;
# an empty ROUTER_REPORT leaves that part out. Then the detailed router must
# find access points on every pin of the abstract, placed in a bare top level.
NOTCH_DEF ?= $(SIGNOFF_DEF)
NOTCH_LEF ?= $(VIEWS_DIR)/base/mseq.lef
ROUTER_REPORT ?= $(FLOW_WORK)/reports/sky130hd/mseq/base/5_route_drc.rpt
PIN_ACCESS = TECH_LEF=$(firstword $(LAYOUT_LEFS)) TRACKS=$(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl \
  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_pin_access.tcl

.PHONY: check-notch-pins
check-notch-pins: $(NOTCH_DEF) $(NOTCH_LEF)
	mkdir -p $(FLOW_WORK)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(NOTCH_DEF) NOTCH_LEF=$(NOTCH_LEF) \
	  $(if $(ROUTER_REPORT),ROUTER_REPORT=$(ROUTER_REPORT)) \
	  openroad -no_init -exit scripts/check_notch_pins.tcl > $(FLOW_WORK)/check_notch_pins.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTCH)' $(FLOW_WORK)/check_notch_pins.log; exit $$status
	BLOCK_LEF=$(NOTCH_LEF) BLOCK_NAME=mseq $(PIN_ACCESS) > $(FLOW_WORK)/check_pin_access.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|DRT-0073' $(FLOW_WORK)/check_pin_access.log; exit $$status

# A small notched block must fail exactly the checks listed beside it. It
# has a pin short of the notch edge, a wire of another net in front of that
# pin, a wire in the notch, a pin that differs in the abstract, an abstract
# that covers its whole bounding box and a router marker away from the notch
# edge. The router finds no access to its notch pins.
.PHONY: check-notch-pins-case
check-notch-pins-case:
	mkdir -p $(FLOW_WORK)
	! LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=tests/cases/notch_pins_bad.def NOTCH_LEF=tests/cases/notch_pins_bad.lef \
	  ROUTER_REPORT=tests/cases/notch_pins_bad.rpt \
	  openroad -no_init -exit scripts/check_notch_pins.tcl > $(FLOW_WORK)/check_notch_pins_bad.log 2>&1
	grep -E '^(PASS|FAIL)' $(FLOW_WORK)/check_notch_pins_bad.log
	awk '$$1 == "FAIL" { print $$2 }' $(FLOW_WORK)/check_notch_pins_bad.log | diff - tests/cases/notch_pins_bad.expected
	! BLOCK_LEF=tests/cases/notch_pins_bad.lef BLOCK_NAME=notch_case $(PIN_ACCESS) > $(FLOW_WORK)/check_pin_access_bad.log 2>&1
	grep -E 'DRT-0073.* u_block/(touching|short|north) ' $(FLOW_WORK)/check_pin_access_bad.log

# DERIVATIVE CHECKS
# The project's own checks on the derivative's final layout, as on the base's.
# The four-state reset check runs on the synthesized netlist, which the
# derivative shares with the base.
.PHONY: check-rect check-rect-clock-tree equiv-rect equiv-rect-placed scan-shift-rect
check-rect: check-rect-pins check-rect-pins-case check-rect-clock-tree equiv-rect-placed equiv-rect scan-shift-rect
	$(MAKE) --no-print-directory check-floorplan-rect RECT_FLOORPLAN_DEF=$(RECT_DEF)

check-rect-clock-tree: $(RECT_DEF)
	$(MAKE) --no-print-directory check-clock-tree CLOCK_DEF=$(RECT_DEF) CLOCK_SDC_STEM=constraints/mseq_revb \
	  CLOCK_LOG=$(RECT_FILES)/check_clock_tree.log

equiv-rect-placed: $(RECT_PLACE_DB)
	$(MAKE) --no-print-directory equiv EQUIV_DB=$(RECT_PLACE_DB) EQUIV_DIR=$(BUILD)/equiv_rect_placed

equiv-rect: $(RECT_FINAL_DB)
	$(MAKE) --no-print-directory equiv EQUIV_DB=$(RECT_FINAL_DB) EQUIV_DIR=$(BUILD)/equiv_rect

scan-shift-rect: $(RECT_FINAL_DB)
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(RECT_FINAL_DB) SCAN_DIR=$(BUILD)/scan_rect

# PIN CHECK
# The derivative's pins against its pin plan, on its final DEF or another of
# its DEFs in RECT_PINS_DEF.
RECT_PINS_DEF ?= $(RECT_DEF)

.PHONY: check-rect-pins check-rect-pins-case
check-rect-pins: $(RECT_PINS_DEF)
	python3 scripts/check_rect_pins.py $(RECT_PINS_DEF)

# A pin off its edge, a pair out of order on the north edge, a sample output
# pin on the west half and one off the tracks must fail exactly the checks
# listed beside the case, which tests/cases/rect_pins_bad.py writes.
check-rect-pins-case:
	mkdir -p $(RECT_FILES)
	! python3 scripts/check_rect_pins.py tests/cases/rect_pins_bad.def > $(RECT_FILES)/check_rect_pins_bad.log
	awk '$$1 == "FAIL" { print $$2 }' $(RECT_FILES)/check_rect_pins_bad.log | diff - tests/cases/rect_pins_bad.expected
