r30: release 1.3 from one clean rebuild, at commit f96c080
==========================================================

Release 1.3 is r28's reset ECO on both grades. Commit f96c080 holds the
same design, constraints and layout scripts as r29's commit 8669dc2; it
changes only make targets of the release line (below) and documents. A
clean clone of commit f96c080, with an empty build folder, ran the
documented line with eight threads::

  make signoff-grades THREADS=8 SIGNOFF_FLAGS=--release && make release-grades THREADS=8 && make release-check-fails-grades THREADS=8

**The line exited with status 0.** It took 240 minutes, from 02:15:35 to
06:15:37 UTC.

A first start of the same line on f96c080, at 00:59 UTC, ran from a clone
outside the folder in which the sign-off command finds the project's locked
limits. Its tile run passed with the lock check "not applicable" (28
passed, where r29 had 29 with the lock), so that start was stopped at
02:14, during the top's run, and the line started again from a new clone
beside the locked limits and an empty build folder. The run recorded here
is the second.

What the line builds for each of its checks
-------------------------------------------

In r29 the check of the ECOs' starts read release 1.2's top GDS, which no
target in the line built, and the line's first make exited with status 2.
Each check that the release line runs was then gone through for a file
that it reads but the line does not build: the make targets in
flow/eco_reset.mk, flow/g125.mk, flow/release.mk, flow/checks.mk and
flow/route.mk, and the scripts that they call (scripts/release.sh,
scripts/release_sdc.sh, scripts/check_release.py, scripts/compare_lef.py,
tools/flat_timing.sh, scripts/check_routed.tcl, scripts/clock_figures.tcl)
were searched for the paths that they read from the build folder.

======================================  =======================================================
check                                   what it reads, and what builds it
======================================  =======================================================
``reset-start-check``                   the four start GDS files; the target builds all four,
                                        the 800 ps ones through the grade's own make (0fe3186)
``lef-check-reset``                     five abstracts; the 909 ps reset-ECO top's and both of
                                        the 800 ps grade's were read but not built by the
                                        target, and existed only because ``gds-reset`` and
                                        ``gds-g125-reset`` ran before it. Mended in f96c080:
                                        it now builds them itself
``signoff-reset``,                      sign-off's files of each level (synthesized netlist,
``signoff-g125-reset``                  final DEF and GDS, the start's DEF, the tile's hand-off
                                        views, the patched sources of the bench); the target's
                                        first make builds them. The own checks read the final
                                        levels, sign-off's parasitics of them and the tile's
                                        hand-off views, each a prerequisite or built by that
                                        first make
``release-grades``                      sign-off's reports, the clock figures, the flat timing
                                        summary and sign-off's parasitics: only the whole
                                        sign-off makes them, so the package cannot build them;
                                        scripts/release.sh stops on a missing file and names it
``release-check-fails-grades``          the packages and standalone SDC files that
                                        ``release-grades`` wrote; it stops on a missing package
======================================  =======================================================

Since the packages rest on a passing sign-off, f96c080 also joins the
line's three makes with ``&&`` (r29's line used ``;``, so the line's status
was only the last make's, and the packages were gathered after a failed
first make).

Both mended checks were also run alone, before this run, on r29's build
folder with their inputs taken away: with build/g125/top/final.gds removed,
``make reset-start-check`` streamed it and all four sums matched; with
build/g125/top_reset/handoff removed, r29's ``lef-check-reset`` failed
(``No such file or directory: 'build/g125/top_reset/handoff/rzfp_top.lef'``)
and f96c080's rebuilt the views and passed. No check was run alone from an
empty build folder.

Steps
-----

Step times come from the log and the files' times in the build folder:

==================================================================  =========
step                                                                minutes
==================================================================  =========
both grades side by side: release 1.0's levels, release 1.1's ECO   30
and the grade's levels, each grade's reset ECO and hand-off views
tile (909 ps), sign-off's whole run with the release bars           18
top-eco (909 ps), sign-off's whole run with the release bars        51
own checks, flat timing, clock figures, routed gate, equivalence,   15
reset proof and its failing cases (909 ps)
tile-g125, sign-off's whole run with the release bars               26
top-g125, sign-off's whole run with the release bars                61
own checks and the rest (800 ps)                                    17
start sums, with release 1.1's top and release 1.2's top streamed,  2
and the abstracts, with release 1.1's top views built
both packages, read-back and damaged copies                         22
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
release 1.2's final top: 3 cells added, none moved, removed or resized,
and 9 nets rerouted at 909 ps, 15 at 800 ps. The record check compared
every figure with runs/signoff.csv. The project's own checks passed at
both grades (each line below appeared once per grade)::

  check_unknowns tile: PASS          check_unknowns top: PASS
  check_scan tile: PASS              check_scan top: PASS
  check_shares tile: PASS            check_shares top: PASS
  flat_timing: PASS (the flow's extraction, and sign-off's)
  clock figures: flat SS final, 11 checks, 0 missed
  clock figures: flat FF final, 10 checks, 0 missed
  check_routed tile: PASS (19 passed, 0 failed, 0 pending)
  check_routed top: PASS (18 passed, 0 failed, 0 pending)
  eqcheck, tile and top against the grade's RTL: Verdict: EQUIVALENT (exit 0)
  check_reset_assertion: PASS, and failed as it must on the sources before
  the patch and on the patch with bus_reset_seen_n stuck at 0

The ECOs' starts, rebuilt in the same folder, matched the released sums,
and the tops' abstracts equal release 1.1's in outline and every pin::

  tile/final.gds: OK
  top_eco/final.gds: OK
  g125/tile/final.gds: OK
  g125/top/final.gds: OK
  compare_lef rzfp_tile: PASS (552 pins and the outline of build/tile/handoff/rzfp_tile.lef against build/g125/tile/handoff/rzfp_tile.lef)
  compare_lef rzfp_top: PASS (418 pins and the outline of build/top_eco/handoff/rzfp_top.lef against build/top_reset/handoff/rzfp_top.lef)
  compare_lef rzfp_top: PASS (418 pins and the outline of build/top_eco/handoff/rzfp_top.lef against build/g125/top_reset/handoff/rzfp_top.lef)

make signoff-grades exited 0, and printed no failed step.

Both packages were gathered and read back, and the read-back and the
standalone SDC's check failed as they must on their damaged copies, at each
grade::

  check_release: PASS (46 files listed, 46 in the package)
  FAIL tile func FF input_hold_ps: standalone -97.422 ps against 10.873 ps   (800 ps: -108.582 against 5.703)
  FAIL tile/rzfp_tile.lef: port ul_valid of the netlist is missing
  FAIL top/rzfp_top.gds: sha256 differs from the manifest's
  FAIL tile/rzfp_tile_func_SS.sdc: sources /opt/signoff/sdc.tcl

The shell then printed ``line exit status: 0``.

Sums against r29
----------------

All six GDS files of the run equal r29's, byte for byte: the released
levels (tile/final.gds, top_reset/final.gds, g125/tile/final.gds,
g125/top_reset/final.gds) and the ECOs' starts (top_eco/final.gds,
g125/top/final.gds)::

  38927567208ca79becd74cd61172949e7b76335882939f3d9e796f241cd62495  tile/final.gds
  060c4e64a02a571c7c97263634201c60ee58f52a2245d76f18f827d1baa1ea3e  top_eco/final.gds
  50df32354167f989d00bf84d1a201597f2e429d08758749d5f4bb026599bcb26  top_reset/final.gds
  6ebe44ea718bac9cc8dcb5cf3f8b43422cf439fd2aab643c2d5b6cba34a318df  g125/tile/final.gds
  bf8efc4ae74e3933d40557d014e072d86661bad8541327d55482eec44f7dc6d1  g125/top/final.gds
  de18239e967e0e510ccf0e6542764cd675d6d0b3060784e4756fb35b24374529  g125/top_reset/final.gds

Each package's manifest lists 46 files. Against r29's manifests, 33 files
of each package have the same sum: both levels' GDS, LEF, Liberty views,
netlists, SDC files and budget tables, the clock script with its hook and
the clock figures, and the bump files. The other 13 differ, and each of the new files was read for a
reason: CONTENTS.txt, top/clock/REBUILD.txt, both sdc_check.rpt and
top/flat_timing_summary.rpt name the commit, the six SPEF files carry the
date of extraction in their ``*DATE`` line, and both signoff_report.json
files hold the sign-off runs' times. r29's copies of those 13 files were
not kept, so they were not compared line by line, and a difference beyond
the commit, the date and the times is not ruled out for them.

Figures
-------

Every sign-off figure below equals r29's:

================================  ============  ============  ============  ============
figure (sign-off)                 tile 909 ps   top 909 ps    tile 800 ps   top 800 ps
================================  ============  ============  ============  ============
setup slack, SS                   +27.8 ps      +42.2 ps      +18.2 ps      +17.8 ps
hold slack, FF                    +7.85 ps      +7.05 ps      +5.37 ps      +7.06 ps
cells, placed                     39,057        51,381        39,655        52,022
cell area                         5,765.0 um2   9,585.1 um2   5,826.0 um2   9,853.9 um2
utilization                       62.1%         78.9%         62.5%         79.0%
power (estimate)                  67.0 mW       548.7 mW      74.2 mW       607.9 mW
static IR drop (estimate)         0.42%         1.36%         0.53%         1.51%
line / branch coverage            99.0 / 98.0%  99.2 / 98.3%  99.0 / 98.0%  99.2 / 98.3%
mutants, all / control            93.3 / 75.0%  86.7 / 85.0%  93.3 / 75.0%  86.7 / 85.0%
================================  ============  ============  ============  ============

Not run
-------

- No timed CI on an idle machine.
- The gaps listed in r28 (no simulated metastable edge, no bench at the
  reset's minimum widths) and in the release notes.
