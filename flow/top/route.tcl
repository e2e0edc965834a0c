# Top routing: global route, repair on the routes, detailed route, fill

source flow/top/setup.tcl
source flow/common/routing.tcl

read_db $build/cts.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
define_corners [list $tile_views/rzfp_tile_FF.lib]

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# test_mode is held through each mode, and sign-off times it as a constant.
# The flow leaves it free so that the logic it selects is timed both ways,
# and only the paths from the port itself are dropped here: they arrive at
# the core clock's mean latency and then meet the crossings' bounds, which
# count from zero.
set_false_path -from [get_ports test_mode]

# Port buffers, on every output too: a buffer deep in the spine drove
# pc_data[103] at the die edge past its 150 ps limit.
buffer_bare_ports BUFx4_ASAP7_75t_R 1
detailed_placement

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A corridor for the H-tree's second levels. Their horizontal runs at the
# spine's centre (y = 145 to 148.5 um, x = 68 to 244 and 380 to 556 um) met
# the spine's buses on M6, and the taps of the inner columns came up to
# 21 ps late (r21). The global router's M6 capacity is cut there by 0.8,
# which the tree's nets, routed first, keep, and the signals take other
# tracks. The taps then spread at most 11.2 ps with no balancing buffer.
foreach {x1 x2} {68 244 380 556} {
  set_global_routing_region_adjustment [list $x1 145.0 $x2 148.5] -layer M6 -adjustment 0.8
}
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
stage_report $build global

# ASAP7's technology LEF has no antenna rules, so this only confirms that
# nothing is flagged.
check_antennas -report_file $build/reports/antenna.rpt

# Repair on the global routes. Design repair runs only where a limit is
# missed: run on every net, it buffered each one that crosses a tile, some
# 11,900 of them, which made the top's cells a third more.
global_route -start_incremental
if {[lindex [misses] 2] > 0} {
  repair_design
}
repair_timing -setup

# Hold repair pads only the ends under 2 ps, and pads them to 2 ps. The
# top's hold ends are mostly scan hops, and a margin kept at every end padded
# some 4,500 of them, which put hold buffers at 8% of the cell area.
repair_hold_missed 2

detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report $build repaired
write_db $build/groute.odb

# Detailed routing starts only from a global route within 15 ps of setup and
# 5 ps of hold. A wider miss goes back to placement or the tree.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -15 || $hold_slack < -5} {
  error "route: global route left setup $setup_slack ps and hold $hold_slack ps"
}

# Detailed route and fill
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
fill_rows

# Checks and timing on extracted wires
drt::check_drc -output_file $build/reports/route_check.rpt
check_antennas -report_file $build/reports/antenna_route.rpt
extract_for_timing $build/route.spef
stage_report $build route
report_wire_length -summary > $build/reports/route.wires

write_db $build/route.odb.tmp
file rename -force $build/route.odb.tmp $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
