# LIBERTY MODEL CHECK
# Each functional model is timed in a testbench of its own, under the
# constraints shipped with it, and held to the block's flat timing port by
# port at every corner and at both grades. The shipped constraints are a
# view of their own, written from flat timing of the view's netlist and SPEF.
MODEL_REVISIONS := base revb rect
MODEL_WORK := $(BUILD)/models
MODEL_THREADS := 4

# One session of flow/model_ports.tcl. Arguments: libraries, netlist, top,
# constraints, log, and further session variables. Any warning but these
# fails the session: model pins without arcs (STA-9716), no LEF (LPN-0068),
# and the SPEF's nodes on antenna diodes, which the view's netlist leaves
# out (STA-1647, STA-1654).
MODEL_KNOWN_WARNINGS := STA-9716|LPN-0068|STA-1647|STA-1654
model_ports = MODEL_LIBS="$(1)" MODEL_NETLIST=$(2) MODEL_TOP=$(3) MODEL_SDC=$(4) $(6) \
  $(LAYOUT) -threads $(MODEL_THREADS) -exit flow/model_ports.tcl > $(5) 2>&1 \
  && ! grep -E '^\[(WARNING|ERROR)' $(5) | grep -v -E '$(MODEL_KNOWN_WARNINGS)'

# The rules of one revision
define revision_models
$(MODEL_WORK)/$(1)/testbench_%.v: $(VIEWS_DIR)/$(1)/mseq_%.lib scripts/model_testbench.py
	mkdir -p $$(@D)
	python3 scripts/model_testbench.py $$< mseq_testbench $$@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(MODEL_WORK)/$(1)/testbench_$(corner).v)
endef

# The rules of one revision at one grade. Arguments: revision and grade. The
# model and its testbench serve both grades, and the files of each grade take
# its suffix.
MODEL_GRADES := 75 80
MODEL_SUFFIX_75 :=
MODEL_SUFFIX_80 := _80

define grade_models
# Constraints for the model at each corner, part of the revision's views
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/mseq_model_$(corner)$(MODEL_SUFFIX_$(2)).sdc)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/mseq_model_$(corner)$(MODEL_SUFFIX_$(2)).sdc): \
  $(VIEWS_DIR)/$(1)/mseq_model_%$(MODEL_SUFFIX_$(2)).sdc: $(VIEWS_DIR)/$(1)/mseq.v $(VIEWS_DIR)/$(1)/mseq_%.spef \
  $(VIEWS_DIR)/$(1)/mseq_func$(MODEL_SUFFIX_$(2)).sdc flow/model_ports.tcl scripts/model_constraints.py $(SRAM_LIBS)
	mkdir -p $(VIEWS_DIR)/$(1)/work
	$$(call model_ports,$(VIEW_CELLS)$$*.lib $(SRAM_LIBS),$(VIEWS_DIR)/$(1)/mseq.v,mseq,$(VIEWS_DIR)/$(1)/mseq_func$(MODEL_SUFFIX_$(2)).sdc,$(VIEWS_DIR)/$(1)/work/model_arrivals_$$*$(MODEL_SUFFIX_$(2)).log,MODEL_SPEF=$(VIEWS_DIR)/$(1)/mseq_$$*.spef MODEL_ARRIVALS=$(VIEWS_DIR)/$(1)/work/model_arrivals_$$*$(MODEL_SUFFIX_$(2)).txt)
	python3 scripts/model_constraints.py $(VIEWS_DIR)/$(1)/mseq_func$(MODEL_SUFFIX_$(2)).sdc $(VIEWS_DIR)/$(1)/work/model_arrivals_$$*$(MODEL_SUFFIX_$(2)).txt $$@.part
	mv $$@.part $$@

# Flat timing of the block
$(foreach corner,$(VIEW_CORNERS),$(MODEL_WORK)/$(1)/flat_$(corner)$(MODEL_SUFFIX_$(2)).txt): \
  $(MODEL_WORK)/$(1)/flat_%$(MODEL_SUFFIX_$(2)).txt: $(VIEWS_DIR)/$(1)/mseq.v $(VIEWS_DIR)/$(1)/mseq_%.spef \
  $(VIEWS_DIR)/$(1)/mseq_func$(MODEL_SUFFIX_$(2)).sdc flow/model_ports.tcl $(SRAM_LIBS)
	mkdir -p $$(@D)
	$$(call model_ports,$(VIEW_CELLS)$$*.lib $(SRAM_LIBS),$(VIEWS_DIR)/$(1)/mseq.v,mseq,$(VIEWS_DIR)/$(1)/mseq_func$(MODEL_SUFFIX_$(2)).sdc,$(MODEL_WORK)/$(1)/flat_$$*$(MODEL_SUFFIX_$(2)).log,MODEL_SPEF=$(VIEWS_DIR)/$(1)/mseq_$$*.spef MODEL_SLACKS=$$@.part)
	mv $$@.part $$@

# The model alone in its testbench
$(foreach corner,$(VIEW_CORNERS),$(MODEL_WORK)/$(1)/model_$(corner)$(MODEL_SUFFIX_$(2)).txt): \
  $(MODEL_WORK)/$(1)/model_%$(MODEL_SUFFIX_$(2)).txt: $(MODEL_WORK)/$(1)/testbench_%.v $(VIEWS_DIR)/$(1)/mseq_%.lib \
  $(VIEWS_DIR)/$(1)/mseq_model_%$(MODEL_SUFFIX_$(2)).sdc flow/model_ports.tcl
	$$(call model_ports,$(VIEW_CELLS)$$*.lib $(VIEWS_DIR)/$(1)/mseq_$$*.lib,$$<,mseq_testbench,$(VIEWS_DIR)/$(1)/mseq_model_$$*$(MODEL_SUFFIX_$(2)).sdc,$(MODEL_WORK)/$(1)/model_$$*$(MODEL_SUFFIX_$(2)).log,MODEL_SLACKS=$$@.part)
	mv $$@.part $$@

# Every corner is compared before the target fails.
.PHONY: check-models-$(1)$(subst _,-,$(MODEL_SUFFIX_$(2)))
check-models-$(1)$(subst _,-,$(MODEL_SUFFIX_$(2))): scripts/compare_models.py \
  $(foreach corner,$(VIEW_CORNERS),$(MODEL_WORK)/$(1)/flat_$(corner)$(MODEL_SUFFIX_$(2)).txt \
    $(MODEL_WORK)/$(1)/model_$(corner)$(MODEL_SUFFIX_$(2)).txt)
	status=0; \
	for corner in $(foreach corner,$(VIEW_CORNERS),$(corner)$(MODEL_SUFFIX_$(2))); do \
	  python3 scripts/compare_models.py $(MODEL_WORK)/$(1)/flat_$$$$corner.txt $(MODEL_WORK)/$(1)/model_$$$$corner.txt \
	    $(1)/$$$$corner --summary $(MODEL_WORK)/$(1)/summary_$$$$corner.txt > $(MODEL_WORK)/$(1)/compare_$$$$corner.log \
	    || status=1; \
	  cat $(MODEL_WORK)/$(1)/compare_$$$$corner.log; \
	done; \
	exit $$$$status
endef

$(foreach revision,$(MODEL_REVISIONS),$(eval $(call revision_models,$(revision))))
$(foreach revision,$(MODEL_REVISIONS),$(foreach grade,$(MODEL_GRADES),$(eval $(call grade_models,$(revision),$(grade)))))

# Both grades of each layout
.PHONY: check-models
check-models: $(foreach revision,$(MODEL_REVISIONS),check-models-$(revision) check-models-$(revision)-80)

# A copy of the base's slow model with the arcs of one input removed and one
# output's delays cut by a tenth must fail in exactly the checks listed.
MODEL_CASE := $(MODEL_WORK)/case
MODEL_CASE_CORNER := ss_100C_1v60

.PHONY: check-models-case
check-models-case: $(VIEWS_DIR)/base/mseq_$(MODEL_CASE_CORNER).lib $(VIEWS_DIR)/base/mseq_model_$(MODEL_CASE_CORNER).sdc \
  $(MODEL_WORK)/base/flat_$(MODEL_CASE_CORNER).txt $(MODEL_WORK)/base/testbench_$(MODEL_CASE_CORNER).v \
  tests/cases/model_broken.py tests/cases/model_broken.expected flow/model_ports.tcl scripts/compare_models.py
	rm -rf $(MODEL_CASE)
	mkdir -p $(MODEL_CASE)
	python3 tests/cases/model_broken.py $< $(MODEL_CASE)/mseq_$(MODEL_CASE_CORNER).lib
	$(call model_ports,$(VIEW_CELLS)$(MODEL_CASE_CORNER).lib $(MODEL_CASE)/mseq_$(MODEL_CASE_CORNER).lib,$(MODEL_WORK)/base/testbench_$(MODEL_CASE_CORNER).v,mseq_testbench,$(VIEWS_DIR)/base/mseq_model_$(MODEL_CASE_CORNER).sdc,$(MODEL_CASE)/model.log,MODEL_SLACKS=$(MODEL_CASE)/model.txt)
	! python3 scripts/compare_models.py $(MODEL_WORK)/base/flat_$(MODEL_CASE_CORNER).txt $(MODEL_CASE)/model.txt \
	  base-case > $(MODEL_CASE)/compare.log
	cat $(MODEL_CASE)/compare.log
	awk '$$1 == "FAIL" && NF > 3 { sub(":", "", $$6); print $$3, $$4, $$5, $$6 }' $(MODEL_CASE)/compare.log \
	  | diff - tests/cases/model_broken.expected
