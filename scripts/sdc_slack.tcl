# Worst slacks of one level, mode and corner on the final layout under one
# SDC (LEVEL, MODE, CORNER, SDC, HELPER, OUT)

set level $::env(LEVEL)
set mode $::env(MODE)
set helper $::env(HELPER)
source flow/$level/setup.tcl

# Final layout with sign-off's extraction
read_def $build/final.def
set spef $build/final_rc/parasitics/$corner.spef
read_spef $spef

# The project's SDC sources the sign-off command's helper, which reads this
# flag. The standalone one must come without it.
if {$helper} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set sourced [expr {[llength [info commands at_mean_arrival]] + [namespace exists ::clock_arrival] > 0}]
if {$sourced != $helper} {
  error "sdc_slack: the helper is [expr {$sourced ? {} : {not }}]loaded after $::env(SDC)"
}
set_propagated_clock [all_clocks]

# The SDC's set_load is timed wrongly until the parasitics are read again
read_spef $spef

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "sdc_slack: no $delay path $args"
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  return [format %.3f $slack]
}

# Whole level, then the paths through the ports, which the budgets time
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set figures [list \
  setup_ps [worst max] \
  hold_ps [worst min] \
  input_setup_ps [worst max -from $data_inputs] \
  input_hold_ps [worst min -from $data_inputs] \
  output_setup_ps [worst max -to [all_outputs]] \
  output_hold_ps [worst min -to [all_outputs]]]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

set file [open $::env(OUT).tmp w]
puts $file "helper $sourced"
foreach {name value} $figures {
  puts $file "$name $value"
  puts "FIGURE $name $value"
}
close $file
file rename -force $::env(OUT).tmp $::env(OUT)
