# Top clock: the H-tree from the root pin to the eight tile taps, local trees
# for the top's own registers balanced to the tiles, and the bus clock tree

source flow/top/setup.tcl

read_db $build/place.odb
read_constraints $sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Earlier tree: every buffer reached from the clock ports, through clock
# gates too, goes, and its nets merge back into the ones it split
set earlier {}
foreach port {clk hclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      if {[$inst findITerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* [$master getName]]} {
        lappend earlier [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $earlier]} {
  set cells [get_cells $earlier]
  unset_dont_touch $cells
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cells]]
  remove_buffers $cells
  puts "clock: removed [llength $earlier] buffers of an earlier tree"
}
set clock_net [[$block findBTerm clk] getNet]

# Tiles and their taps, found by master and pin
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rzfp_tile"} continue
  set iterm [$inst findITerm clk]
  lassign [pin_centre $iterm] x y
  lappend taps [list [$inst getName] $iterm $x $y]
}
if {[llength $taps] != 8} {
  error "clock: found [llength $taps] tiles"
}

# Column centres from the taps: the two tiles of a column face each other
# across the spine, one pin at its south edge and one at its north edge
set columns {}
foreach tap $taps {
  dict lappend columns [expr {round([lindex $tap 2])}] $tap
}
if {[dict size $columns] != 4} {
  error "clock: taps fall in [dict size $columns] columns, not 4"
}
set column_x [lsort -integer [dict keys $columns]]

# Tree points. The west branch point falls inside the monitor keep-out, so
# both branch points move north into the strip between the keep-out and the
# north tiles, and every path carries the same jog up and back.
set die [$block getDieArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [expr {($spine_bottom + $spine_top) / 2.0}]
set jog [expr {([lindex $keepout 3] + $spine_top) / 2.0 - $centre_y}]
set branch_y [expr {$centre_y + $jog}]
set arm_reach [expr {($centre_x - ([lindex $column_x 0] + [lindex $column_x 1]) / 2.0) / 2.0 + $jog / 2.0}]
lassign $clock_root root_x root_y
puts "clock: centre ($centre_x, $centre_y), jog $jog um, columns $column_x"

# Cells of the tree. Every level uses the same buffer, so that each path from
# the root to a tap meets the same cells in the same order. RVT came to
# 332 ps at a tap at SS, over the 320 ps allowed, so the tree is LVT.
set tree_buffer BUFx16f_ASAP7_75t_L
set master [$db findMaster $tree_buffer]
set cell_width [um [$master getWidth]]
set cell_height [um [$master getHeight]]

# A buffer of the tree, placed at the legal site nearest to (x, y) and held
# there
proc tree_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tree_buffer]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [um [$box xMin]]
    if {$y < [um [$box yMin]] || $y >= [um [$box yMax]]} continue
    if {$x - $::cell_width / 2 < $left || $x + $::cell_width / 2 > [um [$box xMax]]} continue
    set site [um [[$row getSite] getWidth]]
    set origin [expr {$left + round(($x - $::cell_width / 2 - $left) / $site) * $site}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($origin * $::dbu)}] [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
  error "clock: no row under ($x, $y) for $name"
}

proc tree_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock: a net $name is left from an earlier tree"
  }
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# Every net of the tree has one driver and loads at one point, or at two
# points at equal distance, so that the router has no Steiner point to share
# between two arms. A branch point therefore holds a buffer for each arm,
# side by side.

# Root buffer at the pin, then the M7 trunk up the midline channel to the
# two centre buffers
set root [tree_buffer clock_root $root_x [expr {$root_y + 2.0}]]
[$root findITerm A] connect $clock_net
set sides {west -1 east 1}
set centres {}
dict for {side sign} $sides {
  dict set centres $side [tree_buffer clock_centre_$side [expr {$centre_x + $sign * $cell_width / 2}] $centre_y]
}
set tree_nets [list [tree_net clock_trunk $root [lmap inst [dict values $centres] {$inst findITerm A}]]]

# First level: M6 arms west and east, with a repeater halfway along each, up
# the jog to the branch points north of the centre line
set branches {}
dict for {side sign} $sides {
  set repeater [tree_buffer clock_repeater_$side [expr {$centre_x + $sign * $arm_reach}] $centre_y]
  lappend tree_nets [tree_net clock_level1_$side [dict get $centres $side] [list [$repeater findITerm A]]]
  set pair [lrange $column_x [expr {$sign < 0 ? 0 : 2}] [expr {$sign < 0 ? 1 : 3}]]
  set x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  set loads {}
  foreach column $pair offset {-1 1} {
    set branch [tree_buffer clock_branch_$column [expr {$x + $offset * $cell_width / 2}] $branch_y]
    dict set branches $column $branch
    lappend loads [$branch findITerm A]
  }
  lappend tree_nets [tree_net clock_arm_$side $repeater $loads]
}

# Second level: arms down the jog again to the column centres. There the
# third-level buffer drives the two M7 stubs, and a twin of it, on the side
# facing the branch, roots the local tree of the top's registers.
set splits {}
set local_buffers {}
foreach column $column_x {
  set branch [dict get $branches $column]
  set facing [expr {[um [lindex [$branch getLocation] 0]] > $column ? 1 : -1}]
  set split [tree_buffer clock_split_$column $column $centre_y]
  set local [tree_buffer clock_local_$column [expr {$column + $facing * $cell_width}] $centre_y]
  dict set splits $column $split
  dict set local_buffers $column $local
  lappend tree_nets [tree_net clock_level2_$column $branch [list [$split findITerm A] [$local findITerm A]]]
}

# Third level: each stub ends in a buffer at its tile pin, on the nearest
# row clear of the tile's halo. The stubs are then nets between buffers,
# which the router keeps on the clock layers, and only the last 2.5 um reach
# the tile.
set tap_gap 2.5
dict for {column members} $columns {
  set loads {}
  foreach tap $members {
    lassign $tap name iterm x y
    set towards [expr {$y > $centre_y ? -1 : 1}]
    set buffer [tree_buffer clock_tap_$name $column [expr {$y + $towards * $tap_gap}]]
    $iterm disconnect
    lappend tree_nets [tree_net clock_pin_$name $buffer [list $iterm]]
    lappend loads [$buffer findITerm A]
  }
  lappend tree_nets [tree_net clock_stub_$column [dict get $splits $column] $loads]
}

# The top's own registers go to the local tree of the nearest column, and a
# clock gate to the one nearest the middle of the registers behind it, so
# that neighbours on a scan chain mostly share a tree.
set local_loads {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  lassign [pin_centre $iterm] x y
  set gate [$inst findITerm GCLK]
  if {$gate ne "NULL"} {
    set gated [lmap load [[$gate getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lindex [pin_centre $load] 0
    }]
    set x [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
  }
  set nearest ""
  foreach column $column_x {
    if {$nearest eq "" || abs($x - $column) < $best} {
      set best [expr {abs($x - $column)}]
      set nearest $column
    }
  }
  $iterm disconnect
  dict lappend local_loads $nearest $iterm
}
set local_nets {}
set local_columns {}
foreach column $column_x {
  # A column with no register of the top nearest to it has no local tree,
  # and its twin buffer goes
  if {![dict exists $local_loads $column]} {
    odb::dbInst_destroy [dict get $local_buffers $column]
    puts "clock: column $column roots no register of the top"
    continue
  }
  lappend local_columns $column
  set net [tree_net clock_local_net_$column [dict get $local_buffers $column] [dict get $local_loads $column]]
  lappend local_nets $net
  puts "clock: column $column roots [llength [dict get $local_loads $column]] loads of the top"
}

# The tree is held as built: repairs leave its cells and nets alone
set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend tree_cells [$inst getName]
  }
}
set_dont_touch [get_cells $tree_cells]
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
detailed_placement
estimate_parasitics -placement

# Registers of each local tree, behind its clock gates too, for the balance
# below
set members {}
foreach column $local_columns {
  set flops {}
  foreach iterm [dict get $local_loads $column] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] eq "NULL"} {
      lappend flops [$inst getName]
      continue
    }
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$gated isOutputSignal]} {
        lappend flops [[$gated getInst] getName]
      }
    }
  }
  dict set members $column $flops
}

# Local trees below the third level, and the bus clock tree. Each local tree
# gets a clock of its own for the build, so that it is grown from its root
# buffer through the clock gates and balanced across them, while the H-tree
# above it is left out. The builder would delay one tree to spare hold
# buffers on paths into another, so the local clocks are kept apart while it
# runs.
set groups [list -group [get_clocks clk] -group [get_clocks hclk]]
foreach column $local_columns {
  create_clock -name local_$column -period $period [get_pins clock_local_$column/Y]
  lappend groups -group [get_clocks local_$column]
}
set_clock_groups -name local_trees -asynchronous {*}$groups
set_cts_config -skip_nets [concat [list [$clock_net getName]] [lmap net $tree_nets {$net getName}]]
clock_tree_synthesis -buf_list {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx24_ASAP7_75t_R
unset_clock_groups -asynchronous -name local_trees
foreach column $local_columns {
  delete_clock [get_clocks local_$column]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The H-tree must come through the build as it was made
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![string match clock_* $name] && [[[$iterm getInst] getMaster] getName] ne "rzfp_tile"} {
      error "clock: [$net getName] now reaches $name"
    }
  }
}

# Internal insertion of the tile from its view: the latest register's clock
# arrival behind the pin, looked up at the slew that the stub gives. A view
# written before the tile's own tree has none, and the balance would then
# be wrong, so that stops the build.
proc tile_insertion {slew} {
  set file [open $::tile_views/rzfp_tile_$::corner.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "clock: the tile view has no clock tree delay"
  }
  set delays [split $values ,]
  if {$template eq "scalar"} {
    set delay [lindex $delays 0]
  } else {
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
      error "clock: the tile view has no template $template"
    }
    set slews [split $index ,]
    for {set k 1} {$k < [llength $slews] - 1 && [lindex $slews $k] < $slew} {incr k} {}
    set s0 [lindex $slews [expr {$k - 1}]]
    set s1 [lindex $slews $k]
    set d0 [lindex $delays [expr {$k - 1}]]
    set d1 [lindex $delays $k]
    set delay [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  if {$delay <= 0} {
    error "clock: the tile view gives no clock tree delay; it must be written from the tile after its clock tree"
  }
  return $delay
}

proc latest {flops} {
  set found -1e9
  foreach flop $flops {
    set found [expr {max($found, [get_property [get_pins $flop/CLK] arrival_max_rise])}]
  }
  return $found
}

# Balance. Delay buffers go in after the root of each local tree until its
# latest register reaches the tiles' latest, which is the tap arrival plus
# the tile's own insertion. The last one then takes the size, or is left
# out, that comes nearest. A tree that ends later than the tiles already
# stays as built. The view's clock tree delay carries no derate, while the
# arrivals here have the late derate of the constraints.
set late_derate 1.05
set delay_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach column $local_columns {
  set tiles [dict get $columns $column]
  set tap_arrivals [lmap tap $tiles {get_property [get_pins [lindex $tap 0]/clk] arrival_max_rise}]
  set tap_slew [tcl::mathfunc::max {*}[lmap tap $tiles {get_property [get_pins [lindex $tap 0]/clk] slew_max_rise}]]
  set target [expr {[tcl::mathfunc::max {*}$tap_arrivals] + $late_derate * [tile_insertion $tap_slew]}]
  set flops [dict get $members $column]
  set root_net [[[$block findInst clock_local_$column] findITerm Y] getNet]
  set tree_inputs [get_pins [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  lassign [pin_centre [[$block findInst clock_local_$column] findITerm Y]] x y
  set arrival [latest $flops]
  set added 0
  while {$arrival < $target} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $tree_inputs -location [list $x [expr {$y - $cell_height}]] \
      -buffer_name clock_delay_${column}_$added -net_name clock_delay_net_${column}_$added]
    estimate_parasitics -placement
    set later [latest $flops]
    if {$later < $target} {
      set arrival $later
      incr added
      continue
    }
    set inst [$block findInst [get_full_name $buffer]]
    set best ""
    set nearest [expr {$target - $arrival}]
    foreach size $delay_sizes {
      $inst swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set gap [expr {abs([latest $flops] - $target)}]
      if {$gap < $nearest} {
        set nearest $gap
        set best $size
      }
    }
    if {$best eq ""} {
      remove_buffers $buffer
    } else {
      $inst swapMaster [$db findMaster $best]
      incr added
    }
    estimate_parasitics -placement
    break
  }
  puts [format "clock: column %d local tree ends at %.1f ps, tiles at %.1f ps, %d delay buffers" $column [latest $flops] $target $added]
}
set delay_buffers [get_cells -quiet clock_delay_*]
if {[llength $delay_buffers]} {
  set_dont_touch $delay_buffers
}

# The tree as built: its cells where they stand, and the nets of the H-tree
# with their loads. Two builds from the same placement give the same file.
set file [open $build/reports/cts.htree w]
set names [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_* $name] && ![string match clkbuf* $name]} continue
  set name
}]
foreach name [lsort $names] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "cell %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
foreach net $tree_nets {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $file "net [$net getName] [lsort $pins]"
}
close $file

# Fast corner beside the slow one, for hold, with the tile's fast view
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $tile_views/rzfp_tile_FF.lib
set fast_libraries [lmap library [get_libs *] {
  set name [get_name $library]
  if {$name in $slow_libraries} continue
  set name
}]
define_scene SS -liberty $slow_libraries
define_scene FF -liberty [concat $fast_libraries $sram_masters]

# Constraints again on the built tree, so that port budgets count from the
# mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair, with the same 5 ps of hold in hand as the tile
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
stage_report $build cts
report_clock_latency > $build/reports/cts.latency
report_cts -out_file $build/reports/cts.tree

# The kit has one set of wire values, so the files of the two scenes are the
# same and one is kept
estimate_parasitics -placement -spef_file $build/cts.spef
file rename -force $build/cts_SS.spef $build/cts.spef
file delete $build/cts_FF.spef

# The H-tree's wires keep four times the spacing on M6 and M7, two free
# tracks on each side, at the layers' own width. A wider wire is not in their
# table of widths, and the router then drops the whole rule, spacing too:
# signal wires ran on the next track and the east taps came 22 ps late (r16).
if {[$block findNonDefaultRule clock_spacing] eq "NULL"} {
  create_ndr -name clock_spacing -spacing {M6:M7 *4}
}
foreach net $tree_nets {
  assign_ndr -ndr clock_spacing -net [$net getName]
}

# Every net between the tree's buffers keeps to M6 and M7 and is routed
# before the signals. Left to the router, the inner columns' second level
# and the east's first level ran 30 um on M4 and M5 where the spine's buses
# held the M6 tracks, and their taps came up to 35 ps after the outer
# columns' (r21).
source tools/tree_hooks.tcl
route_first_on_layers M6-M7 [lmap net $tree_nets {
  if {[string match clock_pin_* [$net getName]]} continue
  $net getName
}]

write_db $build/cts.odb.tmp
file rename -force $build/cts.odb.tmp $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
