Coreopsis-RZFP specification
============================

Coreopsis-RZFP computes the regularized zero-forcing precoder for one frequency
segment of a multibeam satellite gateway. For each channel matrix H of K beams
by N feeds it forms A = H H^H + alpha I, factors A = L D L^H column by column,
solves A X = H by forward and back substitution, and hands out W = X^H after a
per-beam power normalization that keeps every feed under its power limit. The
unit runs at 1.1 GHz (909 ps) in ASAP7 and is built as eight identical tiles
around a top spine. The gateway chip carries four such units.

This document is the specification. The behaviour at the ports and registers
is in the Coreopsis-RZFP interface description, and the reference model
follows this document bit for bit.

Sizes and parameters
--------------------

========================  ===========================================
K, N                      1 to 64 beams and feeds, set in SIZE
LANES                     FP32 lanes a tile, 2 (a package constant)
tiles                     8, tile t owns feed n and Gram column j
                          when n mod 8 = t and j mod 8 = t
word                      one complex FP32 value, 64 bits, real part
                          in bits 63:32, imaginary part in 31:0
========================  ===========================================

A tile owns f_t = ceil((N - t) / 8) feeds (zero when t >= N), held under the
local index f = n div 8. Its own Gram columns have the local index c = j div 8.

Number format
-------------

Every value is IEEE 754 binary32, and every arithmetic result comes from one
primitive, ``fma(a, b, c)``, or from the reciprocal and square-root units.
The rules below are what the reference model implements, so they are exact.

* ``fma(a, b, c)`` is a*b + c with one rounding, to nearest with ties to even.
* An operand with a zero exponent field is read as a zero of its own sign
  (denormals are zero). This holds in every unit.
* The exact result is rounded to 24 significant bits with an unbounded
  exponent. If the rounded magnitude is below 2^-126 the result is a zero
  with the sign of the exact value, so no denormal is ever produced.
* A rounded magnitude of 2^128 or more gives an infinity.
* An exact zero sum is +0, except that (-0) + (-0) gives -0. A zero product
  counts as -0 when its operand signs differ.
* Any NaN operand, Inf times 0 and Inf minus Inf give the quiet NaN
  0x7FC00000. Otherwise infinities behave as in IEEE 754.

The derived operations are computed through ``fma`` exactly as written:

=================  ==========================================================
``mul(a, b)``      ``fma(a, b, -0)``, which equals the IEEE product
``add(a, b)``      ``fma(a, 1.0, b)``
``neg(a)``         the sign bit inverted (exact, also on a NaN)
``quarter(a)``     ``mul(a, 0.25)``
``recip(d)``       1/d correctly rounded; recip(+-0) = +-Inf,
                   recip(+-Inf) = +-0, recip(NaN) = 0x7FC00000
``sqrt(x)``        the square root correctly rounded; sqrt(+-0) = +-0,
                   sqrt of a negative number or a NaN is 0x7FC00000
``max(a, b)``      b if b > a or a is a NaN, otherwise a
=================  ==========================================================

Comparisons are IEEE comparisons, so a NaN operand makes them false, and
-0 equals +0. A *positive normal* number has sign 0 and an exponent field
from 1 to 254.

Operation order
---------------

A complex value x has parts x.r and x.i. Each step below fixes the exact
sequence of operations for every stored value. The order in which different
values are computed is free, and the hardware interleaves them freely.

Gram partials
  Tile t computes, for every entry 0 <= j <= i < K, a partial over its own
  feeds in ascending order, starting from pr = pi = +0::

     pr = fma(H(i,n).r, H(j,n).r, pr);  pr = fma(H(i,n).i, H(j,n).i, pr)
     pi = fma(H(i,n).i, H(j,n).r, pi);  pi = fma(neg(H(i,n).r), H(j,n).i, pi)

  A tile with no feed has the partial (+0, +0).

Gram reduction
  Entry (i, j) belongs to tile o = j mod 8. The sum starts at tile o+1 and
  travels the ring, each tile adding its own partial p as the addend::

     S = p[o+1];  S = add(S, p[o+2]);  ...  S = add(S, p[o+7]);  S = add(S, p[o])

  with tile numbers taken mod 8 and ``add`` applied to both parts. On the
  diagonal the owner then sets S.r = add(S.r, alpha). The result is A(i,j).

Factorization and forward substitution
  Y starts as H. For k = 0 to K-1::

     d = A(k,k).r
     if d is not positive normal: pivot error, d = alpha
     inv(k) = recip(d)
     for i = k+1 to K-1:
        a = A(i,k)
        L(i,k) = (mul(a.r, inv(k)), mul(a.i, inv(k)))
        for each j with k < j <= i, with u = A(j,k):
           A(i,j).r = fma(neg(L.r), u.r, A(i,j).r);  A(i,j).r = fma(neg(L.i), u.i, A(i,j).r)
           A(i,j).i = fma(neg(L.i), u.r, A(i,j).i);  A(i,j).i = fma(L.r,      u.i, A(i,j).i)
        for each feed n, with h = Y(k,n):
           Y(i,n).r = fma(neg(L.r), h.r, Y(i,n).r);  Y(i,n).r = fma(L.i,      h.i, Y(i,n).r)
           Y(i,n).i = fma(neg(L.r), h.i, Y(i,n).i);  Y(i,n).i = fma(neg(L.i), h.r, Y(i,n).i)

  Here u = A(j,k) is the value that was sent for row j of column k, which no
  step of column k changes. The imaginary part of a diagonal entry A(k,k) is
  never read, so the hardware may leave it as it is.

Back substitution
  For k = K-1 down to 0, for each feed n::

     X(k,n) = (mul(Y(k,n).r, inv(k)), mul(Y(k,n).i, inv(k)))
     for i = k+1 to K-1, with L = L(i,k) and x = X(i,n):
        X(k,n).r = fma(neg(L.r), x.r, X(k,n).r);  X(k,n).r = fma(neg(L.i), x.i, X(k,n).r)
        X(k,n).i = fma(neg(L.r), x.i, X(k,n).i);  X(k,n).i = fma(L.i,      x.r, X(k,n).i)

Beam power
  Tile t forms b_t(k) from +0 over its own feeds in ascending order with
  b = fma(X.r, X.r, b) and then b = fma(X.i, X.i, b). The top sums the tiles
  in order, b(k) = add(...add(add(b_0, b_1), b_2)..., b_7). If b(k) is a
  positive normal number, s2(k) = mul(P_beam, recip(b(k))). Otherwise beam k
  is idle, s2(k) = +0 and the idle-beam flag is set.

Feed normalization
  Each tile keeps m(k,n) = fma(X.i, X.i, mul(X.r, X.r)) for its own feeds.
  The pass counter starts at 0, and each evaluation does, for every feed::

     p(k,n) = mul(s2(k), m(k,n))
     f(n)   = +0, then f(n) = add(f(n), p(k,n)) for k ascending
     M(n)   = +0, then M(n) = max(M(n), p(k,n)) for k ascending
     over(n) = not (f(n) <= P_feed)
     fv(n)  = +Inf if f(n) is a NaN, else f(n)

  If no feed is over, normalization ends. If four passes have already been
  made, the cap applies: F is the largest fv(n), c = mul(P_feed, recip(F)),
  every s2(k) becomes mul(s2(k), c), the capped flag is set and normalization
  ends. Otherwise a pass is made: beam k *loads* feed n when over(n) and
  p(k,n) >= quarter(M(n)), G(k) is the largest fv(n) over the feeds that beam
  k loads (+0 if none), and every beam with G(k) > 0 gets
  s2(k) = mul(s2(k), mul(P_target, recip(G(k)))) with
  P_target = mul(P_feed, 63/64). The pass counter then counts up and the next
  evaluation follows. PASSES reports the counter (0 to 4).

  The target sits below the limit on purpose. Scaling the loading beams to
  exactly P_feed leaves a feed over by its unscaled minor shares, and the
  excess then shrinks by the minor fraction each pass without ever reaching
  zero, so almost every update would end at the cap. With 63/64 the model
  needs one to three passes on representative channels (model report).

Output
  s(k) = sqrt(s2(k)), and the precoder word for feed n and beam k is
  W(n,k) = (mul(X(k,n).r, s(k)), neg(mul(X(k,n).i, s(k)))).

Status flags
  An input word with an exponent field of 255 in either part sets the
  input-not-finite flag, and the update still completes with the values as
  received. The pivot-error, idle-beam and capped flags are as above.

Update sequence
---------------

The sequencer in the top runs each update as a fixed series of tile
commands. It sends a command to all tiles and waits until every tile reports
it complete before the next. The tiles pass data among themselves on the ring
and to the top on their unload paths while a command runs.

=====  ========  =============================================================
step   command   work
=====  ========  =============================================================
1      CONFIG    K, N, the tile index, ALPHA and P_FEED to each tile
2      COPY      staging banks to H bank; the loader may take the next matrix
3      GRAM      Gram partials, reduced along the ring into the owning tile
4      FACT      LDL factorization with forward substitution
5      BACK      back substitution with the D scaling
6      POWER     beam power partials to the top, which forms s2
7      EVAL      one evaluation of the feed powers, repeated as needed
8      SCALE     W = conj(s X) in place in the H bank
9      UNLOAD    W streamed to the precoder port, feed by feed
=====  ========  =============================================================

An update starts when a whole matrix sits in the staging banks and the
previous update has sent its last precoder beat, because W leaves from the H
bank that the copy overwrites. Loading of the next matrix runs beside steps 3
to 9.

Tile commands and status
------------------------

A command is one word on cm_data with cm_valid, opcode in bits 31:28.

=======  ======  ============================================================
opcode   name    operands
=======  ======  ============================================================
1        CONFIG  bits 26:24 tile index, 22:16 K, 14:8 N; the next two
                 cm_valid words carry ALPHA and P_FEED
2        COPY
3        GRAM
4        FACT
5        BACK
6        POWER
7        EVAL    followed on pv by ceil(K/2) beats of s2, beam 2m in
                 bits 31:0 and beam 2m+1 in bits 63:32
8        SCALE   followed on pv by ceil(K/2) beats of s, packed alike
9        UNLOAD
=======  ======  ============================================================

st_data bits 1:0 count completed commands modulo 4, bit 2 is 1 while a
command runs, bit 3 records a ring overrun (cleared by CONFIG), and bits 7:4
hold the opcode of the running or last command. The sequencer counts its own
commands and waits until every tile's count matches.

Paths between tile and top
--------------------------

Load path
  Each ld_valid beat is written to the staging banks at the next address,
  its low word to the first bank and its high word to the second. The loader
  sends tile t the beats of its own feeds in port order, so the tile needs no
  address. The address returns to 0 when a COPY completes and at reset.

Unload path
  The tile sends one ul_valid beat for each ul_credit pulse received, in the
  order of its current command. The top gives credits only when it can take
  the beat. POWER returns ceil(K/4) beats of b_t(k), four a beat, beam 4q in
  bits 31:0. EVAL returns one beat with fv_max (the largest fv(n) over the
  tile's feeds, +0 if none) in bits 31:0 and the tile's any-over flag in bit
  32, then ceil(K/4) beats of G_t(k), the largest fv(n) that beam k loads
  among the tile's feeds. UNLOAD returns, for each own feed in ascending
  order, the ceil(K/2) beats of that feed in port packing.

Pivot path
  During FACT the owner of column k sends d = A(k,k).r on dg_data once the
  diagonal is final. The pivot unit replaces d by alpha if it is not positive
  normal and broadcasts {d, recip(d)} on pv_data (d in bits 63:32). One pivot
  is outstanding at a time.

Ring
  A ring word has 64 data bits and the sideband {valid, last, kind[1:0],
  tag[3:0]} in bits 71:64, where tag holds the low four bits of the row index.
  Kinds are 0 for a Gram sum, 1 for a column lead and 2 for a column word.
  Tile t drives ro_data to the ri_data of tile t+1 mod 8, register to
  register, and the ring has no backpressure.

Ring traffic
------------

GRAM
  Tiles compute their partials column by column at the same fixed rate,
  padding to ceil(N/8) feeds, so all tiles finish each partial at the same
  time. For column j the tile o+1 sends its partials of rows j to K-1 as
  kind 0 words with ``last`` on row K-1. Each following tile adds its own
  partial and forwards the sum, and the owner o adds its own, adds alpha on
  the diagonal and writes A(i,j).

FACT
  The owner of column k sends a lead word with {d, inv(k)} and then the
  words A(i,k) for i = k+1 to K-1, with ``last`` on the final word (on the
  lead when k = K-1). Words travel from the owner through the seven other
  tiles, and tile o+7 does not forward them. Every tile, the owner included,
  scales each word into L(i,k), updates its own Gram columns j with
  k < j <= i and its own feeds' rows of Y, and the owner writes L(i,k) into
  its G bank. The owner of column k+1 sends d(k+1) as soon as the first word
  of column k has updated A(k+1,k+1), and it sends its own lead once it has
  the pivot back and has processed the last word of column k.

BACK
  The owners send the columns again for k = K-1 down to 0, each a lead word
  with {d, inv(k)} followed by L(i,k) for i = k+1 to K-1. Every tile
  completes X(k,n) for its own feeds.

Word pacing
  The owner spaces the words of a column so that every tile keeps up. A
  slot is one cycle with two lanes and two with one, and R, the slots of one
  dependent accumulation step through a lane, is 6 with two lanes and 4 with
  one. With S = ceil(N/8) + ceil((i-k)/8) complex multiply-adds for word i of
  column k in the busiest tile:

  ====================================  =====================================
  gap                                   slots
  ====================================  =====================================
  FACT, lead to first word              max(ceil(N/8) + 2, 9)
  FACT, word i to word i+1              max(S, R) + S + 1
  BACK, word to word                    2 max(ceil(N/8), R)
  BACK, lead to first word              as word to word, less 2 cycles with
                                        two lanes and 1 with one
  ====================================  =====================================

  In FACT the owner of column k+1 sends its lead once the pivot is back and
  its lanes have issued every operation of the last word of column k. In
  BACK the owner sends its lead when the last word of the previous column
  arrives, which is that word's last stop, so the lead follows it at every
  tile. A tile holds one word ahead of the one its lanes work on, and a word
  that arrives while two are waiting is an overrun: the tile asserts it and
  sets st_data bit 3.

Start and status crossing
-------------------------

The bus side (ahb_regs and bus_sync, on hclk) and the sequencer (on clk) meet
at the core side of bus_sync. A start crosses as a four-phase request and
acknowledge with its configuration held in shadow registers, and a finished
update returns its figures through a second handshake with held data.

=================================  =====  ====================================
signal (core side of bus_sync)     dir    meaning
=================================  =====  ====================================
start_valid                        out    one-cycle pulse: a start has crossed
start_k[6:0], start_n[6:0]         out    K and N of that start (1 to 64)
start_alpha[31:0]                  out    ALPHA of that start
start_p_beam[31:0]                 out    P_BEAM of that start
start_p_feed[31:0]                 out    P_FEED of that start
start_continuous                   out    CTRL.continuous written with it,
                                          left open (re-arming follows
                                          continuous_live)
start_reply                        in     one-cycle pulse from the sequencer,
                                          at most 4 cycles after start_valid
start_accepted                     in     with start_reply: 1 accepted,
                                          0 ignored (loader armed or full)
continuous_live                    out    CTRL.continuous synchronized to clk
update_done                        in     pulse when an update's last
                                          precoder beat is accepted
update_cycles[31:0]                in     CYCLES of that update
update_passes[2:0]                 in     PASSES of that update
update_flags[3:0]                  in     {capped, input_not_finite,
                                          idle_beam, pivot_error}
core_busy                          in     an update runs, or the loader is
                                          armed or holds a matrix
core_rst_n                         in     the core's synchronized reset
=================================  =====  ====================================

The start data are stable from start_valid until start_reply, and the update
figures from update_done until the next update_done. The sequencer stops
re-arming the loader when continuous_live is 0. bus_sync also takes the raw
rst_n, which it synchronizes to hclk for STATUS.core_reset, and the bus reset
from the hclk reset synchronizer. Each half of the start handshake sees the
other side's reset through a synchronizer and returns to idle on either
reset. A start pending when the core reset is seen, or written while the bus
side sees the core in reset, is dropped and sets start_ignored. The shadow
registers load only on an accepted start write, when both halves are idle,
and hresetn does not reset them.

The bus side raises irq for a finished update and, since release 1.1, for a
start that was not run. irq is registered from the next state of STATUS and
CTRL: it is 1 while STATUS.done and CTRL bit 2 are set, or while
STATUS.start_ignored or STATUS.config_refused is set and CTRL bit 3 is set.
ID reads version 2 from release 1.1 on. Release 1.0 had no CTRL bit 3, so
software that waited for irq after a start waited for ever when the start
was ignored or refused. The register map and the order of events at one
address are in the interface description, section Registers.

Pivot loop
----------

=====  ======================================================
cycle  register
=====  ======================================================
0      ``dg_`` output register in the owning tile
1      spine capture at that tile's column
2      capture at the spine centre
3-10   reciprocal pipeline
11     broadcast register at the spine centre
12     spine register at each column
13     ``pv_`` input register in every tile
=====  ======================================================

The loop takes 13 cycles against the specification's limit of 14. A
wrapper of the top-level testbench times it from the owner's dg_valid
register to the pv_valid input register of every tile, on every pivot of
every run, and fails beyond 14 cycles, when an update has fewer pivots
than beams, or when a run times no pivot at all. ``PIVOT_LOOP=1
tools/bench.sh`` builds it as the top and makes the testbench's runs with it.

Throughput
----------

One update of 32 beams by 64 feeds must finish within 640,000 / (8 LANES)
cycles, which is 40,000 cycles with two lanes a tile. A complex
multiply-add is four FMAs, so a tile with two lanes retires one every two
cycles. The budget below is the planning figure. The measured split comes
from the tile cluster bench and the workload run of the testbench.

========================================  ============  ========
phase                                     complex MACs  cycles
========================================  ============  ========
copy                                                    256
Gram, 528 entries of 8 feeds              4,224         10,300
factorization and forward substitution    4,888         10,900
back substitution with the D scaling      4,224         8,600
normalization, up to two passes                         2,000
scaling and output, 1,024 beats                         1,300
total                                                   33,400
========================================  ============  ========

The MAC counts are those of the busiest tile.

The Gram figure allows for the groups of eight interleaved entries, which
waste slots at the end of each column. With one lane the lane-bound phases
double, to about 66,000 cycles against a limit of 80,000.

Update cycles
-------------

CYCLES counts the edges from the one that drives COPY onto cm_valid to the
one that takes the last precoder beat. The sequencer drives COPY 21 edges
after the edge that takes the last channel beat of the matrix, or 14 edges
after the edge that takes the previous update's last precoder beat, if that
is later. Nine of those edges are CONFIG. Every phase below runs from the
edge that drives its command onto cm_valid to the edge that drives the next
command, so

  CYCLES = COPY + GRAM + FACT + BACK + POWER + E(1) + ... + E(m) + ROOTS
  + SCALE + UNLOAD - 3 + S

with m = PASSES + 1 evaluations. The last evaluation ends where the roots
start, and UNLOAD ends when the sequencer reports the update, three edges
after the last beat. S is the number of edges at which pc_valid is high and
pc_ready low. Each of them delays the last beat by one cycle, because the
port's skid register takes one beat while the output register waits. This
held exactly on every update of the testbench's runs, where the unload
buffers always had the next beat ready.

The lengths below hold for LANES = 2, which is what the testbench runs. They
were not derived for one lane. With f = ceil(N/8) and R = 6:

============  ==================================================================
phase         cycles
============  ==================================================================
COPY          10 + ceil(K/2) f
GRAM          90 + 10 ceil(K/8) + max(f, 2) x G, where G adds, for each
              column j = 0 to K-1, one cycle and 2 max(g, R) for each group of
              g <= 8 rows into which the K - j rows of the column fall
FACT          the column schedule below
BACK          the column schedule below
POWER         the normalization schedule below
E(i)          the normalization schedule below
ROOTS         5 + 29 K
SCALE         21 + ceil(K/2) + K f
UNLOAD        N ceil(K/2) + 13
============  ==================================================================

FACT and BACK follow the column schedule. The owner of each column sends
its lead and words at the gaps of "Word pacing", and every tile works its
ring words in arrival order as jobs of its lanes:

* A lead reaches the owner's job queue one edge after the owner sends it,
  and tile o+h 2h edges after. A word, and a lead in BACK, comes two edges
  later still, after its G-bank read.
* A FACT word may start five edges after its arrival, once its scaling into
  L is in place, and every other job one edge after. A job starts no
  sooner than the edge on which the job before it ends.
* A job runs in slots of one edge each. A job that starts on edge s has its
  slot j on the j-th edge after s on which no FACT word arrives at the
  tile, and it ends on the edge of its last slot. A FACT word therefore
  holds the running job on its arrival edge itself, and no job starts on
  that edge. The lanes issue in the slots below, where S_t for word i of
  column k is f_t plus the number of own Gram columns j with k < j <= i.
  The second run of issues of a word is its second step.

  =========  ==========================  ===================================
  job        slots                       issues in slots
  =========  ==========================  ===================================
  FACT lead  f_t + 2                     1 to f_t
  FACT word  max(S_t, R) + max(S_t, 1)   1 to S_t, and max(S_t, R) + 1 to
                                         max(S_t, R) + S_t
  BACK lead  max(f_t, R)                 1 to f_t
  BACK word  2 max(f_t, R)               1 to f_t, and max(f_t, R) + 1 to
                                         max(f_t, R) + f_t
  =========  ==========================  ===================================

* In FACT the first pivot reaches the tiles 21 edges after FACT is driven,
  and the pivot of column k+1 reaches them 21 edges after its owner issues
  the first slot of the second step of word k+1 (seven edges to the result,
  one to the ``dg_`` register and the 13 of the pivot loop). The owner of
  column 0 sends its lead on the edge after the first pivot comes in. The
  owner of column k+1 sends its lead on the edge on which its job for the
  last word of column k ends, or on the edge after the pivot of column k+1
  comes in if that is later.
* In BACK the first lead leaves 5 edges after BACK is driven. The lead of
  column k-1 leaves one edge after the last ring word of column k (its lead
  when k = K-1) reaches the owner of column k-1.
* The phase ends 13 edges after the last lane issue in any tile or 6 edges
  after the last job ends, whichever is later.

POWER and the evaluations follow the normalization schedule. The tiles only
compute and send their beats in these phases and report them complete
before the normalization unit is done, so the unit alone sets the length.
Cycle 1 is the one after the edge that drives the command.

* The unit asks the unloader for one tile beat a cycle while fewer than two
  of the beats it asked for are unused. POWER asks for the ceil(K/4) beats
  of tile 0, then those of tile 1 and so on. EVAL goes round the tiles, the
  eight summaries first. The unloader passes the requests on in order and
  one a cycle, each in the second cycle after it was made or, if that is
  later, in the first cycle in which it can pass that beat on. The unit uses
  the beats in order, each from the second cycle after it was passed on. A
  beat used in one cycle lets the unit ask again in the next.
* The unloader can pass on the first beat of tile t from cycle
  B_t + s_t - 1, and each later beat of the tile one cycle after the one
  before. s_t is -1 for tiles 2 to 5 and 0 for the others, which sit one
  register further out. In POWER, with the beams in groups of up to eight
  and g_l beams in the last group, B_t = 13 + max(f_t, 1) x (the sum of
  2 max(g, R) over the groups) + min(g_l, R). In EVAL, with
  q = ceil(f_t/2), B_t = 28 + floor((17K + 1)/2) + e_q, where e_q is 0, 1,
  3, 4 + K and 7 + 4K for q = 0 to 4.
* The unit's multiply-add lane takes one request a cycle and returns the
  result 7 cycles later. The lane is empty in a cycle when every result it
  owes has returned in an earlier cycle. Its divider, the pivot unit's,
  returns 10 cycles after the request. Divisions start at least 8 cycles
  apart, with at most two outstanding.
* POWER issues the pass target in cycle 1. It then spends four cycles on
  every beat, one for each of the beat's four beam slots, the empty slots of
  a tile's last beat included, each in a cycle in which it can use the beat,
  and it uses the beat in the fourth. Tile 0's beats issue nothing to the
  lane, and each slot of tiles 1 to 7 up to beam K-1 issues one add. The
  first slot of tiles 1 to 7 also waits for a cycle in which the lane is
  empty. After the last slot the unit waits for a cycle in which the lane
  is empty and reads beam 0 in the next. It acts on a beam at the earliest
  in the cycle after reading it, and reads the next beam in the cycle after
  acting. A beam with b positive normal acts by starting a division once the
  divider allows, and the result goes to the lane in the cycle it returns.
  An idle beam acts by sending its zero to the lane, in a cycle in which no
  division returns.
* An evaluation sends s2 in cycles 1 to ceil(K/2) and then uses the eight
  summary beats, one a cycle as it can. It decides in the cycle after the
  eighth and goes on in the cycle after that. With no feed over, or at the
  cap, it drops the 8 ceil(K/4) beats of G in the same way. The cap then
  starts its division in the cycle after the last drop and issues the
  factor in the cycle after the division returns. The K products follow one
  a cycle, from the cycle after the first one after the factor in which the
  lane is empty.
* A pass uses the G beats one a cycle as it can, merging those of one
  group of four beams while the group before is scanned. The scan of a
  group starts in the cycle after its eighth beat is used, and the eighth
  beat of a group waits for a cycle after the last scan step of the group
  before. The scan takes one cycle for each of the group's four beam slots,
  slots beyond beam K-1 included, and the slot of a beam that loads a feed
  waits until the divider allows and starts a division. Each division
  result goes to the lane for the target product in the cycle it returns,
  and that product's result goes back in the cycle it returns, ahead of any
  other request, for the product with s2. A division that returns while
  such a product takes the lane goes to the lane one cycle later.
* The phase ends 5 edges after the first cycle in which the unit has no work
  left and its lane is empty (done, the sequencer's busy flag, its wait and
  ISSUE). A pass checks for work in the cycle after its last scan step, so
  it has none left at the earliest in the cycle after that.

The reference model (``update_cycles``) steps both schedules cycle by cycle
and gives CYCLES with S = 0 for every case matrix, and tests/cases/gen_cases.py
writes that count into the case files. The testbench counts S for each
update and checks, on every update, both CYCLES as read over the bus and its
own count of edges from the COPY edge given above to the edge that takes
the last precoder beat against the model's count plus S. Where an update
completes during a bus reset, CYCLES keeps its reset value and only the
testbench's own count is checked.

For example, the second 32 x 64 matrix of the workload case needs one pass
in which all 32 beams load. It takes COPY 138, GRAM 9,794, FACT 10,902, BACK
8,452, POWER 1,110, a pass of 751 and a last evaluation of 618, ROOTS 933,
SCALE 293 and UNLOAD 1,037 cycles, so CYCLES is 34,025 when the port is
always ready.

Errors
------

A start with a configuration that cannot give finite results is refused
(see the interface description). Inside an update every case still ends
with a complete precoder and a flag:

=======================  ===================================================
case                     result
=======================  ===================================================
pivot not positive       d is replaced by alpha, whose reciprocal is finite,
normal                   and the pivot-error flag is set
beam power not positive  the beam is idle, s2(k) = +0, so its precoder
normal                   column is zero, and the idle-beam flag is set
channel value Inf or     the update runs on the values as received, and the
NaN                      input-not-finite flag is set
normalization not done   the uniform cap applies after four passes and the
after four passes        capped flag is set
=======================  ===================================================

A channel outside the range given here sets no flag. Squares of X under
2^-126 flush to zero and their power is not counted, so a beam or a feed
can then end above its limit. A square is lost only while the sum it
enters is still zero, so less than N 2^-125 of a beam power b(k) and less
than 2^-125 of each m(k,n) go uncounted. The beam and feed powers are
therefore met to within rounding while every b(k) is at least M 2^-101,
with M the larger of N and K P_BEAM / P_FEED, and P_FEED is at least
K 2^-102. For a channel whose parts are all of about one size h, b(k) is
about N h^2 / alpha^2 while N h^2 is small against alpha, and about
1 / (N h^2) while it is large. With M = N, which holds when P_FEED is at
least K P_BEAM / N, the powers are met for h from about alpha 2^-50 to
about 2^50 / N. Beyond either end the parts of X become small enough to
flush.

Floorplan
---------

The die is a landscape rectangle of 624 x 293.2 um (0.183 mm2) with two rows
of four tiles around a central spine. Tiles are 146 x 113.6 um, fixed at RTL
freeze at 62% utilization over the tile core, counting cells, taps and
macros. Channels between tiles are 10 um, the die edge margin is 5 um, and
the spine runs from y = 118.6 to 174.6 um.

=======  ==========================  ===========
tile     lower left corner (um)      orientation
=======  ==========================  ===========
0 to 3   (5,174.6) (161,174.6)       R0
         (317,174.6) (473,174.6)
4 to 7   (473,5) (317,5)             R180
         (161,5) (5,5)
=======  ==========================  ===========

The outline was first sized from synthesis, which put cells, taps and
memories at 53.3% of a 144.92 x 114.75 um core (run r09). At RTL freeze it is
fixed from the routed tile instead, because scan flops, the clock tree and
timing and hold repair add some 7 points to the synthesized figure. The
routed tile of run r13 holds 10,094 um2 of cells, taps and memories, 60.7%
of that core. We keep the width, which the memory columns and the staging
pair set, and take the core height down to 416 rows (112.32 um), so the same
area fills 62.0% of a 144.92 x 112.32 um core. The die then follows from the
tiles: 5 + 4 x 146 + 3 x 10 + 5 = 624 um wide and 5 + 113.6 + 56 + 113.6 + 5
= 293.2 um tall, with the 56 um spine between the rows. The floorplan check
allows at most 72% after placement.

The ring runs from tile 0 to 7 and back to 0, left to right along the top
row and right to left along the bottom row, so every hop is short with the
bottom row turned by 180 degrees. Links 3 to 4 and 7 to 0 cross the spine
at the ends, and links 1 to 2 and 5 to 6 cross the midline.

The process and thermal monitor needs a 40 x 40 um keep-out with no cells
and no routing on M1 to M7. It is centred at (156, 146.6), a quarter of the die
width from the west edge, on the spine. The spine buses pass it in the 8 um
strips above and below it, or over tiles 0, 1, 6 and 7 on M6 and M7.

Inside a tile, the H bank is a column of four 128x64 macros on the west edge
(MY, pins facing east) and the G bank the same on the east edge (R0, pins
facing west), each 86.4 um tall from the north edge. The two staging macros
sit at the north edge between them. The lanes and schedulers fill the
centre, and the partition port registers sit along the south edge, which
faces the spine. Tiles route on M1 to M5 and the top on M1 to M7. M8 and M9
carry power.

Clock
-----

The root pin is at (312, 0), mid-south. A trunk on M7 rises through the
midline channel to the spine centre at (312, 146.6). The H-tree then branches
on M6 to x = 156 and 468, again to the column centres x = 78, 234, 390 and
546, and ends in M7 stubs to the eight tile clock pins at y = 118.6 and 174.6.
The left branch point falls inside the keep-out, so the left arms jog 24 um
north around it and back. The right arms carry the same 48 um of extra wire,
so every root-to-tap path has the same length, layers and buffers. The spine
registers hang on local trees from the third-level buffers, balanced to the
tiles' internal insertion. flow/top/clock.tcl removes any earlier tree and
builds this one from a clean database.

The tree's wires on M6 and M7 keep four times the minimum spacing at the
layers' own width, so that no spine bus runs on the next track, and the
router takes the tree's nets first and holds them to M6 and M7. The rule
keeps the width, because a wider wire is not in the layers' table of widths
and the router then drops the whole rule. The east arms run among more of
the spine's buses than the west ones, and with signal wires on the next
track they arrived up to 22 ps later (run r16). With the spacing kept, the
routed taps spread 11.3 ps at SS and 8.9 ps at FF from the tree alone on the
power grid of r17 (run r19). On the final grid the second level of column
390 is still pushed onto M4 in the centre channel, and the tree alone
spreads 22.6 ps at SS and 19.0 ps at FF (run r21).

The global router therefore keeps a corridor for the second levels: along
their horizontal runs at the spine's centre (y = 145 to 148.5 um, x = 68 to
244 and 380 to 556 um) its M6 capacity is cut by 0.8, which the tree's nets,
routed first, keep, while the spine's buses take other tracks
(flow/top/route.tcl). The final top's taps then spread 11.2 ps at SS and
9.0 ps at FF from the tree alone, with no balancing buffer (run r22), and the
ECO no longer touches the tree.

Clock budgets are latest arrivals at SS with the 5% late derate:

=============================  ========  ==================================
budget                         limit     plan
=============================  ========  ==================================
root pin to tile tap                     320 ps at most
tile pin to flop                         210 to 270 ps
root pin to any flop           650 ps    (320 + 270) x 1.05 = 620 ps
tap arrival spread             20 ps     matched arms and a routing corridor
skew within a tile             60 ps
skew tile to tile              120 ps
=============================  ========  ==================================

The ring links at the midline share only the trunk, about 60 ps at FF,
against about 250 ps of tree that is not common to both ends. With 5% OCV on
both sides, 8 ps of hold uncertainty and the tap spread, a ring hop needs
about 45 ps of hold padding. Every tile carries it at its ri_data inputs, so
one tile budget serves all eight placements.

Modes are ``func`` and ``shift``. In shift both clocks run at 10 ns, each
domain has its own scan chains (two in each tile, one for each clock in the
top), scan_en is 1 and test_mode is 1.

Tile budgets
------------

One set of port budgets serves all eight tiles. Every tile port meets a
register on the other side: a spine register at the tile's own column, the
neighbouring tile's ring register, or a top port for scan. Budgets count from
the mean clock arrival at the port registers, so insertion delay is not part
of them. An input delay is the share of the 909 ps cycle spent outside the
tile (the far register's clock-to-output and the top's wire), and an output
delay is what the far side needs (wire and setup). Both sides also lose the
27 ps of setup uncertainty, so a tile keeps 909 - 27 - delay.

=============================  =====  ===================  =============  =========  ============
ports                          dir    far register         max delay      min delay  tile keeps
=============================  =====  ===================  =============  =========  ============
rst_n, ld_*, ul_credit,        in     spine, own column    0.60 (545 ps)  0          337 ps
pv_*, cm_*
ul_valid, ul_data, dg_*,       out    spine, own column    0.60 (545 ps)  0          337 ps
st_data
ri_data                        in     previous tile, ro    0.45 (409 ps)  -45 ps     473 ps
ro_data                        out    next tile, ri        0.65 (591 ps)  0          291 ps
scan_en, test_mode, scan_in    in     top ports            0.50 (455 ps)  0          427 ps
scan_out                       out    top ports            0.50 (455 ps)  0          427 ps
=============================  =====  ===================  =============  =========  ============

The spine gets the larger share because its wires are long. A column's
spine register can sit up to about 100 um from the farthest pin on the tile's
south edge, while the tile's port registers sit at that edge. For example, the
top spends some 60 ps of clock-to-output at SS and has the rest of the 545 ps
for the wire and its repeaters.

A ring hop runs from the ro_data register of one tile to the ri_data
register of the next in one cycle of 909 - 27 = 882 ps. The sender keeps
291 ps and the receiver 473 ps, which leaves the top 591 + 409 - 882 = 118 ps
for the link. The longest links (3 to 4 and 7 to 0) cross the spine in about
60 um. The receiver's larger share pays for its hold padding.

The -45 ps early bound on ri_data is the hold padding that the clock section
derives for the midline links. Every tile is built as if the previous tile's
data could arrive 45 ps before its own mean clock, so every tile carries the
padding and any tile can sit on either side of the midline. The spine inputs
have an early bound of 0, because the spine registers hang on local trees
that are balanced to the tiles' insertion. Flat timing checks both.

The tester drives and samples the scan pins only while shifting, so the
top's own scan ports take a tenth of the cycle outside, and the top keeps
the rest for its wires across the die to the tiles' scan pins, which need
their half cycle. The shift mode keeps all these delays, which are loose at
its 10 ns cycle.
constraints/tile_func.sdc and tile_shift.sdc hold these numbers, and the
tile's sign-off configuration holds the SDC to them.

Power
-----

The tile grid uses M1 and M2 rails with M3 and M5 straps and pins on M5,
and via stacks from every M5 strap down to every rail. M4 carries no straps
in the core, because it runs along the rails and a strap there blocks the
stacks to the rail beneath it. Over the memories M4 holds their own supply
pins. The top adds M6 and M7 straps over the spine and the tiles and an M8
and M9 mesh fed from a bump array, which the integration notes give. The
specification's static drop limit of 3% per rail is split as 1% in the tile
and 2% in the top, because their drops add. SRAMs count 2.0 mW (128x64) and
2.5 mW (256x64), which are estimates.

The top grid is sized for the way the drop analysis loads a tile. It puts
the tile's whole current, 67.1 mW or 96 mA at TT in r13, on one point of each
supply pin, at the mean height of the pin shapes. The tiles' M5 pins are
0.12 um wide and run the tile's full height, so the current of all eight
tiles enters the top grid along two rows, at the middle of each row of tiles.
In r13 the nearest M6 strap crossed the pins 1.65 um from that row. The same
layout dropped 0.70% instead of 5.46% with the M5 resistance set near zero,
which spreads the tile current over all its crossings, so the drop came from
that stretch of pin and from the few straps that carried the row's current
away. The top grid therefore has:

- an M6 pair straddling each tile row, on a pitch of about 5.46 um that fits
  a whole number of pairs between the two rows,
- an M8 pair of 0.96 um straps centred on each row, in pairs every 5.29 um,
- M7 pairs every 5.4 um, which join M6 to M8 next to the pins. Over the
  spine and the channels they keep the core's pitch, and over each tile a
  pair is centred on each of the tile's pin pairs,
- four 2 um M9 straps of each net in every 40 um, all under the net's
  column of bumps, and
- bump rows 21.2 um apart, placed so that each tile row lies halfway
  between a VSS row and a VDD row.

The tile columns are 156 um apart, which is not a multiple of the pins'
5.4 um pitch, and the south row is turned, so an M7 pitch shared by the whole
die leaves each tile at its own distance from the straps. With such a pitch
the routed top dropped 1.97% on VDD and 1.80% on VSS at sign-off (run r16),
and the drop of each tile followed the length of M6 between its pins and
the nearest M7 strap of their net, up to 2.45 um at u_tile7. With the M7
pairs on the tiles' own pins the routed top drops 1.36% on VDD and 1.20% on
VSS at sign-off (run r18). All four figures are estimates on typical-only
SRAM views.

The 1.25 GHz grade
------------------

The same unit is also built as a faster grade, closed at 1.25 GHz (800 ps)
in release 1.1's outlines and with its pins, bumps, keep-out and channels,
so that the chip can take either grade in the same place. Its function and
register map are release 1.1's, ID included. It is a new implementation
from the RTL, synthesized, placed and routed for 800 ps, and the 1.1 GHz
grade stays as released. Everything above holds for the grade, with the
numbers below in place of those of the 909 ps cycle.

=============================  ==============================================
target                         1.25 GHz grade
=============================  ==============================================
clk, functional mode           800 ps
hclk                           2.5 ns
scan shift                     10 ns on both clocks
uncertainty                    27 ps setup, 8 ps hold
OCV                            5% on cells and nets, 10% on the SRAMs
corners                        setup at SS (0.63 V, 100 C), hold at FF
port budgets outside the unit  channel 410 ps, precoder 450 ps, AHB 1.0 ns
ring hop                       one cycle, register to register
pivot loop                     at most 14 cycles
32 x 64 update                 at most 640,000 cycles x lanes
tap spread                     20 ps at SS and at FF
skew                           60 ps within a tile, 120 ps tile to tile
insertion                      650 ps, root pin to any flop
hold buffers, SLVT             under 7% of cell area, at most 35% of cells
static IR drop                 1% tile, 2% top, power at 1.25 GHz (estimates)
outline and pins               release 1.1's, compared LEF to LEF
=============================  ==============================================

The outside port budgets are absolute, so the inside of the unit keeps
111 ps less of each cycle. The tile keeps the same shares of the cycle as at
909 ps, which restates its budgets:

=============================  =====  =============  =========  ============
ports                          dir    max delay      min delay  tile keeps
=============================  =====  =============  =========  ============
rst_n, ld_*, ul_credit,        in     0.60 (480 ps)  0          293 ps
pv_*, cm_*
ul_valid, ul_data, dg_*,       out    0.60 (480 ps)  0          293 ps
st_data
ri_data                        in     0.45 (360 ps)  -45 ps     413 ps
ro_data                        out    0.65 (520 ps)  0          253 ps
scan_en, test_mode, scan_in    in     0.50 (400 ps)  0          373 ps
scan_out                       out    0.50 (400 ps)  0          373 ps
=============================  =====  =============  =========  ============

A ring hop then leaves the top 520 + 360 - 773 = 107 ps for the link,
against 118 ps at 909 ps. The ring's hold padding does not depend on the
cycle and stays at 45 ps. The top's scan ports keep a tenth of the 909 ps
cycle (90.9 ps) outside, because the tester does not follow the core
clock.

The constraints read the period from CORE_PERIOD (800 for the grade, 909
when it is unset), and the grade's design files and sign-off
configurations (tile-g125, top-g125) give the 800 ps target, since the
specification's locked limits give 909 ps as the longest period. The
grade's RTL is release 1.1's with one change, in the unloader: the output
skid's copy of a beat is loaded on every take, not only when the port
stalls, which takes pc_ready off 129 register enables. The copy is read
only while skid_valid is set, and a take happens only while it is clear,
so nothing changes at the port or in any cycle count.

Test case files
---------------

The testbench reads its inputs and expected results from tests/cases/NAME/,
written by tests/cases/gen_cases.py from the reference model. Each file is
read with ``$readmemh`` and starts with a comment line saying that it is
generated and by which script.

``cfg.hex``
  32-bit words, one a line. Word 0 is the number of matrices M in the case.
  Each matrix then has eight words: the SIZE value (K in bits 6:0, N in bits
  22:16), ALPHA, P_BEAM and P_FEED as FP32 bit patterns, the expected flag
  mask in STATUS bit positions (bit 4 pivot error, bit 5 idle beam, bit 6
  input not finite, bit 7 normalization capped), the expected PASSES value,
  the number of input and output beats (both N ceil(K/2)), and the expected
  CYCLES with the precoder port always ready (see "Update cycles").

``in.hex``
  The channel port beats of all M matrices back to back, 128 bits (32 hex
  digits) a line, in port order: feed n = 0 to N-1, and within a feed the
  beats m = 0 to ceil(K/2)-1, each carrying beam 2m in bits 63:0 and beam
  2m+1 in bits 127:64 (zero when 2m+1 >= K). A word holds the real part in
  bits 63:32 and the imaginary part in bits 31:0.

``out.hex``
  The expected precoder port beats in the same packing, W(n,k) for feed n
  and the beam pairs of that feed.
