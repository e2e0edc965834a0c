# Deliberate damage for the SDC check (make release-sdc-check-fails): the
# reference register taken off, so that port budgets count from the clock's edge
s/ -reference_pin \[get_pins {[^}]*}\]//
