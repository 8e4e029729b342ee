DROP_LAYOUT ?= $(BACKEND)
DROP_CASES := pitch150 pitch300 ends
DROP_FEED_pitch150 := --pitch 150
DROP_FEED_pitch300 := --pitch 300
DROP_FEED_ends := --feed ends

.PHONY: drop_sensitivity drop_configs test_drop_table

drop_configs: $(foreach case,$(DROP_CASES),$(DROP)/$(LEVEL)_drop_$(case).toml)
.SECONDARY: $(foreach case,$(DROP_CASES),$(DROP)/sources_$(case).toml $(DROP)/$(LEVEL)_drop_$(case).toml)

# feed points of each chip grid
$(DROP)/sources_%.toml: $(DROP_LAYOUT)/final.def scripts/power_sources.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_sources.py $< $(DROP_FEED_$*) > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The sign-off configuration with the case's feed points in place of the
# plan's, and a name of its own.
$(DROP)/$(LEVEL)_drop_%.toml: $(SIGNOFF_CONFIG) $(DROP)/sources_%.toml
	grep -q '"$(POWER_SOURCES)"' $<
	{ echo 'name = "$(LEVEL)-drop-$*"'; sed 's#"$(POWER_SOURCES)"#"$(DROP)/sources_$*.toml"#' $<; } > $@
	! grep -n '$(POWER_SOURCES)' $@
	signoff validate $@ > $(DROP)/validate_$*.log 2>&1 || { cat $(DROP)/validate_$*.log; exit 1; }

# A run that stops early can leave no report, so each starts from an empty
# folder, and the table counts a missing report as a failure.
DROP_RUNS := $(addprefix drop_run_,$(DROP_CASES))
.PHONY: $(DROP_RUNS)
$(DROP_RUNS): drop_run_%: $(DROP)/$(LEVEL)_drop_%.toml
	rm -rf $(SIGNOFF_OUT)/drop-$*
	signoff run $< --only ir --out $(SIGNOFF_OUT)/drop-$* -j 4 -D layout=$(DROP_LAYOUT) \
		> $(DROP)/run_$*.log 2>&1 || echo "drop $*: signoff exit code $$?"
	tail -1 $(DROP)/run_$*.log

drop_sensitivity: $(DROP_RUNS)
	status=0; $(PYTHON) scripts/drop_table.py $(foreach case,$(DROP_CASES),\
		--case $(case) $(DROP)/sources_$(case).toml $(SIGNOFF_OUT)/drop-$(case)) > $(DROP)/table.txt || status=$$?; \
	cat $(DROP)/table.txt; exit $$status

test_drop_table:
	@mkdir -p $(DROP)/cases
	@$(call expect_failure,$(PYTHON) scripts/drop_table.py --case plan $(CASES)/drop_sources.toml $(CASES)/drop_no_ir,$(DROP)/cases/no_ir.log,plan: FAIL. report.json has no ir check)
