# Every failing setup endpoint of one level at one corner, one line each, for
# scripts/misses_by_unit.py (LEVEL tile, top or flat; CORNER; OUT)

set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/common/setup.tcl

proc need {path} {
  if {![file readable $path]} {
    error "misses_by_unit: no $path"
  }
  return $path
}

# Netlists and parasitics (TILE_NETLIST, TILE_SPEF, TOP_NETLIST, TOP_SPEF).
# The top alone takes the tile by the LEF and Liberty in TILE_VIEWS.
switch $level {
  tile {
    read_verilog [need $::env(TILE_NETLIST)]
    link_design rzfp_tile
    set spefs [list [need $::env(TILE_SPEF)] -]
    set sdc constraints/tile_func.sdc
  }
  top {
    read_lef [need $::env(TILE_VIEWS)/rzfp_tile.lef]
    read_liberty [need $::env(TILE_VIEWS)/rzfp_tile_$corner.lib]
    read_verilog [need $::env(TOP_NETLIST)]
    link_design rzfp_top
    set spefs [list [need $::env(TOP_SPEF)] -]
    set sdc constraints/top_func.sdc
  }
  flat {
    read_verilog [need $::env(TILE_NETLIST)]
    read_verilog [need $::env(TOP_NETLIST)]
    link_design -hier rzfp_top
    set spefs [list [need $::env(TOP_SPEF)] -]
    for {set tile 0} {$tile < 8} {incr tile} {
      lappend spefs [need $::env(TILE_SPEF)] u_tile$tile
    }
    set sdc constraints/top_func.sdc
  }
  default {
    error "misses_by_unit: LEVEL is tile, top or flat, not $level"
  }
}

proc read_parasitics {spefs} {
  foreach {spef path} $spefs {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# The SDC measures its port budgets from the propagated clock, so the wires
# go in first. Its set_load is then timed wrongly until they are read again.
read_parasitics $spefs
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $spefs

# The tiles' SRAMs have typical views only and carry twice the derate, as in
# the tile's own constraints
if {$level eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
report_clock_properties

# Header
set out [open $::env(OUT) w]
puts $out "level\t$level\t$corner"
foreach {spef path} $spefs {
  puts $out "spef\t$spef\t$path"
}
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[format %.1f [get_property $clock period]]"
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "misses_by_unit: no count in the annotation report"
}
puts $out "unannotated\t$unannotated"

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# All failing endpoints of a kind. Every path group is searched, so a count
# that reaches the limit means some were left out.
proc failing {delay} {
  set worst [ps [sta::worst_slack_cmd $delay]]
  set total [ps [sta::total_negative_slack_cmd $delay]]
  set limit 1000000
  set paths [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] >= $limit} {
    error "misses_by_unit: $delay search stopped at $limit paths"
  }
  puts $::out "[expr {$delay eq "max" ? "setup" : "hold"}]\t$worst\t$total\t[llength $paths]"
  return $paths
}

# Hold, and the worst paths across the tiles' edges, which the tile alone and
# the top alone time against budgets only. The setup search comes last,
# because a new search can free the paths of the one before.
failing min
if {$level eq "flat"} {
  foreach {crossing pins} {
    tile_to_spine {ul_valid ul_data* dg_valid dg_data* st_data*}
    spine_to_tile {rst_n ld_valid ld_data* ul_credit pv_valid pv_data* cm_valid cm_data*}
    ring {ri_data*}
  } {
    set through [get_pins [lmap pin $pins {string cat u_tile*/ $pin}]]
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -through $through] 0]
      if {$path eq ""} {
        error "misses_by_unit: no $kind path through the tiles' [lindex $pins 0] pins"
      }
      puts $out [join [list crossing $crossing $kind [format %.2f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
}

proc master {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Loads of the net behind a driver pin or input port
proc fanout {pin} {
  set name [get_full_name $pin]
  if {![info exists ::fanouts($name)]} {
    if {[master $pin] eq "port"} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] != 1 || $net eq "NULL"} {
      error "misses_by_unit: no net at $name"
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set ::fanouts($name) $loads
  }
  return $::fanouts($name)
}

# One line an endpoint: the two ends and their masters, slack, data delay
# from the start pin, cells, the wires' sum and largest, and the driver of
# the largest fanout with the delay of its stage (cell and wire)
proc endpoint_line {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]

  set cells 0
  set wires 0.0
  set longest 0.0
  set longest_net -
  set widest 0
  set widest_pin -
  set widest_stage 0.0
  set driver $start
  set driven $first
  set before $first
  set cell_delay 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [master $pin] ne "port"} {
      incr cells
      set cell_delay [expr {$arrival - $before}]
      set driver $pin
      set driven $arrival
    } else {
      set wire [expr {$arrival - $driven}]
      set wires [expr {$wires + $wire}]
      if {$wire > $longest} {
        set longest $wire
        set longest_net [get_full_name $driver]
      }
      set loads [fanout $driver]
      if {$loads > $widest} {
        set widest $loads
        set widest_pin [get_full_name $driver]
        set widest_stage [expr {$cell_delay + $wire}]
      }
    }
    set before $arrival
  }
  return [join [list end [get_full_name $end] [master $end] [get_full_name $start] [master $start] \
    [format %.2f [get_property $path slack]] [format %.2f [expr {$last - $first}]] $cells \
    [format %.2f $wires] [format %.2f $longest] $longest_net $widest $widest_pin [format %.2f $widest_stage]] \t]
}

# In the flat timing the layout tool returned a run of paths whose points
# can't be read. Those endpoints are searched again one by one after the
# list is done, and a second failure stops the run.
set again {}
foreach path [failing max] {
  if {[catch {endpoint_line $path} line]} {
    lappend again [get_property $path endpoint]
  } else {
    puts $out $line
  }
}
foreach pin $again {
  puts $out [endpoint_line [lindex [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1] 0]]
}
puts $out "searched_again\t[llength $again]"
close $out
puts "misses_by_unit: $level $corner done"
