Coreopsis-RZFP release 1.3
==========================

Release 1.3 mends the bus reset in both speed grades. hresetn may fall at
any time, and in releases 1.1 and 1.2 its fall reached the start launch and
the unreset shadow registers directly, so a fall inside the setup window of
the edge that ends a start write could launch a start with a mix of old and
new configuration bits. In release 1.3 the fall is first taken into hclk by
one register, and every register of the bus side sees it from that
register's output. Both grades' tops take the change as a functional ECO on
their released routed databases, release 1.1's at 1.1 GHz and release
1.2's at 1.25 GHz. The tiles are those releases' tiles, byte for byte. The
register map, the pins, the outlines and every cycle count are unchanged.

Build and sign-off
------------------

A clean checkout of commit f96c080 was rebuilt with an empty build folder
by one command line, which exited with status 0 (runs/r30-release-1.3.rst)::

  make signoff-grades THREADS=8 SIGNOFF_FLAGS=--release && make release-grades THREADS=8 && make release-check-fails-grades THREADS=8

Every level of both grades passed the sign-off command's whole run with the
release bars and the locked bench, the tops' [frozen] and equivalence
checks included, and signoff/pending is empty::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tile-g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-g125: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks on the final levels of both grades passed, and so
did the reset proof with its two failing cases. The ECOs' starts were
rebuilt, and release 1.1's tile and top and release 1.2's tile and top
matched their sums. Both tops' abstracts equal release 1.1's in outline
and every pin. Both packages were gathered and read back, and the
read-back and the standalone SDC's check failed as they must on their
damaged copies.

What changed
------------

The RTL changes in one place, as the patch
eco_reset/01-bus-reset-assertion.patch on each grade's sources. rzfp_top
gains the register bus_reset_seen_n, which samples hresetn on hclk, and the
bus side's reset becomes ``hresetn | bus_reset_seen_n | test_mode``. A fall
of hresetn thus reaches the bus side only once an hclk edge has taken it,
and a fall inside that edge's setup window has the rest of the cycle to
settle. The release still reaches the bus side directly, so the first
transfer after it is taken. The interface, section Resets, gives the
result for software and for the fabric: the bus side takes its reset values
on the second rising edge of hclk after hresetn falls, or on the third for
a fall close to the first, a start whose data phase ends before that edge
runs with its whole configuration, and hresetn must stay low over three
rising edges and, once released, high over one.

The change needed a test that fails before it. The project's proof
(``make check-reset-assertion``, scripts/check_reset_assertion.py) shows on
the RTL that no register but bus_reset_seen_n, and no output, depends on
hresetn in a cycle in which bus_reset_seen_n is 1. It fails on release 1.1's
and 1.2's sources, naming 43 next states (the shadows, start_request,
bus_up, core_echo and CTRL.continuous among them), and on the patched RTL
with the new register stuck at 0 in the OR, which is the one survivor of
the sign-off command's mutants in the new line (runs/r28-reset-eco.rst).

The ECO adds three cells to each routed top: the register as a scan flop
behind u_sync.bus_up in chain 17, an inverter, and an OR behind hresetn's
port buffer. Only the seven nets they touch were routed again, and the
[frozen] check proves every other cell, pin and clock sink unchanged
against the released top.

Sign-off's [[retimed]] entry for the tile now names only the registers
whose moves it explains, a_q[31] of each lane's FMA and the scheduler's
d2_a_neg. Both grades' tiles pass the equivalence checks with it. A run
with the old entry proved the same registers, so bits 30 to 0 of a_q were
in the proof before as well, and the entry now says only what its reason
covers.

The constraints' comments and the crossing reason state the assertion edge.
The specification, section Update cycles, and the interface were corrected
in the same release to what the design and the reference model do (no
design change): every rule of the update schedule is stated to the edge,
and the interface gives the crossings' delays, the decode window, reserved
bits, reads that meet a flag, the end of a continuous run and the other
outcomes that it left open.

==========================  ============  ============  ============  ============
figure (sign-off)           tile 909 ps   top 909 ps    tile 800 ps   top 800 ps
==========================  ============  ============  ============  ============
setup slack, SS             +27.8 ps      +42.2 ps      +18.2 ps      +17.8 ps
hold slack, FF              +7.85 ps      +7.05 ps      +5.37 ps      +7.06 ps
cells, placed               39,057        51,381        39,655        52,022
cell area                   5,765.0 um2   9,585.1 um2   5,826.0 um2   9,853.9 um2
power (estimate)            67.0 mW       548.7 mW      74.2 mW       607.9 mW
static IR drop (estimate)   0.42%         1.36%         0.53%         1.51%
mutants, all / control      93.3 / 75.0%  86.7 / 85.0%  93.3 / 75.0%  86.7 / 85.0%
==========================  ============  ============  ============  ============

The tiles' figures are releases 1.1's and 1.2's. The tops' timing is
theirs as well, and each top gained three cells. The 800 ps top's mutant
figure fell from 90.0% to 86.7%, since the draw now holds the new line's
survivor.

Build folders and make targets
------------------------------

The 1.1 GHz levels are build/tile and build/top_reset (with build/reset_view
as the level folder that the checks and the package read), the 1.25 GHz
levels build/g125/tile and build/g125/top_reset. The ECOs' starts are
rebuilt on the way and checked against the released sums
(eco/release-1.1.sha256, eco_reset/release-1.2.sha256). The make targets,
configurations and patches of releases 1.1 and 1.2 stay in the tree: make
signoff and make signoff-g125 still sign off those releases' levels.

What was not run
----------------

- No simulation of a metastable edge. The mend rests on the proof and on
  the register's resolution time, the hclk cycle less the reset's fan-out.
- No testbench run drives hresetn at the interface's minimum widths. The
  locked testbench holds it low for four edges or more.
- No gate-level simulation with back-annotated delays (SDF).
- No device-level LVS. The kit as installed carries no LVS deck, and the
  sign-off command's LVS check traces the GDS's metal and vias to every
  cell pin and port instead.
- No drop analysis with the SRAMs' own power views, which the kit lacks.

Weaknesses that stand
---------------------

- The sign-off command's bench does not catch the new register stuck at 0
  (survivor 28); only the project's proof does.
- The bus side now enters reset one hclk edge later than before, and a
  reset pulse shorter than three rising edges may be lost.
- The weaknesses of releases 1.1 and 1.2 stand for their grades: the
  1.25 GHz grade's thinner hold margins and its tap spread near the limit,
  typical-only SRAM views, and the bench's survivors that the mutants check
  judged unreachable.
