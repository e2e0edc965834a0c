Coreopsis-RZFP release 1.0
==========================

Release 1.0 is the regularized zero-forcing precoder unit signed off at both
levels, the eight-placement tile and the top, and handed to chip integration
as one package. It was rebuilt from a clean checkout of commit 4a64543 with
an empty build folder by one command line, and the package was gathered from
that build (runs/r22-release.rst)::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release; make release; make release-check-fails

Both levels passed the sign-off command's whole run with the release bars,
and signoff/pending is empty::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The command line took 89.5 minutes. Release 1.0 is named by its commit,
4a64543, and the repository holds no tag for it. The commits after it up to
release 1.1's work change documents, run records and one comment in
flow/route.mk, none of which changes what a step runs. The RTL is that of commit
6a6b474 (frozen). The integration notes
(doc/integration.rst) say what each view is for and what the chip keeps.

Package
-------

``make release`` writes ``build/release/``. Nothing in it is committed, since
one rebuild of commit 4a64543 gives it again. A second build of both
layouts from an empty build folder gave the same GDS byte for byte, at
eight threads (sha256 below).

==========================  ===========================================================
file (each level)           contents
==========================  ===========================================================
DESIGN.gds                  final layout; the top's holds the tile's, SRAMs as empty cells
DESIGN.lef                  abstract of the final layout
DESIGN_SS/TT/FF.lib         timing views, one corner a session
DESIGN.v                    final netlist
DESIGN_SS/TT/FF.spef        sign-off's extraction of the final layout
DESIGN_func/shift.sdc       constraints of both modes
budgets.rst                 every port's budget, written from the SDC
signoff_report.json         the level's whole run with the release bars
==========================  ===========================================================

==========================  ===========================================================
file (top only)             contents
==========================  ===========================================================
clock/                      the H-tree script and its hook, the command that rebuilds
                            the tree, and the final tap figures at SS, TT and FF
flat_timing_summary.rpt     both levels timed flat on sign-off's extraction
bumps.csv                   the 186 supply bumps
bump_feed_points.toml       the drop analysis' feed points under them
==========================  ===========================================================

MANIFEST.sha256 lists every file with its sha256 and the commit, and
``scripts/check_release.py`` reads the package back. It passed on the
release package, and failed as it must on a copy with a pin cut from the
tile's abstract and on one with a byte added to the top's GDS.

=====================  ================================================================
file                   sha256
=====================  ================================================================
tile/rzfp_tile.gds     38927567208ca79becd74cd61172949e7b76335882939f3d9e796f241cd62495
top/rzfp_top.gds       9a933e881ed0b20d56b4df54a57fc41ba0fecc73028d4eac0adceef5c8cbd16e
=====================  ================================================================

Weaknesses that stand
---------------------

- The SRAMs have typical-only timing views. Their paths are timed on them
  with twice the OCV derate, and the tiles' power, the top's power and both
  rails' drop rest on them, so those figures are estimates. The drop
  analysis also loads each tile at one point of each supply pin.
- Hold margins are thin by design. The tile's hold repair keeps a 5 ps
  margin and the top's ECO pads every end to 7 ps at FF, and sign-off reads
  +7.85 ps at the tile and +7.05 ps at the top. Flat timing of both levels
  reads +7.1 ps at FF on sign-off's extraction.
- Mutants that survive (all judged from the RTL, none proved unreachable,
  since the command's prover stops at the memory cells):

  =====  ====  ===============================  ============================================
  level  no.   place                            why no test catches it
  =====  ====  ===============================  ============================================
  top    7     fp_compare.sv:42                 the beam comparator never sees a NaN
  top    21    fp_sqrt.sv:99                    the root's operand is never an infinity
  top    24    sram_256x64.sv:11                the extra write hits the address being
                                                read, and the load rewrites it first
  top    92    fp_compare.sv:18                 P_FEED is a positive normal number
  top    100   write_buffer.sv:62               undecided: the mutant as read from its
                                                description is caught by every run
  top    104   norm_unit.sv:137                 size_k is stable through an update
  tile   11    clock_gate.sv:9                  the early write is read at least 6 cycles
                                                later
  tile   28    fp_compare.sv:18                 the result is already 0 for +Inf
  tile   91    ring_node.sv:301                 the word written in reset is rewritten
                                                before any read
  tile   100   cmac_sched.sv:1254               invisible at the ports; only the tile's
                                                simulation assertion sees it
  tile   104   tile_seq.sv:189                  the extra pulse resets only idle state
  tile   109   cmac_sched.sv:242                job_is_lead is read only under job_valid
  tile   112   ring_node.sv:381                 a diagonal's imaginary part is never read
  =====  ====  ===============================  ============================================

- The plan's cycle rules hold for two lanes only, and one beat time in them
  was fitted on 208 matrix shapes rather than traced through the tile's RTL.
- The SDC files source the sign-off command's clock-arrival helper, which a
  chip flow must replace (doc/integration.rst, section Views).

What was not run
----------------

- No gate-level simulation with back-annotated delays (SDF) was run. The
  sign-off command's gatesim check runs the bench on the synthesized and
  the final netlists.
- No device-level LVS was run. The ASAP7 kit as installed on the build
  machine contains no LVS deck. Its install notes list LVS rules for a
  commercial tool, which are not installed, and neither the kit nor the
  flow's platform has a Netgen or KLayout LVS setup. The sign-off command's
  LVS check instead holds the GDS to the database's cells, wires and vias,
  traces the metal and vias to every cell pin and port, supplies included,
  for opens, shorts and port labels, and checks that each n-well reaches a
  tap. No device is extracted, and the tile is traced to its pins, not
  inside, at the top.
- No drop analysis with the SRAMs' own power views, which the kit lacks.
- The sign-off command's DRC deck ran on a sample of each level's windows
  (36 of 180 at the tile, 378 of 1890 at the top).
- The top's RTL check is not a full proof. 43 of its 49,914 compare points
  (bits of u_norm.u_lane.s1_product among them) rest on 20,000 random
  cycles.
- The clock-domain crossings were checked for structure only. Gray coding,
  pulse widths and the data's stability are left to the testbench.
- The release package was not read by a chip-level flow. Its read-back
  checks pins, ports and checksums only.
