# Functional ECO on a routed top: hresetn's assertion taken into hclk by one
# register. The register goes into the scan chain behind the bus link flag,
# and the port's buffered net reaches its old loads through an OR with the
# register's value. Only the new cells are placed and only the nets they
# touch are routed again.

source flow/top/setup.tcl
source flow/common/routing.tcl

set start $::env(ECO_START)
set build $::env(ECO_BUILD)
file mkdir $build/reports

read_db $start/final.odb
set_dont_use $dont_use
source $platform/setRC.tcl
define_corners [list $tile_views/rzfp_tile_FF.lib]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed top"
  }
  return $inst
}

proc new_cell {master name} {
  global block db
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: could not make $name ($master)"
  }
  return $cell
}

# The register as the new synthesis names it
set synth [open $build/synth.v]
set flop_name ""
while {[gets $synth line] >= 0} {
  if {[regexp {^\s*(DFF\S+)\s+\\?(bus_reset_seen_n\$\S+)} $line -> master name]} {
    set flop_name $name
    set flop_master $master
  }
}
close $synth
if {$flop_name eq ""} {
  error "eco: the new synthesis has no register bus_reset_seen_n"
}

remove_fillers
global_route -start_incremental

# The register, a scan twin on the clock and scan enable of the bus link
# flag and right behind it in its chain
set sibling [instance {u_sync.bus_up$_DFFE_PP_}]
set twin [scan_twin $flop_master]
if {$twin eq ""} {
  error "eco: no scan twin of $flop_master"
}
set flop [new_cell $twin $flop_name]
set touched {}
foreach pin {CLK SE} {
  set net [[$sibling findITerm $pin] getNet]
  [$flop findITerm $pin] connect $net
  lappend touched $net
}
set chain [[$sibling findITerm QN] getNet]
set flop_output [odb::dbNet_create $block "${flop_name}_QN"]
[$flop findITerm QN] connect $flop_output
foreach iterm [$chain getITerms] {
  set pin [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  if {($pin eq "SI" && [$inst findITerm SE] ne "NULL") || ($pin eq "A" && [string match scan_out*_gate [$inst getName]])} {
    $iterm disconnect
    $iterm connect $flop_output
    puts "eco: chain [$sibling getName] -> $flop_name -> [$inst getName]/$pin"
  }
}
[$flop findITerm SI] connect $chain
lappend touched $chain
lassign [$sibling getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED

# hresetn behind the buffer that the port drives, into the register and,
# through an OR with the register's value, to the old loads
set port [$block findBTerm hresetn]
set port_buffer ""
foreach iterm [[$port getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "eco: hresetn drives no buffer"
}
set reset_net [[$port_buffer findITerm Y] getNet]
set reset_loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reset_loads $iterm
  }
}
[$flop findITerm D] connect $reset_net

set inverter [new_cell INVx1_ASAP7_75t_R bus_reset_seen_inv]
[$inverter findITerm A] connect $flop_output
set seen [odb::dbNet_create $block bus_reset_seen_n]
[$inverter findITerm Y] connect $seen
set gate [new_cell OR2x2_ASAP7_75t_R bus_reset_gate]
[$gate findITerm A] connect $reset_net
[$gate findITerm B] connect $seen
set gated [odb::dbNet_create $block bus_reset_gated_n]
[$gate findITerm Y] connect $gated
foreach iterm $reset_loads {
  $iterm disconnect
  $iterm connect $gated
}
set added [list $flop $inverter $gate]
lappend touched $reset_net $flop_output $seen $gated
puts "eco: hresetn from [$port_buffer getName] into [llength $reset_loads] loads through bus_reset_gate"

# Each new cell starts at the centre of the cells it connects to, then the
# new cells alone are legalized
set added_names [lmap inst $added {$inst getName}]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {$pass == 0 && [$neighbour getName] in $added_names} continue
        if {[$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "eco: added [$inst getName] ([[$inst getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Nets whose pins changed are routed again
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $added] cells added, [llength [lsort -unique $touched]] nets touched, $rerouted of them unrouted for the router"
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
fill_rows

# Database, netlist and figures
drt::check_drc -output_file $build/reports/patch_check.rpt
extract_for_timing $build/patch.spef
write_db $build/patch.odb.tmp
file rename -force $build/patch.odb.tmp $build/patch.odb
write_def $build/patch.def
write_verilog $build/patch.v
