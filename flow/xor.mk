XOR_BASE ?= $(BACKEND)/final.gds
XOR_RESPIN ?= $(RESPIN)/final.gds
XOR_REPORT := $(RESPIN)/reports/xor.txt
XOR_RUN = $(STREAM_RUN) scripts/gds_xor.py -rd top=$(DESIGN) -rd threads=4

.PHONY: xor test_gds_xor

# base against respin, layer by layer
xor: $(XOR_BASE) $(XOR_RESPIN) scripts/gds_xor.py
	@mkdir -p $(XOR)
	$(XOR_RUN) -rd base=$(XOR_BASE) -rd respin=$(XOR_RESPIN) -rd report=$(XOR_REPORT) > $(XOR)/xor.log 2>&1 \
		|| { cat $(XOR)/xor.log; exit 1; }
	cat $(XOR_REPORT)

# The base passes against itself and fails once one logic cell is moved 3 um.
test_gds_xor: $(XOR_BASE) scripts/gds_xor.py scripts/gds_move_cell.py
	@mkdir -p $(XOR)/cases
	$(XOR_RUN) -rd base=$(XOR_BASE) -rd respin=$(XOR_BASE) -rd report=$(XOR)/cases/same.txt \
		> $(XOR)/cases/same.log 2>&1 || { cat $(XOR)/cases/same.log; exit 1; }
	grep 'PASS, base layers identical, 0 metal and via layers differ' $(XOR)/cases/same.txt
	$(STREAM_RUN) scripts/gds_move_cell.py -rd source=$(XOR_BASE) -rd target=$(XOR)/cases/moved.gds -rd top=$(DESIGN) \
		-rd shift=3
	@$(call expect_failure,$(XOR_RUN) -rd base=$(XOR_BASE) -rd respin=$(XOR)/cases/moved.gds -rd report=$(XOR)/cases/moved.txt,$(XOR)/cases/moved.log,FAIL. base layers differ: Activ.drawing 1/0)
