VIEWS_REVISION ?= base
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_ECO_RESULTS ?= $(ECO_RESULTS)
VIEWS_ROOT ?= build/views
VIEWS_OUT ?= $(VIEWS_ROOT)/$(VIEWS_REVISION)
VIEWS_THREADS ?= 4
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
views_upper = $(shell echo $(1) | tr a-z A-Z)

# ports compared between the Liberty views and the layout, a few of each interface
VIEWS_PORTS = host_post_valid host_post_data[0] host_post_data[63] host_post_ready \
	host_rd_ready host_rd_valid host_rd_req[0] host_rd_req[127] \
	host_cpl_valid host_cpl_data[0] host_cpl_data[255] host_cpl_tag[11] host_cpl_last host_cpl_ready \
	host_wr_ready host_wr_valid host_wr_addr[0] host_wr_data[255] host_wr_strb[31] host_wr_last \
	be_desc_ready be_desc_valid be_desc_data[0] be_desc_data[255] \
	be_cpl_valid be_cpl_data[0] be_cpl_data[127] be_cpl_ready \
	reg_req reg_write reg_addr[0] reg_wdata[31] reg_ack reg_rdata[31]
VIEWS_SLEW = 30
# the reference pins and both sides of the comparison are timed on the sign-off command's timer (TIMING_TOOL),
# the reference that the models must follow
VIEWS_TIMER ?= $(TIMING_TOOL)
# View and layout are timed alike on one timer, so only the model's tables should part them. The bound is a
# quarter of the 8 ps hold uncertainty, the smallest margin at the ports, and far below the faults that it
# must catch: a driving cell counted into every arc (25 ps), a missing derate (20 ps at SS) or the slow clock
# to output in the fast view (150 ps).
VIEWS_BOUND = 2

VIEWS_FILES = $(addprefix $(VIEWS_OUT)/,mqe.odb mqe.gds mqe.lef mqe.v) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/mqe_$(corner).lib $(VIEWS_OUT)/mqe_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/mqe_$(mode).sdc)

.PHONY: views views-all views-compare views-compare-bad
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(mode).reference)

views: $(VIEWS_FILES)

# both revisions, each compared even where the other fails
views-all:
	$(MAKE) views VIEWS_REVISION=base VIEWS_RESULTS=$(FLOW_RESULTS) VIEWS_OUT=$(VIEWS_ROOT)/base
	$(MAKE) views VIEWS_REVISION=eco VIEWS_RESULTS=$(VIEWS_ECO_RESULTS) VIEWS_OUT=$(VIEWS_ROOT)/eco
	status=0; \
	$(MAKE) views-compare VIEWS_REVISION=base VIEWS_RESULTS=$(FLOW_RESULTS) VIEWS_OUT=$(VIEWS_ROOT)/base || status=1; \
	$(MAKE) views-compare VIEWS_REVISION=eco VIEWS_RESULTS=$(VIEWS_ECO_RESULTS) VIEWS_OUT=$(VIEWS_ROOT)/eco || status=1; \
	exit $$status

# The results are read and never remade: named as prerequisites, they let the ECO's own rules rebuild its
# layout. A stamp of their content stands in, and is rewritten only when one of them changes.
$(VIEWS_WORK)/results.stamp: FORCE
	@mkdir -p $(VIEWS_WORK)
	@for file in 6_final.odb 6_final.gds; do \
	  test -f $(VIEWS_RESULTS)/$$file || { echo "views: $(VIEWS_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@sha256sum $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# database and GDS as routed
$(VIEWS_OUT)/mqe.odb: $(VIEWS_WORK)/results.stamp
	cp $(VIEWS_RESULTS)/6_final.odb $@

$(VIEWS_OUT)/mqe.gds: $(VIEWS_WORK)/results.stamp
	cp $(VIEWS_RESULTS)/6_final.gds $@

# abstract, netlist and the one extraction
$(VIEWS_OUT)/mqe.lef $(VIEWS_OUT)/mqe.v $(VIEWS_WORK)/mqe.spef &: $(VIEWS_OUT)/mqe.odb flow/views_layout.tcl
	$(VIEWS_ENV) VIEWS_DB=$< VIEWS_LEF=$(VIEWS_OUT)/mqe.lef VIEWS_NETLIST=$(VIEWS_OUT)/mqe.v \
	  VIEWS_SPEF=$(VIEWS_WORK)/mqe.spef \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(VIEWS_THREADS) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1

# the kit has one set of extraction rules, so every corner takes the same parasitics
$(VIEWS_OUT)/mqe_%.spef: $(VIEWS_WORK)/mqe.spef
	cp $< $@

# the register nearest each clock's mean arrival, over SS, TT and FF, for the port delays of each mode
$(VIEWS_WORK)/%.reference: constraints/mqe_%.sdc $(VIEWS_OUT)/mqe.v $(VIEWS_WORK)/mqe.spef flow/views_reference.tcl
	$(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_OUT)/mqe.v VIEWS_SPEF=$(VIEWS_WORK)/mqe.spef VIEWS_MODE_SDC=$< VIEWS_REFERENCE=$@ \
	  $(VIEWS_TIMER) -exit -no_splash -threads $(VIEWS_THREADS) flow/views_reference.tcl > $(VIEWS_WORK)/$*.reference.log 2>&1

define write_views_sdc
	python3 scripts/write_views_sdc.py --sdc constraints/mqe_$(1).sdc --netlist $(VIEWS_OUT)/mqe.v \
	  --references $(VIEWS_WORK)/$(1).reference \
	  --note "Port delays count from the clock at each reference pin, the register nearest the mean arrival of" \
	  --note "its clock at SS, TT and FF in the $(VIEWS_REVISION) layout." $(2) -o $@
endef

# one SDC for each mode, standing alone
$(VIEWS_OUT)/mqe_%.sdc: $(VIEWS_WORK)/%.reference constraints/mqe_%.sdc $(wildcard constraints/*.sdc) \
		scripts/write_views_sdc.py $(VIEWS_OUT)/mqe.v
	$(call write_views_sdc,$*)

# the models' SDC has no driving cell, which the model would count into every arc
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_WORK)/func.reference $(wildcard constraints/*.sdc) scripts/write_views_sdc.py \
		$(VIEWS_OUT)/mqe.v
	$(call write_views_sdc,func,--leave-out set_driving_cell \
	  --note "set_driving_cell is left out for the Liberty models.")

# Liberty models of the functional mode, one corner to a session
$(VIEWS_OUT)/mqe_%.lib: $(VIEWS_OUT)/mqe.odb $(VIEWS_WORK)/mqe.spef $(VIEWS_WORK)/model_func.sdc flow/views_liberty.tcl \
		$(VIEWS_LIBERTY_HOOK)
	$(VIEWS_ENV) VIEWS_CORNER=$(call views_upper,$*) VIEWS_DB=$(VIEWS_OUT)/mqe.odb VIEWS_SPEF=$(VIEWS_WORK)/mqe.spef \
	  VIEWS_SDC=$(VIEWS_WORK)/model_func.sdc VIEWS_LIBERTY=$@ VIEWS_HOOK=$(VIEWS_LIBERTY_HOOK) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(VIEWS_THREADS) flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1

# comparison of each Liberty view with the layout at the same corner, both timed alike
$(VIEWS_WORK)/compare_func.sdc: $(VIEWS_WORK)/func.reference $(wildcard constraints/*.sdc) \
		scripts/write_views_sdc.py $(VIEWS_OUT)/mqe.v
	$(call write_views_sdc,func,--leave-out set_driving_cell --leave-out set_input_delay --leave-out set_output_delay \
	  --note "Driving cells and port delays are left out: the comparison of the views sets its own.")

$(VIEWS_WORK)/mqe_view.v: $(VIEWS_OUT)/mqe.v scripts/compare_views.py
	python3 scripts/compare_views.py wrapper --netlist $< -o $@

$(VIEWS_WORK)/layout_%.tsv: $(VIEWS_OUT)/mqe.v $(VIEWS_WORK)/mqe.spef $(VIEWS_WORK)/compare_func.sdc flow/views_timing.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$(call views_upper,$*) VIEWS_MODEL= VIEWS_NETLIST=$(VIEWS_OUT)/mqe.v \
	  VIEWS_SPEF=$(VIEWS_WORK)/mqe.spef VIEWS_SDC=$(VIEWS_WORK)/compare_func.sdc VIEWS_SLEW=$(VIEWS_SLEW) \
	  VIEWS_PORTS="$(VIEWS_PORTS)" VIEWS_TIMING=$@ \
	  $(VIEWS_TIMER) -exit -no_splash -threads $(VIEWS_THREADS) flow/views_timing.tcl > $(VIEWS_WORK)/layout_$*.log 2>&1

define time_view
	$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_MODEL=$(1) VIEWS_LEF=$(VIEWS_OUT)/mqe.lef \
	  VIEWS_NETLIST=$(VIEWS_WORK)/mqe_view.v VIEWS_SDC=$(VIEWS_WORK)/compare_func.sdc VIEWS_SLEW=$(VIEWS_SLEW) \
	  VIEWS_PORTS="$(VIEWS_PORTS)" VIEWS_TIMING=$(3) \
	  $(VIEWS_TIMER) -exit -no_splash -threads $(VIEWS_THREADS) flow/views_timing.tcl > $(basename $(3)).log 2>&1
endef

$(VIEWS_WORK)/view_%.tsv: $(VIEWS_OUT)/mqe_%.lib $(VIEWS_OUT)/mqe.lef $(VIEWS_WORK)/mqe_view.v \
		$(VIEWS_WORK)/compare_func.sdc flow/views_timing.tcl
	$(call time_view,$<,$(call views_upper,$*),$@)

views-compare: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/layout_$(corner).tsv $(VIEWS_WORK)/view_$(corner).tsv)
	python3 scripts/compare_views.py compare --bound $(VIEWS_BOUND) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner \
	    $(call views_upper,$(corner)),$(VIEWS_WORK)/layout_$(corner).tsv,$(VIEWS_WORK)/view_$(corner).tsv) \
	  > $(VIEWS_WORK)/compare.txt; status=$$?; sed -n '/^largest/,$$p' $(VIEWS_WORK)/compare.txt; exit $$status

# bad input: the fast view with the slow view's clock to output, the fault of a view written with both
# corners loaded; every output figure must fail
VIEWS_BAD = $(VIEWS_WORK)/bad
views-compare-bad: $(VIEWS_OUT)/mqe_ff.lib $(VIEWS_OUT)/mqe_ss.lib $(VIEWS_WORK)/layout_ff.tsv $(VIEWS_WORK)/mqe_view.v \
		$(VIEWS_WORK)/compare_func.sdc
	mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_bad/slow_clock_to_output.py --fast $(VIEWS_OUT)/mqe_ff.lib --slow $(VIEWS_OUT)/mqe_ss.lib \
	  -o $(VIEWS_BAD)/mqe_ff.lib
	$(call time_view,$(VIEWS_BAD)/mqe_ff.lib,FF,$(VIEWS_BAD)/view_ff.tsv)
	! python3 scripts/compare_views.py compare --bound $(VIEWS_BOUND) \
	  --corner FF,$(VIEWS_WORK)/layout_ff.tsv,$(VIEWS_BAD)/view_ff.tsv > $(VIEWS_BAD)/compare.txt
	grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD)/compare.txt | sed -n '1,3p;$$p'
	outputs=$$(grep -c '^FF .* output' $(VIEWS_BAD)/compare.txt); \
	failed=$$(grep -c '^FAIL FF .* output' $(VIEWS_BAD)/compare.txt); \
	echo "$$failed of $$outputs output figures failed"; test $$outputs -gt 0 -a $$failed -eq $$outputs
