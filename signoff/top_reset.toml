# The top at 909 ps after the reset ECO: release 1.1's routed top with
# hresetn's assertion taken into hclk by a register
include = ["signoff/top.limits.toml", "signoff/top_bumps.toml", "signoff/top_common.toml"]
name = "top-eco"
design = "designs/top_reset.json"
# As at the released top: the prover needs about 80 s of its 112 s limit to
# settle a survivor that decides the mutant bar
patience = 2

[vars]
build = "build/top_reset"
start = "build/top_eco"
tile = "build/tile"
tile_views = "build/tile/handoff"
# The ECO's timing round takes parasitics of its patched layout with -D stage=patch
stage = "final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
gds = "$build/final.gds"

# Release 1.1's routed top is the start. Only that register and the gate
# behind hresetn's port buffer are new, so everything else must stay where
# it was.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["bus_reset_seen_n$_DFF_P_"]
reason = "the reset ECO adds bus_reset_seen_n, the register that takes hresetn's assertion into hclk, on the clock net of u_sync.bus_up"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]
