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

The figures below come from the runs named in the last column, on the RTL of
commit 6a6b474 and the flow of commit 90083ea (run records r15 and r16
in runs/). Both levels are **signed off**: the tile's whole run and then
the top's, with the tile as a hardened block, give SIGNOFF PASS. `make
signoff`, run as one command on a clean checkout of commit c2832bd (same RTL
and flow), rebuilt the same layouts byte for byte and passed every step with
the same figures (r17). Figures that rest on the SRAMs use their
typical-only timing views and are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| 32 x 64 update, cycles x total lanes | at most 640,000 | 34,894 x 16 = 558,304 | sign-off bench, workload run |
| bit-exact precoder on every bench case | every word | 10 of 10 runs pass at both levels, 20 of 20 gate-level runs each | r15, r16 |
| RTL line / branch coverage | 90% | tile 99.0% / 98.0%, top 99.2% / 98.3% | r15, r16 |
| mutants caught, all / control | 85% / 70% | tile 93.3% / 75.0%, top 86.7% / 85.0% | r15, r16 |
| tile outline at RTL freeze | 62% utilization | 146 x 113.6 um, 62.15% routed | r15 |
| die outline | two rows of four tiles, channels at most 12 um | 624 x 293.2 um (0.183 mm2), 10 um channels | r15 |
| setup slack at SS, sign-off | at least 0 | tile +27.8 ps, top +37.5 ps | r15, r16 |
| hold slack at FF, sign-off | at least 0 | tile +7.9 ps, top +3.1 ps | r15, r16 |
| flat timing across both levels, routed, both modes | clean | setup +22.0 ps at SS, hold +6.6 ps at FF (the flow's extraction) | r16 |
| ring-link hold at FF, worst link, flat | at least 0 | +103.9 ps (tile 1 to 2) | r16 |
| setup / hold uncertainty | 27 / 8 ps | in every SDC | constraints/ |
| root pin to any flop, SS | 650 ps | 527.0 ps (routed) | r16 |
| tap arrival spread, SS / FF | 20 ps | 17.3 / 8.8 ps (routed, after the tap balance) | r16 |
| skew within a tile / tile to tile, SS | 60 / 120 ps | 21.9 / 39.3 ps (routed, flat) | r16 |
| hold buffers, share of cell area | under 7% | 4.2% tile, 4.4% top | r16 |
| SLVT share of cells | at most 35% | 10.4% tile, 13.2% top | r16 |
| static IR drop, tile / top | 1% / 2% per rail | tile 0.42%, top VDD 1.97% / VSS 1.80% | r15, r16 |
| DRC, LVS, router violations | clean | pass, pass, 0 at both levels | r15, r16 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels | r15, r16, r17 |

## RTL freeze

The RTL is frozen at commit 6a6b474. The tile outline is fixed at 146 x
113.6 um from 62% utilization of the routed tile's cells, taps and memories
over its core, and the die at 624 x 293.2 um from the tiles, the 10 um
channels and the 56 um spine (the plan, section Floorplan). A later change to
the RTL needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, interface and design review documents, the
bit-exact reference model and its test cases, the RTL of both levels, the
self-checking testbench, coverage and mutants, the constraints of both
modes, synthesis, scan, placement, the clock trees with the scripted H-tree,
routing, ECO, GDS and hand-off views of both levels, the whole sign-off of
both levels (SIGNOFF PASS), the project's own checks (unknown outputs, scan
shift, flat timing, clock figures, cell shares, the floorplan check and the
routed gate), and CI through detailed routing with equivalence of the final
netlists.

`make signoff` has been run once as one command on a clean checkout of
commit c2832bd (r17): it rebuilt both levels to GDS and their hand-off
views, and both whole sign-off runs, the project's own checks, the clock
figures, the routed gate and the final equivalence passed, in 151 minutes
with eight threads.

Open: no target, sign-off check or project check is open, and
signoff/pending is empty. Still to do: a bench case and an exact cycle check
that kill the top's surviving mutant 6 (below). Not run: the sign-off
command's release bars (`signoff run --release`).

Weaknesses that stand with the pass: the top's VDD drop is 1.97% against
2%, and rests on the tiles' power with typical-only SRAM views and on the
drop analysis loading each tile at the mean height of its pins; the top's
hold at FF holds by 3.1 ps; the top's mutant bar (26 of 30 against 26) rests
on a survivor that the prover settles in about 80 s, which is why the top's
configuration doubles every tool's time-out. Of the 14 surviving mutants
(7 at each level), 12 are judged unreachable by reasoning, with hand-made
copies of them simulated but not proved. The top's survivor 6 is reachable
through timing only, since it changes CYCLES and no output word, and stands
because the bench has no exact cycle check. The top's survivor 100 is
undecided, since the mutant as described is caught by every run (r17).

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
| `make signoff` | every level rebuilt to GDS, ECOs included, then the sign-off command at both levels and the project's own checks on the final databases (151 minutes with eight threads, r17) |
| `make checks` | the project's own checks (unknown outputs, scan shift, flat timing, shares) |
| `make counts` | cells by unit at both lane counts |

CI runs the model and unit benches and the sign-off command's lock,
design, bench, mutants and coverage checks at both levels. It then builds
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
name every fault planted in its input. With four threads, CI on the RTL and
flow of commit 12006db took about 57 minutes, run in three parts: the
model and unit benches with the top's function checks 22 minutes, the tile's
function checks 11 (mutants take most of both), and the flow from synthesis
to the last equivalence check 24, of which sign-off's extraction of the
routed top took 9.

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
