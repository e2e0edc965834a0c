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
every 5.464 um) and M7 straps (0.416 um, a pair every 5.4 um) run over the
spine and the tiles. The tiles bring their supply up to M5 straps, which the
top's M6 straps cross and join. Over each tile an M7 pair is centred on each
pair of the tile's pins, and over the spine, the channels and the margins
the M7 pairs keep one pitch for the whole die. Nothing but M8 and M9 crosses
the monitor keep-out at x = 136 to 176 um, y = 126.6 to 166.6 um.

The M8 and M9 mesh carries the block's supply. The M9 straps are 2 um wide,
the widest that the kit allows, and each net has four in every 40 um, all
under its column of bumps:

====  ==================================================================
net   M9 straps (vertical), x in um
====  ==================================================================
VSS   c - 7.5, c - 2.5, c + 2.5, c + 7.5 for c = 12 + 40k (k = 0 to 15)
VDD   c - 7.5, c - 2.5, c + 2.5, c + 7.5 for c = 32 + 40k (k = 0 to 14)
====  ==================================================================

The M8 straps are 0.96 um wide, so that a pair needs only 0.5 um between its
straps. The pairs, VSS below VDD, repeat every 5.293 um, and one is centred
on each tile row (y = 61.93 and 231.32 um).

The drop analysis loads each tile at one point of every supply pin, at the
mean height of its pin shapes, so the whole current of a tile (96 mA at TT)
enters the top grid along one row at the tile's middle. The grid is built
round these two rows. The M6 pitch is set so that a whole number of pitches
lies between them, and a pair straddles each row with its straps 0.192 um
either side of it. An M8 pair is centred on each row, and the M7 pairs on the
tiles' pins join the two next to every pin. flow/top/pdn.tcl takes the rows
from the placed tiles and the pins from the tile's LEF.

Bumps
-----

The chip places a 16 um supply pad over each bump below. The columns are
20 um apart, alternate between the nets and are centred on the die, so that
each net has a column every 40 um: VSS at x = 12 + 40i (i = 0 to 15) and
VDD at x = 32 + 40i (i = 0 to 14). The rows alternate as well. They are
21.2 um apart, an eighth of the 169.6 um between the two rows of tiles, and
symmetric about the die's middle, so that each row of tiles lies halfway
between a VSS row below it and a VDD row above it: VDD at y = 30.0 + 42.4j
and VSS at y = 51.2 + 42.4j (j = 0 to 5). That gives 90 VDD and 96 VSS
bumps, all in the block's coordinates and at least 4 um inside the die. Each
pad covers the four M9 straps of its net, 2.5 and 7.5 um either side of its
centre, the outer two by 1.5 of their 2 um. ``make bumps`` writes the feed
points of the drop analysis from this plan, three on each strap, 6 um apart.

The earlier plan had rows 20 um apart from (20, 20), which no longer fitted
the 293.2 um die evenly and put VSS pads past its east edge. We gave the
rows the wider spacing because the worst VDD drop fell from 2.33% to 2.07%
with them on a trial grid close to this one (run r14), at the cost of 15 VDD
and 16 VSS bumps against the 105 and 112 of a 20 um spacing. At 0.55 W a VDD
bump carries about 9 mA.

The top may lose 2% of the supply, since the tiles take the other 1%. The
worst drops of the placed top at TT, each tile at 67.1 mW and the top's own
cells at 12.4 mW, fed at the bumps (run r14):

=======================================================  =====  =====
top grid and bumps                                       VDD    VSS
=======================================================  =====  =====
the grid and plan of r13 on this die (VSS pads past the  5.72%  6.23%
edge left out)
M6 pairs straddling the tile rows, r13's M7 and M8, M9   4.58%  4.20%
pairs under a centred plan of rows 20 um apart
and M7 pairs every 5.4 um, 2 um M8 pairs every 10.6 um   2.74%  2.32%
on the rows
and four M9 straps of each net in 40 um                  2.43%  1.95%
and 0.96 um M8 pairs every 5.29 um, bump rows 21.2 um    2.08%  1.90%
apart
and all four M9 straps of a net under its pads          1.97%  1.80%
=======================================================  =====  =====

These figures come from OpenROAD's static analysis (analyze_power_grid) with
sign-off's feed points and its way of loading the tiles. The same analysis
gave 5.46% on the database of r13's sign-off run, as sign-off did. They rest
on the tile power of r13, which uses typical-only SRAM views, so they are
estimates. The sign-off drop analysis with the workload's activity on the
routed top decides. On the routed top with this plan it read 1.97% on VDD and
1.80% on VSS (run r16), and 1.36% and 1.20% (run r18) once the M7 pairs over
the tiles were centred on the tiles' pins.
