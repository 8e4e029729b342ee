# DRC with the kit's extra rules, on the final GDS of both revisions
# The sign-off configurations leave the extra rules out, as a release run
# does over 10,000 cells, because they run on one core each. These targets
# run them once from copies of those configurations that differ only there.
LEVEL_DIR ?= $(patsubst %/,%,$(dir $(BACKEND)))
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_RESPIN_CONFIG ?= signoff/$(DESIGN)_respin.toml
DRC_EXTRA ?= $(LEVEL_DIR)/drc_extra
DRC_EXTRA_OUT ?= $(LEVEL_DIR)/signoff/drc-extra
DRC_EXTRA_JOBS ?= 8

.PHONY: drc_extra drc_extra_base drc_extra_respin

drc_extra: drc_extra_base drc_extra_respin

define drc_extra_revision
$(DRC_EXTRA)/$(1)/extra_drc.toml: $(2)
	@mkdir -p $$(@D)
	{ echo 'name = "$(DESIGN)-$(1)-extra-drc"'; echo 'patience = 6'; \
		awk 'BEGIN { top = 1 } /^\[/ { top = 0 } !(top && /^name = /)' $$< | sed 's/^extra_rules = false$$$$/extra_rules = true/'; } > $$@.new
	grep -q '^extra_rules = true$$$$' $$@.new || { echo "drc_extra: no extra_rules line to turn on in $$<"; exit 1; }
	mv $$@.new $$@

drc_extra_$(1): $(DRC_EXTRA)/$(1)/extra_drc.toml $(3)/final.gds
	signoff run $$< --only drc --out $(DRC_EXTRA_OUT)-$(1) -D layout=$(3) -j $(DRC_EXTRA_JOBS) | tee $(DRC_EXTRA)/$(1)/drc.log
	grep -q '^PASS  drc' $(DRC_EXTRA)/$(1)/drc.log
endef
$(eval $(call drc_extra_revision,base,$(SIGNOFF_CONFIG),$(BACKEND)))
$(eval $(call drc_extra_revision,respin,$(SIGNOFF_RESPIN_CONFIG),$(RESPIN)))

# The kit's density rules, on the final GDS of both revisions
# The block carries no fill, so the rules fail on it alone, and these runs
# measure the densities that the chip's fill starts from. DENSITY_BASE and
# DENSITY_RESPIN can name another folder that holds final.gds and final.def,
# which is then read without a rebuild, and DENSITY and DENSITY_OUT another
# folder for the results.
DENSITY ?= $(LEVEL_DIR)/density
DENSITY_OUT ?= $(LEVEL_DIR)/signoff/density
DENSITY_JOBS ?= 4
DENSITY_BASE ?= $(BACKEND)
DENSITY_RESPIN ?= $(RESPIN)

.PHONY: density density_base density_respin

density: density_base density_respin

define density_revision
$(DENSITY)/$(1)/density.toml: $(2)
	@mkdir -p $$(@D)
	{ echo 'name = "$(DESIGN)-$(1)-density"'; \
		awk 'BEGIN { top = 1 } /^\[/ { top = 0 } !(top && /^name = /)' $$< | sed '/^\[decks\]$$$$/a density = true'; } > $$@.new
	test "$$$$(grep -c '^density = ' $$@.new)" = 1 || { echo "density: no single [decks] table to add density to in $$<"; exit 1; }
	mv $$@.new $$@

density_$(1): $(DENSITY)/$(1)/density.toml $(3)/final.gds
	signoff run $$< --only drc --out $(DENSITY_OUT)-$(1) -D layout=$(3) -j $(DENSITY_JOBS) -v | tee $(DENSITY)/$(1)/drc.log
	grep -q '^ *pass deck: ran .*density' $(DENSITY)/$(1)/drc.log || { echo "density: the density deck did not run"; exit 1; }
	sed -n 's/^.*) : \(Total Area *=.*\|[A-Za-z0-9]* *Density % =.*\)$$$$/\1/p' $(DENSITY_OUT)-$(1)/drc/density.log > $(DENSITY)/$(1)/density.txt
	test "$$$$(wc -l < $(DENSITY)/$(1)/density.txt)" = 11 || { echo "density: no whole density table in $(DENSITY_OUT)-$(1)/drc/density.log"; exit 1; }
	cat $(DENSITY)/$(1)/density.txt
	grep -q '^PASS  drc' $(DENSITY)/$(1)/drc.log
endef
$(eval $(call density_revision,base,$(SIGNOFF_CONFIG),$(DENSITY_BASE)))
$(eval $(call density_revision,respin,$(SIGNOFF_RESPIN_CONFIG),$(DENSITY_RESPIN)))
