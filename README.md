# Coreopsis-RZFP

Coreopsis-RZFP is the regularized zero-forcing precoder unit of a multibeam
satellite gateway ASIC. For each channel matrix of up to 64 beams by 64 feeds
in complex FP32 it forms the regularized Gram matrix, factors it as L D L^H,
solves by forward and back substitution, and streams out the precoder after a
per-beam power normalization that keeps every feed under its limit. It is
built in ASAP7 as eight identical hardened tiles, each with two FP32 FMA
lanes and ten SRAMs, around a top spine that holds the loader, the pivot and
normalization units, the sequencer and an AHB-Lite slave, in two speed
grades with one footprint: 1.1 GHz and 1.25 GHz, both at release 1.3.

![Routed top level: eight tiles around the spine, the monitor keep-out in black](doc/top_routed.png)

## Releases

| release | commit | run record | release note |
|---|---|---|---|
| 1.0 | 4a64543 | runs/r22-release.rst | doc/release-1.0.rst |
| 1.1 | 054de68 | runs/r24-release-1.1.rst | doc/release-1.1.rst |
| 1.2 | 87cbbcf | runs/r27-release-1.2.rst | doc/release-1.2.rst |
| 1.3 | f96c080 | runs/r30-release-1.3.rst | doc/release-1.3.rst |

Each release is named by its commit, and the repository holds no tags.
Release 1.1 adds CTRL bit 3, which raises irq while a start is ignored or
refused, and ID version 2, as a functional ECO on release 1.0's routed top
(runs/r23-eco.rst). The tile is release 1.0's, byte for byte. A clean
checkout of commit 054de68 was rebuilt with an empty build folder by one
command line, which builds release 1.0's layouts (checked against their
sha256 sums), the ECO, sign-off at both levels with the release bars and the
project's own checks, and then gathers the package and reads it back
(runs/r24-release-1.1.rst):

    make signoff THREADS=8 SIGNOFF_FLAGS=--release; make release THREADS=8; make release-check-fails THREADS=8

Both levels give **SIGNOFF PASS** with the release bars, the ECO's [frozen]
and equivalence checks included, and signoff/pending is empty. The package
in build/release/ holds, for each level, the GDS, the LEF abstract, Liberty
views at SS, TT and FF, the final netlist, sign-off's SPEF, an SDC of each
mode and corner that stands alone with its timing check against the
project's, and a table of every port's budget, and for the top also the
H-tree script with the command that rebuilds the tree, the flat timing
summary and the bump plan, with a manifest of sha256 sums and the commit.
The chip team starts with the integration notes (doc/integration.rst), and
the release notes list the package, the weaknesses that stand and what was
not run. The tools and the step each one runs are in tools/README.rst.

Release 1.2 is the 1.25 GHz grade (800 ps): release 1.1's function,
register map, pins and outlines, built again from the RTL for the faster
clock into build/g125, with one RTL change (g125/01, the unloader's skid
copy taken off pc_ready). Release 1.1 stays the 1.1 GHz product and still
builds. A clean checkout of commit 87cbbcf was rebuilt with an empty
build folder by one command line, which builds the grade's levels, runs
sign-off on both with the release bars and the project's own checks,
rebuilds release 1.1 against its sha256 sums, compares both abstracts with
release 1.1's pin by pin, and gathers the grade's package and reads it back
(runs/r27-release-1.2.rst):

    make signoff-g125 THREADS=8 SIGNOFF_FLAGS=--release; make release-g125 THREADS=8; make release-check-fails-g125 THREADS=8

Both of the grade's levels give **SIGNOFF PASS** at 800 ps with the release
bars and the locked bench (tile-g125 and top-g125).

Release 1.3 mends the bus reset in both grades: a fall of hresetn now
reaches the bus side only after one register has taken it on an hclk edge,
so a start written as the reset falls is launched with its whole
configuration or not at all (runs/r28-reset-eco.rst). Each grade's top
takes the change as a functional ECO on its released routed database,
release 1.1's at 909 ps and release 1.2's at 800 ps, and the tiles are
those releases' own. A clean checkout of commit f96c080 was rebuilt with an
empty build folder by one command line, which builds both grades side by
side, checks the ECOs' starts against the released sums, signs off all four
levels with the release bars and the project's own checks, and gathers and
reads back both packages (runs/r30-release-1.3.rst). The line exited with
status 0:

    make signoff-grades THREADS=8 SIGNOFF_FLAGS=--release && make release-grades THREADS=8 && make release-check-fails-grades THREADS=8

Every level of both grades gives **SIGNOFF PASS** with the release bars,
the ECOs' [frozen] and equivalence checks included (tile, top-eco,
tile-g125, top-g125), and signoff/pending is empty. The tiles, and the
tops but for three cells each, are releases 1.1's and 1.2's layouts. The
README's pictures show those releases' routed tops.

## Targets and results

Both columns come from release 1.3's run, r30-release-1.3, on the layouts
of commit f96c080, unless the last column names another run. Release 1.3's
tops are release 1.1's and release 1.2's with three cells added, and r24
and r27 give the figures of those releases. The grade's targets are the specification's at 800 ps (the
plan, section The 1.25 GHz grade). Figures that rest on the SRAMs or on the
tiles' power use their typical-only views and are estimates.

| target (specification) | limit | 1.1 GHz (909 ps) | 1.25 GHz (800 ps) | run |
|---|---|---|---|---|
| 32 x 64 update, cycles x total lanes | at most 640,000 | 34,894 x 16 = 558,304 | 34,894 x 16 = 558,304 | r24, r27, workload run |
| CYCLES of every update against the model | exact | 46 of 46 updates read over the bus, every update by the bench's own count | the same bench, every run passing | r20, r21, r27 |
| pivot loop, owner's dg_valid to every tile's pv_valid | at most 14 cycles | 13 on every pivot (529 pivots) | 13 on every pivot (550 pivots) | r20, r27 |
| bit-exact precoder on every bench case | every word | top 11 of 11 runs, tile 10 of 10; gate level 22 of 22 and 20 of 20 | top 11 of 11, tile 11 of 11; gate level 22 of 22 at both | r24, r27 |
| start-error interrupt (release 1.1) | as the interface description | run irq_errors and the bus-side unit bench pass; six start-error cases caught (`make mutants-start-error`) | run irq_errors passes | r23, r24, r27 |
| hresetn's fall taken into hclk (release 1.3) | the interface, section Resets | proof passes; fails on the sources before the patch and on sign-off's surviving mutant of it | the same | r28, r30 |
| RTL line / branch coverage | 90% | tile 99.0% / 98.0%, top 99.2% / 98.3% | tile 99.0% / 98.0%, top 99.2% / 98.3% | r30 |
| mutants caught, all / control | 85% / 70% | tile 93.3% / 75.0%, top 86.7% / 85.0% | tile 93.3% / 75.0%, top 86.7% / 85.0% | r30 |
| outline and pins | 1.1: fixed at RTL freeze; 1.2: release 1.1's | tile 146 x 113.6 um, die 624 x 293.2 um, 10 um channels | equal to release 1.1's, every pin (552 tile, 418 top) | r15, r27 |
| utilization, tile | 62% at RTL freeze | 62.1% routed | 62.5% routed | r30 |
| setup slack at SS, sign-off | at least 0 | tile +27.8 ps, top +42.2 ps | tile +18.2 ps, top +17.8 ps | r30 |
| period at zero setup slack | | tile 881 ps, top 867 ps | tile 782 ps, top 782 ps | r30 |
| hold slack at FF, sign-off | at least 0 | tile +7.85 ps, top +7.05 ps | tile +5.37 ps, top +7.06 ps | r30 |
| flat timing across both levels, routed, both modes, sign-off's parasitics | clean | setup +27.7 ps at SS, hold +7.1 ps at FF | setup +15.2 ps at SS, hold +5.4 ps at FF; the top's port paths reported apart | r24, r27 |
| ring-link hold at FF, worst link, flat | at least 0 | +100.7 ps (tile 1 to 2) | +91.2 ps (tile 1 to 2) | r24, r27 |
| setup / hold uncertainty | 27 / 8 ps | in every SDC | in every SDC | constraints/ |
| root pin to any flop, SS | 650 ps | 486.8 ps (routed, flat) | 519.0 ps (routed, flat) | r24, r27 |
| tap arrival spread, SS / FF | 20 ps | 11.2 / 9.0 ps from the H-tree script alone | 19.9 / 16.5 ps from the H-tree script alone | r24, r27 |
| skew within a tile / tile to tile, SS | 60 / 120 ps | 21.9 / 33.2 ps (routed, flat) | 30.6 / 50.5 ps (routed, flat) | r24, r27 |
| hold buffers, share of cell area | under 7% | 4.2% tile, 4.4% top | 3.9% tile, 4.4% top | r30 |
| SLVT share of cells | at most 35% | 10.4% tile, 11.1% top | 22.0% tile, 16.3% top | r30 |
| cell area | | 5,765.0 um2 tile, 9,585.1 um2 top | 5,826.0 um2 tile, 9,853.9 um2 top | r30 |
| power at the grade's clock (estimate) | | 67.0 mW tile, 548.7 mW top | 74.2 mW tile, 607.9 mW top | r30 |
| static IR drop, tile / top | 1% / 2% per rail | tile 0.42%, top 1.36% on the worse rail (estimates) | tile 0.53%, top 1.51% on the worse rail (estimates) | r30 |
| DRC, LVS, router violations | clean | pass, pass, 0 at both levels | pass, pass, 0 at both levels | r30 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels (tile, top-eco), with the release bars | SIGNOFF PASS at both levels (tile-g125, top-g125), with the release bars | r30 |
| CI from a clean clone | 30 minutes | 43 minutes on commit 8dd4f73, beside a release run; not timed alone | the same run | README, section Using the repository |

## RTL freeze

The RTL is frozen at commit 6a6b474. The tile outline is fixed at 146 x
113.6 um from 62% utilization of the routed tile's cells, taps and memories
over its core, and the die at 624 x 293.2 um from the tiles, the 10 um
channels and the 56 um spine (the plan, section Floorplan). A later change to
the RTL needs a reason from a report, a review or a failing test.

Release 1.1 changes the RTL in one place, the bus side's ahb_regs, as the
patch eco/01-start-error-irq.patch on a copy of the frozen sources. The
reason is a reading of the interface (review case E1): STATUS.start_ignored
and STATUS.config_refused were set without STATUS.done, and irq followed
STATUS.done alone, so software that waited for the interrupt after a start
waited for ever when the start was ignored or refused. CTRL bit 3 now
raises irq while either flag is set, and ID reads version 2 (0x525A0210).
With bit 3 at 0 every other register behaves as in release 1.0. No other
RTL line changes, and rtl/ itself stays release 1.0's, so that make still
builds the released layouts, which are the ECO's start. The bench's change
is eco/02-start-error-irq-bench.patch.

Release 1.2, the 1.25 GHz grade, changes the RTL in one more place, as the
patch g125/01-unloader-skid-load.patch on release 1.1's sources, applied to
a copy in build/g125_src. The reason is a report (runs/r26-g125.rst): at
800 ps the precoder port's pc_ready paths still missed by up to 32 ps after
every fix in the layout, and 129 of their 261 ends were the skid's copy
registers, whose copy is read only while skid_valid is set. The copy is now
loaded on every take, which changes nothing at the port or in any cycle
count, so the specification, interface, model and test cases stay release
1.1's.

Release 1.3 changes the RTL of both grades in one more place, as the patch
eco_reset/01-bus-reset-assertion.patch on each grade's sources. The reason
is a reading of the interface and of AMBA 3 AHB-Lite, section Reset:
hresetn may be asserted at any time, but its fall reached the start launch,
start_request and the 110 unreset shadow registers directly. rzfp_top now
samples hresetn in bus_reset_seen_n and resets the bus side with
``hresetn | bus_reset_seen_n | test_mode``, and the project's proof
(``make check-reset-assertion``) fails on the sources before the patch.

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
netlists. For release 1.1 also: the start-error interrupt in the interface,
the specification and the review table (E1), its bench cases, the
functional ECO on release 1.0's routed top with its [frozen] section, the
package's standalone SDC with its timing check, the worst paths in the run
record, and release 1.1 from one clean rebuild. For release 1.2 also: the
reading of release 1.1's misses at 800 ps by unit and cause (r25), the
grade's flow, constraints and sign-off configurations in their own build
folder, its RTL patch, both levels at SIGNOFF PASS at 800 ps with the
release bars, the comparison of both abstracts with release 1.1's, release
1.1 rebuilt against its sums, the grade's package, and release 1.2 from one
clean rebuild. For release 1.3 also: the bus reset's fall taken into hclk
in both grades, with the project's proof that fails before the change and
on sign-off's surviving mutant of it, the reset ECO on both grades' routed
tops with its [frozen] sections, the tile's [[retimed]] entry cut to the
moved sign bits, the specification's Update cycles section stated to the
edge and the interface's open outcomes stated, and release 1.3 from one
clean rebuild.

The tap spread is met by the H-tree script alone, since the corridor of
r22. The ECO left the tree as it was, but for the new register on a leaf
net of the bus side.

Nothing is pending. These weaknesses stand with the pass:

- The sign-off command's bench does not catch the new reset register stuck
  at 0 in the OR (survivor 28 of the top's mutants), since it drives
  hresetn clear of the edges. The project's proof catches it
  (`make check-reset-assertion-fails`). No simulation covers a fall inside
  a setup window, and none drives hresetn at the interface's minimum
  widths (three rising edges low, one high).

- The 1.25 GHz grade's margins are thinner. Its hold repair keeps release
  1.1's aims (5 ps at the tile's global route, 7 ps in the top's ECO
  round), but the routed levels came to +3.2 ps and +3.6 ps in the flow,
  and sign-off reads +5.37 ps and +7.06 ps at FF. Its H-tree taps
  spread 19.9 ps at SS against the limit of 20 ps (release 1.1: 11.2 ps).
- Flat timing reports the paths at the top's ports apart and leaves them to
  the top's sign-off, because read flat the clock-arrival helper's mean
  takes in the tiles' registers. On the 1.25 GHz grade those paths read
  -19.8 ps of setup and -0.8 ps of hold at SS that way (r26).

- The SRAMs have typical-only timing views. Their paths are timed with
  twice the OCV derate, and the tiles' power, the top's power and both
  rails' drop rest on them, so those figures are estimates. The drop
  analysis loads each tile at one point of each supply pin, at the mean
  height of its pin shapes.
- Hold margins are thin by design. The tile's hold repair keeps a 5 ps
  margin and the top's ECO pads every end to 7 ps, and sign-off reads
  +7.85 ps and +7.05 ps at FF.
- Of release 1.1's 14 surviving mutants (7 at the tile, 7 at the top), 13
  were judged unreachable by reasoning, with hand-made copies of them
  simulated but not proved (r17, and r23 for the top's survivor 3), and the
  top's survivor 100 of that draw was undecided. With release 1.3's RTL the
  top's draw changed at both grades and leaves survivors 7, 21, 24, 28, 92,
  100 and 104. Survivor 28 is the new reset line's, which the project's
  proof catches; the others were not examined again for this draw. The
  top's configuration doubles every tool's time-out, because in r17 a
  survivor that decided the mutant bar took the prover about 80 s. The
  top's mutant figure is 86.7% at both grades, one mutant above the bar.
- The top bench cannot time a W1C of STATUS.start_ignored into the cycle of
  a start reply through the crossing, so a mutant in which the W1C wins
  passes it. The bus-side unit bench catches that mutant (r23).
- The ECO copies each changed cone whole, so about 160 cells of logic that
  the routed top already held stand twice.
- The plan's cycle rules hold for two lanes only, and the cycle at which a
  tile's first beat reaches the unloader in POWER and EVAL was fitted on
  208 matrix shapes rather than traced through the tile's RTL (r20).
- The project's SDC files source the sign-off command's clock-arrival
  helper. The package's stand alone, but their shift-mode reference
  register is picked with the kit's Liberty and may differ from the one
  that sign-off takes (doc/integration.rst, section Views).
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
| `make routed-images` | the pictures of both routed levels of release 1.0 in doc/; `make routed-image-top-eco` draws release 1.1's top |
| `make check-routed` | the gate on the final database of both levels |
| `make equivalence-final` | the final netlists of both levels against the RTL |
| `make signoff-grades` | release 1.3's whole sign-off: both grades built side by side, then for each grade the sign-off command on the tile and on the reset ECO's top, the project's own checks and the reset proof with its failing cases (`make signoff-reset`, `make signoff-g125-reset`), the ECOs' starts against releases 1.1 and 1.2's sums (`make reset-start-check`) and the tops' abstracts against release 1.1's (`make lef-check-reset`), each of which builds every file that it reads; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make release-grades release-check-fails-grades` | release 1.3's two packages (build/release, build/g125/release) with their read-back, and the read-back and SDC check on damaged copies; they take sign-off's reports and the checks' outputs from a passing `make signoff-grades`, and stop on a file that is missing |
| `make gds-reset gds-g125-reset` | the reset ECO on each grade's routed top (build/top_reset, build/g125/top_reset) with GDS and hand-off views |
| `make check-reset-assertion check-reset-assertion-fails` | the proof that hresetn's fall reaches no register but bus_reset_seen_n, on the patched sources, and its failure on the sources before the patch and on the patch with that register stuck at 0 |
| `make signoff` | release 1.1's whole sign-off: the tile and release 1.0's top rebuilt to GDS and checked against 1.0's sha256 sums, the ECO on the top, then the sign-off command on the tile and on the ECO's top and the project's own checks on both final levels, the flat timing summary on sign-off's parasitics included; `SIGNOFF_FLAGS=--release` adds the command's release bars |
| `make signoff-1.0` | release 1.0's whole sign-off, as it ran in r22-release |
| `make eco-sources` | the patched copy of the sources in build/eco_src (eco/*.patch on rtl, tb, tools, model and tests) |
| `make synth-top-eco` | synthesis of the changed top into build/top_eco |
| `make patch-top-eco` | the changed cones (proved by the equivalence checker) and the patch of release 1.0's routed top |
| `make eco-top-eco gds-top-eco handoff-top-eco` | the ECO's timing round on sign-off's extraction of the patch, its GDS and its hand-off views |
| `make eco-start-check` | both levels' GDS against release 1.0's sha256 sums (eco/start.sha256) |
| `make checks-eco check-routed-eco clock-figures-eco flat-timing-signoff-eco equivalence-final-eco` | the project's own checks, the routed gate, the clock figures, the flat timing summary and the final netlist's equivalence on release 1.1's levels (build/eco_view) |
| `make release` | the hand-off package of release 1.3's 909 ps levels in build/release/, from the final databases, with MANIFEST.sha256, after the standalone SDC's timing check, then its read-back |
| `make release-sdc-check` | the package's standalone SDC of each level, mode and corner, timed against the project's SDC in sessions without the helper (build/release_sdc/LEVEL/sdc_check.rpt) |
| `make release-check` | the read-back alone (`scripts/check_release.py`): every LEF and Liberty pin against the netlist's ports, every SDC standing alone, and the manifest against the files |
| `make release-check-fails` | the SDC check on a standalone SDC without its reference pin, and the read-back on three damaged copies of the package (a pin cut from the tile's LEF, a byte added to the top's GDS, the helper put back into an SDC), each of which must fail |
| `make flat-timing-signoff` | release 1.0's flat timing summary, build/checks/flat_signoff/summary.rpt, on sign-off's extraction of both final layouts |
| `make bench-pivot-loop` | the bench's eleven runs of release 1.3 at 909 ps under the wrapper that times the pivot loop |
| `make checks` | the project's own checks (unknown outputs, scan shift, flat timing, shares) |
| `make counts` | cells by unit at both lane counts |
| `make mutants-start-error` | the five start-error mutants and release 1.0's RTL, each of which must fail the bench named for it, after the unchanged copy passes both |
| `make g125-sources` | the 1.25 GHz grade's sources in build/g125_src: release 1.1's patched copy with g125/*.patch |
| `make place-g125 early-g125 cts-g125 gds-g125` | the grade's levels in build/g125 through placement (with early sign-off and the floorplan check), the clock trees, and routing, ECO, GDS and hand-off views |
| `make signoff-g125` | the grade's whole sign-off (tile-g125, top-g125) and own checks, release 1.1 rebuilt against its sums (`make release-1.1-check`), and both abstracts against release 1.1's (`make lef-check-g125`); `SIGNOFF_FLAGS=--release` adds the release bars |
| `make release-g125 release-check-fails-g125` | the grade's package in build/g125/release with its read-back, and the read-back and SDC check on damaged copies |
| `make record-g125` | the grade's figures into runs/signoff.csv, in sign-off runs of their own |
| `make test-units-g125 bench-pivot-loop-g125` | the unloader's unit bench and the bench under the pivot-loop wrapper on the grade's sources |

CI runs the model and unit benches (the bus side's on release 1.1's
patched sources too), the bench's runs under the pivot-loop wrapper, the
reset proof with its failing cases, and the sign-off command's lock,
design, bench, mutants and coverage checks at both levels, the top's on
the reset ECO's sources. It then builds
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
name every fault planted in its input. Last, CI builds release 1.1's ECO on
the routed top it has just built (the changed cones, the patch, sign-off's
extraction of it and the timing round), then the reset ECO on that
result, and runs the gate on the reset ECO's top and
proves its final netlist equal to the RTL of release 1.3, so that a change
that breaks the start or an ECO fails there. The start's GDS is compared with
release 1.0's sha256 sums only by `make signoff`, because the sums were
taken from builds with eight threads and CI builds with three. For the
1.25 GHz grade CI runs the unloader's unit bench on the grade's sources and
builds both of the grade's levels through placement, with early sign-off
and the floorplan check (`make early-g125`), and the abstract comparison
must fail on a tile abstract with one pin moved (`make
lef-check-g125-fails`). The grade's pins are compared with release 1.1's
only by `make signoff-g125`, since CI's release 1.1 is built with three
threads.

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

A clean clone of commit 054de68 (release 1.1) passed `.ci/run` in 25
minutes with that split and an empty home folder (`real 24m35s`), with the
package step of the release run still going for its first six minutes
(r24-release-1.1):

| part | threads | minutes |
|---|---|---|
| model and unit benches, the pivot-loop bench, the top's function checks | 6 | 25 |
| the tile's function checks | 3 | 9 |
| flow, two stages at a time, with release 1.1's ECO | 2 x 3 | 19 |

A clean clone of commit 87cbbcf (release 1.2), with the grade's steps
added, passed in 34 minutes (function-tile 11, function-top 32, flow 34)
while release 1.2's run used eight threads of the same machine (r27); it
was not timed alone.

A clean clone of commit 8dd4f73, with the reset proof and the reset ECO
added, passed in 43 minutes (function-tile 10, function-top 31, flow 43)
while release 1.3's first release run used eight threads of the same
machine; it was not timed alone. Commits after it change only documents
and runs/signoff.csv.

A clean clone of commit 4a64543 (release 1.0) took 21 minutes on an idle
machine, with 10 minutes for the tile's part and 15 for the flow.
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
- doc/release-1.0.rst, doc/release-1.1.rst, doc/release-1.2.rst,
  doc/release-1.3.rst: the release notes
- runs/: the run table and a record of each run that decided something
- model/report.txt: FP32 accuracy and normalization pass counts
