r19: tap spread from the H-tree alone
=====================================

The H-tree's taps now meet the specification's 20 ps limit on tap spread at
SS and FF as built by ``flow/top/clock.tcl``, and the ECO no longer balances
them. The run starts
from the placed top and the routed tile of r17, whose stages were copied
into a clone of the repository so that only the top's tree, routing, ECO and
GDS were made again, with four threads::

  make THREADS=4 eco-top
  make THREADS=4 gds-top clock-figures-final
  signoff run signoff/top.toml --only slack,routing -D build=build/top \
    -D tile=build/tile -D tile_views=build/tile/handoff --out build/signoff/r19_a1_final -j 4

Each attempt was judged twice. At global route a short script read
``groute.odb`` with estimated wires and reported each tile's clock pin
arrival at SS and FF. On the routed top the same script read ``route.odb``
with sign-off's extraction of it (``build/top/route_rc``, the SPEF on which
the ECO times), and the coupling of each net of the tree was summed from that
SPEF. The clock figures (``make clock-figures-final``) then gave the spread
on the final database. Every path through an SRAM rests on its typical-only
timing view, so the slacks below are estimates.

Cause
-----

r16 put the gap down to wires above and below the east arms, since four
times the spacing had not lowered their coupling. The routed DEF shows
otherwise. The tree's rule asked for twice the width on M6 and M7, and 64 nm
is not in those layers' table of widths (32, 160, 288 nm and up). The router
then drops the whole rule, spacing included, and writes every wire of the
tree as a taper of the default rule::

  - clock_arm_east ( clock_repeater_east Y ) ( clock_branch_390 A ) ( clock_branch_546 A ) + USE CLOCK + NONDEFAULTRULE clock_tree
    ...
    NEW M6 TAPER ( 402960 169232 ) ( 424592 * )
    NEW M6 TAPER ( 424592 169104 ) ( 455824 * )

Of the 1,191 um of wire that the routed DEF marks as taper, 1,118 um is the
tree's, which is every wire of the tree on M6 and M7. Signal wires of the
spine ran on the next M6 track, 68 nm from the arm's centre, for 15 to 23 um
at a time (net8171 and net8225 along ``clock_arm_east``, net7581 and net7673
along ``clock_level1_east``). The
east half of the spine carries more of these buses, so the first level, the
arm and column 390's second level in the east took 10 to 12 fF of coupling,
and their western twins 2.5 to 5.5 fF. A rule with four times the spacing
and the doubled width is dropped in the same way, which fits the unchanged
coupling of that trial in r16.

Fix
---

The rule now keeps the layers' own width and asks for four times the spacing
on M6 and M7, which leaves two free tracks on each side of every wire of the
tree. The router holds it: 2.2 um of the tree's wire is marked as taper, and
62 um in the whole top. The coupling of the levels and arms fell to 0.6 to
4.3 fF, and the taps of the routed top spread 9.5 ps at SS on sign-off's
extraction. The ECO's tap balance was taken out, and its hold round is as
before. Sign-off's checks of slack and routing on the final top
(build/signoff/r19_a1_final) passed::

  PASS  slack        36 of 36 items passed, 884 s
  PASS  routing      6 of 6 items passed, 1427 s
  figures: wire_length_um=8.0742e+05 period_ns=0.909 setup_slack_ns=0.035071 hold_slack_ns=0.00705

Sign-off notes that it checks nets with a non-default rule against the LEF's
spacing only, so the rule's own spacing is seen in the extraction and not in
that check.

Attempts
--------

The tree of r16 (build/top of r17, with the tap balance in its ECO) is
compared with two attempts. Attempt 1 is the fix above (build/top, and
build/signoff/r19_a1_final for sign-off's slack). Attempt 2 adds to it a
setting that holds the tree's nets to M6 and M7. Spreads are in ps at SS /
FF. The global route and routed columns come from the script above, the
final column from the clock figures (for attempt 2, the same script on the
final database and the flow's extraction). Coupling in fF is each net's
coupling to other nets in sign-off's extraction of the routed top, and setup
(SS) and hold (FF) are sign-off's on the final top.

==================  ============  ===========  ==========  ============  ==========  ======================  =============
attempt             global route  routed       final       first level,  arm, E / W  second level, 78 / 234  setup / hold
                                                           E / W                     / 390 / 546
==================  ============  ===========  ==========  ============  ==========  ======================  =============
r16                 14.7 / 11.8   20.6 / 15.2  17.3 / 8.8  10.2 / 5.5    11.3 / 3.9  2.5 / 3.5 / 12.2 / 0.3  +37.5 / +3.1
1: spacing          14.7 / 11.8   9.5 / 7.7    11.3 / 8.9  2.6 / 1.6     2.1 / 1.4   1.4 / 1.8 / 4.3 / 0.6   +35.1 / +7.05
2: spacing, layers  11.9 / 9.3    8.4 / 7.0    9.8 / 8.1   2.0 / 1.5     2.2 / 1.8   2.1 / 1.5 / 3.5 / 0.8   not run
==================  ============  ===========  ==========  ============  ==========  ======================  =============

The estimate after global routing does not see the rule, so attempt 1 reads
the same there as the tree of r16, and it puts every tap 60 to 70 ps later
than the extraction does. It ranks the columns as attempt 1's routed top
does.

After attempt 1 the taps of the inner columns still come last (256.7 and
257.3 ps at tiles 2 and 5, against 246.0 and 246.1 ps at tiles 7 and 0). The
second level of columns 234 and 390 ran 11 to 14 um on M4, and the stub of
column 390 18 um on M5, where the outer columns stay on M6 and M7, and those
layers have 1.5 to 1.7 times the resistance. Attempt 2 held the tree's nets to
M6 and M7 with the router's own per-net layer setting. The second level of
column 234 then kept to them, but the south half of the stub of column 390
went on M5 for 26 um, because the spine's signal wires hold the M7 tracks
there. It gained 1 to 1.5 ps, and the setting is the router's own, not
OpenROAD's, so it was not kept. Routing the tree's nets ahead of the signals
would free those tracks, and was not tried.

With attempt 1 every clock figure on the final databases of both levels
passed (``make clock-figures-final``):

=============================================  ===========================
figure                                         result
=============================================  ===========================
tap spread, SS / FF                            11.3 / 8.9 ps
latest tap, SS                                 257.3 ps
root pin to any flop, SS                       505.1 ps
skew within a tile / tile to tile, SS          21.9 / 33.3 ps
worst ring link hold at FF, flat               +103.5 ps (tile 1 to 2)
=============================================  ===========================

The ECO's own report gives setup +23.8 ps at SS and hold +6.8 ps at FF on
the flow's extraction, with hold buffers at 4.4% of the cell area, and the
router left no violation.

The power grid was not touched. The rule keeps its free tracks wherever the
router lays the tree's wire, between the M7 straps that stand in pairs every
5.4 um, so no strap had to move.

Not run
-------

The top's whole sign-off run, and of its checks drc, lvs, ir, electrical and
clocks; the project's own checks (``make checks``), the routed gate, the
final equivalence check and the top's hand-off views. Sign-off's slack was
not run on attempt 2. The tile was not rebuilt.

Attempt 1 was built with ``clock.tcl`` and ``eco.tcl`` that differ from the
final ones in comments only. The tree and the ECO were then made again
from the final files, and ``cts.odb``, ``final.def`` and ``final.v`` came
out byte for byte the same.
