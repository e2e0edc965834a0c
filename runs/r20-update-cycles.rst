r20: update cycles and the pivot loop
=====================================

This run gives the cycle count of an update as an exact rule, puts it into
the reference model and the case files, and has the top-level testbench
check CYCLES and its own count of edges against it on every update. The
check kills hand-made copies of the top's survivor 6. The pivot loop check
is now one of tools/bench.sh's options.

All runs are on the RTL of commit 6a6b474 (frozen, unchanged). The bench
and sign-off figures come from the working tree on commit f0b5588 with the
changes of this run.

Phase lengths
-------------

We read the sequencer, the normalization unit, the unloader and the pivot
unit's divider, and timed every phase in a scratch wrapper of the top-level
testbench that printed the sequencer's issues, the normalization unit's
states, divisions and replies, and the tiles' beats on the unload path. The
shapes were the 208 of the earlier sweep (K and N from 1 to 64, every beam
active, most updates without a pass) and the 47 updates of the ten bench
runs before overflow_wide gained the two matrices below, which have idle beams, one to four passes, caps and random port
stalls. The rules are in the specification, section "Update cycles", and
the model steps them in ``normalization_cycles`` and ``update_cycles``.

=================  ===========================================  ==============
phase              rule                                         model = RTL
=================  ===========================================  ==============
COPY to BACK       unchanged                                    208 of 208
POWER              normalization schedule                       208 + 46
each evaluation    normalization schedule                       113 + 46
ROOTS              5 + 29 K                                     113 + 46
UNLOAD, stalls     N ceil(K/2) + 13, one cycle a stalled edge   47 of 47
COPY edge          21 after the last channel beat, or 14        46 of 46
                   after the previous last precoder beat
whole CYCLES       sum of the phases - 3 + stall cycles         46 of 46
=================  ===========================================  ==============

The sweep counts evaluations only for the 113 shapes without a pass, where
the model knows the outcome without the beam data. The bench counts are all
evaluations of the 46 updates whose status is read.

The normalization unit's own steps are taken from its RTL. The cycle at
which a tile's first beat reaches the unloader in POWER and EVAL was not
traced through the tile's lane scheduler. It was read off the sweep and
fitted (the two B_t rules of the specification), which match all 208 shapes
and both phases, with the tiles one register nearer the unloader a cycle
earlier. A shape outside those tested rests on that fit.

Survivor 6
----------

The sign-off log describes survivor 6 as bit 1 of the inverted index of
``feed_max[v][feed_index]`` stuck at 1 in the logic of max_nan in tile 4,
lane 0. Line 266 reads that entry twice, once for the exponent and once for
the mantissa, and the description does not say which read carries the
mutation, so two scratch copies were made, each switching one read of
tile 4, lane 0 to entry ``feed_index mod 2`` (feed 4 in place of feed 36).

The draft's 3 x 37 and 11 x 37 matrices do not reach either copy. With
beam 1's s2 at +Inf, both entries hold +Inf after beam 1 and the NaN test
sees the same value through either index. The case now has two more
3 x 37 matrices in which beam 1 also has zero gain on feed 4, then on
feed 36, and the other beams little. Beam 1's share there is Inf x 0 = NaN,
so one entry holds +Inf and the other a finite share, and only beam 0 loads
the NaN feed. In the copy whose read lands on that pair the feed maximum
of feed 36 drops to beam 2's share, so by our reading beam 2 also loads
feed 36 in the first pass (the loads were not printed). The precoder words,
flags and PASSES stay the same, and the update takes 14 cycles more::

  exponent read:  overflow_wide matrix 3: 1708 cycles from the copy to the
                  last precoder beat, expected 1657 and 37 stall cycles
                  overflow_wide matrix 3: CYCLES reads 1708, expected 1657
                  and 37 stall cycles
  mantissa read:  overflow_wide matrix 2: 1701 cycles from the copy to the
                  last precoder beat, expected 1657 and 30 stall cycles
                  overflow_wide matrix 2: CYCLES reads 1701, expected 1657
                  and 30 stall cycles

Both copies fail the ``errors`` run with these two errors, where the
previous testbench passed them. The sign-off command's own mutant was not
run again (no mutant run was made here), so whether it is one of these two
copies is not known.

Checks seen to fail
-------------------

* A copy of the case files with the expected count of small_odd matrix 0
  one too high failed the ``small`` run with both errors::

    small_odd matrix 0: 956 cycles from the copy to the last precoder beat,
    expected 954 and 3 stall cycles
    small_odd matrix 0: CYCLES reads 956, expected 954 and 3 stall cycles

* The two copies of survivor 6, above.
* The model's unit test failed on a copy of the model with divisions nine
  cycles apart (``test_normalization_cycles``).
* The pivot loop wrapper, run by ``PIVOT_LOOP=1 tools/bench.sh`` in the
  four-state simulator with ``+test=small +seed=4`` on scratch copies of the
  RTL: one extra register on
  the pivot broadcast in every spine column passes (a 14-cycle loop, which
  the specification allows), two extra registers fail with exit status 1
  ("tiles 11111111 had no pv_valid 14 cycles after dg_valid"), and a copy
  of the wrapper that sees no dg_valid and skips the per-update count fails
  with exit status 1 on the end-of-run check alone ("pivot loop: no update
  was timed").

Bench and sign-off
------------------

The testbench now reads the expected count from the case files, counts the
stalled edges of each update and checks CYCLES and its own count exactly.
The case files were written again by tests/cases/gen_cases.py. Only the
last word of each matrix in cfg.hex changed (the second beat count became
the expected count), and overflow_wide gained its two matrices. The ten runs
make 49 updates, all of them checked by the testbench's own count and 48 by
CYCLES as well.

=============================================  ======  ===================
run                                            result  figures
=============================================  ======  ===================
model unit tests (``model/test_model.py``)     pass    9 of 9
tools/bench.sh, four-state, ten runs           pass    25.3 s together,
                                                       longest full_64x64
                                                       5.3 s
tools/bench.sh, Verilator, ten runs            pass    32.0 s together,
                                                       longest workload
                                                       12.4 s (scratch
                                                       copy of the files)
PIVOT_LOOP=1 tools/bench.sh, four-state        pass    49 updates, 529
                                                       pivots, longest 13
                                                       cycles, 27.2 s
sign-off command, top, bench and coverage      pass    14 of 14, lines
                                                       99.17%, branches
                                                       98.34%, runs 28.8 s,
                                                       longest workload
                                                       9.1 s
sign-off command, tile, bench and coverage     pass    13 of 13, lines
                                                       98.97%, branches
                                                       97.98%, runs 29.5 s,
                                                       longest workload
                                                       9.5 s
=============================================  ======  ===================

Every run stays far under the 25 s a run that the design files allow.

Not done
--------

* The rules hold for two lanes. One lane was neither derived nor simulated.
* The tiles' beat times in POWER and EVAL are fitted, not traced through
  the tile RTL (see above).
* The completion that falls in a bus reset (one update of ``reset_bus``)
  has CYCLES at its reset value by design, so only the testbench's own count
  is checked for it.
* The sign-off mutant run was not repeated, so the survivor count of the
  last whole run still stands in the record of r17.
* ``PIVOT_LOOP=1`` was run in the four-state simulator only. The wrapper
  was not built in Verilator.
