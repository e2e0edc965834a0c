# Pins from a plan written by scripts/pin_plan.py, in place of the pin placer

proc place_planned_pins {plan} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $plan]
  set placed 0
  while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pin plan $plan: no port or layer for: $line"
    }

    # A pin placed earlier in this database gives way to the plan
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    # DEF writes a firm pin as FIXED
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }
  close $stream

  # Every signal port must be in the plan
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
      error "pin plan $plan: port [$bterm getName] has no pin"
    }
  }
  puts "pins: $placed placed from $plan"
}
