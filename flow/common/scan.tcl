# Scan insertion by database edits: swap after the floorplan, stitch by
# location after a first global placement

# Scan twin of a plain flop (QN only in both), or empty
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
    return SDF${edge}x${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Every plain flop becomes its scan twin, with SE on scan_en. The twin is a
# new instance under the old name, since the kit's twins have two more pins.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped"
  return $swapped
}

# Clock root (a port name) of a flop, through buffers, inverters and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($pin eq "CLK" || $pin eq "A")} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Synchronizer stages by register name (sync_2ff holds stage1 and q)
proc sync_stage {inst} {
  if {[regexp {^(.*)\.stage1\$} [$inst getName] -> prefix]} {
    return [list first $prefix]
  }
  if {[regexp {^(.*)\.q\$} [$inst getName] -> prefix]} {
    return [list second $prefix]
  }
  return {}
}

# Flops on a serpentine through bands of the given height
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Each synchronizer's first stage shifts straight into its own second stage,
# so no chain ends on a first stage and no first stage feeds another flop.
proc pair_synchronizers {order} {
  set firsts {}
  set seconds {}
  foreach inst $order {
    lassign [sync_stage $inst] kind prefix
    if {$kind eq "first"} {
      dict set firsts $prefix $inst
    } elseif {$kind eq "second"} {
      dict set seconds $prefix $inst
    }
  }
  set result {}
  foreach inst $order {
    lassign [sync_stage $inst] kind prefix
    if {$kind eq "second" && [dict exists $firsts $prefix]} continue
    lappend result $inst
    if {$kind eq "first" && [dict exists $seconds $prefix]} {
      lappend result [dict get $seconds $prefix]
    }
  }
  return $result
}

# Stitch the scan flops clocked from one root into chains between the given
# ports, cut from one serpentine so each chain covers its own area.
proc scan_stitch {root chains {band 10.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    if {[clock_root $inst] eq $root} {
      lappend flops $inst
    }
  }
  set order [pair_synchronizers [serpentine $flops [expr {round($band * $dbu)}]]]
  set count [llength $chains]
  set total [llength $order]
  if {$total < $count} {
    error "scan: $total flops on $root for $count chains"
  }
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] scan_in scan_out
    set end [expr {($total * ($k + 1)) / $count}]
    set members [lrange $order $start [expr {$end - 1}]]
    # A chain must not end on a first stage; move the cut by one if it does
    if {[lindex [sync_stage [lindex $members end]] 0] eq "first" && $end < $total} {
      incr end
      set members [lrange $order $start [expr {$end - 1}]]
    }
    set start $end

    set previous [port_net $scan_in]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of $inst QN]
    }

    # The RTL ties the scan output low: drop the tie and drive it from the chain
    set out [$block findBTerm $scan_out]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      set iterms [$old getITerms]
      if {[llength $iterms] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex $iterms 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
    }

    # The chain's last flop has no reset, so the output is gated by scan_en
    # and stays low in the functional mode
    set stem [string map {[ _ ] {}} $scan_out]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] ${stem}_gate]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_en]
    set net [odb::dbNet_create $block ${stem}_gated]
    [$gate findITerm Y] connect $net
    $out connect $net
    set box [[lindex $members end] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    puts "scan: chain $scan_in -> $scan_out, [llength $members] flops"
  }
}
