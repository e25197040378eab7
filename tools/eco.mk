ECO_BUILD ?= build/eco
ECO_SOURCE ?= $(ECO_BUILD)/source
ECO_RTL_SOURCE ?= $(ECO_SOURCE)
ECO_SOURCE_STAMP ?= $(ECO_RTL_SOURCE)/patched.sha
ECO_THREADS ?= 4
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/mqe.v
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/mqe/base
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/mqe/base
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_RTL_FILES = $(addprefix $(ECO_RTL_SOURCE)/,$(RTL_FILES))

# the routed base as the start, and the netlist that the base layout was built from
ECO_START ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC ?= $(FLOW_RESULTS)/6_final.sdc
ECO_BASE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
ECO_BASE_CHAINS ?= $(FLOW_REPORTS)/scan_chains.tsv
ECO_SPARE_PLAN ?= $(FLOW_REPORTS)/spare_plan.tsv

.PHONY: eco-synth eco-layout eco-equiv eco-scan-check eco-route-report

# the patched RTL through the base's synthesis script and settings
eco-synth: $(ECO_NETLIST)

# the patched copy is stamped by content, so it stands for its files
$(ECO_NETLIST): $(ECO_SOURCE_STAMP) $(FLOW_SDC) tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	SYNTH_OUT=$(ECO_SYNTH_DIR) \
	SYNTH_TOP=mqe \
	SYNTH_LANES=$(LANES) \
	SYNTH_RTL="$(ECO_RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_VT="LVT SLVT" \
	SYNTH_MACROS="fakeram_256x128 fakeram7_64x256 fakeram_256x64" \
	SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*" \
	SYNTH_UNITS="$(UNITS)" \
	SYNTH_THREADS=$(ECO_THREADS) \
	$(SYNTHESIS_TOOL) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1
	python3 scripts/eco_count.py --base $(ECO_BASE_NETLIST) --eco $@ > $(ECO_SYNTH_DIR)/count.txt
	cat $(ECO_SYNTH_DIR)/count.txt

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(GRADE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(ECO_FLOW) \
	FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_NETLIST) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	NUM_CORES=$(ECO_THREADS) \
	HOLD_REPAIR_ARGS="$(LAYOUT_HOLD_ARGS)"

# start database, a copy of the routed base, and its netlist
$(ECO_RESULTS)/6_0_base.odb: $(ECO_START) $(ECO_START_SDC)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $@
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_0_base.sdc

$(ECO_RESULTS)/6_0_base.v: $(ECO_RESULTS)/6_0_base.odb scripts/write_netlist.tcl
	LAYOUT_DB=$< NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(ECO_THREADS) scripts/write_netlist.tcl \
	  > $(ECO_RESULTS)/6_0_base_netlist.log 2>&1

# changed registers and the cones that feed them
$(ECO_BUILD)/patch/patch.tsv: $(ECO_NETLIST) $(ECO_RESULTS)/6_0_base.v scripts/eco_cones.py scripts/eco_netlist.py
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/eco_cones.py --eco $(ECO_NETLIST) --layout $(ECO_RESULTS)/6_0_base.v \
	  -o $@ --report $(ECO_BUILD)/patch/cones.txt

# patch on the spares of the base, on metal layers only; the chains stay those of the base
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/patch/patch.tsv $(ECO_RESULTS)/6_0_base.odb $(ECO_BASE_CHAINS) $(ECO_SPARE_PLAN) \
	  flow/eco_metal.tcl flow/eco_spares.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PATCH=$(CURDIR)/$(ECO_BUILD)/patch/patch.tsv ECO_SPARE_PLAN=$(CURDIR)/$(ECO_SPARE_PLAN)
	cp $(ECO_BASE_CHAINS) $(ECO_RESULTS)/scan_chains.tsv

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb flow/final_pre.tcl
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

eco-layout: $(ECO_RESULTS)/6_final.gds

# the ECO's final netlist against the patched RTL, as equiv-check does for the base
eco-equiv: $(ECO_NETLIST)
	test -f $(ECO_RESULTS)/6_final.v
	mkdir -p $(ECO_CHECKS)
	$(MAKE) --no-print-directory equiv-check CHECKS=$(ECO_CHECKS) CHECK_THREADS=$(ECO_THREADS) \
	  EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages EQUIV_RTL="$(ECO_RTL_FILES)"

# scan shift through every chain of the ECO's own chain list
eco-scan-check:
	test -f $(ECO_RESULTS)/6_final.v -a -f $(ECO_RESULTS)/scan_chains.tsv
	mkdir -p $(ECO_CHECKS)
	$(MAKE) --no-print-directory scan-check CHECKS=$(ECO_CHECKS) CHECK_THREADS=$(ECO_THREADS) \
	  SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.tsv

# timing on extracted parasitics, unrouted nets and router violations of the ECO, as ci-route reports the base,
# and the spares that the ECO used and left in each region
eco-route-report:
	mkdir -p $(ECO_CHECKS)/route
	rm -f $(ECO_CHECKS)/route/route_summary* $(ECO_CHECKS)/route/mqe.spef
	for corner in typical slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_DB=$(ECO_RESULTS)/6_final.odb ROUTE_SDC=$(FLOW_SDC) ROUTE_CORNER=$$corner \
	  ROUTE_SPEF=$(ECO_CHECKS)/route/mqe.spef ROUTE_REPORTS=$(ECO_CHECKS)/route \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(ECO_THREADS) flow/route_report.tcl \
	    > $(ECO_CHECKS)/route/report_$$corner.log 2>&1 || { tail -n 20 $(ECO_CHECKS)/route/report_$$corner.log; exit 1; }; \
	done
	python3 flow/route_check.py --summary $(addprefix $(ECO_CHECKS)/route/route_summary_,typical.txt slow.txt fast.txt) \
	  --drc $(ECO_REPORTS)/6_0_eco_drc.rpt --pending signoff/pending
	cat $(ECO_REPORTS)/spare_regions.txt
