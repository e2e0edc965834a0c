# Tile placement at the slow corner

source flow/tile/setup.tcl

read_db $build/floorplan.odb
read_constraints $sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# First pass places the ports by their logic and orders the chains
global_placement -skip_io -density $density
if {![info exists pin_plan]} {
  place_pins -hor_layers $pin_layer_edge_side -ver_layers $pin_layer_edge_south -min_distance 0.096
}
scan_stitch clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement

# scan_en and the resets reach thousands of pins, so fan-out is bounded here
set_max_fanout 24 [current_design]
repair_design
detailed_placement

repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
stage_report $build place

write_db $build/place.odb.tmp
file rename -force $build/place.odb.tmp $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
