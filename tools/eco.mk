include flow/eco.mk

# REVISION B STAGES
# Each stage is one laypnr session on the database of the stage before.
ECO_ENV = ECO_REPORTS=$(REVB_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  SLOW_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
  FAST_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
  MSEQ_SDC=constraints/mseq_revb_80_func.sdc SHIFT_SDC=constraints/mseq_revb_shift.sdc \
  SLOW_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  FAST_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre \
  $(shell sed -n "s/^export \(M[AI][XN]_[A-Z_]*LAYER\) = /\1=/p" flow/config.mk)
ECO_RUN = $(ECO_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$@ $(3) $(LAYOUT) -threads $(NUM_CORES) -exit $(2) \
  > $(@:.odb=.log) 2>&1 || { tail -n 20 $(@:.odb=.log); exit 1; }

.PHONY: revb
revb: $(REVB_DB) $(REVB_DEF) $(REVB_NETLIST) $(REVB_GDS)

$(REVB_PINS_DB): $(FINAL_DB) flow/eco_pins.tcl $(REVB_SCRIPTS) $(SRAM_LIBS)
	mkdir -p $(REVB_REPORTS)
	$(call ECO_RUN,$(FINAL_DB),flow/eco_pins.tcl)

$(REVB_DECOMPOSE_DB): $(REVB_PINS_DB) flow/eco_decompose.tcl $(REVB_SCRIPTS)
	$(call ECO_RUN,$<,flow/eco_decompose.tcl)

$(REVB_REPAIR_DB): $(REVB_DECOMPOSE_DB) flow/eco_repair.tcl $(REVB_SCRIPTS)
	$(call ECO_RUN,$<,flow/eco_repair.tcl)

$(REVB_ROUTE_DB): $(REVB_REPAIR_DB) flow/eco_route.tcl $(REVB_SCRIPTS)
	$(call ECO_RUN,$<,flow/eco_route.tcl)

$(REVB_TIMING_DB): $(REVB_ROUTE_DB) flow/eco_timing.tcl $(REVB_SCRIPTS)
	$(call ECO_RUN,$<,flow/eco_timing.tcl)

$(REVB_REROUTE_DB): $(REVB_TIMING_DB) flow/eco_route.tcl $(REVB_SCRIPTS)
	$(call ECO_RUN,$<,flow/eco_route.tcl)

$(REVB_DB): $(REVB_REROUTE_DB) flow/eco_finish.tcl $(REVB_SCRIPTS)
	$(call ECO_RUN,$<,flow/eco_finish.tcl,ECO_DEF=$(REVB_DEF) ECO_NETLIST=$(REVB_NETLIST))

$(REVB_DEF) $(REVB_NETLIST): $(REVB_DB)

# GDS
# The layout flow's own stream step, on a copy of the DEF in its results
# folder, then the pin shapes copied to the drawing datatype as for the base.
$(REVB_RESULTS)/6_final.def: $(REVB_DEF)
	mkdir -p $(@D)
	cp $< $@

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def
	mkdir -p $(FLOW_WORK)/logs/sky130hd/mseq/revb
	$(FLOW_MAKE) FLOW_VARIANT=revb do-gds

$(REVB_GDS): $(REVB_RESULTS)/6_final.gds flow/gds_pins.py
	klayout -zz -rd input=$< -rd output=$@ -r flow/gds_pins.py

# EQUIVALENCE
# Revision B's final netlist against the RTL, by the two jobs of the base's
# check in a folder of their own: the RTL against the synthesized netlist,
# then that netlist against revision B's.
REVB_EQUIV_DIR := $(BUILD)/equiv_revb

.PHONY: equiv-revb
equiv-revb: $(REVB_DB)
	$(MAKE) --no-print-directory equiv EQUIV_DB=$(REVB_DB) EQUIV_DIR=$(REVB_EQUIV_DIR)

# SCAN SHIFT
# The chains of revision B's netlist, which the ECO's buffers may sit on.
.PHONY: scan-shift-revb
scan-shift-revb: $(REVB_DB)
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(REVB_DB) SCAN_DIR=$(BUILD)/scan_revb

# OWN CHECKS
.PHONY: check-revb
check-revb: check-revb-pins check-revb-pins-case check-revb-clock-tree equiv-revb scan-shift-revb

# CONGESTION
# Every net of each final layout routed again globally with the flow's
# reserve (flow/congestion.tcl), one session each, so that layouts compare on
# equal terms whatever their own incremental routes left.
# The derivative's boxes are the north band, where both AXI data buses
# enter, its read band and the band's west mouth.
CONGESTION_DIR := build/congestion
CONGESTION_DBS := base:$(FINAL_DB) revb:$(REVB_DB) rect:$(RECT_FINAL_DB)
CONGESTION_BOXES_rect := north_band {0 2830 2400 3040} read_band {757 1120 2400 1500} west_mouth {757 1120 917 1500}

.PHONY: congestion
congestion: $(FINAL_DB) $(REVB_DB) $(RECT_FINAL_DB)
	mkdir -p $(CONGESTION_DIR)
	set -o pipefail; for pair in $(CONGESTION_DBS); do \
	  name=$${pair%%:*}; boxes_base=; boxes_revb=; boxes_rect='$(CONGESTION_BOXES_rect)'; \
	  boxes_name=boxes_$$name; if [ -n "$${!boxes_name}" ]; then export CONGESTION_BOXES="$${!boxes_name}"; else unset CONGESTION_BOXES; fi; \
	  CONGESTION_DB=$${pair#*:} CONGESTION_REPORT=$(CONGESTION_DIR)/$${pair%%:*}.rpt \
	  $(shell sed -n "s/^export \(M[AI][XN]_[A-Z_]*LAYER\) = /\1=/p" flow/config.mk) \
	  $(LAYOUT) -threads $(NUM_CORES) -exit flow/congestion.tcl > $(CONGESTION_DIR)/$${pair%%:*}.log 2>&1 || exit 1; \
	  echo "$${pair%%:*} $$(grep '^CONGESTION' $(CONGESTION_DIR)/$${pair%%:*}.log)"; \
	done | tee $(CONGESTION_DIR)/summary.txt
