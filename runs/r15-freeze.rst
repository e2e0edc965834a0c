r15: RTL freeze, the frozen outlines and the tile's whole sign-off
===================================================================

This run rebuilds both levels from synthesis after the last RTL changes and
the outlines that RTL freeze fixes. The RTL is that of commit 9ab38f8 and
the flow that of commit 12006db, built in ``build/`` with eight threads::

  make THREADS=8 eco-tile gds-tile handoff
  make THREADS=8 CLOCK_TILE_VIEWS=build/tile/handoff eco-top gds-top
  signoff run signoff/tile.toml --out build/signoff/s1_tile_full -j 4

Every path through an SRAM rests on its typical-only timing view, so those
slacks, and the power and drop figures, are estimates.

RTL changes
-----------

Two changes came from reports, and neither changes what the netlist does.

The scheduler held its job and column words as unpacked arrays, each word
written under a clock gate of its own. The sign-off command's reader of the
RTL kept them as memories with several write clocks, so its ``rtl`` check
stopped and its mutant prover tried no survivor::

  read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

They are now packed arrays of per-word registers. With that, ``rtl`` proves
or simulates every register, and the prover settled four of the tile's
survivors as equivalent, so the control mutants pass (15 of 20 caught and 3
proved equivalent, against 13 of 20 before).

The simulation-only checks in fp_recip, tile_mem, rzfp_tile and
write_buffer fired from random start states before the reset reached them,
which failed all 20 gate-level runs of each level::

  %Error: fp_recip.sv:36: Assertion failed in rzfp_tb.dut.u_pivot.u_recip

Each check now starts after eight cycles of reset, and all 20 gate-level
runs of the tile pass.

Outlines
--------

The routed tile of r13 held 10,094 um2 of cells, taps and memories, 60.7% of
its 144.92 x 114.75 um core. RTL freeze keeps the width and takes the core
to 416 rows, 144.92 x 112.32 um, for 62.0%. The tile is 146 x 113.6 um and
the die 624 x 293.2 um (0.183 mm2), with the spine from y = 118.6 to
174.6 um and the keep-out centred at (156, 146.6). Routed, the tile fills
62.15% of its core.

The first top route on the new outline ended with 224 violations, all on M6
and M5 within 0.1 um of the north tiles' south edge at y = 174.6 um::

  [WARNING DRT-9910] 224 violations are left after 4 rounds; this layout does not close.

The M6 supply pairs keep a 5.4 um pitch from the core's corner, and with the
spine 2.4 um lower one pair now lay over those tiles' pins. The offset is now
derived from the spine's lower edge, which restores the places of r13 at
both edges, and the top routed clean.

Scan outputs
------------

The chains end on registers without reset, so scan_out was unknown after
reset in the functional mode (r11). Each scan output is now the last flop's
output ANDed with scan_en. At half a cycle in and half out the path from
scan_en to scan_out has no time at the functional clock, and the first tile
placement read -89.8 ps on it. The flow sets a false path there, since
sign-off holds scan_en at 0 in the functional mode and at 1 in the shift
mode. The four-state check now reads no unknown cycle on scan_out at either
level.

Flow figures
------------

=====================  ===================  ===================  ===================
tile                   placement            after repair         routed
=====================  ===================  ===================  ===================
setup WNS / TNS (ps)   +40.9 / 0            +7.5 / 0             +22.0 / 0
hold WNS (ps)          -16.7 (ideal clock)  +7.4                 +7.3
cells, hold buffers    35,973               39,057, 4.2%         39,057, 4.2%
utilization            60.1%                62.1%                62.1%
=====================  ===================  ===================  ===================

The tile's router closed with no violation, and its ECO stage found nothing
to repair.

Tile sign-off
-------------

The tile's whole run (``build/signoff/s1_tile_full``) passed 26 checks. The
two others were ``mutants``, which failed only on a pending row that nothing
fails under any more (since removed), and ``record``, open until the first
recorded run::

  SIGNOFF FAIL tile (not signed off): 26 passed; failed: mutants; open: record

With the stale rows removed, the overflow case added to the bench and the
remaining simulation checks armed (commit 6a6b474), the recorded whole run
(``signoff run signoff/tile.toml --record --out build/signoff/s3_tile_full
-j 4``, 40 minutes) passed on the same layout::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The table gives the figures of that run.

=======================================  ===========================
figure (sign-off)                        tile
=======================================  ===========================
setup slack, func, SS / FF               +27.8 / +184.5 ps
hold slack, func, SS / FF                +15.9 / +7.9 ps
setup slack, shift, SS                   +9.12 ns
router violations, DRC markers           0, 0
placed cells, cell area, utilization     39,057, 5,765.0 um2, 62.1%
clock latency, skew                      216 ps, 21.2 ps
power (workload, TT)                     67.0 mW
static drop, VDD                         0.42% (limit 1%)
coverage, lines / branches               99.0% / 98.0%
mutants, all / control                   93.3% / 75.0%
gate-level runs                          20 of 20
=======================================  ===========================

Not run here
------------

The top's whole sign-off run, which r16 records after the rework of its
power grid (r14).
