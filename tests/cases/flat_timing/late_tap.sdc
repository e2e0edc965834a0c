# Tile 1's registers clocked 300 ps late, as from a broken arm of the tree.
# The ring link and the pivot broadcast into tile 1 must then fail hold
# at FF. Ideal clocks only: with a built tree this latency is not applied.
set late_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_tile1/* [get_full_name $pin]]} {
    lappend late_pins $pin
  }
}
set_clock_latency 300 $late_pins
