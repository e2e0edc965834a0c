r18: M7 over the tiles on the tiles' own pins
=============================================

The top's whole sign-off run of r17 (build/signoff/top_full) measured a
static drop of 1.966% on VDD (13.76 mV at u_tile7, the south-west tile) and
1.80% on VSS against the top's 2% per rail. This run finds where that drop
arises and moves the top's M7 straps over the tiles so that both rails stay
under 1.8%. The die outline, the tile placement, the bump plan and the
tile's own layout are unchanged. The tile power is that of r15 (67.0 mW a
tile), which rests on typical-only SRAM views, so every drop figure here is
an estimate.

The top was rebuilt from its floorplan to GDS with four threads in a clone
whose other stages were copies of r17's, and sign-off's own analysis ran on
the routed top::

  make gds-top THREADS=4
  signoff run signoff/top.toml --only power,ir -D build=build/top -D tile=build/tile \
    -D tile_views=build/tile/handoff --out /var/cache/rzfp-ir/so_ir -j 4
  signoff run signoff/top.toml --only power,ir,slack,routing (same variables) \
    --out /var/cache/rzfp-ir/so_ir_tile0 -j 4
  make check-routed THREADS=4
  make ir-estimate THREADS=4

Cause
-----

Each tile is loaded on one node of each of its 28 VDD and 28 VSS pins, at
the mean height of the pins, so every pin takes about 3.4 mA in at one point
on the tile row. Sign-off's current file of r17 shows where that current
goes at u_tile7's node (76.9, 61.932)::

  M5,76.9000,61.9320,M6,76.9000,62.1240,3.271e-03   (pin into the M6 strap of the pair)
  M6,76.9000,62.1240,M6,79.3160,62.1240,1.741e-03   (along M6 to the VDD M7 strap at x = 79.316)
  M6,73.9160,62.1240,M6,76.9000,62.1240,1.530e-03   (and to the one at x = 73.916)
  M6,79.3160,62.1240,M7,79.3160,62.1240,3.251e-03

The M7 pairs kept the core's pitch of 5.4 um over the tiles. The tiles' pins
have the same pitch, but the tile columns are 156 um apart, which is not a
multiple of 5.4 um, and the south tiles are turned by 180 degrees. Every tile
thus had its own fixed distance between its pins and the nearest M7 strap of
their net, and the current of each pin ran that far along an M6 strap of
0.288 um (1.32 ohm/um). At u_tile7 the run was 2.45 um on VDD, which takes
about 5.5 mV of its 13.8 mV. The drop of every tile follows that distance on
both rails, as the table shows (sign-off's figures, build/signoff/top_full of
r17).

=====  ======  ================  =========  ================  =========
tile   orient  VDD pin to M7     VDD drop   VSS pin to M7     VSS drop
=====  ======  ================  =========  ================  =========
0      R0      0.18 um           9.26 mV    0.46 um           9.97 mV
1      R0      0.78 um           11.38 mV   0.14 um           8.18 mV
2      R0      1.38 um           12.43 mV   0.74 um           10.42 mV
3      R0      1.98 um           13.47 mV   1.34 um           11.55 mV
4      R180    1.15 um           12.42 mV   2.18 um           12.45 mV
5      R180    1.75 um           13.01 mV   2.62 um           12.59 mV
6      R180    2.35 um           13.48 mV   2.02 um           12.19 mV
7      R180    2.45 um           13.76 mV   1.42 um           11.67 mV
=====  ======  ================  =========  ================  =========

So the south-west corner is worst because tile 7's VDD pins lie furthest
from a VDD M7 strap, and not because of its bumps. With the M7 fixed as
below, tile 7 reads only 0.3 mV more than the best tile, which we put down
to its place at the die's edge.

We confirmed this with our own OpenROAD script on a copy of the database
of r17's sign-off run. It loads the instances with sign-off's power, feeds
each net at the points of signoff/top_bumps.toml as 2 um squares on M9 and
takes sign-off's sheet and cut resistances (M8 and M9 at 0.401 ohm a square).
On the unchanged database it gave sign-off's 1.97% and 1.80% exactly. With
one group of layers at a thousandth of its resistance it read, on VDD:

=============================================  ==========  ==================
r17 layout, VDD (own analysis)                 worst drop  folder (diag/)
=============================================  ==========  ==================
as signed off                                  1.97%       base
M5 near zero (spreads the tile current)        0.35%       m5
M7 and V6 near zero                            1.12%       m7v6
M6 near zero                                   1.23%       m6
V5 near zero                                   1.73%       v5
M9 near zero                                   1.63%       m9
M8 near zero                                   1.68%       m8
=============================================  ==========  ==================

The folders are under /var/cache/rzfp-ir/diag, and the script is not in
the repository. M5 is mostly the tiles' own pins, which the top can't change.
Of the rest, M6 and the step up to M7 carry the most, and the M8 and M9 mesh
and the bump feed far less, so the bumps were not moved.

Fix
---

flow/top/pdn.tcl now gives each tile orientation a macro grid with its own M7
pairs (0.416 um straps, 0.416 um apart, every 5.4 um). A pair is centred on
each pair of the tile's VSS and VDD pins, so each strap lies at most 0.36 um
from its pin in the routed top. The script takes the pins' positions and pitch
from the tile's LEF and mirrors them for the south row, which gives offsets of
3.42 um (R0, VSS first) and 1.348 um (R180, VDD first) from the tile's corner.
The core's M7 pairs are cut over the tiles and keep their pitch and offset
over the spine, the channels and the margins, so their clearance to the clock
trunk at x = 312 um and to the stubs at x = 78 + 156k um is as before. Over
the tiles the M7 straps keep at least 0.45 um (north) and 0.38 um (south) from
the stub lines, where each tile's clock pin sits on M5 at the tile's edge next
to the spine. The M6, M8 and M9 straps and the bump plan are unchanged, and
signoff/top_bumps.toml was not regenerated.

The same grid rebuilt on the copy of r17's sign-off database (own analysis,
folders diag/a) read 1.36% on VDD and 1.20% on VSS, with all eight tiles
between 9.25 and 9.53 mV on VDD.

Figures
-------

The routed top has no router violation after routing or the ECO, and
sign-off's routing check passed. Sign-off's drop on the routed top
(/var/cache/rzfp-ir/so_ir)::

  drop/VDD pass 1.3616 % (at most 2), 9.53 mV at u_tile7 (76.9, 61.932)
  drop/VSS pass 1.1991 % (at most 2), 8.39 mV at u_tile3 (546.98, 231.32)

At u_tile7's node the pin's current now enters M7 where it reaches M6::

  M5,76.9000,61.9320,M6,76.5800,62.1240,3.869e-03
  M6,76.5800,62.1240,M7,76.5800,62.1240,3.933e-03

All eight tiles lie between 9.24 and 9.53 mV on VDD and between 8.09 and
8.39 mV on VSS. Our own analysis of the same grid on r17's database had
given the same two figures.

====================================  =======================  =========================
figure                                r17 (top_full)           r18
====================================  =======================  =========================
static drop, VDD                      1.966%, 13.76 mV,        1.362%, 9.53 mV, u_tile7
                                      u_tile7                  (so_ir)
static drop, VSS                      1.80%, 12.6 mV, u_tile5  1.199%, 8.39 mV, u_tile3
                                                               (so_ir)
router violations, route / ECO        0 / 0                    0 / 0 (build/top/reports)
sign-off routing check                pass                     pass (so_ir_tile0)
setup WNS at SS, flow (final)         +25.4 ps                 +28.8 ps
hold WNS at FF, flow (final)          +6.6 ps                  +7.1 ps
setup slack, func, SS, sign-off       +37.5 ps                 +35.4 ps (so_ir_tile0)
hold slack, func, FF, sign-off        +3.1 ps                  +5.1 ps (so_ir_tile0)
cells, cell area (final)              50,890, 9,620.9 um2      52,601, 9,714.2 um2
====================================  =======================  =========================

The flow's figures come from build/top/reports/final.figures of each build.
The gate on the final databases (``make check-routed``) passed at both
levels, with the top at +28.8 ps of setup at SS and +7.1 ps of hold at FF.
The placement moved slightly with the new grid, the ECO's tap balance added
six buffers instead of four, and the top has 1,711 more cells. Most of them
came from the repair on the global routes (52,400 cells after it against
50,646 in r17), and hold buffers are 4.5% of the cell area against 4.4%.

Sign-off counts a hardened block at its own whole run's power, which it
finds under build/signoff. The first run here (so_ir_tile0) had no such run
in its build folder, counted the tiles at 0 mW with only a note, and read
0.39% on VDD. The tile's run of r17 was then copied in, and so_ir counts
each tile at 67.0 mW as r17 did. The slack and routing figures of
so_ir_tile0 do not depend on the tiles' power.

``make ir-estimate`` on the new placed top reads 1.44% on VDD and 1.24% on
VSS, against 1.42% and 1.46% in r14 on the old grid, so it does not see the
change on VDD. It loads a tile in the router's own way, and it gives M8 and
M9 0.01 ohm a square, while sign-off's drop analysis takes 0.401 for both
(its ir/VDD.tcl). r14 states that sign-off takes 0.01. The estimate is
therefore no guide to this grid's sign-off figure.

Not run
-------

The top's whole sign-off run, DRC and LVS of the new straps and vias (the
router's own check and sign-off's routing check passed), the project's own
checks on the final databases, the top's hand-off views, flat timing and the
clock figures, so the tap spread of the new tree was not measured. The drop of
the new grid with one layer group near zero was not measured, so what is left
of the 9.5 mV is not yet split by layer.
