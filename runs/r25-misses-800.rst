r25: release 1.1's layouts timed at 800 ps
==========================================

The 1.25 GHz grade is the same RTL at 800 ps. Before anything is rebuilt we
timed release 1.1's routed layouts at 800 ps and classed every failing setup
endpoint by the unit it sits in and the cause of its miss. Both levels were
synthesized, placed, sized and repaired for 909 ps, so the misses below are
what the 909 ps netlists leave at 800 ps, not what an 800 ps implementation
would reach.

What was timed
--------------

The layouts are the tile's final layout (``build/tile/final.v``) and the
ECO's top (``build/top_eco/final.v``), as signed off in r24. Each was read as
its netlist with one of two extractions: the flow's own (``final.spef`` of
the level) and sign-off's (``build/signoff/tile_full/parasitics`` and
``build/signoff/top_eco_full/parasitics``, SS and FF). The top alone takes
the tile by its hand-off views (``build/tile/handoff``, LEF and Liberty of
the corner). The flat timing reads both netlists and sign-off's extraction
of each level, the tile's once for each of the eight instances
(``read_spef -path u_tileN``), as ``scripts/flat_timing.tcl`` does, and adds
the SRAMs' 10% derate that the tile's own constraints carry.

The constraints are ``constraints/tile_func.sdc`` and
``constraints/top_func.sdc`` with ``CORE_PERIOD=800``, which sets the core
period and the tile's port budgets (shares of the cycle) at 800 ps. The top's
outside budgets are absolute and stay at 410 ps (channel), 450 ps (precoder)
and 1.0 ns (AHB). Every log shows the period::

  clk                     800.00        0.00    400.00

The commit is 4723a51, with the reading of ``CORE_PERIOD`` in the two
functional SDC files as a local change (sha256 59b41a024cde42e3... for the
tile's and 9199b044387dbaf2... for the top's, whose scan budgets stay at
909 ps) and the scripts as they stand in the commit that adds this record.
Clocks are propagated with ``::clock_tree_built`` set before the SDC, as the
flow does, and the extraction is read again after the SDC so that its
``set_load`` is timed. ``scripts/misses_by_unit.tcl`` writes one line for
each failing endpoint, and ``scripts/misses_by_unit.py`` classes them. The
levels alone were timed in OpenROAD, the timer that sign-off uses::

  export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 THREADS=3 CORE_PERIOD=800
  B=build/g125_reading

  LEVEL=tile CORNER=SS TILE_NETLIST=build/tile/final.v TILE_SPEF=build/tile/final.spef \
    OUT=$B/tile_flow_SS_or.dump openroad -exit -no_init -no_splash -threads 3 scripts/misses_by_unit.tcl
  LEVEL=tile CORNER=SS TILE_NETLIST=build/tile/final.v TILE_SPEF=build/signoff/tile_full/parasitics/SS.spef \
    OUT=$B/tile_signoff_SS_or.dump openroad -exit -no_init -no_splash -threads 3 scripts/misses_by_unit.tcl
  LEVEL=top CORNER=SS TILE_VIEWS=build/tile/handoff TOP_NETLIST=build/top_eco/final.v \
    TOP_SPEF=build/top_eco/final.spef \
    OUT=$B/top_flow_SS_or.dump openroad -exit -no_init -no_splash -threads 3 scripts/misses_by_unit.tcl
  LEVEL=top CORNER=SS TILE_VIEWS=build/tile/handoff TOP_NETLIST=build/top_eco/final.v \
    TOP_SPEF=build/signoff/top_eco_full/parasitics/SS.spef \
    OUT=$B/top_signoff_SS_or.dump openroad -exit -no_init -no_splash -threads 3 scripts/misses_by_unit.tcl

  scripts/misses_by_unit.py --period 800 $B/tile_signoff_SS_or.dump

The flat timing ran in the layout tool, which takes the same command line
(its command is in ``tools/README.rst``), with ``THREADS=6`` and
``-threads 6``::

  LEVEL=flat CORNER=SS TILE_NETLIST=build/tile/final.v TOP_NETLIST=build/top_eco/final.v \
    TILE_SPEF=build/signoff/tile_full/parasitics/SS.spef \
    TOP_SPEF=build/signoff/top_eco_full/parasitics/SS.spef OUT=$B/flat_signoff_SS.dump ...

The same lines with ``CORNER=FF`` give the hold figures, with sign-off's
``FF.spef`` in place of ``SS.spef`` (the flow's extraction is one file for
every corner). The layout tool also ran all ten as a cross-check. A level
alone took 1 to 3 minutes in OpenROAD and 2 to 4 seconds in the layout tool,
and the flat timing 20 seconds in the layout tool and 9 minutes in OpenROAD.
The dumps and tables are in ``build/g125_reading``.

Totals
------

Setup at SS and hold at FF (ps). No level has a failing hold endpoint at
either corner, and setup at FF is met everywhere (+105 ps or more). The
layout tool column gives its failing endpoints and worst slack.

=====  ==========  =========  =========  ========  ========  ==============  =========
level  extraction  timer      failing    worst     total     layout tool     hold, FF
=====  ==========  =========  =========  ========  ========  ==============  =========
tile   flow        OpenROAD   1,359      -86.9     -47,349   1,408, -87.0    +7.94
tile   sign-off    OpenROAD   1,232      -81.2     -38,158   1,281, -81.3    +7.85
top    flow        OpenROAD   589        -78.0     -12,876   640, -81.3      +7.08
top    sign-off    OpenROAD   482        -66.8     -10,638   601, -66.9      +7.05
flat   sign-off    layout     10,773     -81.3     -338,348  (itself)        +7.07
=====  ==========  =========  =========  ========  ========  ==============  =========

OpenROAD's flat reading gave 10,255 endpoints and -81.2 ps, but it left
2,205 drivers without parasitics against the layout tool's 245, so the
flat tables use the layout tool. Without ``CORE_PERIOD`` the same script
gives +27.7 ps at the tile on sign-off's extraction in the layout tool,
against sign-off's +27.8 ps at 909 ps.

The flow's extraction reads 5.8 ps worse than sign-off's at the tile and
11.1 ps worse at the top, with 127 and 107 more failing endpoints in the same
classes, plus four small ones at the tile and one at the top, all above
-17 ps.

How endpoints are classed
-------------------------

An endpoint is classed by its worst path. The unit comes from the register
names at both ends (the RTL's instance names with the tile's ``u_tileN/``
taken off in the flat timing). A path within one unit takes that unit's
name, with the stage for the pipelined FMAs and the ring adder (operands,
s1, s2, s3, result), and a path between two units is named "start to end". A
path to or from an SRAM is given to the SRAM's bank. The cause is the first
rule that holds:

==================  ==========================================================
cause               rule
==================  ==========================================================
clock-gate enable   the path ends at a clock gate's enable pin
port budget         the path starts or ends at a port of the level
SRAM access         the path starts at an SRAM's output or ends at its input
fanout              the net of the largest fanout on the path has 16 loads or
                    more, and its stage (driver and wire) takes 15% of the
                    data delay or more
wire length         the wires take 25% of the data delay or more, or one wire
                    takes 40 ps (5% of the cycle) or more
logic depth         none of the above
==================  ==========================================================

The data delay runs from the start pin (the register's output) to the end
pin. The wire rule reads wire delay, not geometry. A line that can't be
parsed stops the script, and an endpoint whose register names match no unit
is listed as unclassed and fails it.

Tile
----

Endpoints and worst slack (ps) with the flow's extraction, then with
sign-off's, OpenROAD. The SRAM rows are estimates, because the SRAMs have
typical views only and carry a 10% derate instead.

=================================  =================  =====  ========  ========  ========
unit                               cause              flow   worst ps  sign-off  worst ps
=================================  =================  =====  ========  ========  ========
lane FMA s1 to s2                  logic depth        149    -86.9     149       -81.2
lane FMA s2 to s3                  logic depth        52     -82.5     48        -76.2
ring adder operands to s1          logic depth        56     -80.4     53        -73.3
lane FMA operands to s1            logic depth        203    -75.9     199       -69.8
G bank (estimate)                  SRAM access        282    -78.0     275       -69.3
tile sequencer                     logic depth        7      -72.1     5         -66.0
lane evaluation to scheduler       logic depth        57     -68.9     57        -62.1
ring adder s1 to s2                logic depth        65     -68.3     61        -62.0
ring adder s2 to s3                logic depth        18     -68.4     12        -60.6
scheduler                          logic depth        28     -66.0     27        -59.6
tile sequencer to scheduler        logic depth        22     -66.5     22        -58.6
lane evaluation                    logic depth        258    -56.4     225       -48.3
scheduler                          clock-gate enable  8      -52.5     8         -46.4
tile sequencer to lane evaluation  logic depth        6      -47.3     6         -39.1
H bank (estimate)                  SRAM access        42     -43.7     25        -36.9
scheduler to ring node             logic depth        60     -24.9     55        -17.5
write queues to scheduler          logic depth        6      -22.9     3         -11.2
scheduler to write queues          logic depth        8      -14.4     2         -6.9
scheduler to lane FMA              logic depth        5      -16.3     0
memory read registers to lane FMA  logic depth        1      -6.8      0
ring node to write queues          logic depth        17     -5.2      0
unload port to write queues        logic depth        9      -4.9      0
=================================  =================  =====  ========  ========  ========

The worst path of each class with sign-off's extraction (cells between the
start register's output and the end pin; the register names lose their
``$_DFF_P_`` suffixes here)::

  -81.2  19 cells  g_two_lanes.g_lane[1].u_lane.u_fma.s1_addend[0] -> ...u_fma.s2_magnitude[30]
  -76.2  23 cells  g_two_lanes.g_lane[0].u_lane.u_fma.s2_magnitude[37] -> ...u_fma.s3_exp[10]
  -73.3  19 cells  u_ring.u_adder.c_q[23] -> u_ring.u_adder.s1_addend_sticky
  -69.8  24 cells  g_two_lanes.g_lane[0].u_lane.u_fma.a_q[1] -> ...u_fma.s1_product[44]
  -69.3  15 cells  u_ring.add_pipe[4][16] -> u_mem.u_gbank1.u_macro/wd_in[36] (estimate)
  -66.0  19 cells  u_seq.own_k[1] -> u_seq.send_gap[6]
  -62.1  20 cells  g_two_lanes.g_lane[1].u_lane.g_eval[0].share[26] -> u_sched.beam_lane[1][29]
  -62.0  19 cells  u_ring.u_adder.s1_addend[29] -> u_ring.u_adder.s2_magnitude[26]
  -60.6  21 cells  u_ring.u_adder.s2_magnitude[73] -> u_ring.u_adder.s3_exp[10]
  -59.6  24 cells  u_sched.eval_max[30] -> u_sched.eval_max[23]
  -58.6  26 cells  u_seq.p_feed[9] -> u_sched.eval_max[20]
  -48.3  20 cells  g_two_lanes.g_lane[0].u_lane.g_eval[0].beam_held[29] -> ...g_eval[0].beam_held[11]
  -46.4  14 cells  u_sched.step_len[1] -> u_sched.g_word[5].u_col_gate.u_icg/ENA
  -39.1  18 cells  u_seq.p_feed[25] -> g_two_lanes.g_lane[0].u_lane.g_eval[0].beam_held[24]
  -36.9   9 cells  u_mem.u_hbank0.u_macro/rd_out[47] -> g_two_lanes.g_lane[0].u_lane.u_fma.a_q[15] (estimate)
  -17.5  19 cells  u_sched.step_kind[3] -> u_ring.ro_q[27]
  -11.2  14 cells  u_mem.u_g_queue.held[0] -> u_sched.loop_k[0]
   -6.9  23 cells  u_sched.beam_lane[0][30] -> u_mem.u_g_queue.held_data[0][5]

The G bank's misses are write data and addresses, mostly from the scheduler
and the ring node, and the H bank's are mostly its read data into the FMA
operands. The lane FMA's operands-to-s1 stage is the multiplier, s1 to s2
the aligned addend and product's wide adder, and s2 to s3 the leading-zero
count.

Top
---

The top alone, OpenROAD, flow's extraction then sign-off's:

================================  =================  =====  ========  ========  ========
unit                              cause              flow   worst ps  sign-off  worst ps
================================  =================  =====  ========  ========  ========
normalization FMA s1 to s2        logic depth        74     -73.5     73        -66.8
normalization FMA operands to s1  logic depth        72     -78.0     62        -63.2
pivot reciprocal                  logic depth        26     -61.4     25        -54.5
normalization FMA s2 to s3        logic depth        1      -58.6     1         -51.6
sequencer to unloader             logic depth        12     -53.5     8         -47.4
sequencer to loader               logic depth        3      -49.0     2         -43.1
precoder port to unloader         port budget        232    -38.6     257       -38.4
normalization unit                logic depth        110    -28.6     43        -18.8
channel port to loader            port budget        1      -7.9      1         -14.1
unloader                          logic depth        38     -25.0     5         -11.2
normalization root                logic depth        18     -13.6     5         -9.3
sequencer                         logic depth        2      -1.9      0
================================  =================  =====  ========  ========  ========

The worst path of each class with sign-off's extraction::

  -66.8  28 cells  u_norm.u_lane.s1_addend[0] -> u_norm.u_lane.s2_magnitude[59]
  -63.2  25 cells  u_norm.u_lane.a_q[26] -> u_norm.u_lane.s1_product[41]
  -54.5  25 cells  u_pivot.u_recip.triple_q[2] -> u_pivot.u_recip.remainder_q[17]
  -51.6  17 cells  u_norm.u_lane.s2_magnitude[28] -> u_norm.u_lane.s3_sticky
  -47.4  19 cells  u_seq.size_k[2] -> u_unloader.port_left[12]
  -43.1  18 cells  u_seq.slot_k[2] -> u_loader.beats_left[12]
  -38.4   9 cells  pc_ready -> u_unloader.pc_last
  -18.8  19 cells  u_norm.reply_store[0][100] -> u_norm.scan_max[3][31]
  -14.1   7 cells  ch_valid -> u_loader.ch_ready
  -11.2  17 cells  u_unloader.port_tile[0] -> u_unloader.pc_data[2]
   -9.3  20 cells  u_norm.u_root.radicand_q[24] -> u_norm.u_root.remainder_q[20]

The precoder port's 450 ps outside budget is absolute, so at 800 ps it
leaves pc_ready 323 ps inside before the clocks' offsets, where at 909 ps
it left 432 ps. The pc_ready fan-out into the unloader's entries (9 cells,
largest fanout 25) no longer fits.

Flat
----

The top with its eight tiles, sign-off's extraction, the layout tool. Tile
classes are summed over the eight tiles.

=================================  =================  =========  ========
unit                               cause              endpoints  worst ps
=================================  =================  =========  ========
lane FMA s1 to s2                  logic depth        1,192      -81.3
lane FMA s2 to s3                  logic depth        400        -76.3
ring adder operands to s1          logic depth        432        -73.5
lane evaluation to scheduler       logic depth        648        -70.6
lane FMA operands to s1            logic depth        1,592      -69.9
G bank (estimate)                  SRAM access        2,184      -69.4
normalization FMA s1 to s2         logic depth        74         -66.9
tile sequencer                     logic depth        48         -66.6
normalization FMA operands to s1   logic depth        64         -66.4
ring adder s1 to s2                logic depth        496        -62.4
tile sequencer to scheduler        logic depth        160        -60.7
ring adder s2 to s3                logic depth        104        -60.7
lane evaluation                    logic depth        2,064      -55.2
pivot reciprocal                   logic depth        25         -54.9
normalization FMA s2 to s3         logic depth        1          -52.5
sequencer to loader                logic depth        3          -47.5
sequencer to unloader              logic depth        10         -47.4
scheduler                          clock-gate enable  64         -47.1
unloader to precoder port          port budget        58         -43.0
tile sequencer to lane evaluation  logic depth        48         -39.4
H bank (estimate)                  SRAM access        216        -37.1
precoder port to unloader          port budget        226        -36.9
scheduler                          logic depth        40         -32.2
normalization unit                 logic depth        53         -20.1
scheduler to ring node             logic depth        440        -17.5
scheduler to lane FMA              logic depth        48         -15.5
scheduler to write queues          logic depth        32         -15.1
unloader                           logic depth        20         -12.7
write queues to scheduler          logic depth        24         -11.2
normalization root                 logic depth        6          -9.8
channel port to loader             port budget        1          -8.4
=================================  =================  =========  ========

Inside the tiles the flat timing gives eight times the classes of the
layout tool's reading of the tile alone, and the same worst paths, except
that lane evaluation to scheduler moves from -64.3 to -70.6 ps. That reading
also has two ring-out port misses (-9.8 ps), which are gone here because the
ring link has slack. No path across a tile's edge fails. The tile-to-spine
paths run through the tiles' ul, dg and st pins, the spine-to-tile paths
through ld, ul_credit, pv, cm and rst_n, and the ring links through ri_data:

=============  ==========  =========  ==================================================
crossing       setup, SS   hold, FF   worst setup path
=============  ==========  =========  ==================================================
tile to spine  +49.6       +21.6      u_tile3/u_unload.ul_valid ->
                                      u_unloader.g_tile[3].g_entry[4].u_gate.u_icg/ENA
spine to tile  +63.1       +64.5      u_column3.ld_lower_valid_q ->
                                      u_tile4/u_load.beat_valid
ring links     +139.9      +100.7     u_tile7/u_ring.ro_q[45] -> u_tile0/u_ring.ri_q[45]
=============  ==========  =========  ==================================================

The two timers
--------------

The layout tool reads a little worse than OpenROAD inside the levels
(2.1 ps on average over the tile's common endpoints, 15 ps at most), so it
finds more endpoints. At the top it reads the port budgets about 70 ps
tighter. The sign-off helper measures the mean clock arrival by a different
route in the two, and in the layout tool the output budget of pc_data[88]
counts from a register with an arrival near 410 ps, where OpenROAD (and
sign-off's effective SDC) use u_unloader.g_tile[2].g_entry[3].entry[59] at
480 ps. The layout tool therefore shows 101 failing precoder outputs
(worst -60.0 ps) that OpenROAD meets (pc_data[88] at +9.5 ps). The flat
table's port rows come from the same route and were not checked against
OpenROAD. Where the worst paths of two starts into one endpoint lie within a
few picoseconds the timers can class the endpoint differently. The tile's
scheduler class holds 27 endpoints in OpenROAD and 5 in the layout tool,
and lane evaluation to scheduler 57 and 81.

In the flat run the layout tool returned 1,024 paths in its setup list whose
points could not be read. The script searched those endpoints again
one by one and found every one (``searched_again 1024`` in the dump).
OpenROAD crashed on a path list that an earlier version of the script read
after other timing commands, so the script now makes every other search
before the setup list and reads that list last.

What binds
----------

Wires and fanout play no part. On the register-to-register misses the wires
take 1% of the data delay at the median and 5% at most (sign-off's
extraction, both levels), and no failing path has a net of 16 loads or more
whose stage takes 15% of the delay, so no endpoint meets the wire or fanout
rule. What misses is depth, 13 to 29 cells between registers.

To see how far thresholds alone reach, we swapped every RVT and LVT logic
cell of each level to SLVT in memory (registers and clock trees kept, no
sizing, the same wires) and timed it again with OpenROAD on sign-off's
extraction. The tile went from 1,232 failing endpoints at -81.2 ps to 212 at
-56.7 ps, and the top from 482 at -66.8 ps to 224 at -53.6 ps. Each class
that still misses:

=================================  ==========  ==========
class                              as built    all SLVT
=================================  ==========  ==========
lane FMA operands to s1            -69.8       -56.7
tile sequencer to scheduler        -58.6       -53.2
lane evaluation to scheduler       -62.1       -52.3
ring adder s1 to s2                -62.0       -47.7
lane FMA s1 to s2                  -81.2       -33.5
G bank (estimate)                  -69.3       -32.2
scheduler, clock-gate enable       -46.4       -15.5
lane FMA s2 to s3                  -76.2       -1.1
normalization FMA operands to s1   -63.2       -53.6
pivot reciprocal                   -54.5       -39.3
normalization FMA s1 to s2         -66.8       -31.6
precoder port to unloader          -38.4       -16.0
sequencer                          met         -2.4
=================================  ==========  ==========

Every other class meets 800 ps with its logic at SLVT. The swap is an upper
bound for the thresholds and says nothing about synthesis at 800 ps or
sizing, which can restructure and upsize. Still, where a class misses by
30 ps or more with every cell at SLVT, the 909 ps netlist holds more depth
than the cycle allows, and we expect the RTL to bind there. These are the
FMA multiplier stage in the lanes and in the normalization unit, the FMA's
s1 to s2 adder, the ring adder's s1 to s2 stage, the pivot reciprocal's
iteration, the paths from the lane evaluation and the tile sequencer into
the scheduler, and the G bank's write data (an estimate). A retimed stage
boundary or a shorter recurrence would be needed there unless synthesis at
800 ps finds a faster structure. The rest close with thresholds alone (the
ring adder's first and third stages, the lanes' evaluation, the tile
sequencer, the top sequencer's paths into the loader and unloader, the
normalization root and unit, the unloader and the H bank reads) or come
within 16 ps of it (the FMA's s2 to s3 stage at -1.1 ps and the scheduler's
clock-gate enables at -15.5 ps). We count these within what synthesis at
800 ps, SLVT by slack and sizing can cover, at a leakage cost the probe does
not measure. The top sequencer's cycle counter, met as built, misses by
2.4 ps after the swap, which we have not looked into. The pc_ready input
misses by 16 ps even with all SLVT, because the 450 ps budget is absolute. Either its
fan-out moves behind a register or the budget changes, which is the
specification's to decide. Placement bounds have little to offer inside a
level with wires at 5% of the path, and the tile edges and ring links keep
49.6 ps or more at 800 ps.

Failing on bad input
--------------------

``tests/cases/misses_by_unit`` holds three hand-written dumps. The first has
one endpoint of each cause and passes with one row for each. The second cuts
two fields out of one endpoint line, and the third moves one endpoint to an
instance that names no unit::

  $ scripts/misses_by_unit.py --period 800 tests/cases/misses_by_unit/truncated.dump
  misses_by_unit: tests/cases/misses_by_unit/truncated.dump line 12 can't be parsed (12 fields, not 14): end ...
  exit 1
  $ scripts/misses_by_unit.py --period 800 tests/cases/misses_by_unit/unknown_unit.dump
  unclassed                    wire length                1     -30.0
  unclassed units: 1
  misses_by_unit: 1 endpoints in no known unit
  exit 1

A dump made without ``CORE_PERIOD`` fails the period check, and the Tcl
script stops on a parasitics file that is not there::

  misses_by_unit: clk has period 909.0 in build/g125_reading/tile_909.dump, not 800
  Error: misses_by_unit.tcl, 45 misses_by_unit: no build/signoff/tile_full/parasitics/SS.spf

Not run or unchecked
--------------------

- No synthesis, placement or sizing at 800 ps was run. The threshold swap is
  an in-memory probe without hold repair (it left 19 hold misses of up to
  -9.0 ps at the top at SS), leakage or sizing.
- The shift mode and the TT corner were not timed at 800 ps, and the
  sign-off command was not run. Its extraction files were read with the
  project's netlists rather than in its own sessions.
- Every SRAM figure rests on typical-only views with the 10% derate and is an
  estimate.
- The flat tables come from the layout tool alone, whose port budgets at the
  top read tighter than OpenROAD's. OpenROAD's flat run left 2,205 drivers
  unannotated and was not used for them.
- The fanout of a net that crosses a tile's edge in the flat timing was not
  checked across the edge, and the count may miss the loads beyond it.
- The threshold swap and the reference-pin comparison were one-off sessions
  outside the repository, on the same inputs as the runs above.
- The wire rule reads wire delay, not net length, and each endpoint is
  classed by its single worst path.
