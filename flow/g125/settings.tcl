# 1.25 GHz grade: release 1.1's RTL, outlines and pins, closed at 800 ps.
# The constraints take the period from CORE_PERIOD, which make sets.

if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) != 800} {
  error "the 1.25 GHz grade needs CORE_PERIOD = 800"
}

# Release 1.1's pins, so that the chip takes either grade in the same place
source flow/common/pins.tcl
set pin_plan flow/g125/${design}_pins.txt

# The flow leaves scan_en free so that shift paths get hold repair. Its own
# setup paths then meet the core cycle: at the top they reach the hclk
# registers under the one-cycle crossing bound and the tiles' scan_en pins
# across the die. scan_en only moves in test, with both clocks at 10 ns, and
# sign-off holds it by case analysis in both modes, so the flow drops them.
rename read_constraints read_level_constraints
proc read_constraints {sdc} {
  read_level_constraints $sdc
  set_false_path -setup -from [get_ports scan_en]

  # The top has room to spare around its tiles, so its repairs may spend
  # area on speed, and close the ends within reach where a few stay missed
  if {$::design eq "rzfp_top"} {
    repair_spending 10
  }
}
source tools/layout_hooks.tcl
