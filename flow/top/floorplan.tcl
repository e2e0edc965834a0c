# Top floorplan: outline, tiles, keep-out, rows, grid, ports, scan flops

source flow/top/setup.tcl

read_verilog $build/synth.v
link_design $design
read_constraints $sdc
set_dont_use $dont_use

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles by master, in ring order: the north row runs west to east in R0, the
# south row east to west in R180 so that every ring hop stays short
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rzfp_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  error "tiles: found [llength $tiles]"
}
set master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]
set step [expr {$tile_width + $channel}]
for {set t 0} {$t < 4} {incr t} {
  set x [expr {$margin + $t * $step}]
  place_macro -macro_name [lindex $tiles $t] -location [list $x $spine_top] -orientation R0
  set x [expr {$margin + (3 - $t) * $step}]
  place_macro -macro_name [lindex $tiles [expr {$t + 4}]] -location [list $x $margin] -orientation R180
}

# Monitor keep-out: a placement blockage and a routing blockage on each layer
set box [lmap v $keepout {expr {round($v * $dbu)}}]
odb::dbBlockage_create $block {*}$box
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Rows within 2 um of the keep-out are cut here, since tapcell cuts only
# around macros
set halo [expr {round(2.0 * $dbu)}]
lassign $box kx0 ky0 kx1 ky1
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMax] <= $ky0 - $halo || [$bbox yMin] >= $ky1 + $halo} continue
  if {[$bbox xMax] <= $kx0 - $halo || [$bbox xMin] >= $kx1 + $halo} continue
  set name [$row getName]
  set site [$row getSite]
  set width [$site getWidth]
  set orient [$row getOrient]
  set left [$bbox xMin]
  set right [$bbox xMax]
  set y [$bbox yMin]
  odb::dbRow_destroy $row
  set count [expr {($kx0 - $halo - $left) / $width}]
  if {$count > 0} {
    odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $count $width
  }
  set start [expr {$left + (($kx1 + $halo - $left + $width - 1) / $width) * $width}]
  set count [expr {($right - $start) / $width}]
  if {$count > 0} {
    odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $count $width
  }
}

# Rows, end caps and taps; rows within 2 um of a tile are cut
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source flow/top/pdn.tcl

# Ports: channel west and precoder east on the spine, AHB north and clock,
# reset and scan south in the midline channel. A grade built in another's
# outline takes that one's pins instead.
if {[info exists pin_plan]} {
  place_planned_pins $pin_plan
} else {
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  proc ports {pattern} {
    upvar names names
    return [lsearch -all -inline -regexp $names $pattern]
  }
  place_pin -pin_name clk -layer M7 -location $clock_root -pin_size {0.032 0.6} -force_to_die_boundary
  lassign $midline west east
  set spine_ports "[expr {$spine_bottom + 2}]-[expr {$spine_top - 2}]"
  set_io_pin_constraint -pin_names [ports {^ch_}] -region left:$spine_ports
  set_io_pin_constraint -pin_names [ports {^pc_}] -region right:$spine_ports
  set_io_pin_constraint -pin_names [ports {^(h[a-z]+|irq)}] -region top:[expr {$west + 0.5}]-[expr {$east - 0.5}]
  set_io_pin_constraint -pin_names [ports {^(rst_n|scan_|test_mode)}] -region bottom:[expr {$west + 0.5}]-[expr {$east - 0.5}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.064
}

scan_swap

write_db $build/floorplan.odb.tmp
file rename -force $build/floorplan.odb.tmp $build/floorplan.odb
write_def $build/floorplan.def
