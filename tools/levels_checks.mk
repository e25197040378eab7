# own checks of the eight-lane derivative that run the layout tool, the simulator or the equivalence checker,
# and the paths of both levels' checks, which mk/levels_checks.mk reads
LEVELS_CHECKS = $(LEVELS_BUILD)/checks
LEVEL_CELL_MODELS = $(LEVELS_CHECKS)/cells/asap7_cells.v
BLOCK_REPORTS ?= $(BLOCK_FLOW)/reports/asap7/mqe_chain_walker/base
TOP8_REPORTS ?= $(TOP8_FLOW)/reports/asap7/mqe8/base
BLOCK_CHAINS = $(BLOCK_REPORTS)/scan_chains.tsv
TOP8_CHAINS = $(TOP8_REPORTS)/scan_chains.tsv
BLOCK_LEF = $(BLOCK_VIEWS)/mqe_chain_walker.lef

# netlists written from each level's layout, the final one unless a stage is given (3_place, say)
BLOCK_CHECK_STAGE ?= 6_final
TOP8_CHECK_STAGE ?= 6_final
BLOCK_CHECK_NETLIST = $(LEVELS_CHECKS)/netlist/chain_walker/$(BLOCK_CHECK_STAGE).v
TOP8_CHECK_NETLIST = $(LEVELS_CHECKS)/netlist/top/$(TOP8_CHECK_STAGE).v
LEVEL_NETLISTS = $(TOP8_CHECK_NETLIST) $(BLOCK_CHECK_NETLIST)
BLOCK_PLACED_DEF = $(LEVELS_CHECKS)/floorplan/mqe_chain_walker/3_place.def
TOP8_PLACED_DEF = $(LEVELS_CHECKS)/floorplan/mqe8/3_place.def

.PHONY: mqe8-scan-check mqe8-scan-check-bad mqe8-xcheck mqe8-xcheck-netlist mqe8-xcheck-bad
.PHONY: chain-walker-equiv chain-walker-equiv-bad mqe8-equiv mqe8-equiv-bad

# netlists and placed DEFs written from each level's layout, read-only
define level_netlist
	mkdir -p $(dir $@)
	LAYOUT_DB=$< NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) scripts/write_netlist.tcl \
	  > $(basename $@).log 2>&1
endef
$(LEVELS_CHECKS)/netlist/chain_walker/%.v: $(BLOCK_RESULTS)/%.odb scripts/write_netlist.tcl
	$(level_netlist)
$(LEVELS_CHECKS)/netlist/top/%.v: $(TOP8_RESULTS)/%.odb scripts/write_netlist.tcl
	$(level_netlist)

$(BLOCK_PLACED_DEF): $(BLOCK_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(write_def) > $(dir $@)write_def.log 2>&1
$(TOP8_PLACED_DEF): $(TOP8_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(write_def) > $(dir $@)write_def.log 2>&1

# timing on extracted parasitics and the unrouted nets of a level's routed database, one corner a session
level_route_report = $(LAYOUT_TOOL) -exit -no_splash -threads $(1) flow/route_report.tcl

# scan shift through all 32 chains of the top, each block copy shifting through its own 3 chains inside them
LEVEL_SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(TOP8_CHAINS) --block mqe_chain_walker=$(BLOCK_CHAINS)
LEVEL_SCAN_RUN = $(SIMULATE) --top scan_shift_tb -nospecify

mqe8-scan-check: $(LEVEL_NETLISTS) $(LEVEL_CELL_MODELS)
	mkdir -p $(LEVELS_CHECKS)/scan
	$(LEVEL_SCAN_SHIFT) --netlist $(LEVEL_NETLISTS) -o $(LEVELS_CHECKS)/scan/scan_shift_tb.sv
	log=$(LEVELS_CHECKS)/scan/shift.log; status=0; \
	$(LEVEL_SCAN_RUN) $(LEVELS_CHECKS)/scan/scan_shift_tb.sv $(LEVEL_NETLISTS) $(SRAM_MODELS) -v $(LEVEL_CELL_MODELS) \
	  > $$log 2>&1 || status=$$?; \
	grep -m 6 -E '^ERROR' $$log; grep -E '^SCAN' $$log | sort -u; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $$log

# bad inputs: the first block segment of the chain table with its scan_out left open, and the link into it
# swapped with the link into position 100 of chain 31; exactly the chains that hold them must fail
mqe8-scan-check-bad: $(LEVEL_NETLISTS) $(LEVEL_CELL_MODELS)
	mkdir -p $(LEVELS_CHECKS)/scan_bad
	python3 tests/cases/scan_bad/break_chain.py --chains $(TOP8_CHAINS) --netlist $(TOP8_CHECK_NETLIST) \
	  --open segment --expected $(LEVELS_CHECKS)/scan_bad/open.expected -o $(LEVELS_CHECKS)/scan_bad/open.v
	python3 tests/cases/scan_bad/break_chain.py --chains $(TOP8_CHAINS) --netlist $(TOP8_CHECK_NETLIST) \
	  --swap segment 31:100 --expected $(LEVELS_CHECKS)/scan_bad/swapped.expected -o $(LEVELS_CHECKS)/scan_bad/swapped.v
	for name in open swapped; do \
	  expected=$$(cat $(LEVELS_CHECKS)/scan_bad/$$name.expected); log=$(LEVELS_CHECKS)/scan_bad/$$name.log; status=0; \
	  $(LEVEL_SCAN_SHIFT) --netlist $(LEVELS_CHECKS)/scan_bad/$$name.v $(BLOCK_CHECK_NETLIST) \
	    -o $(LEVELS_CHECKS)/scan_bad/$$name.sv || exit 1; \
	  $(LEVEL_SCAN_RUN) $(LEVELS_CHECKS)/scan_bad/$$name.sv $(LEVELS_CHECKS)/scan_bad/$$name.v $(BLOCK_CHECK_NETLIST) \
	    $(SRAM_MODELS) -v $(LEVEL_CELL_MODELS) > $$log 2>&1 || status=$$?; \
	  failing=$$(grep -E '^chain [0-9]+: .*, [1-9][0-9]* wrong$$' $$log | sed -E 's/^chain ([0-9]+):.*/\1/' | paste -sd,); \
	  grep -E '^SCAN' $$log | sort -u; echo "$$name: chains failing $$failing, expected $$expected"; \
	  test $$status -ne 0 && grep -q '^SCAN FAIL' $$log && test -n "$$expected" && test "$$failing" = "$$expected" || exit 1; \
	done

# four-state reset check at 8 lanes: the RTL from an unknown start, every seed, then the hierarchical netlist
LEVEL_XCHECK = $(SIMULATE) --top mqe_xcheck_tb -G LANES=8

mqe8-xcheck: $(LEVEL_CELL_MODELS)
	mkdir -p $(LEVELS_CHECKS)/xcheck
	failed=0; for seed in $(XCHECK_SEEDS); do \
	  log=$(LEVELS_CHECKS)/xcheck/rtl_seed$$seed.log; status=0; \
	  $(LEVEL_XCHECK) --seed $$seed $(RTL_FILES) $(SRAM_MODELS) -v $(LEVEL_CELL_MODELS) tb/mqe_xcheck_tb.sv \
	    > $$log 2>&1 || status=$$?; \
	  grep -m 3 '^ERROR' $$log; grep -E '^(xcheck|XCHECK)' $$log | sort -u; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $$log; then echo "seed $$seed: FAIL (exit $$status, $$log)"; failed=1; \
	  else echo "seed $$seed: PASS"; fi; \
	done; test $$failed -eq 0

define level_xcheck_netlist
	log=$(2); status=0; \
	$(LEVEL_XCHECK) -D GATE_LEVEL -nospecify --seed 1 $(1) $(SRAM_MODELS) -v $(LEVEL_CELL_MODELS) tb/mqe_xcheck_tb.sv \
	  > $$log 2>&1 || status=$$?; \
	grep -m 3 '^ERROR' $$log; grep -E '^(xcheck|XCHECK)' $$log | sort -u
endef

mqe8-xcheck-netlist: $(LEVEL_NETLISTS) $(LEVEL_CELL_MODELS)
	mkdir -p $(LEVELS_CHECKS)/xcheck
	$(call level_xcheck_netlist,$(LEVEL_NETLISTS),$(LEVELS_CHECKS)/xcheck/netlist.log); \
	test $$status -eq 0 && grep -qx 'XCHECK PASS' $$log

# bad input: the top netlist with lane 5's block reset left unconnected must show an unknown output
mqe8-xcheck-bad: $(LEVEL_NETLISTS) $(LEVEL_CELL_MODELS)
	mkdir -p $(LEVELS_CHECKS)/xcheck_bad
	python3 tests/cases/xcheck_bad/open_pin.py $(TOP8_CHECK_NETLIST) --instance 'g_lane[5].u_chain' --pin reset_n \
	  -o $(LEVELS_CHECKS)/xcheck_bad/open_reset.v
	$(call level_xcheck_netlist,$(LEVELS_CHECKS)/xcheck_bad/open_reset.v $(BLOCK_CHECK_NETLIST),$(LEVELS_CHECKS)/xcheck_bad/netlist.log); \
	test $$status -ne 0 && grep -q '^XCHECK FAIL' $$log && grep -q 'unknown control output' $$log

# equivalence of each level's netlist with its RTL; the top's compares the blocks at their pins
CHAIN_WALKER_EQUIV = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_THREADS=$(CHECK_THREADS) EQUIV_TOP=mqe_chain_walker \
	EQUIV_CLOCKS=clk EQUIV_MACROS=fakeram_256x128 $(EQUIVALENCE_TOOL)
TOP8_EQUIV = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BLACKBOXES=mqe_chain_walker \
	$(EQUIVALENCE_TOOL)

chain-walker-equiv: $(BLOCK_CHECK_NETLIST)
	mkdir -p $(LEVELS_CHECKS)
	$(CHAIN_WALKER_EQUIV) $(LEVELS_CHECKS)/equiv/chain_walker $< $(BLOCK_SYNTH_DIR)/stages "" $(BLOCK_RTL) \
	  > $(LEVELS_CHECKS)/equiv_chain_walker.log 2>&1; status=$$?; cat $(LEVELS_CHECKS)/equiv_chain_walker.log; \
	test $$status -eq 0

mqe8-equiv: $(TOP8_CHECK_NETLIST)
	mkdir -p $(LEVELS_CHECKS)
	$(TOP8_EQUIV) $(LEVELS_CHECKS)/equiv/top $< $(TOP8_SYNTH_DIR)/stages 8 $(RTL_FILES) \
	  > $(LEVELS_CHECKS)/equiv_top.log 2>&1; status=$$?; cat $(LEVELS_CHECKS)/equiv_top.log; test $$status -eq 0

# bad inputs: one AND2 gate turned into an OR2, the block's first and one of the top's dispatch unit
chain-walker-equiv-bad: $(BLOCK_CHECK_NETLIST)
	mkdir -p $(LEVELS_CHECKS)/equiv_bad_netlist
	python3 tests/cases/equiv_bad/change_gate.py $< --unit "" -o $(LEVELS_CHECKS)/equiv_bad_netlist/chain_walker.v
	$(CHAIN_WALKER_EQUIV) $(LEVELS_CHECKS)/equiv_bad/chain_walker $(LEVELS_CHECKS)/equiv_bad_netlist/chain_walker.v \
	  $(BLOCK_SYNTH_DIR)/stages "" $(BLOCK_RTL) > $(LEVELS_CHECKS)/equiv_bad_chain_walker.log 2>&1; status=$$?; \
	cat $(LEVELS_CHECKS)/equiv_bad_chain_walker.log; test $$status -ne 0
	grep -q 'not equivalent, eqcheck exit 1' $(LEVELS_CHECKS)/equiv_bad_chain_walker.log

mqe8-equiv-bad: $(TOP8_CHECK_NETLIST)
	mkdir -p $(LEVELS_CHECKS)/equiv_bad_netlist
	python3 tests/cases/equiv_bad/change_gate.py $< -o $(LEVELS_CHECKS)/equiv_bad_netlist/top.v
	$(TOP8_EQUIV) $(LEVELS_CHECKS)/equiv_bad/top $(LEVELS_CHECKS)/equiv_bad_netlist/top.v $(TOP8_SYNTH_DIR)/stages 8 \
	  $(RTL_FILES) > $(LEVELS_CHECKS)/equiv_bad_top.log 2>&1; status=$$?; cat $(LEVELS_CHECKS)/equiv_bad_top.log; \
	test $$status -ne 0
	grep -q 'not equivalent, eqcheck exit 1' $(LEVELS_CHECKS)/equiv_bad_top.log

# port traces of the sustained workload: the RTL with MQE_LANES at 8, and the top netlist with the block's
LEVEL_TRACE = $(SIMULATE) $(TRACE_RUN)

$(LEVELS_CHECKS)/traces/rtl.log: $(RTL_FILES) $(SRAM_MODELS) $(TRACE_BENCH) $(TRACE_CASE) $(LEVEL_CELL_MODELS)
	mkdir -p $(dir $@)
	$(LEVEL_TRACE) -D MQE_LANES=8 $(RTL_FILES) $(SRAM_MODELS) $(TRACE_BENCH) -v $(LEVEL_CELL_MODELS) > $@ 2>&1 || \
	  { tail -n 5 $@; mv $@ $(basename $@)_failed.log; exit 1; }

$(LEVELS_CHECKS)/traces/netlist.log: $(LEVEL_NETLISTS) $(SRAM_MODELS) $(TRACE_BENCH) $(TRACE_CASE) $(LEVEL_CELL_MODELS)
	mkdir -p $(dir $@)
	$(LEVEL_TRACE) -nospecify $(LEVEL_NETLISTS) $(SRAM_MODELS) $(TRACE_BENCH) -v $(LEVEL_CELL_MODELS) > $@ 2>&1 || \
	  { tail -n 5 $@; mv $@ $(basename $@)_failed.log; exit 1; }
