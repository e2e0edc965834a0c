# Layout steps whose options are the layout tool's own, for the flow's
# scripts to call by name

# Hold repair that pads only the ends under the margin, and those to the
# margin. Without -hold_missed_only the tool also pads ends that meet the
# margin narrowly, which at the top cost some 4,500 buffers.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repairs that may spend this many percent of area for each percent of the
# period, and that go on to close the ends within reach where some stay
# missed
proc repair_spending {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}
