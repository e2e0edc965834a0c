# Coreopsis-RZFP: synthesis and layout of the tile and the top

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD THREADS PLATFORM_DIR

include tools/tools.mk

.PHONY: all ci test-model test-units bench synth-tile floorplan-tile place-tile views-tile synth-top floorplan-top place-top \
  early equivalence equivalence-tile equivalence-top equivalence-final equivalence-final-tile equivalence-final-top \
  check-floorplan check-floorplan-fails counts images bumps ir-estimate clean FORCE
all: place-tile place-top

# Every landing: model and unit benches, the sign-off command's function
# checks, both levels to placement with early sign-off, equivalence and the
# floorplan check, then both levels through routing and the ECO, the gate on
# the routed databases and equivalence of the final netlists, then the
# functional ECO of release 1.1 on the routed top and the reset ECO on that,
# with the gate and equivalence of the result
ci: ci-function-top ci-function-tile ci-flow
	@echo "ci: every stage passed"

# Parts of CI that share no outputs, so .ci/run starts them side by side
.PHONY: ci-function-top ci-function-tile ci-flow
ci-function-top: test-model test-units test-units-eco test-units-g125 bench-top bench-pivot-loop \
  check-reset-assertion check-reset-assertion-fails
ci-function-tile: bench-tile
ci-flow: synth-tile place-tile synth-top place-top early equivalence check-floorplan check-floorplan-fails \
  eco-tile handoff eco-top check-routed check-routed-fails equivalence-final \
  eco-top-eco eco-top-reset check-routed-reset equivalence-final-reset \
  early-g125 lef-check-g125-fails

# Reference model and FP32 primitives
test-model:
	python3 model/fp32.py --selftest
	python3 model/test_model.py

# Unit benches of the FP units, the tile cluster and the top's units
test-units:
	tools/unit_fp.sh
	tb/tile/run_cluster.sh
	tb/top/run_core_units.sh
	tb/top/run_bus_side.sh

# The bus side's unit bench again on release 1.1's patched sources
.PHONY: test-units-eco
test-units-eco: eco-sources
	$(ECO_SRC)/tb/top/run_bus_side.sh

# The testbench, its mutants and its coverage through the sign-off command,
# at both levels. The top's runs on the reset ECO's patched sources.
BENCH_CHECKS = lock,design,bench,mutants,coverage
.PHONY: bench-top bench-tile
bench: bench-top bench-tile
bench-top: reset-sources
	signoff run signoff/top_reset.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/top_reset.bench -j $(THREADS)
bench-tile:
	signoff run signoff/tile.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/tile.bench -j $(THREADS)

# The bench's runs again under a wrapper that times the pivot loop, which
# sign-off's bench may not do since the wrapper looks inside the design
.PHONY: bench-pivot-loop
bench-pivot-loop: reset-sources
	@DESIGN=designs/top_reset.json $(call bench_runs,pivot_loop)

# Sources. RTL names the folder of the design's own units (fp, tile, top).
RTL ?= rtl
PACKAGES = $(sort $(wildcard $(RTL)/*/*_pkg.sv))
TILE_UNITS = $(filter-out %_pkg.sv,$(wildcard $(RTL)/common/*.sv $(RTL)/fp/*.sv $(RTL)/tile/*.sv))
TOP_UNITS = $(filter-out %_pkg.sv,$(wildcard $(RTL)/top/*.sv))
TILE_RTL = $(PACKAGES) $(TILE_UNITS)
TOP_RTL = $(PACKAGES) $(TILE_UNITS) $(TOP_UNITS)

# Kit views
NLDM = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
SRAMS = fakeram7_128x64 fakeram_256x64
SLOW_LIBS = $(call corner_libs,SS) $(SRAMS:%=$(NLDM)/%.lib)
KIT_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach f,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
  $(SRAMS:%=$(LEF_DIR)/%.lef)

# Content stamps: STAMP is rewritten only when the content of FILES or the
# WORDS change, so a stage reruns on a real change and not on a date.
define hashed
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TILE = $(BUILD)/tile
TOP = $(BUILD)/top
FLOW_COMMON = flow/common/setup.tcl flow/common/scan.tcl flow/common/report.tcl
# A speed grade's settings and pin plans (GRADE, flow/g125.mk)
GRADE_FLOW = $(if $(GRADE),$(wildcard flow/$(GRADE)/*) flow/common/pins.tcl)
TILE_FLOW = $(FLOW_COMMON) flow/tile/setup.tcl constraints/tile_func.sdc $(GRADE_FLOW)
TOP_FLOW = $(FLOW_COMMON) flow/top/setup.tcl constraints/top_func.sdc $(GRADE_FLOW)
TILE_VIEWS = $(TILE)/views/rzfp_tile.lef $(TILE)/views/rzfp_tile_SS.lib $(TILE)/views/rzfp_tile_TT.lib \
  $(TILE)/views/rzfp_tile_FF.lib

# Tile
synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile: $(TILE)/place.odb $(TILE)/views.done
views-tile: $(TILE)/views.done

$(eval $(call hashed,$(TILE)/synth.hash,$(TILE_RTL) tools/synth.tcl constraints/tile_func.sdc,$(SYNTH_SETTINGS)))
$(TILE)/synth.v: $(TILE)/synth.hash
	@echo "synthesis: tile"
	@$(call synthesize,$(TILE),rzfp_tile,constraints/tile_func.sdc,$(TILE_RTL),$(SLOW_LIBS),$(KIT_LEFS),,,$(TILE)/synth.log)

$(eval $(call hashed,$(TILE)/floorplan.hash,$(TILE)/synth.v $(TILE_FLOW) flow/tile/floorplan.tcl flow/tile/pdn.tcl,$(LAYOUT_SETTINGS)))
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	@echo "floorplan: tile"
	@$(call layout,flow/tile/floorplan.tcl,$(TILE)/floorplan.log)

$(eval $(call hashed,$(TILE)/place.hash,$(TILE)/floorplan.odb $(TILE_FLOW) flow/tile/place.tcl,$(LAYOUT_SETTINGS)))
$(TILE)/place.odb: $(TILE)/place.hash
	@echo "placement: tile"
	@$(call layout,flow/tile/place.tcl,$(TILE)/place.log)
	@cat $(TILE)/reports/place.figures

$(eval $(call hashed,$(TILE)/views.hash,$(TILE)/place.odb $(TILE_FLOW) flow/tile/views.tcl,$(LAYOUT_SETTINGS)))
$(TILE)/views.done: $(TILE)/views.hash
	@echo "views: tile"
	@mkdir -p $(TILE)/views
	@$(call layout,flow/tile/views.tcl,$(TILE)/views.log)
	@CORNER=SS $(call layout,flow/tile/views.tcl,$(TILE)/views_SS.log)
	@CORNER=TT $(call layout,flow/tile/views.tcl,$(TILE)/views_TT.log)
	@CORNER=FF $(call layout,flow/tile/views.tcl,$(TILE)/views_FF.log)
	@touch $@
$(TILE_VIEWS): $(TILE)/views.done

# Top, with the tile as a hardened block
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

$(eval $(call hashed,$(TOP)/synth.hash,$(TOP_RTL) tools/synth.tcl constraints/top_func.sdc $(TILE)/views/rzfp_tile_SS.lib,$(SYNTH_SETTINGS)))
$(TOP)/synth.v: $(TOP)/synth.hash
	@echo "synthesis: top"
	@$(call synthesize,$(TOP),rzfp_top,constraints/top_func.sdc,$(TOP_RTL),$(SLOW_LIBS) $(TILE)/views/rzfp_tile_SS.lib,$(KIT_LEFS) $(TILE)/views/rzfp_tile.lef,rzfp_tile,,$(TOP)/synth.log)

$(eval $(call hashed,$(TOP)/floorplan.hash,$(TOP)/synth.v $(TILE_VIEWS) $(TOP_FLOW) flow/top/floorplan.tcl flow/top/pdn.tcl,$(LAYOUT_SETTINGS)))
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	@echo "floorplan: top"
	@$(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

$(eval $(call hashed,$(TOP)/place.hash,$(TOP)/floorplan.odb $(TILE_VIEWS) $(TOP_FLOW) flow/top/place.tcl,$(LAYOUT_SETTINGS)))
$(TOP)/place.odb: $(TOP)/place.hash
	@echo "placement: top"
	@$(call layout,flow/top/place.tcl,$(TOP)/place.log)
	@cat $(TOP)/reports/place.figures

# Clock trees, routing and the project's own checks
-include flow/clock.mk
-include flow/route.mk
-include flow/checks.mk
-include flow/release.mk
-include flow/eco.mk
-include flow/eco_reset.mk
-include flow/g125.mk
-include flow/mutants.mk

# Early sign-off of constraints and taps on the placed levels
TILE_CONFIG ?= signoff/tile.toml
TOP_CONFIG ?= signoff/top.toml
early: $(TILE)/place.odb $(TOP)/place.odb
	signoff run $(TILE_CONFIG) --early $(TILE)/place.def --out $(BUILD)/signoff/tile.early -j $(THREADS)
	signoff run $(TOP_CONFIG) --early $(TOP)/place.def --out $(BUILD)/signoff/top.early -j $(THREADS) \
	  -D tile_views=$(TILE)/views

# Equivalence with the RTL of each synthesized netlist, and of each final
# netlist after routing and the ECO
equivalence: equivalence-tile equivalence-top
equivalence-tile: $(TILE)/synth.v
	@$(call equivalence,$(TILE),synth,rzfp_tile,clk,,$(SLOW_LIBS),$(TILE_RTL))
equivalence-top: $(TOP)/synth.v
	@$(call equivalence,$(TOP),synth,rzfp_top,clk hclk,rzfp_tile,$(SLOW_LIBS),$(TOP_RTL))

equivalence-final: equivalence-final-tile equivalence-final-top
equivalence-final-tile: $(TILE)/final.odb
	@$(call equivalence,$(TILE),final,rzfp_tile,clk,,$(SLOW_LIBS),$(TILE_RTL))
equivalence-final-top: $(TOP)/final.odb
	@$(call equivalence,$(TOP),final,rzfp_top,clk hclk,rzfp_tile,$(SLOW_LIBS),$(TOP_RTL))

# Placed levels against the floorplan and scan targets
check_floorplan = LEVEL=$(1) DEF=$(2) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(3); test $$status -eq 0 && grep -q '^check_floorplan' $(3)
check-floorplan: $(TILE)/place.odb $(TOP)/place.odb
	@$(call check_floorplan,tile,$(TILE)/place.def,$(TILE)/check_floorplan.log)
	@$(call check_floorplan,top,$(TOP)/place.def,$(TOP)/check_floorplan.log)

# The check must fail on a layout broken on purpose
check-floorplan-fails: $(TILE)/place.odb
	@mkdir -p $(BUILD)/tests
	LEVEL=tile OUT=$(BUILD)/tests/tile_broken.def openroad -exit -no_init -no_splash \
	  tests/cases/check_floorplan/break_tile.tcl > $(BUILD)/tests/break_tile.log 2>&1
	@if $(call check_floorplan,tile,$(BUILD)/tests/tile_broken.def,$(BUILD)/tests/check_broken.log); then \
	  echo "check_floorplan passed a broken layout"; exit 1; else echo "check_floorplan failed the broken layout, as it must"; fi

# Pictures of the placed levels, kept in doc/
images: $(TILE)/place.odb $(TOP)/place.odb
	LEVEL=tile IMAGE=doc/tile_placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  scripts/layout_image.tcl > $(TILE)/image.log 2>&1
	LEVEL=top IMAGE=doc/top_placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  scripts/layout_image.tcl > $(TOP)/image.log 2>&1

# Cells by unit at both lane counts, from a copy of the package in the build
COUNTS = $(BUILD)/counts
.SECONDARY: $(COUNTS)/lanes1/rzfp_pkg.sv $(COUNTS)/lanes2/rzfp_pkg.sv
$(COUNTS)/lanes%/rzfp_pkg.sv: rtl/common/rzfp_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@
$(COUNTS)/lanes%/tile/units_cells.rpt: $(COUNTS)/lanes%/rzfp_pkg.sv $(TILE_RTL) tools/synth.tcl
	@echo "unit counts: tile, LANES = $*"
	@$(call synthesize,$(@D),rzfp_tile,constraints/tile_func.sdc,$< $(filter-out rtl/common/rzfp_pkg.sv,$(TILE_RTL)),$(SLOW_LIBS),$(KIT_LEFS),,1,$(@D)/units.log)
$(COUNTS)/lanes%/top/units_cells.rpt: $(COUNTS)/lanes%/rzfp_pkg.sv $(TOP_RTL) tools/synth.tcl
	@echo "unit counts: top, LANES = $*"
	@$(call synthesize,$(@D),rzfp_top,constraints/top_func.sdc,$< $(filter-out rtl/common/rzfp_pkg.sv,$(TOP_RTL)),$(SLOW_LIBS),$(KIT_LEFS),rzfp_tile,1,$(@D)/units.log)
counts: $(foreach n,2 1,$(COUNTS)/lanes$(n)/tile/units_cells.rpt $(COUNTS)/lanes$(n)/top/units_cells.rpt)
	tools/unit_counts.py "LANES = 2=$(COUNTS)/lanes2/tile/units_cells.rpt" "LANES = 1=$(COUNTS)/lanes1/tile/units_cells.rpt"
	tools/unit_counts.py "LANES = 2=$(COUNTS)/lanes2/top/units_cells.rpt" "LANES = 1=$(COUNTS)/lanes1/top/units_cells.rpt"

# Static drop estimate of each placed level, for sizing the grids
ir-estimate: $(TILE)/place.odb $(TOP)/place.odb
	@LEVEL=tile $(call layout,scripts/ir_estimate.tcl,$(TILE)/ir_estimate.log)
	@grep -E 'Net|Total power|Worstcase IR drop|Percentage' $(TILE)/ir_estimate.log
	@LEVEL=top $(call layout,scripts/ir_estimate.tcl,$(TOP)/ir_estimate.log)
	@grep -E 'Net|Total power|Worstcase IR drop|Percentage' $(TOP)/ir_estimate.log

# Supply feed points under the top's bumps, for the drop analysis
bumps: signoff/top_bumps.toml
signoff/top_bumps.toml: scripts/bump_sources.py flow/top/setup.tcl
	python3 scripts/bump_sources.py $@

# Only the flow's own outputs: the level folders also hold simulation builds
FLOW_OUTPUTS = synth.* synth_* stages floorplan.* place.* views views.* cts.* groute.* route.* route_rc route_rc.* \
  final.* gds.* handoff reports equivalence equivalence_* *.log *.hash
clean:
	rm -rf $(foreach level,$(TILE) $(TOP),$(addprefix $(level)/,$(FLOW_OUTPUTS))) $(COUNTS) $(BUILD)/tests \
	  $(BUILD)/checks $(BUILD)/clock_figures

FORCE:
