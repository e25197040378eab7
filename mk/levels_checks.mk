# own checks of the eight-lane derivative's two levels, the hardened mqe_chain_walker and the top mqe8, with
# the paths that tools/levels_checks.mk sets, which is included first
.PHONY: levels-checks levels-checks-bad
.PHONY: chain-walker-floorplan-check chain-walker-floorplan-check-bad mqe8-floorplan-check mqe8-floorplan-check-bad
.PHONY: mqe8-traces mqe8-traces-bad

levels-checks: chain-walker-floorplan-check mqe8-floorplan-check mqe8-scan-check mqe8-xcheck mqe8-xcheck-netlist \
	chain-walker-equiv mqe8-equiv mqe8-traces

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

# port traces of the 8-lane RTL and of the hierarchical netlist on the sustained workload
mqe8-traces: $(LEVELS_CHECKS)/traces/rtl.log $(LEVELS_CHECKS)/traces/netlist.log
	grep -qx 'BENCH PASS' $(LEVELS_CHECKS)/traces/rtl.log
	grep -qx 'BENCH PASS' $(LEVELS_CHECKS)/traces/netlist.log
	python3 scripts/compare_traces.py $^

# bad input: the RTL trace with one transfer a cycle late must fail
mqe8-traces-bad: $(LEVELS_CHECKS)/traces/rtl.log
	python3 tests/cases/traces/delay_transfer.py $< 100 > $(LEVELS_CHECKS)/traces/late.log
	! python3 scripts/compare_traces.py $< $(LEVELS_CHECKS)/traces/late.log
