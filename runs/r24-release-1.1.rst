r24: release 1.1 from one clean rebuild
=======================================

Release 1.1 is the start-error interrupt of r23, made as a functional ECO
on release 1.0's routed top. A clean clone of commit 054de68, with an empty
build folder, ran as one command line with eight threads::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release; make release THREADS=8; make release-check-fails THREADS=8

The run took 104.5 minutes, from 22:10:42 to 23:55:11 UTC. The step
times come from the files' times in the build folder:

==================================================================  =========
step                                                                minutes
==================================================================  =========
tile, synthesis to GDS and views                                    1.8
release 1.0's top, synthesis to GDS (the ECO's start)               8.7
ECO: changed synthesis, changed cones, patch, sign-off's            8.6
extraction, timing round, GDS and views
tile, sign-off's whole run with the release bars                    17.9
ECO's top, sign-off's whole run with the release bars               47.2
own checks, flat timing on sign-off's extraction, clock figures,    11.4
routed gate, equivalence of both final netlists
package: standalone SDC and its check, gathering, read-back and     8.8
the damaged copies
==================================================================  =========

Verdicts
--------

``make eco-start-check`` found both start layouts equal to release 1.0's::

  tile/final.gds: OK
  top/final.gds: OK

Both levels passed the sign-off command's whole run with the release bars,
and signoff/pending is empty::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's run includes frozen (7 of 7, with the 16 removed gates and the
new register allowed by name), equiv against the changed synthesis, rtl
against the changed RTL, and record, whose 19 figures equal those of r23's
record run. The tile's record check compared its 19 figures with release
1.0's and found each equal. The project's own checks passed::

  check_unknowns tile: PASS          check_unknowns top: PASS
  check_scan tile: PASS              check_scan top: PASS
  check_shares tile: PASS            check_shares top: PASS
  flat_timing: PASS (the flow's extraction, and sign-off's)
  clock figures: flat SS final, 11 checks, 0 missed
  clock figures: flat FF final, 10 checks, 0 missed
  check_routed tile: PASS (19 passed, 0 failed, 0 pending)
  check_routed top: PASS (18 passed, 0 failed, 0 pending)
  eqcheck, tile and the ECO's top: EQUIVALENT (exit 0)

The top's routed gate reads 18 items against release 1.0's 20, because the
ECO's timing round changed nothing and so left no ECO routing report for the
gate to read.

What the ECO changed
--------------------

As in r23, and equal to it byte for byte (final GDS sha256 060c4e64...):
the changed cones of u_ahb.irq and u_ahb.hrdata[3], [8] and [9] and the
new register u_ahb.irq_error_enable, 174 gates named eco11_cell_0 to
eco11_cell_173 in, 16 gates out (listed in r23 and in the [frozen] section
of signoff/top_eco.toml), and the timing round changed nothing.

=================  =====
figure             value
=================  =====
cells_added        175
cells_removed      16
cells_resized      0
cells_moved        0
nets_rerouted      476
=================  =====

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each level and
mode, from sign-off's timing reports (``scripts/worst_paths.py
build/signoff/tile_full build/signoff/top_eco_full``; cells counts the
cells between the start register's output and the end pin)::

  tile  func  setup SS  +27.8 ps, 19 cells
        g_two_lanes.g_lane[1].u_lane.u_fma.s1_addend[0]  ->  ...u_fma.s2_magnitude[30]/D
  tile  func  hold  FF  +7.9 ps, 0 cells
        g_two_lanes.g_lane[0].u_lane.u_fma.b_q[27]  ->  u_load.beat_data[125]/SI
  tile  shift setup SS  +9118.8 ps, the same path as func at the 10 ns period
  tile  shift hold  FF  +7.9 ps, the same path as func
  top   func  setup SS  +42.2 ps, 28 cells
        u_norm.u_lane.s1_addend[0]  ->  u_norm.u_lane.s2_magnitude[59]/D
  top   func  hold  FF  +7.1 ps, 0 cells
        u_unloader.g_tile[7].g_entry[7].entry[69]  ->  u_unloader.g_tile[7].g_entry[4].entry[80]/SI
  top   shift setup SS  +8124.0 ps, 20 cells (hclk)
        haddr[9]  ->  u_ahb.hrdata[0]/D
  top   shift hold  FF  +7.1 ps, the same path as func

What limits each:

- Setup at both levels is the FMA's second stage: the aligned addend and
  the product's partial sums meet in one wide adder between s1 and s2, in
  the tile's lanes and in the normalization unit's lane at the top. The
  ECO did not touch either.
- Hold at both levels is a scan hop, a flop's QN straight into the next
  flop's SI, between registers whose clocks come through different clock
  gates. The tile's hold repair pads to 5 ps and the top's ECO round to
  7 ps on sign-off's extraction, and these are the ends left closest to
  that aim. The func and shift reports give the same hold path, because
  the SI pin is timed in both modes.
- Shift setup at the top is the AHB read path from haddr through the
  read-data multiplexer to hrdata, against the 10 ns shift clock less the
  1.0 ns input budget.

Every README figure against the run
-----------------------------------

========================================  ==============================  ==============================
figure                                    README                          this run
========================================  ==============================  ==============================
update cycles x lanes, workload           34,894 x 16 = 558,304           34,894 x 16 = 558,304
bench runs, RTL / gate level, top         11 of 11 / 22 of 22             bench 15 of 15, gatesim 22 of 22
bench runs, RTL / gate level, tile        10 of 10 / 20 of 20             as release 1.0, record equal
coverage, line / branch, tile             99.0% / 98.0%                   98.97% / 97.98%
coverage, line / branch, top              99.2% / 98.3%                   99.17% / 98.35%
mutants, all / control, tile              93.3% / 75.0%                   93.33% / 75.0%
mutants, all / control, top               86.7% / 85.0%                   86.67% / 85.0%
ECO cells added / removed / moved         175 / 16 / 0                    175 / 16 / 0 (resized 0)
tile die, utilization                     16,586 um2, 62.15%              16,585.6 um2, 62.15%
top die                                   182,957 um2                     182,956.8 um2
setup at SS, tile / top                   +27.8 / +42.2 ps                +27.829 / +42.193 ps
hold at FF, tile / top                    +7.85 / +7.05 ps                +7.851 / +7.051 ps
flat setup at SS / hold at FF             +27.7 / +7.1 ps                 +27.7 / +7.1 ps
flat ring hold at FF, worst link          +100.7 ps (1 to 2)              +100.7 ps (1 to 2)
root pin to any flop, SS                  486.8 ps                        486.8 ps
tap spread, SS / FF                       11.2 / 9.0 ps                   11.2 / 9.0 ps
skew within a tile / tile to tile, SS     21.9 / 33.2 ps                  21.9 / 33.2 ps
hold buffers, tile / top                  4.2% / 4.4%                     4.19% / 4.36%
SLVT cells, tile / top                    10.4% / 11.1%                   10.41% / 11.14%
IR drop, tile                             0.42%                           0.417%
IR drop, top VDD / VSS (estimates)        1.36% / 1.20%                   1.36% / 1.20%
DRC markers judged, LVS, router           0, pass, 0                      0, pass, 0 at both levels
========================================  ==============================  ==============================

The flat ring hold of the worst link moved from +100.6 to +100.7 ps with the
ECO, and the top's SLVT share from 11.19% to 11.14%, since the new cells are
RVT. The power figures, estimates, are 67.0 mW for the tile and 548.7 mW
for the top, as at release 1.0.

The GDS of both levels
----------------------

=====================  ================================================================
file                   sha256
=====================  ================================================================
tile/rzfp_tile.gds     38927567208ca79becd74cd61172949e7b76335882939f3d9e796f241cd62495
top/rzfp_top.gds       060c4e64a02a571c7c97263634201c60ee58f52a2245d76f18f827d1baa1ea3e
=====================  ================================================================

The tile's GDS is release 1.0's, byte for byte. The top's equals the GDS of
r23's working build.

Package
-------

``make release`` wrote the standalone SDC of each level, mode and corner,
timed it against the project's SDC, and gathered and read back 46 files::

  sdc_check tile: PASS
  sdc_check top: PASS
  manifest: 46 files listed, 46 in the package
  tile: 550 port bits of rzfp_tile read in the netlist, LEF and three Liberty views, 6 SDC files read
  top: 416 port bits of rzfp_top read in the netlist, LEF and three Liberty views, 6 SDC files read
  check_release: PASS

In every level, mode and corner the worst slack of all paths, of paths from
inputs and of paths to outputs agreed to 0.000 ps. An excerpt of the top's
report (ps)::

  mode   corner figure              project standalone difference
  func   SS     setup_ps             42.193     42.193      0.000
  func   FF     hold_ps               7.051      7.051      0.000
  func   FF     input_hold_ps        12.150     12.150      0.000
  shift  SS     setup_ps           8123.957   8123.957      0.000
  shift  FF     hold_ps               7.449      7.449      0.000

``make release-check-fails`` saw the SDC check and the read-back fail on
their damaged inputs, each for its reason::

  FAIL tile func FF input_hold_ps: standalone -97.422 ps against 10.873 ps
  FAIL tile/rzfp_tile.lef: port ul_valid of the netlist is missing
  FAIL top/rzfp_top.gds: sha256 differs from the manifest's
  FAIL tile/rzfp_tile_func_SS.sdc: sources /opt/signoff/sdc.tcl (line 38)

CI
--

A clean clone of commit 054de68 ran ``.ci/run`` with an empty home folder
and the split of r21 (6 threads for the top's function checks, 3 for the
tile's, two flow stages at a time with 3 threads each) and passed in 25
minutes (``real 24m35s``). The release run's package step ran beside it
for its first six minutes::

  ci: function-tile passed after 9 minutes
  ci: flow passed after 19 minutes
  ci: function-top passed after 25 minutes
  ci: every stage passed

The flow part now ends with the ECO on the top that it built with three
threads, its routed gate and the equivalence of its final netlist with the
changed RTL. An earlier clean clone of commit a6f77ae, with fewer threads
for each part (3, 2 and one flow stage with 3) beside r23's record run,
passed in 35 minutes.

Not run: a gate-level simulation with back-annotated delays, a chip-level
read of the package, and a drop analysis with the SRAMs' own power views.
The sign-off command's DRC deck ran on a sample of the windows (36 of 180 at the tile, 378 of 1890 at the top),
and LVS traces metal and vias to the cells' pins.
