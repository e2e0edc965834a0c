r21: both levels signed off with the closure margins
===================================================

This run puts the work of r18 to r20 into one layout and signs both levels
off again under the new limits, which carry the frozen outlines as goals on
die_area_um2 (tile at most 16,600 um2, top at most 183,000 um2). The RTL is
that of commit 6a6b474. The tile's layout is r15's, unchanged. The top was
rebuilt from its floorplan with the grid of r18 and the tree of r19, and the
bench and model are those of r20. Every figure that rests on the SRAMs or
on the tiles' power uses their typical-only views and is an estimate.

The runs, all with eight threads (the checks with four)::

  signoff run signoff/tile.toml -D build=build/tile --out build/signoff/tile_full -j 8 --record
  make gds-top handoff-top THREADS=8
  make clock-figures-final
  signoff run signoff/top.toml -D build=build/top -D tile=build/tile \
    -D tile_views=build/tile/handoff --out build/signoff/top_full -j 8 --record
  make CHECK_STAGE=final checks
  make flat-timing-signoff check-routed equivalence-final routed-images

The tile's whole run was made on commit e8f33f9 (bench and model of r20,
tile layout of r15). The top's layout and whole run are those of commit
10b6666.

The tree and the grid together
------------------------------

The grid of r18 and the spacing rule of r19 had each been measured on its
own. Built together, the taps of column 390 came 35 ps after those of the
outer columns (34.9 ps of spread at SS, 29.4 ps at FF). The second level of
column 390 now ran 34 um on M4 and 10 um on M5 between x = 404 and 452 um,
where r19's layout had 13.5 um on M4, and the first level of the east 31 um
on M4. The power straps on M6 stay clear of the centre channel at
y = 146.6 um (the nearest pairs end at 144.2 and begin at 149.0 um), so it is
the spine's signal wires that hold those M6 tracks.

=================================================  ==========  ==========
tree, on the grid of r18                            spread, SS  spread, FF
=================================================  ==========  ==========
spacing rule alone (r19's tree)                     34.9 ps     29.4 ps
and held to M6 and M7, routed before the signals    22.6 ps     19.0 ps
and the ECO's tap balance                           6.2 ps      6.6 ps
=================================================  ==========  ==========

The second attempt holds every net between the tree's buffers to M6 and M7
and has the router take them first (tools/tree_hooks.tcl). It brought
column 234 back to M6 and M7, but the second level of column 390 still ran
34 um on M4, and its taps came 21 ps after the outer columns'. The top's
ECO therefore balances the taps again: the six taps more than 12 ps ahead
of the latest each get a BUFx2 in front of their tap buffer. The tree alone
thus misses the specification's 20 ps at SS by 2.6 ps on this layout, and
meets it with the ECO's balance.

The balance round extracts its result with the flow's own extraction, which
reads the hold of the spine's paths about 4 ps better than sign-off's (4.3 ps
in r16). The hold round that follows therefore pads every end under 11 ps to
11 ps, so that sign-off reads about 7 ps.

Third attempt: a corridor in the centre channel (trial, not signed off)
-----------------------------------------------------------------------

After the whole runs a third attempt was routed in a scratch clone of
commit 4dacf6f with the stages of this run copied in, from the same tree
(``make eco-top`` and ``make clock-figures-final``, twelve threads). It cuts
the global router's capacity on M6 by 80% in two bands at the spine's
centre, along the horizontal runs of the tree's second levels, so that the
signal wires keep out of them and the tree's nets, routed first, take
them::

  foreach {x1 x2} {68 244 380 556} {
    set_global_routing_region_adjustment [list $x1 145.0 $x2 148.5] -layer M6 -adjustment 0.8
  }

The second level of column 390 then ran 78.5 um on M6 and 0.6 um on M4
(34.3 um on M4 before). The first level of the east took 11.5 um on M4 and
the stub of column 390 still 25.9 um on M5. On sign-off's extraction of the
routed top the taps spread 10.1 ps at SS and 8.3 ps at FF, and the ECO's tap
balance then found no tap more than 12 ps ahead and added nothing:

=============================================  ===================  ===================
figure                                         r21 (signed off)     third attempt
=============================================  ===================  ===================
tap spread, routed, tree alone, SS / FF        22.6 / 19.0 ps       10.1 / 8.3 ps
tap spread, final, SS / FF                     6.2 / 6.6 ps         11.2 / 9.0 ps
                                               (after the balance)  (no balance buffer)
root pin to any flop, SS                       507.7 ps             486.8 ps
skew tile to tile, SS                          28.0 ps              33.2 ps
setup / hold, flow, final                      +27.4 / +10.8 ps     +27.6 / +11.0 ps
top cells                                      51,812               52,393
=============================================  ===================  ===================

So the tree alone meets the specification's 20 ps at both corners with this
corridor. The change is not in the flow yet, because the signed-off layout
of this run does not carry it. Taking it in means removing the tap balance,
letting the hold round time on sign-off's extraction again at 7 ps, and
repeating the top's whole run. The trial's sign-off checks, own checks and
drop were not run.

Sign-off
--------

Both whole runs passed. The top's run took 82 minutes, of which the deck
check was the last to end (4,898 s)::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ran with ``--record``, which wrote their figures to runs/signoff.csv
(the record check is then not applicable). The tile's figures were
unchanged. The goals passed at both levels (die_area_um2 16,585.6 and
182,956.8 um2).

=========================================  ===================  ===================
figure                                     r16 / r17            r21
=========================================  ===================  ===================
tile setup at SS / hold at FF              +27.8 / +7.9 ps      +27.8 / +7.9 ps
top setup at SS                            +37.5 ps             +44.4 ps
top hold at FF                             +3.1 ps              +8.3 ps
top static drop, VDD                       1.97% (13.8 mV)      1.36% (9.53 mV, u_tile7)
top static drop, VSS                       1.80%                1.20% (8.39 mV)
top power                                  548.7 mW             548.8 mW
top coverage, lines / branches             99.2% / 98.3%        99.2% / 98.3%
top mutants, all / control                 86.7% / 85.0%        90.0% / 85.0%
tile mutants, all / control                93.3% / 75.0%        93.3% / 75.0%
top cells (placed)                         50,890               51,812
=========================================  ===================  ===================

The top's survivor 6 of r17 is now caught, by the errors run (seed 8), whose
overflow_wide matrices hold an overflowing beam with N = 37:
``rtl/tile/lane_slice.sv:266: bit 1 of 'feed_max[v][feed_index]' stuck at
1``. The other six survivors at the top (7, 21, 24, 92, 100 and 104) and
the tile's seven are those of r17, with the verdicts given there.

The ECO's hold round padded every end to 11 ps on the flow's extraction
after the tap balance. The flow then read +10.8 ps and sign-off +8.3 ps,
so the offset between the two was 2.5 ps on this layout, against the 4.3 ps
of r16 that the margin allows for.

Flat timing on sign-off's parasitics
------------------------------------

``make flat-timing-signoff`` extracts both final layouts with sign-off's
own extraction (``signoff run ... --only parasitics``) and times the top
with its eight tiles flat on those files. Its summary is
build/checks/flat_signoff/summary.rpt. The tile's SPEF equals that of its
whole run apart from the date line. On the r17 layouts the same summary read
setup +27.2 ps at SS and hold +3.0 ps at FF, against +22.0 and +6.6 ps on the
flow's extraction. On these layouts:

=========================================  ===========  ===========
figure (ps)                                sign-off's   the flow's
                                           extraction   extraction
=========================================  ===========  ===========
setup WNS, func SS                         +27.7        +22.0
hold WNS, func FF                          +7.9         +7.9
pivot path out of the tiles, hold FF       +26.4        +26.5
pivot path into the tiles, hold FF         +61.6        not read
worst ring link hold, FF (tile 1 to 2)     +100.8       not read
=========================================  ===========  ===========

The worst flat hold end at FF now lies inside a tile (+7.9 ps, as in the
tile's own run), and the top's own paths read more. The top's hold round
aims at the margin that sign-off measures, as above.

Project checks
--------------

Every own check passed on the final databases: unknown outputs, scan shift,
flat timing on either extraction, cell shares, the gate on both routed
levels and the equivalence of both final netlists with the RTL.

=============================================  ===========================
figure                                         result
=============================================  ===========================
tap spread, SS / FF (after the ECO's balance)  6.2 / 6.6 ps
root pin to any flop, SS                       507.7 ps
skew within a tile / tile to tile, SS          21.9 / 28.0 ps
hold buffers, share of cell area               4.19% tile, 5.40% top
SLVT share of cells                            10.41% tile, 10.77% top
top cells, cell area                           51,812, 9,730.8 um2
=============================================  ===========================

Not run
-------

``make signoff`` as one command on a clean checkout was not run on this
commit: the levels were built and judged step by step in the working
checkout, with the tile's stages of r17 kept. Sign-off's release bars were
not run.

CI
--

A clean clone of commit 10b6666 ran ``.ci/run`` with an empty home folder
and passed in 25 minutes (``real 25m3.660s``), with nothing else running on
the machine. The three parts took 25 minutes (the model and unit benches,
the pivot-loop bench and the top's function checks, 6 threads), 13 minutes
(the tile's function checks, 3 threads) and 23 minutes (the flow, two
stages at a time with 3 threads each)::

  ci: function-tile passed after 13 minutes
  ci: flow passed after 23 minutes
  ci: function-top passed after 25 minutes
  ci: every stage passed

The later commits change documents only.
