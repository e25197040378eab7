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
