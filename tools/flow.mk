include flow/flow.mk

SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)

FLOW_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES)

# SYNTHESIS
# The netlist and a copy of the functional constraints take the place of the
# flow's own synthesis results.
.PHONY: synth floorplan place cts route final
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS) $(SYNTH_SETTING)
	mkdir -p $(SYNTH_DIR) $(FLOW_RESULTS)
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(NUM_TAGS) $(FUNC_SDC) "$(SRAM_LIBS)" $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/mseq.v $@

# The copy is compared by content on every run, so that a change of the
# layout's constraints places the design again whatever the files' dates.
.PHONY: layout-sdc
$(FLOW_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) layout-sdc
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# LAYOUT STAGES
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) $(PLACE_DEF) $(PLACE_IMAGE)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(SIGNOFF_NETLIST) $(SIGNOFF_DEF) $(SIGNOFF_GDS) $(SIGNOFF_IMAGE)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_SCRIPTS) $(SRAM_LIBS) $(SRAM_LEFS)
	$(FLOW_MAKE) do-1_synth do-floorplan

$(PLACE_DB): $(FLOORPLAN_DB) $(PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place

$(CTS_DB): $(PLACE_DB) $(CTS_SCRIPTS)
	$(FLOW_MAKE) do-cts

$(ROUTE_DB): $(CTS_DB) $(ROUTE_SCRIPTS)
	$(FLOW_MAKE) do-route

$(FINAL_DB): $(ROUTE_DB)
	$(FLOW_MAKE) do-finish do-gds

$(FINAL_GDS): $(FINAL_DB)

# The open tools read no database of the router, so layouts pass as DEF.
$(PLACE_DEF): $(PLACE_DB)
	echo 'read_db $(PLACE_DB); write_def $@' > $(FLOW_WORK)/write_def.tcl
	$(LAYOUT) -exit $(FLOW_WORK)/write_def.tcl
