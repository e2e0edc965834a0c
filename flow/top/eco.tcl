# Top ECO on the routed database: repair what extraction still shows, then
# route the touched nets again

source flow/top/setup.tcl
source flow/common/routing.tcl

read_db $build/route.odb
set_dont_use $dont_use
source $platform/setRC.tcl
define_corners [list $tile_views/rzfp_tile_FF.lib]

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
# Paths from test_mode are left out, as in routing
set_false_path -from [get_ports test_mode]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing on sign-off's own extraction of the routed top. The flow's read the
# hold of some spine paths up to 5 ps better, and ends padded on it still
# missed at sign-off (r13).
read_spef $build/route_rc/parasitics/FF.spef

# One round: hold ends under 7 ps on sign-off's extraction, read above, are
# padded to 7 ps. No step before it extracts again, so the round aims at the
# margin that sign-off measures (7.05 ps for an aim of 7 in r19). The taps
# need no balancing buffer since the tree's corridor (r22). Design repair
# stays off, since here it buffers every net over the tiles; a limit missed
# after routing is reported instead.
routed_eco $build 1 {repair_hold_missed 7} 0 7

# Checks and figures
drt::check_drc -output_file $build/reports/final_check.rpt
extract_for_timing $build/final.spef
stage_report $build final
report_wire_length -summary > $build/reports/final.wires
foreach scene {SS FF} {
  report_check_types -scenes $scene -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/final_$scene.checks
}

write_db $build/final.odb.tmp
file rename -force $build/final.odb.tmp $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
