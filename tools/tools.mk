SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
# OpenSTA, for the timing of the hand-off views against the layout: the sign-off command times with it
TIMING_TOOL = openroad
TOOL_THREADS ?= 8
# laypnr's own settings for writing the hand-off Liberty models (mk/views.mk)
VIEWS_LIBERTY_HOOK = tools/views_timer.tcl

SYNTH_DIR = $(FLOW_BUILD)/synth
UNITS = mqe_intake* mqe_landing* mqe_pool* mqe_frame_walker* mqe_chain_walker* mqe_dispatch* mqe_track* \
	mqe_reply* mqe_read_arbiter* mqe_regs*
SYNTH_NETLIST = $(SYNTH_DIR)/mqe.v
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/mqe/base

# laypnr's hold repair also pads ends that already meet the margin: at global route it put 4,007 hold
# buffers on 299 failing ends. -hold_missed_only leaves the ends that meet it alone.
LAYOUT_HOLD_ARGS = -hold_missed_only

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(GRADE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	NUM_CORES=$(TOOL_THREADS) \
	HOLD_REPAIR_ARGS="$(LAYOUT_HOLD_ARGS)" \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

# the netlist stands in for the flow's own synthesis step
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_TOP=mqe \
	SYNTH_LANES=$(LANES) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_VT="LVT SLVT" \
	SYNTH_MACROS="fakeram_256x128 fakeram7_64x256 fakeram_256x64" \
	SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*" \
	SYNTH_UNITS="$(UNITS)" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# layouts go to the viewer as DEF
define write_def
	$(LAYOUT_TOOL) -exit -no_splash flow/write_def.tcl
endef

# own checks that run in the layout tool, since only it reads its databases
define layout_check
	$(LAYOUT_TOOL) -exit -no_splash flow/place_checks.tcl
endef

# timing on extracted parasitics, unrouted nets and the router's violations of a routed database
define route_report
	$(LAYOUT_TOOL) -exit -no_splash -threads $(TOOL_THREADS) flow/route_report.tcl
endef

# area, leakage and clock power of the spare cells
define spare_report
	$(LAYOUT_TOOL) -exit -no_splash -threads $(TOOL_THREADS) flow/spare_report.tcl
endef
