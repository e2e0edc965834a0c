# Flat timing of the top with all eight tiles (MODE, CORNER, OUT)

set mode $::env(MODE)
set corner $::env(CORNER)
source flow/common/setup.tcl

set figures {}
proc figure {name value} {
  lappend ::figures $name $value
  puts "FIGURE $name $value"
}

# Each level's netlist and parasitics, extracted from the routed level or
# estimated from its placement (LEVEL_NETLIST, LEVEL_SPEF, LEVEL_PARASITICS)
foreach level {tile top} {
  set prefix [string toupper $level]
  set netlist $::env(${prefix}_NETLIST)
  set spef $::env(${prefix}_SPEF)
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      error "flat timing: no $file"
    }
  }
  puts "views $level: $netlist, $spef ($::env(${prefix}_PARASITICS))"
  figure ${level}_parasitics $::env(${prefix}_PARASITICS)
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rzfp_top -hier
read_spef $::env(TOP_SPEF)
for {set tile 0} {$tile < 8} {incr tile} {
  read_spef -path u_tile$tile $::env(TILE_SPEF)
}

# Clocks propagate only where both levels have a tree. A register driven
# straight from a port shows a level that has none yet. Registers behind a
# clock gate tell nothing either way and are passed over.
proc level_has_tree {prefix} {
  foreach pin [all_registers -clock_pins] {
    if {![string match $prefix [get_full_name $pin]]} continue
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return 0
    }
    set driver [get_cells -of_objects [lindex $drivers 0]]
    if {![string match ICG* [get_property $driver ref_name]]} {
      return 1
    }
  }
  error "flat timing: no ungated register matches $prefix"
}
set ::clock_tree_built [expr {[level_has_tree u_tile0/*] && [level_has_tree u_seq*]}]
figure clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]

read_sdc constraints/top_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  puts "extra constraints: $::env(EXTRA_SDC)"
  read_sdc $::env(EXTRA_SDC)
}

# The tiles' SRAMs ship typical timing only, so they carry twice the derate,
# as in the tile's own constraints
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Paths from and to the top's ports. Their budgets count from the mean clock
# arrival at the top's own registers, as the top's sign-off times them. Read
# flat, the sign-off helper's mean also takes in the tiles' registers, which
# moved the reference about 70 ps earlier on the 1.25 GHz grade (r26), so
# these paths are reported here and left out of the judged figures.
set port_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk hclk}} continue
  set port
}]
set port_outputs [all_outputs]
foreach {kind delay} {setup max hold min} {
  set worst {}
  foreach paths [list [find_timing_paths -path_delay $delay -from $port_inputs] \
      [find_timing_paths -path_delay $delay -to $port_outputs]] {
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "flat timing: no $kind path at the top's ports"
  }
  figure port_${kind}_wns_ps [format %.1f $worst]
}
set_false_path -from $port_inputs
set_false_path -to $port_outputs

# Whole design
figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure hold_wns_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]

# Ring links. Each tile's ri_data is driven from the previous tile's ro_data
# alone, so the paths through it are that link's.
for {set tile 0} {$tile < 8} {incr tile} {
  set next [expr {($tile + 1) % 8}]
  set paths [find_timing_paths -path_delay min -through [get_pins u_tile$next/ri_data*]]
  if {[llength $paths] == 0} {
    error "flat timing: no path from u_tile$tile to u_tile$next"
  }
  set path [lindex $paths 0]
  figure ring_${tile}_${next}_hold_ps [format %.1f [get_property $path slack]]
  puts "  worst: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Pivot loop: out of the owning tile's dg_ port and into every tile's pv_
# port, the two halves of the loop that cross the tiles' edges
foreach {half pins} {out {dg_valid dg_data*} in {pv_valid pv_data*}} {
  set through [get_pins [lmap pin $pins {string cat u_tile*/ $pin}]]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $through]
    if {[llength $paths] == 0} {
      error "flat timing: no $kind path through the tiles' [lindex $pins 0] pins"
    }
    set path [lindex $paths 0]
    figure pivot_${half}_${kind}_ps [format %.1f [get_property $path slack]]
    puts "  worst: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

report_checks -path_delay max -group_path_count 5 > $::env(OUT).setup
report_checks -path_delay min -group_path_count 5 > $::env(OUT).hold

# Drivers left without parasitics: output pins whose nets have no load (on
# the final layouts, the unused CON and SN outputs of full and half adders,
# and with sign-off's extraction also the top's 33 unread input ports)
report_parasitic_annotation -report_unannotated > $::env(OUT).annotation
set file [open $::env(OUT).annotation]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: no count in $::env(OUT).annotation"
}
figure unannotated_drivers $unannotated

set out [open $::env(OUT) w]
foreach {name value} $figures {
  puts $out "$name $value"
}
close $out
