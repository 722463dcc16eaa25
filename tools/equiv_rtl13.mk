.PHONY: equiv-rtl13 equiv-rtl13-cases equiv-rtl13-mutant equiv-gate-cell equiv-gate-cell-case

# RELEASE 1.3 AGAINST THE PRESENT RTL
# Unit by unit, with the units below as black boxes, registers paired by name
# and clock gates read as enables. The SRAM macros are the cycle model of
# scripts/equiv_sram_model.sv on both sides.
#
# The checker takes only a netlist as its candidate, so each unit runs two
# jobs against a synthesis of the present unit: release 1.3's reference (old)
# and the present reference (new). Both releases are elaborated with reads
# past the end of an array given 0, because the aligner's five-entry arrays
# would otherwise leave x in the references, and the checker pairs no
# registers beside x that may take any value.
RTL13_COMMIT := 407a5c7
RTL13_DIR := $(BUILD)/equiv_rtl13
RTL13_SOURCE := $(RTL13_DIR)/source
RTL13_MODEL := scripts/equiv_sram_model.sv

RTL13_UNITS := top cfg_port regs compress wstage traj stepper sched rob align sram512 sram256

# Units whose function the mends after release 2.1 changed. Release 1.3's
# unit is no longer their golden side, so they run the present reference's
# job alone.
RTL13_MENDED := top traj stepper sched rob align
RTL13_CASES := gate_enable_narrowed sram_port_enable_swapped
RTL13_MUTANT := mutant_csb1_selected

# UNITS
# Module, top parameters and black boxes of each unit. Units not named as
# boxes are proved inside their parent: the reset synchronizers in the top,
# mseq_sync in cfg_port and regs, and the decompressor in align.
RTL13_MODULE_top := mseq
RTL13_MODULE_cfg_port := mseq_cfg_port
RTL13_MODULE_regs := mseq_regs
RTL13_MODULE_compress := mseq_compress
RTL13_MODULE_wstage := mseq_wstage
RTL13_MODULE_traj := mseq_traj
RTL13_MODULE_stepper := mseq_stepper
RTL13_MODULE_sched := mseq_sched
RTL13_MODULE_rob := mseq_rob
RTL13_MODULE_align := mseq_align
RTL13_MODULE_sram512 := mseq_sram_512x32
RTL13_MODULE_sram256 := mseq_sram_256x32

RTL13_PARAMS_top := -G NUM_TAGS=$(NUM_TAGS)
RTL13_PARAMS_regs := -G NUM_TAGS=$(NUM_TAGS)
RTL13_PARAMS_rob := -G NUM_TAGS=$(NUM_TAGS)

RTL13_BOXES_top := mseq_cfg_port mseq_regs mseq_compress mseq_wstage mseq_traj mseq_sched mseq_rob mseq_align
RTL13_BOXES_wstage := mseq_sram_512x32
RTL13_BOXES_traj := mseq_sram_256x32 mseq_stepper
RTL13_BOXES_rob := mseq_sram_512x32

RTL13_CLOCKS = $(if $(filter top,$(1)),'core_clk'$(comma) 'cfg_clk','clk')
RTL13_CONSTANTS = $(if $(filter top,$(1)),scan_en: 0$(comma) test_mode: 0,scan_en: 0)

# Unit of each case and of the mutant
RTL13_UNIT_gate_enable_narrowed := wstage
RTL13_UNIT_sram_port_enable_swapped := sram256
RTL13_UNIT_mutant_csb1_selected := sram512

# SOURCES
# A clone without the release commit stops here with a message, since no
# copy of release 1.3's RTL is kept in the tree.
$(RTL13_SOURCE)/rel13/stamp:
	@git cat-file -e $(RTL13_COMMIT)^{commit} 2> /dev/null || \
	  { echo "release 1.3 (commit $(RTL13_COMMIT)) is missing from this clone's history: clone without --depth"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	for file in $$(git show $(RTL13_COMMIT):design.json | python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])'); do \
	  git show $(RTL13_COMMIT):$$file > $(@D)/$$file || exit 1; \
	done
	touch $@

$(RTL13_SOURCE)/present/stamp: $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	touch $@

$(RTL13_SOURCE)/%/stamp: tests/cases/%.patch $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	touch $@

$(RTL13_DIR)/stubs/%.sv: $(RTL_FILES) scripts/unit_stubs.py
	mkdir -p $(@D)
	python3 scripts/unit_stubs.py $@ $(RTL13_BOXES_$*)

# ONE UNIT
# $(1) folder, $(2) unit, $(3) golden source, $(4) candidate source. The
# candidate is the unit's synthesis; the checker refuses inputs in its own
# folder and paths through the build link, so the jobs run in the real folder
# with their inputs in in/.
define RTL13_JOB
input_paths:
  - ['in/$(1).v', 'in/boxes.v']
  - ['in/net_$(1).v', 'in/boxes.v']
verilog_design1_top: '$(RTL13_MODULE_$(2))'
verilog_design2_top: '$(RTL13_MODULE_$(2))'
liberty_files: ['$(realpath $(CHECK_CELL_LIB))']
coarse_cells: true
hints: ['in/stages']

# Functional mode, registers paired one to one, from any state that both
# designs share. Registers of one name are paired, and the census before the
# job gives every register a partner of its name.
registers: paired
search: moved
clock: [$(call RTL13_CLOCKS,$(2))]
constants: {$(call RTL13_CONSTANTS,$(2))}
golden_x: free

# The clocks are asynchronous, and sign-off checks the crossings.
control_rule: off
clock_gates: as_enables

threads: 4
budget_wall_s: 600
report_json: '$(1).json'
log_file: '$(1).log'
endef

define RTL13_UNIT
$(1)/old.sv: $(3)/stamp $(RTL13_DIR)/stubs/$(2).sv $(RTL13_MODEL) scripts/unit_scan_port.py
	mkdir -p $(1)/in
	$$(call RTL13_ELAB,$(2),$(3),$$@) > $(1)/old_elab.log 2>&1
	python3 scripts/unit_scan_port.py $$@

$(1)/new.sv: $(4)/stamp $(RTL13_DIR)/stubs/$(2).sv $(RTL13_MODEL) scripts/unit_scan_port.py
	mkdir -p $(1)/in
	$$(call RTL13_ELAB,$(2),$(4),$$@) > $(1)/new_elab.log 2>&1
	python3 scripts/unit_scan_port.py $$@

$(1)/in/old.v $(1)/in/new.v: $(1)/in/%.v: $(1)/%.sv
	gatesyn ref --top $(RTL13_MODULE_$(2)) --lib $(CHECK_CELL_LIB) $(addprefix --blackbox ,$(RTL13_BOXES_$(2))) --boxes-by-parameters \
	  -o $$@ $$< rtl/mseq_pkg.sv $(RTL13_DIR)/stubs/$(2).sv > $(1)/$$*_ref.log 2>&1
	cp $$@.boxes $(1)/in/boxes.v

$(1)/in/net.v: $(1)/new.sv tools/equiv_rtl_synth.tcl
	gatesyn tools/equiv_rtl_synth.tcl $(1)/synth $(RTL13_MODULE_$(2)) "$(RTL13_BOXES_$(2))" \
	  $$< rtl/mseq_pkg.sv $(RTL13_DIR)/stubs/$(2).sv > $(1)/synth.log 2>&1
	rm -rf $(1)/in/stages
	cp -r $(1)/synth/stages $(1)/in/stages
	cp $(1)/synth/mseq.v $$@

$(1)/in/net_old.v $(1)/in/net_new.v: $(1)/in/net_%.v: $(1)/in/%.v $(1)/in/net.v scripts/register_names.py
	python3 scripts/register_names.py $(1)/in/$$*.v $(1)/synth/registers.tsv --netlist $(1)/in/net.v $$@ \
	  > $(1)/$$*_names.txt || { cat $(1)/$$*_names.txt; exit 1; }

$(1)/old.pass $(1)/new.pass: $(1)/%.pass: $(1)/in/%.v $(1)/in/net_%.v tools/equiv_rtl13.mk
	rm -f $$@
	printf '%s\n' "$$$$RTL13_JOB_TEXT" > $(1)/$$*.yaml
	(cd "$$$$(realpath $(1))" && eqcheck --config $$*.yaml > $$*.out 2>&1) || { grep -v 'at work' $(1)/$$*.out | tail -n 5; exit 1; }
	grep -o 'Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register' $(1)/$$*.out
	touch $$@

$(1)/old.pass: export RTL13_JOB_TEXT = $$(call RTL13_JOB,old,$(2))
$(1)/new.pass: export RTL13_JOB_TEXT = $$(call RTL13_JOB,new,$(2))
endef

RTL13_ELAB = gatesyn elab --top $(RTL13_MODULE_$(1)) $(RTL13_PARAMS_$(1)) --defined --as-synthesis \
  --lib $(CHECK_CELL_LIB) $(addprefix --blackbox ,$(RTL13_BOXES_$(1))) -o $(3) $(RTL13_MODEL) $(RTL13_DIR)/stubs/$(1).sv \
  $(addprefix $(2)/,$(filter-out $(patsubst %,rtl/%.sv,$(RTL13_BOXES_$(1))),$(RTL_FILES)))

$(foreach unit,$(RTL13_UNITS),$(eval $(call RTL13_UNIT,$(RTL13_DIR)/proof/$(unit),$(unit),$(RTL13_SOURCE)/rel13,$(RTL13_SOURCE)/present)))
$(foreach case,$(RTL13_CASES),$(eval $(call RTL13_UNIT,$(RTL13_DIR)/$(case),$(RTL13_UNIT_$(case)),$(RTL13_SOURCE)/rel13,$(RTL13_SOURCE)/$(case))))
$(eval $(call RTL13_UNIT,$(RTL13_DIR)/$(RTL13_MUTANT),$(RTL13_UNIT_$(RTL13_MUTANT)),$(RTL13_SOURCE)/present,$(RTL13_SOURCE)/$(RTL13_MUTANT)))

# TARGETS
equiv-rtl13: equiv-gate-cell $(foreach unit,$(filter-out $(RTL13_MENDED),$(RTL13_UNITS)),$(RTL13_DIR)/proof/$(unit)/old.pass) \
  $(foreach unit,$(RTL13_UNITS),$(RTL13_DIR)/proof/$(unit)/new.pass)

equiv-rtl13-mutant: $(RTL13_DIR)/$(RTL13_MUTANT)/old.pass $(RTL13_DIR)/$(RTL13_MUTANT)/new.pass

# BAD CASES
# Each patch of the present RTL must make its unit's old job find a
# difference at the point on the first line of its expected file, with the
# cells on further lines among the suspects.
equiv-rtl13-cases: equiv-gate-cell-case $(foreach case,$(RTL13_CASES),$(RTL13_DIR)/$(case)/case.pass)

$(RTL13_DIR)/%/case.pass: $(RTL13_DIR)/%/in/old.v $(RTL13_DIR)/%/in/net_old.v tests/cases/%.expected tools/equiv_rtl13.mk
	rm -f $@
	printf '%s\n' "$$RTL13_JOB_TEXT" > $(@D)/old.yaml
	(cd "$$(realpath $(@D))" && eqcheck --config old.yaml > old.out 2>&1); test $$? -eq 1
	grep -o 'Verdict: NOT-EQUIVALENT (exit 1)' $(@D)/old.out
	grep -F "Found difference for PO: $$(head -n 1 tests/cases/$*.expected) (" $(@D)/old.out
	tail -n +2 tests/cases/$*.expected | while read -r cell; do grep -m 1 -F "suspect: $$cell (" $(@D)/old.out || exit 1; done
	touch $@

$(foreach case,$(RTL13_CASES),$(eval $(RTL13_DIR)/$(case)/case.pass: export RTL13_JOB_TEXT = $$(call RTL13_JOB,old,$(RTL13_UNIT_$(case)))))

# CLOCK GATE CELL
# The kit's functional model of the gate cell, run through every input
# sequence of three cycles in the simulator. The case replaces the cell by a
# gate without its latch, which must fail.
GATE_CELL_DIR := $(BUILD)/gate_cell
GATE_CELL_SIM = poppy sim $(1) --top gate_cell_tb --seed 1 --threads 1 --build-threads 4 -nospecify \
  --cache $(GATE_CELL_DIR)/cache

equiv-gate-cell: $(GATE_CELL_DIR)/pass
equiv-gate-cell-case: $(GATE_CELL_DIR)/case.pass

$(GATE_CELL_DIR)/pass: scripts/gate_cell_tb.sv
	mkdir -p $(@D)
	rm -f $@
	$(call GATE_CELL_SIM,-DFUNCTIONAL -DUNIT_DELAY= $< $(addprefix -v ,$(KIT_CELLS))) > $(@D)/sim.log 2>&1 \
	  || { grep GATE $(@D)/sim.log | head; exit 1; }
	grep -x 'GATE PASS' $(@D)/sim.log
	touch $@

$(GATE_CELL_DIR)/case.pass: scripts/gate_cell_tb.sv tests/cases/gate_cell_and.sv tests/cases/gate_cell_and.expected
	mkdir -p $(@D)
	rm -f $@
	! $(call GATE_CELL_SIM,$< tests/cases/gate_cell_and.sv) > $(@D)/case.log 2>&1
	grep -m 1 'GATE ERROR' $(@D)/case.log | diff - tests/cases/gate_cell_and.expected
	touch $@
