include = ["signoff/top.limits.toml", "signoff/top_bumps.toml", "signoff/top_common.toml"]
name = "top-eco"
design = "designs/top_eco.json"
# As at the released top: the prover needs about 80 s of its 112 s limit to
# settle a survivor that decides the mutant bar
patience = 2

[vars]
build = "build/top_eco"
start = "build/top"
tile = "build/tile"
tile_views = "build/tile/handoff"
# The ECO's timing round takes parasitics of its patched layout with -D stage=patch
stage = "final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
gds = "$build/final.gds"

# Release 1.0's routed top is the start. Only the cones of the changed
# registers are new, so everything else must stay where it was.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Removed: the gates of the old cones of u_ahb.irq and u_ahb.hrdata[3], [8]
# and [9] that nothing else reads (build/top_eco/reports/eco_removed.txt).
# Added to the tree: the new CTRL bit 3 register, on the clock net of
# u_ahb.irq_enable.
except = ["_41134_", "_41137_", "_41138_", "_41139_", "_41140_", "_41193_", "_41194_", "_41195_",
          "_41196_", "_41199_", "_41201_", "_41202_", "_41208_", "_41209_", "_41210_", "_59516_",
          "u_ahb.irq_error_enable$_DFF_P_"]
reason = "release 1.1 adds CTRL bit 3 and ID version 2 to the bus side as an ECO on release 1.0's routed top; the removed gates are the dead part of the four changed cones, and the new register is the bit itself"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]
