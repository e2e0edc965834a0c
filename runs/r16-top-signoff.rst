r16: the top on its new grid, the tap balance and the top's whole sign-off
=========================================================================

This run routes the top on the power grid of r14 and the tile of r15, and
ends in the top's whole sign-off run. The RTL is that of commit 6a6b474,
whose last change only arms simulation checks (the netlists are those of
r15), and the flow that of commit 90083ea. Everything was built in
``build/`` with eight threads::

  make THREADS=8 eco-top gds-top handoff-top
  make CHECK_STAGE=final checks
  make clock-figures-final
  signoff run signoff/top.toml --record --out build/signoff/s3_top_full -j 8

Every path through an SRAM rests on its typical-only timing view, so those
slacks, and the power and drop figures, are estimates.

Grid and drop
-------------

With the grid of r14 the top routed clean at the first attempt, with
32 gcell edges over the adjusted capacity after global routing (all with
free tracks) and no router violation. Sign-off's drop on the routed top
(``--only ir``, build/signoff/s2_top_ir) now meets the top's 2%::

  drop/VDD pass 1.9663 % (at most 2), 13.8 mV at u_tile7 (76.9, 61.932)
  drop/VSS pass 1.7983 % (at most 2), 12.6 mV at u_tile5 (389.092, 61.935)

The margin on VDD is 0.03 points, and it rests on the tiles' power of r15
(67.0 mW each) and on the way the analysis loads a tile, at the mean height
of its pin shapes.

Tap spread
----------

On the routed top the H-tree's taps spread 21.8 ps at SS, against 20 ps
allowed and 1.9 ps on estimated wires after the tree (r10)::

  MISS: tap_spread_ss_ps 21.8 <= 20

The taps of the two east columns came last (274.0 ps at tiles 2 and 5,
against 252.2 ps at tiles 0 and 7). Arrivals along the tree put the gap in
the east arms, whose slews were 52 ps against 39 ps in the west for the same
lengths. Sign-off's extraction shows why: each east arm couples to 10 to
12 fF of the spine's buses, each west arm to 3 to 7 fF.

=============================================  ==============  ==============
attempt                                        spread, SS      spread, FF
=============================================  ==============  ==============
tree as built, wire spacing twice the minimum  21.8 ps         16.6 ps
wire spacing four times the minimum            23.7 ps         not measured
a buffer behind each early tap buffer          25.9 ps         12.6 ps
a buffer in front of each early tap buffer     17.3 ps         8.8 ps
=============================================  ==============  ==============

Wider spacing left the coupling as it was (10.5 fF on the east's first arm),
so the coupling comes mostly from wires above and below, and the tree keeps
twice the spacing. The top's ECO stage now balances the taps: a tap more
than 12 ps ahead of the latest gets a BUFx2 in front of its tap buffer. That
buffer adds 23 ps at SS and 12 ps at FF. Placed behind the tap buffer, where
it drives the tile's clock pin, it added 32 ps and overshot. Tiles 0, 1, 6
and 7 take one each.

Hold at FF
----------

The first whole run on this layout (build/signoff/s3_top_full, stopped
after the timing checks) missed hold at FF by 2.1 ps on nine ends::

  fail hold/func/FF: -0.002107 ns (at least 0), u_unload_stage.q[420]$_DFF_P_/QN to
    u_unloader.g_tile[6].g_entry[6].entry[32]$_DFF_P_/D; 9 of 34071 endpoints miss

The ECO's hold round times on sign-off's extraction of the layout before the
ECO, and padded every end under 2 ps to 2 ps. The tap balance and the hold
round then rerouted their nets, and sign-off read those ends 4.3 ps worse
than the flow did. The round now pads every end under 7 ps to 7 ps, which
left the flow's hold at +6.6 ps and hold buffers at 4.4% of the cell area.

Project checks
--------------

On the final databases of commit 90083ea (``make CHECK_STAGE=final checks``
and ``make clock-figures-final``) every check passed. Flat timing runs on the
flow's extraction, which reads hold some 4 ps better than sign-off's on the
spine.

=============================================  ===========================
figure                                         result
=============================================  ===========================
control outputs unknown after reset            none, scan_out included
scan chains                                    2 x 3,357 a tile, 15,444 and
                                               323 at the top, all shifted
flat setup WNS, func SS / hold WNS, func FF    +22.0 ps / +6.6 ps
flat hold WNS, shift FF                        +6.6 ps
worst ring link hold at FF, flat               +103.9 ps (tile 1 to 2)
root pin to any flop, SS                       527.0 ps
tap spread, SS / FF                            17.3 / 8.8 ps
skew within a tile / tile to tile, SS          21.9 / 39.3 ps
hold buffers, share of cell area               4.19% tile, 4.40% top
SLVT share of cells                            10.41% tile, 13.15% top
tile utilization                               62.15%
=============================================  ===========================

Top sign-off
------------

The top's whole run (build/signoff/s4_top_full, 57 minutes with eight
threads) passed every check and was recorded in runs/signoff.csv, with the
tile's whole run of r15 (build/signoff/s3_tile_full, SIGNOFF PASS) as its
hardened block::

  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  ===========================
figure (sign-off)                        top
=======================================  ===========================
setup slack, func, SS / FF               +37.5 / +237.0 ps
hold slack, func, SS / FF                +18.3 / +3.1 ps
setup slack, shift, SS                   +8.20 ns
hold slack, shift, FF                    +3.1 ps
router violations, DRC markers           0, 0
placed cells, cell area                  50,890, 9,620.9 um2
die                                      624 x 293.2 um, 182,957 um2
cells at all levels                      300,004
wire length, vias                        807,613 um, 705,758
power (workload, TT)                     548.7 mW
static drop, VDD / VSS                   1.97% / 1.80% (limit 2%)
coverage, lines / branches               99.2% / 98.3%
mutants, all / control                   26 of 30 (2 proved equal) /
                                         17 of 20
gate-level runs                          20 of 20
=======================================  ===========================

The worst hold end at FF is again on the unloader's entries
(u_unload_stage.q[342] to u_unloader.g_tile[1].g_entry[5].entry[82]), now
+3.1 ps. The tile's own run of r15 was repeated here on the same files to
clear a stale pending row, and passed::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A clean clone of commit 90083ea ran ``.ci/run`` to its end in 57 minutes
with four threads: the function checks at both levels (mutants, coverage),
both levels through routing and the ECO, the gate on the routed databases
and its failing case, and the equivalence of both final netlists.

After ``.ci/run``, the same clone ran ``make gds-tile gds-top handoff
handoff-top`` (90 s). Its synthesized and final netlists, final DEF and GDS
of both levels have the same sha256 as those in ``build/`` on which the
whole runs above passed (top final.def 25693d19edbb, top final.gds
df898d5e1814, tile final.gds 38927567208c).

Not run
-------

``make signoff`` as one command from a clean checkout. The whole runs here
were made on the incremental build of the commits above, whose layouts the
clean clone rebuilt byte for byte.
