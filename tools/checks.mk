SIMULATOR = poppy
EQUIVALENCE_TOOL = tools/equiv.sh
CHECKS ?= build/checks
CHECK_THREADS = 4

FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/mqe/base
SRAM_MODELS = sram/fakeram_256x128.v sram/fakeram_256x64.v sram/fakeram7_64x256.v
CELL_MODELS = $(CHECKS)/cells/asap7_cells.v
SIMULATE = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_THREADS)

XCHECK_SEEDS ?= 1 2 3
SCAN_NETLIST ?= $(CHECKS)/netlist/3_place.v
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.tsv
EQUIV_NETLIST ?= $(CHECKS)/netlist/3_place.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_RTL ?= $(RTL_FILES)

.PHONY: xcheck xcheck-bad xcheck-netlist scan-check scan-check-bad equiv-check equiv-check-bad

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(dir $@)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell -o $@

# netlists written from the flow's databases, read-only
$(CHECKS)/netlist/%.v: $(FLOW_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	LAYOUT_DB=$< NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) scripts/write_netlist.tcl \
	  > $(CHECKS)/netlist/$*.log 2>&1

# four-state reset check: RTL from an unknown start, every seed must pass
xcheck: $(CELL_MODELS)
	mkdir -p $(CHECKS)/xcheck
	failed=0; for seed in $(XCHECK_SEEDS); do \
	  log=$(CHECKS)/xcheck/rtl_seed$$seed.log; status=0; \
	  $(SIMULATE) --top mqe_xcheck_tb -G LANES=$(LANES) --seed $$seed $(RTL_FILES) $(SRAM_MODELS) -v $(CELL_MODELS) \
	    tb/mqe_xcheck_tb.sv > $$log 2>&1 || status=$$?; \
	  grep -m 3 '^ERROR' $$log; grep -E '^(xcheck|XCHECK)' $$log | sort -u; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $$log; then echo "seed $$seed: FAIL (exit $$status, $$log)"; failed=1; \
	  else echo "seed $$seed: PASS"; fi; \
	done; test $$failed -eq 0

# bad input: be_desc_valid without its reset must show as unknown
xcheck-bad: $(CELL_MODELS)
	rm -rf $(CHECKS)/xcheck_bad
	mkdir -p $(CHECKS)/xcheck_bad/rtl
	cp $(RTL_FILES) $(CHECKS)/xcheck_bad/rtl/
	sed -z -E -f tests/cases/xcheck_bad/drop_valid_reset.sed rtl/mqe_dispatch.sv > $(CHECKS)/xcheck_bad/rtl/mqe_dispatch.sv
	! cmp -s rtl/mqe_dispatch.sv $(CHECKS)/xcheck_bad/rtl/mqe_dispatch.sv
	log=$(CHECKS)/xcheck_bad/rtl.log; status=0; \
	$(SIMULATE) --top mqe_xcheck_tb -G LANES=$(LANES) --seed 1 $(addprefix $(CHECKS)/xcheck_bad/,$(RTL_FILES)) \
	  $(SRAM_MODELS) -v $(CELL_MODELS) tb/mqe_xcheck_tb.sv > $$log 2>&1 || status=$$?; \
	grep -m 3 -E '^ERROR' $$log; grep -E '^XCHECK' $$log | sort -u; \
	test $$status -ne 0 && grep -q 'be_desc_valid x' $$log

# The register port alone, in reset orders that the full bench cannot time (a core reset that meets a counter
# read, a register reset over the core's exit from reset, a write around a core reset, a write whose copy is
# made as the core's claim arrives with a register reset just before the core leaves reset, random rounds of
# both resets around a write), at five reg_clk phases and at the core periods of both grades.
REGS_PHASES = 0 0.75 1.5 2.25 3.0
REGS_PERIODS = 0.952 0.833
REGS_BENCH = tests/regs/mqe_regs_tb.sv
# each bad input and the message of the bench's own check that must catch it
REGS_BAD = hold_in_reset:counter_hold.changed claim_unguarded:held.copy.changed

.PHONY: regs-check regs-check-bad

regs-check:
	mkdir -p $(CHECKS)/regs
	failed=0; for period in $(REGS_PERIODS); do for phase in $(REGS_PHASES); do \
	  log=$(CHECKS)/regs/period_$${period}_phase_$$phase.log; status=0; \
	  $(SIMULATE) --top mqe_regs_tb --seed 1 +reg_phase=$$phase +core_period=$$period rtl/mqe_sync.sv \
	    rtl/mqe_regs.sv $(REGS_BENCH) > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'REGS PASS' $$log || grep -q '^ERROR' $$log; then \
	    echo "period $$period phase $$phase: FAIL (exit $$status, $$log)"; grep -m 3 '^ERROR' $$log; failed=1; \
	  else echo "period $$period phase $$phase: PASS"; fi; \
	done; done; test $$failed -eq 0

# bad inputs: the held count loaded in a core reset, and the held copy changed under the core's claim, must
# each fail the bench's own check at every phase and period
regs-check-bad:
	rm -rf $(CHECKS)/regs_bad
	for bad in $(REGS_BAD); do \
	  name=$${bad%%:*}; message=$${bad#*:}; dir=$(CHECKS)/regs_bad/$$name; mkdir -p $$dir; \
	  sed -f tests/cases/regs_bad/$$name.sed rtl/mqe_regs.sv > $$dir/mqe_regs.sv; \
	  ! cmp -s rtl/mqe_regs.sv $$dir/mqe_regs.sv || { echo "$$name: the sed script changed nothing"; exit 1; }; \
	  for period in $(REGS_PERIODS); do for phase in $(REGS_PHASES); do \
	    log=$$dir/period_$${period}_phase_$$phase.log; status=0; \
	    $(SIMULATE) --top mqe_regs_tb --seed 1 +reg_phase=$$phase +core_period=$$period rtl/mqe_sync.sv \
	      $$dir/mqe_regs.sv $(REGS_BENCH) > $$log 2>&1 || status=$$?; \
	    grep -q "^ERROR at .*$$message" $$log && ! grep -qx 'REGS PASS' $$log \
	      || { echo "$$name, period $$period phase $$phase: the bad input passed ($$log)"; exit 1; }; \
	    echo "$$name, period $$period phase $$phase: fails as it must"; \
	  done; done; \
	done

# the same bench on the placed netlist, where scan_out comes from the chains' last flops
xcheck-netlist: $(SCAN_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)/xcheck
	log=$(CHECKS)/xcheck/netlist.log; status=0; \
	$(SIMULATE) --top mqe_xcheck_tb -D GATE_LEVEL -nospecify --seed 1 $(SCAN_NETLIST) $(SRAM_MODELS) \
	  -v $(CELL_MODELS) tb/mqe_xcheck_tb.sv > $$log 2>&1 || status=$$?; \
	grep -m 3 '^ERROR' $$log; grep -E '^(xcheck|XCHECK)' $$log | sort -u; \
	test $$status -eq 0 && grep -qx 'XCHECK PASS' $$log

# scan shift through all 32 chains, test_mode and scan_en at 1
scan-check: $(SCAN_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) -o $(CHECKS)/scan/scan_shift_tb.sv
	log=$(CHECKS)/scan/shift.log; status=0; \
	$(SIMULATE) --top scan_shift_tb -nospecify $(CHECKS)/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SRAM_MODELS) \
	  -v $(CELL_MODELS) > $$log 2>&1 || status=$$?; \
	grep -m 6 -E '^ERROR' $$log; grep -E '^SCAN' $$log | sort -u; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $$log

# bad inputs: two links between chains 3 and 17 swapped, and chain 9 cut; exactly those chains must fail
scan-check-bad: $(SCAN_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan_bad
	python3 tests/cases/scan_bad/break_chain.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --swap 3:200 17:300 -o $(CHECKS)/scan_bad/swapped.v
	python3 tests/cases/scan_bad/break_chain.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --cut 9:100 -o $(CHECKS)/scan_bad/cut.v
	for case in swapped:3,17 cut:9; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(CHECKS)/scan_bad/$$name.log; status=0; \
	  python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(CHECKS)/scan_bad/$$name.v \
	    -o $(CHECKS)/scan_bad/$$name.sv || exit 1; \
	  $(SIMULATE) --top scan_shift_tb -nospecify $(CHECKS)/scan_bad/$$name.sv $(CHECKS)/scan_bad/$$name.v \
	    $(SRAM_MODELS) -v $(CELL_MODELS) > $$log 2>&1 || status=$$?; \
	  failing=$$(grep -E '^chain [0-9]+: .*, [1-9][0-9]* wrong$$' $$log | sed -E 's/^chain ([0-9]+):.*/\1/' | paste -sd,); \
	  grep -E '^SCAN' $$log | sort -u; echo "$$name: chains failing $$failing, expected $$expected"; \
	  test $$status -ne 0 && grep -q '^SCAN FAIL' $$log && test "$$failing" = "$$expected" || exit 1; \
	done

# equivalence of the flow's last netlist with the RTL; only eqcheck's exit 0 passes
equiv-check: $(EQUIV_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_THREADS=$(CHECK_THREADS) \
	$(EQUIVALENCE_TOOL) $(CHECKS)/equiv $(EQUIV_NETLIST) $(EQUIV_HINTS) $(LANES) $(EQUIV_RTL) \
	  > $(CHECKS)/equiv.log 2>&1; status=$$?; cat $(CHECKS)/equiv.log; test $$status -eq 0

# bad input: one AND2 gate of the dispatch unit turned into an OR2 must be found
equiv-check-bad: $(EQUIV_NETLIST)
	mkdir -p $(CHECKS)/equiv_bad_netlist
	python3 tests/cases/equiv_bad/change_gate.py $(EQUIV_NETLIST) -o $(CHECKS)/equiv_bad_netlist/changed.v
	PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_THREADS=$(CHECK_THREADS) \
	$(EQUIVALENCE_TOOL) $(CHECKS)/equiv_bad $(CHECKS)/equiv_bad_netlist/changed.v $(EQUIV_HINTS) $(LANES) \
	  $(EQUIV_RTL) > $(CHECKS)/equiv_bad.log 2>&1; status=$$?; cat $(CHECKS)/equiv_bad.log; test $$status -ne 0
	grep -q 'not equivalent, eqcheck exit 1' $(CHECKS)/equiv_bad.log

# port traces of the sustained workload, the working tree against revision TRACE_BASE
TRACE_BASE ?= HEAD
TRACE_RUN = --top mqe_tb --seed 1 +test=workload +trace +period_ns=$(CORE_PERIOD_NS)
TRACE_BENCH = tb/mqe_tb_pkg.sv tb/mqe_tb_host.sv tb/mqe_tb_backend.sv tb/mqe_tb.sv

.PHONY: trace-compare trace-compare-bad

trace-compare: $(CELL_MODELS)
	rm -rf $(CHECKS)/trace/base
	mkdir -p $(CHECKS)/trace/base
	git archive $(TRACE_BASE) rtl sram tb | tar -x -C $(CHECKS)/trace/base
	git rev-parse --short $(TRACE_BASE) > $(CHECKS)/trace/base/revision
	$(SIMULATE) $(TRACE_RUN) $(addprefix $(CHECKS)/trace/base/,$(RTL_FILES) $(SRAM_MODELS) $(TRACE_BENCH)) \
	  -v $(CELL_MODELS) > $(CHECKS)/trace/base.log 2>&1
	$(SIMULATE) $(TRACE_RUN) $(RTL_FILES) $(SRAM_MODELS) $(TRACE_BENCH) -v $(CELL_MODELS) \
	  > $(CHECKS)/trace/work.log 2>&1
	grep -qx 'BENCH PASS' $(CHECKS)/trace/base.log
	grep -qx 'BENCH PASS' $(CHECKS)/trace/work.log
	python3 scripts/compare_traces.py $(CHECKS)/trace/base.log $(CHECKS)/trace/work.log

# bad input: the same trace with one transfer a cycle late must fail
trace-compare-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/trace
	$(SIMULATE) $(TRACE_RUN) $(RTL_FILES) $(SRAM_MODELS) $(TRACE_BENCH) -v $(CELL_MODELS) \
	  > $(CHECKS)/trace/work.log 2>&1
	python3 tests/cases/traces/delay_transfer.py $(CHECKS)/trace/work.log 100 > $(CHECKS)/trace/late.log
	! python3 scripts/compare_traces.py $(CHECKS)/trace/work.log $(CHECKS)/trace/late.log
