# The top's 1.25 GHz grade: release 1.1's RTL at 800 ps in release 1.1's
# outline, pins and bumps, on the grade's tile
include = ["signoff/top.limits.toml", "signoff/top_bumps.toml", "signoff/top_common.toml"]
name = "top-g125"
design = "designs/top_g125.json"
# As at the released top: the prover needs about 80 s of its 112 s limit to
# settle a survivor that decides the mutant bar
patience = 2

[vars]
build = "build/g125/top"
tile = "build/g125/tile"
# The grade's routed tile's hand-off views; the early run on a placed top
# takes the placed tile's views with -D tile_views=build/g125/tile/views
tile_views = "build/g125/tile/handoff"
# The top's ECO takes parasitics of its routed input with -D stage=route
stage = "final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]
