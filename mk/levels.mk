# the eight-lane derivative: layouts as DEF, early sign-off and the sign-off runs of both levels
BLOCK_REPORTS = $(BLOCK_FLOW)/reports/asap7/mqe_chain_walker/base
TOP8_REPORTS = $(TOP8_FLOW)/reports/asap7/mqe8/base
LEVELS_SIGNOFF_ARGS ?=

.PHONY: block-views mqe8-layouts ci-levels-early signoff-levels

block-views: $(BLOCK_VIEWS_FILES)

$(BLOCK_RESULTS)/3_place.def: $(BLOCK_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(write_def)

$(TOP8_RESULTS)/3_place.def: $(TOP8_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(write_def)

# both levels to GDS, the block first since the top reads its views
mqe8-layouts:
	$(MAKE) block-final
	$(MAKE) block-views
	$(MAKE) top8-final

# early sign-off of both levels on their placed layouts
ci-levels-early: $(BLOCK_RESULTS)/3_place.def $(TOP8_RESULTS)/3_place.def
	signoff run signoff/mqe_chain_walker.toml --early $(BLOCK_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/mqe_chain_walker-early
	signoff run signoff/mqe8.toml --early $(TOP8_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/mqe8-early

# the block's Liberty views against its own layout, both timed alike at each corner (as views-compare does)
BLOCK_COMPARE = $(BLOCK_VIEWS)/compare
BLOCK_VIEWS_PORTS = write_valid write_address[0] write_data[0] write_data[255] started_valid landed_valid \
	landed_failed handoff_valid handoff_element[79] handoff_id[0] handoff_ready read_valid read_ready \
	read_address[4] read_address[63] read_length[0] read_context[2] out_valid out_entry[0] out_entry[165] out_pop \
	reset_n
define block_view_timing
	MQE_GRADE=standard PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_TOP=mqe_chain_walker VIEWS_CORNER=$(1) VIEWS_MODEL=$(2) \
	  VIEWS_LEF=$(BLOCK_VIEWS)/mqe_chain_walker.lef VIEWS_NETLIST=$(3) VIEWS_SPEF=$(BLOCK_VIEWS)/mqe_chain_walker.spef \
	  VIEWS_SDC=$(BLOCK_COMPARE)/compare.sdc VIEWS_SLEW=$(VIEWS_SLEW) VIEWS_PORTS="$(BLOCK_VIEWS_PORTS)" VIEWS_TIMING=$(4) \
	  $(VIEWS_TIMER) -exit -no_splash -threads $(BLOCK_THREADS) flow/views_timing.tcl > $(basename $(4)).log 2>&1
endef

.PHONY: block-views-compare block-views-compare-bad

$(BLOCK_COMPARE)/compare.sdc: constraints/mqe_chain_walker_model.sdc
	mkdir -p $(BLOCK_COMPARE)
	printf 'set ::clock_tree_built 1\nsource %s/constraints/mqe_chain_walker_model.sdc\n' $(CURDIR) > $@

$(BLOCK_COMPARE)/mqe_chain_walker_view.v: $(BLOCK_VIEWS)/mqe_chain_walker.lef scripts/compare_views.py
	python3 scripts/compare_views.py wrapper --netlist $(BLOCK_VIEWS)/mqe_chain_walker.v --top mqe_chain_walker -o $@

block-views-compare: $(BLOCK_VIEWS_FILES) $(BLOCK_COMPARE)/compare.sdc $(BLOCK_COMPARE)/mqe_chain_walker_view.v
	for corner in ss tt ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  $(call block_view_timing,$$upper,,$(BLOCK_VIEWS)/mqe_chain_walker.v,$(BLOCK_COMPARE)/layout_$$corner.tsv) || exit 1; \
	  $(call block_view_timing,$$upper,$(BLOCK_VIEWS)/mqe_chain_walker_$$corner.lib,$(BLOCK_COMPARE)/mqe_chain_walker_view.v,$(BLOCK_COMPARE)/view_$$corner.tsv) || exit 1; \
	done
	python3 scripts/compare_views.py compare --bound $(VIEWS_BOUND) \
	  $(foreach corner,ss tt ff,--corner $(call views_upper,$(corner)),$(BLOCK_COMPARE)/layout_$(corner).tsv,$(BLOCK_COMPARE)/view_$(corner).tsv) \
	  > $(BLOCK_COMPARE)/compare.txt; status=$$?; sed -n '/^largest/,$$p' $(BLOCK_COMPARE)/compare.txt; exit $$status

# bad input: the fast view with the slow view's clock to output; every output figure must fail
block-views-compare-bad: block-views-compare
	mkdir -p $(BLOCK_COMPARE)/bad
	python3 tests/cases/views_bad/slow_clock_to_output.py --fast $(BLOCK_VIEWS)/mqe_chain_walker_ff.lib \
	  --slow $(BLOCK_VIEWS)/mqe_chain_walker_ss.lib -o $(BLOCK_COMPARE)/bad/mqe_chain_walker_ff.lib
	$(call block_view_timing,FF,$(BLOCK_COMPARE)/bad/mqe_chain_walker_ff.lib,$(BLOCK_COMPARE)/mqe_chain_walker_view.v,$(BLOCK_COMPARE)/bad/view_ff.tsv)
	! python3 scripts/compare_views.py compare --bound $(VIEWS_BOUND) \
	  --corner FF,$(BLOCK_COMPARE)/layout_ff.tsv,$(BLOCK_COMPARE)/bad/view_ff.tsv > $(BLOCK_COMPARE)/bad/compare.txt
	outputs=$$(grep -c '^FF .* output' $(BLOCK_COMPARE)/bad/compare.txt); \
	failed=$$(grep -c '^FAIL FF .* output' $(BLOCK_COMPARE)/bad/compare.txt); \
	echo "$$failed of $$outputs output figures failed"; test $$outputs -gt 0 -a $$failed -eq $$outputs

# the derivative's top as routed, cells coloured by unit (the walkers by lane group) and the blocks and macros
# outlined, drawn by KLayout from the final DEF; runs/layout_mqe8.png is this picture
TOP8_PICTURE = $(TOP8_BUILD)/picture/layout.png
.PHONY: mqe8-picture
mqe8-picture: $(BLOCK_VIEWS)/mqe_chain_walker.lef
	mkdir -p $(dir $(TOP8_PICTURE))
	python3 flow/picture.py --def $(TOP8_RESULTS)/6_final.def --lef $(PICTURE_LEFS) $(BLOCK_VIEWS)/mqe_chain_walker.lef \
	  --lane-groups 0-2 3-5 6-7 -o $(TOP8_PICTURE)
