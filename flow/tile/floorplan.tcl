# Tile floorplan: outline, memories, rows, grid, ports, scan flops

source flow/tile/setup.tcl

read_verilog $build/synth.v
link_design $design
read_constraints $sdc
set_dont_use $dont_use

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Memories, found by master and instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc memories {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set hbank [memories fakeram7_128x64 {u_hbank[0-3]\.}]
set gbank [memories fakeram7_128x64 {u_gbank[0-3]\.}]
set staging [memories fakeram_256x64 {u_stage[01]\.}]
if {[llength $hbank] != 4 || [llength $gbank] != 4 || [llength $staging] != 2} {
  error "memories: found $hbank / $gbank / $staging"
}

# Memory pins are on M4 at their left edge, so every origin sits on the M4
# pitch and the columns hang from the top row.
set pitch 0.048
set area [$block getCoreArea]
set core_left [expr {double([$area xMin]) / $dbu}]
set core_right [expr {double([$area xMax]) / $dbu}]
set core_top [expr {double([$area yMax]) / $dbu}]
set top_y [expr {floor($core_top / $pitch) * $pitch}]
set bank_height 21.6
set bank_width 16.72
set stage_height 42.0

# Memories stand 0.096 um apart, two M4 tracks. Each has a pin 0.048 um
# above its lower edge, and a wire into it must keep 0.072 um from the wide
# M4 obstruction of the memory below. Side by side, the obstructions of two
# memories need the same 0.072 um.
set bank_gap 0.096

proc on_site {x} {
  return [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
}

# H bank down the west edge, mirrored so its pins face the lanes
set left [on_site $core_left]
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$top_y - ($k + 1) * $bank_height - $k * $bank_gap}]
  place_macro -macro_name [lindex $hbank $k] -location [list $left $y] -orientation MY
}

# G bank down the east edge, pins facing west
set right [on_site [expr {$core_right - $bank_width}]]
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$top_y - ($k + 1) * $bank_height - $k * $bank_gap}]
  place_macro -macro_name [lindex $gbank $k] -location [list $right $y] -orientation R0
}

# Staging pair back to back at the north edge, pins facing out to the banks
set middle [on_site [expr {([lindex $die_area 2] - [lindex $die_area 0]) / 2}]]
set y [expr {$top_y - $stage_height}]
set stage_left [on_site [expr {$middle - $bank_width}]]
place_macro -macro_name [lindex $staging 0] -location [list $stage_left $y] -orientation R0
place_macro -macro_name [lindex $staging 1] -location [list [expr {$stage_left + $bank_width + $bank_gap}] $y] -orientation MY

# Rows, end caps and taps; rows within 2 um of a memory are cut
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source flow/tile/pdn.tcl

# Clock at the south centre, ring ports low on the side edges, the rest
# south. A grade built in another's outline takes that one's pins instead.
if {[info exists pin_plan]} {
  place_planned_pins $pin_plan
} else {
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  place_pin -pin_name clk -layer $pin_layer_edge_south -location [list $middle 0] \
    -pin_size {0.024 0.6} -force_to_die_boundary
  lassign $ring_span ring_low ring_high
  set_io_pin_constraint -pin_names [lsearch -all -inline -glob $names {ri_data*}] -region left:$ring_low-$ring_high
  set_io_pin_constraint -pin_names [lsearch -all -inline -glob $names {ro_data*}] -region right:$ring_low-$ring_high
  set south [lsearch -all -inline -not -regexp $names {^(clk|ri_data.*|ro_data.*|VDD|VSS)$}]
  set_io_pin_constraint -pin_names $south -region bottom:2-[expr {[lindex $die_area 2] - 2}]
  place_pins -hor_layers $pin_layer_edge_side -ver_layers $pin_layer_edge_south -min_distance 0.096
}

scan_swap

write_db $build/floorplan.odb.tmp
file rename -force $build/floorplan.odb.tmp $build/floorplan.odb
write_def $build/floorplan.def
