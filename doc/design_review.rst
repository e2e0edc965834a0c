Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each fault they could show with a failing
case is listed below with its fix and the test or run that covers it. A
second reading of the plan added six more cases (S1 to S6), and a reading
of the interface after release 1.0 added E1, the first change made as an
ECO on the released layout. A row is
closed when its covering tests or runs have landed and pass, and partly
closed when a later run (routing, sign-off) still has to cover it.

=====  =============================================  ========  ==============================================  ===============================  ======
case   failing case                                   severity  fix                                             covered by                       status
=====  =============================================  ========  ==============================================  ===============================  ======
R1     A ring pace from N and LANES alone lets tile   blocks    The owner spaces each word by the busiest       bench runs workload,             closed
       1 fall nine words behind in column 0 at                  tile's work for that word, and a tile           full_64x64 and tall_64x8 with
       32 x 64 (24 cycles of work a word against 16)            assertion flags a word that arrives early.      the overrun assertion live
R2     A reset on one side alone starts an update               Four-phase start handshake returned to idle     bench runs reset_core and        closed
       nobody asked for, and a start followed by an   blocks    by either reset, shadow registers frozen        reset_bus, config; bus-side
       ALPHA write lets the core capture changing               from the start write, and a start while         unit bench; sign-off crossings
       bits                                                     pending or armed is ignored with a flag.
R3     ch_ready and pc_valid complete a transfer on   blocks    Both port registers are cleared one cycle       bench run reset_core             closed
       the edge after reset asserts                             before the logic behind them enters reset
                                                                (see S2).
R4     The next matrix overwrites the staged one at   blocks    A copy step opens every update, and ch_ready    bench runs workload and stall    closed
       full port rate                                           stays 0 from a matrix's last beat until every
                                                                tile has copied it.
R5     ALPHA = 0 with equal beam rows gives d = 0,    target    Starts with a non-positive-normal ALPHA,        bench runs config and errors     closed
       and a zero beam gives s2 = Inf, so W turns to            P_BEAM or P_FEED or an out-of-range size are
       NaN and the feed limit is never applied                  refused. A bad pivot becomes alpha, an idle
                                                                beam gets s2 = 0, a NaN feed power counts as
                                                                over, and non-finite inputs are flagged.
R6     Scaling only the largest beam of an            degrades  Every beam with at least a quarter of the       model report of pass counts;     closed
       overloaded feed leaves it 4.7% over after                largest share of an overloaded feed is          bench run passes
       four passes                                              scaled.
R7     ID holding LANES makes the throughput goal     target    ID holds the total lane count, 8 x LANES.       sign-off goal                    closed
       eight times too loose                                                                                    update_lane_cycles
R8     Starting each Gram entry from the received     degrades  Each tile finishes its own partial and adds     tile cluster bench phase         closed
       sum serializes 16 FMAs a hop                             the incoming sum last, in a separate adder.     counts; workload run
R9     Only the FMA scales with LANES, so one lane    target    Each lane carries its operand and               trial synthesis cell count by    see note
       gives 246,000 cells, not 210,000                         accumulator slice.                              unit at LANES = 1 and 2
R10    330 ps to the tap plus 280 ps in the tile      target    Latest tap at most 320 ps and tile pin to       clock figures script after the   closed
       passes 650 ps with the 5% derate                         flop 210 to 270 ps, giving 620 ps.              tree and after routing
R11    The pivot hop from column 0 detours around     minor     None needed, about 290 um fits a cycle with     placed and routed timing of      closed
       the keep-out (290 um, not 234 um)                        repeaters.                                      the pivot path
S1     A matrix loading during an update has no       blocks    Each start arms the loader with its own SIZE,   bench runs small and config      closed
       SIZE of its own, so a size change misplaces              and ch_ready is 0 until a start has armed it.
       words without a flag
S2     Gating ch_ready and pc_valid by the            blocks    Both edges of rst_n are synchronized, and the   bench run reset_core; port       closed
       asynchronous reset changes them inside the               port registers are cleared one cycle before     timing in sign-off
       neighbours' setup window                                 the logic behind them enters reset.
S3     After a core reset in mid-matrix every later   blocks    A core reset discards the partial matrix, the   bench run reset_core             closed
       matrix is misaligned                                     source restarts at its first beat, and
                                                                ch_ready stays 0 until a new start.
S4     At small N back-substitution words arrive      blocks    Word spacing is at least one dependent          bench runs tall_64x8 and small;  closed
       faster than one accumulation takes                       accumulation step through the lane, and         tile cluster bench
                                                                ceil(N/8) counts the feeds.
S5     A bus reset clears the shadow registers while  blocks    hresetn does not reset the shadows, which       bus-side unit bench; bench run   closed
       the core captures them                                   load only on an accepted start.                 reset_bus
S6     A start that meets a core reset disappears     degrades  Such a start is dropped and sets                bus-side unit bench; bench run   closed
       without a status                                         start_ignored.                                  reset_core
E1     Software writes a start and waits for irq,     degrades  Release 1.1: CTRL bit 3 enables irq on          bench run irq_errors;            closed
       but the start is refused or ignored, so                  STATUS.start_ignored or config_refused. ID      bus-side unit bench; ECO
       STATUS.done never sets and irq never rises               version 2.                                      sign-off (r23, r24)
=====  =============================================  ========  ==============================================  ===============================  ======

Notes on the status:

* R2 and S2: the bench runs and the bus-side unit bench pass, and sign-off's
  crossing check passes on the routed top with the entries of
  signoff/top.toml (run r16), as does its port timing.
* R7: the workload run reads 16 lanes from ID, so update_cycles x lanes is
  34,894 x 16 = 558,304 against 640,000. Sign-off's goal check runs with
  the full sign-off.
* R9: trial synthesis by unit gives 37,356 cells a tile with two lanes and
  33,294 with one, against 36,000 and 22,500 planned, because cmac_sched
  (7,700) and the top's unloader (15,600) grew past their estimates. The
  unit is 336,000 cells with two lanes and 303,500 with one, so two lanes
  are kept as the nearer to the planned 320,000. See the run record of the
  cells by unit.
* R10: on the final top (run r21) the root pin to any flop takes 507.7 ps,
  against 650 ps, and a tile pin to its flops 228.8 to 250.8 ps, both at SS.
* R11: the pivot path is timed with the rest of the top in sign-off's slack
  check on extracted wires (run r16).
* E1: the bench run irq_errors checks both flags with and without CTRL bit
  3, the W1C rules, bit 3's read-back and reset, ID version 2 and a start
  written with bit 3. The same-cycle meeting of a W1C and a start reply
  through the crossing is reached only by the bus-side unit bench.
