# Top settings

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

set design rzfp_top
set build $::env(BUILD)/top
set sdc constraints/top_func.sdc

# The hardened tile, by the views of its placed layout, or by those handed
# off from its routed layout where TILE_VIEWS names them
set tile_views $::env(BUILD)/tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
read_lef $tile_views/rzfp_tile.lef
read_liberty $tile_views/rzfp_tile_$corner.lib

# Outline: two rows of four tiles around the spine, 5 um edge margin and
# 10 um channels
set die_area {0 0 624 293.2}
set core_area {1.08 1.08 622.92 292.11}
set margin 5
set channel 10
set spine_bottom 118.6
set spine_top 174.6

# Keep-out for the process and thermal monitor: no cells and no wires on
# M1 to M7
set keepout {136 126.6 176 166.6}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Midline channel between columns 1 and 2, which carries the AHB ports north
# and the clock, reset and scan ports south
set midline {307 317}
set clock_root {312 0}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set density 0.60

# Another speed grade's settings, where make builds one (GRADE)
if {[info exists ::env(GRADE)]} {
  source flow/$::env(GRADE)/settings.tcl
}
