# Kit, libraries and wire values for both levels

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Technology, cells in three thresholds, SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_masters {fakeram7_128x64 fakeram_256x64}
foreach sram $sram_masters {
  read_lef $platform/lef/$sram.lef
}

# Liberty of one corner. Where the kit has two releases of a file the older
# one is taken, which is the one synthesis used.
if {![info exists corner]} {
  set corner SS
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach sram $sram_masters {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Same bar as synthesis, and the scan flops stay free for the swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*}

# Shift paths are timed at the functional clock in the flow, so that they get
# hold repair too. Sign-off holds scan_en and test_mode by case analysis.
proc read_constraints {sdc} {
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]

  # scan_en reaches each scan output through its output gate alone. Half a
  # cycle in and half out leave that path no time, and it never carries
  # data: sign-off holds scan_en at 0 in the functional mode and at 1 in the
  # shift mode.
  set scan_outputs [get_ports -quiet scan_out*]
  if {[llength $scan_outputs]} {
    set_false_path -from [get_ports scan_en] -to $scan_outputs
  }
}
