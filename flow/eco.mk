# Release 1.1: a functional ECO on the released top. The released RTL, bench
# and scripts stay as they are, so that make still rebuilds release 1.0's
# layouts, which are the ECO's start. The change lives in eco/*.patch, which
# is applied to a copy of the sources under the build folder.

ECO_SRC = $(BUILD)/eco_src
TOP_ECO = $(BUILD)/top_eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tools model tests
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-sources synth-top-eco
eco-sources: $(ECO_SRC)/applied
synth-top-eco: $(TOP_ECO)/synth.v

# The patched copy. Its stamp takes every copied file and every patch.
$(eval $(call hashed,$(ECO_SRC).hash,$(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')) $(ECO_PATCHES),))
$(ECO_SRC)/applied: $(ECO_SRC).hash
	@echo "eco sources: $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -a $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
$(ECO_TOP_RTL): $(ECO_SRC)/applied

# The changed top synthesized as the released one was, on the same views
$(eval $(call hashed,$(TOP_ECO)/synth.hash,$(ECO_SRC)/applied $(ECO_TOP_RTL) tools/synth.tcl constraints/top_func.sdc $(TILE)/views/rzfp_tile_SS.lib,$(SYNTH_SETTINGS)))
$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.hash
	@echo "synthesis: top, changed RTL"
	@$(call synthesize,$(TOP_ECO),rzfp_top,constraints/top_func.sdc,$(ECO_TOP_RTL),$(SLOW_LIBS) $(TILE)/views/rzfp_tile_SS.lib,$(KIT_LEFS) $(TILE)/views/rzfp_tile.lef,rzfp_tile,,$(TOP_ECO)/synth.log)

# Registers whose next state changed, proved on both synthesized netlists,
# and their cones as a patch for the routed database
$(eval $(call hashed,$(TOP_ECO)/cones.hash,$(TOP)/synth.v $(TOP_ECO)/synth.v scripts/eco_cones.py tools/eco_changed.sh,$(TOOL_VERSIONS)))
$(TOP_ECO)/cones.tcl: $(TOP_ECO)/cones.hash
	@echo "eco: changed cones"
	@$(call eco_changed,$(TOP)/synth.v,$(TOP_ECO)/synth.v,rzfp_top,$(TOP_ECO)/changed,$(call corner_libs,SS)) > $(TOP_ECO)/changed.log 2>&1 \
	  || { tail -20 $(TOP_ECO)/changed.log; exit 1; }
	@grep '^changed:' $(TOP_ECO)/changed.log
	@python3 scripts/eco_cones.py --old $(TOP)/synth.v --new $(TOP_ECO)/synth.v --top rzfp_top \
	  --differing $(TOP_ECO)/changed/changed.txt --tcl $@.tmp --report $(TOP_ECO)/cones.rpt
	@mv $@.tmp $@

# The patch on release 1.0's final top: new cones in, dead gates out, the new
# cells placed and their nets routed
.PHONY: patch-top-eco eco-top-eco
patch-top-eco: $(TOP_ECO)/patch.odb
$(eval $(call hashed,$(TOP_ECO)/patch.hash,$(TOP)/final.odb $(TOP_ECO)/cones.tcl $(HANDOFF_VIEWS) $(TOP_FLOW) $(ROUTE_FLOW) flow/top/eco_patch.tcl,$(LAYOUT_SETTINGS)))
$(TOP_ECO)/patch.odb: $(TOP_ECO)/patch.hash
	@echo "eco: patch of the routed top"
	@TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/eco_patch.tcl,$(TOP_ECO)/patch.log)
	@grep '^eco:' $(TOP_ECO)/patch.log

# Sign-off's own extraction of the patched top, on which the timing round runs
ECO_PATCH_RC = $(TOP_ECO)/patch_rc/parasitics/FF.spef
ECO_SIGNOFF_VARS = -D build=$(TOP_ECO) -D start=$(TOP) -D tile=$(TILE) -D tile_views=$(HANDOFF)
$(eval $(call hashed,$(TOP_ECO)/patch_rc.hash,$(TOP_ECO)/patch.odb,))
$(ECO_PATCH_RC): $(TOP_ECO)/patch_rc.hash
	@echo "sign-off parasitics: patched top"
	@signoff run signoff/top_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) -D stage=patch --out $(TOP_ECO)/patch_rc -j $(THREADS) \
	  > $(TOP_ECO)/patch_rc.log 2>&1 || { tail -20 $(TOP_ECO)/patch_rc.log; exit 1; }
	@test -s $@

# Timing round, fill and the final database
eco-top-eco: $(TOP_ECO)/final.odb
$(eval $(call hashed,$(TOP_ECO)/final.hash,$(TOP_ECO)/patch.odb $(ECO_PATCH_RC) $(HANDOFF_VIEWS) $(TOP_FLOW) $(ROUTE_FLOW) flow/top/eco_final.tcl,$(LAYOUT_SETTINGS)))
$(TOP_ECO)/final.odb: $(TOP_ECO)/final.hash
	@echo "eco: timing round of the patched top"
	@TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/eco_final.tcl,$(TOP_ECO)/eco.log)
	@grep '^eco:' $(TOP_ECO)/eco.log
	@cat $(TOP_ECO)/reports/final.figures

# The levels of release 1.1 as one build folder: the released tile and the
# ECO's top. The project's own checks, the top's views and the package read
# their levels from here, by the same paths as at release 1.0.
ECO_VIEW = $(BUILD)/eco_view
$(ECO_VIEW)/.links:
	@mkdir -p $(ECO_VIEW)/signoff
	@ln -sfn ../tile $(ECO_VIEW)/tile
	@ln -sfn ../top_eco $(ECO_VIEW)/top
	@ln -sfn ../../signoff/tile_full $(ECO_VIEW)/signoff/tile_full
	@ln -sfn ../../signoff/top_eco_full $(ECO_VIEW)/signoff/top_full
	@touch $@

# GDS of the ECO's top, with the released tile's own
.PHONY: gds-top-eco handoff-top-eco
gds-top-eco: $(TOP_ECO)/final.gds
$(eval $(call hashed,$(TOP_ECO)/gds.hash,$(TOP_ECO)/final.odb $(TILE)/final.gds scripts/stream_gds.py,$(CELL_GDS)))
$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.hash
	@echo "gds: top, ECO"
	@$(call stream,$(TOP_ECO),rzfp_top,$(KIT_LEFS) $(HANDOFF)/rzfp_tile.lef,$(TILE)/final.gds)

# Views of the ECO's top for the chip, one corner a session
TOP_ECO_HANDOFF = $(TOP_ECO)/handoff
handoff-top-eco: $(TOP_ECO_HANDOFF)/views.done
$(eval $(call hashed,$(TOP_ECO_HANDOFF)/views.hash,$(TOP_ECO)/final.odb $(TOP_ECO)/final.gds $(HANDOFF_VIEWS) $(TOP_FLOW) constraints/top_shift.sdc flow/top/handoff.tcl,$(LAYOUT_SETTINGS)))
$(TOP_ECO_HANDOFF)/views.done: $(TOP_ECO_HANDOFF)/views.hash $(ECO_VIEW)/.links
	@echo "hand-off views: top, ECO"
	@mkdir -p $(TOP_ECO_HANDOFF)
	@BUILD=$(ECO_VIEW) TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/handoff.tcl,$(TOP_ECO_HANDOFF)/views.log)
	@for corner in SS TT FF; do \
	  BUILD=$(ECO_VIEW) CORNER=$$corner TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/handoff.tcl,$(TOP_ECO_HANDOFF)/views_$$corner.log); \
	done
	@cp $(TOP_ECO)/final.spef $(TOP_ECO)/final.gds $(TOP_ECO_HANDOFF)/
	@cp constraints/top_func.sdc constraints/top_shift.sdc $(TOP_ECO_HANDOFF)/
	@touch $@

# Sign-off's own extraction of the ECO's final top, for the flat timing of the
# hand-off
TOP_ECO_FINAL_RC = $(TOP_ECO)/final_rc/parasitics/FF.spef
$(eval $(call hashed,$(TOP_ECO)/final_rc.hash,$(TOP_ECO)/final.odb,))
$(TOP_ECO_FINAL_RC): $(TOP_ECO)/final_rc.hash
	@echo "sign-off parasitics: final top, ECO"
	@signoff run signoff/top_eco.toml --only parasitics $(ECO_SIGNOFF_VARS) --out $(TOP_ECO)/final_rc -j $(THREADS) \
	  > $(TOP_ECO)/final_rc.log 2>&1 || { tail -20 $(TOP_ECO)/final_rc.log; exit 1; }
	@test -s $@

# The project's own checks on release 1.1's levels, by the scripts of
# release 1.0 reading the levels from the ECO's build folder
.PHONY: checks-eco flat-timing-signoff-eco clock-figures-eco check-routed-eco equivalence-final-eco
ECO_LEVELS = $(TILE)/final.odb $(TOP_ECO)/final.odb $(ECO_VIEW)/.links
checks-eco: $(ECO_LEVELS)
	@mkdir -p $(ECO_VIEW)/checks
	@status=0; \
	BUILD=$(ECO_VIEW) tools/check_unknowns.sh tile $(TILE)/final.v || status=1; \
	BUILD=$(ECO_VIEW) tools/check_unknowns.sh top $(TOP_ECO)/final.v $(TILE)/final.v || status=1; \
	BUILD=$(ECO_VIEW) tools/check_scan.sh tile $(TILE)/final.v || status=1; \
	BUILD=$(ECO_VIEW) tools/check_scan.sh top $(TOP_ECO)/final.v $(TILE)/final.v || status=1; \
	BUILD=$(ECO_VIEW) TILE_STAGE=final TOP_STAGE=final tools/flat_timing.sh || status=1; \
	( $(call check_shares,tile,$(TILE)/final.def,$(ECO_VIEW)/checks/shares_tile.log) ) || status=1; \
	( $(call check_shares,top,$(TOP_ECO)/final.def,$(ECO_VIEW)/checks/shares_top.log) ) || status=1; \
	exit $$status

flat-timing-signoff-eco: $(ECO_LEVELS) $(TILE_FINAL_RC) $(TOP_ECO_FINAL_RC)
	@BUILD=$(ECO_VIEW) PARASITICS=signoff tools/flat_timing.sh

clock-figures-eco: $(ECO_LEVELS)
	@$(MAKE) --no-print-directory BUILD=$(ECO_VIEW) clock-figures-run

# Reads BUILD as given, with no rule behind the layouts
.PHONY: clock-figures-run
clock-figures-run:
	@$(call clock_figures,final,$(HANDOFF))

check-routed-eco: $(ECO_LEVELS)
	@mkdir -p $(ECO_VIEW)/checks
	@status=0; \
	( export BUILD=$(ECO_VIEW); $(call check_routed,tile,$(ECO_VIEW)/checks/routed_tile.log) ) || status=1; \
	( export BUILD=$(ECO_VIEW); $(call check_routed,top,$(ECO_VIEW)/checks/routed_top.log) ) || status=1; \
	exit $$status

equivalence-final-eco: $(TOP_ECO)/final.odb
	@$(call equivalence,$(TOP_ECO),final,rzfp_top,clk hclk,rzfp_tile,$(SLOW_LIBS),$(ECO_TOP_RTL))

# The start must be release 1.0's layouts, byte for byte (eco/start.sha256)
.PHONY: eco-start-check
eco-start-check: $(TILE)/final.gds $(TOP)/final.gds
	@cd $(BUILD) && sha256sum --check $(CURDIR)/eco/start.sha256

# Whole sign-off of release 1.1: the tile and the ECO's start rebuilt to GDS
# as at release 1.0, the ECO on the start, then the sign-off command on the
# tile and on the ECO's top, one run at a time for memory, and the project's
# own checks on both final levels. After the build every step runs, even
# where one before it failed, and any failure fails the target.
#   SIGNOFF_FLAGS=--release applies the release bars, which compare the
#   figures with runs/signoff.csv.
.PHONY: signoff
signoff:
	$(MAKE) $(TILE)/final.gds $(HANDOFF)/views.done $(TOP)/final.gds $(TOP_ECO)/final.gds $(TOP_ECO_HANDOFF)/views.done
	@status=0; \
	$(MAKE) eco-start-check || status=1; \
	signoff run signoff/tile.toml $(TILE_SIGNOFF_VARS) --out $(BUILD)/signoff/tile_full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/top_eco.toml $(ECO_SIGNOFF_VARS) --out $(BUILD)/signoff/top_eco_full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-eco || status=1; \
	$(MAKE) flat-timing-signoff-eco || status=1; \
	$(MAKE) clock-figures-eco || status=1; \
	$(MAKE) check-routed-eco || status=1; \
	$(MAKE) equivalence-final-tile equivalence-final-eco || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed"; fi; exit $$status

# Picture of release 1.1's routed top from its GDS, kept in doc/
.PHONY: routed-image-top-eco
routed-image-top-eco: $(TOP_ECO)/final.gds
	$(PYTHON_EXE) scripts/routed_image.py --gds $(TOP_ECO)/final.gds --top rzfp_top --out doc/top_routed.png
