# the eight-lane derivative's two levels: synthesis, the layout flow and the hardened block's views
LEVELS_BUILD = build/mqe8
BLOCK_THREADS ?= 4
TOP8_THREADS ?= 8

BLOCK_BUILD = $(LEVELS_BUILD)/chain_walker
BLOCK_CONFIG = flow/chain_walker/config.mk
BLOCK_SDC = constraints/mqe_chain_walker_flow.sdc
BLOCK_RTL = rtl/mqe_pkg.sv rtl/mqe_chain_walker.sv rtl/mqe_sram_256x128.sv rtl/mqe_clock_gate.sv
BLOCK_SYNTH_DIR = $(BLOCK_BUILD)/synth
BLOCK_NETLIST = $(BLOCK_SYNTH_DIR)/mqe_chain_walker.v
BLOCK_FLOW = $(BLOCK_BUILD)/flow
BLOCK_RESULTS = $(BLOCK_FLOW)/results/asap7/mqe_chain_walker/base
BLOCK_VIEWS = $(BLOCK_BUILD)/views
# The block's abstract keeps its shapes, grown by one step, so that the top routes its band's east-west wires over
# the blocks on M6, which the block leaves to it but for the pads of its supply vias. The block's signal layers
# below and above it are then blocked whole up to the pins on the north edge (scripts/abstract_pin_row.py).
BLOCK_ABSTRACT = -bloat_factor 1
BLOCK_ABSTRACT_WHOLE = M1 M2 M3 M4 M5 M7

TOP8_BUILD = $(LEVELS_BUILD)/top
TOP8_CONFIG = flow/mqe8/config.mk
TOP8_SDC = constraints/mqe8_flow.sdc
# The top is synthesized against the fast grade's period, and laid out and signed off at the standard grade's.
# At the standard period synthesis built the eight-lane address mux of each pool bank as a chain of four AND-OR
# gates, and the walk loop stood at -70 ps at placement.
TOP8_SYNTH_GRADE = fast
TOP8_SYNTH_DIR = $(TOP8_BUILD)/synth
TOP8_NETLIST = $(TOP8_SYNTH_DIR)/mqe.v
TOP8_FLOW = $(TOP8_BUILD)/flow
TOP8_RESULTS = $(TOP8_FLOW)/results/asap7/mqe8/base

# Content stamps: a level's stamp is rewritten only when the content of its inputs changes, and then removes
# that level's results, so that its flow is redone for an edit and never for a touched date.
LEVELS_STAMPS = $(LEVELS_BUILD)/stamps
SHARED_HOOKS = flow/floorplan_pre.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/macro_grid.tcl \
	flow/place_repair.tcl flow/place_reports.tcl flow/stage_reports.tcl flow/unit_cells.tcl flow/cts_pre.tcl \
	flow/cts_post.tcl flow/hold_repair.tcl flow/grt_pre.tcl flow/grt_repair.tcl flow/route_eco.tcl flow/final_pre.tcl \
	flow/synth_reports.tcl flow/views_layout.tcl flow/views_liberty.tcl $(VIEWS_LIBERTY_HOOK)
BLOCK_INPUTS = $(BLOCK_RTL) scripts/abstract_pin_row.py $(sort $(wildcard constraints/mqe_chain_walker_*.sdc)) constraints/mqe_grade.sdc \
	$(sort $(wildcard flow/chain_walker/*)) $(SHARED_HOOKS) tools/synth.tcl tools/levels.mk
TOP8_INPUTS = $(RTL_FILES) $(RELEASED_SDC) $(TOP8_SDC) $(sort $(wildcard flow/mqe8/*)) $(SHARED_HOOKS) \
	tools/synth.tcl tools/levels.mk

$(LEVELS_STAMPS)/block.sha: FORCE
	@mkdir -p $(LEVELS_STAMPS)
	@cat $(BLOCK_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; \
	else mv $@.new $@; rm -rf $(BLOCK_SYNTH_DIR) $(BLOCK_FLOW) $(BLOCK_VIEWS); fi

$(LEVELS_STAMPS)/top8.sha: FORCE
	@mkdir -p $(LEVELS_STAMPS)
	@cat $(TOP8_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; \
	else mv $@.new $@; rm -rf $(TOP8_SYNTH_DIR) $(TOP8_FLOW); fi

LEVELS_SYNTH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="LVT SLVT" \
	SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*" MQE_GRADE=standard

# the block alone, from its own RTL and constraints
$(BLOCK_NETLIST): $(LEVELS_STAMPS)/block.sha
	rm -rf $(BLOCK_SYNTH_DIR)
	mkdir -p $(BLOCK_SYNTH_DIR)
	$(LEVELS_SYNTH_ENV) SYNTH_OUT=$(BLOCK_SYNTH_DIR) SYNTH_TOP=mqe_chain_walker SYNTH_LANES= \
	SYNTH_RTL="$(BLOCK_RTL)" SYNTH_SDC=$(BLOCK_SDC) SYNTH_MACROS=fakeram_256x128 SYNTH_UNITS= \
	SYNTH_THREADS=$(BLOCK_THREADS) \
	$(SYNTHESIS_TOOL) --run-record $(BLOCK_SYNTH_DIR)/run.json tools/synth.tcl > $(BLOCK_SYNTH_DIR)/synth.log 2>&1

BLOCK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(BLOCK_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BLOCK_FLOW) \
	FLOW_SDC=$(CURDIR)/$(BLOCK_SDC) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(BLOCK_NETLIST) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	NUM_CORES=$(BLOCK_THREADS) \
	HOLD_REPAIR_ARGS="$(LAYOUT_HOLD_ARGS)" \
	-o $(CURDIR)/$(BLOCK_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(BLOCK_RESULTS)/1_2_yosys.sdc

$(BLOCK_RESULTS)/1_synth.odb: $(BLOCK_NETLIST)
	mkdir -p $(BLOCK_RESULTS)
	cp $< $(BLOCK_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(BLOCK_SDC)" > $(BLOCK_RESULTS)/1_2_yosys.sdc
	$(BLOCK_ORFS) do-1_synth

# repair on extracted parasitics of the routed database, then the final report and GDS
block-%: $(BLOCK_RESULTS)/1_synth.odb
	$(BLOCK_ORFS) $*

block-eco: block-route
	test -f $(BLOCK_RESULTS)/6_1_fill.odb -a $(BLOCK_RESULTS)/6_1_fill.odb -nt $(BLOCK_RESULTS)/5_route.odb || \
	$(BLOCK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=6_1_eco

block-final: block-eco
	$(BLOCK_ORFS) finish

# abstract, netlist and extraction of the routed block, then one Liberty model a corner, each in a session of
# its own, from constraints without a driving cell
$(BLOCK_VIEWS)/mqe_chain_walker.lef: $(BLOCK_RESULTS)/6_final.odb flow/views_layout.tcl scripts/abstract_pin_row.py
	mkdir -p $(BLOCK_VIEWS)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DB=$< VIEWS_LEF=$(BLOCK_VIEWS)/mqe_chain_walker_merged.lef \
	  VIEWS_NETLIST=$(BLOCK_VIEWS)/mqe_chain_walker.v VIEWS_ABSTRACT="$(BLOCK_ABSTRACT)" \
	  VIEWS_SPEF=$(BLOCK_VIEWS)/mqe_chain_walker.spef \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(BLOCK_THREADS) flow/views_layout.tcl > $(BLOCK_VIEWS)/layout.log 2>&1
	python3 scripts/abstract_pin_row.py $(BLOCK_VIEWS)/mqe_chain_walker_merged.lef --whole $(BLOCK_ABSTRACT_WHOLE) \
	  -o $@

$(BLOCK_VIEWS)/mqe_chain_walker_%.lib: $(BLOCK_VIEWS)/mqe_chain_walker.lef constraints/mqe_chain_walker_model.sdc \
		flow/views_liberty.tcl $(VIEWS_LIBERTY_HOOK)
	PLATFORM_DIR=$(PLATFORM_DIR) MQE_GRADE=standard VIEWS_CORNER=$(call views_upper,$*) \
	  VIEWS_DB=$(BLOCK_RESULTS)/6_final.odb VIEWS_SPEF=$(BLOCK_VIEWS)/mqe_chain_walker.spef \
	  VIEWS_SDC=constraints/mqe_chain_walker_model.sdc VIEWS_LIBERTY=$@ VIEWS_HOOK=$(VIEWS_LIBERTY_HOOK) \
	  VIEWS_CELL=mqe_chain_walker \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(BLOCK_THREADS) flow/views_liberty.tcl > $(BLOCK_VIEWS)/liberty_$*.log 2>&1

BLOCK_LIBS = $(foreach corner,ss tt ff,$(BLOCK_VIEWS)/mqe_chain_walker_$(corner).lib)
BLOCK_VIEWS_FILES = $(BLOCK_VIEWS)/mqe_chain_walker.lef $(BLOCK_LIBS)

# the top at eight lanes, with the blocks as instances timed by their slow model
$(TOP8_NETLIST): $(LEVELS_STAMPS)/top8.sha $(BLOCK_VIEWS_FILES)
	rm -rf $(TOP8_SYNTH_DIR)
	mkdir -p $(TOP8_SYNTH_DIR)
	$(LEVELS_SYNTH_ENV) MQE_GRADE=$(TOP8_SYNTH_GRADE) SYNTH_OUT=$(TOP8_SYNTH_DIR) SYNTH_TOP=mqe SYNTH_LANES=8 \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(TOP8_SDC) SYNTH_MACROS="fakeram_256x128 fakeram7_64x256 fakeram_256x64" \
	SYNTH_UNITS="$(filter-out mqe_chain_walker*,$(UNITS))" SYNTH_BLACKBOXES=mqe_chain_walker \
	SYNTH_BLOCK_LIBS=$(BLOCK_VIEWS)/mqe_chain_walker_ss.lib SYNTH_BLOCK_LEFS=$(BLOCK_VIEWS)/mqe_chain_walker.lef \
	SYNTH_THREADS=$(TOP8_THREADS) \
	$(SYNTHESIS_TOOL) --run-record $(TOP8_SYNTH_DIR)/run.json tools/synth.tcl > $(TOP8_SYNTH_DIR)/synth.log 2>&1

TOP8_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP8_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP8_FLOW) \
	FLOW_SDC=$(CURDIR)/$(TOP8_SDC) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP8_NETLIST) \
	BLOCK_VIEWS_DIR=$(CURDIR)/$(BLOCK_VIEWS) \
	BLOCK_GDS=$(CURDIR)/$(BLOCK_RESULTS)/6_final.gds \
	BLOCK_SCAN_CHAINS=$(CURDIR)/$(BLOCK_FLOW)/reports/asap7/mqe_chain_walker/base/scan_chains.tsv \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	NUM_CORES=$(TOP8_THREADS) \
	HOLD_REPAIR_ARGS="$(LAYOUT_HOLD_ARGS)" \
	-o $(CURDIR)/$(TOP8_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(TOP8_RESULTS)/1_2_yosys.sdc

$(TOP8_RESULTS)/1_synth.odb: $(TOP8_NETLIST)
	mkdir -p $(TOP8_RESULTS)
	cp $< $(TOP8_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(TOP8_SDC)" > $(TOP8_RESULTS)/1_2_yosys.sdc
	$(TOP8_ORFS) do-1_synth

top8-%: $(TOP8_RESULTS)/1_synth.odb
	$(TOP8_ORFS) $*

top8-eco: top8-route
	test -f $(TOP8_RESULTS)/6_1_fill.odb -a $(TOP8_RESULTS)/6_1_fill.odb -nt $(TOP8_RESULTS)/5_route.odb || \
	$(TOP8_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=6_1_eco

top8-final: top8-eco
	$(TOP8_ORFS) finish
