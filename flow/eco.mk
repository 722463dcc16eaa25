# REVISION B FROM THE BASE'S FLOW
# An ECO on the routed database of the base's own flow. Each stage restarts
# from the database of the one before, and only when its own scripts or its
# input changed. Release 1.2's revision B was built so; the signed-off layout
# is now the metal fix of that release's layout (below).
REVB_DIR := build/revb_flow
REVB_REPORTS := $(REVB_DIR)/reports
REVB_SDC := constraints/mseq_revb_func.sdc constraints/mseq_revb_shift.sdc
REVB_SCRIPTS := flow/eco_load.tcl flow/route.tcl flow/modes.tcl $(REVB_SDC)

REVB_PINS_DB := $(REVB_DIR)/1_pins.odb
REVB_DECOMPOSE_DB := $(REVB_DIR)/2_decompose.odb
REVB_REPAIR_DB := $(REVB_DIR)/3_repair.odb
REVB_ROUTE_DB := $(REVB_DIR)/4_route.odb
REVB_TIMING_DB := $(REVB_DIR)/5_timing.odb
REVB_REROUTE_DB := $(REVB_DIR)/6_route.odb
REVB_FLOW_DB := $(REVB_DIR)/final.odb
REVB_FLOW_DEF := $(REVB_DIR)/final.def
REVB_FLOW_NETLIST := $(REVB_DIR)/final.v
REVB_FLOW_GDS := $(REVB_DIR)/final.gds

# The layout flow streams the GDS from a DEF in its own results folder, whose
# technology file finds the LEF views relative to it.
REVB_RESULTS := $(FLOW_WORK)/results/sky130hd/mseq/revb

# START LAYOUTS
# Release 1.2's final layouts, built again from that release's commit in a
# tree of its own. Each DEF must equal the release's, line for line from the
# die area on, by the checksums of the sign-off run that released it. The
# layouts repeat exactly only at the thread count they were made with.
START_COMMIT := 8d4e21d018a3459c3b8b6e3aec21ea23d0c2c105
START_CORES := 6
START_DIR := build/start
START_TREE := $(START_DIR)/$(START_COMMIT)
START_DEF_base := $(START_TREE)/build/mseq/final.def
START_DEF_revb := $(START_TREE)/build/revb/final.def
START_SUMS := flow/start_layouts.sha256
START_GDS_base := $(START_TREE)/build/mseq/final.gds
START_GDS_revb := $(START_TREE)/build/revb/final.gds
START_DB_base := $(START_TREE)/build/flow/results/sky130hd/mseq/base/6_final.odb
START_DB_revb := $(START_TREE)/build/revb/final.odb

.PHONY: check-start check-start-case
check-start: $(START_DIR)/base.pass $(START_DIR)/revb.pass

$(START_DIR)/base.pass: $(START_DEF_base) $(START_SUMS) scripts/check_start_layout.py
	python3 scripts/check_start_layout.py base $< $(START_SUMS)
	touch $@

$(START_DIR)/revb.pass: $(START_DEF_revb) $(START_SUMS) scripts/check_start_layout.py
	python3 scripts/check_start_layout.py revb $< $(START_SUMS)
	touch $@

# A start with one cell flipped must fail.
check-start-case: $(START_DEF_base)
	sed '0,/ + PLACED ( \([0-9]*\) \([0-9]*\) ) N ;/s// + PLACED ( \1 \2 ) FN ;/' $< > $(START_DIR)/flipped.def
	! cmp -s $< $(START_DIR)/flipped.def
	! python3 scripts/check_start_layout.py base $(START_DIR)/flipped.def $(START_SUMS)

# METAL FIX
# Each revision's start layout takes the fix in metal alone: the table maps
# the fix's gates and flop to spare cells and their pins to nets, only the
# nets that change are routed, on the fix's layers, and every other wire is
# kept. The results are the signed-off files of each revision.
ECO_TABLE := flow/burst_wrap_eco.csv

# The fix's register and the spare flop that holds it, for the equivalence
# job's pairing.
ECO_REGISTERS := flow/burst_wrap_registers.txt

# The reorder buffer's read band at its west mouth and the notch's inner
# corner, where global routing runs over the reserve (design plan, section
# Spare cells). No wire of the fix may enter them.
ECO_KEEPOUTS := west_mouth:1280,880,1440,1190 notch_corner:1750,1750,1960,1960
ECO_LAYERS := met1 met2
ECO_SCRIPTS := flow/metal_eco.tcl $(ECO_TABLE)
ECO_FINISH_SCRIPTS := flow/metal_eco_finish.tcl flow/eco_load.tcl flow/route.tcl flow/route_layers.tcl flow/modes.tcl

BASE_DIR := build/mseq
BASE_DB := $(BASE_DIR)/final.odb
REVB_FIX_DIR := build/revb
REVB_DB := $(REVB_FIX_DIR)/final.odb
REVB_DEF := $(REVB_FIX_DIR)/final.def
REVB_NETLIST := $(REVB_FIX_DIR)/final.v
REVB_GDS := $(REVB_FIX_DIR)/final.gds

# PIN CHECK
# The sample output pins of revision B against the base's pins.
.PHONY: check-revb-pins check-revb-pins-case
check-revb-pins: $(SIGNOFF_DEF) $(REVB_DEF)
	python3 scripts/check_revb_pins.py $(SIGNOFF_DEF) $(REVB_DEF)

# A pin moved off its place, one out of order and one left on the east edge
# must fail exactly the checks listed beside the case.
check-revb-pins-case:
	mkdir -p $(REVB_DIR)
	! python3 scripts/check_revb_pins.py tests/cases/revb_pins_base.def tests/cases/revb_pins_bad.def \
	  > $(REVB_DIR)/check_revb_pins_bad.log
	awk '$$1 == "FAIL" { print $$2 }' $(REVB_DIR)/check_revb_pins_bad.log | diff - tests/cases/revb_pins_bad.expected

# CLOCK TREE CHECK
# The base's clock tree check on revision B's final DEF and constraints.
.PHONY: check-revb-clock-tree
check-revb-clock-tree: $(REVB_DEF)
	$(MAKE) --no-print-directory check-clock-tree CLOCK_DEF=$(REVB_DEF) CLOCK_SDC_STEM=constraints/mseq_revb \
	  CLOCK_LOG=$(REVB_FIX_DIR)/check_clock_tree.log

# SPARES IN USE
# Each revision's spare list must mark as used exactly the spare cells that
# the fix's table names. The case marks one of them free again.
.PHONY: check-spares-used check-spares-used-case
SPARES_IN_TABLE = awk -F, 'NR > 1 && $$1 ~ /^spare_/ { print $$1 }' $(ECO_TABLE) | sort -u
SPARES_USED = awk -F, '$$7 == "used" { print $$2 }' $(1) | sort

check-spares-used: $(VIEWS_DIR)/base/mseq_spares.csv $(VIEWS_DIR)/revb/mseq_spares.csv $(ECO_TABLE)
	for list in $(VIEWS_DIR)/base/mseq_spares.csv $(VIEWS_DIR)/revb/mseq_spares.csv; do \
	  diff <($(call SPARES_USED,$$list)) <($(SPARES_IN_TABLE)) || exit 1; \
	  echo "PASS $$list marks the fix's $$($(SPARES_IN_TABLE) | wc -l) spare cells used, and no other"; \
	done

check-spares-used-case: $(VIEWS_DIR)/base/mseq_spares.csv $(ECO_TABLE)
	sed '0,/,used$$/s//,free/' $< > $(VIEWS_DIR)/base/work/spares_one_free.csv
	! diff <($(call SPARES_USED,$(VIEWS_DIR)/base/work/spares_one_free.csv)) <($(SPARES_IN_TABLE)) > /dev/null

# MASKS
# Each fixed GDS against its start, layer by layer, in windows around the
# nets that the splice reports changed: the masks that the fix needs. Only
# the layers that the integration notes allow may change. The case allows
# met1 and below, which the fix's met2 breaks.
ECO_MASK_LAYERS := mcon met1 via met2 via2 met3 via3 met4
MASK_DIFF = python3 scripts/gds_layer_diff.py $(1) $(2) $(3)/reports/eco_windows.txt $(4) --allowed "$(5)"

.PHONY: check-masks check-masks-case
check-masks: $(BASE_DIR)/reports/eco_masks.txt $(REVB_FIX_DIR)/reports/eco_masks.txt

$(BASE_DIR)/reports/eco_masks.txt: $(BASE_DIR)/final.gds $(START_DIR)/base.pass scripts/gds_layer_diff.py
	$(call MASK_DIFF,$(START_GDS_base),$<,$(BASE_DIR),$@.part,$(ECO_MASK_LAYERS))
	mv $@.part $@

$(REVB_FIX_DIR)/reports/eco_masks.txt: $(REVB_FIX_DIR)/final.gds $(START_DIR)/revb.pass scripts/gds_layer_diff.py
	$(call MASK_DIFF,$(START_GDS_revb),$<,$(REVB_FIX_DIR),$@.part,$(ECO_MASK_LAYERS))
	mv $@.part $@

check-masks-case: $(BASE_DIR)/final.gds $(START_DIR)/base.pass scripts/gds_layer_diff.py
	! $(call MASK_DIFF,$(START_GDS_base),$<,$(BASE_DIR),$(BASE_DIR)/reports/eco_masks_case.txt,mcon met1 via)
