# Tile settings

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

set design rzfp_tile
set build $::env(BUILD)/tile
set sdc constraints/tile_func.sdc

# Outline, fixed at RTL freeze so that the routed tile's cells, taps and
# memories fill 62% of the core. The core keeps two rows and ten sites clear
# of the edge for the ports.
set die_area {0 0 146 113.6}
set core_area {0.54 0.54 145.46 112.86}
set row_height 0.27
set site_width 0.054

# Layers
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_edge_south M5
set pin_layer_edge_side M4

# Ring ports sit below the memory column, near the spine
set ring_span {1.0 27.0}

# Placement
set density 0.68

# Another speed grade's settings, where make builds one (GRADE)
if {[info exists ::env(GRADE)]} {
  source flow/$::env(GRADE)/settings.tcl
}
