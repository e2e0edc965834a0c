# The tile's 1.25 GHz grade: release 1.1's RTL at 800 ps in release 1.1's
# outline and pins
include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
name = "tile-g125"
design = "designs/tile_g125.json"

[vars]
build = "build/g125/tile"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]
vars = { CORE_PERIOD = "800" }

# Tile budgets (specification, Tile budgets) at 800 ps: the same shares of the
# cycle as at 909 ps, from the mean clock arrival, in both modes
[[timing.port]]
name = ["rst_n", "ld_valid", "ld_data", "ul_credit", "pv_valid", "pv_data", "cm_valid", "cm_data"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["ul_valid", "ul_data", "dg_valid", "dg_data", "st_data"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ri_data"]
input_ns = [-0.045, 0.360]

[[timing.port]]
name = ["ro_data"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.400]
