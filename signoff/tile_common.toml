# The tile's macros, drivers, scan and exceptions, shared by both grades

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
registers = ["u_sched.d2_a_neg*", "g_two_lanes.g_lane[0].u_lane.u_fma.a_q[31]", "g_two_lanes.g_lane[1].u_lane.u_fma.a_q[31]"]
reason = "synthesis moves the sign flip of each lane's A operand (a_raw[31] ^ a_neg in lane_slice) across the scheduler's d2_a_neg registers and the sign bit a_q[31] of each lane's FMA; bits 30 to 0 of a_q carry no flip and are proved; the project's own equivalence check proves the whole synthesized netlist equal to the RTL"
