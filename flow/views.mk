VIEWS_STAMPS = $(VIEWS)/stamps
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_WORK = $(VIEWS)/work
VIEW_REVISIONS := base respin
VIEW_LAYOUT_base ?= $(BACKEND)
VIEW_LAYOUT_respin ?= $(RESPIN)
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SDC_func := $(FUNC_SDC)
VIEW_SDC_shift := $(SHIFT_SDC)
VIEW_MODEL_SDC = $(VIEWS_WORK)/$(DESIGN)_func_model.sdc

# Liberty of each corner, cells first
VIEW_CELL_CORNER_slow := slow_1p08V_125C
VIEW_CELL_CORNER_typical := typ_1p20V_25C
VIEW_CELL_CORNER_fast := fast_1p32V_m40C
VIEW_MACRO_CORNER_slow := slow_1p08V_125C
VIEW_MACRO_CORNER_typical := typ_1p20V_25C
VIEW_MACRO_CORNER_fast := fast_1p32V_m55C
view_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(VIEW_CELL_CORNER_$(1)).lib \
	$(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(VIEW_MACRO_CORNER_$(1)).lib \
	$(SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(VIEW_MACRO_CORNER_$(1)).lib

view_files = $(addprefix $(VIEWS)/$(1)/$(DESIGN),.gds .lef .v $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

# Func mode holds scan_en at 0, and with it every scan output through its AND
# gate, so those outputs have no arc in the func views.
VIEW_CHECK = $(PYTHON) scripts/check_views.py $(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS)) --no-arc 'scan_out*'

.PHONY: views $(addprefix views_,$(VIEW_REVISIONS)) test_views_check

views: $(addprefix views_,$(VIEW_REVISIONS))

$(VIEWS_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The timing views are written without the input driving cell, which would
# otherwise be counted into every arc of the model, the clock's too.
$(VIEWS_STAMPS)/model_sdc.sum: $(FUNC_SDC)
$(VIEW_MODEL_SDC): $(VIEWS_STAMPS)/model_sdc.sum
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $@
	! grep -n 'set_driving_cell' $@

# copies of the final layout and the constraints
define view_copy
$(VIEWS_STAMPS)/$(1)/$(notdir $(3)).sum: $(2)
$(3): $(VIEWS_STAMPS)/$(1)/$(notdir $(3)).sum
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# One session a corner, because with several corners loaded the fast view
# can take the slow corner's delays.
define view_corner
$(VIEWS_STAMPS)/$(1)/$(2).sum: $(VIEW_LAYOUT_$(1))/final.odb flow/views.tcl $(VIEW_MODEL_SDC) \
	$(call view_libs,$(2)) $(BACKEND_SETTINGS)
$(addprefix $(VIEWS_WORK)/$(1)/$(2)/$(DESIGN),.lib .spef .lef) &: $(VIEWS_STAMPS)/$(1)/$(2).sum
	@mkdir -p $(VIEWS_LOGS)/$(1)
	rm -rf $(VIEWS_WORK)/$(1)/$(2)
	VIEWS_CORNER=$(2) VIEWS_LIBS="$(call view_libs,$(2))" VIEWS_SDC=$(VIEW_MODEL_SDC) \
		VIEWS_DIR=$(VIEWS_WORK)/$(1)/$(2) FLOW_BUILD=$(VIEW_LAYOUT_$(1)) $(PNR_RUN) flow/views.tcl \
		> $(VIEWS_LOGS)/$(1)/$(2).log 2>&1 \
		|| { grep -h -E '^views|Error' $(VIEWS_LOGS)/$(1)/$(2).log | tail -20; exit 1; }
	grep -h '^views' $(VIEWS_LOGS)/$(1)/$(2).log
$(VIEWS)/$(1)/$(DESIGN)_$(2).lib: $(VIEWS_WORK)/$(1)/$(2)/$(DESIGN).lib
	cp $$< $$@
$(VIEWS)/$(1)/$(DESIGN)_$(2).spef: $(VIEWS_WORK)/$(1)/$(2)/$(DESIGN).spef
	cp $$< $$@
endef

define view_revision
views_$(1): $(call view_files,$(1)) $(VIEWS_STAMPS)/$(1)/check_views.done
	ls -l $(call view_files,$(1))

$(eval $(call view_copy,$(1),$(VIEW_LAYOUT_$(1))/final.gds,$(VIEWS)/$(1)/$(DESIGN).gds))
$(eval $(call view_copy,$(1),$(VIEW_LAYOUT_$(1))/final.v,$(VIEWS)/$(1)/$(DESIGN).v))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_copy,$(1),$(VIEW_SDC_$(mode)),$(VIEWS)/$(1)/$(DESIGN)_$(mode).sdc)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(corner))))

# Every session writes the abstract, and the three must agree.
$(VIEWS)/$(1)/$(DESIGN).lef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(1)/$(corner)/$(DESIGN).lef)
	for lef in $$(wordlist 2,$$(words $$^),$$^); do \
		cmp $$< $$$$lef || { echo "views: $$$$lef differs from $$<"; exit 1; }; done
	cp $$< $$@

$(VIEWS_STAMPS)/$(1)/check_views.sum: $(VIEWS)/$(1)/$(DESIGN).v $(VIEWS)/$(1)/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(DESIGN)_$(corner).lib) scripts/check_views.py \
	scripts/check_floorplan.py flow/settings.tcl $(LEVEL_SETTINGS)
$(VIEWS_STAMPS)/$(1)/check_views.done: $(VIEWS_STAMPS)/$(1)/check_views.sum
	$(VIEW_CHECK) --netlist $(VIEWS)/$(1)/$(DESIGN).v --lef $(VIEWS)/$(1)/$(DESIGN).lef \
		$(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS)/$(1)/$(DESIGN)_$(corner).lib) \
		> $(VIEWS_LOGS)/$(1)/check_views.log 2>&1 || { cat $(VIEWS_LOGS)/$(1)/check_views.log; exit 1; }
	cat $(VIEWS_LOGS)/$(1)/check_views.log
	touch $$@
endef
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_revision,$(revision))))

# A fast view that carries the slow corner's delays, given at both corners.
test_views_check:
	@mkdir -p $(VIEWS_LOGS)
	@$(call expect_failure,$(VIEW_CHECK) --rules corners --liberty slow=$(CASES)/views_mixed.lib \
		--liberty fast=$(CASES)/views_mixed.lib,$(VIEWS_LOGS)/case_mixed.log,cand_valid clock-to-output 2.271 ns at fast is not below 2.271 ns at slow)
