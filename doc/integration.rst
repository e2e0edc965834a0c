Coreopsis-RZFP integration notes
================================

Coreopsis-RZFP is delivered as one hardened block of 624 x 293.2 um in ASAP7.
It holds eight tiles and the top spine, routes signals on M1 to M7, and
takes its supply from an M8 and M9 mesh that the chip feeds through a bump
array over the block. These notes give what the chip needs at the block's
edge: the ports, the supply and the bumps.

Ports
-----

All signal ports sit on the die edge. The data ports face the blocks that
feed and read them, and the clock root sits mid-south so that the H-tree
trunk can rise straight through the midline channel.

==================================  =====  ========================  ==========
ports                               edge   span (um)                 layers
==================================  =====  ========================  ==========
ch_valid, ch_data, ch_ready         west   y = 118.6 to 174.6        M4, M6
pc_valid, pc_data, pc_ready         east   y = 118.6 to 174.6        M4, M6
AHB-Lite (hclk, hresetn, h*, irq)   north  x = 307 to 317 (midline)  M5, M7
clk                                 south  x = 312                   M7
rst_n, scan_en, test_mode,          south  x = 307 to 317 (midline)  M5, M7
scan_in[17:0], scan_out[17:0]
==================================  =====  ========================  ==========

The constraints take a BUFx4_ASAP7_75t_R driver on every input and 10 fF on
every output, and every output leaves with at most 150 ps of transition.

Chains 0 to 15 run through the tiles (two each, tile t on chains 2t and
2t + 1). Chain 16 holds the top's flops on clk and chain 17 those on hclk.

Supply
------

The top grid has M1 and M2 rails under its own cells with via stacks up to
M5 straps (0.12 um wide, a pair every 5.4 um). M6 straps (0.288 um, a pair
every 5.4 um) and M7 straps (0.544 um, a pair every 10.8 um) run over the
spine and the tiles. The tiles bring their supply up to M5 straps, which the
top's M6 straps cross and join. Nothing but M8 and M9 crosses the monitor
keep-out at x = 136 to 176 um, y = 129 to 169 um.

The M8 and M9 mesh carries the block's supply. Its straps are 2 um wide, the
widest that the kit allows on these layers:

====  ======================================  ===============================
net   M9 straps (vertical), x in um           M8 straps (horizontal), y in um
====  ======================================  ===============================
VSS   pairs at 15 and 25 + 40k (k = 0 to 15)  10, 30, 50, ..., 290 (15)
VDD   pairs at 35 and 45 + 40k (k = 0 to 14)  20, 40, 60, ..., 280 (14)
====  ======================================  ===============================

Bumps
-----

The chip places a 16 um supply pad over each net's pairs of M9 straps, so
each net has its bumps on a 40 um square grid and the two grids are offset
by 20 um in x and y. That gives 105 VDD bumps, at x = 40 + 40i (i = 0 to 14)
and y = 40 + 40j (j = 0 to 6), and 112 VSS bumps, at x = 20 + 40i
(i = 0 to 15) and y = 20 + 40j (j = 0 to 6), all in the block's coordinates.
Each pad covers both straps of its pair, 5 um either side of its centre.

The grid follows from the drop budget. At the planned 0.4 W over 0.19 mm2
the block draws about 2 W/mm2, and the top may lose only 2% of the supply
(the tiles take the other 1%). The project's own estimate (``make
ir-estimate``, every net toggling 0.1 a cycle at TT and each tile drawing its
own estimate of 46.5 mW) gave these worst drops with the sources at the
bumps (run r08):

==========================================  ===========  ===========
top grid                                    VDD          VSS
==========================================  ===========  ===========
1.6 um M8/M9 every 40 um, M7 every 21.6 um  6.2%         4.8%
2 um M8 every 20 um, M9 pairs, M7 10.8 um   1.98%        1.57%
as above with M6 every 5.4 um               1.41%        1.25%
==========================================  ===========  ===========

These are estimates on typical-only SRAM views, without a clock tree. The
sign-off drop analysis feeds the mesh at six points under each pad (``make
bumps`` writes them) with the workload's activity, and its figure decides.
