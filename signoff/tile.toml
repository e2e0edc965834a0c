include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design = "designs/tile.json"

[vars]
build = "build/tile"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# Tile budgets (specification, Tile budgets), from the mean clock arrival, in both modes
[[timing.port]]
name = ["rst_n", "ld_valid", "ld_data", "ul_credit", "pv_valid", "pv_data", "cm_valid", "cm_data"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = ["ul_valid", "ul_data", "dg_valid", "dg_data", "st_data"]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["ri_data"]
input_ns = [-0.045, 0.409]

[[timing.port]]
name = ["ro_data"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
input_ns = [0.0, 0.454]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.454]
