include tools/checks.mk

DFT := build/dft
NETLIST ?= $(BUILD)/place.v
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(addprefix $(KIT_VIEWS)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py $(addprefix --model ,$(SIM_MODELS)) --simulator '$(SIM_GATE_RUN)'
XCHECK_RTL = $(PYTHON) scripts/xcheck.py $(addprefix --model ,$(SIM_MODELS)) --simulator '$(SIM_RTL_RUN)'
XCHECK_GATE = $(PYTHON) scripts/xcheck.py $(addprefix --model ,$(SIM_MODELS)) --simulator '$(SIM_GATE_RUN)'

.PHONY: scan_shift xcheck test_scan_shift test_xcheck test_dft_checks

# scan shift through every chain
scan_shift: $(NETLIST)
	$(SCAN_SHIFT) $(NETLIST) --work $(DFT)/scan_shift

# unknown outputs after reset, in the RTL, the synthesized netlist and the layout's netlist
xcheck: $(BUILD)/synth/$(DESIGN).v $(NETLIST)
	status=0; \
	$(XCHECK_RTL) --work $(DFT)/xcheck/rtl || status=1; \
	$(XCHECK_GATE) --netlist $< --work $(DFT)/xcheck/synth || status=1; \
	$(XCHECK_GATE) --netlist $(NETLIST) --work $(DFT)/xcheck/layout || status=1; \
	exit $$status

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

test_dft_checks: test_scan_shift test_xcheck
