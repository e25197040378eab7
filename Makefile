FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_BUILD = build/flow
STAMPS = build/stamps
LANES ?= 3

RTL_FILES = $(sort $(wildcard rtl/mqe_pkg.sv)) $(filter-out rtl/mqe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/mqe_flow.sdc
LAYOUT_INPUTS = $(filter-out flow/place_checks.tcl flow/picture.tcl flow/write_def.tcl,$(sort $(wildcard flow/*.tcl flow/*.mk constraints/*.sdc))) flow/config.mk

include tools/tools.mk
include tools/checks.mk

.PHONY: all synth floorplan place cts grt route final picture clean FORCE
.PHONY: ci ci-function ci-mutants ci-early flow-checks flow-checks-bad floorplan-check floorplan-check-bad
.PHONY: script-checks model-test cases

all: place

synth: $(FLOW_RESULTS)/1_synth.odb

# content stamps: a stamp is rewritten only when the content of its inputs changes, so a stage is redone for
# an edit and never for a touched date
$(STAMPS)/synth.sha: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk; echo "LANES=$(LANES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# a changed layout script or constraint redoes the layout from the floorplan on
$(STAMPS)/layout.sha: FORCE
	@mkdir -p $(STAMPS)
	@cat $(LAYOUT_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; \
	else mv $@.new $@; rm -f $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/route.guide; fi

floorplan: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/layout.sha
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/layout.sha
	$(ORFS) place

cts: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/layout.sha
	$(ORFS) cts

grt: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/layout.sha
	$(ORFS) grt

route: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/layout.sha
	$(ORFS) route

final: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/layout.sha
	$(ORFS) finish

picture:
	LAYOUT_DB=$(FLOW_RESULTS)/$(or $(STAGE),3_place).odb LAYOUT_DEF=$(FLOW_BUILD)/picture/layout.def \
	$(write_def)
	LAYOUT_DEF=$(FLOW_BUILD)/picture/layout.def PICTURE=$(FLOW_BUILD)/picture/layout.png FLOW_HOME=$(FLOW_HOME) \
	$(draw_layout)

# placed layout as DEF, for the sign-off command and the floorplan check
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(write_def)

# own checks of the placed design
flow-checks: place
	mkdir -p build/checks
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
	$(layout_check) > build/checks/flow.log 2>&1 || true
	python3 scripts/check_flow_log.py build/checks/flow.log

floorplan-check: $(FLOW_RESULTS)/3_place.def
	openroad -python -exit scripts/check_floorplan.py --def $< --config flow/config.mk

# each own check must fail on its bad input
flow-checks-bad: place
	mkdir -p build/checks
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=tests/cases/flow_bad/mqe_bad.sdc \
	$(layout_check) > build/checks/flow_bad.log 2>&1 || true
	! python3 scripts/check_flow_log.py build/checks/flow_bad.log > build/checks/flow_bad.txt
	grep -q "constraint matches nothing" build/checks/flow_bad.txt

floorplan-check-bad:
	mkdir -p build/checks
	status=0; openroad -python -exit scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --config tests/cases/floorplan_bad/config.mk > build/checks/floorplan_bad.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)|passed' build/checks/floorplan_bad.log; \
	test $$status -eq 1 && ! grep -q '^PASS' build/checks/floorplan_bad.log

model-test:
	python3 model/test_mqe_model.py

cases:
	python3 model/mqe_cases.py

script-checks: floorplan-check-bad model-test trace-compare-bad xcheck-bad

# continuous integration
ci: ci-function script-checks xcheck place flow-checks flow-checks-bad floorplan-check ci-early scan-check \
	scan-check-bad equiv-check

ci-function:
	signoff run signoff/mqe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

ci-mutants:
	signoff run signoff/mqe.toml --only mutants --out build/signoff/ci-mutants

ci-early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/mqe.toml --early $< --out build/signoff/ci-early

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports \
	       $(FLOW_BUILD)/objects $(FLOW_BUILD)/picture $(STAMPS) build/checks

FORCE:
