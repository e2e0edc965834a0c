r17: ``make signoff`` from a clean checkout
==========================================

This run is ``make signoff`` as one command, on a fresh clone of commit
c2832bd (RTL of commit 6a6b474, flow of commit 90083ea) with an empty
``build/`` folder, eight threads and nothing built before it::

  git clone <repository> rzfp-clean && cd rzfp-clean && mkdir build
  make signoff THREADS=8

It rebuilt both levels from synthesis to GDS, the ECOs and both levels'
hand-off views included, then ran the sign-off command's whole run on the
tile and on the top, the project's own checks on the final databases, the
clock figures, the gate on the routed databases and the equivalence of both
final netlists with the RTL. It ended with exit status 0 after 151 minutes
(wall clock; 973 minutes of processor time)::

  real    151m16.967s

Every path through an SRAM rests on its typical-only timing view, so those
slacks, and the power and drop figures, are estimates.

Time by step
------------

=========================================  ===========
step                                       wall clock
=========================================  ===========
tile: synthesis to GDS and views           4 min
top: synthesis to GDS and views            23 min
sign-off, tile (whole run)                 42 min
sign-off, top (whole run)                  76 min
own checks, clock figures, gate, equiv.    6 min
=========================================  ===========

The top's build includes sign-off's extraction of the routed top before its
ECO (about 9 minutes). In the top's whole run the deck check was the
last to end, 4,580 s after the run started.

Layouts
-------

The final layouts are byte for byte those on which the recorded whole runs
of r15 and r16 passed (sha256, first twelve digits)::

  build/top/final.def   25693d19edbb
  build/top/final.gds   df898d5e1814
  build/tile/final.gds  38927567208c

Sign-off
--------

Both whole runs passed, and their ``record`` check found every recorded
figure of runs/signoff.csv unchanged (19 of 19 at the tile, 21 of 21 at the
top)::

  SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone's folder and reads N/A
there. ``signoff lock`` run in the working checkout on the same commit gave
``LOCK PASS``, and the whole runs of r15 and r16, made in that checkout,
passed the lock check.

Excerpts of the figures that the runs wrote (build/signoff/tile_full and
build/signoff/top_full)::

  tile: setup_slack_ns=0.027829 hold_slack_ns=0.007851 power_mw=67.008
        cell_area_um2=5765 timed_endpoints=28830
  top:  setup_slack_ns=0.037454 hold_slack_ns=0.003072 power_mw=548.72
        cell_area_um2=9620.9 timed_endpoints=68524 update_lane_cycles=5.583e+05

Project checks
--------------

Every check passed, with the figures of r16:

=============================================  ===========================
figure                                         result
=============================================  ===========================
control outputs unknown after reset            none, at both levels
scan chains                                    all 18 of the top shifted
                                               (16 x 3,357, 15,444, 323),
                                               and both of the tile
flat setup WNS, func SS / hold WNS, func FF    +22.0 ps / +6.6 ps
flat hold WNS, shift FF                        +6.6 ps
worst ring link hold at FF, flat               +103.9 ps (tile 1 to 2)
root pin to any flop, SS                       527.0 ps
tap spread, SS / FF                            17.3 / 8.8 ps
skew within a tile / tile to tile, SS          21.9 / 39.3 ps
hold buffers, share of cell area               4.19% tile, 4.40% top
SLVT share of cells                            10.41% tile, 13.15% top
tile utilization                               62.15%
routed gate (check_routed)                     tile 19 passed, top 20
                                               passed, none pending
equivalence, final netlists with the RTL       EQUIVALENT at both levels
=============================================  ===========================

Flat timing reports 215 drivers without parasitics in each mode and corner.
All are output pins of full and half adders (CON or SN) whose nets have no
load, 192 of them inside the tiles, so no timed path passes through them.
The script's comment on that count named tie cells and unread ports, which
were not among them; the comment now says what they are. With that comment
changed, ``make CHECK_STAGE=final checks`` ran again on the same build and
gave the same figures and verdicts.

Not run
-------

The release bars (``signoff run --release``) were not run.
