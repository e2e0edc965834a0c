# The top's macros, crossings, port budgets and scan, shared by the
# released top, its ECO and the 1.25 GHz grade

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The hardened tile, by the views handed off from its routed layout
[[macro]]
name = "rzfp_tile"
lef = "$tile_views/rzfp_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile_views/rzfp_tile_SS.lib", typical = "$tile_views/rzfp_tile_TT.lib", fast = "$tile_views/rzfp_tile_FF.lib" }

# Crossings between clk and hclk, and the core reset

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asynchronous to both clocks; it reaches only the clk reset synchronizer u_core_reset and the hclk synchronizer u_sync.u_core_released_sync. hresetn is released on an hclk edge and its release is timed as an AHB input; its assertion may come at any time and reaches the bus side only after the register bus_reset_seen_n has taken it on an hclk edge, so a fall in that edge's setup window has the rest of the cycle to settle"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.start_request", "u_sync.bus_up", "u_sync.core_echo", "u_sync.status_ack", "u_ahb.ctrl_continuous"]
reason = "hclk to clk levels, each into its own sync_2ff: the four-phase start request, the bus reset link flag and the echo of the core link flag, the status acknowledge, and CTRL.continuous"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.start_ack", "u_sync.core_up", "u_sync.core_ready", "u_sync.bus_echo", "u_sync.status_request", "u_sync.busy_core"]
reason = "clk to hclk levels, each into its own sync_2ff: the start acknowledge, the core link flags, the echo of the bus link flag, the status request, and core_busy registered in bus_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sync.shadow_k", "u_sync.shadow_n", "u_sync.shadow_alpha", "u_sync.shadow_p_beam", "u_sync.shadow_p_feed"]
reason = "start shadows, loaded with the request and held until the acknowledge returns; start_* copy them when u_sync.u_request_sync shows the request (shadow_continuous is left out while start_continuous is unconnected in the top, since synthesis then removes it)"

[[crossing]]
scheme = "qualified"
from = ["u_sync.start_result"]
reason = "set with the start acknowledge and held while it is high; read into STATUS.start_ignored only when u_sync.u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_sync.status_cycles", "u_sync.status_passes", "u_sync.status_flags"]
reason = "update figures, loaded with the status request and held until the next update; CYCLES, PASSES and the STATUS flags take them only when u_sync.u_status_request_sync shows the request"

# Ports that the interface fixes or ignores

[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "htrans[0]", "haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "every access is a word access to a 4 KB window, so size, burst, protection, the byte offset and the address above bit 11 are ignored, and NONSEQ and SEQ are taken alike"

# The data ports keep their budgets while shifting too
[[timing.port]]
name = ["ch_valid", "ch_data", "ch_ready"]
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["pc_valid", "pc_data", "pc_ready"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Interrupt, clocks, resets and scan ports
[[timing.port]]
name = ["irq"]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The fabric releases hresetn on an hclk edge, so its release keeps an AHB
# input's budget; its assertion passes through bus_reset_seen_n
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
input_ns = [0.0, 0.090]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.090]
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout; the RTL has the scan ports with scan_out tied low"
