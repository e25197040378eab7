# own checks of the eight-lane derivative's two levels, the hardened mqe_chain_walker and the top mqe8, with
# the paths that tools/levels_checks.mk sets, which is included first
.PHONY: levels-checks levels-checks-bad
.PHONY: chain-walker-floorplan-check chain-walker-floorplan-check-bad mqe8-floorplan-check mqe8-floorplan-check-bad
.PHONY: chain-walker-route-check mqe8-route-check mqe8-traces mqe8-traces-bad

levels-checks: chain-walker-floorplan-check mqe8-floorplan-check chain-walker-route-check mqe8-route-check \
	mqe8-scan-check mqe8-xcheck mqe8-xcheck-netlist chain-walker-equiv mqe8-equiv mqe8-traces

levels-checks-bad: chain-walker-floorplan-check-bad mqe8-floorplan-check-bad mqe8-scan-check-bad mqe8-xcheck-bad \
	chain-walker-equiv-bad mqe8-equiv-bad mqe8-traces-bad

$(LEVEL_CELL_MODELS): scripts/cell_models.py
	mkdir -p $(dir $@)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell -o $@

# floorplan and scan rules of each level's placed layout
FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py
BLOCK_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) --level mqe_chain_walker --config $(BLOCK_CONFIG) \
	--netlist $(BLOCK_RESULTS)/1_2_yosys.v
TOP8_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) --level mqe8 --config $(TOP8_CONFIG) --netlist $(TOP8_RESULTS)/1_2_yosys.v \
	--lef $(BLOCK_LEF) --block-chains $(BLOCK_CHAINS)

# a check with its log, which shows the verdict lines and passes the check's exit status on
define floorplan_run
	mkdir -p $(dir $(2))
	status=0; $(1) > $(2) 2>&1 || status=$$?; grep -E '^(PASS|FAIL|        )|passed' $(2); exit $$status
endef

chain-walker-floorplan-check: $(BLOCK_PLACED_DEF)
	$(call floorplan_run,$(BLOCK_FLOORPLAN_CHECK) --def $<,$(LEVELS_CHECKS)/floorplan/mqe_chain_walker/check.log)

mqe8-floorplan-check: $(TOP8_PLACED_DEF)
	$(call floorplan_run,$(TOP8_FLOORPLAN_CHECK) --def $<,$(LEVELS_CHECKS)/floorplan/mqe8/check.log)

# bad inputs: the placed DEF with read_valid on the south edge, and with lane 5's block 20 um north of its row
chain-walker-floorplan-check-bad: $(BLOCK_PLACED_DEF)
	mkdir -p $(LEVELS_CHECKS)/floorplan_bad/mqe_chain_walker
	python3 tests/cases/floorplan_bad/break_def.py --def $< --pin read_valid 30 0.042 \
	  -o $(LEVELS_CHECKS)/floorplan_bad/mqe_chain_walker/placed.def
	log=$(LEVELS_CHECKS)/floorplan_bad/mqe_chain_walker/check.log; status=0; \
	$(BLOCK_FLOORPLAN_CHECK) --def $(LEVELS_CHECKS)/floorplan_bad/mqe_chain_walker/placed.def > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|        )|passed' $$log; \
	test $$status -eq 1 && grep -q '^FAIL  pins:' $$log && grep -qx ' *read_valid lies on the south edge, north expected' $$log

mqe8-floorplan-check-bad: $(TOP8_PLACED_DEF)
	mkdir -p $(LEVELS_CHECKS)/floorplan_bad/mqe8
	python3 tests/cases/floorplan_bad/break_def.py --def $< --move 'g_lane[5].u_chain' 0 20 \
	  -o $(LEVELS_CHECKS)/floorplan_bad/mqe8/placed.def
	log=$(LEVELS_CHECKS)/floorplan_bad/mqe8/check.log; status=0; \
	$(TOP8_FLOORPLAN_CHECK) --def $(LEVELS_CHECKS)/floorplan_bad/mqe8/placed.def > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|        )|passed' $$log; \
	test $$status -eq 1 && grep -q '^FAIL  blocks:' $$log && \
	grep -qx ' *g_lane\[5\]\.u_chain stands 20\.00 um above the core.s south edge, not in the south row' $$log

# Each level's repaired routed database is checked as ci-route checks a grade's, one corner a session, the
# typical session writing the SPEF that the others read. A session that stops leaves no summary, so the fast
# summary, written last, stands for all three. Pending keys start with the level's name (mqe8_route_setup).
BLOCK_ROUTE = $(LEVELS_CHECKS)/route/mqe_chain_walker
TOP8_ROUTE = $(LEVELS_CHECKS)/route/mqe8
ROUTE_CORNERS = typical slow fast

# The block has no pool and the top's chain banks lie inside its blocks, so each level names its own loop banks.
# The top reads the block's timing model at each corner.
BLOCK_ROUTE_SETTINGS = ROUTE_POOL_MACROS= ROUTE_CHAIN_MACROS="u_even/u_macro u_odd/u_macro"
TOP8_ROUTE_SETTINGS = ROUTE_CHAIN_MACROS= ROUTE_BLOCK_MODELS=$(BLOCK_VIEWS)/mqe_chain_walker

# level_route_summaries DATABASE,SDC,FOLDER,SETTINGS,THREADS
define level_route_summaries
	rm -f $(3)/route_summary_* $(3)/routed.spef
	mkdir -p $(3)
	for corner in $(ROUTE_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MQE_GRADE=standard ROUTE_DB=$(1) ROUTE_SDC=$(2) ROUTE_CORNER=$$corner \
	  ROUTE_SPEF=$(3)/routed.spef ROUTE_REPORTS=$(3) $(4) $(call level_route_report,$(5)) \
	    > $(3)/report_$$corner.log 2>&1 || { tail -n 20 $(3)/report_$$corner.log; exit 1; }; \
	done
endef

# level_route_check NAME,FOLDER,REPORTS
level_route_check = python3 flow/route_check.py --design $(1) \
	--summary $(foreach corner,$(ROUTE_CORNERS),$(2)/route_summary_$(corner).txt) \
	--drc $(3)/5_route_drc.rpt $(3)/5_4_eco_drc.rpt --pending signoff/pending

$(BLOCK_ROUTE)/route_summary_fast.txt: $(BLOCK_RESULTS)/6_1_fill.odb constraints/mqe_grade.sdc \
		$(sort $(wildcard constraints/mqe_chain_walker_*.sdc)) flow/route_report.tcl
	$(call level_route_summaries,$<,$(BLOCK_SDC),$(BLOCK_ROUTE),$(BLOCK_ROUTE_SETTINGS),$(BLOCK_THREADS))

$(TOP8_ROUTE)/route_summary_fast.txt: $(TOP8_RESULTS)/6_1_fill.odb $(RELEASED_SDC) $(TOP8_SDC) $(BLOCK_LIBS) \
		flow/route_report.tcl
	$(call level_route_summaries,$<,$(TOP8_SDC),$(TOP8_ROUTE),$(TOP8_ROUTE_SETTINGS),$(TOP8_THREADS))

chain-walker-route-check: $(BLOCK_ROUTE)/route_summary_fast.txt
	$(call level_route_check,mqe_chain_walker,$(BLOCK_ROUTE),$(BLOCK_REPORTS))

mqe8-route-check: $(TOP8_ROUTE)/route_summary_fast.txt
	$(call level_route_check,mqe8,$(TOP8_ROUTE),$(TOP8_REPORTS))

# port traces of the 8-lane RTL and of the hierarchical netlist on the sustained workload
mqe8-traces: $(LEVELS_CHECKS)/traces/rtl.log $(LEVELS_CHECKS)/traces/netlist.log
	grep -qx 'BENCH PASS' $(LEVELS_CHECKS)/traces/rtl.log
	grep -qx 'BENCH PASS' $(LEVELS_CHECKS)/traces/netlist.log
	python3 scripts/compare_traces.py $^

# bad input: the RTL trace with one transfer a cycle late must fail
mqe8-traces-bad: $(LEVELS_CHECKS)/traces/rtl.log
	python3 tests/cases/traces/delay_transfer.py $< 100 > $(LEVELS_CHECKS)/traces/late.log
	! python3 scripts/compare_traces.py $< $(LEVELS_CHECKS)/traces/late.log
