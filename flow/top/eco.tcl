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

# Tap balance. The tree's spacing rule keeps the spine's buses off the
# arms' neighbouring tracks, but the second level of column 390 still runs
# 34 um on M4 and M5 where those buses fill the centre channel on M6, and
# with the power grid of r18 its taps came 21 ps after the outer columns'
# (22.6 ps of spread at SS, r21). A tap more than 12 ps ahead of the latest
# gets a small buffer in front of its tap buffer, which adds 23 ps at SS and
# 12 ps at FF. One behind the tap buffer, driving the tile's clock pin, added
# 32 ps (r16). This round runs whatever the timing.
proc balance_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rzfp_tile"} {
      set name [$inst getName]
      dict set arrivals $name [get_property [get_pins $name/clk] arrival_max_rise]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set window [sta::time_sta_ui 12e-12]
  dict for {name arrival} $arrivals {
    if {$arrival >= $latest - $window} continue
    set tap [get_cells clock_tap_$name]
    set input [get_pins clock_tap_$name/A]
    set stub [get_nets -of_objects $input]
    unset_dont_touch $tap
    unset_dont_touch $stub
    lassign [[$block findInst clock_tap_$name] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name clock_pad_$name -net_name clock_pad_$name
    set pad [get_cells clock_pad_$name*]
    if {[llength $pad] != 1} {
      error "eco: no single pad buffer for $name"
    }
    set_dont_touch [concat $tap $pad]
    set_dont_touch [concat $stub [get_nets -of_objects [get_pins -of_objects $pad]]]
    set ahead [expr {[sta::time_ui_sta [expr {$latest - $arrival}]] * 1e12}]
    puts [format "eco: tap %s %.1f ps ahead of the latest, a buffer added in front of it" $name $ahead]
  }
}
routed_eco $build 1 balance_taps 0 1000

# One round: hold ends under 11 ps are padded to 11 ps. The tap balance
# extracts its result with the flow's own extraction, which replaces
# sign-off's and reads the hold of the spine's paths about 4 ps better
# (4.3 ps in r16), so the round aims 4 ps above the 7 ps that sign-off is
# to read. Design repair stays off, since here it buffers every net over the
# tiles; a limit missed after routing is reported instead.
routed_eco $build 1 {repair_hold_missed 11} 0 11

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
