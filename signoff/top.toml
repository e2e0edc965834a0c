include = ["signoff/top.limits.toml", "signoff/top_bumps.toml", "signoff/top_common.toml"]
design = "designs/top.json"
# The top's prover needs about 80 s of its 112 s limit to settle a survivor
# that decides the mutant bar, so every tool gets twice its time-out
patience = 2

[vars]
build = "build/top"
tile = "build/tile"
# The routed tile's hand-off views; the early run on a placed top takes the
# placed tile's views with -D tile_views=build/tile/views
tile_views = "build/tile/handoff"
# The top's ECO takes parasitics of its routed input with -D stage=route
stage = "final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]
