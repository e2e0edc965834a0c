r22: the tree's corridor in the flow, and release 1.0 from one clean rebuild
============================================================================

This run takes the third tree attempt of r21 into the flow, drops the ECO's
tap balance, and then rebuilds both levels from a clean checkout for
release 1.0, with the sign-off command's release bars and the hand-off
package. The RTL is that of commit 6a6b474. Every figure that rests on the
SRAMs or on the tiles' power uses their typical-only views and is an
estimate.

The corridor in the flow
------------------------

flow/top/route.tcl now cuts the global router's M6 capacity by 0.8 along
the horizontal runs of the tree's second levels at the spine's centre
(y = 145 to 148.5 um, x = 68 to 244 and 380 to 556 um), as in r21's trial.
flow/top/eco.tcl no longer balances the taps, and its hold round pads every
end under 7 ps to 7 ps on sign-off's extraction of the routed top, with no
extraction of the flow's before it. The top was rebuilt from its route
stage (commit abedafe, eight threads, 14 minutes, run r22-top-corridor)::

  make gds-top handoff-top THREADS=8
  make clock-figures-final

The ECO added 180 hold buffers in one round:

==========================================  =================  =================
figure                                      r21                r22
==========================================  =================  =================
tap spread, final, SS / FF                  6.2 / 6.6 ps       11.2 / 9.0 ps
                                            (after balance)    (tree alone)
root pin to any flop, SS, flat              507.7 ps           486.8 ps
skew within a tile / tile to tile, SS       21.9 / 28.0 ps     21.9 / 33.2 ps
flow, final: setup / hold                   +27.4 / +10.8 ps   +27.7 / +7.1 ps
sign-off: top setup at SS / hold at FF      +44.4 / +8.3 ps    +42.2 / +7.05 ps
top cells (placed)                          51,812             51,219
top cell area                               9,730.8 um2        9,572.9 um2
hold buffers, share of cell area            5.40%              4.4%
==========================================  =================  =================

The hold round aimed at 7 ps on sign-off's extraction and sign-off read
7.05 ps, so the margin that the ECO aims at is now the one that sign-off
measures. The flow's own extraction reads the same ends at +7.1 ps.

The top's figures were then recorded in runs/signoff.csv by a run of the
checks that give them, r22-top-record (``--only
placement,routing,power,ir,timing,size --record``, six threads, 47
minutes). All thirteen lay within 2% of r21's:
setup +42.2 ps, hold +7.05 ps, cell area 9,572.9 um2 (-1.6%), wire length
802,738 um (-0.6%), power 548.7 mW. The static drop is unchanged, 1.36% on
VDD (9.53 mV at u_tile7) and 1.20% on VSS (8.39 mV at u_tile3), both
estimates.

Release 1.0
-----------

The release rebuilds commit 4a64543, which adds the record above to
runs/signoff.csv and changes nothing else. A clean clone with an empty build
folder ran, as one command line with eight threads::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release; make release; make release-check-fails

Two earlier attempts did not give the release. The first, on commit
69cd582, asked for ``--release --record`` together, and the command refused
at both levels (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the record was written in the
run of its own above and the flow's comment now says so. The second, also
on commit 69cd582, passed the tile's whole run and was cut off during the
top's when the machine was replaced. Nothing of either is used here.

The run took 89.5 minutes, from 14:29:46 to 15:59:19 UTC. The stage times
come from the files' times in the build folder:

==================================================================  =========
step                                                                minutes
==================================================================  =========
tile, synthesis to GDS and views                                    2.0
top, synthesis to GDS and views (one ECO round, 180 hold buffers)   10.4
tile, sign-off's whole run with the release bars                    19.7
top, sign-off's whole run with the release bars                     44.6
own checks: unknown outputs, scan shift, flat timing, shares         1.6
flat timing on sign-off's extraction (make flat-timing-signoff)      9.9
clock figures, routed gate, equivalence of both final netlists       1.2
package, read-back and the two damaged copies                        0.1
==================================================================  =========

Both levels passed::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check_routed tile: PASS (19 passed, 0 failed, 0 pending)
  check_routed top: PASS (20 passed, 0 failed, 0 pending)
  flat_timing: PASS

The top's record check compared 19 figures with runs/signoff.csv and found
each equal to the record run's, as the layouts are the same at eight
threads. The top's mutant check gave the six survivors of r21 (7, 21, 24,
92, 100 and 104). signoff/pending is empty.

Every figure of the README's table against this run:

========================================  ==============================  ==============================
figure                                    README                          this run
========================================  ==============================  ==============================
update cycles x lanes, workload           34,894 x 16 = 558,304           34,894 x 16 = 558,304
bench runs, RTL / gate level, each level  10 of 10 / 20 of 20             10 of 10 / 20 of 20
coverage, line / branch, tile             99.0% / 98.0%                   98.97% / 97.98%
coverage, line / branch, top              99.2% / 98.3%                   99.17% / 98.34%
mutants, all / control, tile              93.3% / 75.0%                   93.33% / 75.0%
mutants, all / control, top               90.0% / 85.0%                   90.0% / 85.0%
tile die, utilization                     16,586 um2, 62.15%              16,585.6 um2, 62.149%
top die                                   182,957 um2                     182,956.8 um2
setup at SS, tile / top                   +27.8 / +42.2 ps                +27.829 / +42.193 ps
hold at FF, tile / top                    +7.85 / +7.05 ps                +7.851 / +7.050 ps
flat setup at SS / hold at FF             +27.7 / +7.1 ps                 +27.7 / +7.1 ps
flat ring hold at FF, worst link          +100.6 ps (1 to 2)              +100.6 ps (1 to 2)
root pin to any flop, SS                  486.8 ps                        486.8 ps
tap spread, SS / FF                       11.2 / 9.0 ps                   11.2 / 9.0 ps
skew within a tile / tile to tile, SS     21.9 / 33.2 ps                  21.9 / 33.2 ps
hold buffers, tile / top                  4.2% / 4.4%                     4.19% / 4.37%
SLVT cells, tile / top                    10.4% / 11.2%                   10.41% / 11.19%
IR drop, tile                             0.42%                           0.417%
IR drop, top VDD / VSS (estimates)        1.36% / 1.20%                   1.3616% / 1.1991%
DRC markers judged, LVS, router           0, pass, 0                      0, pass, 0 at both levels
========================================  ==============================  ==============================

The power figures, also estimates, are 67.0 mW for the tile and 548.7 mW
for the top. The flat timing summary on sign-off's extraction, in the
package as top/flat_timing_summary.rpt::

  figure                      func/SS      func/FF     shift/SS     shift/FF
  setup_wns_ps                   27.7        220.0       8135.1       8567.4
  hold_wns_ps                    16.1          7.1         16.1          7.1
  pivot_out_hold_ps              71.1         24.6         71.1         24.6
  pivot_in_hold_ps              161.8         68.7        161.8         68.7
  ring_1_2_hold_ps              236.7        100.6        236.7        100.6

``make release`` wrote 36 files and read them back::

  manifest: 36 files listed, 36 in the package
  tile: 550 port bits of rzfp_tile read in the netlist, LEF and three Liberty views
  top: 416 port bits of rzfp_top read in the netlist, LEF and three Liberty views
  check_release: PASS

and ``make release-check-fails`` saw the read-back fail on both damaged
copies::

  FAIL tile/rzfp_tile.lef: port ul_valid of the netlist is missing
  FAIL top/rzfp_top.gds: sha256 differs from the manifest's

The GDS of both levels:

=====================  ================================================================
file                   sha256
=====================  ================================================================
tile/rzfp_tile.gds     38927567208ca79becd74cd61172949e7b76335882939f3d9e796f241cd62495
top/rzfp_top.gds       9a933e881ed0b20d56b4df54a57fc41ba0fecc73028d4eac0adceef5c8cbd16e
=====================  ================================================================

A second build of both layouts from another empty build folder, in the
working checkout after the release (``make build/tile/final.gds
build/top/final.gds THREADS=8``, 12 minutes), gave the same two sha256
sums, so the rebuild repeats byte for byte at eight threads.

The pictures in doc/ were drawn again from this run's GDS (``make
routed-images``). The top's shows the corridor's layout.

Not run: a gate-level simulation with back-annotated delays, a chip-level
read of the package, and a drop analysis with the SRAMs' own power views,
which the kit lacks. The sign-off command's DRC deck ran on a fifth of the
windows of each level (36 of 180 at the tile, 378 of 1890 at the top), as
its notes say, and LVS traces metal and vias to the cells' pins, since
ASAP7 has no LVS deck. The top's RTL check notes that 43 of 49,914 compare
points (u_norm.u_lane.s1_product bits among them) rest on 20,000 random
cycles rather than a proof.

CI
--

A clean clone of commit 4a64543 ran ``.ci/run`` with an empty home folder
and passed in 21 minutes (``real 20m43.954s``), with nothing else running
on the machine and the split of r21 (6 threads for the top's function
checks, 3 for the tile's, two flow stages at a time with 3 threads each)::

  ci: function-tile passed after 10 minutes
  ci: flow passed after 15 minutes
  ci: function-top passed after 21 minutes
  ci: every stage passed

Its flow, at three threads, gave the routed gate the same slacks as the
release build at both levels (the top at setup +27.7 ps at SS and hold
+7.1 ps at FF, the tile at +22.0 and +7.9 ps on the flow's extraction), and
both final netlists were proved equal to the RTL.
