# Coreopsis-RZFP

Coreopsis-RZFP is the regularized zero-forcing precoder unit of a multibeam
satellite gateway ASIC. For each channel matrix of up to 64 beams by 64 feeds
in complex FP32 it forms the regularized Gram matrix, factors it as L D L^H,
solves by forward and back substitution, and streams out the precoder after a
per-beam power normalization that keeps every feed under its limit. It is
built in ASAP7 at 1.1 GHz as eight identical hardened tiles, each with two
FP32 FMA lanes and ten SRAMs, around a top spine that holds the loader, the
pivot and normalization units, the sequencer and an AHB-Lite slave.

![Routed top level: eight tiles around the spine, the monitor keep-out in black](doc/top_routed.png)

## Release 1.0

Release 1.0 is commit 4a64543, tagged v1.0. A clean checkout of it was
rebuilt with an empty build folder by one command line, which builds both
levels to GDS, runs the sign-off command's whole run at both levels with its
release bars and the project's own checks, gathers the hand-off package and
reads it back (runs/r22-release.rst):

    make signoff THREADS=8 SIGNOFF_FLAGS=--release; make release; make release-check-fails

Both levels give **SIGNOFF PASS** with the release bars, and
signoff/pending is empty. The package in build/release/ holds, for each
level, the GDS, the LEF abstract, Liberty views at SS, TT and FF, the final
netlist, sign-off's SPEF, the SDC of both modes and a table of every port's
budget, and for the top also the H-tree script with the command that
rebuilds the tree, the flat timing summary and the bump plan, with a
manifest of sha256 sums and the commit. The chip team starts with the
integration notes (doc/integration.rst), and the release note
(doc/release-1.0.rst) lists the package, the weaknesses that stand and what
was not run. The tools and the step each one runs are in tools/README.rst.
Commits after the tag change documents, run records and one comment in
flow/route.mk, none of which changes what a step runs.

## Targets and results

Every figure comes from the release run, r22-release, on the layouts of
commit 4a64543, unless the last column names another run. The RTL is that
of commit 6a6b474 at both levels. Figures that rest on the SRAMs or on the
tiles' power use their typical-only views and are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| 32 x 64 update, cycles x total lanes | at most 640,000 | 34,894 x 16 = 558,304 | r22-release, workload run |
| CYCLES of every update against the model | exact | 46 of 46 updates read over the bus, every update by the bench's own count | r20, r21 |
| pivot loop, owner's dg_valid to every tile's pv_valid | at most 14 cycles | 13 on every pivot of every run (529 pivots) | r20 |
| bit-exact precoder on every bench case | every word | 10 of 10 runs pass at both levels, 20 of 20 gate-level runs each | r22-release |
| RTL line / branch coverage | 90% | tile 99.0% / 98.0%, top 99.2% / 98.3% | r22-release |
| mutants caught, all / control | 85% / 70% | tile 93.3% / 75.0%, top 90.0% / 85.0% | r22-release |
| tile outline at RTL freeze | 16,600 um2, 62% utilization | 146 x 113.6 um (16,586 um2), 62.15% routed | r15, r22-release |
| die outline | 183,000 um2, two rows of four tiles, channels at most 12 um | 624 x 293.2 um (182,957 um2), 10 um channels | r15, r22-release |
| setup slack at SS, sign-off | at least 0 | tile +27.8 ps, top +42.2 ps | r22-release |
| hold slack at FF, sign-off | at least 0 | tile +7.85 ps, top +7.05 ps | r22-release |
| flat timing across both levels, routed, both modes, sign-off's parasitics | clean | setup +27.7 ps at SS, hold +7.1 ps at FF | r22-release |
| ring-link hold at FF, worst link, flat | at least 0 | +100.6 ps (tile 1 to 2) | r22-release |
| setup / hold uncertainty | 27 / 8 ps | in every SDC | constraints/ |
| root pin to any flop, SS | 650 ps | 486.8 ps (routed, flat) | r22-release |
| tap arrival spread, SS / FF | 20 ps | 11.2 / 9.0 ps from the H-tree script alone | r22-release |
| skew within a tile / tile to tile, SS | 60 / 120 ps | 21.9 / 33.2 ps (routed, flat) | r22-release |
| hold buffers, share of cell area | under 7% | 4.2% tile, 4.4% top | r22-release |
| SLVT share of cells | at most 35% | 10.4% tile, 11.2% top | r22-release |
| static IR drop, tile / top | 1% / 2% per rail | tile 0.42%, top VDD 1.36% / VSS 1.20% (estimates) | r22-release |
| DRC, LVS, router violations | clean | pass, pass, 0 at both levels | r22-release |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels, with the release bars | r22-release |
| CI from a clean clone | 30 minutes | 21 minutes | r22-release |

## RTL freeze

The RTL is frozen at commit 6a6b474. The tile outline is fixed at 146 x
113.6 um from 62% utilization of the routed tile's cells, taps and memories
over its core, and the die at 624 x 293.2 um from the tiles, the 10 um
channels and the 56 um spine (the plan, section Floorplan). A later change to
the RTL needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, interface and design review documents, the
bit-exact reference model with the update's cycle count and its test cases,
the RTL of both levels, the self-checking testbench with the exact CYCLES
check and the pivot-loop wrapper, coverage and mutants, the constraints of
both modes, synthesis, scan, placement, the clock trees with the scripted
H-tree, routing, ECO, GDS and hand-off views of both levels, the whole
sign-off of both levels with the release bars (SIGNOFF PASS), the project's
own checks (unknown outputs, scan shift, flat timing on the flow's and on
sign-off's parasitics, clock figures, cell shares, the floorplan check and
the routed gate), the hand-off package with its read-back, and CI in three
parts side by side through detailed routing with equivalence of the final
netlists.

The tap spread is met by the H-tree script alone. Of three recorded
attempts (r19, r21), the third, a corridor in the spine's centre channel
where the global router's M6 capacity is cut along the tree's second levels,
is in the flow since r22. It gives 11.2 ps at SS and 9.0 ps at FF with no
balancing buffer, and the ECO's tap balance is gone. The top's hold round
now pads to 7 ps on sign-off's own extraction, so the margin it aims at is
the one that sign-off reads.

Nothing is pending. These weaknesses stand with the pass:

- The SRAMs have typical-only timing views. Their paths are timed with
  twice the OCV derate, and the tiles' power, the top's power and both
  rails' drop rest on them, so those figures are estimates. The drop
  analysis loads each tile at one point of each supply pin, at the mean
  height of its pin shapes.
- Hold margins are thin by design. The tile's hold repair keeps a 5 ps
  margin and the top's ECO pads every end to 7 ps, and sign-off reads
  +7.85 ps and +7.05 ps at FF.
- Of the 13 surviving mutants (7 at the tile, 6 at the top), 12 are judged
  unreachable by reasoning, with hand-made copies of them simulated but not
  proved (r17). The top's survivor 100 is undecided, since the mutant as
  described is caught by every run. The top's configuration doubles every
  tool's time-out, because in r17 a survivor that decided the mutant bar
  took the prover about 80 s.
- The plan's cycle rules hold for two lanes only, and the cycle at which a
  tile's first beat reaches the unloader in POWER and EVAL was fitted on
  208 matrix shapes rather than traced through the tile's RTL (r20).
- The SDC files source the sign-off command's clock-arrival helper, which a
  chip flow must replace (doc/integration.rst, section Views).
- No gate-level simulation with back-annotated delays was run, and the
  package was not read by a chip-level flow.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`), described below |
| `make place-tile place-top` | synthesis, scan and placement of both levels |
| `make cts-tile cts-top` | the clock trees |
| `make gds-tile gds-top` | routing, ECO and GDS of both levels |
| `make handoff handoff-top` | the hand-off views of the tile and the top: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make routed-images` | the pictures of both routed levels in doc/ |
| `make check-routed` | the gate on the final database of both levels |
| `make equivalence-final` | the final netlists of both levels against the RTL |
| `make signoff` | every level rebuilt to GDS, ECOs included, then the sign-off command at both levels and the project's own checks on the final databases, the flat timing summary on sign-off's parasitics included (90 minutes with eight threads from a clean checkout in r22-release); `SIGNOFF_FLAGS=--release` adds the command's release bars |
| `make release` | the hand-off package of both levels in build/release/, from the final databases, with MANIFEST.sha256, then its read-back |
| `make release-check` | the read-back alone (`scripts/check_release.py`): every LEF and Liberty pin against the netlist's ports, and the manifest against the files |
| `make release-check-fails` | the read-back on two damaged copies of the package, a pin cut from the tile's LEF and a byte added to the top's GDS, each of which must fail |
| `make flat-timing-signoff` | the hand-off's flat timing summary, build/checks/flat_signoff/summary.rpt, on sign-off's extraction of both final layouts |
| `make bench-pivot-loop` | the bench's ten runs under the wrapper that times the pivot loop |
| `make checks` | the project's own checks (unknown outputs, scan shift, flat timing, shares) |
| `make counts` | cells by unit at both lane counts |

CI runs the model and unit benches, the bench's runs under the pivot-loop
wrapper, and the sign-off command's lock, design, bench, mutants and
coverage checks at both levels. It then builds
both levels through placement, with early sign-off and the floorplan check
on the placed DEF, and on through the clock trees, routing, the ECO and the
tile's hand-off views, on which the top is routed. The gate
`scripts/check_routed.tcl` reads each level's final database with its
extraction and the router's reports, and fails on an unconstrained endpoint,
an SDC line that matches nothing, a macro that is unplaced, not FIXED, off
the die or over another, a supply pin off VDD or VSS, a signal net without
wires, a router violation, or negative setup or hold slack at SS or FF in
the functional mode. A slack miss passes only where a row of signoff/pending
lists it under the sign-off command's own key for that item, for example
`top:slack:hold/func/FF` (`*` may stand in the item, and `top:slack` covers
all four), so that one row holds the gate and sign-off alike. Last, the final
netlists are proved equal to the RTL, with scan_en held at 0 and the scan
outputs left out, because the chains are stitched in layout. The floorplan
check and the gate also run in CI on inputs broken on purpose and must fail
there (`check-floorplan-fails`, `check-routed-fails`), and the gate must
name every fault planted in its input.

CI runs in three parts side by side, which write no common files: the model
and unit benches with the top's function checks (`make ci-function-top`),
the tile's function checks (`make ci-function-tile`), and the flow from
synthesis to the last equivalence check (`make ci-flow`), in which make
starts the top once the tile's views exist. `.ci/run` gives each part its
own threads and its own log in build/ci, reports each part as it ends and
shows the end of the log of a part that failed. The other parts still run
to their end, and CI then exits with a non-zero status. `make ci` runs the
same steps one after another. The 15 cores are split as 6 threads for the
top's function checks, 3 for the tile's and two flow stages at a time with
3 threads each (FUNCTION_TOP_THREADS, FUNCTION_TILE_THREADS, FLOW_JOBS and
FLOW_THREADS set them).

A clean clone of commit 4a64543 passed `.ci/run` in 21 minutes with that
split, on a machine with nothing else running (r22-release):

| part | threads | minutes |
|---|---|---|
| model and unit benches, the pivot-loop bench, the top's function checks | 6 | 21 |
| the tile's function checks | 3 | 10 |
| flow, two stages at a time | 2 x 3 | 15 |

With four threads and the parts one after another, CI on commit 12006db
took 57 minutes.

The project needs the installed `signoff` command, Verilator 5, OpenROAD,
KLayout, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools that tools/README.rst lists with their versions and steps.
build/ holds every result and can be a link to a folder elsewhere.

## Documents

- doc/plan.rst: the specification, with the operation order, floorplan,
  clock and power plans and their budgets
- doc/interface.rst: ports, registers and the behaviour at them
- doc/design_review.rst: faults found in the plan and their coverage
- doc/tile.rst: the tile's design
- doc/integration.rst: the integration notes, what the chip team needs
  from each view and what the chip must keep
- doc/release-1.0.rst: the release note of release 1.0
- runs/: the run table and a record of each run that decided something
- model/report.txt: FP32 accuracy and normalization pass counts
