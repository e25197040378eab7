TRACES ?= build/traces
TRACE_CASE = tests/cases/workload.hex
TRACE_BASE_SOURCE ?= .
TRACE_BASE_NETLIST = $(CHECKS)/netlist/6_final.v
TRACE_ECO_SOURCE ?= build/eco/source
TRACE_ECO_RESULTS ?= $(ECO_RESULTS)
TRACE_ECO_NETLIST = $(TRACES)/eco/6_final.v

# rtl, sram and tb of a revision's source folder, the package first
trace_rtl = $(1)/rtl/mqe_pkg.sv $(filter-out %/mqe_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
trace_bench = $(addprefix $(1)/,$(SRAM_MODELS) $(TRACE_BENCH))

.PHONY: traces traces-inputs

# simulator run with its exit status and wall time: name, sources
define trace_run
	start=$$(date +%s.%N); status=0; \
	$(SIMULATE) $(TRACE_RUN) $(2) -v $(CELL_MODELS) > $(TRACES)/$(1).log 2>&1 || status=$$?; \
	echo "$$status $$(date +%s.%N) $$start" | awk '{printf "%s %.1f\n", $$1, $$2 - $$3}' > $(TRACES)/$(1).run; \
	echo "$(1): exit $$status, $$(cut -d' ' -f2 $(TRACES)/$(1).run) s"
endef

traces-inputs:
	@status=0; \
	for path in $(TRACE_CASE) $(FLOW_RESULTS)/6_final.odb $(TRACE_ECO_RESULTS)/6_final.odb \
	    $(foreach source,$(TRACE_BASE_SOURCE) $(TRACE_ECO_SOURCE),\
	      $(source)/rtl/mqe.sv $(call trace_bench,$(source))); do \
	  test -f $$path || { echo "traces: FAIL, $$path is missing"; status=1; }; \
	done; exit $$status

# port traces of both revisions, RTL and final netlist, and their comparisons
traces: traces-inputs $(CELL_MODELS) $(TRACE_BASE_NETLIST)
	mkdir -p $(dir $(TRACE_ECO_NETLIST))
	rm -f $(TRACES)/*.log $(TRACES)/*.run $(TRACES)/early_end.txt $(TRACES)/traces.rst $(TRACE_ECO_NETLIST)
	LAYOUT_DB=$(TRACE_ECO_RESULTS)/6_final.odb NETLIST=$(TRACE_ECO_NETLIST) $(LAYOUT_TOOL) -exit -no_splash \
	  -threads $(CHECK_THREADS) scripts/write_netlist.tcl > $(TRACES)/eco/6_final.log 2>&1
	$(call trace_run,base_rtl,$(call trace_rtl,$(TRACE_BASE_SOURCE)) $(call trace_bench,$(TRACE_BASE_SOURCE)))
	$(call trace_run,base_netlist,-nospecify $(TRACE_BASE_NETLIST) $(call trace_bench,$(TRACE_BASE_SOURCE)))
	$(call trace_run,eco_rtl,$(call trace_rtl,$(TRACE_ECO_SOURCE)) $(call trace_bench,$(TRACE_ECO_SOURCE)))
	$(call trace_run,eco_netlist,-nospecify $(TRACE_ECO_NETLIST) $(call trace_bench,$(TRACE_ECO_SOURCE)))
	python3 scripts/check_early_end.py $(TRACE_CASE) > $(TRACES)/early_end.txt || true
	if [ -f $(TRACE_BASE_SOURCE)/revision ]; then revision=$$(cat $(TRACE_BASE_SOURCE)/revision); \
	elif [ "$(TRACE_BASE_SOURCE)" = . ]; then revision=$$(git rev-parse --short HEAD); \
	  test -z "$$(git status --porcelain -- rtl sram tb)" || revision="$$revision with local changes"; \
	else revision="no revision recorded"; fi; \
	python3 scripts/trace_table.py --folder $(TRACES) --case $(TRACE_CASE) --base-revision "$$revision" \
	  --base-source $(TRACE_BASE_SOURCE) --base-results $(FLOW_RESULTS) \
	  --eco-source $(TRACE_ECO_SOURCE) --eco-results $(TRACE_ECO_RESULTS) -o $(TRACES)/traces.rst
