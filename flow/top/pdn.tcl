# Top power grid: rails and M5 straps under the top's own cells, M6 and M7
# straps over the spine and the tiles, and the M8/M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs start 0.52 um below the south tiles' north edge, so the
# outermost pairs in the spine lie over the tiles and the M5 straps end at
# the last rows, 2 um from the tiles' pins. A pair 0.2 um above the south
# tiles, or one over the north tiles' pins, left pins that the router could
# not reach.
set m6_offset [expr {fmod($spine_bottom - 0.52 - [lindex $core_area 1], 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 3.0
# The mesh carries 0.4 W, and M8 and M9 straps are 2 um at most. M8 has a
# strap of each net every 20 um (VSS on y = 10 + 20k, VDD on 20 + 20k). M9
# has a pair of straps 10 um apart under every column of bumps (VSS pairs
# round x = 20 + 40k, VDD pairs round 40 + 40k). Offsets count from the
# core's corner at 1.08 um to a strap's centre.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 8.0 -pitch 20 -offset 8.92
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40 -offset 13.92 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40 -offset 23.92 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40 -offset 33.92 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40 -offset 43.92 -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles bring their supply pins up on M5, under the M6 straps
define_pdn_grid -name tiles -macro -cells rzfp_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen
