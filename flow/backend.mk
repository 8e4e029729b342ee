BACKEND_STAMPS := $(BACKEND)/stamps
BACKEND_LOGS := $(BACKEND)/logs
BACKEND_SETTINGS := flow/settings.tcl $(LEVEL_SETTINGS) flow/stage.tcl flow/backend.tcl flow/extract.tcl tools/tools.mk \
	$(STAMPS)/tools.txt
BACKEND_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CASES := tests/cases

# The final layout holds cells, repair buffers and the tree over a core that
# the floorplan sized for 52% of cells and macros.
UTILIZATION_BAND := --min 45 --max 65

.PHONY: cts global_route route balance finish gds layout_picture check_clock check_utilization check_spares clock_table \
	check_backend test_backend_checks

cts: $(BACKEND)/cts.odb
global_route: $(BACKEND)/global_route.odb
route: $(BACKEND)/route.odb
balance: $(BACKEND)/balance.odb
finish: $(BACKEND)/final.gds $(BACKEND)/final.png
gds: $(BACKEND)/final.gds
layout_picture: $(BACKEND)/final.png
check_clock: $(BACKEND_STAMPS)/check_clock.done
check_utilization: $(BACKEND_STAMPS)/check_utilization.done
check_spares: $(BACKEND_STAMPS)/check_spares.done
check_backend: check_clock check_utilization check_spares
clock_table: $(BACKEND)/reports/clock_table.rst

$(BACKEND_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# placed database from the front of the flow
$(BACKEND_STAMPS)/place.sum: $(BUILD)/place.odb
$(BACKEND)/place.odb: $(BACKEND_STAMPS)/place.sum
	cp $(BUILD)/place.odb $@

# layout stages, each from the database of the one before
SUMMARY := ^(cts|global_route|route|balance|finish|spares)[: ]
define backend_stage
$(BACKEND_STAMPS)/$(1).sum: $(BACKEND)/$(2).odb flow/$(1).tcl $(BACKEND_SETTINGS) $(FUNC_SDC)
$(BACKEND)/$(3).odb: $(BACKEND_STAMPS)/$(1).sum
	@mkdir -p $(BACKEND_LOGS)
	FLOW_BUILD=$(BACKEND) $(PNR_RUN) flow/$(1).tcl > $(BACKEND_LOGS)/$(1).log 2>&1 \
		|| { grep -h -E '$(SUMMARY)|Error' $(BACKEND_LOGS)/$(1).log | tail -20; exit 1; }
	grep -h -E '$(SUMMARY)' $(BACKEND_LOGS)/$(1).log
endef
$(eval $(call backend_stage,cts,place,cts))
$(eval $(call backend_stage,route,cts,route))

# the route stage ended after global routing and its repair, to judge the
# congestion and timing before a detailed route is started
$(BACKEND_STAMPS)/global_route.sum: $(BACKEND)/cts.odb flow/route.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)
$(BACKEND)/global_route.odb: $(BACKEND_STAMPS)/global_route.sum
	@mkdir -p $(BACKEND_LOGS)
	ROUTE_STOP=global_route FLOW_BUILD=$(BACKEND) $(PNR_RUN) flow/route.tcl > $(BACKEND_LOGS)/global_route.log 2>&1 \
		|| { grep -h -E '$(SUMMARY)|Error' $(BACKEND_LOGS)/global_route.log | tail -20; exit 1; }
	grep -h -E '$(SUMMARY)' $(BACKEND_LOGS)/global_route.log

# The clock balance reads the routed tree's arrivals as the layout check
# extracts them, and mends them by a metal and placement change.
$(BACKEND_STAMPS)/balance.sum: $(BACKEND)/route.odb flow/balance.tcl scripts/clock_tree_table.tcl \
	$(BACKEND_SETTINGS) $(FUNC_SDC)
$(BACKEND)/balance.odb: $(BACKEND_STAMPS)/balance.sum
	@mkdir -p $(BACKEND_LOGS) $(BACKEND)/balance
	CLOCK_DEF=$(BACKEND)/route.def CLOCK_TABLE=$(BACKEND)/balance/route_clock.tsv FLOW_BUILD=$(BACKEND) \
		$(VIEWER_RUN) scripts/clock_tree_table.tcl > $(BACKEND_LOGS)/balance_table.log 2>&1 \
		|| { tail -20 $(BACKEND_LOGS)/balance_table.log; exit 1; }
	BALANCE_TABLE=$(BACKEND)/balance/route_clock.tsv FLOW_BUILD=$(BACKEND) $(PNR_RUN) flow/balance.tcl \
		> $(BACKEND_LOGS)/balance.log 2>&1 || { grep -h -E '$(SUMMARY)|Error' $(BACKEND_LOGS)/balance.log | tail -20; exit 1; }
	grep -h -E '$(SUMMARY)' $(BACKEND_LOGS)/balance.log
$(eval $(call backend_stage,finish,balance,final))
$(BACKEND)/final.def $(BACKEND)/final.v: $(BACKEND)/final.odb

# GDS merge with the kit's cell and SRAM layouts
$(BACKEND_STAMPS)/gds.sum: $(BACKEND)/final.def flow/gds.py tools/tools.mk
$(BACKEND)/final.gds: $(BACKEND_STAMPS)/gds.sum
	@test -n "$(STREAM_RUN)" || { echo "gds: tools/tools.mk names no STREAM_RUN for the GDS merge"; exit 1; }
	$(STREAM_RUN) flow/gds.py -rd def_file=$(BACKEND)/final.def -rd gds_file=$@ -rd top=$(DESIGN) \
		> $(BACKEND_LOGS)/gds.log 2>&1 || { grep -v '^Warning' $(BACKEND_LOGS)/gds.log | tail -20; exit 1; }
	grep '^gds' $(BACKEND_LOGS)/gds.log

$(BACKEND_STAMPS)/image.sum: $(BACKEND)/final.def flow/image.tcl $(BACKEND_SETTINGS)
$(BACKEND)/final.png: $(BACKEND_STAMPS)/image.sum
	IMAGE_STAGE=final FLOW_BUILD=$(BACKEND) $(VIEWER_RUN) flow/image.tcl > $(BACKEND_LOGS)/image.log 2>&1 \
		|| { tail -20 $(BACKEND_LOGS)/image.log; exit 1; }
	test -s $@

# checks on the final layout
$(BACKEND_STAMPS)/check_clock.sum: $(BACKEND)/final.def scripts/clock_insertion.tcl $(BACKEND_SETTINGS) \
	$(FUNC_SDC) $(SHIFT_SDC)
$(BACKEND_STAMPS)/check_clock.done: $(BACKEND_STAMPS)/check_clock.sum
	CLOCK_DEF=$(BACKEND)/final.def FLOW_BUILD=$(BACKEND) $(VIEWER_RUN) scripts/clock_insertion.tcl \
		> $(BACKEND_LOGS)/check_clock.log 2>&1 || { grep '^clock' $(BACKEND_LOGS)/check_clock.log; exit 1; }
	grep '^clock' $(BACKEND_LOGS)/check_clock.log
	touch $@

# Clock arrival by root, gate kind and level, with the worst setup paths,
# for the run records: CLOCK_TABLE_RUN names the run.
CLOCK_TABLE_RUN ?= unnamed
$(BACKEND_STAMPS)/clock_table.sum: $(BACKEND)/final.def scripts/clock_tree_table.tcl scripts/clock_tables.py \
	$(BACKEND_SETTINGS) $(FUNC_SDC)
$(BACKEND)/reports/clock_table.rst: $(BACKEND_STAMPS)/clock_table.sum
	@mkdir -p $(@D)
	CLOCK_DEF=$(BACKEND)/final.def CLOCK_TABLE=$(BACKEND)/reports/clock_table.tsv FLOW_BUILD=$(BACKEND) \
		$(VIEWER_RUN) scripts/clock_tree_table.tcl > $(BACKEND_LOGS)/clock_table.log 2>&1 \
		|| { tail -20 $(BACKEND_LOGS)/clock_table.log; exit 1; }
	$(PYTHON) scripts/clock_tables.py $(BACKEND)/reports/clock_table.tsv \
		--paths $(BACKEND)/reports/clock_table.tsv.setup.rpt --run "$(CLOCK_TABLE_RUN)" $(UNIT_OPTION) \
		--title "Clock tree of the final layout" > $@.new
	mv $@.new $@

$(BACKEND_STAMPS)/check_utilization.sum: $(BACKEND)/final.def scripts/utilization.py
$(BACKEND_STAMPS)/check_utilization.done: $(BACKEND_STAMPS)/check_utilization.sum
	$(PYTHON) scripts/utilization.py $(BACKEND)/final.def $(addprefix --lef ,$(BACKEND_LEFS)) $(UTILIZATION_BAND)
	touch $@

# The spare-cell map is committed beside its generator.
$(BACKEND_STAMPS)/check_spares.sum: $(BACKEND)/final.def scripts/spares.py scripts/utilization.py
$(BACKEND_STAMPS)/check_spares.done: $(BACKEND_STAMPS)/check_spares.sum
	$(PYTHON) scripts/spares.py $(BACKEND)/final.def $(addprefix --lef ,$(BACKEND_LEFS)) \
		$(UNIT_OPTION) $(SPARE_MAP_LABELS) --table $(SPARE_MAP).rst --picture $(SPARE_MAP).png
	touch $@

# each check fails, with its own message, on a bad input
test_backend_checks:
	@mkdir -p $(BACKEND_LOGS)
	! $(PYTHON) scripts/utilization.py $(CASES)/utilization_full.def $(addprefix --lef ,$(BACKEND_LEFS)) \
		$(UTILIZATION_BAND) > $(BACKEND_LOGS)/case_utilization.log 2>&1
	grep 'FAIL, 90.4% lies outside' $(BACKEND_LOGS)/case_utilization.log
	! $(PYTHON) scripts/spares.py $(CASES)/spares_far.def $(addprefix --lef ,$(BACKEND_LEFS)) \
		> $(BACKEND_LOGS)/case_spares.log 2>&1
	grep 'FAIL, spare area 0.60% is under 2.5%; bank0 is 162.8 um' $(BACKEND_LOGS)/case_spares.log
	! CLOCK_DEF=$(CASES)/clock_chain.def CLOCK_MODES="func $(CASES)/clock_chain.sdc" FLOW_BUILD=$(BACKEND) \
		$(VIEWER_RUN) scripts/clock_insertion.tcl > $(BACKEND_LOGS)/case_clock.log 2>&1
	grep 'clock func slow: FAIL, 1 arrivals over 3.0 ns' $(BACKEND_LOGS)/case_clock.log
	! CLOCK_DEF=tests/layout/clock_skew.def CLOCK_LIMIT=20 CLOCK_MODES="func $(CASES)/clock_chain.sdc" \
		FLOW_BUILD=$(BACKEND) $(VIEWER_RUN) scripts/clock_insertion.tcl > $(BACKEND_LOGS)/case_skew.log 2>&1
	grep 'clock func slow: FAIL, register skew 4.480 ns over 0.30 ns' $(BACKEND_LOGS)/case_skew.log
