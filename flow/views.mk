VIEWS := build/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_WORK := $(VIEWS)/work
VIEW_CORNERS := slow typical fast
VIEW_MODEL_SDC := $(VIEWS_WORK)/$(DESIGN)_func_model.sdc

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

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_func.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

# Func mode holds scan_en at 0, and with it every scan output through its AND
# gate, so those outputs have no arc in the func views.
VIEW_CHECK = $(PYTHON) scripts/check_views.py --settings flow/settings.tcl --no-arc 'scan_out*'

.PHONY: views test_views_check

views: $(VIEW_FILES) $(VIEWS_STAMPS)/check_views.done
	ls -l $(VIEW_FILES)

$(VIEWS_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copies of the final layout and the func constraints
define view_copy
$(VIEWS_STAMPS)/$(notdir $(2)).sum: $(1)
$(2): $(VIEWS_STAMPS)/$(notdir $(2)).sum
	@mkdir -p $$(@D)
	cp $(1) $$@
endef
$(eval $(call view_copy,$(BACKEND)/final.gds,$(VIEWS)/$(DESIGN).gds))
$(eval $(call view_copy,$(BACKEND)/final.v,$(VIEWS)/$(DESIGN).v))
$(eval $(call view_copy,$(FUNC_SDC),$(VIEWS)/$(DESIGN)_func.sdc))

# The timing views are written without the input driving cell, which would
# otherwise be counted into every arc of the model, the clock's too.
$(VIEWS_STAMPS)/model_sdc.sum: $(FUNC_SDC)
$(VIEW_MODEL_SDC): $(VIEWS_STAMPS)/model_sdc.sum
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $@
	! grep -n 'set_driving_cell' $@

# One session a corner, because with several corners loaded the fast view
# can take the slow corner's delays.
define view_corner
$(VIEWS_STAMPS)/$(1).sum: $(BACKEND)/final.odb flow/views.tcl $(VIEW_MODEL_SDC) $(call view_libs,$(1)) \
	$(BACKEND_SETTINGS)
$(addprefix $(VIEWS_WORK)/$(1)/$(DESIGN),.lib .spef .lef) &: $(VIEWS_STAMPS)/$(1).sum
	@mkdir -p $(VIEWS_LOGS)
	rm -rf $(VIEWS_WORK)/$(1)
	VIEWS_CORNER=$(1) VIEWS_LIBS="$(call view_libs,$(1))" VIEWS_SDC=$(VIEW_MODEL_SDC) \
		VIEWS_DIR=$(VIEWS_WORK)/$(1) FLOW_BUILD=$(BACKEND) $(PNR_RUN) flow/views.tcl \
		> $(VIEWS_LOGS)/$(1).log 2>&1 || { grep -h -E '^views|Error' $(VIEWS_LOGS)/$(1).log | tail -20; exit 1; }
	grep -h '^views' $(VIEWS_LOGS)/$(1).log
$(VIEWS)/$(DESIGN)_$(1).lib: $(VIEWS_WORK)/$(1)/$(DESIGN).lib
	cp $$< $$@
$(VIEWS)/$(DESIGN)_$(1).spef: $(VIEWS_WORK)/$(1)/$(DESIGN).spef
	cp $$< $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# Every session writes the abstract, and the three must agree.
$(VIEWS)/$(DESIGN).lef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(corner)/$(DESIGN).lef)
	for lef in $(wordlist 2,$(words $^),$^); do \
		cmp $< $$lef || { echo "views: $$lef differs from $<"; exit 1; }; done
	cp $< $@

$(VIEWS_STAMPS)/check_views.sum: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) scripts/check_views.py \
	scripts/check_floorplan.py flow/settings.tcl
$(VIEWS_STAMPS)/check_views.done: $(VIEWS_STAMPS)/check_views.sum
	$(VIEW_CHECK) --netlist $(VIEWS)/$(DESIGN).v --lef $(VIEWS)/$(DESIGN).lef \
		$(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS)/$(DESIGN)_$(corner).lib) \
		> $(VIEWS_LOGS)/check_views.log 2>&1 || { cat $(VIEWS_LOGS)/check_views.log; exit 1; }
	cat $(VIEWS_LOGS)/check_views.log
	touch $@

# A fast view that carries the slow corner's delays, given at both corners.
test_views_check:
	@mkdir -p $(VIEWS_LOGS)
	@$(call expect_failure,$(VIEW_CHECK) --rules corners --liberty slow=$(CASES)/views_mixed.lib \
		--liberty fast=$(CASES)/views_mixed.lib,$(VIEWS_LOGS)/case_mixed.log,cand_valid clock-to-output 2.271 ns at fast is not below 2.271 ns at slow)
