# Bounded proof that the derivative's order queue never holds eight
# records, nor seven without a pop, under the vote bus's record pattern.
# The failing case lets the records take any phase, and must fail.
ORDER_QUEUE := $(CURDIR)/build/formal/order_queue
ORDER_QUEUE_SOURCES := tests/formal/order_queue
ORDER_QUEUE_RTL := rtl/htt_clock_gate.sv rtl/htt_peak_finder.sv

.PHONY: order_queue_bound test_order_queue_bound

define order_queue_model
$(ORDER_QUEUE)/enabled$(2).json: $(ORDER_QUEUE_RTL) $(wildcard $(ORDER_QUEUE_SOURCES)/*)
	@mkdir -p $$(@D)
	yosys -q -p 'read_verilog -lib $(ORDER_QUEUE_SOURCES)/icg_box.v; \
		read_slang --ignore-assertions $(1) --top order_env $(ORDER_QUEUE_SOURCES)/icg_box.v $(ORDER_QUEUE_RTL) \
		$(ORDER_QUEUE_SOURCES)/order_env.sv; read_verilog -formal $(ORDER_QUEUE_SOURCES)/order_top.v; \
		hierarchy -top order_top; proc; flatten; memory; opt_clean; write_json $(ORDER_QUEUE)/gated$(2).json' \
		> $(ORDER_QUEUE)/elaborate$(2).log 2>&1 || { tail -20 $(ORDER_QUEUE)/elaborate$(2).log; exit 1; }
	$(PYTHON) $(ORDER_QUEUE_SOURCES)/gate_to_enable.py $(ORDER_QUEUE)/gated$(2).json $$@ order_top
endef
$(eval $(call order_queue_model,,))
$(eval $(call order_queue_model,-DFREE_PHASE,_free))

order_queue_bound: $(ORDER_QUEUE)/enabled.json
	cp $(ORDER_QUEUE_SOURCES)/order_queue.sby $(ORDER_QUEUE)/
	cd $(ORDER_QUEUE) && sby -f order_queue.sby bound > bound.log 2>&1 \
		|| { tail -5 bound.log; exit 1; }
	grep 'DONE (PASS' $(ORDER_QUEUE)/bound.log

test_order_queue_bound: $(ORDER_QUEUE)/enabled_free.json
	cp $(ORDER_QUEUE_SOURCES)/order_queue.sby $(ORDER_QUEUE)/
	cd $(ORDER_QUEUE) && { sby -f order_queue.sby free_phase > free_phase.log 2>&1; true; }
	grep 'DONE (FAIL' $(ORDER_QUEUE)/free_phase.log
