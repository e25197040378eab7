FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = build/flow
LANES ?= 3

RTL_FILES = $(sort $(wildcard rtl/mqe_pkg.sv)) $(filter-out rtl/mqe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/mqe_flow.sdc

include tools/tools.mk

.PHONY: synth floorplan place cts route final picture clean

synth: $(FLOW_RESULTS)/1_synth.odb

# later stages synthesize only when there is no netlist yet, so make synth again after an RTL change
SYNTH_DB = $(FLOW_RESULTS)/1_synth.odb
SYNTH_FIRST = $(if $(wildcard $(SYNTH_DB)),,$(SYNTH_DB))

floorplan: $(SYNTH_FIRST)
	$(ORFS) floorplan

place: $(SYNTH_FIRST)
	$(ORFS) place

cts: $(SYNTH_FIRST)
	$(ORFS) cts

route: $(SYNTH_FIRST)
	$(ORFS) route

final: $(SYNTH_FIRST)
	$(ORFS) finish

picture:
	LAYOUT_DB=$(FLOW_RESULTS)/$(or $(STAGE),3_place).odb LAYOUT_DEF=$(FLOW_BUILD)/picture/layout.def \
	$(write_def)
	LAYOUT_DEF=$(FLOW_BUILD)/picture/layout.def PICTURE=$(FLOW_BUILD)/picture/layout.png FLOW_HOME=$(FLOW_HOME) \
	$(draw_layout)

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports \
	       $(FLOW_BUILD)/objects $(FLOW_BUILD)/picture
