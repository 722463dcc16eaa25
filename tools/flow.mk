include flow/flow.mk

SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)

FLOW_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES)

# SYNTHESIS
# The netlist and a copy of the functional constraints take the place of the
# flow's own synthesis results.
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS) $(SYNTH_SETTING)
	mkdir -p $(SYNTH_DIR) $(FLOW_RESULTS)
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(NUM_TAGS) $(FUNC_SDC) "$(SRAM_LIBS)" $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/mseq.v $@

# LAYOUT STAGES
# One set of rules for each layout: its flow variant, its results folder, the
# constraints that its placement reads and its own floorplan scripts. The
# copy of the constraints is compared by content on every run, so that a
# change of them places the design again whatever the files' dates.
# Each of the flow's steps is called on its own, because two layouts built
# side by side share make's job slots, and two steps named in one call then
# run at once.
.PHONY: layout-sdc
define LAYOUT_RULES
$(2)/1_2_yosys.sdc: $(3) layout-sdc
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(2)/2_floorplan.odb: $(2)/1_2_yosys.v $(2)/1_2_yosys.sdc $$(FLOORPLAN_SCRIPTS) $(4) $$(SRAM_LIBS) $$(SRAM_LEFS)
	$$(FLOW_MAKE) FLOW_VARIANT=$(1) do-1_synth
	$$(FLOW_MAKE) FLOW_VARIANT=$(1) do-floorplan

$(2)/3_place.odb: $(2)/2_floorplan.odb $$(PLACE_SCRIPTS)
	$$(FLOW_MAKE) FLOW_VARIANT=$(1) do-place

$(2)/4_cts.odb: $(2)/3_place.odb $$(CTS_SCRIPTS)
	$$(FLOW_MAKE) FLOW_VARIANT=$(1) do-cts

$(2)/5_route.odb: $(2)/4_cts.odb $$(ROUTE_SCRIPTS)
	$$(FLOW_MAKE) FLOW_VARIANT=$(1) do-route

$(2)/6_final.odb: $(2)/5_route.odb
	$$(FLOW_MAKE) FLOW_VARIANT=$(1) do-finish
	$$(FLOW_MAKE) FLOW_VARIANT=$(1) do-gds

$(2)/6_final.gds: $(2)/6_final.odb

# The open tools read no database of the router, so layouts pass as DEF.
$(5): $(2)/3_place.odb
	echo 'read_db $(2)/3_place.odb; write_def $$@' > $$(@D)/write_def_$(1).tcl
	$$(LAYOUT) -exit $$(@D)/write_def_$(1).tcl
endef

$(eval $(call LAYOUT_RULES,base,$(FLOW_RESULTS),$(LAYOUT_SDC),$(BASE_FLOORPLAN_SCRIPTS),$(PLACE_DEF)))
$(eval $(call LAYOUT_RULES,rect,$(RECT_RESULTS),$(RECT_LAYOUT_SDC),$(RECT_FLOORPLAN_SCRIPTS),$(RECT_PLACE_DEF)))

# The derivative starts from the base's synthesized netlist.
$(RECT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

.PHONY: floorplan place cts route final rect-place rect-final
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) $(PLACE_DEF) $(PLACE_IMAGE)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(SIGNOFF_NETLIST) $(SIGNOFF_DEF) $(SIGNOFF_GDS) $(SIGNOFF_IMAGE)
rect-place: $(RECT_PLACE_DB) $(RECT_PLACE_DEF) $(RECT_PLACE_IMAGE)
rect-final: $(RECT_NETLIST) $(RECT_DEF) $(RECT_GDS) $(RECT_IMAGE) $(RECT_VERILOG)
