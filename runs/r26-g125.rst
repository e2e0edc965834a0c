r26: the 1.25 GHz grade built from RTL at 800 ps
==================================================

The grade is release 1.1's function built again from its RTL for an 800 ps
clock, in release 1.1's outlines and with its pins (``make gds-g125``,
build/g125). r25 showed where release 1.1's layouts, sized for 909 ps, miss
at 800 ps. This record takes those classes one by one, with what fixed each
and the attempts that did not. All runs used eight threads unless named
otherwise, and figures that rest on the SRAMs are estimates.

What fixed each class
---------------------

The first step was synthesis at 800 ps, with every Vt open to it and to the
repairs, as at 909 ps. It took nearly every class of r25 at the tile. The
tile, synthesized and laid out for 800 ps with nothing else changed, routed
at +19.0 ps in the flow and passed sign-off's timing at +19.7 ps. SLVT rose
from 10.4% to 22% of the cells, under the cap of 35%. The depth that r25
counted in the FMA's stages, the ring adder, the scheduler, the sequencer
and the G bank's write data is the 909 ps netlist's, and synthesis at 800 ps
chose faster structures for it. No RTL change was needed in the tile.

================================  ==================  =========================
class (r25, sign-off's reading)   release 1.1 at 800  grade, cause and fix
================================  ==================  =========================
tile, FMA s1 to s2                -81.2 ps            met; synthesis at 800 ps
tile, FMA operands to s1          -69.8 ps            met; synthesis at 800 ps
tile, ring adder                  -73.3 ps            met; synthesis at 800 ps
tile, G bank (estimate)           -69.3 ps            met; synthesis at 800 ps
tile, sequencer and scheduler     -66.0 ps            met; synthesis at 800 ps
top, normalization FMA            -66.8 ps            met; synthesis at 800 ps
                                                      and the top's repair
                                                      pricing
top, pivot reciprocal             -54.5 ps            met; the same
top, sequencer to loader and      -47.4 ps            met; the same
unloader
top, pc_ready to the unloader     -38.4 ps            met; g125/01 takes
(port budget)                                         pc_ready off the skid's
                                                      129 enables
top, ch_valid to the loader       -14.1 ps            met; repair
================================  ==================  =========================

The top took three more changes, each for a cause that its reports showed.

- scan_en is left free in the flow so that shift paths get hold repair, and
  its own setup paths then meet the core cycle. At 800 ps the flow's first
  global route of the top missed by 78.5 ps on scan_en to the hclk
  registers' SE pins, under the one-cycle bound of the crossings, and by
  37 ps on scan_en to the tiles' scan_en pins. scan_en only moves in test,
  with both clocks at 10 ns, and sign-off holds it by case analysis in both
  modes, so the grade's flow drops those setup paths
  (flow/g125/settings.tcl). Hold on them is still repaired. The 78.5 ps
  came from a trial in a scratch checkout, on release 1.0's top RTL.
- With the stock price of area, the top's repair after the tree stopped
  early in one run, once one far miss made the layout tool take the clock
  as out of reach (RSZ-9960), and left ends within reach missed. The
  grade's top repairs at 10% of area for 1% of the period and closes the
  reachable ends (tools/layout_hooks.tcl, ``repair_spending``). The top
  has the room, since its cells take 9,853 um2 of a core that is 79%
  macros. Its global route then came to -21.1 ps after repair, against
  -32.7 ps without it.
- With that pricing, placement gathered the top's registers west of
  x = 468 um, so that no register of the top was nearest to column 546.
  flow/top/clock.tcl stopped there. A column with no register of the top
  now gets no local tree, and its twin buffer is removed. Release 1.1's
  top has registers at every column and builds as before.

The precoder port's pc_ready fanned out to the enables of the 128 output
registers, the 128 skid registers and five more, and after the two steps
above its 217 endpoints still missed by up to 32.0 ps at global route,
alone in the top. The path crossed 220 um of spine from the east edge and
then a fanout tree of four levels, against a capture clock 37 ps earlier
than the reference register, and OpenROAD read the same global route at
-30.6 ps, so the miss was not the layout tool's reading of the budget. The
skid registers read pc_ready only to hold their copy while the port takes
the beat straight into the output registers, and their copy is read only
while skid_valid is set, which a take never finds set. g125/01 loads the
copy on every take instead, which leaves pc_ready on 132 registers and
changes nothing at the port or in any cycle count. With it the top passed
the flow's gate at global route (+3.3 ps) and routed at +8.6 ps.

What did not work
-----------------

=====================================================  =====================
attempt at the top                                     result
=====================================================  =====================
registers at the channel and precoder ports held       after the tree
near their pins (inclusive regions), local trees       -196.1 ps, repaired
built with a skew bound of 25 ps                       -146.8 ps, hold
                                                       buffers 6.7% of cell
                                                       area
the unloader's registers held east of x = 440 um       placement -431.9 ps
the unloader's entries at x = 410 to 560 um and its    placement -614.6 ps
output registers at the east edge
=====================================================  =====================

Held near their pins, the port registers moved the distance into the paths
from the unloader's and loader's logic, which stayed where the rest of
their fan-in is (ch_ready -138.9 ps, pc_data -128.8 ps after the tree). The
unloader's output multiplexer also feeds the normalization unit at the
spine's centre, and its cells carry no unit name after flat synthesis, so
only its registers could be bounded, and the logic between them stayed
behind. The skew bound brought the pivot and normalization units' registers
within 2 ps of each other, but in that run the repair after the tree put
8,051 hold buffers in. None of these is
in the flow.

Figures
-------

Sign-off's record runs of the grade (``signoff run signoff/tile_g125.toml
--record`` and the same for the top) gave, against release 1.1 (r24):

=========================  ===============  ===============  ===============  ===============
figure                     tile 1.1         tile grade       top 1.1          top grade
=========================  ===============  ===============  ===============  ===============
period                     909 ps           800 ps           909 ps           800 ps
setup slack, SS            +27.8 ps         +18.2 ps         +42.2 ps         +17.8 ps
hold slack, FF             +7.85 ps         +5.37 ps         +7.05 ps         +7.06 ps
cells, placed              39,057           39,655           51,378           52,019
cell area                  5,765.0 um2      5,826.0 um2      9,584.6 um2      9,853.4 um2
utilization                62.1%            62.5%            78.9%            79.0%
SLVT share of cells        10.4%            22.0%            11.1%            16.3%
hold buffers, cell area    4.2%             3.9%             4.4%             4.4%
power (estimate)           67.0 mW          74.2 mW          548.7 mW         607.9 mW
IR drop (estimate)         0.42%            0.53%            1.36%            1.51%
=========================  ===============  ===============  ===============  ===============

The cell shares come from scripts/check_shares.tcl on the final layouts.
Power is at the level's own clock, 1.1 GHz and 1.25 GHz, with the bench's
workload activity, and the top's includes its eight tiles.

The hold repair keeps release 1.1's margins: 5 ps at the tile's global route
and 7 ps in the top's ECO round on sign-off's extraction. The tile's
routed hold came to +3.2 ps in the flow and the top's to +3.6 ps after its
one ECO round, short of the 7 ps aimed at. Sign-off reads +5.37 ps and
+7.06 ps at FF.

The project's own checks on the final levels passed: unknown outputs, scan
shift, the cell shares, the routed gate (19 and 20 items), the clock
figures (flat at SS and FF, 0 missed) and equivalence of both final
netlists. Flat timing on sign-off's extraction gives +15.2 ps of setup at
SS and +5.4 ps of hold at FF, with the ring links at +91.2 ps or more at FF.
Its paths at the top's ports read -19.8 ps of setup at SS and -0.8 ps of
hold at SS, because read flat the clock-arrival helper's mean takes in the
tiles' registers and moves the ports' reference to a tile register at
409.8 ps, where the top alone takes one near its own mean. flat_timing now
reports those paths apart and leaves them to the top's sign-off, which
meets them. Both abstracts equal release 1.1's, outline and every pin
(scripts/compare_lef.py, 552 and 418 pins).

Not run or unchecked
--------------------

- The grade's bench, coverage and mutants ran inside the record runs only.
  g125/01 has no unit bench of its own beyond the unloader's, which passed
  on the grade's sources.
- The three rejected attempts were each one run, with no second draw.
- Release 1.1 was not rebuilt in this record. Its floorplans from the
  changed scripts were compared with the stored ones and were equal.
