r17: ``make signoff`` from a clean checkout
===========================================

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

Surviving mutants
-----------------

The whole runs left 7 survivors at the top (26 of 30 caught and 2 proved
equivalent in the random draw, 17 of 20 in the control draw) and 7 at the
tile. Each was judged from the RTL around it, and each was then applied by
hand to a scratch copy of the RTL from its one-line description, switched
on by a plusarg for the named instance only, and simulated in the sign-off
bench's simulator on the bench's ten runs and on 24 further matrix shapes
(1 x 1 to 63 x 63). The decisive runs were repeated in the team's
four-state simulator. How the sign-off command builds its mutants was not
read, so a hand-made mutant may differ from the one that survived.

=====  ====  =============================  ===============================================
level  no.   place                          verdict
=====  ====  =============================  ===============================================
top    6     lane_slice.sv:266 (max_nan)    reachable, through timing only (see below)
top    7     fp_compare.sv:42               unreachable: the beam comparator never sees a
                                            NaN
top    21    fp_sqrt.sv:99                  unreachable: the root's operand is never an
                                            infinity, and its only NaN is the quiet NaN
top    24    sram_256x64.sv:11 (staging)    unreachable: the extra write hits the address
                                            being read, and the load rewrites it first
top    92    fp_compare.sv:18 (feed limit)  unreachable: P_FEED is a positive normal number
top    100   write_buffer.sv:62             undecided: the mutant as described hangs tile 1
                                            in all ten runs, so the survivor is another change
top    104   norm_unit.sv:137               unreachable: size_k is stable from the first
                                            command of an update to its end
tile   11    clock_gate.sv:9 (inverted)     unreachable: the early write is read no sooner
                                            than 6 cycles later (FACT and BACK schedules
                                            not traced one by one)
tile   28    fp_compare.sv:18 (beam)        unreachable: the result is already 0 for +Inf
tile   91    ring_node.sv:301 (reset)       unreachable: the one word written in reset is
                                            rewritten before any read
tile   100   cmac_sched.sv:1254 (reset)     unreachable at the ports; the tile's RTL
                                            assertion on shared G writes fails after every
                                            reset, but synthesis drops that assertion
tile   104   tile_seq.sv:189                unreachable: the extra pulse only resets idle
                                            state
tile   109   cmac_sched.sv:242              unreachable: job_is_lead is read only under
                                            job_valid, and both are written together
tile   112   ring_node.sv:381               unreachable by reasoning: the imaginary part of
                                            a diagonal entry is never read (not every FACT
                                            read traced)
=====  ====  =============================  ===============================================

Top survivor 6 is reachable. The mutant makes the feed maximum of tile 4,
lane 0 read the wrong entry for feeds 36 and 52, which matters only when an
entry holds +Inf, that is when one beam's s2 overflows (as in the
``overflow`` case) and N is at least 37. The precoder words, the flags and
the pass count are then the same, because every feed is over and the cap
ends at c = +0, but one more beam loads a feed in the first pass, so CYCLES
and the time of every precoder beat change. A 3 x 37 channel with
P_BEAM = 1e30 and one beam of 1e15 gains gave 1,694 cycles against 1,689,
and an 11 x 37 channel 5,468 against 5,459. No bench case has an infinite
s2 with N of 37 or more, and the bench bounds CYCLES by the port activity
instead of checking it exactly, so the survivor stands. Killing it needs
such a case and an exact expected CYCLES per matrix, recorded from the RTL
since the model has no notion of cycles. That is a regression check, not a
check against the specification, and it has not been added.

While judging tile survivor 100, ``tools/bench.sh`` was found to pass a
simulator run whose assertions had failed, since the simulator reports the failure and
runs on to BENCH PASS. It now also fails a run on the simulator's exit
status. With the hand-made mutant it failed (``exit status 1, ERROR:
rzfp_tile.sv:602: G port 0 write shared in one cycle``), where the
previous version passed it, and all ten runs of the unmutated RTL still
pass.

Not run
-------

The release bars (``signoff run --release``) were not run.
