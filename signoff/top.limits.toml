# Coreopsis-RZFP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the top's own estimate of 30,000 cells, tiles excluded

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; the tile holds the other 1%

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# Core clock: 1.1 GHz in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# AHB fabric clock: 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Scan shift: 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Channel port from channel estimation (west): 410 ps outside the unit
[[timing.port]]
name = ["ch_valid", "ch_data", "ch_ready"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Precoder port to matrix apply (east): 450 ps outside the unit
[[timing.port]]
name = ["pc_valid", "pc_data", "pc_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AHB-Lite control (north): 1.0 ns in and out
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads of the data and control ports, in every mode
[[timing.port]]
name = ["ch_valid", "ch_data", "ch_ready", "pc_valid", "pc_data", "pc_ready", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: one 32 x 64 update in at most 640,000 / (total lanes) cycles
[[goal]]
figure = "update_lane_cycles"
value = "bench_update_cycles * bench_lanes"
max = 640000

# Die outline fixed at RTL freeze from the tiles, the channels and the spine: 624 x 293.2 um
[[goal]]
figure = "die_area_um2"
max = 183000
