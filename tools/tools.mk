# Tools behind the make stages: synthesis (gatesyn), layout (laypnr),
# equivalence (eqcheck) and simulation (poppy). The Makefile names none of them.

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Words that a stage's content stamp also takes
SYNTH_SETTINGS = $(TOOL_VERSIONS) effort=$(SYNTH_EFFORT) leak=$(SYNTH_LEAK_PRICE)
LAYOUT_SETTINGS = $(TOOL_VERSIONS) effort=$(PNR_EFFORT)

# $(call synthesize,FOLDER,TOP,SDC,SOURCES,LIBS,LEFS,BLACKBOXES,UNITS,LOG). Effort: low to max.
SYNTH_EFFORT ?= high
synthesize = mkdir -p $(1) && \
  SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" SYNTH_LIBS="$(5)" \
  SYNTH_LEFS="$(6)" SYNTH_BLACKBOX="$(7)" SYNTH_UNITS="$(8)" SYNTH_LEAK_PRICE="$(SYNTH_LEAK_PRICE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  gatesyn tools/synth.tcl > $(9) 2>&1 || { tail -30 $(9); exit 1; }

# $(call layout,SCRIPT,LOG). Effort: low, normal, high or top.
PNR_EFFORT ?= normal
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -effort $(PNR_EFFORT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call equivalence,FOLDER,STAGE,TOP,CLOCKS,BLACKBOXES,LIBS,SOURCES): STAGE is
# synth or final, the netlist FOLDER/STAGE.v
equivalence = tools/eqcheck.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" $(7)

# $(call bench_runs,WRAPPER): the testbench's runs in the four-state
# simulator, under the pivot-loop wrapper with WRAPPER = pivot_loop
bench_runs = $(if $(filter pivot_loop,$(1)),PIVOT_LOOP=1 )BUILD=$(BUILD) THREADS=$(THREADS) tools/bench.sh poppy

# $(call eco_changed,OLD NETLIST,NEW NETLIST,TOP,FOLDER,LIBS): endpoints whose
# cones differ, proved by the equivalence checker
eco_changed = THREADS=$(THREADS) tools/eco_changed.sh $(1) $(2) $(3) $(4) "$(5)"
