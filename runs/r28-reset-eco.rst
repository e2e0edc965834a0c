r28: the bus reset's assertion, and the tile's retimed entry
============================================================

Two faults are mended here at once, so that each level of both grades is
changed and signed off once (release 1.3, r29). All layout runs used eight
threads, on builds of commit e77fad7's content in the working build folder.

The bus reset's assertion
-------------------------

hresetn may fall at any time, and the bus side took it straight as a
synchronous reset. The raw port reached ``launch`` in ahb_regs, which is the
enable of the 110 shadow registers in bus_sync and the set term of
start_request. A fall inside the setup window of the edge that ends a start
write could therefore leave each shadow bit old or new and still set
start_request for one hclk cycle, which the clk synchronizer always sees. The
core then ran an update on a configuration that software never wrote (K of 0
or 96 from SIZE = 0x00080040 over K = 32, N = 64, say), with the bus side
reset and unaware of it. bus_up, core_echo and CTRL.continuous, which cross
to clk, sampled the raw fall as well, and so did the AHB registers that feed
``launch`` on the next edge. Simulation with clean edges can't show this, and
static timing took the fall as an AHB input inside its budget.

eco_reset/01-bus-reset-assertion.patch adds one register, bus_reset_seen_n,
that samples hresetn on hclk, and makes the bus side's reset

    bus_rst_n = hresetn | bus_reset_seen_n | test_mode

so a fall reaches no register of the bus side until an hclk edge has taken
it, and then as a register's output that has the rest of the hclk cycle
(2.5 ns less the reset's fan-out) to settle. Every bus register, the shadows'
enable and the crossing flags thus see one value on each edge. The release
still passes straight through, so the first transfer after it is taken. The
bus side now takes its reset values on the second rising edge after the fall,
or on the third for a fall inside the first edge's setup window, so hresetn
must stay low over three rising edges and, once released, high over one.
The interface, section Resets, says so.

A first version took the fall through sync_2ff, two stages. The locked
testbench failed it (``BENCH FAIL: 1 errors in test irq_errors``, seed 11):
the test asserts hresetn 0.4 to 0.8 ns after an edge, the master model clears
its copy of CTRL on the next edge, and irq must be 0 by the second falling
edge after that, which a reset on the third rising edge misses. With one
register the bench passes all 15 runs.

scripts/check_reset_assertion.py is the test that the mend needed. It
elaborates the top's RTL with the tiles as black boxes, cuts every flip-flop
into a present and a next state, and proves with the SAT solver that, in a
cycle in which the registers that sample hresetn hold 1, no other register's
next state and no output depends on hresetn. On the sources before the patch
it fails::

  check_reset_assertion: registers that take the reset: none
  differs: u_sync.launch_k.d: 1001101 with hresetn high, 0100000 with it low
  ...
  check_reset_assertion: FAIL (hresetn falling changes 43 next states of other registers)

and on the patched sources it passes::

  check_reset_assertion: registers that take the reset: bus_reset_seen_n
  check_reset_assertion: 54 next states and outputs compared
  check_reset_assertion: PASS

``make check-reset-assertion check-reset-assertion-fails`` runs both, in CI
and in each grade's sign-off target. The proof reads the RTL. The final
netlists carry it through the equivalence checks, sign-off's and the
project's own, which prove each of them equal to the patched RTL.

The ECO
~~~~~~~

Both grades' tops took the change as a functional ECO on their routed
databases (flow/eco_reset.mk, flow/top/eco_reset_patch.tcl): the 909 ps top
on release 1.1's final top, the 800 ps top on release 1.2's. The register
goes in as a scan flop behind u_sync.bus_up in chain 17, on its clock and
scan-enable nets. An inverter gives its value from QN, and an OR takes
hresetn's net behind the port's first buffer to that net's old loads. Only
these three cells are placed, and only the seven nets they touch are routed
again. The timing round of release 1.1's ECO then runs on sign-off's
extraction of the patched top.

==============================  ===================  ====================
                                909 ps (release 1.1  800 ps (release 1.2
                                top)                 top)
==============================  ===================  ====================
hresetn's first buffer, loads   max_length8807, 2    rebuffer132, 1
register placed at (um)         302.1, 159.0         300.5, 169.6
cells added / removed           3 / 0                3 / 0
router violations after patch   0                    0
timing round, sign-off's RC     setup +42.1 ps,      setup +17.8 ps,
                                hold +7.1 ps, no     hold +7.1 ps, no
                                round needed         round needed
==============================  ===================  ====================

Checks of sign-off's own, run one level at a time with ``--only`` on these
builds before the release run:

==============================  ===================  ====================
check                           top-eco (909 ps)     top-g125 (800 ps)
==============================  ===================  ====================
frozen (against the start)      pass, 1 excepted     pass, 1 excepted
                                clock-tree sink      clock-tree sink
equiv, rtl                      pass                 pass
structure, crossings            pass                 pass
slack                           setup +42.2 ps,      setup +17.8 ps,
                                hold +7.05 ps        hold +7.06 ps
clocks, exceptions, sdc         pass                 pass
lock, design, bench, coverage   pass (15 of 15 runs) not run apart
mutants, all / control          86.7% / 85.0%        not run apart
==============================  ===================  ====================

The 909 ps top's slack equals release 1.1's to the tenth of a picosecond,
and the 800 ps top's equals release 1.2's.

The mutants check left one survivor in the new line, bus_reset_seen_n stuck
at 0 in the OR (survivor 28), which is the design before the mend: the
bench drives hresetn well clear of the edges, where the two behave alike.
The proof above is the test that sees it. check-reset-assertion-fails also
runs it on the patched RTL with that mutation
(tests/cases/reset_assertion/seen_stuck_low.sed), and it fails there as on
the sources before the patch.

The tile's retimed entry
------------------------

signoff/tile_common.toml listed ``g_two_lanes.g_lane*.u_lane.u_fma.a_q*``
under [[retimed]], and sign-off reads a bus name as every bit. The reason
covers only the sign bit: synthesis moves the flip of each lane's A operand
(``a_raw[31] ^ a_neg`` in lane_slice) across d2_a_neg and a_q[31], while
a_q[30:0] pass unchanged into the FMA's exponent and mantissa decode. The
entry now names a_q[31] of each lane and d2_a_neg. Sign-off's equiv and rtl
then pass on both grades' tiles::

  tile:      PASS equiv 6 of 6 (27 s); PASS rtl 7 of 7 (322 s)
  tile-g125: PASS equiv 6 of 6 (27 s); PASS rtl 7 of 7 (291 s)
             6647 of 6731 registers' next states proved equal to the RTL
             not a full proof: 84 of 21145 compare points rest on 20000 random cycles

The 84 points are the s1_product registers of both lanes' FMA (42 each),
which the prover leaves undecided.

The same rtl check with the old entry, on the same 800 ps tile, gave the
same counts (6647 of 6731 registers proved, the same 84 points on random
runs), so this version of the sign-off command proved bits 30 to 0 of a_q
even while the entry named them. The entry now states only what its reason
covers, and the proof no longer rests on the command's matching for those
bits.

What was not run
----------------

- Gate-level or timing simulation of a fall inside a setup window: the mend
  rests on the proof above and on the register's resolution time, not on a
  simulated metastable edge.
- No new bench run covers the reset's minimum widths. The locked testbench
  holds hresetn low for four edges or more.
- The 800 ps top's bench, coverage and mutants ran only in the release run
  (r29), on the same RTL as the 909 ps top's.
