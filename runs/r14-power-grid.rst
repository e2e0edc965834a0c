r14: top power grid and bumps on the frozen outline
===================================================

r13's sign-off measured a static drop of 5.46% on VDD at the top (38.2 mV
at u_tile7) against the top's 2%, and did not measure VSS, because the bump
file put VSS feed points at x = 625 um, past the die. This run finds where
that drop arises, and rebuilds the top grid and the bump plan for the frozen
outline (tile 146 x 113.6 um, top 624 x 293.2 um). The tile's own grid is
unchanged.

Everything was built in its own folder with four threads, on the working
tree's RTL and floorplan settings::

  make BUILD=/var/cache/rzfp-ir THREADS=4 place-tile place-top
  make BUILD=/var/cache/rzfp-ir THREADS=4 ir-estimate
  make bumps

Cause
-----

The drop analysis loads a hardened tile on one node of each of its supply
pin shapes, all at the mean height of the shapes, which is the middle of the
tile. The tile's 67.1 mW (96 mA at 0.7 V) thus enters the top grid along one row
per tile, and r13's voltage and current files show it::

  M5,82.3000,61.4640,M5,82.3000,63.1170,2.664e-03   (pin from the M6 strap to the node)
  M8,113.4020,240.8970,M8,114.0310,240.9120,8.887e-03   (largest current, M8 on the north row)

The nearest M6 VDD strap crossed each pin 1.65 um below that node, and the
rest of the current climbed through the few M7 and M8 straps next to the
row. We reran the analysis on r13's own sign-off database with one group of
layers at a near-zero resistance:

===========================================  ===========
r13 layout, VDD                              worst drop
===========================================  ===========
as signed off                                5.46%
V5 to V8 near zero                           5.03%
M8 and M9 near zero                          3.94%
M6 and M7 near zero                          2.76%
M5 near zero (tile current spread out)       0.70%
===========================================  ===========

So neither the bump pads nor the mesh between the bumps were the cause. The
drop lay in the joint to the tiles' pins and in the straps that carry one
row's worth of current away from it.

Fix
---

flow/top/pdn.tcl now takes the two pin rows from the placed tiles
(y = 61.93 and 231.32 um) and builds round them:

- M6 pairs (0.288 um) on a pitch of 5.464 um, 31 pitches between the rows,
  so that a pair straddles each row with its straps 0.192 um from it. The
  script stops if a pair falls over the tiles' edge pins or in the 2 um
  between a tile and the spine's rows, which keeps those pins reachable. The pairs nearest
  the spine are centred at 116.57 and 176.68 um over the tiles and at
  122.04 and 171.21 um in the spine.
- M7 pairs of 0.416 um every 5.4 um (were 0.544 um every 10.8 um). The
  offset keeps each pair at least 0.27 um from the clock trunk at x = 312
  and the stubs to the tiles' clock pins.
- M8 pairs of 0.96 um straps, 0.5 um apart, every 5.293 um with one pair
  centred on each row (were 2 um straps every 20 um).
- Four 2 um M9 straps of each net in every 40 um (were two), 5 um apart and
  all under the net's bump column, 2.5 and 7.5 um either side of it.
- Bump columns centred on the die (12 + 20i, 31 columns) and bump rows
  21.2 um apart, symmetric about the die's middle, so that each tile row
  lies halfway between a VSS row and a VDD row. scripts/bump_sources.py
  reads the die, margin and spine from flow/top/setup.tcl and writes 90 VDD
  and 96 VSS bumps, twelve feed points each, all inside the die.

Tried and dropped: arrays of small V5 cuts in place of the two-cut bar vias
(2.92% against 2.71%, which suggests that the analysis weighs a cut by its
area), M6 pairs of 0.544 um (VDD 2.07%, no gain, VSS 1.81%), M8 straps of
0.48 um every 2.65 um (2.11%), and M7 pairs of 0.544 um every 10.8 um with
the rest as now (3.48% on an earlier grid). M7 pairs of 0.544 um every 5.4
um cannot clear the clock stubs. Of the bump plans, VSS above each tile row
instead of VDD gave 2.08% and 1.94%, and rows 16.96 um apart (120 VDD and
128 VSS bumps) gave 2.14% and 1.78%, or 1.97% and 2.01% with the nets
swapped, so the plan stays at 21.2 um.

The pair check in pdn.tcl was seen to stop a grid build on a bad input: with
the spine's top edge moved to 176.0 um it names the pair at 176.681 um and
exits 1. bump_sources.py exits 1 on a feed point outside the die, as seen
with the points spread 30 um along each strap.

Figures
-------

Sign-off's own ``ir`` check does not run on a placed top::

  ERROR ir           0 of 1 items passed, 501 s
          error run: extraction found no routed net

That was ``signoff run signoff/top.toml --only ir -D build=... -D
tile=... -D tile_views=.../tile/views -D stage=place``. The top's clock tree
stage also refused the placed tile's views ("the tile view gives no clock
tree delay"), so the top was not routed in this run. The figures below are
OpenROAD's ``analyze_power_grid`` on the placed top's DEF, with the feed
points of the bump file as 2 um squares on M9, each tile at 67.09 mW and the
top's own cells at 12.4 mW spread by cell area, as r13's sign-off loaded
them. The script that does this is not in the repository: it reads the DEF
with the kit's and the tile's LEF, sets those loads, makes the feed points
the net's only pins and runs analyze_power_grid on each net. On the database
of r13's sign-off run the same analysis gave 5.46%, the sign-off figure.

============================================================  =====  =====
placed top, frozen outline                                    VDD    VSS
============================================================  =====  =====
r13 grid (frozen-outline M6 offset), r13 plan inside the die  5.72%  6.23%
M6 pairs straddling the rows, M9 pairs under a centred plan   4.58%  4.20%
and M7 every 5.4 um, 2 um M8 pairs every 10.6 um on the rows  2.74%  2.32%
the same with the bump rows 21.2 um apart                     2.71%  2.17%
and four M9 straps a net in 40 um, rows 20 um apart           2.43%  1.95%
and 1 um M8 pairs every 5.29 um, rows 20 um apart             2.33%  1.91%
the same with the bump rows 21.2 um apart                     2.07%  1.96%
and 0.96 um M8 straps, which the kit's spacing allows         2.08%  1.90%
and all four M9 straps of a net under its pads (this grid)    1.97%  1.80%
============================================================  =====  =====

The 1 um M8 trial broke the kit's spacing table, which asks 1.0 um beside a
strap of 1 um or more, so the grid uses 0.96 um straps 0.5 um apart. The
worst VDD point is u_tile7 (0.6862 V, 13.8 mV) and the worst VSS point
u_tile5 (12.6 mV). These rest on the tile power of r13, which uses
typical-only SRAM views, so they are estimates. On the trial grid with 1 um M8
straps and bump rows 20 um apart (2.33%), the same analysis with one group of
layers near zero read 1.30% (M7), 1.59% (M6), 1.66% (M9), 1.80% (V5 to V8)
and 2.02% (M8) on VDD. What is left lies mostly in M7 and M9, which carry
the current from the bump rows to the tile rows, and in the M6 pair along
each row.

``make ir-estimate`` now loads each tile at 67.1 mW, takes sign-off's feed
points from signoff/top_bumps.toml as 2 um squares and gives M8 and M9 the
0.01 that sign-off takes. It reads::

  Total power      : 5.69e-01 W
  Percentage drop  : 1.42 %      (top VDD; VSS 1.46%; tile 0.83% / 0.71%)

The router's own analysis, which the estimate runs in, loads a tile in
another way. On r13's final database it read 2.20% where sign-off read
5.46%, so the estimate ranks grids but underrates the sign-off figure.

Routing
-------

A global route of the placed top with the flow's layer adjustments ended
with 23 tracks over capacity on 20 gcell edges, against 22 on 21 edges with
r13's grid (frozen-outline M6 offset) on the same placement. M7's routing
resources fell by 11% and M6's were unchanged. Detailed routing was not run.

Not run
-------

Sign-off's ``ir`` on a routed top, the top's clock tree and routing on the
new grid, DRC of the new vias and straps, and a tile rebuilt from the frozen
RTL beyond placement. The VDD figure is 0.03 points under the top's 2% on a
placed top with r13's tile power, which is no margin for the routed figure,
so the item stays open until sign-off measures it. The two pending rows for
the top's drop and the README figure still hold r13's values.
