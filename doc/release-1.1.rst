Coreopsis-RZFP release 1.1
==========================

Release 1.1 adds an interrupt for a start that is ignored or refused. In
release 1.0 irq followed STATUS.done alone, so software that wrote a start
and waited for the interrupt waited for ever when the start was ignored or
refused, and had to poll STATUS after every start. CTRL bit 3 now enables
irq on STATUS.start_ignored and STATUS.config_refused, and ID reads version
2 (0x525A0210 at two lanes). With bit 3 at 0, irq and every register but ID
behave exactly as in release 1.0. The interface description, section
Registers, gives the rule and the order of events at one address, and the
specification's section on the start and status crossing and the review
table (case E1) give the change. The reference model holds no registers, so
it is unchanged.

The change was made as a signed-off block changes: as a scripted ECO on
release 1.0's routed top, with the rest of the layout held to it by the
sign-off command's [frozen] check. The tile is release 1.0's, byte for byte.

Build and sign-off
------------------

A clean checkout of commit 054de68 was rebuilt with an empty build folder
by one command line (runs/r24-release-1.1.rst)::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release; make release THREADS=8; make release-check-fails THREADS=8

Both levels passed the sign-off command's whole run with the release bars,
the ECO's [frozen], equiv and rtl checks included, and signoff/pending is
empty::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks, the flat timing on sign-off's extraction, the
clock figures, the routed gate and the equivalence of both final netlists
with their RTL passed, the package was gathered and read back, and the
read-back failed as it must on three damaged copies. The command line took
104.5 minutes. Release 1.1 is named by its commit, 054de68, and the commits
after it change documents and run records, draw the routed picture again,
and add a make target for that picture and a script that reads the worst
paths from sign-off's reports, none of which changes what a release step
runs.

The ECO's steps, all in ``make signoff``:

1. make builds release 1.0's tile and top from ``rtl/`` and the released
   scripts, and ``make eco-start-check`` compares both GDS files with the
   sha256 sums of release 1.0 (``eco/start.sha256``).
2. ``eco/*.patch`` is applied to a copy of the sources in
   ``build/eco_src``, and the changed top is synthesized with the released
   script and views.
3. The equivalence checker compares the two synthesized tops cone by cone
   and names the registers whose next state changed: ``u_ahb.irq`` and
   ``u_ahb.hrdata[3]``, ``[8]`` and ``[9]``, and the new
   ``u_ahb.irq_error_enable``.
4. ``flow/top/eco_patch.tcl`` brings those cones into the released routed
   top, removes the gates that no longer drive anything, places the new
   cells without moving others and routes the touched nets.
5. ``flow/top/eco_final.tcl`` runs the timing and hold round on sign-off's
   extraction of the patched top, then fill and the final database, from
   which the GDS and the views are written.

=================  =====  ==============================================
figure             value  what
=================  =====  ==============================================
cells_added        175    the new cones (174 gates) and CTRL bit 3
cells_removed      16     gates of the old cones that nothing else read
cells_resized      0
cells_moved        0
nets_rerouted      476    the touched nets and their neighbours' wires
=================  =====  ==============================================

Package
-------

The package has the same files as release 1.0's but for the constraints.
Each level's SDC now comes as one file for each mode and corner
(``DESIGN_MODE_CORNER.sdc``), with the clock arrival that the sign-off
command's helper gives on the final layout written in as a reference pin,
so a chip flow reads it without the helper. ``sdc_check.rpt`` gives, for
each level, mode and corner, the worst setup and hold slack of all paths and
of the port paths with the project's SDC and with the standalone one. The
read-back fails a package whose SDC still sources the helper.

=====================  ================================================================
file                   sha256
=====================  ================================================================
tile/rzfp_tile.gds     38927567208ca79becd74cd61172949e7b76335882939f3d9e796f241cd62495
top/rzfp_top.gds       060c4e64a02a571c7c97263634201c60ee58f52a2245d76f18f827d1baa1ea3e
=====================  ================================================================

The tile's GDS is release 1.0's. The timing figures of both levels are
release 1.0's (setup +27.8 and +42.2 ps at SS, hold +7.85 and +7.05 ps at
FF at the tile and the top), and so are the clock figures, the drop and the
power. Every figure against the run is in runs/r24-release-1.1.rst.

Weaknesses that stand
---------------------

- The SRAMs have typical-only timing views, so the SRAM paths, the power
  and both rails' drop are estimates, as at release 1.0.
- Hold margins are thin by design (+7.85 ps at the tile, +7.05 ps at the
  top at FF). The ECO's timing round left them as they were.
- The ECO copies each changed cone whole from the new synthesis, so logic
  that the routed top already holds, such as the address decode, stands
  twice (about 160 cells).
- The new register went into the hclk scan chain behind
  ``u_ahb.irq_enable``, so that chain is one flop longer. The scan shift
  check passes on it.
- Mutants of the top: 26 of 30 and 17 of 20 are caught (86.7% and 85.0%,
  against 85% and 70%). Survivor 3 (``cmac_sched.sv:1294``,
  ``u_tile0.u_sched.eval_bank[0]`` stuck at 0) is new to the top's draw and
  judged unreachable: bit 0 of the bank is 0 in every cycle where it is
  read (runs/r23-eco.rst). The other survivors are those of release 1.0.
- The top bench cannot put a W1C of start_ignored in the same cycle as a
  start reply through the crossing, so a mutant in which the W1C wins
  passes the top bench. The bus-side unit bench catches it.
- In the package's shift-mode SDC the reference register is picked with
  the kit's Liberty, which times the clock gates a little differently from
  the sign-off command's own copies, so it may be another register than
  sign-off's. Both SDCs give the same slack in the check.
- The plan's cycle rules hold for two lanes only, as at release 1.0.

What was not run
----------------

- No gate-level simulation with back-annotated delays (SDF).
- No device-level LVS was run. The ASAP7 kit as installed on the build
  machine contains no LVS deck. Its install notes list LVS rules for a
  commercial tool, which are not installed, and neither the kit nor the
  flow's platform has a Netgen or KLayout LVS setup. The sign-off command's
  LVS check instead holds the GDS to the database's cells, wires and vias,
  traces the metal and vias to every cell pin and port, supplies included,
  for opens, shorts and port labels, and checks that each n-well reaches a
  tap. No device is extracted, the SRAMs are taken as their LEF pins, and
  the tile is traced to its pins at the top.
- No drop analysis with the SRAMs' own power views, which the kit lacks.
- The sign-off command's DRC deck ran on a sample of each level's windows.
- The top's RTL check is not a full proof: 43 of its 49,917 compare points
  rest on 20,000 random cycles.
- The release package was not read by a chip-level flow, and the
  standalone SDC was read by OpenROAD only.
- The hand-made mutants behind the new bench cases' fail-once evidence were
  simulated in a scratch folder and are not kept.
