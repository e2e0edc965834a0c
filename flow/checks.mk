# The project's own checks on the netlists and databases of both levels

# Stage that the checks read: place, cts, route or final
CHECK_STAGE ?= place
CHECKS = $(BUILD)/checks
TESTS = $(BUILD)/tests
CHECK_DBS = $(TILE)/$(CHECK_STAGE).odb $(TOP)/$(CHECK_STAGE).odb

.PHONY: checks checks-fail check-unknowns check-scan flat-timing flat-timing-signoff check-shares check-routed \
  check-unknowns-fails check-scan-fails flat-timing-fails check-shares-fails check-routed-fails

# $(call both_levels,COMMAND): COMMAND LEVEL NETLIST TILE NETLIST, for the tile
# and the top, both run
both_levels = status=0; \
  $(1) tile $(TILE)/$(CHECK_STAGE).v || status=1; \
  $(1) top $(TOP)/$(CHECK_STAGE).v $(TILE)/$(CHECK_STAGE).v || status=1; \
  exit $$status

run_unknowns = $(call both_levels,tools/check_unknowns.sh)
run_scan = $(call both_levels,tools/check_scan.sh)
run_flat_timing = TILE_STAGE=$(CHECK_STAGE) TOP_STAGE=$(CHECK_STAGE) tools/flat_timing.sh

# $(call check_shares,LEVEL,DEF,LOG)
check_shares = LEVEL=$(1) DEF=$(2) openroad -exit -no_init -no_splash scripts/check_shares.tcl > $(3) 2>&1; \
  result=$$?; grep -E '^(database|FIGURE|pass|FAIL|check_shares)' $(3); test $$result -eq 0 && grep -q '^check_shares $(1): PASS' $(3)
run_shares = mkdir -p $(CHECKS); status=0; \
  $(call check_shares,tile,$(TILE)/$(CHECK_STAGE).def,$(CHECKS)/shares_tile.log) || status=1; \
  $(call check_shares,top,$(TOP)/$(CHECK_STAGE).def,$(CHECKS)/shares_top.log) || status=1; \
  exit $$status

check-unknowns: $(CHECK_DBS)
	@$(run_unknowns)

check-scan: $(CHECK_DBS)
	@$(run_scan)

flat-timing: $(CHECK_DBS)
	@$(run_flat_timing)

# The hand-off's flat timing summary, on sign-off's extraction of both final
# layouts: build/checks/flat_signoff/summary.rpt
flat-timing-signoff: $(TILE)/final.odb $(TOP)/final.odb $(TILE_FINAL_RC) $(TOP_FINAL_RC)
	@PARASITICS=signoff tools/flat_timing.sh

check-shares: $(CHECK_DBS)
	@$(run_shares)

# Every check runs, and any miss fails the target
checks: $(CHECK_DBS)
	@status=0; \
	( $(run_unknowns) ) || status=1; \
	( $(run_scan) ) || status=1; \
	( $(run_flat_timing) ) || status=1; \
	( $(run_shares) ) || status=1; \
	exit $$status

checks-fail: check-unknowns-fails check-scan-fails flat-timing-fails check-shares-fails check-routed-fails

# Each check must fail on an input broken on purpose, and for that reason.
# $(call must_fail,CHECK,COMMAND,LOG,LINE THAT THE FAILURE SHOWS)
must_fail = if $(2) > $(3) 2>&1; then \
    echo "$(1) passed a broken input"; exit 1; \
  elif grep -qE '$(4)' $(3); then \
    grep -E '$(4)' $(3); echo "$(1) failed the broken input, as it must"; \
  else \
    tail -5 $(3); echo "$(1) failed, but not on the planted fault"; exit 1; \
  fi

check-unknowns-fails: $(TILE)/place.odb
	@mkdir -p $(TESTS)
	@sed -f tests/cases/check_unknowns/no_reset.sed $(TILE)/place.v > $(TESTS)/tile_no_reset.v
	@! cmp -s $(TILE)/place.v $(TESTS)/tile_no_reset.v || { echo "no reset pin found to break"; exit 1; }
	@$(call must_fail,check_unknowns,tools/check_unknowns.sh tile $(TESTS)/tile_no_reset.v,$(TESTS)/check_unknowns.log,^FIGURE tile_x_cycles_st_data [1-9])

check-scan-fails: $(TILE)/place.odb
	@mkdir -p $(TESTS)
	@for fault in cut invert; do \
	  sed -f tests/cases/check_scan/$${fault}_chain.sed $(TILE)/place.v > $(TESTS)/tile_$${fault}_chain.v; \
	  ! cmp -s $(TILE)/place.v $(TESTS)/tile_$${fault}_chain.v || { echo "no scan input found to break"; exit 1; }; \
	done
	@$(call must_fail,check_scan,tools/check_scan.sh tile $(TESTS)/tile_cut_chain.v,$(TESTS)/check_scan_cut.log,^FAIL: chain [01] on clk: no pattern)
	@$(call must_fail,check_scan,tools/check_scan.sh tile $(TESTS)/tile_invert_chain.v,$(TESTS)/check_scan_invert.log,^FAIL: chain [01] on clk: [0-9]+ flops but the pattern leaves)

# Placed levels, whose clocks are ideal, so that the planted latency acts
flat-timing-fails: $(TILE)/place.odb $(TOP)/place.odb
	@mkdir -p $(TESTS)
	@$(call must_fail,flat_timing,TILE_STAGE=place TOP_STAGE=place tools/flat_timing.sh tests/cases/flat_timing/late_tap.sdc,$(TESTS)/flat_timing.log,^miss: func FF ring_0_1_hold_ps)
	@grep '^miss: func FF pivot_in_hold_ps' $(TESTS)/flat_timing.log || { echo "flat_timing did not fail the pivot path into the late tile"; exit 1; }

check-shares-fails: $(TILE)/place.odb
	@mkdir -p $(TESTS)
	@DEF=$(TILE)/place.def OUT=$(TESTS)/tile_shares.def openroad -exit -no_init -no_splash \
	  tests/cases/check_shares/break_tile.tcl > $(TESTS)/break_shares.log 2>&1 || { tail -5 $(TESTS)/break_shares.log; exit 1; }
	@$(call must_fail,check_shares,LEVEL=tile DEF=$(TESTS)/tile_shares.def openroad -exit -no_init -no_splash scripts/check_shares.tcl,$(TESTS)/check_shares.log,^FAIL: (hold buffers|SLVT cells|utilization))

# The last routed database of each level, with its parasitics and the
# router's reports. DB, SPEF, REPORTS, SDC and PENDING name other inputs.
# $(call check_routed,LEVEL,LOG)
check_routed = ( LEVEL=$(1) TILE_VIEWS=$(HANDOFF) $(call layout,scripts/check_routed.tcl,$(2)) > /dev/null ); \
  result=$$?; grep -E '^(pass|FAIL|pending|note|check_routed)' $(2); \
  test $$result -eq 0 && grep -q '^check_routed $(1): PASS' $(2)

check-routed: $(TILE)/final.odb $(TOP)/final.odb
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call check_routed,tile,$(CHECKS)/routed_tile.log) || status=1; \
	$(call check_routed,top,$(CHECKS)/routed_top.log) || status=1; \
	exit $$status

# A routed tile broken once in each way that the gate judges. Every fault
# must be named, and the planted hold miss, which the test's own pending list
# holds, must pass as pending.
BROKEN_ROUTED = $(TESTS)/check_routed
ROUTED_FAULTS = '^FAIL: macro placed' '^FAIL: macro fixed' '^FAIL: macro inside' '^FAIL: macro overlap' \
  '^FAIL: supply pins on VDD' '^FAIL: routing' '^FAIL: router report final_check' '^FAIL: constraints: [1-9]' \
  '^FAIL: check_setup: .*unconstrained endpoint' '^FAIL: setup/func/SS' '^pending: hold/func/FF'
check-routed-fails: $(TILE)/final.odb
	@rm -rf $(BROKEN_ROUTED) && mkdir -p $(BROKEN_ROUTED)
	@OUT=$(BROKEN_ROUTED) $(call layout,tests/cases/check_routed/break_tile.tcl,$(BROKEN_ROUTED)/break.log)
	@if ( export DB=$(BROKEN_ROUTED)/final.odb REPORTS=$(BROKEN_ROUTED)/reports SDC=$(BROKEN_ROUTED)/tile_func.sdc \
	    PENDING=$(BROKEN_ROUTED)/pending; $(call check_routed,tile,$(BROKEN_ROUTED)/check.log) ) > $(BROKEN_ROUTED)/lines.log; then \
	  echo "check_routed passed a broken tile"; exit 1; fi
	@missed=0; for fault in $(ROUTED_FAULTS); do \
	  grep -E -m 3 "$$fault" $(BROKEN_ROUTED)/check.log || { echo "check_routed did not report $$fault"; missed=1; }; \
	done; \
	if [ $$missed -ne 0 ]; then exit 1; fi; echo "check_routed failed the broken tile on every planted fault, as it must"
