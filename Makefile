FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LANES ?= 3

# speed grade: standard (1.05 GHz) or fast (1.2 GHz). The constraints take the core period from MQE_GRADE,
# and each grade builds in a folder of its own.
GRADE ?= standard
ifeq ($(GRADE),standard)
GRADE_BUILD = build
GRADE_CONFIG = flow/config.mk
DESIGN_FILE = design.json
SIGNOFF_NAME = mqe
SIGNOFF_ECO_NAME = mqe_eco
TOOL_THREADS = 8
# walk-loop slack that the base keeps at the route check for a later metal-only change (ps)
WALK_LOOP_MARGIN = 40
else ifeq ($(GRADE),fast)
GRADE_BUILD = build/fast
GRADE_CONFIG = flow/config_fast.mk
DESIGN_FILE = design_fast.json
SIGNOFF_NAME = mqe_fast
SIGNOFF_ECO_NAME = mqe_fast_eco
TOOL_THREADS = 6
WALK_LOOP_MARGIN = 40
else
$(error GRADE is standard or fast, not $(GRADE))
endif
export MQE_GRADE = $(GRADE)
CORE_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))
GRADES = standard fast

FLOW_BUILD = $(GRADE_BUILD)/flow
STAMPS = $(GRADE_BUILD)/stamps
CHECKS = $(GRADE_BUILD)/checks
ECO_BUILD = $(GRADE_BUILD)/eco
TRACES = $(GRADE_BUILD)/traces
VIEWS_ROOT = $(GRADE_BUILD)/views
SIGNOFF_OUT = build/signoff

RTL_FILES = $(sort $(wildcard rtl/mqe_pkg.sv)) $(filter-out rtl/mqe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/mqe_flow.sdc

# inputs of each layout stage; an edit redoes the flow from the first stage that reads the file
# constraints of the released block, without the eight-lane derivative's
RELEASED_SDC = $(filter-out constraints/mqe_chain_walker_% constraints/mqe8_%,$(sort $(wildcard constraints/*.sdc)))
FLOORPLAN_INPUTS = flow/config.mk $(RELEASED_SDC) flow/synth_reports.tcl flow/unit_cells.tcl \
	flow/floorplan_pre.tcl flow/scan_swap.tcl flow/macros.tcl flow/macro_grid.tcl flow/pdn.tcl
ifeq ($(GRADE),fast)
FLOORPLAN_INPUTS += $(GRADE_CONFIG)
endif
PLACE_INPUTS = flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl flow/place_reports.tcl flow/stage_reports.tcl \
	flow/eco_reserve.tcl flow/port_buffers.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/hold_repair.tcl
GRT_INPUTS = flow/grt_pre.tcl flow/grt_repair.tcl
ECO_INPUTS = flow/route_eco.tcl
FINAL_INPUTS = flow/final_pre.tcl
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/mqe/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/mqe/base
ROUTE_CHECKS = $(CHECKS)/route

include tools/tools.mk
include tools/checks.mk
include tools/levels.mk
include mk/levels.mk
include tools/levels_checks.mk
include mk/levels_checks.mk
include mk/flat_timing.mk

.PHONY: all synth floorplan place cts grt route eco final picture signoff signoff-grade clean FORCE
.PHONY: ci-route route-check-bad
.PHONY: ci ci-flow ci-eco ci-function ci-fast-bench ci-mutants ci-early flow-checks flow-checks-bad floorplan-check floorplan-check-bad
.PHONY: script-checks model-test cases
.PHONY: spares-check spares-check-bad spare-report

all: place

synth: $(FLOW_RESULTS)/1_synth.odb

# content stamps: a stamp is rewritten only when the content of its inputs changes, so a stage is redone for
# an edit and never for a touched date
$(STAMPS)/synth.sha: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(RTL_FILES) $(RELEASED_SDC) tools/synth.tcl tools/tools.mk; echo "LANES=$(LANES)"; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# a stage's stamp changes with its inputs and removes the results of that stage and every later one
define stage_stamp
$$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(STAMPS)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	else mv $$@.new $$@; rm -f $(3) $$(FLOW_LOGS)/6_report.log; fi
endef
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/route.guide))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/[3-6]_* $(FLOW_RESULTS)/route.guide))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/[4-6]_* $(FLOW_RESULTS)/route.guide))
$(eval $(call stage_stamp,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/[5-6]_* $(FLOW_RESULTS)/route.guide))
$(eval $(call stage_stamp,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/6_*))
$(eval $(call stage_stamp,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final* $(FLOW_RESULTS)/6_1_merged.gds))

floorplan: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha $(STAMPS)/place.sha
	$(ORFS) place

cts: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha $(STAMPS)/place.sha $(STAMPS)/cts.sha
	$(ORFS) cts

grt: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha $(STAMPS)/place.sha $(STAMPS)/cts.sha $(STAMPS)/grt.sha
	$(ORFS) grt

# detailed routing and fill cells
route: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha $(STAMPS)/place.sha $(STAMPS)/cts.sha $(STAMPS)/grt.sha
	$(ORFS) route

# repair on extracted parasitics of the routed database, which takes the place of the fill step
eco: route $(STAMPS)/eco.sha
	test -f $(FLOW_RESULTS)/6_1_fill.odb -a $(FLOW_RESULTS)/6_1_fill.odb -nt $(FLOW_RESULTS)/5_route.odb || \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=6_1_eco

# final report, 6_final.odb and 6_final.def (both written before extraction), netlist and GDS
final: eco $(STAMPS)/final.sha
	$(ORFS) finish

# Each heavy step of the sign-off holds a reservation (GB) in the machine's memory ledger and waits until it fits
# beside those already held, because two sign-off runs at once ran the machine out of memory.
# peak 27.0 GB at -j 8 (run measure-j8)
SIGNOFF_MEMORY_GB = 30
# peak 2.5 GB in detailed routing of the standard base (about 94,000 cells)
FLOW_MEMORY_GB = 4
MEMORY_RECORD = $(SIGNOFF_OUT)/memory_runs.txt
memory_slot = python3 scripts/memory_slot.py --record $(MEMORY_RECORD) --gb

# the whole sign-off of both grades, each in both revisions, from a clean build. The grades build in folders of
# their own and run side by side as far as the memory reservations allow, which keeps to one sign-off run at a
# time; the ECO's patched copy of the sources is shared, so it is made first.
signoff:
	$(MAKE) eco-source
	$(MAKE) -j 3 --output-sync=recurse $(addprefix signoff-grade-,$(GRADES)) serial-signoff-levels

signoff-grade-%:
	$(MAKE) -j1 signoff-grade GRADE=$*

# The layout flow's own make file is not safe under a parent's job server (a clean build stopped at once for a
# floorplan file that no rule names), so every sequence that calls it runs at one job, as the grades' do.
serial-%:
	$(MAKE) -j1 $*

# The eight-lane derivative from a clean build: the block's layout and views, its sign-off, then the top's layout
# and sign-off, whose levels check reads the block's run, then flat timing of both levels and the own checks of
# each level. The block's run takes 3.4 GB at -j 4 (build/signoff/memory_runs.txt); the top's is taken as the
# released block's.
BLOCK_SIGNOFF_MEMORY_GB = 6
signoff-levels:
	rm -rf $(LEVELS_BUILD)
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) block-final
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) block-views
	status=0; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) block-views-compare || status=1; \
	$(memory_slot) $(BLOCK_SIGNOFF_MEMORY_GB) -- signoff run signoff/mqe_chain_walker.toml \
	  --out $(SIGNOFF_OUT)/mqe_chain_walker -j 4 $(SIGNOFF_ARGS) || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) top8-final || status=1; \
	$(memory_slot) $(SIGNOFF_MEMORY_GB) -- signoff run signoff/mqe8.toml --out $(SIGNOFF_OUT)/mqe8 -j 8 \
	  $(SIGNOFF_ARGS) || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) flat-timing || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) levels-checks || status=1; \
	exit $$status

# one grade: both revisions from a clean build, each followed by the project's own checks of its layout; every
# part must pass. SIGNOFF_ARGS passes options such as --record or --release.
signoff-grade:
	$(MAKE) clean
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) final
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) eco-layout
	status=0; \
	$(memory_slot) $(SIGNOFF_MEMORY_GB) -- signoff run signoff/$(SIGNOFF_NAME).toml \
	  --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) ci-route floorplan-check flow-checks xcheck regs-check spare-report || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) spares-check SPARES_DEF=$(FLOW_RESULTS)/6_final.def || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) scan-check xcheck-netlist equiv-check \
	  SCAN_NETLIST=$(CHECKS)/netlist/6_final.v EQUIV_NETLIST=$(CHECKS)/netlist/6_final.v || status=1; \
	$(memory_slot) $(SIGNOFF_MEMORY_GB) -- signoff run signoff/$(SIGNOFF_ECO_NAME).toml \
	  --out $(SIGNOFF_OUT)/$(SIGNOFF_ECO_NAME) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) eco-route-report eco-layers eco-equiv eco-scan-check || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) xcheck-netlist SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	  CHECKS=$(ECO_CHECKS) || status=1; \
	$(memory_slot) $(FLOW_MEMORY_GB) -- $(MAKE) traces || status=1; \
	exit $$status

# own check of the routed database: unrouted nets, the router's violations and slack after extraction. Each corner
# is timed in a session of its own, and the typical session writes the SPEF that the other two read.
ci-route: eco
	mkdir -p $(ROUTE_CHECKS)
	rm -f $(ROUTE_CHECKS)/route_summary* $(ROUTE_CHECKS)/mqe.spef
	for corner in typical slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_DB=$(FLOW_RESULTS)/6_1_fill.odb ROUTE_SDC=$(FLOW_SDC) ROUTE_CORNER=$$corner \
	  ROUTE_SPEF=$(ROUTE_CHECKS)/mqe.spef ROUTE_REPORTS=$(ROUTE_CHECKS) $(route_report) \
	    > $(ROUTE_CHECKS)/report_$$corner.log 2>&1 || { tail -n 20 $(ROUTE_CHECKS)/report_$$corner.log; exit 1; }; \
	done
	python3 flow/route_check.py --summary $(addprefix $(ROUTE_CHECKS)/route_summary_,typical.txt slow.txt fast.txt) \
	  --drc $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_REPORTS)/5_4_eco_drc.rpt --pending signoff/pending \
	  --walk-loop-margin $(WALK_LOOP_MARGIN)

route-check-bad:
	mkdir -p $(CHECKS)
	! python3 flow/route_check.py --summary tests/cases/route_bad/route_summary.txt \
	  --drc tests/cases/route_bad/route_drc.rpt --pending tests/cases/route_bad/pending > $(CHECKS)/route_bad.txt
	grep -q "^FAIL unrouted nets: 1" $(CHECKS)/route_bad.txt
	grep -q "^FAIL hold slack at the fast corner" $(CHECKS)/route_bad.txt
	grep -q "^FAIL router violations" $(CHECKS)/route_bad.txt
	! python3 flow/route_check.py --summary tests/cases/route_bad/route_summary.txt tests/cases/route_bad/route_summary.txt \
	  --drc tests/cases/route_bad/route_drc.rpt --pending tests/cases/route_bad/pending > $(CHECKS)/route_bad_twice.txt
	grep -q "^FAIL .* again$$" $(CHECKS)/route_bad_twice.txt
	! python3 flow/route_check.py --summary tests/cases/route_bad/route_summary.txt \
	  --drc tests/cases/route_bad/route_drc.rpt --pending tests/cases/route_bad/pending --walk-loop-margin 80 \
	  > $(CHECKS)/route_bad_loop.txt
	grep -q "^FAIL walk loop slack at the slow corner" $(CHECKS)/route_bad_loop.txt

PICTURE = $(FLOW_BUILD)/picture/layout.png
PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef fakeram_256x64.lef)

# cells coloured by unit and macros outlined, drawn by KLayout from the stage's DEF
picture:
	mkdir -p $(dir $(PICTURE))
	LAYOUT_DB=$(FLOW_RESULTS)/$(or $(STAGE),3_place).odb LAYOUT_DEF=$(dir $(PICTURE))layout.def $(write_def)
	python3 flow/picture.py --def $(dir $(PICTURE))layout.def --lef $(PICTURE_LEFS) -o $(PICTURE)

# placed layout as DEF, for the sign-off command and the floorplan check
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(write_def)

# own checks of the placed design
flow-checks: place
	mkdir -p $(CHECKS)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
	$(layout_check) > $(CHECKS)/flow.log 2>&1 || true
	python3 scripts/check_flow_log.py $(CHECKS)/flow.log

floorplan-check: $(FLOW_RESULTS)/3_place.def
	openroad -python -exit scripts/check_floorplan.py --def $< --config flow/config.mk

# spare cells of the placed layout, and of SPARES_DEF as well when it is given (the final layout, for example)
SPARE_CHECK = openroad -python -exit scripts/check_spares.py --config $(GRADE_CONFIG) \
	--plan $(FLOW_REPORTS)/spare_plan.tsv --chains $(FLOW_REPORTS)/scan_chains.tsv
spares-check: $(FLOW_RESULTS)/3_place.def
	status=0; for layout in $< $(SPARES_DEF); do $(SPARE_CHECK) --def $$layout || status=1; done; test $$status -eq 0

# each own check must fail on its bad input
flow-checks-bad: place
	mkdir -p $(CHECKS)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=tests/cases/flow_bad/mqe_bad.sdc \
	$(layout_check) > $(CHECKS)/flow_bad.log 2>&1 || true
	! python3 scripts/check_flow_log.py $(CHECKS)/flow_bad.log > $(CHECKS)/flow_bad.txt
	grep -q "constraint matches nothing" $(CHECKS)/flow_bad.txt

floorplan-check-bad:
	mkdir -p $(CHECKS)
	status=0; openroad -python -exit scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --config tests/cases/floorplan_bad/config.mk > $(CHECKS)/floorplan_bad.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)|passed' $(CHECKS)/floorplan_bad.log; \
	test $$status -eq 1 && ! grep -q '^PASS' $(CHECKS)/floorplan_bad.log

# area, leakage and clock power of the spares, and the utilization with and without them, on the final layout
SPARE_REPORT = $(CHECKS)/spares/spare_cost.txt
spare-report: final
	mkdir -p $(dir $(SPARE_REPORT))
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(FLOW_RESULTS)/6_final.odb SPARE_SDC=$(FLOW_SDC) \
	SPARE_REPORT=$(SPARE_REPORT) $(spare_report) > $(dir $(SPARE_REPORT))spare_report.log 2>&1
	cat $(SPARE_REPORT)

# bad input: the placed layout with one spare removed, one resized, one input off its tie, one flop's clock
# behind a clock gate, every spare of one kind removed and one cluster moved off its anchor; each of those
# items must fail
SPARES_BAD = $(CHECKS)/spares_bad
spares-check-bad: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(SPARES_BAD)
	openroad -python -exit tests/cases/spares_bad/break_spares.py --def $< --remove spare_000_NAND2x1_0 \
	  --resize spare_001_BUFx2_0:BUFx4_ASAP7_75t_L --untie spare_002_AND2x2_0:A --gate-clock spare_003_SDFHx1_0 \
	  --remove-kind XOR2x1 --shift-cluster 010:30 \
	  -o $(SPARES_BAD)/placed.def > $(SPARES_BAD)/break.log 2>&1 || { cat $(SPARES_BAD)/break.log; exit 1; }
	status=0; $(SPARE_CHECK) --def $(SPARES_BAD)/placed.def > $(SPARES_BAD)/check.log 2>&1 || status=$$?; \
	log=$(SPARES_BAD)/check.log; grep -E '^(PASS|FAIL)|passed' $$log; \
	test $$status -eq 1 && \
	grep -q '^FAIL  spare kinds:' $$log && grep -qx ' *spare_000_NAND2x1_0 is missing' $$log && \
	grep -q '^ *spare_001_BUFx2_0 is BUFx4_ASAP7_75t_L, ' $$log && \
	grep -q '^FAIL  spare ties:' $$log && grep -q '^ *spare_002_AND2x2_0/A is on .*, not on spare_002_low$$' $$log && \
	grep -q '^FAIL  spare flops:' $$log && grep -q '^ *spare_003_SDFHx1_0 CLK .*: the clock gate ' $$log && \
	grep -q '^FAIL  spare regions:' $$log && grep -q '^ *cluster 010 lies [0-9.]* um from its anchor' $$log && \
	grep -q '^FAIL  spare distance:' $$log && grep -q '^FAIL  spare distance at the walkers:' $$log && \
	grep -q '^ *no XOR2x1 spare is left' $$log

model-test:
	python3 model/test_mqe_model.py

cases:
	python3 model/mqe_cases.py

script-checks: floorplan-check-bad model-test trace-compare-bad xcheck-bad

# continuous integration: the checks of the sources, then the flow of both grades side by side, each at its
# pinned thread count, then the metal-only ECO revision of the standard grade
ci:
	$(MAKE) ci-function ci-fast-bench script-checks route-check-bad xcheck regs-check regs-check-bad
	$(MAKE) -j 3 --output-sync=recurse ci-flow-standard ci-flow-fast serial-ci-levels
	$(MAKE) eco-layout eco-route-report eco-layers eco-equiv eco-scan-check ci-eco

# the eight-lane derivative's flows of both levels through detailed routing, early sign-off of both levels on
# their placed layouts, the route check of each level, equivalence of each level's netlist with its RTL, and the
# bench at eight lanes
ci-levels:
	$(MAKE) mqe8-layouts
	$(MAKE) ci-levels-early chain-walker-route-check mqe8-route-check chain-walker-equiv mqe8-equiv
	signoff run signoff/mqe8.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/ci-mqe8-bench

# each grade's steps run one after the other, since later ones read what earlier ones built
ci-flow-%:
	$(MAKE) -j1 ci-flow GRADE=$*

# One grade's flow through detailed routing, with the own checks of its placed and routed layout. The checks'
# bad inputs do not depend on the grade, so they run in the standard grade alone.
ci-flow:
	$(MAKE) place flow-checks floorplan-check spares-check ci-early \
	  $(if $(filter standard,$(GRADE)),flow-checks-bad spares-check-bad)
	$(MAKE) final ci-route
	$(MAKE) spares-check SPARES_DEF=$(FLOW_RESULTS)/6_final.def
	$(MAKE) scan-check equiv-check $(if $(filter standard,$(GRADE)),scan-check-bad) \
	  SCAN_NETLIST=$(CHECKS)/netlist/6_final.v EQUIV_NETLIST=$(CHECKS)/netlist/6_final.v

# the ECO revision's testbench on its patched copy
ci-eco:
	signoff run signoff/mqe_eco.toml --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/ci-eco

ci-function:
	signoff run signoff/mqe.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci-function

# the testbench at the fast grade's period
ci-fast-bench:
	signoff run signoff/mqe_fast.toml --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/ci-fast-bench

ci-mutants:
	signoff run signoff/mqe.toml --only mutants --out $(SIGNOFF_OUT)/ci-mutants

ci-early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $< --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-early

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports \
	       $(FLOW_BUILD)/objects $(FLOW_BUILD)/picture $(STAMPS) $(CHECKS) $(TRACES) \
	       $(addprefix $(ECO_BUILD)/,synth flow patch checks)

FORCE:

# hand-off views, the ECO revision and port traces
-include mk/views.mk mk/eco.mk tools/eco_bench.mk tools/eco.mk tools/traces.mk
