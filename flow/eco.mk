# REVISION B
# An ECO on the base's routed database. Each stage restarts from the database
# of the one before, and only when its own scripts or its input changed.
REVB_DIR := build/revb
REVB_REPORTS := $(REVB_DIR)/reports
REVB_SDC := constraints/mseq_revb_80_func.sdc constraints/mseq_revb_shift.sdc
REVB_SCRIPTS := flow/eco_load.tcl flow/route.tcl flow/modes.tcl $(REVB_SDC)

REVB_PINS_DB := $(REVB_DIR)/1_pins.odb
REVB_DECOMPOSE_DB := $(REVB_DIR)/2_decompose.odb
REVB_REPAIR_DB := $(REVB_DIR)/3_repair.odb
REVB_ROUTE_DB := $(REVB_DIR)/4_route.odb
REVB_TIMING_DB := $(REVB_DIR)/5_timing.odb
REVB_REROUTE_DB := $(REVB_DIR)/6_route.odb
REVB_DB := $(REVB_DIR)/final.odb
REVB_DEF := $(REVB_DIR)/final.def
REVB_NETLIST := $(REVB_DIR)/final.v
REVB_GDS := $(REVB_DIR)/final.gds

# The layout flow streams the GDS from a DEF in its own results folder, whose
# technology file finds the LEF views relative to it.
REVB_RESULTS := $(FLOW_WORK)/results/sky130hd/mseq/revb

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
	  CLOCK_LOG=$(REVB_DIR)/check_clock_tree.log
