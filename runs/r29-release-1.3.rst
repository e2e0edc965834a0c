r29: release 1.3 from one clean rebuild
=======================================

Release 1.3 is r28's reset ECO on both grades. A clean clone of commit
8669dc2, with an empty build folder, ran as one command line with eight
threads::

  make signoff-grades THREADS=8 SIGNOFF_FLAGS=--release; make release-grades THREADS=8; make release-check-fails-grades THREADS=8

A first start of the same command line on commit e77fad7 (17:22 UTC)
passed the 909 ps tile and failed one bar at the 909 ps top, the record
check (``fail synth_cells: 37106, recorded as 37939 (within 759)``). The
reset ECO's files.synth is the changed RTL synthesized afresh, and its cell
count moved by 2.2% at 909 ps and 3.1% at 800 ps. Commit 8669dc2 renews
both figures in runs/signoff.csv (``signoff run --record --only size``),
and that run was stopped and started again from a new clone and an empty
build folder. The second run is the one recorded here.

The run took 231 minutes, from 19:21:13 to 23:12:13 UTC. Step times come
from the log and the files' times in the build folder:

==================================================================  =========
step                                                                minutes
==================================================================  =========
both grades side by side: release 1.0's levels, release 1.1's ECO   34
and the grade's levels, each grade's reset ECO and hand-off views
tile (909 ps), sign-off's whole run with the release bars           16
top-eco (909 ps), sign-off's whole run with the release bars        51
own checks, flat timing, clock figures, routed gate, equivalence,   17
reset proof and its failing cases (909 ps)
tile-g125, sign-off's whole run with the release bars               18
top-g125, sign-off's whole run with the release bars                58
own checks and the rest (800 ps), start sums, abstracts             17
both packages, read-back and damaged copies                         20
==================================================================  =========

Verdicts
--------

Every level of both grades passed the sign-off command's whole run with
the release bars and the locked bench, and signoff/pending is empty::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tile-g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-g125: 31 passed; not applicable: antenna, rebuilt, faults

The tops' [frozen] checks compared each with its start, release 1.1's and
release 1.2's final top: 3 cells added, none moved, removed or resized, and
9 nets rerouted at 909 ps (3 cells added and 15 nets rerouted at 800 ps). The record check compared
every figure with runs/signoff.csv. The project's own checks passed at both
grades::

  check_unknowns tile: PASS          check_unknowns top: PASS
  check_scan tile: PASS              check_scan top: PASS
  check_shares tile: PASS            check_shares top: PASS
  flat_timing: PASS (the flow's extraction, and sign-off's)
  clock figures: flat SS final, 11 checks, 0 missed
  clock figures: flat FF final, 10 checks, 0 missed
  check_routed tile: PASS (19 passed, 0 failed, 0 pending)
  check_routed top: PASS (18 passed, 0 failed, 0 pending)
  eqcheck, tile and top against the grade's RTL: EQUIVALENT (exit 0)
  check_reset_assertion: PASS, and failed as it must on the sources before
  the patch and on the patch with bus_reset_seen_n stuck at 0

One step failed, so ``make signoff-grades`` exited with status 2. The
check of the ECOs' starts against the released sums read::

  tile/final.gds: OK
  top_eco/final.gds: OK
  g125/tile/final.gds: OK
  sha256sum: g125/top/final.gds: No such file or directory

The 800 ps ECO starts from the grade's final database, so nothing in the
command line streamed that top's GDS, and the check failed on the missing
file. Commit 0fe3186 makes the target build it first. In the same build
folder, after the run, the committed target of 8669dc2 was run again once
the GDS had been streamed with the grade's own make target, and all four
files matched (``tile/final.gds: OK``, ``top_eco/final.gds: OK``,
``g125/tile/final.gds: OK``, ``g125/top/final.gds: OK``). The
tops' abstracts equal release 1.1's in outline and every pin::

  compare_lef rzfp_top: PASS (418 pins and the outline of build/top_eco/handoff/rzfp_top.lef against build/top_reset/handoff/rzfp_top.lef)
  compare_lef rzfp_top: PASS (418 pins and the outline of build/top_eco/handoff/rzfp_top.lef against build/g125/top_reset/handoff/rzfp_top.lef)

Both packages were gathered and read back (``check_release: PASS``), and
the read-back and the standalone SDC's check failed as they must on their
damaged copies; make release-grades and release-check-fails-grades exited 0.

Figures
-------

================================  ============  ============  ============  ============
figure (sign-off)                 tile 909 ps   top 909 ps    tile 800 ps   top 800 ps
================================  ============  ============  ============  ============
setup slack, SS                   +27.8 ps      +42.2 ps      +18.2 ps    +17.8 ps
hold slack, FF                    +7.85 ps      +7.05 ps      +5.37 ps     +7.06 ps
cells, placed                     39,057        51,381        39,655    52,022
cell area                         5,765.0 um2   9,585.1 um2   5,826.0 um2     9,853.9 um2
utilization                       62.1%         78.9%         62.5%     79.0%
power (estimate)                  67.0 mW       548.7 mW      74.2 mW      607.9 mW
static IR drop (estimate)         0.42%         1.36%         0.53%       1.51%
line / branch coverage            99.0 / 98.0%  99.2 / 98.3%  99.0 / 98.0%      99.2 / 98.3%
mutants, all / control            93.3 / 75.0%  86.7 / 85.0%  93.3 / 75.0%      86.7 / 85.0%
================================  ============  ============  ============  ============

Every figure of the 909 ps levels equals release 1.1's (r24) but the top's
three cells, its cell area (+0.5 um2) and its placed cell count. Flat
timing on sign-off's extraction at 909 ps: setup +27.7 ps at SS, hold
+7.1 ps at FF, the worst ring link +100.7 ps (tile 1 to 2) at FF.

Not run
-------

- No timed CI on an idle machine: CI on commit 8dd4f73 passed in 43 minutes
  beside the first release run.
- The gaps listed in r28 (no simulated metastable edge, no bench at the
  reset's minimum widths) and in the release notes.
