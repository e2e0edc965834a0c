# Placed level (LEVEL, DEF) against the floorplan and scan targets

set level $::env(LEVEL)
source flow/$level/setup.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/place.def"}]
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {ok text} {
  if {$ok} {
    incr ::passed
    puts "pass: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {a b {tolerance 0.1}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Ports: side, span and layer of each
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc side {x y} {
  lassign $::die_area x0 y0 x1 y1
  if {[near $y $y0 1.0]} { return south }
  if {[near $y $y1 1.0]} { return north }
  if {[near $x $x0 1.0]} { return west }
  if {[near $x $x1 1.0]} { return east }
  return inside
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Each port group: pattern, side, low and high along the edge
proc check_ports {groups top_layer} {
  set names [lmap bterm [$::block getBTerms] {$bterm getName}]
  set seen {}
  foreach {label pattern want low high} $groups {
    set bad {}
    set count 0
    foreach name [lsearch -all -inline -regexp $names $pattern] {
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      incr count
      set place [pin_place $name]
      if {$place eq ""} {
        lappend bad "$name unplaced"
        continue
      }
      lassign $place x y layer
      set along [expr {$want in {north south} ? $x : $y}]
      if {[side $x $y] ne $want || $along < $low || $along > $high} {
        lappend bad "$name at ($x, $y)"
      }
      if {[layer_level $layer] > [layer_level $top_layer]} {
        lappend bad "$name on $layer"
      }
    }
    check [expr {$count > 0 && ![llength $bad]}] "ports $label: $count on the $want edge within $low to $high um [lrange $bad 0 3]"
  }
  set supply {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set seen [$bterm getName] 1
    }
  }
  set left [lmap name $names {expr {[dict exists $seen $name] ? [continue] : $name}}]
  check [expr {![llength $left]}] "every port in a group [lrange $left 0 5]"
}

# Utilization as the plan counts it: cells, taps and macros over the core
proc utilization {} {
  set used 0.0
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$::block getCoreArea]
  set rows 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  return [list [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}] [expr {100.0 * $cells / $rows}]]
}

# Nets reached from a net through buffers and inverters, clock inverters
# too, which repair also puts on data nets
proc through_buffers {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # Buffers, and the gate of scan_en in front of each scan output
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
          && ![regexp {^scan_out_[0-9]+_gate$} [$inst getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $found} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# A chain from a scan input to a scan output, as a list of flops, or an error
proc trace_chain {scan_in scan_out} {
  set net [[$::block findBTerm $scan_in] getNet]
  set flops {}
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      return [list error "$scan_in: open after [llength $flops] flops"]
    }
    set next ""
    set reached_out 0
    foreach reached [through_buffers $net] {
      foreach bterm [$reached getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          set reached_out 1
        }
      }
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      if {$reached_out} {
        return [list ok $flops]
      }
      return [list error "$scan_in: ends after [llength $flops] flops without reaching $scan_out"]
    }
    if {[dict exists $visited [$next getName]]} {
      return [list error "$scan_in: loops at [$next getName]"]
    }
    dict set visited [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Source port of a flop's clock, through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return ""
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc check_chains {chains} {
  set flops {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend flops $inst
    }
  }
  set plain [lmap inst $flops {expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
  check [expr {![llength $plain]}] "every flop is a scan flop ([llength $flops] flops) [lrange $plain 0 3]"

  set enable [through_buffers [[$::block findBTerm scan_en] getNet]]
  set loose 0
  foreach inst $flops {
    if {[[$inst findITerm SE] getNet] ni $enable} {
      incr loose
    }
  }
  check [expr {$loose == 0}] "scan_en reaches every SE pin, over [expr {[llength $enable] - 1}] buffered nets ($loose missed)"

  set on_chain {}
  set lengths {}
  foreach {scan_in scan_out clock} $chains {
    lassign [trace_chain $scan_in $scan_out] status result
    if {$status ne "ok"} {
      check 0 "chain $scan_in: $result"
      continue
    }
    set members $result
    lappend lengths [llength $members]
    set foreign [lmap inst $members {expr {[clock_source $inst] eq $clock ? [continue] : [$inst getName]}}]
    check [expr {![llength $foreign]}] "chain $scan_in -> $scan_out: [llength $members] flops, all clocked from $clock [lrange $foreign 0 3]"
    set last [lindex $members end]
    check [expr {![regexp {\.stage1\$} [$last getName]]}] "chain $scan_in ends on [$last getName], no synchronizer's first stage"
    foreach inst $members {
      dict incr on_chain [$inst getName]
    }
  }
  set missing [lmap inst $flops {expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]}}]
  set twice [dict keys [dict filter $on_chain value {[2-9]*}]]
  check [expr {![llength $missing] && ![llength $twice]}] "every scan flop on exactly one chain ([llength $missing] missing, [llength $twice] twice) [lrange $missing 0 3]"
  return $lengths
}

# Special (supply) wires above a layer, or inside a box on given layers
proc supply_shapes {test} {
  set found 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {[{*}$test [$layer getName] $box]} {
          incr found
        }
      }
    }
  }
  return $found
}

proc above {limit layer box} {
  return [expr {[layer_level $layer] > [layer_level $limit]}]
}

lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign [utilization] util_core util_rows

if {$level eq "tile"} {
  set width [expr {$die_x1 - $die_x0}]
  set centre [expr {$width / 2}]
  lassign $ring_span ring_low ring_high

  # Utilization
  check [expr {$util_core <= 72.0}] [format "utilization %.1f%% of the core (cells, taps, memories), at most 72%%" $util_core]

  # Ports
  lassign [pin_place clk] x y layer
  check [expr {[side $x $y] eq "south" && [near $x $centre 1.0] && $layer eq "M5"}] "clk at the south centre on M5 ($x, $y, $layer)"
  check_ports [list \
    clock {^clk$} south [expr {$centre - 1}] [expr {$centre + 1}] \
    ring-in {^ri_data} west $ring_low $ring_high \
    ring-out {^ro_data} east $ring_low $ring_high \
    spine {^(rst_n|ld_|ul_|dg_|pv_|cm_|st_|scan_|test_mode)} south $die_x0 $die_x1] M5

  # Memories
  set core [$block getCoreArea]
  set core_left [um [$core xMin]]
  set core_right [um [$core xMax]]
  set core_top [um [$core yMax]]
  set groups {hbank {u_hbank[0-3]\.} MY west gbank {u_gbank[0-3]\.} R0 east staging {u_stage[01]\.} {R0 MY} north}
  set orients {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend orients [$inst getOrient]
    }
  }
  check [expr {[llength $orients] == 10 && [llength [lsearch -all -inline -not -regexp $orients {^(R0|MY)$}]] == 0}] "10 memories, in R0 or MY only ($orients)"
  foreach {label pattern want edge} $groups {
    set insts {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $sram_masters && [regexp $pattern [$inst getName]]} {
        lappend insts $inst
      }
    }
    set low 1e9
    set high -1e9
    set bad {}
    foreach inst $insts {
      set box [$inst getBBox]
      set low [expr {min($low, [um [$box yMin]])}]
      set high [expr {max($high, [um [$box yMax]])}]
      if {[$inst getOrient] ni $want || ![$inst isFixed]} {
        lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
      }
      if {$edge eq "west" && ![near [um [$box xMin]] $core_left 1.0]} {
        lappend bad "[$inst getName] off the west edge"
      }
      if {$edge eq "east" && ![near [um [$box xMax]] $core_right 1.0]} {
        lappend bad "[$inst getName] off the east edge"
      }
    }
    if {![near $high $core_top 1.0]} {
      lappend bad "top at $high"
    }
    if {$edge in {west east} && ![near [expr {$high - $low}] 86.4 0.5]} {
      lappend bad "column [expr {$high - $low}] um tall"
    }
    check [expr {[llength $insts] > 0 && ![llength $bad]}] "$label: [llength $insts] memories, $want, on the $edge edge from the north edge $bad"
  }

  # Layers
  check [expr {[lindex [split $signal_layers -] end] eq "M5"}] "signals route up to M5 ($signal_layers)"
  check [expr {[supply_shapes {above M5}] == 0}] "supply wires stay on M5 and below"

  # Chains
  set lengths [check_chains {{scan_in[0]} {scan_out[0]} clk {scan_in[1]} {scan_out[1]} clk}]
  if {[llength $lengths] == 2} {
    lassign $lengths a b
    check [expr {abs($a - $b) <= 0.05 * max($a, $b)}] "chains balanced within 5% ($a, $b)"
  }
} else {
  # Utilization of the rows left to the top's own cells
  check [expr {$util_rows <= 60.0}] [format "top cells fill %.1f%% of the rows, at most 60%%" $util_rows]

  # Tiles at their places, in ring order
  set tile_master [[$block findInst u_tile0] getMaster]
  set step [expr {[um [$tile_master getWidth]] + $channel}]
  set expected {}
  for {set t 0} {$t < 4} {incr t} {
    dict set expected u_tile$t [list [expr {$margin + $t * $step}] $spine_top R0]
    dict set expected u_tile[expr {$t + 4}] [list [expr {$margin + (3 - $t) * $step}] $margin R180]
  }
  dict for {name place} $expected {
    lassign $place x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check 0 "$name missing"
      continue
    }
    set box [$inst getBBox]
    set ok [expr {[near [um [$box xMin]] $x] && [near [um [$box yMin]] $y] && [$inst getOrient] eq $orient && [$inst isFixed]}]
    check $ok "$name at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], planned ($x, $y) $orient"
  }
  for {set t 0} {$t < 8} {incr t} {
    set next [expr {($t + 1) % 8}]
    set out [[[$block findInst u_tile$t] findITerm {ro_data[0]}] getNet]
    set in [[[$block findInst u_tile$next] findITerm {ri_data[0]}] getNet]
    check [expr {$out ne "NULL" && $in in [through_buffers $out]}] "ring link $t -> $next"
  }

  # Keep-out
  lassign $keepout kx0 ky0 kx1 ky1
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $kx0 && [um [$box xMin]] < $kx1 && [um [$box yMax]] > $ky0 && [um [$box yMin]] < $ky1} {
      lappend inside [$inst getName]
    }
  }
  check [expr {![llength $inside]}] "no cell in the keep-out [lrange $inside 0 3]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $kx0 && [um [$box yMin]] <= $ky0 && [um [$box xMax]] >= $kx1 && [um [$box yMax]] >= $ky1} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer $keepout_layers {expr {$layer in $covered ? [continue] : $layer}}]
  check [expr {![llength $missing]}] "routing blockages over the keep-out on $keepout_layers (missing: $missing)"
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $kx0 && [um [$box yMin]] <= $ky0 && [um [$box xMax]] >= $kx1 && [um [$box yMax]] >= $ky1 && ![$blockage isSoft]} {
      set placement 1
    }
  }
  check $placement "placement blockage over the keep-out"
  proc in_keepout {layer box} {
    lassign $::keepout kx0 ky0 kx1 ky1
    return [expr {$layer in $::keepout_layers && [um [$box xMax]] > $kx0 && [um [$box xMin]] < $kx1 && [um [$box yMax]] > $ky0 && [um [$box yMin]] < $ky1}]
  }
  check [expr {[supply_shapes in_keepout] == 0}] "no supply wire in the keep-out on M1 to M7"

  # Ports
  lassign $midline west east
  lassign [pin_place clk] x y layer
  check [expr {[near $x [lindex $clock_root 0] 0.5] && [near $y [lindex $clock_root 1] 1.0]}] "clk at the root ($x, $y, $layer)"
  check_ports [list \
    channel {^ch_} west $spine_bottom $spine_top \
    precoder {^pc_} east $spine_bottom $spine_top \
    ahb {^(h[a-z]+|irq)($|\[)} north $west $east \
    test {^(clk|rst_n|scan_|test_mode)} south $west $east] M7

  # Layers
  check [expr {[lindex [split $signal_layers -] end] eq "M7"}] "signals route up to M7 ($signal_layers)"

  # Chains: tiles carry 0 to 15, the top's own cells one a clock
  check_chains {{scan_in[16]} {scan_out[16]} clk {scan_in[17]} {scan_out[17]} hclk}
  set bad {}
  for {set t 0} {$t < 8} {incr t} {
    foreach k {0 1} {
      set chain [expr {2 * $t + $k}]
      set inst [$block findInst u_tile$t]
      set into [[$inst findITerm "scan_in\[$k\]"] getNet]
      set from [[$inst findITerm "scan_out\[$k\]"] getNet]
      if {$into ni [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
          || [[$block findBTerm "scan_out\[$chain\]"] getNet] ni [through_buffers $from]} {
        lappend bad "u_tile$t chain $k"
      }
    }
  }
  check [expr {![llength $bad]}] "tile chains on scan_in and scan_out 0 to 15 $bad"
}

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
