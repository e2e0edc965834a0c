# Top power grid: rails and M5 straps under the top's own cells, M6 and M7
# straps over the spine and the tiles, and the M8/M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Tile pin rows. The drop analysis loads each tile on one point of every
# supply pin, at the mean height of its pin shapes, so the whole tile current
# enters the top grid along one row per row of tiles. An M6 pair straddles
# each of these rows and an M8 pair lies on it.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rzfp_tile"} continue
  set middle 0.0
  foreach net {VDD VSS} {
    set middle [expr {$middle + [lindex [[$inst findITerm $net] getAvgXY] 2] / 2.0 / $dbu}]
  }
  dict set rows [$inst getOrient] $middle
}
set south_row [dict get $rows R180]
set north_row [dict get $rows R0]
set core_bottom [lindex $core_area 1]

# M6 pairs about 5.4 um apart, a whole number of pitches between the rows
set m6_width 0.288
set m6_spacing 0.096
set m6_half [expr {($m6_width + $m6_spacing) / 2}]
set m6_pitch [expr {($north_row - $south_row) / round(($north_row - $south_row) / 5.4)}]
set m6_first [expr {$south_row - floor(($south_row - $core_bottom - 0.5) / $m6_pitch) * $m6_pitch}]

# No pair may lie in the 2 um between a tile and the spine's rows, where the
# M5 straps run down to it, nor over the tiles' pins along that edge. A pair
# 0.2 um above the south tiles, or one over the north tiles' pins, left pins
# that the router could not reach.
set reach [expr {$m6_half + $m6_width / 2}]
for {set centre $m6_first} {$centre < [lindex $core_area 3]} {set centre [expr {$centre + $m6_pitch}]} {
  set low [expr {$centre - $reach}]
  set high [expr {$centre + $reach}]
  if {($high > $spine_bottom - 0.5 && $low < $spine_bottom + 2) || ($low < $spine_top + 0.5 && $high > $spine_top - 2)} {
    error "pdn: M6 pair at [format %.3f $centre] um lies over the tiles' pins or within 2 um of them"
  }
}

# M8 pairs on a pitch that centres one on each tile row. Straps under 1 um
# need 0.5 um of spacing against 1.0 um for wider ones, so both straps of a
# pair lie close to the M6 pair below.
set m8_width 0.96
set m8_spacing 0.5
set m8_half [expr {($m8_width + $m8_spacing) / 2}]
set m8_pitch [expr {($north_row - $south_row) / 32}]
set m8_first [expr {$south_row - floor(($south_row - $core_bottom - 1.0) / $m8_pitch) * $m8_pitch}]

# Bump columns as scripts/bump_sources.py places them: 20 um apart for both
# nets, centred on the die, each pad 4 um or more inside it
set die_width [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
set columns [expr {int(floor(($die_width - 24) / 20)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * 20) / 2}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch [format %.4f $m6_pitch] \
  -offset [format %.4f [expr {$m6_first - $m6_half - $core_bottom}]] -starts_with GROUND
# The M7 offset keeps every pair at least 0.27 um clear of the clock trunk at
# x = 312 and of the stubs to the tiles' clock pins at x = 78 + 156k
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.416 -pitch 5.4 -offset 1.804
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch [format %.4f $m8_pitch] \
  -offset [format %.4f [expr {$m8_first - $m8_half - $core_bottom}]] -starts_with GROUND

# M9 has four straps of each net in every 40 um, 5 um apart, all under the
# net's column of bumps. Offsets count from the core's corner to a strap's
# centre.
set core_left [lindex $core_area 0]
foreach {net centre} [list VSS $first_column VDD [expr {$first_column + 20}]] {
  foreach side {-7.5 -2.5 2.5 7.5} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40 -offset [expr {$centre + $side - $core_left}] -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles bring their supply pins up on M5, under the M6 straps. Over a tile
# the M7 pairs sit on its own pin pairs instead of on the core's pitch, which
# the tile columns, 156 um apart, do not share. On that pitch the pins of the
# south tiles lay up to 2.4 um along the M6 strap from the nearest M7 strap
# of their net, and that M6 run carried the largest part of the drop.
set tile_master [[ord::get_db] findMaster rzfp_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
foreach net {VDD VSS} {
  set xs {}
  foreach pin [[$tile_master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set xs [lsort -real $xs]
  set pin_x($net) [lindex $xs 0]
  set pin_pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
}
set m7_width 0.416
set m7_spacing 0.416
set m7_half [expr {($m7_width + $m7_spacing) / 2}]
set pair [expr {($pin_x(VDD) + $pin_x(VSS)) / 2}]
set west_net [expr {$pin_x(VSS) < $pin_x(VDD) ? "GROUND" : "POWER"}]
set east_net [expr {$west_net eq "GROUND" ? "POWER" : "GROUND"}]
foreach {orient centre first} [list R0 $pair $west_net R180 [expr {$tile_width - $pair}] $east_net] {
  set offset [expr {fmod($centre - $m7_half, $pin_pitch)}]
  define_pdn_grid -name tiles_$orient -macro -cells rzfp_tile -orient $orient -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid tiles_$orient -layer M7 -width $m7_width -spacing $m7_spacing -pitch [format %.4f $pin_pitch] \
    -offset [format %.4f $offset] -starts_with $first
  add_pdn_connect -grid tiles_$orient -layers {M5 M6}
  add_pdn_connect -grid tiles_$orient -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid tiles_$orient -layers {M7 M8}
}

pdngen
