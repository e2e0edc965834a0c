# Last routed database of a level (LEVEL) against the gate that CI holds it to

set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/common/routing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [setting DB $build/final.odb]
set parasitics [setting SPEF $build/final.spef]
set reports [setting REPORTS $build/reports]
set constraints [setting SDC $sdc]
set pending_file [setting PENDING signoff/pending]

set passed 0
set failed 0
set listed 0

proc check {ok text} {
  if {$ok} {
    incr ::passed
    puts "pass: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}

proc finish {} {
  set verdict [expr {$::failed ? "FAIL" : "PASS"}]
  puts "check_routed $::level: $verdict ($::passed passed, $::failed failed, $::listed pending)"
  exit [expr {$::failed ? 1 : 0}]
}

proc sample {names} {
  if {![llength $names]} {
    return ""
  }
  set more [expr {[llength $names] > 5 ? " ..." : ""}]
  return " ([join [lrange $names 0 4] {, }]$more)"
}

foreach file [list $database $parasitics $constraints $pending_file $reports/final_check.rpt $reports/route_drc.rpt] {
  if {![file exists $file]} {
    check 0 "input $file is missing"
  }
}
if {$failed} {
  finish
}

# Pending rows, KEY and reason. Only slack rows (LEVEL:slack or
# LEVEL:slack:ITEM, with * in LEVEL and ITEM) let a miss of this gate pass.
set slack_rows {}
set number 0
set stream [open $pending_file]
foreach line [split [read $stream] \n] {
  incr number
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
  if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
    check 0 "$pending_file line $number is no KEY and reason: $line"
    continue
  }
  set parts [split $key :]
  if {[lindex $parts 1] eq "slack" && [llength $parts] <= 3 && [string match [lindex $parts 0] $level]} {
    lappend slack_rows [list $key [expr {[llength $parts] == 3 ? [lindex $parts 2] : "*"}]]
  }
}
close $stream

proc pending_row {item} {
  foreach row $::slack_rows {
    lassign $row key pattern
    if {[string match $pattern $item]} {
      return $key
    }
  }
  return ""
}

read_db $database
set block [ord::get_db_block]

# Macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] > 0}] "macros: [llength $macros] in the database"
set unplaced {}
set loose {}
set outside {}
foreach inst $macros {
  set status [$inst getPlacementStatus]
  if {![$inst isPlaced]} {
    lappend unplaced "[$inst getName] $status"
  } elseif {$status ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] $status"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
check [expr {![llength $unplaced]}] "macro placed: [llength $unplaced] of [llength $macros] unplaced[sample $unplaced]"
check [expr {![llength $loose]}] "macro fixed: [llength $loose] of [llength $macros] not FIXED[sample $loose]"
check [expr {![llength $outside]}] "macro inside the die: [llength $outside] off it[sample $outside]"
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
check [expr {![llength $overlaps]}] "macro overlap: [llength $overlaps] overlapping pairs[sample $overlaps]"

# Supplies
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set ok [expr {$net ne "NULL" && [$net getSigType] eq $type && [llength [$net getSWires]] && [llength [$net getBTerms]]}]
  check $ok "supply net $name: $type, with a port and a grid"
}
set miswired {}
set unpowered {}
foreach inst [$block getInsts] {
  set pins 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      set on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      lappend miswired "[$inst getName]/[[$iterm getMTerm] getName] on $on"
    }
  }
  if {!$pins} {
    lappend unpowered "[$inst getName] ([[$inst getMaster] getName])"
  }
}
check [expr {![llength $miswired]}] "supply pins on VDD and VSS: [llength $miswired] on another net or none[sample $miswired]"
check [expr {![llength $unpowered]}] "supply pins: [llength $unpowered] instances have none[sample $unpowered]"

# Routing: every signal net with two pins or more has wires
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  incr nets
  if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
    lappend unrouted [$net getName]
  }
}
check [expr {$nets > 0 && ![llength $unrouted]}] "routing: [llength $unrouted] of $nets signal nets have no routing[sample $unrouted]"

# Router reports: the check of the final database and each routing pass
# found in the folder. An empty report is a clean one.
set drc_files [list $reports/final_check.rpt $reports/route_drc.rpt]
foreach file [concat [glob -nocomplain $reports/route_check.rpt] [lsort [glob -nocomplain $reports/eco_drc_*.rpt]]] {
  lappend drc_files $file
}
foreach file $drc_files {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {[string trim $text] ne "" && !$violations} {
    check 0 "router report [file tail $file]: holds text but no violation entry that could be read"
  } else {
    set kinds {}
    foreach {line kind} [regexp -all -inline -line {violation type:\s*(\S.*)$} $text] {
      lappend kinds [string trim $kind]
    }
    set kinds [lsort -unique $kinds]
    check [expr {!$violations}] "router report [file tail $file]: $violations violations[sample $kinds]"
  }
}

# Timing of the functional mode at SS and FF on the final extraction. The
# SDC is read as sign-off reads it, with scan_en and test_mode held at 0.
source $platform/setRC.tcl
if {$level eq "top"} {
  define_corners [list $tile_views/rzfp_tile_FF.lib]
} else {
  define_corners
}
read_spef $parasitics
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages {read_sdc $constraints}} error]} {
  check 0 "constraints: $constraints could not be read: $error"
  finish
}
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing).*$} $messages]
check [expr {![llength $unmatched]}] "constraints: [llength $unmatched] warnings that a name or command in [file tail $constraints] matches nothing[sample $unmatched]"
set_propagated_clock [all_clocks]

with_output_to_variable setup_text {check_setup -verbose}
set warnings {}
set current ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning:\s*(.*)$} $line -> text]} {
    set current [llength $warnings]
    lappend warnings [list $text {}]
  } elseif {[string trim $line] ne "" && $current ne ""} {
    lset warnings $current 1 [concat [lindex $warnings $current 1] [list [string trim $line]]]
  } elseif {[string trim $line] ne ""} {
    check 0 "check_setup: line that could not be read: $line"
  }
}
# check_setup also names input ports that drive nothing, and the ends of
# paths that only a set_max_delay from an unclocked input bounds (the top's
# rst_n). Sign-off counts neither as unconstrained, so each name is judged
# again here, by whether the port has a load and whether the timer reports a
# bounded path to or from it.
proc timed_path {args} {
  with_output_to_variable text {report_checks {*}$args -format end -group_path_count 1}
  return [regexp -line {\((MET|VIOLATED)\)\s*$} $text]
}
proc find_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins -quiet $name]
}
proc unread_input {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [$net getITermCount] == 0}]
}
set unread {}
set bounded {}
set unbounded 0
foreach warning $warnings {
  lassign $warning text names
  set left {}
  if {[regexp {unconstrained endpoint} $text]} {
    foreach name $names {
      set object [find_object $name]
      if {![llength $object]} {
        lappend left "$name (not found)"
      } elseif {[unread_input $name]} {
        lappend unread $name
      } elseif {[timed_path -to $object]} {
        lappend bounded $name
      } else {
        lappend left $name
      }
    }
  } elseif {[regexp {missing set_input_delay} $text]} {
    foreach name $names {
      set object [get_ports -quiet $name]
      if {[llength $object] && [timed_path -from $object]} {
        lappend bounded $name
      } else {
        lappend left $name
      }
    }
  } else {
    set left $names
    if {![llength $left]} {
      set left [list "no names given"]
    }
  }
  if {[llength $left]} {
    incr unbounded
    check 0 "check_setup: $text, [llength $left] of them not bounded otherwise[sample $left]"
  }
}
if {[llength $unread]} {
  puts "note: [llength $unread] input ports drive nothing, so no path starts or ends there[sample $unread]"
}
if {[llength $bounded]} {
  puts "note: [llength $bounded] ports and pins are timed by a set_max_delay alone[sample $bounded]"
}
if {![llength $warnings]} {
  check 1 "check_setup: no unconstrained endpoint, unclocked register, loop or port without a delay"
} elseif {!$unbounded} {
  check 1 "check_setup: every name it gives is an unread input or is bounded by a set_max_delay"
}

foreach {kind side} {setup max hold min} {
  foreach scene {SS FF} {
    set item $kind/func/$scene
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    if {$slack > 1e6} {
      check 0 "$item: no timed path"
      continue
    }
    if {$slack >= 0} {
      check 1 [format "%s: worst slack %+.1f ps" $item $slack]
      continue
    }
    with_output_to_variable path_text {report_checks -path_delay $side -scenes $scene -format end -group_path_count 1}
    set endpoint "?"
    regexp -line {^(\S+) \(.*VIOLATED} $path_text -> endpoint
    set key [pending_row $item]
    if {$key ne ""} {
      incr listed
      puts [format "pending: %s: worst slack %+.1f ps at %s, listed as %s" $item $slack $endpoint $key]
    } else {
      check 0 [format "%s: worst slack %+.1f ps at %s, and no pending row lists it" $item $slack $endpoint]
    }
  }
}
foreach row $slack_rows {
  lassign $row key pattern
  puts "note: pending row $key covers the items $pattern of this gate"
}

finish
