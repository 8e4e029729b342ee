# DRC with the kit's extra rules, on the final GDS
# The sign-off configuration leaves the extra rules out, as a release run
# does over 10,000 cells, because they run on one core each. This target
# runs them once from a copy of that configuration that differs only there.
DRC_EXTRA := build/drc_extra
DRC_EXTRA_OUT := build/signoff/drc-extra

.PHONY: drc_extra

$(DRC_EXTRA)/htt_extra_drc.toml: signoff/htt.toml
	@mkdir -p $(@D)
	{ echo 'name = "htt-extra-drc"'; echo 'patience = 6'; sed 's/^extra_rules = false$$/extra_rules = true/' $<; } > $@.new
	grep -q '^extra_rules = true$$' $@.new || { echo "drc_extra: no extra_rules line to turn on in $<"; exit 1; }
	mv $@.new $@

drc_extra: $(DRC_EXTRA)/htt_extra_drc.toml $(BACKEND)/final.gds
	signoff run $< --only drc --out $(DRC_EXTRA_OUT) -D layout=$(BACKEND) -j 8 | tee $(DRC_EXTRA)/drc.log
	grep -q '^PASS  drc' $(DRC_EXTRA)/drc.log
