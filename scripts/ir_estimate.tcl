# Static drop estimate of a placed level (LEVEL) at TT, for sizing its grid

set level $::env(LEVEL)
set corner TT
source flow/$level/setup.tcl
read_db $build/place.odb
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Propagated activity runs far past one toggle a cycle through XOR trees,
# which put 4.6 mW into 24 um2 of the tile, so one activity holds everywhere.
set_power_activity -global -activity 0.1 -duty 0.5

set block [ord::get_db_block]
# Each SRAM draws the specification's power. Each tile draws 67.1 mW, its
# power under the workload at sign-off (r13), since 0.1 everywhere gave only
# 46.5 mW.
set tile_mw [expr {[info exists ::env(TILE_MW)] ? $::env(TILE_MW) : 67.1}]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0020 }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0025 }
    rzfp_tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_mw / 1000.0}] }
  }
}
report_power

# The kit leaves M8 and M9 without resistance. This estimate gives them 0.01,
# far below the 0.401 ohm a square of sign-off's analysis (r18), so it reads
# drop in the M8 and M9 mesh low and is no guide there.
if {$level eq "top"} {
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01
}

# The top is fed at the points that sign-off takes, as 2 um squares on M9
set bump_text ""
if {$level eq "top"} {
  set file [open signoff/top_bumps.toml]
  set bump_text [read $file]
  close $file
}
foreach net {VDD VSS} {
  set options [list -voltage_file $build/reports/ir_$net.csv]
  if {$level eq "top"} {
    if {![regexp "\n$net = \\\[(\[^\n\]*)\\\]" $bump_text -> items]} {
      error "signoff/top_bumps.toml: no $net sources"
    }
    set file [open $build/reports/bumps_$net.csv w]
    foreach {all x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $items] {
      puts $file "$x, $y, 2, 0.7"
    }
    close $file
    lappend options -vsrc $build/reports/bumps_$net.csv
  } else {
    # The tile is fed over its M5 pins
    lappend options -source_type FULL
  }
  analyze_power_grid -net $net {*}$options
}
