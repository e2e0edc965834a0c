Coreopsis-RZFP integration notes
================================

Coreopsis-RZFP is delivered as one hardened block, ``rzfp_top``, of 624 x
293.2 um in ASAP7. It holds eight hardened tiles (``rzfp_tile``, 146 x
113.6 um) around the top spine, runs its core clock ``clk`` at 1.1 GHz
(909 ps) and its AHB-Lite slave on ``hclk`` at 400 MHz, routes signals on M1
to M7, and takes its supply from an M8 and M9 mesh that the chip feeds
through bumps over the block. The gateway chip carries four such units, one
for each frequency segment.

Everything that the chip takes comes in one package, which ``make release``
gathers under ``build/release/`` after ``make signoff`` has rebuilt both
levels. Release 1.1 changes only the top's bus side, by an ECO on release
1.0's routed top (CTRL bit 3 and ID version 2, see the interface
description, section Registers), and keeps the tile byte for byte. The
figures below come from the release 1.0 run (runs/r22-release.rst) unless a
row names another run, and the release 1.1 run repeats them within the
tolerances its record gives. Figures that rest on the SRAMs' typical-only
views are marked as estimates.

Two speed grades
----------------

The block comes in two grades with one footprint: release 1.1 at 1.1 GHz
(909 ps) and the 1.25 GHz grade of release 1.2 (800 ps). Both have the same
outline, pins, keep-out, channels and bumps, compared abstract to abstract
for every pin (``make lef-check-g125``), the same function and register
map, ID included, and the same hclk and scan clocks. The chip takes either
package in the same place, with no change to its floorplan, routing or
power grid, and its own timing reads the grade's Liberty views and
standalone SDC. The grade's package says which grade it holds in
CONTENTS.txt and MANIFEST.sha256, and its constraints carry the 800 ps
period as a number. The outside budgets at the block's ports are absolute
in both grades (channel 410 ps, precoder 450 ps, AHB 1.0 ns), so the chip
gives the 1.25 GHz grade no more time outside than the 1.1 GHz one. Only
clk's period and the grade's power differ at the boundary: the 1.25 GHz
grade draws more (runs/r26-g125.rst), which the bump plan and the M8 and M9
mesh carry within the specification's drop limit (estimates).

Views
-----

Each level has a folder of its own (``tile/`` and ``top/``) with the files
below, named after the design. A MANIFEST.sha256 at the package's root lists
every file with its sha256 and the commit that built it, and
``scripts/check_release.py PACKAGE`` reads the package back: every pin of the
LEF and of each Liberty view must match the netlist's ports, and every file
the manifest.

==========================  ==============================================  =================
file                        use                                             corner and mode
==========================  ==============================================  =================
DESIGN.gds                  final layout; the top's holds the tile's        all
DESIGN.lef                  abstract for placement and routing at the       all
                            chip: pins, M1 to M7 blockage, VDD and VSS
                            on M9 (top) or M5 (tile)
DESIGN_SS.lib, _TT, _FF     timing views of the final layout for the        one corner each,
                            chip's timing, written one corner a session     func and shift
DESIGN.v                    final netlist; the top's instantiates the       all
                            eight tiles by their cell name
DESIGN_SS.spef, _TT, _FF    sign-off's extraction of the final layout, for  one file a corner
                            flat timing with the netlists
DESIGN_MODE_CORNER.sdc      constraints of each mode (func, shift) at each  one file a mode
                            corner (SS, TT, FF), standing alone             and corner
sdc_check.rpt               both SDCs timed against each other              every corner
budgets.rst                 every port's budget, written from the SDC       func, shift
signoff_report.json         the level's whole sign-off run, with the        every corner
                            release bars
top/clock/                  the H-tree script, its hook, the command that   SS, TT, FF
                            rebuilds the tree, and the final tap figures
top/flat_timing_summary     both levels timed flat on sign-off's            SS and FF,
.rpt                        extraction                                      func and shift
top/bumps.csv               the bump plan, one line a bump                  none
top/bump_feed_points.toml   the drop analysis' feed points under the bumps  none
==========================  ==============================================  =================

Corners are the kit's SS, TT and FF libraries. ASAP7 has one set of RC rules,
so the three SPEF files of a level hold the same extraction. The Liberty
views are written from the flow's own extraction of the final layout, and
the SPEF files from sign-off's. On the spine's paths the flow's extraction
reads hold some 4 ps better, so the flat timing with the SPEF files decides.

The SRAMs ship typical timing only. Every path through one is timed on that
view with twice the OCV derate, so the tiles' SRAM paths in the Liberty
views, the tiles' power and every supply current and drop below are
estimates. The SRAM macros are empty cells in the GDS, since the kit gives
them as abstracts. The chip merges their layouts.

The project's SDC files set each port's budget against the mean clock
arrival at the level's port registers, through ``at_mean_arrival`` from the
sign-off command's clock-arrival helper, which they source. From release 1.1
the package's SDC files stand alone. A generator
(``scripts/standalone_sdc.tcl``) reads each final layout with sign-off's
extraction at one corner, asks the helper which register's clock pin sits
at the mean arrival, and writes that pin into the file as the
``-reference_pin`` of every port delay, so each mode has one file a corner.
``sdc_check.rpt`` times each level, mode and corner twice, with the
project's SDC and the helper and with the standalone SDC alone, and the
worst setup and hold slack of all paths, of paths from inputs and of paths
to outputs agree within 0.1 ps (on release 1.0's layouts every difference
was 0.000 ps). In the shift mode the register is picked with the kit's
Liberty, which times the clock gates' arcs a little differently from the
sign-off command's own copies, so it may differ from the one that sign-off
takes. The read-back fails any SDC that still sources the helper.

Ports
-----

All signal ports sit on the die edge, each facing the blocks that feed and
read it. Budgets are the delay outside the block, from the mean clock arrival
at the block's port register, as a share of the functional cycle.

==================  =====  =====  ==========================  ======  =======================
port                dir    edge   span (um)                   layers  budget outside (ps)
==================  =====  =====  ==========================  ======  =======================
clk                 in     south  x = 312                     M7      clock root
rst_n               in     south  x = 308.1                   M5      909, set_max_delay
ch_valid            in     west   y = 158.8                   M6      410 of 909
ch_data[127:0]      in     west   y = 121.3 to 171.9          M4, M6  410 of 909
ch_ready            out    west   y = 161.5                   M6      410 of 909
pc_valid            out    east   y = 148.4                   M6      450 of 909
pc_data[127:0]      out    east   y = 138.0 to 148.3          M4, M6  450 of 909
pc_ready            in     east   y = 148.5                   M6      450 of 909
hclk                in     north  x = 309.9                   M7      clock root
hresetn, h* inputs  in     north  x = 307.5 to 316.5          M5, M7  1000 of 2500
hrdata, hreadyout,  out    north  x = 309.0 to 313.2          M5, M7  1000 of 2500
hresp, irq
scan_en, test_mode  in     south  x = 315.8 to 315.9          M5, M7  91 of 909
scan_in[16:0]       in     south  x = 307.5 to 316.5          M5, M7  91 of 909 (clk)
scan_out[16:0]      out    south  x = 307.6 to 316.4          M5, M7  91 of 909 (clk)
scan_in[17],        in,    south  within the above            M5, M7  250 of 2500 (hclk)
scan_out[17]        out
==================  =====  =====  ==========================  ======  =======================

Every input drives a register first, and every output comes from a register.
The constraints take a BUFx4_ASAP7_75t_R driver on every input and 10 fF on
every output, and every output leaves with at most 150 ps of transition.
The Liberty views are written without the input driver, since the chip's own
cells drive those pins. The port behaviour and the registers are in the
Coreopsis-RZFP interface description.

``clk`` and ``hclk`` are asynchronous. Their crossings are inside the block
(the start and status handshake, and the reset synchronizers), and the SDC
bounds the paths between them to one ``clk`` period with no hold check.
``rst_n`` is synchronized inside as well, so it carries a plain 909 ps
bound. Chains 0 to 15 run through the tiles (two each, tile t on chains 2t
and 2t + 1), chain 16 holds the top's flops on ``clk`` and chain 17 those on
``hclk``. In shift mode both clocks run at 10 ns with scan_en and test_mode
at 1.

Clock
-----

The chip's clock tree ends at the block's ``clk`` pin, mid-south, and its
``hclk`` pin, mid-north. Inside, an H-tree spreads ``clk`` from the root pin
to the eight tiles' clock pins, and the spine's registers hang on local
trees from its third-level buffers. The tree is built from a clean database
by flow/top/clock.tcl (top/clock/ in the package, with the command that
rebuilds it). The chip balances its own tree against the mean arrival at the
block's registers:

============================  ======  ======  ======
mean arrival from pin (ps)    SS      TT      FF
============================  ======  ======  ======
clk, at the port registers    441.6   337.6   278.2
hclk, at the port registers   162.1   121.5    97.5
============================  ======  ======  ======

The taps are the tiles' clock pins, on M5 at the middle of each tile's edge
that faces the spine. The arrivals below run from the root pin to each tap,
on the flow's extraction of the final top (make clock-figures-final):

=====  ================  =======  =======
tile   tap (um)          SS (ps)  FF (ps)
=====  ================  =======  =======
0      (78.0, 174.6)     243.1    168.1
1      (234.0, 174.6)    246.6    170.8
2      (390.0, 174.6)    253.1    175.9
3      (546.0, 174.6)    248.0    172.0
4      (546.0, 118.6)    248.2    172.2
5      (390.0, 118.6)    254.1    177.0
6      (234.0, 118.6)    246.4    170.6
7      (78.0, 118.6)     243.0    168.0
=====  ================  =======  =======

The specification's clock figures against the final layouts:

==========================  =========  ===========================
figure                      limit      final (SS / FF)
==========================  =========  ===========================
tap arrival spread          20 ps      11.2 / 9.0 ps, tree alone
root pin to any flop        650 ps     486.8 / 313.7 ps
skew within a tile          60 ps      21.9 / 22.4 ps
skew tile to tile           120 ps     33.2 / 31.5 ps
==========================  =========  ===========================

Tile budgets
------------

The eight tiles are one hardened block placed eight times: tiles 0 to 3 in
the north row at R0, tiles 4 to 7 in the south row at R180, all with their
port edge facing the spine. One set of port budgets serves every placement.
Each tile port meets a register on the other side (a spine register at the
tile's own column, the next tile's ring register, or a top scan port), and
every budget counts from the mean clock arrival at the port registers, so
the insertion of the tree is not part of it. The tile's SDC holds the
numbers, and tile/budgets.rst in the package is written from it:

=============================  ===  ===================  =============  =========
ports                          dir  far register         outside max    early bound
=============================  ===  ===================  =============  =========
rst_n, ld_*, ul_credit,        in   spine, own column    545 ps (0.60)  0
pv_*, cm_*
ul_valid, ul_data, dg_*,       out  spine, own column    545 ps (0.60)  0
st_data
ri_data[71:0]                  in   previous tile, ro    409 ps (0.45)  -45 ps
ro_data[71:0]                  out  next tile, ri        591 ps (0.65)  0
scan_en, test_mode, scan_in    in   top scan ports       455 ps (0.50)  0
scan_out                       out  top scan ports       455 ps (0.50)  0
=============================  ===  ===================  =============  =========

The ring runs 0 to 7 and back to 0, left to right along the north row and
right to left along the south row. Links 3 to 4 and 7 to 0 cross the spine
at the die's ends, and links 1 to 2 and 5 to 6 cross the midline, where the
two tiles share only the trunk of the tree. The -45 ps early bound on
ri_data makes every tile carry the hold padding that such a link needs, so
any tile can sit at any place on the ring.

Ring and pivot timing
---------------------

The flat timing in top/flat_timing_summary.rpt times both levels together,
the eight tiles with their own netlist and sign-off's SPEF, in both modes at
SS and FF. Every ring link's worst hold and both halves of the pivot path
(from the owning tile's dg_data register to the pivot unit, and from the
pivot unit to every tile's pv_data register) are listed by name:

===============================  =========  =========
figure (func mode, ps)           SS         FF
===============================  =========  =========
setup, worst end                 +27.7      +220.0
hold, worst end                  +16.1      +7.1
ring hold, worst link            +236.7     +100.6
                                 (1 to 2)   (1 to 2)
pivot path out, setup            +319.5     +617.7
pivot path out, hold             +71.1      +24.6
pivot path in, setup             +212.9     +541.3
pivot path in, hold              +161.8     +68.7
===============================  =========  =========

In shift mode the hold figures are the same and every setup slack exceeds
8 ns. The summary also counts 245 drivers without wires in the extraction. 33
are the top's unread AHB inputs (bits of haddr, hburst, hprot, hsize and
htrans), and 212 are CON and SN outputs of adder cells in the tiles and the
top. Those looked up in the netlists drive nothing.

The pivot loop, from the owning tile's dg_valid register through the top to
every tile's pv_valid register, takes 13 cycles, one fewer than the
specification allows. tb/pivot_loop_tb.sv measures it on every pivot of
every run and fails beyond 14.

Supply and bumps
----------------

The block takes VDD and VSS through the bumps over it. The chip places a
16 um supply pad over each bump in top/bumps.csv. The columns are 20 um
apart, alternate between the nets and are centred on the die, so each net
has a column every 40 um: VSS at x = 12 + 40i (i = 0 to 15) and VDD at
x = 32 + 40i (i = 0 to 14). The rows are 21.2 um apart and alternate as well,
VDD at y = 30.0 + 42.4j and VSS at y = 51.2 + 42.4j (j = 0 to 5), so each row
of tiles lies halfway between a VSS row below it and a VDD row above it.
That gives 90 VDD and 96 VSS bumps, in the block's coordinates and at least
4 um inside the die. Each pad covers the four 2 um M9 straps of its net.

=====================================  ============  ============
supply figure (TT, workload activity)  VDD           VSS
=====================================  ============  ============
power, block (tiles 536.1 mW)          548.7 mW
current, block, at 0.7 V               784 mA        784 mA
bumps                                  90            96
current a bump, mean                   8.7 mA        8.2 mA
worst static drop (limit 2%)           1.36%         1.20%
                                       (9.53 mV,     (8.39 mV,
                                       tile 7)       tile 3)
=====================================  ============  ============

All these figures are estimates, since the tiles' power rests on the SRAMs'
typical-only views. The drops come from sign-off's static analysis with
ideal supplies at the bumps' feed points.

The drop limit of the block is the top grid's 2% of the specification's 3%,
since the tiles keep 1% for their own grid. The drop analysis loads each
tile at one point of every supply pin, at the mean height of its pin shapes.

The block's grid has M1 and M2 rails under the top's own cells with via
stacks up to M5 straps, M6 straps over the spine and the tiles that cross
the tiles' M5 pins, M7 pairs centred on the tiles' pin pairs, and an M8 and
M9 mesh under the bumps. flow/top/pdn.tcl builds it from the placed tiles
and the tile's LEF.

What the chip keeps
-------------------

=====================================  ===============================================
item                                   rule
=====================================  ===============================================
monitor keep-out                       x = 136 to 176 um, y = 126.6 to 166.6 um in
                                       the block: free of cells and of M1 to M7,
                                       for the chip's process and thermal monitor;
                                       only the block's M8 and M9 cross it
M8 and M9 over the block               the block's supply mesh; the chip routes
                                       nothing else there and joins the mesh only
                                       through the bumps
M1 to M7 over the block                blocked by the abstract; the chip routes
                                       nothing across the block
channels                               inside the block the tiles are 10 um apart
                                       and 5 um from the die edge; the block's
                                       edge needs room for 129 signal pins on the
                                       west and the east (y = 118.6 to 174.6 um),
                                       for the AHB bus mid-north and for clk,
                                       rst_n and scan mid-south (x = 307 to 317 um)
clock root and scan pins               mid-south, so the chip's clk tree and scan
                                       wiring arrive from the south at x = 312 um
=====================================  ===============================================

Four units on the gateway chip
------------------------------

The chip places four instances of ``rzfp_top``, one for each frequency
segment. The views hold for each of them unchanged, in any orientation,
since the block's timing and extraction don't depend on where it sits. The
bump plan is in the block's coordinates and moves with each instance. Each
unit has its own channel and precoder ports, its own AHB slave (selected by
its own hsel, with its registers at offsets from that unit's base address),
its own interrupt and its own two scan chain groups. A unit decodes
haddr[11:2] only, so it takes a 4 KiB region of the bus, and its base
address must be a multiple of 4 KiB. All four take ``clk`` and ``hclk``
from the chip. Each unit's ``clk`` pin must receive the clock with the
arrival that the chip's tree balances to the table in the Clock section,
and four units draw four times the supply current above.
