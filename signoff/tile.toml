include = "signoff/tile.limits.toml"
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

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Every port: the spine's drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout; the RTL has the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take their test enable from scan_en, which is high in every test mode, so test_mode has no reader in the tile; the port stays for a uniform test interface with the top"

[[retimed]]
registers = ["u_sched.d2_a_neg*", "g_two_lanes.g_lane*.u_lane.u_fma.a_q*"]
reason = "synthesis moves the sign flip of each lane's A operand (a_raw[31] ^ a_neg in lane_slice) across the scheduler's d2_a_neg registers and the FMA's a_q registers; the equivalence check proves the synthesized netlist equal to the RTL"
