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
