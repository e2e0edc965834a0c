# Timing round of the functional ECO on sign-off's extraction of the patched
# top, then fill, figures and the final database

source flow/top/setup.tcl
source flow/common/routing.tcl

set build $::env(BUILD)/top_eco
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}

read_db $build/patch.odb
set_dont_use $dont_use
source $platform/setRC.tcl
define_corners [list $tile_views/rzfp_tile_FF.lib]

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
# Paths from test_mode are left out, as in routing
set_false_path -from [get_ports test_mode]
set_routing_layers -signal $signal_layers -clock $clock_layers

# As at release 1.0's ECO: hold ends under 7 ps on sign-off's extraction are
# padded to 7 ps, setup is repaired, and design repair stays off. A round
# runs only if something is missed, so a clean patch keeps its wires.
read_spef $build/patch_rc/parasitics/FF.spef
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
