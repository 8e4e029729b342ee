# DRC with the kit's extra rules, on the final GDS of both revisions
# The sign-off configurations leave the extra rules out, as a release run
# does over 10,000 cells, because they run on one core each. These targets
# run them once from copies of those configurations that differ only there.
DRC_EXTRA := build/drc_extra
DRC_EXTRA_OUT := build/signoff/drc-extra
DRC_EXTRA_JOBS ?= 8

.PHONY: drc_extra drc_extra_base drc_extra_respin

drc_extra: drc_extra_base drc_extra_respin

define drc_extra_revision
$(DRC_EXTRA)/$(1)/extra_drc.toml: $(2)
	@mkdir -p $$(@D)
	{ echo 'name = "htt-$(1)-extra-drc"'; echo 'patience = 6'; \
		awk 'BEGIN { top = 1 } /^\[/ { top = 0 } !(top && /^name = /)' $$< | sed 's/^extra_rules = false$$$$/extra_rules = true/'; } > $$@.new
	grep -q '^extra_rules = true$$$$' $$@.new || { echo "drc_extra: no extra_rules line to turn on in $$<"; exit 1; }
	mv $$@.new $$@

drc_extra_$(1): $(DRC_EXTRA)/$(1)/extra_drc.toml $(3)/final.gds
	signoff run $$< --only drc --out $(DRC_EXTRA_OUT)-$(1) -D layout=$(3) -j $(DRC_EXTRA_JOBS) | tee $(DRC_EXTRA)/$(1)/drc.log
	grep -q '^PASS  drc' $(DRC_EXTRA)/$(1)/drc.log
endef
$(eval $(call drc_extra_revision,base,signoff/htt.toml,$(BACKEND)))
$(eval $(call drc_extra_revision,respin,signoff/htt_respin.toml,$(RESPIN)))
