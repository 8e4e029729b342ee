# level: the released 12-bank block (htt) or the eight-bank derivative (htt8)
LEVEL ?= htt
ifeq ($(LEVEL),htt)
DESIGN := htt
DESIGN_JSON := design.json
NUM_BANKS := 12
LEVEL_DIR := build
SIGNOFF_CONFIG := signoff/htt.toml
SIGNOFF_RESPIN_CONFIG := signoff/htt_respin.toml
POWER_SOURCES := signoff/power_sources.toml
LEVEL_SETTINGS :=
UNIT_PREFIX :=
SPARE_MAP := runs/spare_map
else ifeq ($(LEVEL),htt8)
DESIGN := htt8
DESIGN_JSON := design8.json
NUM_BANKS := 8
LEVEL_DIR := build/htt8
SIGNOFF_CONFIG := signoff/htt8.toml
SIGNOFF_RESPIN_CONFIG := signoff/htt8_respin.toml
POWER_SOURCES := signoff/power_sources_htt8.toml
LEVEL_SETTINGS := flow/settings_htt8.tcl
UNIT_PREFIX := u_htt.
SPARE_MAP := runs/htt8_spare_map
else
$(error LEVEL must be htt or htt8, not $(LEVEL))
endif
BUILD := $(LEVEL_DIR)/flow
BACKEND := $(LEVEL_DIR)/backend
RESPIN := $(LEVEL_DIR)/respin
DFT := $(LEVEL_DIR)/dft
VIEWS := $(LEVEL_DIR)/views
XOR := $(LEVEL_DIR)/xor
DROP := $(LEVEL_DIR)/drop
SIGNOFF_OUT := $(LEVEL_DIR)/signoff

# The layout scripts take the level's settings from this variable.
export FLOW_LEVEL := $(LEVEL)

include tools/tools.mk

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
PYTHON ?= python3

ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) is missing)
endif
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

FUNC_SDC := constraints/htt_func.sdc
SHIFT_SDC := constraints/htt_shift.sdc
SETTINGS := flow/settings.tcl $(LEVEL_SETTINGS) flow/stage.tcl tools/tools.mk $(STAMPS)/tools.txt
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: all synth floorplan scan_swap pdn global_place place report picture gate equiv equiv_place \
	check_floorplan test_floorplan_check ci clean FORCE
.DELETE_ON_ERROR:

all: report picture

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
scan_swap: $(BUILD)/scan_swap.odb
pdn: $(BUILD)/pdn.odb
global_place place: $(BUILD)/place.odb
report: $(REPORTS)/place.summary.rpt
picture: $(REPORTS)/place.png
gate: $(STAMPS)/gate.done
equiv: $(STAMPS)/equiv.done
equiv_place: $(STAMPS)/equiv_place.done
check_floorplan: $(STAMPS)/check_floorplan.done

# content stamps
# A stamp lists the checksums of a step's inputs and is rewritten only when
# they change, so a step is redone on content and never on dates alone.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/tools.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "$(TOOL_VERSIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(STAMPS)/synth.sum: $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(STAMPS)/tools.txt
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(@D) $(LOGS)
	rm -rf $(@D)/stages
	$(SYNTH_RUN) $(@D) $(DESIGN) $(FUNC_SDC) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	$(PYTHON) scripts/netlist_cells.py $@ $(addprefix --lib ,$(SLOW_LIBS)) $(if $(UNIT_PREFIX),--prefix $(UNIT_PREFIX)) > $(@D)/cells.txt
	cat $(@D)/cells.txt

# layout stages, each from the database of the one before
define stage
$(STAMPS)/$(1).sum: $(2) flow/$(1).tcl $(SETTINGS) $(FUNC_SDC)
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef
$(eval $(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan_swap.odb))
$(eval $(call stage,place,$(BUILD)/pdn.odb))
$(STAMPS)/place.sum: flow/spares.tcl flow/backend.tcl
$(BUILD)/global_place.odb $(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/place.odb
$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb

$(STAMPS)/report.sum: $(BUILD)/place.odb flow/report.tcl $(SETTINGS) $(FUNC_SDC)
$(REPORTS)/place.summary.rpt: $(STAMPS)/report.sum
	FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/report.tcl > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }
	$(PYTHON) scripts/path_summary.py $(REPORTS)/place.paths.rpt > $(REPORTS)/place.worst.txt
	$(PYTHON) scripts/netlist_cells.py $(BUILD)/place.v $(addprefix --lib ,$(SLOW_LIBS)) $(if $(UNIT_PREFIX),--prefix $(UNIT_PREFIX)) > $(REPORTS)/place.cells.txt
	cat $@ $(REPORTS)/place.worst.txt

$(STAMPS)/picture.sum: $(BUILD)/place.def flow/picture.tcl $(SETTINGS)
$(REPORTS)/place.png: $(STAMPS)/picture.sum
	@mkdir -p $(@D)
	FLOW_BUILD=$(BUILD) $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	test -s $@

# gate on constraints, macros and supplies after global placement
$(STAMPS)/gate.sum: $(BUILD)/global_place.odb flow/gate.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
$(STAMPS)/gate.done: $(STAMPS)/gate.sum
	GATE_SDC=$(FUNC_SDC) FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/gate.tcl > $(LOGS)/gate.func.log 2>&1 \
		|| { grep 'gate:' $(LOGS)/gate.func.log; tail -5 $(LOGS)/gate.func.log; exit 1; }
	GATE_SDC=$(SHIFT_SDC) FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/gate.tcl > $(LOGS)/gate.shift.log 2>&1 \
		|| { grep 'gate:' $(LOGS)/gate.shift.log; tail -5 $(LOGS)/gate.shift.log; exit 1; }
	grep -h 'gate:' $(LOGS)/gate.func.log $(LOGS)/gate.shift.log
	touch $@

# equivalence with the RTL, scan held off and its outputs left out
define equivalence
$(STAMPS)/$(1).sum: $(2) $(BUILD)/synth/$(DESIGN).v $(RTL) $(EQUIV_JOB) scripts/remove_ports.py tools/tools.mk $(STAMPS)/tools.txt
$(STAMPS)/$(1).done: $(STAMPS)/$(1).sum
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)/in
	cp $(SLOW_LIBS) $(BUILD)/$(1)/in/
	cp -r $(BUILD)/synth/stages $(BUILD)/$(1)/in/stages
	$$(call SYNTH_REF,$(DESIGN),$(SLOW_LIBS),$(BUILD)/$(1)/in/ref.v,$(BUILD)/$(1)/findings.txt,$(RTL)) \
		> $(LOGS)/$(1)_ref.log 2>&1 || { tail -20 $(LOGS)/$(1)_ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py scan_out < $(2) > $(BUILD)/$(1)/in/$(DESIGN).v
	cp $(EQUIV_JOB) $(BUILD)/$(1)/job.yaml
	cd $(BUILD)/$(1) && cd -P . && $(EQUIV_RUN) job.yaml > $(CURDIR)/$(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(CURDIR)/$(LOGS)/$(1).log; exit 1; }
	tail -1 $(LOGS)/$(1).log
	touch $$@
endef
$(eval $(call equivalence,equiv,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call equivalence,equiv_place,$(BUILD)/place.v))

# floorplan and scan rules on the placed layout
LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	$(SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
$(STAMPS)/check_floorplan.sum: $(BUILD)/place.def $(BUILD)/floorplan.def scripts/check_floorplan.py flow/settings.tcl \
	$(LEVEL_SETTINGS)
$(STAMPS)/check_floorplan.done: $(STAMPS)/check_floorplan.sum
	$(PYTHON) scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS)) \
		$(addprefix --lef ,$(LEFS)) \
		--floorplan $(BUILD)/floorplan.def $(BUILD)/place.def
	touch $@

test_floorplan_check:
	$(PYTHON) -m unittest discover -s tests -p 'test_check_floorplan.py' -v

ci:
	scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)
include flow/backend.mk
include flow/checks.mk
include flow/views.mk

include flow/respin.mk
include flow/xor.mk
include flow/drop.mk
include flow/drc.mk

# whole sign-off of both revisions from the committed files: every stage to
# GDS, the respin on the routed base, the reset control from every start
# state, the project's own checks on both final layouts, then the sign-off
# command on both side by side, with the random starts of both revisions
# beside them; --record must run apart from --release, which compares with
# the record
.PHONY: signoff power_sources
SIGNOFF_FLAGS ?= -j 4
power_sources: $(BACKEND)/final.def
	$(PYTHON) scripts/power_sources.py $< > $(POWER_SOURCES)

signoff: $(BACKEND)/final.gds $(BACKEND)/final.png check_backend clock_table check_floorplan power_sources \
	respin equiv_respin respin_timing respin_map xor views
	$(MAKE) reset_starts
	$(MAKE) scan_shift xcheck scan_enable_timing test_scan_enable_timing NETLIST=$(BACKEND)/final.v \
		LAYOUT_DEF=$(BACKEND)/final.def
	$(MAKE) scan_shift xcheck scan_enable_timing NETLIST=$(RESPIN)/final.v LAYOUT_DEF=$(RESPIN)/final.def \
		SYNTH_NETLIST=$(RESPIN)/synth/$(DESIGN).v XCHECK_PATCH=$(RESPIN_PATCH) DFT=build/dft-respin
	@mkdir -p build/signoff
	$(RANDOM_STARTS_SIGNOFF) > build/signoff/random_starts.log 2>&1 & starts=$$!; \
	for config in htt htt_respin; do \
		signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) > build/signoff/$$config.log 2>&1 & \
	done; \
	status=0; \
	wait $$starts || status=1; \
	wait; \
	cat build/signoff/random_starts.log; \
	for config in htt htt_respin; do \
		cat build/signoff/$$config.log; \
		grep -q '^SIGNOFF PASS' build/signoff/$$config.log || status=1; \
	done; \
	exit $$status
