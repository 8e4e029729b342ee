include tools/checks.mk

DFT ?= build/dft
DESIGN_JSON ?= design.json
NUM_BANKS ?= 12
NETLIST ?= $(BUILD)/place.v
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(addprefix $(KIT_VIEWS)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
# The derivative's top holds the block as u_htt, so its instance names and
# the benches' scopes gain that level.
BLOCK_PATH := $(if $(filter htt,$(DESIGN)),,u_htt)
LEVEL_DESIGN := --top $(DESIGN)
LEVEL_BLOCK := $(LEVEL_DESIGN) --design $(DESIGN_JSON) --banks $(NUM_BANKS) $(if $(BLOCK_PATH),--block $(BLOCK_PATH))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py $(LEVEL_DESIGN) $(addprefix --model ,$(SIM_MODELS)) --simulator '$(SIM_GATE_RUN)'
XCHECK_RTL = $(PYTHON) scripts/xcheck.py $(LEVEL_BLOCK) $(addprefix --model ,$(SIM_MODELS)) --simulator '$(SIM_RTL_RUN)'
XCHECK_GATE = $(PYTHON) scripts/xcheck.py $(LEVEL_BLOCK) $(addprefix --model ,$(SIM_MODELS)) --simulator '$(SIM_GATE_RUN)'
XCHECK_SEQUENCE = --sequence-start='$(SIM_SEQUENCE_START)' --sequence-scope='$(SIM_SEQUENCE_SCOPE)'

.PHONY: scan_shift xcheck random_starts random_starts_early reset_starts scan_enable_timing test_scan_shift test_xcheck \
	test_random_starts test_reset_starts test_scan_enable_timing test_dft_checks

# scan shift through every chain
scan_shift: $(NETLIST)
	$(SCAN_SHIFT) $(NETLIST) --work $(DFT)/scan_shift

# Unknown outputs after a reset held low from power-up, in the RTL, the
# synthesized netlist and the layout's netlist. The reset control's sequence
# registers start from random binary values and all else from unknown. The RTL
# also runs wholly unknown. The respin is checked with its own sources:
# XCHECK_PATCH=$(RESPIN_PATCH) SYNTH_NETLIST=$(RESPIN)/synth/$(DESIGN).v.
XCHECK_PATCH ?=
XCHECK_SOURCE = $(if $(XCHECK_PATCH),--patch $(XCHECK_PATCH))
xcheck: $(SYNTH_NETLIST) $(NETLIST)
	status=0; \
	$(XCHECK_RTL) $(XCHECK_SOURCE) --work $(DFT)/xcheck/rtl || status=1; \
	$(XCHECK_RTL) $(XCHECK_SOURCE) $(XCHECK_SEQUENCE) --work $(DFT)/xcheck/rtl_sequence || status=1; \
	$(XCHECK_GATE) $(XCHECK_SEQUENCE) --netlist $(SYNTH_NETLIST) --work $(DFT)/xcheck/synth || status=1; \
	$(XCHECK_GATE) $(XCHECK_SEQUENCE) --netlist $(NETLIST) --work $(DFT)/xcheck/layout || status=1; \
	exit $$status

# the bench's reset run from random, all-ones and all-zeros starts of the design
BASE_SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
BASE_FINAL_NETLIST ?= $(BACKEND)/final.v
RESPIN_SYNTH_NETLIST ?= $(RESPIN)/synth/$(DESIGN).v
RESPIN_FINAL_NETLIST ?= $(RESPIN)/final.v
START_SEEDS := 6 12 15
RANDOM_STARTS = $(PYTHON) scripts/random_starts.py --design $(DESIGN_JSON) $(addprefix --model ,$(SIM_MODELS)) \
	--rtl-simulator '$(SIM_START_RTL_RUN)' --gate-simulator '$(SIM_START_GATE_RUN)' \
	$(addprefix --start random:,$(START_SEEDS)) --start 1 --start 0 --jobs $(SIM_START_JOBS)
RANDOM_STARTS_SIGNOFF = $(RANDOM_STARTS) --work $(DFT)/random_starts \
	--rtl rtl:base --rtl rtl:respin:$(RESPIN_PATCH) \
	--netlist synth:base:$(BASE_SYNTH_NETLIST) --netlist synth:respin:$(RESPIN_SYNTH_NETLIST) \
	--netlist final:base:$(BASE_FINAL_NETLIST) --netlist final:respin:$(RESPIN_FINAL_NETLIST)
random_starts:
	$(RANDOM_STARTS_SIGNOFF)

# the same before routing, on the RTL of both revisions and the base's synthesized and placed netlists
random_starts_early: $(BASE_SYNTH_NETLIST) $(NETLIST)
	$(RANDOM_STARTS) --work $(DFT)/random_starts_early \
		--rtl rtl:base --rtl rtl:respin:$(RESPIN_PATCH) \
		--netlist synth:base:$(BASE_SYNTH_NETLIST) --netlist place:base:$(NETLIST)

# the reset control alone from every start state of its sequence registers,
# with rst_n low for exactly the minimum reset (272 samples at 12 banks, 528 at 8)
RESET_STARTS = $(PYTHON) scripts/reset_starts.py --banks $(NUM_BANKS) --simulator '$(SIM_RTL_RUN)'
reset_starts:
	$(RESET_STARTS) --work $(DFT)/reset_starts

# scan_en from its port to every scan enable and test enable across the
# change of mode, on a final layout: LAYOUT_DEF=$(RESPIN)/final.def and a DFT
# folder of its own (build/dft-respin) for the respin
LAYOUT_DEF ?= $(BACKEND)/final.def
SCAN_ENABLE_TIMING = $(VIEWER_RUN) -threads 4 scripts/scan_enable_timing.tcl
SCAN_ENABLE_LINES := ^(scan_enable|  (setup|hold) )
scan_enable_timing: $(LAYOUT_DEF)
	@mkdir -p $(DFT)
	SCAN_ENABLE_DEF=$(LAYOUT_DEF) FLOW_BUILD=$(DFT) $(SCAN_ENABLE_TIMING) > $(DFT)/scan_enable_timing.log 2>&1 \
		|| { grep -E '$(SCAN_ENABLE_LINES)' $(DFT)/scan_enable_timing.log; tail -3 $(DFT)/scan_enable_timing.log; exit 1; }
	grep -E '$(SCAN_ENABLE_LINES)' $(DFT)/scan_enable_timing.log

# A test passes only when its check fails on the bad input with exit code 1
# and the expected message. The arguments are the command, the log and the
# message.
expect_failure = status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
	test $$status -eq 1 || { echo "$(2): exit code $$status, 1 expected"; exit 1; }; \
	grep -q -e '$(3)' $(2) || { echo "$(2): no line matches '$(3)'"; exit 1; }; \
	echo "$(2): failed as expected"

test_scan_shift: $(NETLIST)
	mkdir -p $(DFT)/cases
	$(SCAN_SHIFT) $(NETLIST) --mutate tests/cases/scan_cut.txt --output $(DFT)/cases/scan_cut.v
	@$(call expect_failure,$(SCAN_SHIFT) $(DFT)/cases/scan_cut.v --work $(DFT)/cases/scan_cut,$(DFT)/cases/scan_cut.log,ERROR scan_out\[3\] is unknown)
	$(SCAN_SHIFT) $(NETLIST) --mutate tests/cases/scan_swap.txt --output $(DFT)/cases/scan_swap.v
	@$(call expect_failure,$(SCAN_SHIFT) $(DFT)/cases/scan_swap.v --work $(DFT)/cases/scan_swap,$(DFT)/cases/scan_swap.log,ERROR scan_out\[5\] repeats scan_in\[2\])

test_xcheck:
	mkdir -p $(DFT)/cases
	@$(call expect_failure,$(XCHECK_RTL) --patch tests/cases/xcheck_window_tag.patch --work $(DFT)/cases/xcheck_window_tag,$(DFT)/cases/xcheck_window_tag.log,ERROR cand_data with cand_valid high)

# Release 1.0's reset control never starts its sequence from a start in which
# the previous rst_n sample is held low, so the sweep does not run. The copy
# is the control of 7d51a01 given the present ports: the memory test's restart
# counts as one more low sample, and rst_config and rst_test follow the other
# reset copies. At eight banks that control passes, so the case there is the
# present control with the sweep cut to words 0 to 255, which leaves words 256
# to 511 as they powered up.
RANDOM_STARTS_CASE_12 := release-1.0:base:tests/reset_ctrl/htt_reset_ctrl_release_1_0.sv
RANDOM_STARTS_FAIL_12 := FAIL base release-1.0 from random:12
RANDOM_STARTS_CASE_8 := sweep-256:base:tests/reset_ctrl/htt_reset_ctrl_sweep_256.sv
RANDOM_STARTS_FAIL_8 := FAIL base sweep-256 from random:12
test_random_starts:
	mkdir -p $(DFT)/cases
	@$(call expect_failure,$(RANDOM_STARTS) --rtl $(RANDOM_STARTS_CASE_$(NUM_BANKS)) --work $(DFT)/cases/random_starts,$(DFT)/cases/random_starts.log,$(RANDOM_STARTS_FAIL_$(NUM_BANKS)))

# Release 1.0's reset control starts its sequence only at a low rst_n sample
# after a high one, so from a start with both samples low part or all of the
# sweep never runs. It has no swept register.
RELEASE_1_0 := 7d51a01
RELEASE_1_0_RESET_CTRL := $(DFT)/cases/htt_reset_ctrl_release_1_0.sv
RELEASE_1_0_REGISTERS := rst_low,rst_low_last,ended,step
test_reset_starts:
	mkdir -p $(DFT)/cases
	git show $(RELEASE_1_0):rtl/htt_reset_ctrl.sv > $(RELEASE_1_0_RESET_CTRL)
	@$(call expect_failure,$(RESET_STARTS) --source $(RELEASE_1_0_RESET_CTRL) --registers $(RELEASE_1_0_REGISTERS) --work $(DFT)/cases/reset_starts,$(DFT)/cases/reset_starts.log,FAIL start rst_low=1 rst_low_last=1 ended=0 step=5: word 0 of bank 0 .* gets no clear slot)

# Release 1.6's reset control also sweeps in the last cycle of a repeat that
# the first high sample cuts. After a start in the sweep with both samples
# low, that repeat's last slot, which rewrites a word the partial sweep
# cleared, is written at the edge at which the first vote reads its word, and
# eight banks do not forward it. Twelve banks do, so the case runs at eight.
RELEASE_1_6 := 07dc982
RELEASE_1_6_RESET_CTRL := $(DFT)/cases/htt_reset_ctrl_release_1_6.sv
RELEASE_1_6_LATE := FAIL start rst_low=1 rst_low_last=1 ended=0 swept=0 step=4: the slot sent in cycle 529 is written at edge 533, votes read from edge 533
.PHONY: test_reset_starts_late
test_reset_starts_late:
	mkdir -p $(DFT)/cases
	git show $(RELEASE_1_6):rtl/htt_reset_ctrl.sv > $(RELEASE_1_6_RESET_CTRL)
	@$(call expect_failure,$(RESET_STARTS) --source $(RELEASE_1_6_RESET_CTRL) --work $(DFT)/cases/reset_starts_late,$(DFT)/cases/reset_starts_late.log,$(RELEASE_1_6_LATE))
ifeq ($(NUM_BANKS),8)
test_reset_starts: test_reset_starts_late
endif

# the base's clock check on the respin's final layout, whose router may move
# clock wires
.PHONY: check_clock_respin test_check_clock_respin
check_clock_respin: $(RESPIN)/stamps/check_clock.done
signoff_level: check_clock_respin
$(RESPIN)/stamps/check_clock.sum: $(RESPIN)/final.def scripts/clock_insertion.tcl $(BACKEND_SETTINGS) \
	$(FUNC_SDC) $(SHIFT_SDC)
$(RESPIN)/stamps/check_clock.done: $(RESPIN)/stamps/check_clock.sum
	@mkdir -p $(RESPIN_LOGS)
	CLOCK_DEF=$(RESPIN)/final.def FLOW_BUILD=$(RESPIN) $(VIEWER_RUN) scripts/clock_insertion.tcl \
		> $(RESPIN_LOGS)/check_clock.log 2>&1 || { grep '^clock' $(RESPIN_LOGS)/check_clock.log; exit 1; }
	grep '^clock' $(RESPIN_LOGS)/check_clock.log
	touch $@

# The respin's layout with the longest Metal5 wire of the vote macros' clock
# sent 1,400 um out and back, timed in func mode alone.
RESPIN_CLOCK_CASE := $(RESPIN)/cases/clock_detour
RESPIN_CLOCK_DETOUR := clock func slow: FAIL, [0-9]* macro pins outside 0.6 to 1.0 ns ahead of the mean
test_check_clock_respin: $(RESPIN)/final.def
	mkdir -p $(RESPIN_CLOCK_CASE)
	$(PYTHON) tests/layout/clock_detour.py $< --net clk_vote_macros --length 1400 --output $(RESPIN_CLOCK_CASE)/final.def
	@$(call expect_failure,CLOCK_DEF=$(RESPIN_CLOCK_CASE)/final.def CLOCK_MODES="func $(FUNC_SDC)" FLOW_BUILD=$(RESPIN_CLOCK_CASE) $(VIEWER_RUN) scripts/clock_insertion.tcl,$(RESPIN_CLOCK_CASE)/check_clock.log,$(RESPIN_CLOCK_DETOUR))

# The layout with three pins cut off scan_en, the layout without the scan_en
# tree, a register renamed into the spare groups with its scan enable tied,
# a spare flip-flop whose scan enable has lost its tie, and a protocol that
# changes scan_en with the last shift edge and captures 0.5 ns later. The
# cases are made from a final layout, which the landing checks do not build,
# so the target stands apart from test_dft_checks.
SCAN_ENABLE_CASES := $(DFT)/cases/scan_enable
SCAN_ENABLE_CUT := scan_enable setup slow: FAIL, 3 of [0-9]* pins have no arrival from scan_en
SCAN_ENABLE_TIED := scan_enable: FAIL, 1 of [0-9]* tied pins are not on spare flip-flops, such as spare_tied_register/SCE
SCAN_ENABLE_OPEN := scan_enable setup slow: FAIL, 1 of [0-9]* pins have no arrival from scan_en, such as spare_[a-z0-9_]*/SCE
SCAN_ENABLE_LATE := scan_enable setup slow: FAIL, \([0-9]*\) of \1 pins miss the allowance
SCAN_ENABLE_SETUP := scan_enable setup slow: FAIL, [0-9]* of [0-9]* pins miss the allowance
SCAN_ENABLE_HOLD := scan_enable hold fast: FAIL, [0-9]* of [0-9]* pins miss the allowance
SCAN_ENABLE_CASE = SCAN_ENABLE_DEF=$(SCAN_ENABLE_CASES)/$(1).def FLOW_BUILD=$(SCAN_ENABLE_CASES)/$(1) $(SCAN_ENABLE_TIMING)
SCAN_ENABLE_WINDOWS = SCAN_ENABLE_DEF=$(LAYOUT_DEF) SCAN_ENABLE_SETUP_WINDOW=0.5 SCAN_ENABLE_HOLD_WINDOW=0 \
	FLOW_BUILD=$(SCAN_ENABLE_CASES)/windows $(SCAN_ENABLE_TIMING)
test_scan_enable_timing: $(LAYOUT_DEF)
	mkdir -p $(SCAN_ENABLE_CASES)
	SCAN_ENABLE_DEF=$(LAYOUT_DEF) SCAN_ENABLE_CASES=$(SCAN_ENABLE_CASES) $(VIEWER_RUN) scripts/scan_enable_cases.tcl \
		> $(SCAN_ENABLE_CASES)/cases.log 2>&1 || { tail -5 $(SCAN_ENABLE_CASES)/cases.log; exit 1; }
	@$(call expect_failure,$(call SCAN_ENABLE_CASE,cut),$(SCAN_ENABLE_CASES)/cut.log,$(SCAN_ENABLE_CUT))
	@$(call expect_failure,$(call SCAN_ENABLE_CASE,no_tree),$(SCAN_ENABLE_CASES)/no_tree.log,$(SCAN_ENABLE_LATE))
	@$(call expect_failure,$(call SCAN_ENABLE_CASE,tied),$(SCAN_ENABLE_CASES)/tied.log,$(SCAN_ENABLE_TIED))
	@$(call expect_failure,$(call SCAN_ENABLE_CASE,spare_open),$(SCAN_ENABLE_CASES)/spare_open.log,$(SCAN_ENABLE_OPEN))
	@$(call expect_failure,$(SCAN_ENABLE_WINDOWS),$(SCAN_ENABLE_CASES)/windows.log,$(SCAN_ENABLE_HOLD))
	grep -e '$(SCAN_ENABLE_SETUP)' $(SCAN_ENABLE_CASES)/windows.log

test_dft_checks: test_scan_shift test_xcheck test_random_starts test_reset_starts
