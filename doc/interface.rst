Coreopsis-RZFP interface
========================

The unit has three interfaces: a channel port that takes channel matrices, a
precoder port that returns precoders, and an AHB-Lite slave for control. The
channel and precoder ports run on the core clock ``clk`` (909 ps). The AHB
slave runs on ``hclk`` (2.5 ns), which is asynchronous to ``clk``.

Ports
-----

=================  =====  =====  ============================================
port               dir    clock  use
=================  =====  =====  ============================================
clk                in            core clock
rst_n              in            core reset, active low
ch_valid           in     clk    channel beat valid
ch_data[127:0]     in     clk    channel beat, two words
ch_ready           out    clk    channel beat accepted
pc_valid           out    clk    precoder beat valid
pc_data[127:0]     out    clk    precoder beat, two words
pc_ready           in     clk    precoder beat accepted
hclk               in            AHB clock
hresetn            in            AHB reset, active low
hsel               in     hclk   AHB select
haddr[31:0]        in     hclk   address
htrans[1:0]        in     hclk   transfer type
hwrite             in     hclk   write
hsize[2:0]         in     hclk   transfer size (ignored, every access is a word)
hburst[2:0]        in     hclk   burst type (ignored)
hprot[3:0]         in     hclk   protection (ignored)
hwdata[31:0]       in     hclk   write data
hready             in     hclk   bus ready
hreadyout          out    hclk   always 1 (no wait states)
hrdata[31:0]       out    hclk   read data
hresp              out    hclk   always 0 (OKAY)
irq                out    hclk   interrupt, level
scan_en            in            scan shift enable
test_mode          in            test mode
scan_in[17:0]      in            scan chain inputs
scan_out[17:0]     out           scan chain outputs
=================  =====  =====  ============================================

Every input drives a register first, and every output comes from a register.

Channel and precoder ports
--------------------------

Both ports transfer a beat on a rising edge of ``clk`` where valid and ready
are both 1. A beat carries two words. A word is one complex FP32 value with
the real part in bits 63:32 and the imaginary part in bits 31:0. Beam 2m goes
in bits 63:0 of a beat and beam 2m+1 in bits 127:64.

A channel matrix H (K beams by N feeds) is sent feed by feed. Feed n takes
ceil(K/2) beats, and when K is odd the upper word of the feed's last beat is
ignored. A matrix is thus N ceil(K/2) beats long, 1,024 beats at 32 x 64. The
port has no frame marker, so the loader counts beats with the SIZE of the
start that armed it. A source may withdraw ch_valid or change ch_data on any
edge on which no beat transfers.

The precoder leaves in the same packing: feed n = 0 to N-1, each as
ceil(K/2) beats of W(n,k), with the upper word 0 when K is odd at the feed's
last beat. pc_valid stays 1 and pc_data stays unchanged while pc_ready is 0.
There is no limit to a pc_ready stall. The unit then holds the update in its
output phase, and the next update waits for it.

ch_ready is 1 only while the loader is armed. It goes to 0 after the last
beat of a matrix and stays 0 until every tile has copied that matrix out of
its staging banks, which happens when the current update's output has ended.
A source must therefore expect ch_ready low for up to one update plus any
precoder-port stall.

Starting updates
----------------

Software writes SIZE, ALPHA, P_BEAM and P_FEED and then sets CTRL.start. The
start arms the loader with that configuration, the loader takes one matrix,
and the update runs on it once the previous update has finished its output.
The loader re-arms itself with the same configuration at the end of each
copy while CTRL.continuous is 1, whichever start armed it, so matrices and
updates follow each other without further writes. Clearing CTRL.continuous
stops the re-arming, and the matrix already armed still completes.

A start is refused, and STATUS.config_refused is set, unless ALPHA, P_BEAM and
P_FEED are positive normal FP32 numbers and K and N are from 1 to 64.
A start is ignored, and STATUS.start_ignored is set, when:

* the loader is armed or holds a whole matrix that no update has copied yet;
* an earlier start is still crossing to the core;
* the bus side sees the core in reset, or the core reset while the start was
  crossing (the start is then dropped, never run later).

A start with an invalid configuration is refused, whatever the state of the
loader, the crossing or the core reset.

A start that is accepted always runs exactly once. The bus side copies SIZE,
ALPHA, P_BEAM and P_FEED into shadow registers at the start write, so writes
to those registers after the start, even in the next bus cycle, do not reach
that update. A running update never sees a configuration write.

Software cannot see whether the loader has re-armed, since STATUS.busy is 1
either way. The copy of an update starts 14 clk cycles after the last
precoder beat of the update before, or 21 after the last channel beat of its
own matrix if that is later, and takes COPY = 10 + ceil(K/2) ceil(N/8) clk
cycles. To end a continuous run after matrix M, clear CTRL.continuous while
update M-1 runs, after its copy has ended. If that copy starts 14 clk cycles
after the last beat of update M-2, a write 14 + COPY clk cycles after
reading STATUS.done of update M-2 is late enough. Cleared after update M-1
has ended, CTRL.continuous can come too late. A loader that has re-armed
waits for one more matrix, whose precoder then leaves on the port, or for
rst_n.

A CTRL write that sets start and clears continuous can reach the core about
when a copy ends, and the two are taken in either order. If the start comes
first, the loader is still full, so the start is ignored (start_ignored) and
the copy then leaves the loader empty. If the copy comes first, a loader
that has re-armed with the old configuration ignores the start, and an empty
one takes it.

Starts, results and the core's state cross between hclk and clk through
two-stage synchronizers. The table gives the largest delay of each
crossing. Where the change is in a register, the delay runs to the first
read that returns it. The figures count the register and synchronizer
stages of the design, with each synchronizer taking a change at the second
or third edge of its own clock. In the layout every path into a
synchronizer may add up to one clk period, the bound that the constraints
set on it, once for each crossing that the table counts.

===================================  ===============================  =========  ===============
from                                 until                            crossings  at most
===================================  ===============================  =========  ===============
the edge that takes the last         STATUS.done, CYCLES, PASSES,     1          4 clk + 4 hclk
precoder beat                        the flags and irq
the end of a start write's data      ch_ready rises, the loader       1          6 clk
phase                                having been empty
the end of a start write's data      STATUS.start_ignored, for a      2          6 clk + 4 hclk
phase                                start that the core turns away
rst_n asserted                       STATUS.start_ignored, for a      2          5 clk + 4 hclk
                                     start that was still crossing
the end of a start write's data      the bus side takes the next      4          10 clk + 8 hclk
phase, for a start that reaches      start
the core
a clk edge on which the core         STATUS.busy                      1          1 clk + 4 hclk
becomes busy or idle (a start arms
the loader, an update ends with the
loader empty)
rst_n asserted                       STATUS.core_reset is 1           1          4 hclk
rst_n asserted                       STATUS.busy is 0                 2          5 clk + 5 hclk
rst_n released                       STATUS.core_reset is 0           4          9 clk + 8 hclk
===================================  ===============================  =========  ===============

The last row assumes that rst_n was low for at least 4 clk + 4 hclk, and a
shorter pulse adds the difference. The delay is long because each side
echoes the other's reset through the synchronizers before starts are taken
again.

STATUS.busy rises at the end of the data phase of a start write that is
neither refused nor ignored at once, so the read right behind the write
still returns the old value, and it stays 1 until the core has finished
with that start. STATUS.done and the fall of STATUS.busy at the end of an
update cross separately and can be seen one hclk cycle apart, in either
order. While STATUS.core_reset is 1, STATUS.busy reads 0 once the assertion
of rst_n has crossed (see the table), since no start is taken until the bus
side sees the core out of reset.

Registers
---------

Offsets are from the unit's base address. Every register is 32 bits wide and
every access is taken as a word access. The unit decodes haddr[11:2], so the
map repeats every 4 KiB and the unit takes a 4 KiB region, whose base must
be a multiple of 4 KiB. Offsets 0x24 to 0xFFC read 0 and ignore writes.

======  =======  ======  ==========  ===========================================
offset  name     access  reset       contents
======  =======  ======  ==========  ===========================================
0x00    ID       RO      0x525A0210  bits 31:16 0x525A, 15:8 version 2, 7:0
                                     total lanes (8 x LANES)
0x04    CTRL     RW      0           bit 0 start (write 1, reads 0), bit 1
                                     continuous, bit 2 irq enable, bit 3
                                     start-error irq enable
0x08    STATUS   mixed   0           see below
0x0C    SIZE     RW      0x00400020  bits 6:0 K, bits 22:16 N
0x10    ALPHA    RW      0           FP32
0x14    P_BEAM   RW      0           FP32
0x18    P_FEED   RW      0           FP32
0x1C    CYCLES   RO      0           clk cycles of the last update, from the
                                     edge that issues its copy to the edge
                                     that takes its last precoder beat
0x20    PASSES   RO      0           bits 2:0, normalization passes of the last
                                     update
======  =======  ======  ==========  ===========================================

Bits not listed read 0 and ignore writes.

STATUS:

===  =================  ======  ==============================================
bit  name               access  meaning
===  =================  ======  ==============================================
0    busy               RO      an update runs or the loader is armed or full
1    done               W1C     an update completed
2    start_ignored      W1C     a start was ignored
3    config_refused     W1C     a start was refused
4    pivot_error        W1C     a pivot was not positive normal
5    idle_beam          W1C     a beam had no power and was set to zero
6    input_not_finite   W1C     a channel value was Inf or NaN
7    norm_capped        W1C     normalization reached the uniform cap
8    core_reset         RO      the bus side sees the core in reset
===  =================  ======  ==============================================

Bits 4 to 7 are set, together with done, CYCLES and PASSES, when an update
completes; they accumulate until cleared.

irq is a level. It is 1 while STATUS.done and CTRL bit 2 are both 1, or while
STATUS.start_ignored or STATUS.config_refused is 1 and CTRL bit 3 is 1:

    irq = (done and CTRL[2]) or ((start_ignored or config_refused) and CTRL[3])

irq is registered from the same next state as STATUS and CTRL, so it changes
at the same hclk edge as the bit that moves it: the edge that ends the data
phase of a write, a W1C clear or a start decision, or the edge at which a
completion or a start reply from the core sets its flag. It is 0 during a
bus reset. With CTRL bit 3 at 0,
every register but ID behaves as in version 1 of the interface (release 1.0),
whose ID read 0x525A0110 and whose CTRL bit 3 read 0 and ignored writes.
Software that waits for the interrupt after a start should set both enables,
so that a start that is ignored or refused raises irq as well. It then reads
STATUS to tell the cases apart and clears the flag that it has handled.

A write takes effect at the end of its data phase, so a read in the next
transfer returns the new value. A read returns each register as it stands
after the edge that ends its address phase, writes and flags of that edge
included. STATUS.busy and STATUS.core_reset are returned as they stand
before that edge. A W1C write and a completion that set the same bit in the
same cycle leave the bit set. The same holds for
start_ignored and config_refused: a flag set in the cycle of a W1C write of
that flag stays set, and irq stays 1 if CTRL bit 3 is 1. A refused start, and
a start ignored because an earlier one is still crossing or the core is in
reset, are decided in the data phase of their own CTRL write, so they never
meet a STATUS write. A start that the core turns away (loader armed or full)
or that a core reset drops while crossing is reported back through the
crossing some cycles after its write, and that report can fall in the data
phase of a STATUS write. A W1C write followed at once by a refused start
leaves config_refused 0 for one cycle and then 1, and irq follows it. A CTRL write that sets start together with bit 3 uses the new
bit 3 for the irq of that start's own decision, since both take effect at the
end of the same data phase.

Resets
------

rst_n resets the core. Its assertion and release are both synchronized to
``clk``, and ch_ready and pc_valid are cleared one cycle before the logic
behind them enters reset, so neither port completes a transfer once the
reset has reached the unit, and nothing at the ports changes between clock
edges. The update in progress, the armed loader and any partial matrix are
discarded. A core reset during the output ends the precoder where it
stands, and the sink must drop that partial precoder, as software tells it,
since the port has no frame marker. After the release ch_ready and pc_valid
stay 0 until a new start.
A source must restart at the first beat of a matrix after a core reset, and
software should write the start once the source has restarted. The bus side
keeps its registers, shows STATUS.core_reset and accepts accesses throughout.

hresetn resets the bus side. It may be asserted at any time, and it must be
released on a rising edge of hclk, as AHB-Lite requires. The assertion is
first taken into hclk by a register, so the bus side takes its reset values
on the second rising edge of hclk after hresetn falls, or on the third when
the fall comes too close to the first, and works normally until then. A
start whose data phase ends before that edge is handled as usual, with its
whole configuration, and no start is launched from that edge on. hresetn must
stay low over at least three rising edges of hclk, and once released it must
stay high over one rising edge before it falls again. Every register returns
to its reset value except the shadow registers, which only an accepted start
loads. While the bus side is in reset, hreadyout stays 1 and no transfer is
taken. The core finishes the current update with the configuration it
captured at its start. The reset clears CTRL.continuous, which reaches the
core as a synchronized level, so a continuous run ends after the matrix
already armed. A completion while the bus side is in reset is not recorded.
The first transfer after hresetn is released is taken normally.

Either reset returns its half of the start handshake to idle, and each half
sees the other's reset through a synchronizer, so a reset on one side never
creates a start on the other side.

test_mode holds both reset synchronizers released and drives the clock gates'
test enable from scan_en.
