# The 1.25 GHz grade (g125): release 1.1's function built again from its RTL
# at 800 ps, in release 1.1's outlines and with its pins. Its sources are
# release 1.1's patched copy (flow/eco.mk), and every stage is the release
# flow's own make target, run into build/g125 with the grade's variables:
# CORE_PERIOD for the constraints, GRADE for flow/g125/settings.tcl and the
# grade's sign-off configurations.

G125 = $(BUILD)/g125
G125_SRC = $(BUILD)/g125_src
G125_PATCHES = $(sort $(wildcard g125/*.patch))
G125_VARS = BUILD=$(G125) RTL=$(G125_SRC)/rtl GRADE=g125 CORE_PERIOD=800 \
  TILE_CONFIG=signoff/tile_g125.toml TOP_CONFIG=signoff/top_g125.toml
g125 = $(MAKE) --no-print-directory $(G125_VARS) $(1)

# The grade's sources: release 1.1's patched copy with the grade's own
# patches (g125/*.patch) on top
.PHONY: g125-sources
g125-sources: $(G125_SRC)/applied
$(eval $(call hashed,$(G125_SRC).hash,$(ECO_SRC).hash $(G125_PATCHES),))
$(G125_SRC)/applied: $(G125_SRC).hash $(ECO_SRC)/applied
	@echo "g125 sources: $(notdir $(G125_PATCHES))"
	@rm -rf $(G125_SRC) && cp -a $(ECO_SRC) $(G125_SRC) && rm -f $(G125_SRC)/applied
	@for patch in $(G125_PATCHES); do \
	  patch -p1 -s -N -d $(G125_SRC) < $$patch || { echo "g125: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# The unloader's unit bench on the grade's sources, which change it
.PHONY: test-units-g125
test-units-g125: g125-sources
	$(G125_SRC)/tb/top/run_core_units.sh $(abspath $(G125))/core_units unloader

# The bench's runs on the grade's sources under the wrapper that times the
# pivot loop
.PHONY: bench-pivot-loop-g125
bench-pivot-loop-g125: g125-sources
	@DESIGN=designs/top_g125.json BENCH_OUT=$(G125)/bench $(call bench_runs,pivot_loop)

.PHONY: place-g125 early-g125 cts-g125 gds-g125 checks-g125 signoff-g125 record-g125 lef-check-g125 \
  lef-check-g125-fails release-g125 release-check-g125 release-check-fails-g125 release-1.1-check

# Both levels placed, with early sign-off and the floorplan check
place-g125: g125-sources
	+@$(call g125,place-tile place-top)
early-g125: place-g125
	+@$(call g125,early check-floorplan)

# Clock trees, routing, the ECO round, GDS and hand-off views
cts-g125: g125-sources
	+@$(call g125,cts-tile cts-top)
gds-g125: g125-sources
	+@$(call g125,gds-tile handoff gds-top handoff-top)

# The routed gate and the equivalence of both final netlists
checks-g125: gds-g125
	+@$(call g125,check-routed equivalence-final)

# Whole sign-off of the grade: both levels to GDS, the sign-off command at
# each (SIGNOFF_FLAGS=--release for the release bars), the project's own
# checks on the final levels, then release 1.1 built beside it and checked
# against its sums, and the grade's outlines and pins against release 1.1's
signoff-g125: g125-sources
	+@status=0; \
	$(call g125,signoff-levels) || status=1; \
	$(MAKE) --no-print-directory release-1.1-check || status=1; \
	$(MAKE) --no-print-directory lef-check-g125 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-g125: a step failed"; fi; exit $$status

# The grade's figures into runs/signoff.csv, in runs of their own
record-g125: gds-g125
	signoff run signoff/tile_g125.toml --record --out $(G125)/signoff/tile_record -j $(THREADS)
	signoff run signoff/top_g125.toml --record --out $(G125)/signoff/top_record -j $(THREADS)

# The grade's hand-off package in build/g125/release, gathered from its own
# build folder as release 1.1's is from build/eco_view, then read back, and
# the read-back and the standalone SDC's check on damaged copies
G125_PACKAGE = PACKAGE_BUILD=$(G125) PACKAGE_LINKS=
release-g125: g125-sources
	+@$(call g125,release $(G125_PACKAGE))
release-check-g125:
	+@$(call g125,release-check $(G125_PACKAGE))
release-check-fails-g125:
	+@$(call g125,release-check-fails $(G125_PACKAGE))

# Release 1.1 rebuilt beside the grade must still give its GDS, byte for
# byte (sums of builds with eight threads)
release-1.1-check: $(TILE)/final.gds $(TOP_ECO)/final.gds
	@cd $(BUILD) && sha256sum --check $(CURDIR)/eco/release-1.1.sha256

# Outline and pins of each level's abstract against release 1.1's
LEF_PAIRS = $(HANDOFF)/rzfp_tile.lef:$(G125)/tile/handoff/rzfp_tile.lef \
  $(TOP_ECO_HANDOFF)/rzfp_top.lef:$(G125)/top/handoff/rzfp_top.lef
lef-check-g125: $(HANDOFF)/views.done $(TOP_ECO_HANDOFF)/views.done
	@status=0; for pair in $(LEF_PAIRS); do \
	  $(PYTHON_EXE) scripts/compare_lef.py $${pair%%:*} $${pair#*:} || status=1; \
	done; exit $$status

# The comparison must fail on an abstract with one pin moved
MOVED_LEF = $(BUILD)/tests/lef_moved
lef-check-g125-fails: $(HANDOFF)/views.done
	@mkdir -p $(MOVED_LEF)
	@sed -f tests/cases/compare_lef/move_pin.sed $(HANDOFF)/rzfp_tile.lef > $(MOVED_LEF)/rzfp_tile.lef
	@! cmp -s $(HANDOFF)/rzfp_tile.lef $(MOVED_LEF)/rzfp_tile.lef || { echo "no pin found to move"; exit 1; }
	@$(call must_fail,compare_lef,$(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF)/rzfp_tile.lef $(MOVED_LEF)/rzfp_tile.lef,$(MOVED_LEF)/check.log,^FAIL rzfp_tile pin)

# Picture of the grade's routed top from its GDS, kept in doc/
.PHONY: routed-image-g125
routed-image-g125: gds-g125
	$(PYTHON_EXE) scripts/routed_image.py --gds $(G125)/top/final.gds --top rzfp_top --out doc/top_routed_g125.png

# The reset ECO (flow/eco_reset.mk) on the grade's routed top: its sources
# are the grade's, and its start is the grade's final top
G125_RESET = RESET_BASE=$(G125_SRC) RESET_START=$(G125)/top RESET_CONFIG=signoff/top_g125_reset.toml
.PHONY: gds-g125-reset signoff-g125-reset release-g125-reset release-check-g125-reset release-check-fails-g125-reset
gds-g125-reset: g125-sources
	+@$(call g125,$(G125)/top_reset/final.gds $(G125)/top_reset/handoff/views.done $(G125_RESET))
signoff-g125-reset: g125-sources
	+@$(call g125,signoff-reset $(G125_RESET))

# The grade's package after the ECO, from its own build folder
G125_RESET_PACKAGE = PACKAGE_BUILD=$(G125)/reset_view PACKAGE_LINKS=$(G125)/reset_view/.links
release-g125-reset: g125-sources
	+@$(call g125,release $(G125_RESET) $(G125_RESET_PACKAGE))
release-check-g125-reset:
	+@$(call g125,release-check $(G125_RESET) $(G125_RESET_PACKAGE))
release-check-fails-g125-reset:
	+@$(call g125,release-check-fails $(G125_RESET) $(G125_RESET_PACKAGE))
