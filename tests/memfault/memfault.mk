include tools/memfault.mk

PYTHON ?= python3
MEMFAULT_WORK ?= build/memfault
MEMFAULT_SOURCE ?= .
MEMFAULT_JOBS ?= 4
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MEMFAULT = $(PYTHON) tests/memfault/run_memfault.py --simulator '$(MEMFAULT_SIM_RUN)' --source $(MEMFAULT_SOURCE) \
	--model $(KIT_CELLS)/sg13g2_stdcell.v --model $(KIT_CELLS)/sg13g2_udp.v --jobs $(MEMFAULT_JOBS)

.PHONY: memfault test_memfault

memfault:
	$(MEMFAULT) --work $(MEMFAULT_WORK)

# Each wrong case names another macro than the one that holds its fault.
# Both must fail and the fault-free run must pass.
WRONG_MACRO_LOG := $(MEMFAULT_WORK)/wrong_macro.log
test_memfault:
	@mkdir -p $(MEMFAULT_WORK)
	@status=0; $(MEMFAULT) --cases tests/memfault/wrong_macro.txt --work $(MEMFAULT_WORK)/wrong_macro \
		> $(WRONG_MACRO_LOG) 2>&1 || status=$$?; cat $(WRONG_MACRO_LOG); \
	test $$status -eq 1 || { echo "$(WRONG_MACRO_LOG): exit code $$status, 1 expected"; exit 1; }; \
	for line in '^PASS htt8 free' '^FAIL model wrong_macro' '^FAIL htt8 wrong_macro' 'fail bits 0800, expected 0400'; do \
		grep -q -e "$$line" $(WRONG_MACRO_LOG) || { echo "$(WRONG_MACRO_LOG): no line matches '$$line'"; exit 1; }; \
	done; \
	echo "$(WRONG_MACRO_LOG): failed as expected"
