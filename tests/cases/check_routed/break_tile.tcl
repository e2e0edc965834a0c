# A routed tile broken in every way that check_routed judges: four memories
# unplaced, unfixed, moved onto another and pushed off the die, a cell's VDD
# pin cut, a net's wires removed, the router's check run over the moved
# memory, and an SDC with a bare output bus, a port that does not exist and
# uncertainties that no path meets. The pending list adds a row for the hold
# misses only, so those must pass as pending while setup fails.

set level tile
source flow/tile/setup.tcl
set out $::env(OUT)
file mkdir $out/reports
read_db $build/final.odb
set block [ord::get_db_block]

# Memories
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
lassign $memories unplaced unfixed moved pushed
$unplaced setPlacementStatus NONE
$unfixed setPlacementStatus PLACED
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$unfixed getBBox] xMin] + 2000}] [expr {[[$unfixed getBBox] yMin] + 2000}]
$moved setPlacementStatus FIRM
set die [$block getDieArea]
$pushed setPlacementStatus PLACED
$pushed setLocation [expr {[$die xMax] - [[$pushed getBBox] dx] / 2}] [[$pushed getBBox] yMin]
$pushed setPlacementStatus FIRM

# Supply pin
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "break: VDD of [$inst getName] cut"
    break
  }
}

# Wires of one signal net
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getITermCount] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "break: wires of [$net getName] removed"
    break
  }
}

# Router reports: the check of the final database, over the moved memory
set box [$moved getBBox]
drt::check_drc -output_file $out/reports/final_check.rpt -box [list [$box xMin] [$box yMin] [expr {[$box xMin] + 10000}] [expr {[$box yMin] + 10000}]]
foreach report {route_drc.rpt route_check.rpt} {
  file copy -force $build/reports/$report $out/reports/$report
}
write_db $out/final.odb

# Constraints
set stream [open $sdc]
set text [read $stream]
close $stream
set bare [string map {{ st_data[*]} {}} $text]
if {$bare eq $text} {
  error "break: no st_data in the output delays of $sdc"
}
set stream [open $out/tile_func.sdc w]
puts $stream $bare
puts $stream "# Broken on purpose: a port that does not exist"
puts $stream {set_false_path -from [get_ports no_such_port]}
puts $stream "# Broken on purpose: uncertainties that no path meets"
puts $stream {set_clock_uncertainty -setup 400 [get_clocks clk]}
puts $stream {set_clock_uncertainty -hold 100 [get_clocks clk]}
close $stream

# Pending list
file copy -force signoff/pending $out/pending
set stream [open $out/pending a]
puts $stream "tile:slack:hold/func/*       planted by the broken case of check_routed: the hold uncertainty is 100 ps"
close $stream
