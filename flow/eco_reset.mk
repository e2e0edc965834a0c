# Release 1.3: hresetn's assertion taken into hclk by a synchronizer, as a
# functional ECO on the routed top of each grade. The change lives in
# eco_reset/*.patch, applied to a copy of the sources that the grade's top
# was built from (RESET_BASE), and the ECO starts from that top's final
# database (RESET_START). The grade's tile is unchanged.
#   909 ps: release 1.1's sources and ECO'd top (the defaults below)
#   800 ps: the grade's sources and top, through flow/g125.mk

RESET_PATCHES = $(sort $(wildcard eco_reset/*.patch))
RESET_BASE ?= $(ECO_SRC)
RESET_START ?= $(TOP_ECO)
RESET_CONFIG ?= signoff/top_reset.toml
RESET_SRC = $(BUILD)/reset_src
TOP_RESET = $(BUILD)/top_reset
RESET_TOP_RTL = $(patsubst $(RTL)/%,$(RESET_SRC)/rtl/%,$(TOP_RTL))

.PHONY: reset-sources synth-top-reset patch-top-reset eco-top-reset gds-top-reset handoff-top-reset \
  check-reset-assertion check-reset-assertion-fails

# The patched copy
reset-sources: $(RESET_SRC)/applied
$(eval $(call hashed,$(RESET_SRC).hash,$(RESET_BASE).hash $(RESET_PATCHES),$(RESET_BASE)))
$(RESET_SRC)/applied: $(RESET_SRC).hash $(RESET_BASE)/applied
	@echo "reset ECO sources: $(notdir $(RESET_PATCHES)) on $(RESET_BASE)"
	@rm -rf $(RESET_SRC) && cp -a $(RESET_BASE) $(RESET_SRC) && rm -f $(RESET_SRC)/applied
	@for patch in $(RESET_PATCHES); do \
	  patch -p1 -s -N -d $(RESET_SRC) < $$patch || { echo "reset ECO: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
$(RESET_TOP_RTL): $(RESET_SRC)/applied

# The changed top synthesized as the grade's was, on the grade's tile views.
# Sign-off's equivalence reads it, and the patch takes the synchronizer's
# register names from it.
synth-top-reset: $(TOP_RESET)/synth.v
$(eval $(call hashed,$(TOP_RESET)/synth.hash,$(RESET_SRC)/applied $(RESET_TOP_RTL) tools/synth.tcl constraints/top_func.sdc $(TILE)/views/rzfp_tile_SS.lib,$(SYNTH_SETTINGS) $(CORE_PERIOD)))
$(TOP_RESET)/synth.v: $(TOP_RESET)/synth.hash
	@echo "synthesis: top, reset ECO"
	@$(call synthesize,$(TOP_RESET),rzfp_top,constraints/top_func.sdc,$(RESET_TOP_RTL),$(SLOW_LIBS) $(TILE)/views/rzfp_tile_SS.lib,$(KIT_LEFS) $(TILE)/views/rzfp_tile.lef,rzfp_tile,,$(TOP_RESET)/synth.log)

# The patch on the grade's final top
patch-top-reset: $(TOP_RESET)/patch.odb
$(eval $(call hashed,$(TOP_RESET)/patch.hash,$(RESET_START)/final.odb $(TOP_RESET)/synth.v $(HANDOFF_VIEWS) $(TOP_FLOW) $(ROUTE_FLOW) flow/top/eco_reset_patch.tcl,$(LAYOUT_SETTINGS)))
$(TOP_RESET)/patch.odb: $(TOP_RESET)/patch.hash
	@echo "reset ECO: patch of the routed top"
	@ECO_START=$(RESET_START) ECO_BUILD=$(TOP_RESET) TILE_VIEWS=$(HANDOFF) \
	  $(call layout,flow/top/eco_reset_patch.tcl,$(TOP_RESET)/patch.log)
	@grep '^eco:' $(TOP_RESET)/patch.log

# Sign-off's extraction of the patched top, then the timing round
RESET_SIGNOFF_VARS = -D build=$(TOP_RESET) -D start=$(RESET_START) -D tile=$(TILE) -D tile_views=$(HANDOFF)
RESET_PATCH_RC = $(TOP_RESET)/patch_rc/parasitics/FF.spef
$(eval $(call hashed,$(TOP_RESET)/patch_rc.hash,$(TOP_RESET)/patch.odb,$(RESET_CONFIG)))
$(RESET_PATCH_RC): $(TOP_RESET)/patch_rc.hash
	@echo "sign-off parasitics: patched top, reset ECO"
	@signoff run $(RESET_CONFIG) --only parasitics $(RESET_SIGNOFF_VARS) -D stage=patch --out $(TOP_RESET)/patch_rc -j $(THREADS) \
	  > $(TOP_RESET)/patch_rc.log 2>&1 || { tail -20 $(TOP_RESET)/patch_rc.log; exit 1; }
	@test -s $@

eco-top-reset: $(TOP_RESET)/final.odb
$(eval $(call hashed,$(TOP_RESET)/final.hash,$(TOP_RESET)/patch.odb $(RESET_PATCH_RC) $(HANDOFF_VIEWS) $(TOP_FLOW) $(ROUTE_FLOW) flow/top/eco_final.tcl,$(LAYOUT_SETTINGS)))
$(TOP_RESET)/final.odb: $(TOP_RESET)/final.hash
	@echo "reset ECO: timing round of the patched top"
	@ECO_BUILD=$(TOP_RESET) TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/eco_final.tcl,$(TOP_RESET)/eco.log)
	@grep '^eco:' $(TOP_RESET)/eco.log
	@cat $(TOP_RESET)/reports/final.figures

# The grade's levels after the ECO as one build folder, read by the views,
# the project's own checks and the package by the usual paths
RESET_VIEW = $(BUILD)/reset_view
$(RESET_VIEW)/.links:
	@mkdir -p $(RESET_VIEW)/signoff
	@ln -sfn ../tile $(RESET_VIEW)/tile
	@ln -sfn ../top_reset $(RESET_VIEW)/top
	@ln -sfn ../../signoff/tile_full $(RESET_VIEW)/signoff/tile_full
	@ln -sfn ../../signoff/top_reset_full $(RESET_VIEW)/signoff/top_full
	@touch $@

gds-top-reset: $(TOP_RESET)/final.gds
$(eval $(call hashed,$(TOP_RESET)/gds.hash,$(TOP_RESET)/final.odb $(TILE)/final.gds scripts/stream_gds.py,$(CELL_GDS)))
$(TOP_RESET)/final.gds: $(TOP_RESET)/gds.hash
	@echo "gds: top, reset ECO"
	@$(call stream,$(TOP_RESET),rzfp_top,$(KIT_LEFS) $(HANDOFF)/rzfp_tile.lef,$(TILE)/final.gds)

TOP_RESET_HANDOFF = $(TOP_RESET)/handoff
handoff-top-reset: $(TOP_RESET_HANDOFF)/views.done
$(eval $(call hashed,$(TOP_RESET_HANDOFF)/views.hash,$(TOP_RESET)/final.odb $(TOP_RESET)/final.gds $(HANDOFF_VIEWS) $(TOP_FLOW) constraints/top_shift.sdc flow/top/handoff.tcl,$(LAYOUT_SETTINGS)))
$(TOP_RESET_HANDOFF)/views.done: $(TOP_RESET_HANDOFF)/views.hash $(RESET_VIEW)/.links
	@echo "hand-off views: top, reset ECO"
	@mkdir -p $(TOP_RESET_HANDOFF)
	@BUILD=$(RESET_VIEW) TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/handoff.tcl,$(TOP_RESET_HANDOFF)/views.log)
	@for corner in SS TT FF; do \
	  BUILD=$(RESET_VIEW) CORNER=$$corner TILE_VIEWS=$(HANDOFF) $(call layout,flow/top/handoff.tcl,$(TOP_RESET_HANDOFF)/views_$$corner.log); \
	done
	@cp $(TOP_RESET)/final.spef $(TOP_RESET)/final.gds $(TOP_RESET_HANDOFF)/
	@cp constraints/top_func.sdc constraints/top_shift.sdc $(TOP_RESET_HANDOFF)/
	@touch $@

TOP_RESET_FINAL_RC = $(TOP_RESET)/final_rc/parasitics/FF.spef
$(eval $(call hashed,$(TOP_RESET)/final_rc.hash,$(TOP_RESET)/final.odb,$(RESET_CONFIG)))
$(TOP_RESET_FINAL_RC): $(TOP_RESET)/final_rc.hash
	@echo "sign-off parasitics: final top, reset ECO"
	@signoff run $(RESET_CONFIG) --only parasitics $(RESET_SIGNOFF_VARS) --out $(TOP_RESET)/final_rc -j $(THREADS) \
	  > $(TOP_RESET)/final_rc.log 2>&1 || { tail -20 $(TOP_RESET)/final_rc.log; exit 1; }
	@test -s $@

# hresetn's fall may reach no register but the one that takes it into hclk,
# proved on the changed RTL. The same proof must fail on the sources before
# the change, and on the changed RTL with that register stuck at 0 in the
# OR, a mutant that sign-off's bench does not catch.
RESET_CHECK = $(BUILD)/checks/reset_assertion
check-reset-assertion: $(RESET_SRC)/applied
	@python3 scripts/check_reset_assertion.py --rtl $(RESET_SRC)/rtl --icg-model tb/models/ICGx1_ASAP7_75t_R.sv \
	  --out $(RESET_CHECK)/changed
check-reset-assertion-fails: $(RESET_BASE)/applied $(RESET_SRC)/applied
	@mkdir -p $(RESET_CHECK)
	@$(call must_fail,check_reset_assertion,python3 scripts/check_reset_assertion.py --rtl $(RESET_BASE)/rtl \
	  --icg-model tb/models/ICGx1_ASAP7_75t_R.sv --out $(RESET_CHECK)/before,$(RESET_CHECK)/before.log,^differs: u_sync.launch_k.d)
	@rm -rf $(RESET_CHECK)/stuck_rtl && cp -a $(RESET_SRC)/rtl $(RESET_CHECK)/stuck_rtl
	@sed -i -f tests/cases/reset_assertion/seen_stuck_low.sed $(RESET_CHECK)/stuck_rtl/top/rzfp_top.sv
	@! cmp -s $(RESET_SRC)/rtl/top/rzfp_top.sv $(RESET_CHECK)/stuck_rtl/top/rzfp_top.sv || { echo "no OR found to break"; exit 1; }
	@$(call must_fail,check_reset_assertion,python3 scripts/check_reset_assertion.py --rtl $(RESET_CHECK)/stuck_rtl \
	  --icg-model tb/models/ICGx1_ASAP7_75t_R.sv --out $(RESET_CHECK)/stuck,$(RESET_CHECK)/stuck.log,^differs: u_sync.launch_k.d)

# The project's own checks on the grade's final levels
.PHONY: checks-reset flat-timing-signoff-reset clock-figures-reset check-routed-reset equivalence-final-reset signoff-reset
RESET_LEVELS = $(TILE)/final.odb $(TOP_RESET)/final.odb $(RESET_VIEW)/.links
checks-reset: $(RESET_LEVELS)
	@mkdir -p $(RESET_VIEW)/checks
	@status=0; \
	BUILD=$(RESET_VIEW) tools/check_unknowns.sh tile $(TILE)/final.v || status=1; \
	BUILD=$(RESET_VIEW) tools/check_unknowns.sh top $(TOP_RESET)/final.v $(TILE)/final.v || status=1; \
	BUILD=$(RESET_VIEW) tools/check_scan.sh tile $(TILE)/final.v || status=1; \
	BUILD=$(RESET_VIEW) tools/check_scan.sh top $(TOP_RESET)/final.v $(TILE)/final.v || status=1; \
	BUILD=$(RESET_VIEW) TILE_STAGE=final TOP_STAGE=final tools/flat_timing.sh || status=1; \
	( $(call check_shares,tile,$(TILE)/final.def,$(RESET_VIEW)/checks/shares_tile.log) ) || status=1; \
	( $(call check_shares,top,$(TOP_RESET)/final.def,$(RESET_VIEW)/checks/shares_top.log) ) || status=1; \
	exit $$status

flat-timing-signoff-reset: $(RESET_LEVELS) $(TILE_FINAL_RC) $(TOP_RESET_FINAL_RC)
	@BUILD=$(RESET_VIEW) PARASITICS=signoff tools/flat_timing.sh

clock-figures-reset: $(RESET_LEVELS)
	@$(MAKE) --no-print-directory BUILD=$(RESET_VIEW) clock-figures-run

check-routed-reset: $(RESET_LEVELS)
	@mkdir -p $(RESET_VIEW)/checks
	@status=0; \
	( export BUILD=$(RESET_VIEW); $(call check_routed,tile,$(RESET_VIEW)/checks/routed_tile.log) ) || status=1; \
	( export BUILD=$(RESET_VIEW); $(call check_routed,top,$(RESET_VIEW)/checks/routed_top.log) ) || status=1; \
	exit $$status

equivalence-final-reset: $(TOP_RESET)/final.odb
	@$(call equivalence,$(TOP_RESET),final,rzfp_top,clk hclk,rzfp_tile,$(SLOW_LIBS),$(RESET_TOP_RTL))

# Whole sign-off of one grade after the ECO: its tile and top rebuilt to GDS
# with the ECO, the sign-off command on the tile and on the changed top, one
# run at a time for memory, then the project's own checks on both final
# levels and the reset proof with its failing case. After the build every
# step runs, even where one before it failed, and any failure fails the
# target. SIGNOFF_FLAGS=--release applies the release bars.
signoff-reset:
	$(MAKE) $(TILE)/final.gds $(HANDOFF)/views.done $(TOP_RESET)/final.gds $(TOP_RESET_HANDOFF)/views.done
	@status=0; \
	signoff run $(TILE_CONFIG) $(TILE_SIGNOFF_VARS) --out $(BUILD)/signoff/tile_full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(RESET_CONFIG) $(RESET_SIGNOFF_VARS) --out $(BUILD)/signoff/top_reset_full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-reset || status=1; \
	$(MAKE) flat-timing-signoff-reset || status=1; \
	$(MAKE) clock-figures-reset || status=1; \
	$(MAKE) check-routed-reset || status=1; \
	$(MAKE) equivalence-final-tile equivalence-final-reset || status=1; \
	$(MAKE) check-reset-assertion check-reset-assertion-fails || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-reset: a step failed"; fi; exit $$status

# Both grades after the ECO, from one command line (the build folder's root
# only). Each ECO's start must be the released layout, byte for byte:
# release 1.1 at 909 ps and release 1.2 at 800 ps (sums of builds with eight
# threads). The tops' abstracts must equal release 1.1's in outline and pins.
# Each of these checks builds every file that it reads, the 800 ps grade's
# through its own variables, so that it runs alone from an empty build folder.
.PHONY: reset-start-check lef-check-reset signoff-grades release-grades release-check-grades release-check-fails-grades
reset-start-check: $(TILE)/final.gds $(TOP_ECO)/final.gds g125-sources
	+@$(call g125,$(G125)/tile/final.gds $(G125)/top/final.gds)
	@cd $(BUILD) && sha256sum --check $(CURDIR)/eco/release-1.1.sha256 $(CURDIR)/eco_reset/release-1.2.sha256

RESET_LEF_PAIRS = $(HANDOFF)/rzfp_tile.lef:$(G125)/tile/handoff/rzfp_tile.lef \
  $(TOP_ECO_HANDOFF)/rzfp_top.lef:$(TOP_RESET_HANDOFF)/rzfp_top.lef \
  $(TOP_ECO_HANDOFF)/rzfp_top.lef:$(G125)/top_reset/handoff/rzfp_top.lef
lef-check-reset: $(HANDOFF)/views.done $(TOP_ECO_HANDOFF)/views.done $(TOP_RESET_HANDOFF)/views.done g125-sources
	+@$(MAKE) --no-print-directory gds-g125-reset
	@$(MAKE) --no-print-directory lef-check-g125 LEF_PAIRS="$(RESET_LEF_PAIRS)"

# Both grades are built side by side, each on its own threads, since their
# layouts share no stage; the sign-off runs then follow one at a time.
.PHONY: gds-reset
gds-reset: $(TILE)/final.gds $(HANDOFF)/views.done $(TOP_RESET)/final.gds $(TOP_RESET_HANDOFF)/views.done
signoff-grades:
	+@$(MAKE) --no-print-directory eco-sources g125-sources
	+@$(MAKE) --no-print-directory -j 2 gds-reset gds-g125-reset
	+@status=0; \
	$(MAKE) --no-print-directory signoff-reset || status=1; \
	$(MAKE) --no-print-directory signoff-g125-reset || status=1; \
	$(MAKE) --no-print-directory reset-start-check || status=1; \
	$(MAKE) --no-print-directory lef-check-reset || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-grades: a step failed"; fi; exit $$status

# Each grade's package, read back, and the read-back on damaged copies.
# The packages take what make signoff-grades made and nothing else can:
# sign-off's reports, the clock figures, the flat timing summary and sign-off's
# parasitics of the final levels. scripts/release.sh stops on a file that is
# missing and names it, so the release line runs these only after
# signoff-grades has passed (its three makes joined by &&).
release-grades:
	+@$(MAKE) --no-print-directory release && $(MAKE) --no-print-directory release-g125-reset
release-check-grades:
	+@$(MAKE) --no-print-directory release-check && $(MAKE) --no-print-directory release-check-g125-reset
release-check-fails-grades:
	+@$(MAKE) --no-print-directory release-check-fails && $(MAKE) --no-print-directory release-check-fails-g125-reset
