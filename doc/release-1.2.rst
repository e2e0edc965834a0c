Coreopsis-RZFP release 1.2
==========================

Release 1.2 is a faster speed grade of the same unit: release 1.1's
function, register map, pins and outlines, closed at 1.25 GHz (800 ps)
instead of 1.1 GHz (909 ps). The chip can take either grade in the same
place (the integration notes, section Two speed grades). It is a new
implementation of both levels from the RTL, synthesized, placed and routed
for 800 ps, and release 1.1 stays the 1.1 GHz product: its make targets,
configurations and layouts are as they were, and the release run rebuilt
it and found its GDS sums unchanged.

Build and sign-off
------------------

A clean checkout of commit 87cbbcf was rebuilt with an empty build
folder by one command line (runs/r27-release-1.2.rst)::

  make signoff-g125 THREADS=8 SIGNOFF_FLAGS=--release; make release-g125 THREADS=8; make release-check-fails-g125 THREADS=8

Both of the grade's levels passed the sign-off command's whole run at
800 ps with the release bars and the locked bench, and signoff/pending is
empty::

  SIGNOFF PASS tile-g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-g125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the final levels (unknown outputs, scan shift,
the cell shares, the routed gate, the clock figures, flat timing on the
flow's and on sign-off's extraction, and the equivalence of both final
netlists with the grade's RTL) passed. Release 1.1 was rebuilt beside the
grade and gave its GDS files byte for byte (``eco/release-1.1.sha256``),
and both of the grade's abstracts equal release 1.1's in outline and every
pin. The grade's package was gathered in build/g125/release and read back,
and the read-back and the standalone SDC's check failed as they must on
their damaged copies. The command line took 126.5 minutes.

What changed from release 1.1
-----------------------------

The RTL changes in one place, as the patch g125/01-unloader-skid-load.patch
on release 1.1's sources. The unloader's output skid loaded its copy of a
beat only when the precoder port stalled, so pc_ready fed the enables of
its 129 registers besides those of the output registers. At 800 ps, with the
port's 450 ps outside budget fixed, those paths missed by up to 32 ps
after every fix in the layout (runs/r26-g125.rst). The copy is read only
while skid_valid is set, and a take happens only while it is clear, so the
copy is now loaded on every take. Nothing changes at the port or in any
cycle count, so the specification, the interface, the reference model and
the test cases are release 1.1's. The unloader's unit bench, the whole
bench, coverage and mutants ran again on the grade's sources.

Every other fix is in the implementation (runs/r26-g125.rst):

- Synthesis at 800 ps, with SLVT chosen by slack. It closed every class
  of release 1.1's misses in the tile (runs/r25-misses-800.rst), which
  needs no RTL change.
- Release 1.1's pins, from a plan written from its routed levels
  (flow/g125/rzfp_tile_pins.txt, rzfp_top_pins.txt, by
  scripts/pin_plan.py).
- The top's repairs spend more area on speed and close the ends within
  reach.
- The flow drops scan_en's own setup paths, which sign-off holds by case
  analysis in both modes.
- The top's clock script builds no local tree at a column with no
  register of the top.

The constraints read the core period from CORE_PERIOD, and the grade's
design files and sign-off configurations (tile-g125, top-g125) give its
800 ps target. The tile's budgets keep their shares of the cycle, and the
top's scan ports keep 90.9 ps outside.

==========================  ===============  ===============  ===============  ===============
figure (sign-off)           tile 1.1         tile 1.2         top 1.1          top 1.2
==========================  ===============  ===============  ===============  ===============
period                      909 ps           800 ps           909 ps           800 ps
setup slack, SS             +27.8 ps         +18.2 ps       +42.2 ps         +17.8 ps
period at zero slack        881 ps           782 ps        867 ps           782 ps
hold slack, FF              +7.85 ps         +5.37 ps        +7.05 ps         +7.06 ps
32 x 64 update, cycles      34,894           34,894           34,894           34,894
cells, placed               39,057           39,655           51,378           52,019
cell area                   5,765.0 um2      5,826.0 um2      9,584.6 um2      9,853.4 um2
utilization                 62.1%            62.5%            78.9%            79.0%
SLVT share of cells         10.4%            22.0%            11.1%            16.3%
hold buffers, cell area     4.2%             3.9%             4.4%             4.4%
power (estimate)            67.0 mW          74.2 mW          548.7 mW         607.9 mW
static IR drop (estimate)   0.42%            0.53%            1.36%            1.51%
==========================  ===============  ===============  ===============  ===============

The period at zero slack is the period less the setup slack. Power is at
each grade's own clock with the bench's workload activity, and the top's
includes its eight tiles. The release 1.1 column is r24's.

The grade's routed top, drawn from its GDS (``make routed-image-g125``):

.. image:: top_routed_g125.png

The package
-----------

build/g125/release holds the same files as release 1.1's package, from the
grade's final layouts: for each level the GDS, LEF, Liberty views at SS, TT
and FF, the final netlist, sign-off's SPEF, a standalone SDC of each mode
and corner with its timing check, and the port budgets, and for the top
the H-tree script, the flat timing summary and the bump plan. Its
CONTENTS.txt and MANIFEST.sha256 name the grade, and its SDC files carry
the 800 ps period as a number, since a chip flow sets no CORE_PERIOD.

What was not run
----------------

- No gate-level simulation with back-annotated delays (SDF).
- No device-level LVS. The kit as installed carries no LVS deck, and the
  sign-off command's LVS check traces the GDS's metal and vias to every
  cell pin and port instead (release 1.1's notes give the detail).
- No drop analysis with the SRAMs' own power views, which the kit lacks.
- The sign-off command's DRC deck ran on a sample of each level's windows.
- The package was not read by a chip-level flow.

Weaknesses that stand
---------------------

- Hold margins are thinner than release 1.1's. The hold repair keeps
  release 1.1's margins (5 ps at the tile's global route, 7 ps in the top's
  ECO round), and the routed levels came to +3.2 ps (tile) and +3.6 ps
  (top) in the flow, short of those aims. Sign-off reads +5.37 ps and
  +7.06 ps at FF.
- The H-tree's taps spread 19.9 ps at SS on the grade's routed top,
  against the limit of 20 ps (16.5 ps at FF), where release 1.1's spread
  11.2 ps. The tree script is release 1.1's, and the grade's top routes
  more cells around it.
- Flat timing reports the paths at the top's ports apart. Read flat, the
  clock-arrival helper takes its mean over the tiles' registers too, and
  the precoder's outputs then read -19.8 ps of setup at SS and the channel
  inputs -0.8 ps of hold at SS. The top's sign-off times them against its
  own registers' mean and meets them.
- The precoder port has the least margin of the top's paths, since its
  450 ps outside budget is absolute.
- The SRAMs have typical-only timing views, so their paths, the power and
  the drop are estimates.
- The weaknesses of release 1.1 that concern the bench and its mutants
  stand for the grade too (doc/release-1.1.rst).
