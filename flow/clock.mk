# Clock trees of both levels, and the clock figures after the tree and after
# routing

.PHONY: cts-tile cts-top clock-figures clock-figures-final clock-figures-fails

cts-tile: $(TILE)/cts.odb
cts-top: $(TOP)/cts.odb

$(eval $(call hashed,$(TILE)/cts.hash,$(TILE)/place.odb $(TILE_FLOW) flow/tile/clock.tcl,$(LAYOUT_SETTINGS)))
$(TILE)/cts.odb: $(TILE)/cts.hash
	@echo "clock tree: tile"
	@$(call layout,flow/tile/clock.tcl,$(TILE)/clock.log)
	@cat $(TILE)/reports/cts.figures

# The top is balanced to the clock insertion in the tile's views. Where the
# top goes on to routing these are the routed tile's hand-off views, and
# where make stops at the top's tree they are the placed tile's, so that the
# tile need not be routed first. CLOCK_TILE_VIEWS names another folder.
TREE_GOALS = cts-top clock-figures clock-figures-fails $(TOP)/cts.odb
CLOCK_TILE_VIEWS ?= $(if $(filter-out $(TREE_GOALS),$(MAKECMDGOALS)),$(TILE)/handoff,$(TILE)/views)
CLOCK_VIEW_FILES = $(addprefix $(CLOCK_TILE_VIEWS)/,rzfp_tile.lef rzfp_tile_SS.lib rzfp_tile_TT.lib rzfp_tile_FF.lib)

$(eval $(call hashed,$(TOP)/cts.hash,$(TOP)/place.odb $(CLOCK_VIEW_FILES) $(TOP_FLOW) flow/top/clock.tcl tools/tree_hooks.tcl,$(LAYOUT_SETTINGS)))
$(TOP)/cts.odb: $(TOP)/cts.hash
	@echo "clock tree: top"
	@TILE_VIEWS=$(CLOCK_TILE_VIEWS) $(call layout,flow/top/clock.tcl,$(TOP)/clock.log)
	@cat $(TOP)/reports/cts.figures

# Each level alone and both flat, at the corners where a limit applies. Every
# run is made and the target fails if any of them missed or could not measure.
CLOCK_RUNS = tile:SS tile:FF tile:TT top:SS top:FF top:TT flat:SS flat:FF
# $(call clock_figures,STAGE,TILE VIEWS)
clock_figures = mkdir -p $(BUILD)/clock_figures; status=0; \
  for run in $(CLOCK_RUNS); do \
    level=$${run%:*}; corner=$${run\#*:}; log=$(BUILD)/clock_figures/$(1)_$${level}_$${corner}.log; \
    if ( LEVEL=$$level CORNER=$$corner STAGE=$(1) TILE_VIEWS=$(2) $(call layout,scripts/clock_figures.tcl,$$log) ); \
    then grep -E '^(FIGURE|pass|MISS|clock figures)' $$log; else status=1; fi; \
  done; exit $$status

clock-figures: $(TILE)/cts.odb $(TOP)/cts.odb
	@$(call clock_figures,cts,$(CLOCK_TILE_VIEWS))

clock-figures-final: $(TILE)/final.odb $(TOP)/final.odb
	@$(call clock_figures,final,$(TILE)/handoff)

# The figures must fail on a top whose tap to one tile is delayed on purpose
SKEWED = $(BUILD)/tests/clock_skewed
clock-figures-fails: $(TOP)/cts.odb
	@mkdir -p $(SKEWED)/top
	@ln -sfn $(abspath $(TILE)) $(SKEWED)/tile
	@OUT=$(SKEWED)/top TILE_VIEWS=$(CLOCK_TILE_VIEWS) $(call layout,tests/cases/clock_figures/skew_tap.tcl,$(SKEWED)/skew_tap.log)
	@if ( BUILD=$(SKEWED) LEVEL=top CORNER=SS STAGE=cts TILE_VIEWS=$(abspath $(CLOCK_TILE_VIEWS)) \
	    $(call layout,scripts/clock_figures.tcl,$(SKEWED)/figures.log) ); then \
	  echo "clock figures passed a skewed tap"; exit 1; \
	else grep -E '^(MISS|clock figures)' $(SKEWED)/figures.log; echo "clock figures failed the skewed tap, as they must"; fi
