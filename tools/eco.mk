include flow/eco.mk

# REVISION B STAGES
# Each stage is one laypnr session on the database of the stage before.
ECO_ENV = ECO_REPORTS=$(REVB_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  SLOW_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
  FAST_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
  MSEQ_SDC=constraints/mseq_revb_func.sdc SHIFT_SDC=constraints/mseq_revb_shift.sdc \
  SLOW_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  FAST_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre \
  $(shell sed -n "s/^export \(M[AI][XN]_[A-Z_]*LAYER\) = /\1=/p" flow/config.mk)
ECO_RUN = $(ECO_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$@ $(3) $(LAYOUT) -threads $(NUM_CORES) -exit $(2) \
  > $(@:.odb=.log) 2>&1 || { tail -n 20 $(@:.odb=.log); exit 1; }

.PHONY: revb-flow
revb-flow: $(REVB_FLOW_DB) $(REVB_FLOW_DEF) $(REVB_FLOW_NETLIST) $(REVB_FLOW_GDS)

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

$(REVB_FLOW_DB): $(REVB_REROUTE_DB) flow/eco_finish.tcl $(REVB_SCRIPTS)
	$(call ECO_RUN,$<,flow/eco_finish.tcl,ECO_DEF=$(REVB_FLOW_DEF) ECO_NETLIST=$(REVB_FLOW_NETLIST))

$(REVB_FLOW_DEF) $(REVB_FLOW_NETLIST): $(REVB_FLOW_DB)

# GDS
# The layout flow's own stream step, on a copy of the DEF in its results
# folder, then the pin shapes copied to the drawing datatype as for the base.
$(REVB_RESULTS)/6_final.def: $(REVB_FLOW_DEF)
	mkdir -p $(@D)
	cp $< $@

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def
	mkdir -p $(FLOW_WORK)/logs/sky130hd/mseq/revb
	$(FLOW_MAKE) FLOW_VARIANT=revb do-gds

$(REVB_FLOW_GDS): $(REVB_RESULTS)/6_final.gds flow/gds_pins.py
	klayout -zz -rd input=$< -rd output=$@ -r flow/gds_pins.py

# EQUIVALENCE
# Revision B's final netlist against the RTL, by the jobs of the base's check
# in a folder of their own: the RTL against the synthesized netlist, then that
# netlist against revision B's, and its spare flops.
REVB_EQUIV_DIR := $(BUILD)/equiv_revb

.PHONY: equiv-revb
equiv-revb: $(REVB_DB)
	$(MAKE) --no-print-directory equiv EQUIV_DB=$(REVB_DB) EQUIV_DIR=$(REVB_EQUIV_DIR) EQUIV_PAIRS=$(ECO_REGISTERS)

# SCAN SHIFT
# The chains of revision B's netlist, which the ECO's buffers may sit on.
.PHONY: scan-shift-revb
scan-shift-revb: $(REVB_DB)
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(REVB_DB) SCAN_DIR=$(BUILD)/scan_revb

# OWN CHECKS
.PHONY: check-revb
check-revb: check-revb-pins check-revb-pins-case check-revb-clock-tree equiv-revb scan-shift-revb

# START LAYOUTS
# Release 1.2's commit is unpacked into a tree of its own, and its make builds
# both final layouts there, from synthesis on.
$(START_TREE)/Makefile:
	rm -rf $(START_TREE)
	mkdir -p $(START_TREE)
	git archive $(START_COMMIT) | tar -x -C $(START_TREE)

$(START_DEF_base) $(START_DEF_revb) &: $(START_TREE)/Makefile
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(START_TREE) final revb NUM_CORES=$(START_CORES) \
	  > $(START_DIR)/build.log 2>&1 || { tail -n 20 $(START_DIR)/build.log; exit 1; }

# METAL FIX STAGES
# For each revision: the router's session on the start DEF, the splice into
# that DEF, the database, and the antenna check, timing and netlist of the
# fixed layout. Arguments: revision, start DEF, folder, functional and shift
# constraints.
ECO_LEFS = $(firstword $(LAYOUT_LEFS)) $(word 2,$(LAYOUT_LEFS)) $(SRAM_LEFS)

define metal_fix
.PHONY: eco-$(1)
eco-$(1): $(3)/final.def $(3)/final.odb $(3)/final.v $(3)/final.gds

$(3)/reports/eco_nets.txt: $(START_DIR)/$(1).pass $(ECO_SCRIPTS) $(SRAM_LEFS)
	mkdir -p $(3)/reports
	rm -f $(3)/reports/eco_route*
	LAYOUT_LEFS="$(ECO_LEFS)" ECO_START_DEF=$(2) ECO_TABLE=$(ECO_TABLE) ECO_LAYERS="$(ECO_LAYERS)" \
	  ECO_REPORTS=$(3)/reports $(shell sed -n "s/^export \(M[AI][XN]_ROUTING_LAYER\) = /\1=/p" flow/config.mk) \
	  $(LAYOUT) -threads $(NUM_CORES) -exit flow/metal_eco.tcl > $(3)/reports/eco_route.log 2>&1 \
	  || { tail -n 20 $(3)/reports/eco_route.log; exit 1; }

$(3)/final.def: $(3)/reports/eco_nets.txt scripts/eco_splice.py
	python3 scripts/eco_splice.py $(2) $(3)/reports/eco_routed_a.def $(3)/reports/eco_routed_b.def $$< $$@ \
	  $(3)/reports/eco_wiring.txt --lef $(firstword $(LAYOUT_LEFS)) --drc $(3)/reports/eco_route_b_drc.rpt \
	  $(addprefix --keepout ,$(ECO_KEEPOUTS)) --windows $(3)/reports/eco_windows.txt \
	  $$(if $$(wildcard $(3)/reports/eco_route_a_drc.rpt),--drc $(3)/reports/eco_route_a_drc.rpt)

$(3)/final.odb: $(3)/final.def flow/metal_eco_db.tcl
	LAYOUT_LEFS="$(ECO_LEFS)" ECO_DEF=$$< ECO_OUTPUT=$$@ $(LAYOUT) -exit flow/metal_eco_db.tcl > $(3)/reports/eco_db.log 2>&1 \
	  || { tail -n 20 $(3)/reports/eco_db.log; exit 1; }

$(3)/final.v: $(3)/final.odb $(ECO_FINISH_SCRIPTS) $(4) $(5) $(SRAM_LIBS)
	$(ECO_ENV) ECO_REPORTS=$(3)/reports MSEQ_SDC=$(4) SHIFT_SDC=$(5) ECO_INPUT=$$< ECO_NETLIST=$$@ \
	  $(LAYOUT) -threads $(NUM_CORES) -exit flow/metal_eco_finish.tcl > $(3)/reports/eco_finish.log 2>&1 \
	  || { tail -n 20 $(3)/reports/eco_finish.log; exit 1; }

$(FLOW_WORK)/results/sky130hd/mseq/fix_$(1)/6_final.def: $(3)/final.def
	mkdir -p $$(@D) $(FLOW_WORK)/logs/sky130hd/mseq/fix_$(1)
	cp $$< $$@

$(FLOW_WORK)/results/sky130hd/mseq/fix_$(1)/6_final.gds: $(FLOW_WORK)/results/sky130hd/mseq/fix_$(1)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=fix_$(1) do-gds

$(3)/final.gds: $(FLOW_WORK)/results/sky130hd/mseq/fix_$(1)/6_final.gds flow/gds_pins.py
	klayout -zz -rd input=$$< -rd output=$$@ -r flow/gds_pins.py
endef

$(eval $(call metal_fix,base,$(START_DEF_base),$(BASE_DIR),constraints/mseq_func.sdc,constraints/mseq_shift.sdc))
$(eval $(call metal_fix,revb,$(START_DEF_revb),$(REVB_FIX_DIR),constraints/mseq_revb_func.sdc,constraints/mseq_revb_shift.sdc))

# CONGESTION
# Every net of each start and fixed layout routed again globally with the
# flow's reserve (flow/congestion.tcl), one session each.
# The start layouts are read from their DEFs like the fixed ones, so that
# both list their nets in the same order.
CONGESTION_DIR := build/congestion
CONGESTION_DBS := start_base:$(CONGESTION_DIR)/start_base.odb fix_base:$(BASE_DB) \
  start_revb:$(CONGESTION_DIR)/start_revb.odb fix_revb:$(REVB_DB)

$(CONGESTION_DIR)/start_%.odb: $(START_DIR)/%.pass flow/metal_eco_db.tcl
	mkdir -p $(@D)
	LAYOUT_LEFS="$(ECO_LEFS)" ECO_DEF=$(START_DEF_$*) ECO_OUTPUT=$@ $(LAYOUT) -exit flow/metal_eco_db.tcl > $(@:.odb=_db.log) 2>&1

.PHONY: congestion-fix
congestion-fix: $(BASE_DB) $(REVB_DB) $(CONGESTION_DIR)/start_base.odb $(CONGESTION_DIR)/start_revb.odb
	mkdir -p $(CONGESTION_DIR)
	set -o pipefail; for pair in $(CONGESTION_DBS); do \
	  CONGESTION_DB=$${pair#*:} CONGESTION_REPORT=$(CONGESTION_DIR)/$${pair%%:*}.rpt \
	  $(shell sed -n "s/^export \(M[AI][XN]_[A-Z_]*LAYER\) = /\1=/p" flow/config.mk) \
	  $(LAYOUT) -threads $(NUM_CORES) -exit flow/congestion.tcl > $(CONGESTION_DIR)/$${pair%%:*}.log 2>&1 || exit 1; \
	  echo "$${pair%%:*} $$(grep '^CONGESTION' $(CONGESTION_DIR)/$${pair%%:*}.log)"; \
	done | tee $(CONGESTION_DIR)/summary.txt
	set -o pipefail; for pair in base:$(BASE_DIR) revb:$(REVB_FIX_DIR); do \
	  echo "fix_$${pair%%:*} $$(python3 scripts/congestion_nets.py $(CONGESTION_DIR)/fix_$${pair%%:*}.rpt \
	    $${pair#*:}/reports/eco_nets.txt)" || exit 1; \
	done | tee -a $(CONGESTION_DIR)/summary.txt

# START LAYOUTS AGAINST THE FIX
# Release 1.2's netlists against the fixed RTL's, with the fix's register
# paired with its spare flop: the layout job must fail at the fix's registers
# and nowhere else.
.PHONY: equiv-start-case
equiv-start-case: $(START_DIR)/equiv_base/layout/differences $(START_DIR)/equiv_revb/layout/differences

$(START_DIR)/equiv_%/layout/differences: $(START_DIR)/%.pass $(ECO_REGISTERS) tests/cases/equiv_start_fix.expected
	rm -f $@
	! $(MAKE) --no-print-directory $(START_DIR)/equiv_$*/layout/pass EQUIV_DIR=$(START_DIR)/equiv_$* \
	  EQUIV_DB=$(START_DB_$*) EQUIV_PAIRS=$(ECO_REGISTERS) > $(START_DIR)/equiv_$*.log 2>&1
	grep -o 'Verdict: NOT-EQUIVALENT (exit 1)' $(@D)/run.out
	sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' $(@D)/run.out | sort > $@.part
	sort tests/cases/equiv_start_fix.expected | diff - $@.part
	mv $@.part $@
