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

## Targets and results

The figures below come from the runs named in the last column (records in
runs/). The RTL is that of commit 6a6b474 at both levels. The tile's layout
is that of r15, the top's that of commit 10b6666, with the power grid of r18
and the tree of r19 and r21. Both levels are **signed off**: the tile's whole
run and then the top's, with the tile as a hardened block, give SIGNOFF PASS
under the limits that carry the frozen outlines (r21). Figures that rest on
the SRAMs or on the tiles' power use their typical-only views and are
estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| 32 x 64 update, cycles x total lanes | at most 640,000 | 34,894 x 16 = 558,304 | sign-off bench, workload run |
| CYCLES of every update against the model | exact | 46 of 46 updates read over the bus, every update by the bench's own count | r20, r21 |
| pivot loop, owner's dg_valid to every tile's pv_valid | at most 14 cycles | 13 on every pivot of every run (529 pivots) | r20 |
| bit-exact precoder on every bench case | every word | 10 of 10 runs pass at both levels, 20 of 20 gate-level runs each | r21 |
| RTL line / branch coverage | 90% | tile 99.0% / 98.0%, top 99.2% / 98.3% | r21 |
| mutants caught, all / control | 85% / 70% | tile 93.3% / 75.0%, top 90.0% / 85.0% | r21 |
| tile outline at RTL freeze | 16,600 um2, 62% utilization | 146 x 113.6 um (16,586 um2), 62.15% routed | r15, r21 |
| die outline | 183,000 um2, two rows of four tiles, channels at most 12 um | 624 x 293.2 um (182,957 um2), 10 um channels | r15, r21 |
| setup slack at SS, sign-off | at least 0 | tile +27.8 ps, top +44.4 ps | r21 |
| hold slack at FF, sign-off | at least 0 | tile +7.9 ps, top +8.3 ps | r21 |
| flat timing across both levels, routed, both modes, sign-off's parasitics | clean | setup +27.7 ps at SS, hold +7.9 ps at FF | r21 |
| ring-link hold at FF, worst link, flat | at least 0 | +100.8 ps (tile 1 to 2) | r21 |
| setup / hold uncertainty | 27 / 8 ps | in every SDC | constraints/ |
| root pin to any flop, SS | 650 ps | 507.7 ps (routed) | r21 |
| tap arrival spread, SS / FF | 20 ps | 6.2 / 6.6 ps after the ECO's tap balance; the tree alone 22.6 / 19.0 ps | r21 |
| skew within a tile / tile to tile, SS | 60 / 120 ps | 21.9 / 28.0 ps (routed, flat) | r21 |
| hold buffers, share of cell area | under 7% | 4.2% tile, 5.4% top | r21 |
| SLVT share of cells | at most 35% | 10.4% tile, 10.8% top | r21 |
| static IR drop, tile / top | 1% / 2% per rail | tile 0.42%, top VDD 1.36% / VSS 1.20% | r21 |
| DRC, LVS, router violations | clean | pass, pass, 0 at both levels | r21 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels | r21 |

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
sign-off of both levels (SIGNOFF PASS, r21), the project's own checks
(unknown outputs, scan shift, flat timing on the flow's and on sign-off's
parasitics, clock figures, cell shares, the floorplan check and the routed
gate), and CI in three parts side by side through detailed routing with
equivalence of the final netlists.

Open:

- The tap spread from the H-tree alone is 22.6 ps at SS and 19.0 ps at FF on
  the signed-off top, against 20 ps, so its ECO still balances the taps
  (6.2 / 6.6 ps after it). The second level of column 390 is pushed onto M4
  for 34 um where the spine's signal wires hold the M6 tracks of the centre
  channel. Three attempts are recorded (r19, r21): a spacing rule that the
  router keeps (11.3 / 8.9 ps on the grid of r17, 34.9 / 29.4 ps on the
  final grid), the tree held to M6 and M7 and routed first (22.6 / 19.0 ps),
  and a corridor in the centre channel, where the global router's M6
  capacity is cut so that signals keep out (10.1 / 8.3 ps routed, 11.2 / 9.0 ps final,
  with no balance buffer). The third meets the limit from the tree alone on a
  routed trial, but is not yet in the flow: the top's whole run must be
  repeated with it and without the tap balance.
- `make signoff` has not been run as one command on a clean checkout of the
  present commit. r17 did so for the layouts before r18.
- The sign-off command's release bars (`signoff run --release`) were not run.

signoff/pending is empty.

Weaknesses that stand with the pass: the top's drop figures rest on the
tiles' power with typical-only SRAM views and on the drop analysis loading
each tile at the mean height of its pins. The top's tap balance is tuned on
one extraction and moves with every reroute. The ECO's hold round reads the
flow's extraction after the tap balance, and aims 4 ps higher to meet
sign-off's figure by an offset measured in r16 (in r21 the round padded to
11 ps, the flow read +10.8 ps and sign-off +8.3 ps). The top's configuration
doubles every tool's time-out, because in r17 a survivor that decided the
mutant bar took the prover about 80 s. Of the 13 surviving mutants (7 at the
tile, 6 at the top), 12 are judged unreachable by reasoning, with hand-made
copies of them simulated but not proved (r17). The top's survivor 100 is
undecided, since the mutant as described is caught by every run. The top's
survivor 6 of r17 is now caught by the exact CYCLES check in the bench's
errors run (r21). The cycle rules of the plan hold for two lanes only, and
the cycle at which a tile's first beat reaches the unloader in POWER and
EVAL was fitted on 208 shapes rather than traced through the tile's RTL
(r20).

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
| `make signoff` | every level rebuilt to GDS, ECOs included, then the sign-off command at both levels and the project's own checks on the final databases, the flat timing summary on sign-off's parasitics included (151 minutes with eight threads in r17, before that summary) |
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

A clean clone of commit 10b6666 passed `.ci/run` in 25 minutes with that
split, on a machine with nothing else running (r21):

| part | threads | minutes |
|---|---|---|
| model and unit benches, the pivot-loop bench, the top's function checks | 6 | 25 |
| the tile's function checks | 3 | 13 |
| flow, two stages at a time | 2 x 3 | 23 |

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
- doc/integration.rst: what the chip needs at the block's edge
- runs/: the run table and a record of each run that decided something
- model/report.txt: FP32 accuracy and normalization pass counts
