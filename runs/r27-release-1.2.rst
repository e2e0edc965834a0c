r27: release 1.2 from one clean rebuild
=======================================

Release 1.2 is the 1.25 GHz grade of r26. A clean clone of commit 87cbbcf,
with an empty build folder, ran as one command line with eight threads::

  make signoff-g125 THREADS=8 SIGNOFF_FLAGS=--release; make release-g125 THREADS=8; make release-check-fails-g125 THREADS=8

An earlier start of the same command line on commit 0bcb191 stopped in the
top's sign-off when the build machine's disk filled with older build
folders (``OSError: [Errno 28] No space left on device``), after the tile
had passed. Those folders were removed and the run was started again from
a new clone and an empty build folder. The grade's GDS files of the two
starts were equal.

The run took 126.5 minutes, from 06:34:12 to 08:40:39 UTC. The step
times come from the files' times in the build folder:

==================================================================  =========
step                                                                minutes
==================================================================  =========
the grade's tile and top, synthesis to GDS and hand-off views       16.9
tile-g125, sign-off's whole run with the release bars               23.2
top-g125, sign-off's whole run with the release bars                49.5
own checks, flat timing on sign-off's extraction, clock figures,    10.9
routed gate, equivalence of both final netlists
release 1.1 rebuilt (tile, release 1.0's top, the ECO, views),      18.6
its sums, and the abstract comparison
package: standalone SDC and its check, gathering, read-back         7.2
the damaged copies                                                  1.1
==================================================================  =========

Verdicts
--------

Both of the grade's levels passed the sign-off command's whole run at
800 ps with the release bars and the locked bench, and signoff/pending is
empty::

  SIGNOFF PASS tile-g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-g125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's figures with its row in
runs/signoff.csv, which r26's record runs wrote, and found them equal
within its bounds. The project's own checks passed::

  check_unknowns tile: PASS          check_unknowns top: PASS
  check_scan tile: PASS              check_scan top: PASS
  check_shares tile: PASS            check_shares top: PASS
  flat_timing: PASS (the flow's extraction, and sign-off's)
  clock figures: flat SS final, 11 checks, 0 missed
  clock figures: flat FF final, 10 checks, 0 missed
  check_routed tile: PASS (19 passed, 0 failed, 0 pending)
  check_routed top: PASS (20 passed, 0 failed, 0 pending)
  eqcheck, tile and top against the grade's RTL: EQUIVALENT (exit 0)

Release 1.1, rebuilt beside the grade from the same checkout, gave its
GDS files byte for byte, and both of the grade's abstracts equal release
1.1's::

  tile/final.gds: OK
  top_eco/final.gds: OK
  compare_lef rzfp_tile: PASS (552 pins and the outline of build/tile/handoff/rzfp_tile.lef against build/g125/tile/handoff/rzfp_tile.lef)
  compare_lef rzfp_top: PASS (418 pins and the outline of build/top_eco/handoff/rzfp_top.lef against build/g125/top/handoff/rzfp_top.lef)

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each level and
mode, from sign-off's timing reports (``scripts/worst_paths.py
build/g125/signoff/tile_full build/g125/signoff/top_full``)::

  build/g125/signoff/tile_full
    func setup SS: slack +18.2 ps, 20 cells, group clk
      from u_ring.u_adder.g_add_product.s1_significand[7]$_DFF_P_
      to   u_ring.u_adder.s2_magnitude[0]$_DFF_P_
    func hold FF: slack +5.4 ps, 0 cells, group clk
      from u_sched.g_word[2].row[2]$_DFF_P_
      to   u_sched.g_word[4].row[2]$_DFF_P_
    shift setup SS: slack +9218.2 ps, 20 cells, group clk
      from u_ring.u_adder.g_add_product.s1_significand[7]$_DFF_P_
      to   u_ring.u_adder.s2_magnitude[0]$_DFF_P_
    shift hold FF: slack +5.4 ps, 0 cells, group clk
      from u_sched.g_word[2].row[2]$_DFF_P_
      to   u_sched.g_word[4].row[2]$_DFF_P_
  build/g125/signoff/top_full
    func setup SS: slack +17.8 ps, 20 cells, group clk
      from u_norm.u_lane.b_q[30]$_DFF_P_
      to   u_norm.u_lane.s1_product[21]$_DFF_P_
    func hold FF: slack +7.1 ps, 0 cells, group clk
      from u_norm.g_value[63].entry[16]$_DFF_P_
      to   u_norm.g_value[11].entry[16]$_DFF_P_
    shift setup SS: slack +8126.3 ps, 20 cells, group hclk
      from haddr[9]
      to   u_ahb.hrdata[20]$_SDFF_PP0_
    shift hold FF: slack +7.1 ps, 0 cells, group clk
      from u_norm.g_value[63].entry[16]$_DFF_P_
      to   u_norm.g_value[11].entry[16]$_DFF_P_

What limits each:

- The tile's setup is now the ring adder's s1 to s2 stage (20 cells), with
  the FMA's stages behind it. The top's is the normalization unit's FMA, from its operands to s1 (20 cells). Shift setup at the top is the AHB read path from haddr to hrdata.
- Hold at both levels is a short path between registers clocked through
  different branches, padded to the hold repair's aims and no further.

Every README figure against the run
-----------------------------------

========================================  ==============================  ==============================
figure                                    README                          this run
========================================  ==============================  ==============================
update cycles x lanes, workload           34,894 x 16 = 558,304           34,894 x 16 = 558,304
bench runs, RTL / gate level, top         11 of 11 / 22 of 22             bench 15 of 15, gatesim 22 of 22
bench runs, RTL / gate level, tile        11 of 11 / 22 of 22             bench 14 of 14, gatesim 22 of 22
coverage, line / branch, tile             99.0% / 98.0%                   98.97% / 97.98%
coverage, line / branch, top              99.2% / 98.3%                   99.17% / 98.35%
mutants, all / control, tile              93.3% / 75.0%                   93.33% / 75.0%
mutants, all / control, top               90.0% / 85.0%                   90.0% / 85.0%
tile utilization                          62.5%                           62.52%
setup at SS, tile / top                   +18.2 / +17.8 ps                +18.19 / +17.76 ps
hold at FF, tile / top                    +5.37 / +7.06 ps                +5.369 / +7.063 ps
flat setup at SS / hold at FF             +15.2 / +5.4 ps                 +15.2 / +5.4 ps
flat ring hold at FF, worst link          +91.2 ps (1 to 2)               +91.2 ps (1 to 2)
root pin to any flop, SS                  519.0 ps                        519.0 ps
tap spread, SS / FF                       19.9 / 16.5 ps                  19.9 / 16.5 ps
skew within a tile / tile to tile, SS     30.6 / 50.5 ps                  30.6 / 50.5 ps
hold buffers, tile / top                  3.9% / 4.4%                     3.90% / 4.37%
SLVT cells, tile / top                    22.0% / 16.3%                   22.03% / 16.27%
power, tile / top (estimates)             74.2 / 607.9 mW                 74.15 / 607.85 mW
IR drop, tile / top (estimates)           0.53% / 1.51%                   0.535% / 1.507%
DRC markers judged, LVS, router           pass, pass, 0                   pass, pass, 0 at both levels
========================================  ==============================  ==============================

The flat timing reports the paths at the top's ports apart (-19.8 ps of
setup and -0.8 ps of hold at SS, read against the tiles' registers' mean),
as r26 explains, and the top's sign-off meets them.

The GDS of both levels
----------------------

=====================  ================================================================
file                   sha256
=====================  ================================================================
tile/rzfp_tile.gds     6ebe44ea718bac9cc8dcb5cf3f8b43422cf439fd2aab643c2d5b6cba34a318df
top/rzfp_top.gds       bf8efc4ae74e3933d40557d014e072d86661bad8541327d55482eec44f7dc6d1
=====================  ================================================================

Both equal the GDS files of r26's build, on which the record runs ran.

Package
-------

``make release-g125`` wrote the standalone SDC of each level, mode and
corner at 800 ps, timed it against the project's SDC, and gathered and read
back 46 files into build/g125/release::

  sdc_check tile: PASS
  sdc_check top: PASS
  manifest: 46 files listed, 46 in the package
  tile: 550 port bits of rzfp_tile read in the netlist, LEF and three Liberty views, 6 SDC files read
  top: 416 port bits of rzfp_top read in the netlist, LEF and three Liberty views, 6 SDC files read
  check_release: PASS

In every level, mode and corner the worst slacks under the standalone and
the project's SDC agreed to 0.000 ps. An excerpt of the top's report (ps)::

  mode   corner figure              project standalone difference
  func   SS     setup_ps             17.760     17.760      0.000
  func   SS     input_setup_ps       22.810     22.810      0.000
  func   SS     output_setup_ps      64.590     64.590      0.000

``make release-check-fails-g125`` saw the SDC check and the read-back fail
on their damaged inputs, each for its reason::

  FAIL tile func FF input_hold_ps: standalone -108.582 ps against 5.703 ps
  FAIL tile/rzfp_tile.lef: port ul_valid of the netlist is missing
  FAIL top/rzfp_top.gds: sha256 differs from the manifest's
  FAIL tile/rzfp_tile_func_SS.sdc: sources /opt/signoff/sdc.tcl (line 40)

CI
--

A clean clone of commit 87cbbcf ran ``.ci/run`` with an empty home folder
beside this run, at a lower priority, and passed in 34 minutes (``real
34m6.610s``)::

  ci: function-tile passed after 11 minutes
  ci: function-top passed after 32 minutes
  ci: flow passed after 34 minutes
  ci: every stage passed

CI now also runs the unloader's unit bench on the grade's sources, builds
both of the grade's levels through placement with early sign-off and the
floorplan check, and sees the abstract comparison fail on a moved pin. It
shared the machine with the release run's sign-off for all of its run, so
its time is longer than on an idle machine (r24 measured 25 minutes for
release 1.1's CI alone), and it was not timed alone.

Not run: a gate-level simulation with back-annotated delays, a chip-level
read of the package, and a drop analysis with the SRAMs' own power views.
The sign-off command's DRC deck ran on a sample of the windows, and LVS
traces metal and vias to the cells' pins.
