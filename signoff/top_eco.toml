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
reason = "release 1.1 adds CTRL bit 3 and a new ID to the bus side as an ECO on release 1.0's routed top"
