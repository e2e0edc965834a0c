# Routing, ECO, GDS and hand-off views of both levels, and the whole sign-off.
# The clock tree stages (flow/clock.mk) make cts.odb at each level.

PYTHON_EXE ?= python3
ROUTE_FLOW = flow/common/routing.tcl tools/layout_hooks.tcl
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach f,R L SL SRAM,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
HANDOFF = $(TILE)/handoff
HANDOFF_VIEWS = $(HANDOFF)/rzfp_tile.lef $(foreach c,SS TT FF,$(HANDOFF)/rzfp_tile_$(c).lib)

.PHONY: route-tile eco-tile gds-tile views handoff route-top eco-top gds-top routed-images signoff-1.0

# $(call stream,LEVEL FOLDER,DESIGN,LEFS,BLOCK GDS)
stream = $(PYTHON_EXE) scripts/stream_gds.py --def $(1)/final.def --top $(2) --tech $(KLAYOUT_TECH) \
  --lef $(3) --gds $(CELL_GDS) $(if $(4),--block $(4)) --empty 'fakeram.*' --out $(1)/final.gds.tmp \
  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }; mv $(1)/final.gds.tmp $(1)/final.gds

# Tile
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds
views handoff: $(HANDOFF)/views.done

$(eval $(call hashed,$(TILE)/route.hash,$(TILE)/cts.odb $(TILE_FLOW) $(ROUTE_FLOW) flow/tile/route.tcl,$(LAYOUT_SETTINGS)))
$(TILE)/route.odb: $(TILE)/route.hash
	@echo "routing: tile"
	@$(call layout,flow/tile/route.tcl,$(TILE)/route.log)
	@cat $(TILE)/reports/route.figures

$(eval $(call hashed,$(TILE)/final.hash,$(TILE)/route.odb $(TILE_FLOW) $(ROUTE_FLOW) flow/tile/eco.tcl,$(LAYOUT_SETTINGS)))
$(TILE)/final.odb: $(TILE)/final.hash
	@echo "eco: tile"
	@$(call layout,flow/tile/eco.tcl,$(TILE)/eco.log)
	@grep '^eco:' $(TILE)/eco.log
	@cat $(TILE)/reports/final.figures

$(eval $(call hashed,$(TILE)/gds.hash,$(TILE)/final.odb scripts/stream_gds.py,$(CELL_GDS)))
$(TILE)/final.gds: $(TILE)/gds.hash
	@echo "gds: tile"
	@$(call stream,$(TILE),rzfp_tile,$(KIT_LEFS))

# Views of the routed tile for the top, one corner a session, with its netlist,
# constraints and parasitics. ASAP7 has one set of RC rules, so the three
# corners' SPEF files hold the same extraction.
$(eval $(call hashed,$(HANDOFF)/views.hash,$(TILE)/final.odb $(TILE_FLOW) constraints/tile_shift.sdc flow/tile/handoff.tcl,$(LAYOUT_SETTINGS)))
$(HANDOFF)/views.done: $(HANDOFF)/views.hash
	@echo "hand-off views: tile"
	@mkdir -p $(HANDOFF)
	@$(call layout,flow/tile/handoff.tcl,$(HANDOFF)/views.log)
	@for corner in SS TT FF; do \
	  CORNER=$$corner $(call layout,flow/tile/handoff.tcl,$(HANDOFF)/views_$$corner.log); \
	  cp $(TILE)/final.spef $(HANDOFF)/rzfp_tile_$$corner.spef; \
	done
	@cp constraints/tile_func.sdc constraints/tile_shift.sdc $(HANDOFF)/
	@touch $@
$(HANDOFF_VIEWS): $(HANDOFF)/views.done

# Top, on the routed tile's views
route-top: $(TOP)/route.odb
eco-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

$(eval $(call hashed,$(TOP)/route.hash,$(TOP)/cts.odb $(HANDOFF_VIEWS) $(TOP_FLOW) $(ROUTE_FLOW) flow/top/route.tcl,$(LAYOUT_SETTINGS)))
$(TOP)/route.odb: $(TOP)/route.hash
	@echo "routing: top"
	@TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/route.tcl,$(TOP)/route.log)
	@cat $(TOP)/reports/route.figures

# The sign-off configurations name build/ by default
TILE_SIGNOFF_VARS = -D build=$(TILE)
TOP_SIGNOFF_VARS = -D build=$(TOP) -D tile=$(TILE) -D tile_views=$(HANDOFF)

# Sign-off's own extraction of the routed top, on which its ECO times. The
# flow's extraction read the hold of some spine paths up to 5 ps better.
TOP_RC = $(TOP)/route_rc/parasitics/FF.spef
$(eval $(call hashed,$(TOP)/route_rc.hash,$(TOP)/route.odb,))
$(TOP_RC): $(TOP)/route_rc.hash
	@echo "sign-off parasitics: top"
	@signoff run $(TOP_CONFIG) --only parasitics $(TOP_SIGNOFF_VARS) -D stage=route --out $(TOP)/route_rc -j $(THREADS) \
	  > $(TOP)/route_rc.log 2>&1 || { tail -20 $(TOP)/route_rc.log; exit 1; }
	@test -s $@

$(eval $(call hashed,$(TOP)/final.hash,$(TOP)/route.odb $(TOP_RC) $(HANDOFF_VIEWS) $(TOP_FLOW) $(ROUTE_FLOW) flow/top/eco.tcl,$(LAYOUT_SETTINGS)))
$(TOP)/final.odb: $(TOP)/final.hash
	@echo "eco: top"
	@TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/eco.tcl,$(TOP)/eco.log)
	@grep '^eco:' $(TOP)/eco.log
	@cat $(TOP)/reports/final.figures

# Sign-off's own extraction of each final layout, which the flat timing of
# the hand-off reads. It is the extraction of the levels' whole runs, made
# apart from them, since a whole run keeps its folder only until the next.
TILE_FINAL_RC = $(TILE)/final_rc/parasitics/FF.spef
TOP_FINAL_RC = $(TOP)/final_rc/parasitics/FF.spef
$(eval $(call hashed,$(TILE)/final_rc.hash,$(TILE)/final.odb,))
$(TILE_FINAL_RC): $(TILE)/final_rc.hash
	@echo "sign-off parasitics: final tile"
	@signoff run $(TILE_CONFIG) --only parasitics $(TILE_SIGNOFF_VARS) --out $(TILE)/final_rc -j $(THREADS) \
	  > $(TILE)/final_rc.log 2>&1 || { tail -20 $(TILE)/final_rc.log; exit 1; }
	@test -s $@
$(eval $(call hashed,$(TOP)/final_rc.hash,$(TOP)/final.odb,))
$(TOP_FINAL_RC): $(TOP)/final_rc.hash
	@echo "sign-off parasitics: final top"
	@signoff run $(TOP_CONFIG) --only parasitics $(TOP_SIGNOFF_VARS) --out $(TOP)/final_rc -j $(THREADS) \
	  > $(TOP)/final_rc.log 2>&1 || { tail -20 $(TOP)/final_rc.log; exit 1; }
	@test -s $@

# Views of the final top for the chip, one corner a session, with its GDS,
# netlist, constraints and parasitics
TOP_HANDOFF = $(TOP)/handoff
.PHONY: handoff-top
handoff-top: $(TOP_HANDOFF)/views.done

$(eval $(call hashed,$(TOP_HANDOFF)/views.hash,$(TOP)/final.odb $(TOP)/final.gds $(HANDOFF_VIEWS) $(TOP_FLOW) constraints/top_shift.sdc flow/top/handoff.tcl,$(LAYOUT_SETTINGS)))
$(TOP_HANDOFF)/views.done: $(TOP_HANDOFF)/views.hash
	@echo "hand-off views: top"
	@mkdir -p $(TOP_HANDOFF)
	@TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/handoff.tcl,$(TOP_HANDOFF)/views.log)
	@for corner in SS TT FF; do \
	  CORNER=$$corner TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/handoff.tcl,$(TOP_HANDOFF)/views_$$corner.log); \
	done
	@cp $(TOP)/final.spef $(TOP)/final.gds $(TOP_HANDOFF)/
	@cp constraints/top_func.sdc constraints/top_shift.sdc $(TOP_HANDOFF)/
	@touch $@

# The top's GDS holds the tile's own
$(eval $(call hashed,$(TOP)/gds.hash,$(TOP)/final.odb $(TILE)/final.gds scripts/stream_gds.py,$(CELL_GDS)))
$(TOP)/final.gds: $(TOP)/gds.hash
	@echo "gds: top"
	@$(call stream,$(TOP),rzfp_top,$(KIT_LEFS) $(HANDOFF)/rzfp_tile.lef,$(TILE)/final.gds)

# Pictures of the routed levels from their GDS, kept in doc/
routed-images: $(TILE)/final.gds $(TOP)/final.gds
	$(PYTHON_EXE) scripts/routed_image.py --gds $(TILE)/final.gds --top rzfp_tile --out doc/tile_routed.png
	$(PYTHON_EXE) scripts/routed_image.py --gds $(TOP)/final.gds --top rzfp_top --out doc/top_routed.png

# Whole sign-off of release 1.0's levels (make signoff-1.0): every level
# rebuilt to GDS, ECOs included,
# then the sign-off command at each level, one run at a time for memory, and
# the project's own checks on the final databases. The tile goes first, since
# the top takes it as a hardened block, and the top's tree is balanced to the
# routed tile's views. After the build every step runs, even where one
# before it failed, and any failure fails the target.
#   SIGNOFF_FLAGS=--release applies the release bars, which compare the
#   figures with runs/signoff.csv. The command refuses --record beside
#   --release, so the figures are recorded in a run of their own.
SIGNOFF_FLAGS ?=
.PHONY: signoff-levels
signoff-1.0: signoff-levels
signoff-levels:
	$(MAKE) $(TILE)/final.gds $(HANDOFF)/views.done $(TOP)/final.gds $(TOP_HANDOFF)/views.done
	@status=0; \
	signoff run $(TILE_CONFIG) $(TILE_SIGNOFF_VARS) --out $(BUILD)/signoff/tile_full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(TOP_CONFIG) $(TOP_SIGNOFF_VARS) --out $(BUILD)/signoff/top_full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) CHECK_STAGE=final checks || status=1; \
	$(MAKE) flat-timing-signoff || status=1; \
	$(MAKE) clock-figures-final || status=1; \
	$(MAKE) check-routed || status=1; \
	$(MAKE) equivalence-final || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed"; fi; exit $$status
