# Coreopsis-RZFP tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 72000                  # ceiling: twice the tile's estimate of 36,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "M5"               # tiles route M1 to M5

[power.macro_mw]
fakeram7_128x64 = 2.0          # SRAM power for the drop, as estimated by the specification
fakeram_256x64 = 2.5

# Core clock: 1.1 GHz in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift: 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze from 62% utilization: 146 x 113.6 um
[[goal]]
figure = "die_area_um2"
max = 16600
