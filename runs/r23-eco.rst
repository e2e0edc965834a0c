r23: the start-error interrupt as a functional ECO on release 1.0's top
=======================================================================

Release 1.0's bus side sets STATUS.start_ignored and STATUS.config_refused
without STATUS.done, and irq followed STATUS.done alone, so software that
waits for the interrupt after a start waits for ever when that start is
ignored or refused (review case E1). Release 1.1 adds CTRL bit 3, which
raises irq while either flag is set, and ID version 2. The change is two
patches on a copy of the released sources (eco/01 for ahb_regs, eco/02 for
the bench), and the layout change is an ECO on release 1.0's routed top.
The tile is not touched. These runs used eight threads on commit a6f77ae,
in the working build, whose tile and top were release 1.0's, byte for byte
(``make eco-start-check``).

Changed cones
-------------

The changed RTL was synthesized with the released top's script, views and
settings (22 s). Synthesis builds the unchanged logic anew too: 5,509 of
the 34,549 register, macro and port endpoints got cones of another
structure, and random patterns at the leaves missed the ID and CTRL read
cones, whose address decodes are rare. So both netlists were cut at their
registers and macros and compared by the equivalence checker, cone by
cone, under the registers' names. Each round names some differing cones,
which leave the next round, and the third round proved the other 34,545
equal::

  round 1: NOT-EQUIVALENT, first difference end:u_ahb.irq$_DFF_P_:D
  round 2: NOT-EQUIVALENT, first difference end:u_ahb.hrdata[8]$_SDFF_PP0_:D
  round 3: EQUIVALENT, 34545 outputs on each side

=====================================  =========================================
endpoint                               change
=====================================  =========================================
u_ahb.irq D                            irq takes the start-error flags with
                                       CTRL bit 3
u_ahb.hrdata[3] D                      CTRL bit 3 reads back
u_ahb.hrdata[8] D, u_ahb.hrdata[9] D   ID version 1 becomes 2
u_ahb.irq_error_enable (new)           CTRL bit 3
=====================================  =========================================

The patch
---------

``flow/top/eco_patch.tcl`` took release 1.0's final top (build/top/final.odb)
and, in 31 s:

- cut the four changed registers' D pins from their old cones,
- built the new cones from the new netlist, 174 cells named eco11_cell_0 to
  eco11_cell_173, and the new register as a scan flop
  (SDFHx1_ASAP7_75t_R) on the clock and scan-enable nets of
  u_ahb.irq_enable, put into the hclk chain right behind it (before
  u_ahb.done),
- removed the 16 gates that the cut left without loads,
- legalized the 175 new cells alone, with every other cell locked (total
  displacement 332 um, at most 8.2 um, for eco11_cell_156),
- took the wires off the 136 routed nets whose pins changed, and routed
  them with the incremental global route and the detailed router, which
  ended with 0 violations after seven passes (281, 160, 100, 54, 43, 0, 0).

The 174 cone cells by master (all RVT but two SLVT inverters):

========================  ======  ========================  ======
master                    cells   master                    cells
========================  ======  ========================  ======
INVx1                     84      AO221x1, AO331x1,         2 each
                                  AO332x1, AOI21x1
AND2x2                    20      OA332x1                   3
AND4x1                    12      OA21x2, OR3x1, XNOR2x2,   1 each
                                  XOR2x2
AND3x1                    9       AO21x1, OR4x1, OR5x1      4 each
AO32x1                    7       AND5x1, NOR2x1, OR2x2     5 each
========================  ======  ========================  ======

The removed gates, each of an old cone that nothing else read:

  _41134_ INVx1, _41137_ AO32x1, _41138_ _41139_ _41140_ AO221x1,
  _41193_ INVx1, _41194_ AND3x1, _41195_ INVx1, _41196_ _41199_ AO332x1,
  _41201_ OR3x2, _41202_ AO21x1, _41208_ AO32x1, _41209_ _41210_ AO221x1,
  _59516_ AND2x2

The cones are copied whole, so logic that the routed top already holds,
such as the address decode, stands twice. That costs some 160 cells and no
timing.

Timing round
------------

Sign-off's extraction of the patched top (``--only parasitics``) gave the
timing round its wires. The round found setup +42.1 ps and hold +7.1 ps
with no limit missed, so it changed nothing (``eco: round 1, setup 42.1 ps,
hold 7.1 ps, 0 limit misses``), and fill and the final database followed.
The flow's own extraction of the final top reads:

=================  ==============  ==============
figure             release 1.0     release 1.1
=================  ==============  ==============
setup at SS        +27.7 ps        +27.7 ps
hold at FF         +7.1 ps         +7.1 ps
cells              51,219          51,378
cell area          9,572.9 um2     9,584.6 um2
SLVT share         11.2%           11.1%
hold buffers       4.4%            4.4%
=================  ==============  ==============

Sign-off
--------

A first run of the ECO's configuration without the bench's checks failed
only on frozen, which listed the 16 removed gates and the new register, and
on the throughput goal, which needs the bench. Both are expected: the
[frozen] section of signoff/top_eco.toml now lists them under except, with
their reason. The record run then ran every check with ``--record``:

``signoff run signoff/top_eco.toml ... --record`` (eight threads, 46
minutes) gave ``SIGNOFF PASS top-eco: 30 passed; not applicable: antenna,
rebuilt, faults, record`` and wrote the configuration's 19 figures to
runs/signoff.csv under top-eco. The frozen check's figures, against release
1.0's final DEF:

=================  =====
figure             value
=================  =====
cells_added        175
cells_removed      16
cells_resized      0
cells_moved        0
nets_rerouted      476
=================  =====

The check counts 476 rerouted nets against the 136 whose wires the patch
took off, because the detailed router also moved neighbours' wires to make
room. The ports, pins, pin order, outline, placement (but for the 16
listed gates) and clock tree (but for the new register) are unchanged.

=========================================  ================  ================
figure (sign-off)                          top, release 1.0  top, release 1.1
=========================================  ================  ================
setup at SS / hold at FF                   +42.2 / +7.05 ps  +42.2 / +7.05 ps
cell area                                  9,572.9 um2       9,584.6 um2
wire length                                802,738 um        804,503 um
timed endpoints                            68,524            68,528
synthesized cells                          36,496            37,939
power (estimate)                           548.7 mW          548.7 mW
VDD drop (estimate)                        1.36%             1.36%
mutants, all / control                     90.0% / 85.0%     86.7% / 85.0%
coverage, line / branch                    99.17% / 98.34%   99.17% / 98.35%
=========================================  ================  ================

The synthesized cell count is the changed RTL's whole new synthesis, which
sign-off's equiv check compares with the final netlist; the layout holds
the released netlist with the changed cones.

The project's own checks on the ECO's top passed: unknown outputs, scan
shift through all 18 chains (the hclk chain one flop longer), flat timing on
the flow's and on sign-off's extraction, the cell shares, the clock figures
and the routed gate, and the final netlist proved equal to the changed RTL.

Mutants
-------

The top's draw now holds mutant 3, ``u_tile0.u_sched.eval_bank[0]`` stuck
at 0 (cmac_sched.sv), which survived. eval_bank is read in one place only:
beam_done_bank takes it in the cycle where eval_beam_end is 1, and it is
used only as the bank of the beam's largest-load write. Both come from the
same result word, and the only operation that sets beam_end, the last of a
beam in EVAL, sets mem_bank to 0 or 2 in the same branch, because the beam
loads sit in G banks 0 and 2. So bit 0 is 0 in every cycle where it is
read, and no output can change. A copy of the RTL with the mutant in all
eight tiles, and an assertion that the bit is 0 at every beam end, passed
all eleven bench runs with the workload's CYCLES unchanged. This rests on
reasoning and simulation, not a proof.

Fail-once evidence of the new bench cases: run irq_errors failed on the
release 1.0 RTL (first message ``ID reads 525a0110, expected 525a0210``)
and on four hand-made mutants of ahb_regs (irq on bit 2 instead of bit 3,
bit 3 not read back, irq on the registered bit 3, irq without
config_refused). A fifth, a W1C that wins over a set in the same cycle,
passes the top bench, because a STATUS write can share a cycle only with a
start reply through the crossing, which the top bench cannot time. The
bus-side unit bench catches it on all eight seeds (``start_ignored lost to
a W1C in the cycle of the drop``), and its script passed 16 of 16 runs on
the changed sources, plain and skewed.

Not run: the fail-once evidence used hand-made copies in a scratch folder,
which are not committed; the skew build was not run on the mutant copies.
