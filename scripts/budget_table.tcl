# Port budget table of one level, written from its constraints so that no
# budget is typed twice. Run by tclsh:
#
#   tclsh scripts/budget_table.tcl NETLIST MODULE SDC [SDC ...] > TABLE.rst
#
# Each SDC is evaluated with stand-ins for the timing commands that record
# the input and output delays, the clocks and the exceptions. The port widths
# and directions come from the module's header in the netlist. A command that
# this script does not know, a port that the netlist lacks, or a port of the
# netlist that no SDC constrains, stops it with an error.

if {$argc < 3} {
  puts stderr "usage: tclsh scripts/budget_table.tcl NETLIST MODULE SDC..."
  exit 2
}
lassign $argv netlist module
set sdcs [lrange $argv 2 end]

# Ports of the module: name -> {direction width}
proc read_ports {netlist module} {
  set file [open $netlist]
  set inside 0
  set ports [dict create]
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp "^\\s*module\\s+$module\\M" $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(input|output|inout)\s*(\[([0-9]+):([0-9]+)\])?\s*([^;]+);} $line -> direction range high low names]} {
      set width [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
      foreach name [split $names ,] {
        dict set ports [string trim $name] [list $direction $width]
      }
    } elseif {[dict size $ports] && [regexp {^\s*(wire|[A-Za-z_])} $line]} {
      # The declarations of a written netlist come first
      break
    }
  }
  close $file
  if {![dict size $ports]} {
    error "budget_table: no ports of module $module in $netlist"
  }
  return $ports
}

set ports [read_ports $netlist $module]

# Stand-ins. A port list is {PORTS pattern ...}; a bit pattern names its bus.
proc get_ports {patterns} { return [list PORTS {*}$patterns] }
proc all_inputs {} { return [list PORTS ALL_INPUTS] }
proc all_outputs {} { return [list PORTS ALL_OUTPUTS] }
proc get_clocks {names} { return [list CLOCKS {*}$names] }
proc get_lib_cells {names} { return [list LIBCELLS {*}$names] }
proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin MEAN_ARRIVAL] }
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
                 set_max_transition} {
  proc $command {args} {}
}
rename source tcl_source
proc source {path} {
  # The sign-off command's arrival helper: its only use here is at_mean_arrival
  if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
    error "budget_table: unexpected source $path"
  }
}
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  if {$name eq "" || ![string is double -strict $period]} {
    error "budget_table: unparsed create_clock $args"
  }
  dict set ::clocks $name $period
}
proc delay {kind args} {
  set clock ""
  set bound ""
  set rest {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max - -min { set bound [string range $word 1 end] }
      default { lappend rest $word }
    }
  }
  lassign $rest value list
  if {$clock eq "" || $bound eq "" || [lindex $list 0] ne "PORTS" || ![string is double -strict $value]} {
    error "budget_table: unparsed $kind delay: $args"
  }
  foreach pattern [lrange $list 1 end] {
    set port [regsub {\[.*$} $pattern {}]
    if {![dict exists $::ports $port]} {
      error "budget_table: $::current names $pattern, which $::module lacks"
    }
    set width [lindex [dict get $::ports $port] 1]
    if {[regexp {\[([0-9]+)\]$} $pattern -> bit]} {
      set bits [list $bit]
    } elseif {$pattern eq $port || $pattern eq "$port\[*\]"} {
      set bits {}
      for {set b 0} {$b < $width} {incr b} { lappend bits $b }
    } else {
      error "budget_table: unparsed port pattern $pattern"
    }
    foreach bit $bits {
      dict set ::budgets $::mode $port $bit $kind clock $clock
      dict set ::budgets $::mode $port $bit $kind $bound $value
    }
  }
}
proc set_input_delay {args} { delay input {*}$args }
proc set_output_delay {args} { delay output {*}$args }
proc set_max_delay {args} {
  lappend ::exceptions [list $::mode set_max_delay {*}$args]
  # A port with a delay bound of its own in place of a budget
  set value [lindex $args 0]
  set at [lsearch -exact $args -from]
  if {$at >= 0 && [lindex $args $at+1 0] eq "PORTS"} {
    foreach port [lrange [lindex $args $at+1] 1 end] {
      dict set ::bounded $::mode $port $value
    }
  }
}
proc set_false_path {args} { lappend ::exceptions [list $::mode set_false_path {*}$args] }
proc unknown {args} { error "budget_table: $::current: unknown command [lindex $args 0]" }

set budgets [dict create]
set bounded [dict create]
set exceptions {}
set modes {}
foreach sdc $sdcs {
  set current $sdc
  set clocks [dict create]
  set mode [regsub {^[^_]*_} [file rootname [file tail $sdc]] {}]
  lappend modes $mode
  namespace eval :: [list tcl_source $sdc]
  if {![info exists cycle]} {
    error "budget_table: $sdc sets no cycle"
  }
  dict set cycles $mode clocks $clocks
  dict set cycles $mode cycle $cycle
  if {[info exists bus_cycle]} {
    dict set cycles $mode bus_cycle $bus_cycle
  }
  unset -nocomplain cycle bus_cycle
}

# Every signal port but the clocks has a budget in every mode
set clock_ports {}
foreach mode $modes {
  foreach clock [dict keys [dict get $cycles $mode clocks]] {
    lappend clock_ports $clock
  }
}
foreach mode $modes {
  dict for {port info} $ports {
    if {$port in $clock_ports} continue
    set kind [expr {[lindex $info 0] eq "output" ? "output" : "input"}]
    if {[dict exists $bounded $mode $port]} continue
    for {set bit 0} {$bit < [lindex $info 1]} {incr bit} {
      if {![dict exists $budgets $mode $port $bit $kind max] || ![dict exists $budgets $mode $port $bit $kind min]} {
        error "budget_table: port $port bit $bit has no $kind budget in mode $mode"
      }
    }
  }
}

proc cycle_of {mode clock} {
  # Budgets are shares of the functional cycle of their clock in every mode
  if {$clock eq "hclk"} {
    return [dict get $::cycles $mode bus_cycle]
  }
  return [dict get $::cycles $mode cycle]
}

proc row {cells widths} {
  set line {}
  foreach cell $cells width $widths {
    lappend line [format "%-*s" $width $cell]
  }
  return [string trimright [join $line "  "]]
}

set header {port bits dir clock {outside max (ps)} {share} {outside min (ps)} {inside (ps)}}
set widths {16 4 3 5 16 5 16 11}
set rule [row [lmap w $widths {string repeat = $w}] $widths]

puts "Port budgets of $module"
puts [string repeat = [string length "Port budgets of $module"]]
puts ""
puts "Generated by scripts/budget_table.tcl from [join $sdcs {, }] and the"
puts "ports of $module in [file tail $netlist]. Do not edit."
puts ""
puts "Each port's delay outside the level is set against the clock's mean arrival"
puts "at the level's registers (at_mean_arrival in the SDC). An input's"
puts "'outside max' is the time that the logic driving it may take, an output's"
puts "the time that the logic it drives may take; 'inside' is what the level"
puts "keeps of the cycle. The early bound ('outside min') is what the other"
puts "side must at least take, for hold."
foreach mode $modes {
  puts ""
  set title "Mode $mode"
  puts $title
  puts [string repeat - [string length $title]]
  puts ""
  set text {}
  foreach {clock period} [dict get $cycles $mode clocks] {
    lappend text "$clock period $period ps"
  }
  puts "Clocks: [join $text {, }]. Shares are of the functional cycle."
  puts ""
  puts $rule
  puts [row $header $widths]
  puts $rule
  foreach port [lsort -dictionary [dict keys $ports]] {
    if {$port in $clock_ports} continue
    lassign [dict get $ports $port] direction width
    set kind [expr {$direction eq "output" ? "output" : "input"}]
    if {![dict exists $budgets $mode $port $kind] && [dict exists $bounded $mode $port]} {
      puts [row [list $port $width [string range $direction 0 2] - - - - \
        "[dict get $bounded $mode $port] (max_delay)"] $widths]
      continue
    }
    # Bits with the same budget share a row
    set runs {}
    for {set bit 0} {$bit < $width} {incr bit} {
      set entry [dict get $budgets $mode $port $bit $kind]
      set key [list [dict get $entry clock] [dict get $entry max] [dict get $entry min]]
      if {[llength $runs] && [lindex $runs end 0] eq $key && [lindex $runs end 2] == $bit - 1} {
        lset runs end 2 $bit
      } else {
        lappend runs [list $key $bit $bit]
      }
    }
    foreach run $runs {
      lassign $run key first last
      lassign $key clock max min
      set name $port
      if {[llength $runs] > 1} {
        set name [expr {$first == $last ? "$port\[$first\]" : "$port\[$last:$first\]"}]
      }
      set cycle [cycle_of $mode $clock]
      puts [row [list $name [expr {$last - $first + 1}] [string range $direction 0 2] $clock [format %.1f $max] \
        [format %.3f [expr {$max / double($cycle)}]] [format %.1f $min] [format %.1f [expr {$cycle - $max}]]] $widths]
    }
  }
  puts $rule
}
if {[llength $exceptions]} {
  puts ""
  puts "Exceptions"
  puts "----------"
  puts ""
  foreach exception $exceptions {
    set text [lrange $exception 1 end]
    set text [regsub -all {\{?(PORTS|CLOCKS) ([^\}]*)\}?} $text {[\1 \2]}]
    puts "- [lindex $exception 0]: ``[string map {PORTS get_ports CLOCKS get_clocks} $text]``"
  }
}
