r10: clock trees of the tile and the top
========================================

The tile's tree was built with ``make -f Makefile -f flow/clock.mk
cts-tile`` on the tile that the working tree (HEAD 724cdff with
uncommitted changes) placed at 09:09, and the top was then placed again
against it with ``make place-top``. Timing is at SS and FF with
the 5% derates, the 27 ps setup and 8 ps hold uncertainty, on estimated
wires. Clock figures are latest arrivals with the late derate, from
``scripts/clock_figures.tcl`` (``make clock-figures``). The SRAMs have
typical views only, so every figure on a path through them is an estimate.

The top's tree is balanced to the clock insertion that the tile's timing
view gives, and the views in ``build/tile/views`` are written from the
placed tile. Their clock pin carries 2.3 pF and no clock tree delay, and
``flow/top/clock.tcl`` stops on such a view. For this run the views were
written by a copy of ``flow/tile/views.tcl`` that reads ``cts.odb`` in place
of ``place.odb`` and the constraints after ``clock_tree_built``, into the
build folder ``build/clockdev/stage``, where ``cts-top``, ``clock-figures``
and ``clock-figures-fails`` ran. The top's results were
copied to ``build/top``. ``CLOCK_TILE_VIEWS`` lets the top's tree take the
routed tile's hand-off views instead, once the tile is routed.

Tile
----

The tree is built from the placement with the SRAM clock pins taken off the
net, and each memory then gets a buffer of its own beside it, fed from the
net above the nearest leaf buffer. The first tree used three buffer sizes
and missed the 270 ps bound by 18 ps once the memories were added::

  MISS: tile_insertion_max_ss_ps 288.4 <= 270

The memories' buffers and their wires had landed on BUFx4 nets of the upper
levels. With BUFx12f alone the latest flop came to 255.5 ps, and 268.9 ps on
the placement of 09:09, where the memories' wires again added 8 ps. A BUFx24
root leaves those nets room:

=========================================  ===========  =========  ========  ===============
tree                                       latest (ps)  earliest   skew      SRAM clocks
=========================================  ===========  =========  ========  ===============
BUFx12f, BUFx8, BUFx4 (08:23 placement)    288.4        248.6      39.8      259.7 to 291.1
BUFx12f (09:09 placement)                  268.9        230.8      38.1      238.2 to 276.9
BUFx12f below a BUFx24 root                259.0        239.8      19.2      253.8 to 267.2
=========================================  ===========  =========  ========  ===============

=====================================  ===================  ============
figure                                 tile                 limit
=====================================  ===================  ============
tile pin to flop, SS                   239.8 to 259.0 ps    210 to 270
skew within the tile, SS / FF          19.2 / 19.1 ps       60
clock pin slew, TT (SS)                27.8 (39.1) ps       60
setup WNS, SS and FF                   +8.7 ps
hold WNS, SS and FF                    +5.7 ps
hold buffers                           1,830, 2.6% of area  7%
cells, cell area                       37,717, 5,650.8 um2
=====================================  ===================  ============

The worst setup ends are the G bank's write data, on a typical-only view.
The clock gates' branches are balanced with the rest: the skew above covers
the gated flops.

Top
---

``flow/top/clock.tcl`` removes any earlier tree and builds the H-tree from
cells that it places itself. Every net of it has its loads at one point, or
at two points at equal distance, so that the router shares no Steiner point
between two arms, and every root-to-tap path passes six BUFx16f (LVT) cells.

==========  ===============================  ================================  ================
net         from                             to                                global route
==========  ===============================  ================================  ================
trunk       root buffer (312, 2)             two centre buffers (312, 149)     149 um, M7
level 1     centre buffer                    repeater (222 / 402, 149)         92 to 94 um, M6
arm         repeater                         two branch buffers (156 / 468,    92 to 96 um,
                                             173), 24 um north                 M6 and M7
level 2     branch buffer                    column centre (78, 234, 390,      104 to 106 um,
                                             546; 149) and its local twin      M6 and M7
stub        third-level buffer               tap buffers 2.5 um from the       54 to 62 um, M7
                                             tile pins at y = 121 and 177
pin         tap buffer                       tile clock pin                    3 to 4 um, M5
==========  ===============================  ================================  ================

The lengths are from a trial global route of the tree's nets alone with the
clock layers set to M6-M7, which the router applies to clock nets between
buffers only. With the flow's M4-M7 the same trial put the tree on M4 and
M5. The west arms come out 2 to 4 um longer than the east ones, where the
global route passes the keep-out.

The first top tree, built by listing the local nets and the gated nets to
the tree builder, left every clock gate's branch unbalanced (flops from 432 to 671 ps). Each
local tree now gets a clock of its own while the builder runs, which grows
it through the gates, and the clocks are kept apart so that the builder
does not delay one tree for another. Delay buffers after each local root
then bring the latest flop to the tiles' latest, which is the tap arrival
plus the view's insertion (232 ps at the tap's slew) with the late derate.
RVT cells in the H-tree gave 332 ps at a tap, so it is LVT. Its
non-default rule (twice the width and spacing on M6 and M7) goes on after
the last estimate, since a session that reads the database does not count
it. (r19 found that the router dropped this rule, because of its width, and
replaced it with one of spacing alone.)

======  ======================  ========================  =============
column  local tree ends (ps)    tiles' latest flop (ps)   delay buffers
======  ======================  ========================  =============
78      510.8                   512.1                     5
234     507.2                   511.4                     1
390     511.1                   510.9                     0
546     510.2                   510.2                     5
======  ======================  ========================  =============

=====================================  =====================  ============
figure                                 top                    limit
=====================================  =====================  ============
root pin to tap, SS                    265.8 to 267.6 ps      320
tap spread, SS / FF / TT               1.9 / 1.6 / 1.7 ps     20
root pin to the top's flops, SS        488.0 to 512.4 ps      650
clock pin slew, TT                     35.1 ps                60
bus clock tree                         163.9 to 166.0 ps
setup WNS, core clock                  +9.4 ps
hold WNS, SS and FF                    +6.6 ps
hold buffers                           4,556, 3.6% of area    7%
cells, cell area                       49,950, 9,368.2 um2
=====================================  =====================  ============

Twenty ends miss setup by up to 15.6 ps in the flow, all of them
``u_ahb.hrdata`` reached from ``test_mode``. The flow leaves ``test_mode``
free, and its input delay counts from the core clock's mean arrival (about
500 ps) while the crossing into ``hclk`` is bounded at 909 ps. In the
functional mode ``test_mode`` is held at 0 and in the shift mode the bound
is 10 ns, so sign-off has no such path.

The hold buffers are mostly on scan paths between registers of different
local trees, whose clock paths part at the centre or at a branch. Assigning
each clock gate to the column nearest its registers, rather than to its own
place, took them from 6,662 to 5,665 on the earlier placement of the top.

Both levels flat
----------------

====================================  ===============  ===============  =======
figure                                SS               FF               limit
====================================  ===============  ===============  =======
root pin to any flop                  512.4 ps         323.6 ps         650
skew within a tile (worst tile)       19.2 ps          19.1 ps          60
skew tile to tile                     21.1 ps          20.7 ps          120
mean flop arrival, top / tiles        499.7 / 490.7    312.5 / 312.0
====================================  ===============  ===============  =======

Ring links, worst hold path into each receiver's ``ri_data``:

=======  ===========  ===========  ================================
link     hold, SS     hold, FF     padding on that path, FF
=======  ===========  ===========  ================================
7 to 0   303.8 ps     182.3 ps     15.1 ps
0 to 1   218.2 ps     116.6 ps     15.1 ps
1 to 2   204.1 ps     106.0 ps     15.1 ps
2 to 3   218.7 ps     117.2 ps     15.1 ps
3 to 4   304.3 ps     182.7 ps     15.1 ps
4 to 5   217.3 ps     115.8 ps     15.1 ps
5 to 6   203.5 ps     105.4 ps     15.1 ps
6 to 7   217.6 ps     116.2 ps     15.1 ps
=======  ===========  ===========  ================================

The midline links 1 to 2 and 5 to 6 share only the root buffer and the
trunk (2.6 ps of reconvergence credit) and are the tightest, as expected,
but they hold by over 100 ps at FF. The path is not bare wire: the ring
register's inverted output, the reset gate in front of ``ri_q`` and the
wire across the channel take about 160 ps at FF. The padding that the
receiver carries on the worst path (15 ps at FF) is not needed by any link
here, so on these estimates the ``ri_data`` inputs need none. The early
bound of -45 ps in the tile's constraints still sets the padding.

Checks of the figures themselves
--------------------------------

``make clock-figures-fails`` delays the tap of ``u_tile5`` by three BUFx4 and
runs the top's figures, which must fail::

  MISS: tap_max_ss_ps 377.4 <= 320
  MISS: tap_spread_ss_ps 111.7 <= 20
  clock figures: top SS cts, 3 checks, 2 missed
  clock figures failed the skewed tap, as they must

Run by hand, the script also stopped on a missing netlist (``STAGE=route``
before routing) and on a parasitics file with the trunk's net taken out::

  Error: clock_figures.tcl, 112 clock figures: no parasitics on the clock net driven by clock_root/Y

That second guard was added in this run, after a parasitics file without
the trunk had passed.

Two builds of the top from the same placement gave the same
``reports/cts.htree`` byte for byte. A build from the database of an earlier
build removed its 792 buffers and gave the same H-tree, cell for cell and
net for net. Repair after the tree is not always repeated to the cell: of
three builds, two agreed and one ended at +5.1 ps of hold against +6.6 ps.

Not run
-------

Routing, extraction and the figures after routing (``make
clock-figures-final``), and sign-off of either level after the tree. The
non-default rule of the H-tree and its layers are not yet seen through
routing. The flat figures rest on estimated wires and on the tile views of
the modified ``views.tcl`` described above.
