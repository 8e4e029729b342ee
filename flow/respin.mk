# metal-only respin from spare cells on the routed base
RESPIN_BASE ?= $(BACKEND)
RESPIN_RTL_FROM ?= rtl
RESPIN_PATCH := eco/htt_respin.patch
RESPIN_EQUIV_JOB := $(EQUIV_RESPIN_JOB)
RESPIN_STAMPS := $(RESPIN)/stamps
RESPIN_LOGS := $(RESPIN)/logs
RESPIN_REPORTS := $(RESPIN)/reports
RESPIN_RTL := $(addprefix $(RESPIN)/rtl/,$(notdir $(RTL)))
RESPIN_SUMMARY := ^(respin|final)[: ]

.PHONY: respin respin_rtl respin_gates respin_timing respin_map equiv_respin test_respin_gates test_equiv_respin \
	test_respin_stage

respin: $(RESPIN_STAMPS)/rtl.done $(RESPIN)/synth/$(DESIGN).v $(RESPIN)/final.gds $(RESPIN)/final.png \
	$(RESPIN_STAMPS)/gates.done
respin_rtl: $(RESPIN_STAMPS)/rtl.done
respin_gates: $(RESPIN_STAMPS)/gates.done
respin_timing: $(RESPIN_REPORTS)/timing_touched.txt
respin_map: $(RESPIN_STAMPS)/map.done
equiv_respin: $(RESPIN_STAMPS)/equiv.done

$(RESPIN_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# changed RTL, patched on a copy
$(RESPIN_STAMPS)/rtl.sum: $(addprefix $(RESPIN_RTL_FROM)/,$(notdir $(RTL))) $(RESPIN_PATCH)
$(RESPIN_STAMPS)/rtl.done: $(RESPIN_STAMPS)/rtl.sum
	rm -rf $(RESPIN)/rtl
	mkdir -p $(RESPIN)/rtl
	cp $(addprefix $(RESPIN_RTL_FROM)/,$(notdir $(RTL))) $(RESPIN)/rtl/
	patch --batch --forward --fuzz=0 -p2 -d $(RESPIN)/rtl < $(RESPIN_PATCH)
	touch $@
$(RESPIN_RTL): $(RESPIN_STAMPS)/rtl.done

# The changed RTL synthesized alone is the reference that sign-off's
# equivalence check holds the respin's netlist to.
$(RESPIN_STAMPS)/synth.sum: $(RESPIN_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(STAMPS)/tools.txt
$(RESPIN)/synth/$(DESIGN).v: $(RESPIN_STAMPS)/synth.sum
	@mkdir -p $(@D) $(RESPIN_LOGS)
	rm -rf $(@D)/stages
	$(SYNTH_RUN) $(@D) $(DESIGN) $(FUNC_SDC) $(RESPIN_RTL) > $(RESPIN_LOGS)/synth.log 2>&1 || { tail -20 $(RESPIN_LOGS)/synth.log; exit 1; }

# spares chosen on the base's DEF, then the edit and the routing of the touched nets
$(RESPIN_STAMPS)/eco.sum: $(RESPIN_BASE)/final.odb $(RESPIN_BASE)/final.def flow/respin.tcl scripts/respin_plan.py \
	scripts/respin_gates.py scripts/utilization.py $(BACKEND_SETTINGS) $(FUNC_SDC)
$(RESPIN)/final.odb: $(RESPIN_STAMPS)/eco.sum
	@mkdir -p $(RESPIN_LOGS)
	$(PYTHON) scripts/respin_plan.py $(RESPIN_BASE)/final.def $(addprefix --lef ,$(BACKEND_LEFS)) $(UNIT_OPTION) \
		--edits $(RESPIN)/edits.txt > $(RESPIN_LOGS)/plan.log 2>&1 || { tail -5 $(RESPIN_LOGS)/plan.log; exit 1; }
	grep -h -E 'free spares|takes' $(RESPIN_LOGS)/plan.log
	cp $(RESPIN_BASE)/final.odb $(RESPIN)/base.odb
	RESPIN_EDITS=$(RESPIN)/edits.txt FLOW_BUILD=$(RESPIN) $(PNR_RUN) flow/respin.tcl > $(RESPIN_LOGS)/respin.log 2>&1 \
		|| { grep -h -E '$(RESPIN_SUMMARY)|Error' $(RESPIN_LOGS)/respin.log | tail -20; exit 1; }
	grep -h -E '$(RESPIN_SUMMARY)' $(RESPIN_LOGS)/respin.log
$(RESPIN)/final.def $(RESPIN)/final.v $(RESPIN)/edits.txt: $(RESPIN)/final.odb

# GDS and picture as for the base
$(RESPIN_STAMPS)/gds.sum: $(RESPIN)/final.def flow/gds.py tools/tools.mk
$(RESPIN)/final.gds: $(RESPIN_STAMPS)/gds.sum
	@test -n "$(STREAM_RUN)" || { echo "gds: tools/tools.mk names no STREAM_RUN for the GDS merge"; exit 1; }
	$(STREAM_RUN) flow/gds.py -rd def_file=$(RESPIN)/final.def -rd gds_file=$@ -rd top=$(DESIGN) \
		> $(RESPIN_LOGS)/gds.log 2>&1 || { grep -v '^Warning' $(RESPIN_LOGS)/gds.log | tail -20; exit 1; }
	grep '^gds' $(RESPIN_LOGS)/gds.log

$(RESPIN_STAMPS)/image.sum: $(RESPIN)/final.def flow/image.tcl $(BACKEND_SETTINGS)
$(RESPIN)/final.png: $(RESPIN_STAMPS)/image.sum
	IMAGE_STAGE=final FLOW_BUILD=$(RESPIN) $(VIEWER_RUN) flow/image.tcl > $(RESPIN_LOGS)/image.log 2>&1 \
		|| { tail -20 $(RESPIN_LOGS)/image.log; exit 1; }
	test -s $@

# spare gates of each change, and no other cell changed
$(RESPIN_STAMPS)/gates.sum: $(RESPIN_BASE)/final.def $(RESPIN)/final.def scripts/respin_gates.py
$(RESPIN_STAMPS)/gates.done: $(RESPIN_STAMPS)/gates.sum
	@mkdir -p $(RESPIN_REPORTS)
	$(PYTHON) scripts/respin_gates.py $(RESPIN_BASE)/final.def $(RESPIN)/final.def $(UNIT_OPTION) \
		> $(RESPIN_REPORTS)/gates.txt 2>&1 \
		|| { cat $(RESPIN_REPORTS)/gates.txt; exit 1; }
	cat $(RESPIN_REPORTS)/gates.txt
	touch $@

# slack through the touched nets, base and respin
$(RESPIN_STAMPS)/timing.sum: $(RESPIN_BASE)/final.odb $(RESPIN)/final.odb $(RESPIN)/edits.txt scripts/respin_timing.tcl \
	$(BACKEND_SETTINGS) $(FUNC_SDC)
$(RESPIN_REPORTS)/timing_touched.txt: $(RESPIN_STAMPS)/timing.sum
	@mkdir -p $(RESPIN_LOGS)
	TIMING_LABEL=base TIMING_DB=$(RESPIN_BASE)/final.odb RESPIN_EDITS=$(RESPIN)/edits.txt FLOW_BUILD=$(RESPIN) \
		$(PNR_RUN) scripts/respin_timing.tcl > $(RESPIN_LOGS)/timing_base.log 2>&1 \
		|| { grep -h -E '^timing|Error' $(RESPIN_LOGS)/timing_base.log | tail -20; exit 1; }
	TIMING_LABEL=respin TIMING_DB=$(RESPIN)/final.odb RESPIN_EDITS=$(RESPIN)/edits.txt FLOW_BUILD=$(RESPIN) \
		$(PNR_RUN) scripts/respin_timing.tcl > $(RESPIN_LOGS)/timing_respin.log 2>&1 \
		|| { grep -h -E '^timing|Error' $(RESPIN_LOGS)/timing_respin.log | tail -20; exit 1; }
	grep -h -E '^timing' $(RESPIN_LOGS)/timing_base.log $(RESPIN_LOGS)/timing_respin.log
	cat $@

# The spare map of the respin is committed beside its generator.
$(RESPIN_STAMPS)/map.sum: $(RESPIN_BASE)/final.def $(RESPIN)/final.def scripts/respin_map.py scripts/respin_gates.py \
	scripts/spares.py scripts/utilization.py
$(RESPIN_STAMPS)/map.done: $(RESPIN_STAMPS)/map.sum
	$(PYTHON) scripts/respin_map.py $(RESPIN_BASE)/final.def $(RESPIN)/final.def $(addprefix --lef ,$(BACKEND_LEFS)) \
		$(UNIT_OPTION) $(RESPIN_SPARE_MAP_LABELS) --table $(RESPIN_SPARE_MAP).rst --picture $(RESPIN_SPARE_MAP).png
	touch $@

# equivalence of the respin's netlist with the changed RTL, scan held off and its outputs left out
define respin_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in $(RESPIN_LOGS)
	cp $(SLOW_LIBS) $(2)/in/
	$(call SYNTH_REF,$(DESIGN),$(SLOW_LIBS),$(2)/in/ref.v,$(2)/findings.txt,$(RESPIN_RTL)) \
		> $(2).ref.log 2>&1 || { tail -20 $(2).ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py scan_out < $(1) > $(2)/in/$(DESIGN).v
	cp $(RESPIN_EQUIV_JOB) $(2)/job.yaml
endef

$(RESPIN_STAMPS)/equiv.sum: $(RESPIN)/final.v $(RESPIN_RTL) $(RESPIN_EQUIV_JOB) scripts/remove_ports.py tools/tools.mk \
	$(STAMPS)/tools.txt
$(RESPIN_STAMPS)/equiv.done: $(RESPIN_STAMPS)/equiv.sum
	$(call respin_equivalence,$(RESPIN)/final.v,$(RESPIN)/equiv)
	cd $(RESPIN)/equiv && cd -P . && $(EQUIV_RUN) job.yaml > $(CURDIR)/$(RESPIN_LOGS)/equiv.log 2>&1 \
		|| { tail -20 $(CURDIR)/$(RESPIN_LOGS)/equiv.log; exit 1; }
	tail -1 $(RESPIN_LOGS)/equiv.log
	touch $@

# The gate count fails on a resized cell and on a change of 31 spare gates.
RESPIN_CASE_BASE := $(CASES)/respin_base.def
RESIZED_MESSAGE := FAIL, u_peak_finder._101_ was resized from sg13g2_nand2_1 to sg13g2_nand2_2
OVER_MESSAGE := FAIL, adjacent-beta suppression uses 31 spare gates, over 30
test_respin_gates:
	@mkdir -p $(RESPIN_LOGS)
	$(PYTHON) scripts/respin_gates.py $(RESPIN_CASE_BASE) $(CASES)/respin_good.def
	@$(call expect_failure,$(PYTHON) scripts/respin_gates.py $(RESPIN_CASE_BASE) $(CASES)/respin_resized.def,$(RESPIN_LOGS)/case_resized.log,$(RESIZED_MESSAGE))
	@$(call expect_failure,$(PYTHON) scripts/respin_gates.py $(RESPIN_CASE_BASE) $(CASES)/respin_over.def,$(RESPIN_LOGS)/case_over.log,$(OVER_MESSAGE))

# The base's own netlist is not equal to the changed RTL.
test_equiv_respin: $(RESPIN_BASE)/final.v $(RESPIN_RTL)
	$(call respin_equivalence,$(RESPIN_BASE)/final.v,$(RESPIN)/equiv_base)
	@$(call expect_failure,(cd $(RESPIN)/equiv_base && cd -P . && $(EQUIV_RUN) job.yaml),$(RESPIN_LOGS)/case_equiv.log,$(EQUIV_UNEQUAL))

# The layout stage refuses an edit whose pin is not on the net it names.
test_respin_stage: $(RESPIN_BASE)/final.odb
	rm -rf $(RESPIN)/case
	mkdir -p $(RESPIN)/case $(RESPIN_LOGS)
	cp $(RESPIN_BASE)/final.odb $(RESPIN)/case/base.odb
	@$(call expect_failure,RESPIN_EDITS=$(CASES)/respin_wrong_net.txt FLOW_BUILD=$(RESPIN)/case $(PNR_RUN) flow/respin.tcl,$(RESPIN_LOGS)/case_stage.log,respin: spare_peak_0_nand0/A is on .*not on u_peak_finder.granted_profile)
