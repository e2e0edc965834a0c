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
commit 83df127 and the flow of commit 5eb0587. The design is **not signed
off**: both levels have been routed and through one whole sign-off run, and
the misses stand in signoff/pending.

| target (specification) | limit | measured | run |
|---|---|---|---|
| 32 x 64 update, cycles x total lanes | at most 640,000 | 34,894 x 16 = 558,304 | sign-off bench, workload run |
| bit-exact precoder on every bench case | every word | 10 of 10 runs pass | sign-off bench |
| RTL line / branch coverage | 90% | 99.0% / 98.1% (top) | sign-off coverage |
| mutants caught, all / control | 85% / 70% | top 80% / 85%, tile 90% / 65% | sign-off mutants (open) |
| cells after synthesis, tile / top | 72,000 / 60,000, x 1.5 | 32,939 / 38,184 | r12 |
| setup slack at SS, top on routed parasitics | at least 0 | +63.2 ps | r12 |
| hold slack at FF, top | at least 0 | +2.2 ps, after an ECO on sign-off's parasitics | r13 |
| setup and hold, tile | at least 0 | pass, 36 of 36 items | r12 |
| setup / hold uncertainty | 27 / 8 ps | in every SDC | constraints/ |
| root pin to any flop, SS | 650 ps | 512 ps (estimated wires) | r10 |
| tap arrival spread, SS / FF | 20 ps | 1.9 / 1.6 ps (estimated wires) | r10 |
| skew within a tile / tile to tile | 60 / 120 ps | 19 / 21 ps (estimated wires) | r10 |
| ring-link hold at FF, worst link | at least 0 | +102 ps (routed, flat) | r11 |
| flat timing, both levels, routed | clean | setup +17.4 ps, hold +0.2 ps SS / +1.7 ps FF | r11 |
| hold buffers, share of cell area | under 7% | 3.7% tile, 4.6% top (routed) | r11 |
| SLVT share of cells | at most 35% | 13.6% tile, 14.0% top (routed) | r11 |
| static IR drop, tile / top | 1% / 2% | top VDD 5.46% (open) | r12 |
| DRC, LVS, router violations | clean | pass, pass, 0 | r12 |
| sign-off | SIGNOFF PASS | OPEN at the tile; the top open apart from two stale pending rows, since removed (slack then passes) | r13 |

Figures that rest on the SRAMs use their typical-only timing views and are
estimates.

## What is closed and what is open

Closed: the specification, interface and design review documents, the
bit-exact reference model and its generated test cases, the full RTL of
both levels, the self-checking testbench (every run passes on the RTL),
coverage, the constraints of both modes, synthesis, scan insertion,
placement, the tile clock tree, the scripted H-tree of the top, routing and
GDS of both levels, and the project's own checks of unknown outputs, scan
shift, flat timing and cell shares.

Open, each with its figure in signoff/pending: the mutant bars, gate-level
simulation (stopped by simulation-only assertions), the top's static drop,
the crossing and unread-input entries, scan_out unknown after reset, the
RTL freeze, and a whole sign-off run from one clean rebuild.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`), described below |
| `make place-tile place-top` | synthesis, scan and placement of both levels |
| `make cts-tile cts-top` | the clock trees |
| `make gds-tile gds-top` | routing, ECO and GDS of both levels |
| `make check-routed` | the gate on the final database of both levels |
| `make equivalence-final` | the final netlists of both levels against the RTL |
| `make signoff` | every level rebuilt to GDS, ECOs included, then the sign-off command at both levels and the project's own checks on the final databases |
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
