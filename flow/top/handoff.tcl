# Top views for the chip from the final layout: the abstract and netlist, or
# one timing view a session

source flow/top/setup.tcl
read_db $build/final.odb
set folder $build/handoff

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $folder/rzfp_top.lef
  write_verilog $folder/rzfp_top.v
  exit
}

# The chip's own cells drive these pins, so the view is written from the
# constraints without their input drivers, which would count in every arc.
# Scan pins are left free, as in the flow, so that the view has the shift
# arcs too.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $folder/views_$corner.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_constraints $folder/views_$corner.sdc
set_propagated_clock [all_clocks]

read_spef $build/final.spef
write_timing_model -library_name rzfp_top_$corner $folder/rzfp_top_$corner.lib
