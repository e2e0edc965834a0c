# Mutants of release 1.1's start-error interrupt, each to be caught by a bench

MUTANTS_START_ERROR = $(BUILD)/mutants_start_error
MUTANT_CASES = tests/cases/mutants_start_error
MUTANT_NAMES = release-1.0 $(patsubst $(MUTANT_CASES)/%.patch,%,$(sort $(wildcard $(MUTANT_CASES)/*.patch)))

# Release 1.0's RTL under release 1.1's bench
release-1.0.change = -R < eco/01-start-error-irq.patch

# The bench that must catch each case, and its first error or, for the unit
# bench, an error that the failed runs' logs must hold
release-1.0.bench = top
release-1.0.error = ID of version 2: ID reads 525a0110, expected 525a0210
01-irq-on-bit2.bench = top
01-irq-on-bit2.error = irq is 1 after a refused start with CTRL bit 3 at 0
02-bit3-not-read.bench = top
02-bit3-not-read.error = after a write of bit 3: CTRL reads 00000000, expected 00000008
03-irq-registered-bit3.bench = top
03-irq-registered-bit3.error = CTRL bit 3 set with config_refused set: irq was 0011 from the data phase on, expected 0111
04-irq-without-refused.bench = top
04-irq-without-refused.error = CTRL bit 3 set with config_refused set: irq was 0000 from the data phase on, expected 0111
05-w1c-wins.bench = units
05-w1c-wins.error = start_ignored lost to a W1C in the cycle of the drop

# The top bench's run irq_errors, with the plusargs of its bench entry
IRQ_ERRORS_RUN := $(shell grep -o '+test=irq_errors [^"]*' designs/top_eco.json)

# $(call mutant_copy,FOLDER): a fresh copy of the patched sources in FOLDER/src,
# without the unit bench's build of an earlier run in them
mutant_copy = rm -rf $(1) && mkdir -p $(1) && cp -a $(ECO_SRC) $(1)/src && rm -rf $(1)/src/build

# $(call mutant_top,FOLDER): run irq_errors on FOLDER/src, whose design entry
# is the release 1.1 one with its source folder moved
mutant_top = test -n "$(IRQ_ERRORS_RUN)" && \
  sed 's|"build/eco_src/|"$(1)/src/|' designs/top_eco.json > $(1)/design.json && \
  DESIGN=$(1)/design.json BENCH_OUT=$(1)/bench FIRST_ERRORS=1 $(call bench_runs,) $(IRQ_ERRORS_RUN) > $(1)/top.out 2>&1

# $(call mutant_units,FOLDER): the bus side's unit bench of FOLDER/src
mutant_units = $(1)/src/tb/top/run_bus_side.sh > $(1)/units.out 2>&1

.PHONY: mutants-start-error mutants-start-error-unchanged
mutants-start-error: $(MUTANT_NAMES:%=mutant-start-error-%)
	@echo "mutants-start-error: $(words $(MUTANT_NAMES)) of $(words $(MUTANT_NAMES)) cases caught"

# The unchanged copy must pass both benches first, so that a bench that can't
# build or run is never taken for a catch
mutants-start-error-unchanged: eco-sources
	@$(call mutant_copy,$(MUTANTS_START_ERROR)/unchanged)
	@$(call mutant_top,$(MUTANTS_START_ERROR)/unchanged) \
	  || { cat $(MUTANTS_START_ERROR)/unchanged/top.out; echo "unchanged: FAIL, irq_errors of the top bench"; exit 1; }
	@echo "unchanged: irq_errors of the top bench passed"
	@$(call mutant_units,$(MUTANTS_START_ERROR)/unchanged) \
	  || { cat $(MUTANTS_START_ERROR)/unchanged/units.out; echo "unchanged: FAIL, the bus side's unit bench"; exit 1; }
	@echo "unchanged: the bus side's unit bench passed ($$(tail -1 $(MUTANTS_START_ERROR)/unchanged/units.out))"

# $(call judge_top,NAME,FOLDER) and $(call judge_units,NAME,FOLDER): the
# case NAME in FOLDER must fail its bench with the error named for it
judge_top = if $(call mutant_top,$(2)); then echo "mutant $(1): FAIL, survived irq_errors of the top bench"; exit 1; fi; \
  grep -q -F -e '$($(1).error)' $(2)/top.out \
    || { cat $(2)/top.out; echo "mutant $(1): FAIL, irq_errors failed without the error '$($(1).error)'"; exit 1; }; \
  echo "mutant $(1): caught by irq_errors of the top bench, first error:" \
    "$$(grep -m1 'ERROR' $(2)/top.out | sed 's/^ *//')"

judge_units = if $(call mutant_units,$(2)); then echo "mutant $(1): FAIL, survived the bus side's unit bench"; exit 1; fi; \
  caught=$$(grep -l -F -e '$($(1).error)' $(2)/src/build/bus_side/*.log | wc -l); \
  if grep -q '^build .* failed' $(2)/units.out || [ $$caught = 0 ]; then \
    cat $(2)/units.out; echo "mutant $(1): FAIL, the unit bench failed without the error '$($(1).error)'"; exit 1; \
  fi; \
  echo "mutant $(1): caught by the bus side's unit bench ($$(tail -1 $(2)/units.out)), $$caught logs with:" \
    "$($(1).error)"

# A case that survives, whose change does not apply or whose bench fails
# without the expected error fails the target
define mutant_case
.PHONY: mutant-start-error-$(1)
mutant-start-error-$(1): eco-sources | mutants-start-error-unchanged
	@case "$$($(1).bench)" in top|units) ;; *) echo "mutant $(1): FAIL, no bench named for it"; exit 1;; esac
	@$$(call mutant_copy,$(MUTANTS_START_ERROR)/$(1))
	@patch -p1 -s -d $(MUTANTS_START_ERROR)/$(1)/src $$(or $$($(1).change),-N < $(MUTANT_CASES)/$(1).patch) \
	  || { echo "mutant $(1): FAIL, its change does not apply"; exit 1; }
	@$$(call judge_$$($(1).bench),$(1),$(MUTANTS_START_ERROR)/$(1))
endef
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_case,$(name))))
