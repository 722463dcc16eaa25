# HAND-OFF VIEWS
# A folder for each revision under build/views: GDS, LEF abstract, netlist,
# stand-alone constraints for each mode, and a Liberty model and SPEF for
# each corner. The rules are written once and made for each revision below.
# Files of the 80 MHz grade end in _80, and those without a grade serve both.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SDCS := func func_80 shift
VIEW_RC_ss_100C_1v60 := max
VIEW_RC_tt_025C_1v80 := nom
VIEW_RC_ff_n40C_1v95 := min
VIEW_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__

# Revision B is the ECO on the base database. These defaults name the files
# that the ECO writes. An include that names them otherwise must be read
# before this one, because the rules below take the names as they are read.
REVB_DB ?= build/revb/final.odb
REVB_GDS ?= build/revb/final.gds
REVB_NETLIST ?= build/revb/final.v
REVB_FUNC_SDC ?= constraints/mseq_revb_func.sdc
REVB_FUNC_80_SDC ?= constraints/mseq_revb_80_func.sdc
REVB_SHIFT_SDC ?= constraints/mseq_revb_shift.sdc

# One session of flow/view_constraints.tcl. Arguments: database, view folder,
# constraints, slack folder, log, and session variables that replace these.
view_constraints = VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_SDC=$(3) VIEW_SLACKS=$(4) VIEW_CORNERS="$(VIEW_CORNERS)" \
  VIEW_LIBS="$(VIEW_CELLS)CORNER.lib $(SRAM_LIBS)" $(6) \
  $(LAYOUT) -threads $(NUM_CORES) -exit flow/view_constraints.tcl > $(5) 2>&1

# One session of flow/views.tcl that writes a model alone. Arguments:
# database, corner, folder, constraints and parasitics.
view_model = VIEW_DB=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(3) VIEW_WORK=$(3) VIEW_SDC=$(4) VIEW_SPEF=$(5) \
  VIEW_LIBS="$(VIEW_CELLS)$(2).lib $(SRAM_LIBS)" \
  $(LAYOUT) -threads $(NUM_CORES) -exit flow/views.tcl > $(3)/model_$(2).log 2>&1

# The rules of one revision. Arguments: revision, database, GDS, netlist,
# functional constraints at 75 MHz, shift constraints and functional
# constraints at 80 MHz.
define revision_views
VIEW_DIR_$(1) := $(VIEWS_DIR)/$(1)
VIEW_WORK_$(1) := $(VIEWS_DIR)/$(1)/work
VIEW_SDC_$(1)_func := $(5)
VIEW_SDC_$(1)_shift := $(6)
VIEW_SDC_$(1)_func_80 := $(7)

.PHONY: views-$(1)
views-$(1): $(VIEWS_DIR)/$(1)/mseq.gds $(VIEWS_DIR)/$(1)/mseq.lef $(VIEWS_DIR)/$(1)/mseq.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/mseq_$(corner).lib $(VIEWS_DIR)/$(1)/mseq_$(corner).spef) \
  $(foreach sdc,$(VIEW_SDCS),$(VIEWS_DIR)/$(1)/mseq_$(sdc).sdc) $(VIEWS_DIR)/$(1)/mseq_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/work/grade_80/compare_$(corner).txt)

$(VIEWS_DIR)/$(1)/mseq.gds: $(3)
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/mseq.v: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

# Timing model and parasitics, one corner a session
$(VIEWS_DIR)/$(1)/mseq_%.lib $(VIEWS_DIR)/$(1)/mseq_%.spef: $(2) $(5) flow/views.tcl $(SRAM_LIBS)
	mkdir -p $$(VIEW_WORK_$(1))
	VIEW_DB=$(2) VIEW_CORNER=$$* VIEW_DIR=$$(VIEW_DIR_$(1)) VIEW_WORK=$$(VIEW_WORK_$(1)) VIEW_SDC=$(5) \
	  VIEW_LIBS="$(VIEW_CELLS)$$*.lib $(SRAM_LIBS)" \
	  VIEW_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$$(VIEW_RC_$$*).calibre \
	  $(LAYOUT) -threads $(NUM_CORES) -exit flow/views.tcl > $$(VIEW_WORK_$(1))/model_$$*.log 2>&1

# The shipped model is written from the 75 MHz constraints and serves both
# grades, so the model written from the 80 MHz ones must agree with it.
$(VIEWS_DIR)/$(1)/work/grade_80/compare_%.txt: $(VIEWS_DIR)/$(1)/mseq_%.lib $(7) flow/views.tcl scripts/compare_liberty.py
	mkdir -p $$(@D)
	$$(call view_model,$(2),$$*,$$(@D),$(7),$$(VIEW_DIR_$(1))/mseq_$$*.spef)
	python3 scripts/compare_liberty.py $$< $$(@D)/mseq_$$*.lib $(1)/$$* > $$@.part || { cat $$@.part; exit 1; }
	cat $$@.part
	mv $$@.part $$@

# Spare cells, their places and whether a fix has used them
$(VIEWS_DIR)/$(1)/mseq_spares.csv: $(2) flow/spare_list.tcl
	mkdir -p $$(VIEW_WORK_$(1))
	VIEW_DB=$(2) VIEW_SPARES=$$@ $(LAYOUT) -exit flow/spare_list.tcl > $$(VIEW_WORK_$(1))/spares.log 2>&1

# Abstract on the outline, notched or not
$(VIEWS_DIR)/$(1)/mseq.lef: $(2) flow/abstract.tcl scripts/notch_abstract.py
	mkdir -p $$(VIEW_WORK_$(1))
	VIEW_DB=$(2) VIEW_WORK=$$(VIEW_WORK_$(1)) $(LAYOUT) -exit flow/abstract.tcl > $$(VIEW_WORK_$(1))/abstract.log 2>&1
	python3 scripts/notch_abstract.py $$(VIEW_WORK_$(1))/outline.txt $$(VIEW_WORK_$(1))/mseq_abstract.lef $$@

# Stand-alone constraints. Each mode is read with all three corners and
# written out. The file is then read alone, in a fresh session for each
# corner, and the slack of every endpoint must come out the same. It is kept
# only then.
$(foreach sdc,$(VIEW_SDCS),$(VIEWS_DIR)/$(1)/mseq_$(sdc).sdc): $(VIEWS_DIR)/$(1)/mseq_%.sdc: \
  $(5) $(6) $(7) $(2) flow/view_constraints.tcl scripts/compare_slacks.py \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/mseq_$(corner).spef)
	rm -rf $$(VIEW_WORK_$(1))/$$*
	mkdir -p $$(VIEW_WORK_$(1))/$$*
	$$(call view_constraints,$(2),$$(VIEW_DIR_$(1)),$$(VIEW_SDC_$(1)_$$*),$$(VIEW_WORK_$(1))/$$*/reference,$$(VIEW_WORK_$(1))/$$*/write.log,VIEW_SDC_OUT=$$(VIEW_WORK_$(1))/$$*/mseq_$$*.sdc)
	for corner in $(VIEW_CORNERS); do \
	  $$(call view_constraints,$(2),$$(VIEW_DIR_$(1)),$$(VIEW_WORK_$(1))/$$*/mseq_$$*.sdc,$$(VIEW_WORK_$(1))/$$*/read_back,$$(VIEW_WORK_$(1))/$$*/read_$$$$corner.log,VIEW_CORNERS=$$$$corner) || exit 1; \
	done
	python3 scripts/compare_slacks.py $$(VIEW_WORK_$(1))/$$*/reference $$(VIEW_WORK_$(1))/$$*/read_back $(1)/$$*
	cp $$(VIEW_WORK_$(1))/$$*/mseq_$$*.sdc $$@
endef

$(eval $(call revision_views,base,$(FINAL_DB),$(SIGNOFF_GDS),$(SIGNOFF_VERILOG),constraints/mseq_func.sdc,constraints/mseq_shift.sdc,constraints/mseq_80_func.sdc))
$(eval $(call revision_views,revb,$(REVB_DB),$(REVB_GDS),$(REVB_NETLIST),$(REVB_FUNC_SDC),$(REVB_SHIFT_SDC),$(REVB_FUNC_80_SDC)))

# The derivative takes revision B's budgets and constraints.
$(eval $(call revision_views,rect,$(RECT_FINAL_DB),$(RECT_GDS),$(RECT_VERILOG),$(REVB_FUNC_SDC),$(REVB_SHIFT_SDC),$(REVB_FUNC_80_SDC)))

.PHONY: views
views: views-base views-revb views-rect

# A copy of the base's functional constraints whose AXI4 inputs have lost
# their reference pin must fail the read-back at every corner, in setup and
# in hold.
VIEW_CASE := $(VIEWS_DIR)/base/work/case

.PHONY: check-view-sdc-case
check-view-sdc-case: $(VIEWS_DIR)/base/mseq_func.sdc tests/cases/view_sdc_no_reference.sed
	rm -rf $(VIEW_CASE)
	mkdir -p $(VIEW_CASE)
	sed -f tests/cases/view_sdc_no_reference.sed $< > $(VIEW_CASE)/mseq_func.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(call view_constraints,$(FINAL_DB),$(VIEWS_DIR)/base,$(VIEW_CASE)/mseq_func.sdc,$(VIEW_CASE)/read_back,$(VIEW_CASE)/read_$$corner.log,VIEW_CORNERS=$$corner) || exit 1; \
	done
	! python3 scripts/compare_slacks.py $(VIEWS_DIR)/base/work/func/reference $(VIEW_CASE)/read_back base-case \
	  > $(VIEW_CASE)/compare.log
	cat $(VIEW_CASE)/compare.log
	awk '$$1 == "FAIL" { sub(":", "", $$3); print $$3 }' $(VIEW_CASE)/compare.log | diff - tests/cases/view_sdc_no_reference.expected

# The base's slow model written from the 80 MHz constraints with a late cell
# derate of 6% must differ from the shipped one in its values alone.
MODEL_GRADE_CASE := $(VIEWS_DIR)/base/work/grade_case

.PHONY: check-model-grade-case
check-model-grade-case: $(VIEWS_DIR)/base/mseq_ss_100C_1v60.lib constraints/mseq_80_func.sdc \
  tests/cases/model_grade_derate.sed flow/views.tcl scripts/compare_liberty.py
	rm -rf $(MODEL_GRADE_CASE)
	mkdir -p $(MODEL_GRADE_CASE)
	sed -f tests/cases/model_grade_derate.sed constraints/mseq_80_func.sdc > $(MODEL_GRADE_CASE)/mseq_80_func.sdc
	$(call view_model,$(FINAL_DB),ss_100C_1v60,$(MODEL_GRADE_CASE),$(MODEL_GRADE_CASE)/mseq_80_func.sdc,$(VIEWS_DIR)/base/mseq_ss_100C_1v60.spef)
	! python3 scripts/compare_liberty.py $< $(MODEL_GRADE_CASE)/mseq_ss_100C_1v60.lib base-case > $(MODEL_GRADE_CASE)/compare.log
	cat $(MODEL_GRADE_CASE)/compare.log
	grep -q '^FAIL base-case: .* 0 differ in text,' $(MODEL_GRADE_CASE)/compare.log
