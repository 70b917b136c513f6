..
   ============================================================================
   spec.rst    Emersonite-PWC specification, floorplan and clocking
   ============================================================================

=============================
Emersonite-PWC Specification
=============================

1 Design
========

Emersonite-PWC computes MMSE precoding weights for 16 antenna ports and 4
co-scheduled layers, one weight set per precoding resource block group (PRG).
Channel vectors of up to 32 candidate users per PRG stream in from the channel
estimator. The block keeps the four users with the largest channel norm, runs
modified Gram-Schmidt (MGS) on the conjugate channel stacked over the
regularization constant alpha times a 4x4 identity, and forms the weights as
the upper block of the orthonormal factor times the conjugate transpose of its
lower block, scaled by the programmed reciprocal of alpha. The method is the
MMSE precoder of ASIP Design for Multiuser MIMO Broadcast Precoding, Sections
II, III.B and III.C, with the norm sorter and the seeded inverse square root of
Section IV.A.

The block is one flat hard macro in ASAP7 with top module ``pwc``. The core
clock ``clk`` runs at 1.06 GHz (943 ps) at the SS corner, and the AHB-Lite
fabric clock ``hclk`` runs at 400 MHz, asynchronous to ``clk``. The parameter
``LANES`` (1 to 3, default 2) sets the number of complex multiply-accumulate
lanes. At two lanes the first synthesis gives 45,661 cells, the five SRAM
macros included (run r01). The chip carries two instances, so the macro holds
no chip-level logic.

The RTL, the bit-exact reference model and the self-checking testbench are
in place. The block has been routed and has had the whole sign-off, which
passed in one ``make signoff`` from a clean checkout (r09), and again for
release 1.0 (r10), whose layout is byte for byte that of r09. Release 1.1
changes the RTL frozen for release 1.0, because the power report of r10 put
31.3 of its 51.1 mW in the SRAM macros, whose clock pins ran on every cycle:
it gates every SRAM port, the intake and the widest register banks, with the
same outline, limits and constraints (Section 12). Release 1.1 passed the
whole sign-off in one ``make signoff`` from a clean checkout (r12). Release
1.2 is an ECO on release 1.1's routed database that widens its setup margin
and lowers its clock-pin slew, with the RTL, netlist logic, outline, limits
and constraints of release 1.1 (Section 13); it passed the whole sign-off
of both layouts in one ``make signoff`` from a clean checkout (r14).
Release 2.0 is a derivative of release 1.2 on an outline sized again for its
own netlist, with the row index registered once per lane and select group
and release 1.2's margins reached in its own flow stages (Section 14). It
passed the whole sign-off in one ``make signoff`` from a clean checkout
(r18). Each measured figure in this document names its run (r01 to r18,
recorded in ``runs/``). Figures marked planned have
not been measured yet, and figures that rest on the typical-only SRAM models
are estimates. Ports, registers and their timing are specified in
Emersonite-PWC Interface.

The units are one module each, as listed in the table below.

=====================  ==========================================================
Module                 Function
=====================  ==========================================================
``pwc_intake``         AXI4-Stream slave, framing, ping-pong bank select, intake
                       SRAM writes
``pwc_norm``           squared norm of each candidate as it streams in, three
                       pipeline stages
``pwc_select``         four-entry insertion sorter, index register per bank
``pwc_seq``            copy of the selected users, MGS and weight schedules,
                       working SRAM and FIFO addressing, loop assertion
``pwc_lane``           complex multiplier, two 40-bit accumulators, write-back
                       multiplier, rounding and saturation (one per lane)
``pwc_isqrt``          inverse square root
``pwc_pivot``          lane sum, projection coefficients, pivot column and the
                       ten nonzero entries of the lower 4x4 block
``pwc_outfifo``        four-slot output FIFO and AXI4-Stream master with output
                       and skid registers
``pwc_regs``           AHB-Lite slave, registers, interrupt
``pwc_cdc``            configuration and event handshakes between the clocks
wrappers               ``pwc_sram_sp256x64``, ``pwc_sram_1r1w128x64``,
                       ``pwc_icg``, ``pwc_sync``, ``pwc_rst_sync``,
                       ``pwc_clk_mux``
=====================  ==========================================================

2 Function
==========

2.1 Intake
----------

A PRG carries N candidate users (N from 4 to 32) in arrival order. Each user
takes 8 beats, and beat b of a user holds antenna ports 2b and 2b+1, so a PRG
is exactly 8N beats long. Beats are written into the intake bank being filled
at word ``user*8 + beat``. The candidate count, alpha and the reciprocal in
force at the PRG's first beat are latched with it and travel with the PRG
through its intake bank, working SRAM and FIFO slot. Bit packing and framing
are given in Emersonite-PWC Interface, Section 2.

2.2 Norm and selection
----------------------

The norm of candidate u is the exact sum of I*I + Q*Q over its 16 raw intake
elements, a 36-bit unsigned value. The selector keeps the four largest norms
with their indices (0 to N-1 in arrival order) by insertion. A new candidate
displaces an entry only if its norm is strictly greater, so on a tie the lower
index stays ahead. Rank 0 holds the largest norm and becomes layer 0. With N
of at least 4, four users are always selected. At a good ``s_axis_tlast`` the
four indices move into the index register owned by that intake bank, where
they stay until the bank has been copied.

``pwc_norm`` takes the registered intake beat through three pipeline stages.
The first forms the four squares of the beat in carry-save form, the second
adds them into a running carry-save sum per candidate, and the third performs
the single 36-bit carry-propagate add. The accumulate loop therefore holds no
carry-propagate adder. The bank is marked full on the fifth ``clk`` edge after
the edge that accepts the ``s_axis_tlast`` beat, once the last norm has passed
the sorter and the indices have moved.

2.3 Working matrix
------------------

The working matrix A has 20 rows and 4 columns of complex Q1.15 values. Column
k holds the user selected for layer k. Rows 0 to 15 hold the conjugate of that
user's elements, (I, sat(-Q, 16)), so a Q of -32768 becomes 32767. Rows 16 to
19 hold the alpha block, with row 16+k set to (alpha, 0) and the other three
rows zero. ``pwc_seq`` copies the four users from the full intake bank into a
free working SRAM, adds the alpha block, and then releases the bank. A copy
issues 40 slots (32 intake reads and 8 alpha words) and takes 43 cycles, each
word being written three cycles after its slot. The intake read data is
registered before the conjugate, because the intake SRAMs sit at the far
edge from the working SRAMs. The copy of one PRG overlaps the engine's work on
the previous PRG in the other working SRAM.

2.4 Modified Gram-Schmidt
-------------------------

For each column j from 0 to 3, the engine performs these steps:

1. It forms the column norm N of column j over all 20 rows.
2. ``pwc_isqrt`` returns the mantissa R and the shift s (Section 3.4).
3. A scale pass writes the normalized column q_j back to its SRAM column and
   into the pivot flops.
4. For each later column k, a dot pass forms the projection coefficient
   r_jk = q_j^H a_k.
5. For each later column k, an update pass writes a_k - r_jk q_j back in place.

Afterwards column k holds q_k. Rows 0 to 15 form Q1 and rows 16 to 19 form Q2.
Q2 is upper triangular (Q2[l][k] = 0 for l > k) without rounding error,
because the zero rows of the alpha block stay zero through the updates. For
the same reason row 16+j of column j still holds alpha when its norm is taken,
so N is at least alpha squared and never zero.

2.5 Weights
-----------

The weight for antenna port p and layer l is recip times the sum over k of
Q1[p][k] conj(Q2[l][k]), which is the MMSE weight (1/alpha) Q1 Q2^H of ASIP
Design for Multiuser MIMO Broadcast Precoding, Section III.C. The engine does
not derive the reciprocal from alpha. Software programs RECIP as 2^23 / ALPHA
rounded to an integer (0x0400 for the reset value ALPHA = 0x2000).

2.6 Output order
----------------

A weight set leaves as 32 beats, layer by layer. Beat 8l + b (l = 0 to 3,
b = 0 to 7) carries W[2b][l] and W[2b+1][l]. The selected indices travel with
the set in ``m_axis_tuser``. Bit packing, ``m_axis_tlast`` and ``m_axis_tuser``
are given in Emersonite-PWC Interface, Section 3.

3 Arithmetic
============

3.1 Notation
------------

The rules below are bit-exact, and the reference model (``model/pwc_model.py``)
implements exactly these. All values are two's-complement integers, and a
complex value is the pair (re, im). Rounding and saturation are defined as
follows::

   rnd(x, n) = floor(x / 2^n + 1/2) = (x + 2^(n-1)) >>> n
   sat(x, w) = min(max(x, -2^(w-1)), 2^(w-1) - 1)

``rnd`` rounds half up for negative x as well, so rnd(-3, 1) = -1. Apart from
the truncating shifts of Section 3.4, all sums and products not wrapped in
``rnd`` or ``sat`` are exact.

3.2 Number formats
------------------

The formats of the values that pass between steps are listed below. A value v
with f fraction bits stands for v / 2^f.

=============================  ==============  =====  ========  ================
Value                          Format          Bits   Fraction  Range
=============================  ==============  =====  ========  ================
intake element I, Q            signed Q1.15    16     15        [-1, 1)
candidate norm                 unsigned        36     30        [0, 32]
working matrix element         signed Q1.15    16     15        [-1, 1)
alpha                          signed Q1.15    16     15        [0.0039, 1)
reciprocal (recip)             unsigned UQ8.8  16     8         [1, 256)
lane accumulator               signed          40     30        [-512, 512)
column norm N                  unsigned        36     30        [0, 40]
seed X0                        unsigned        17     16        (1, 2)
isqrt mantissa R               signed          18     16        [1, 2)
isqrt shift s                  unsigned        5      0         0..17
coefficient r_jk               signed Q4.14    18     14        [-8, 8)
weight W                       signed Q1.15    16     15        [-1, 1)
=============================  ==============  =====  ========  ================

3.3 Write-back rules
--------------------

Each step below lists its exact formula. The re and im parts are rounded and
saturated separately. Write-backs to the working SRAM and the output FIFO
saturate to 16 bits. The coefficient is held in 18 bits and is never
saturated to 16.

Column norm, exact, below 2^36 because 40 squares come to at most 40 x
2^30::

   N = sum(i = 0..19) re[i]^2 + im[i]^2

Scale pass, for each element x of column j (x * R is a 34-bit product)::

   q = sat(rnd(x * R, 19 - s), 16)

Dot pass and coefficient, with q = q_j[i] and a = a_k[i], exact in 40 bits::

   acc.re = sum(i = 0..19) q.re * a.re + q.im * a.im
   acc.im = sum(i = 0..19) q.re * a.im - q.im * a.re
   r_jk   = (sat(rnd(acc.re, 16), 18), sat(rnd(acc.im, 16), 18))

Update pass, for each row of column k, with r = r_jk in Q4.14 and 16x18
products::

   re' = sat(rnd((a.re << 14) - (r.re * q.re - r.im * q.im), 14), 16)
   im' = sat(rnd((a.im << 14) - (r.re * q.im + r.im * q.re), 14), 16)

Weights, with q1 = Q1[p][k] and q2 = Q2[l][k], and S * recip exact in units of
2^-38::

   S.re = sum(k = 0..3) q1.re * q2.re + q1.im * q2.im
   S.im = sum(k = 0..3) q1.im * q2.re - q1.re * q2.im
   W    = (sat(rnd(S.re * recip, 23), 16), sat(rnd(S.im * recip, 23), 16))

The reciprocal multiplies the full sum before its only rounding. Scaling Q2 by
the reciprocal first would saturate whenever a column norm is below 1.0. The
terms with k < l are exactly zero (Section 2.4), so the engine skips them and
the sum is unchanged.

3.4 Inverse square root
-----------------------

``pwc_isqrt`` takes N as a 36-bit unsigned value. It normalizes by an even
shift, reads a seed from a 64-entry table, applies one Newton-Raphson step
x1 = x0 (1.5 - 0.5 a x0^2) as in ASIP Design for Multiuser MIMO Broadcast
Precoding, Section IV.A, and returns an 18-bit mantissa with the shift. The
result is defined as follows::

   s    = largest integer in 0..17 with (N << 2s) < 2^36
   M    = (N << 2s) mod 2^36
   X0   = SEED[M[35:30]]
   A18  = M[35:18]
   t1   = (X0 * X0) >> 18
   t2   = (A18 * t1) >> 18
   U    = 49152 - t2
   X1   = X0 * U
   R    = min(131071, rnd(X1, 15))

The seed table holds, for each index i from 16 to 63::

   SEED[i] = floor(524288 / sqrt(i + 0.5) + 0.5)

This is 2^16 / sqrt((i + 0.5) / 64), a 17-bit value. Entries 0 to 15 are zero
and are not reachable, because the even shift leaves one of the two top bits
of M set. For N = 0 the shift is 17, but N is at least alpha squared (Section
2.4). The result satisfies 1 / sqrt(N / 2^30) ~ (R / 2^16) * 2^(s - 3).

Because t1 depends on the seed index alone, the table stores it (16 bits)
beside X0, and the hardware performs two multiplies at run time (A18 * t1 and
X0 * U). The result is identical to the formula above, which remains the
definition. The seeds are those of the reference model's table, and each
stored t1 equals (X0 * X0) >> 18 of its seed.

3.5 Precision limit
-------------------

The working matrix holds Q1.15 values, so an update whose residue exceeds 1.0
in magnitude saturates on write-back and the residue is no longer orthogonal
to the pivot. For example, a pivot column with elements (0.5, 0.5, 0.5, 0.5)
on four ports and a later column (-1, 1, 1, 1) on the same ports give
r = 1.0, and the first residue element is -1 - 0.5 = -1.5, which is written
back as -1.0.

In exact arithmetic a residue has no larger 2-norm than the column it came
from, and no element exceeds that 2-norm. The saturation is therefore avoided
if the channel estimator scales its output so that each candidate's norm plus
alpha squared stays below 0.99 (in the units of Section 3.2), which leaves room
for the rounding of the earlier steps. That bound also keeps the coefficients
below 1.0. Weights of magnitude 1.0 or more saturate in the same way.

4 Schedule and throughput
=========================

4.1 Lanes and passes
--------------------

The lanes are row-parallel. Each lane contains a complex multiplier of four
16x18 radix-4 Booth multipliers with carry-save trees (partial products in one
stage, the sums in the next), two 40-bit accumulators (re, im) and a
round-and-saturate stage. Weights take two more stages, in which the
reciprocal multiplies the accumulated sum and the result is rounded at bit
23. A working SRAM word holds two rows. Lane 0 takes the even row and lane 1
the odd row, so a pass over a 20-row column reads 10 words in 10 slots. With
one lane each word is read twice, one row per slot, and a pass takes 20
slots. A third lane takes no part in the column passes, because the SRAM
returns only two elements a cycle.

The MGS runs as norm, scale, dot and update passes (Section 2.4). The
coefficient r_jk is rounded in ``pwc_pivot`` from the registered sum of the
lane accumulators. The weight phase reads Q1 from the working SRAM and takes
Q2 from ``pwc_pivot``. For each port pair b it steps through the ten terms
(l, k) with k of at least l, reading word 10k + b, and writes beat 8l + b of
the FIFO slot once the term k = 3 of layer l is accumulated. The 96 terms with
k < l are skipped, so the phase performs 160 complex multiply-accumulates
instead of 256, in 80 slots at two lanes instead of 128.

With three lanes, lanes 0 and 1 take layers 0 and 1 of a port pair in seven
slots, while the third lane computes layers 2 and 3 of the previous pair from
the column 2 and column 3 words held in flops. A ninth period of six slots
finishes the last pair, so the weight phase takes 62 slots.

Each lane takes its row index from registers of its own. ``pwc_seq``
registers the index of every lane in ``INDEX_GROUPS`` = 4 equal copies of 5
bits (``u_seq.operand_index``, 40 flops with two lanes), and each copy drives
the pivot row select and the Q2 select of one group of 8 element bits of its
lane. Flat synthesis merges flops of equal input, which in release 1.1 left
single flops driving the selects of both lanes through fanout trees of more
than 40 loads (Section 13.1). The copies therefore carry the keep attribute,
which the synthesis script places on their flops.

4.2 Pass order
--------------

The pass tables in ``pwc_seq`` are given below, with the idle slots inserted
ahead of each pass. The idle counts are the smallest that keep every read
behind the write it depends on and that start each scale pass 13 slots after
the last read of its norm pass, when the inverse square root is ready. With
two or three lanes, a pass of 10 slots fits in that window, so the update of
column j+2 runs inside the loop of column j+1. With one lane a pass takes 20
slots and the loop is left idle. A dot or update pass is named by its column
k and belongs to the step of the last scale pass before it.

=====  ======================  ====  ======================  ====
Pass   LANES = 1               Idle  LANES = 2 or 3          Idle
=====  ======================  ====  ======================  ====
0      norm, column 0          0     norm, column 0          0
1      scale, column 0         12    scale, column 0         12
2      dot, column 1           0     dot, column 1           0
3      dot, column 2           0     dot, column 2           0
4      dot, column 3           0     dot, column 3           0
5      update, column 1        0     update, column 1        0
6      update, column 2        0     update, column 3        0
7      update, column 3        0     norm, column 1          0
8      norm, column 1          0     update, column 2        0
9      scale, column 1         12    scale, column 1         2
10     dot, column 2           0     dot, column 2           0
11     dot, column 3           0     dot, column 3           0
12     update, column 2        0     update, column 2        0
13     update, column 3        0     norm, column 2          0
14     norm, column 2          0     update, column 3        0
15     scale, column 2         12    scale, column 2         2
16     dot, column 3           0     dot, column 3           0
17     update, column 3        5     update, column 3        5
18     norm, column 3          0     norm, column 3          0
19     scale, column 3         12    scale, column 3         12
20     weight phase            0     weight phase            0
=====  ======================  ====  ======================  ====

The five idle slots ahead of pass 17 wait for the coefficient of the dot pass
just before it. Elsewhere the coefficient is ready long before its update
pass. The next PRG starts in the slot after the last weight slot if its
working SRAM has been loaded, and the write-back pipeline of the weight phase
drains under its first passes.

4.3 Fixed loop
--------------

The lane accumulators feed back every cycle, so the path from the read of
column j's last element in its norm pass to the write of its first normalized
element has a fixed length of at most 20 cycles. Timing on this path is met by
logic design and cell choice, not by added stages. The built split is given
below. It is the planned split, except that the Newton-Raphson step holds two
multiplies instead of three (Section 3.4).

================================================  ======
Step                                              Cycles
================================================  ======
SRAM read into the lane input register            1
complex square, two stages, and accumulate        3
sum of the lane accumulators (``pwc_pivot``)      1
leading-zero count and even shift                 2
seed table                                        1
Newton-Raphson, two multiplies and a subtract     5
round to 18 bits, into the lane operand register  1
scaling multiply, two stages                      2
round half up and saturate                        1
SRAM write                                        1
total, ``LANES`` = 2 or 3 (limit 20)              18
================================================  ======

Each Newton-Raphson multiply takes a carry-save stage and an add stage, with
the subtract between them. With one lane the loop is 19 cycles, because the
first word of the scale pass is written only after its second row has been
computed in the following slot. A norm folded into the previous update pass
would add the update arithmetic to this path and make it 22 cycles, which is
why each column has a separate norm pass. An assertion in ``pwc_seq`` fails
any loop longer than 20 cycles. At first placement the loop paths had a worst
slack of +4.1 ps at SS with ideal clocks (r02).

4.4 Cycle budget per PRG
------------------------

The slots per PRG of the built schedule are given below for each value of
``LANES``. The totals were measured with the sustained workload in
engine-level runs (r01), and at two lanes also by the top-level testbench
(r03). The copy of the next PRG overlaps this time.

==========================  =========  =========  =========
Phase                       LANES = 1  LANES = 2  LANES = 3
==========================  =========  =========  =========
norm passes (4)             80         40         40
scale passes (4)            80         40         40
dot passes (6)              120        60         60
update passes (6)           120        60         60
weight phase                160        80         62
idle slots                  53         33         33
total (limit 512)           613        313        295
==========================  =========  =========  =========

The plan's figures (about 790, 456 and 410 cycles) were planning estimates.
The built schedule is shorter, because the weight phase skips the zero terms
of Q2 and because the loops of columns 1 and 2 are filled with update passes
at two and three lanes. One lane misses the limit. A third lane gains 18
cycles for 11,310 more cells (r01), so ``LANES`` stays at 2.

5 Memories
==========

The five SRAM macros are ASAP7 kit macros behind wrappers, as listed below.
Their Liberty models are typical only, so the constraints derate them by 10%.

======================================  ========================  =============  ======================================
Instance                                Macro                     Size (um)      Use
======================================  ========================  =============  ======================================
``u_intake_ram0``, ``u_intake_ram1``    ``fakeram_256x64``        16.72 x 42.00  intake banks, one PRG each
``u_work_ram0``, ``u_work_ram1``        ``fakeregfile_128x64``    8.36 x 33.60   working matrix, one per PRG in flight
``u_wfifo_ram``                         ``fakeregfile_128x64``    8.36 x 33.60   output FIFO, four slots of 32 words
======================================  ========================  =============  ======================================

The word layouts are given in the next table. An element occupies 32 bits,
with re (I) in the low half and im (Q) in the high half.

=================  ===================  ========================================================
Memory             Word address         Contents
=================  ===================  ========================================================
intake bank        ``user*8 + beat``    intake beat as received, ports 2b in [31:0] and 2b+1
                                        in [63:32], words past 8N not written
working SRAM       ``10*k + b``         rows 2b in [31:0] and 2b+1 in [63:32] of column k,
                                        b = 0 to 9 (words 0 to 39 used)
output FIFO        ``slot*32 + beat``   output beat 8l + b of the slot's weight set
=================  ===================  ========================================================

The engine starts a weight phase only when a FIFO slot is free, writes the
slot's 32 words, and then commits the slot with its indices. The write slot
moves only at a commit, so the slot stays reserved through the phase.
``pwc_outfifo`` sends committed slots in order and frees a slot when its beat
31 is accepted.

Each FIFO word is read into an output register that drives the
``m_axis_*`` ports. A skid register behind it takes the word already in flight
when the sink stalls, and a read is issued only when its word will find room.
Of the RAM inputs, ``m_axis_tready`` drives only the read enable and never the
read address.

Read data appears after the clock edge that samples the read address. Each
SRAM clock pin is driven from ``clk`` through a clock gate of its own, which
opens for every access of that port (Sections 6.3 and 12.4). While a gate is
closed the macro's read data holds the last word read, as with its read
enable low, and no logic takes the read data then. The write mask of each
register file is tied to all ones. An intake bank is written only while it is being filled and read only
while it is full. ``pwc_seq`` never reads and writes the same working SRAM
word in one cycle, and the FIFO writes only free slots and reads only
committed ones, so no macro sees a read and a write of one word together.

6 Clocks and resets
===================

6.1 Clocks
----------

The two clocks are asynchronous to each other. Their constraints are listed
below.

=========  ============================  ===============  ======================================
Clock      Period                        Uncertainty      Domain
=========  ============================  ===============  ======================================
``clk``    943 ps (func), 10 ns (shift)  30 ps setup,     intake, norm, selector, engine, FIFO,
                                         8 ps hold        core side of the crossings
``hclk``   2.5 ns (func)                 60 ps setup,     AHB-Lite slave, registers, interrupt
                                         8 ps hold
=========  ============================  ===============  ======================================

In test mode ``pwc_clk_mux`` feeds the fabric domain from ``clk``. The kit has
no MUX2 cell, so the mux is an instantiated ``INVx1_ASAP7_75t_L`` and
``AO22x2_ASAP7_75t_L`` pair (LVT), which synthesis cannot restructure.
``test_mode`` is static, so the AND-OR cannot glitch.

6.2 Resets
----------

``rst_n`` is asserted asynchronously. It passes through ``pwc_rst_sync`` (two
flops, asynchronous assertion, synchronous release) and then through two plain
``clk`` flops without reset, whose output ``core_rst`` is a synchronous reset
for all core flops. The two extra flops make both assertion and release
synchronous, so the reset tree is timed like any other path. No flop other
than the two in ``pwc_rst_sync`` has an asynchronous reset, because no ASAP7
scan flop has one. ``hresetn`` arrives synchronous to ``hclk`` and resets the
fabric flops directly, so the slave leaves reset on the same edge as the
master. What each reset alone does at the ports and registers is specified in
Emersonite-PWC Interface, Section 7.

6.3 Clock gates
---------------

Thirty-two ``pwc_icg`` instances wrap the kit's LVT clock gate
(``ICGx1_ASAP7_75t_L``), with SE driven by ``scan_en``. Every gate takes the
free-running ``clk``, so no clock passes two gates. Four unit gates clock
whole units, eight SRAM gates clock one macro port each, and twenty bank
gates clock one register bank each in place of its load enable. They are
listed below with the terms of each enable.

============================================  ==========================================  ================================================
Instance                                      Clocks                                      Enable
============================================  ==========================================  ================================================
``u_engine_icg``                              ``pwc_seq``, lanes, ``pwc_isqrt``,          engine busy, a full bank, a bank release, a FIFO
                                              ``pwc_pivot``                               commit, ``core_rst``
``u_select_icg``                              ``pwc_norm``, ``pwc_select``                an intake write, norm busy, select busy,
                                                                                          ``core_rst``
``u_outfifo_icg``                             ``pwc_outfifo``                             FIFO busy, a FIFO commit, ``core_rst``
``u_intake_icg``                              ``pwc_intake``                              ``s_axis_tvalid``, ``write_en``, ``write_close``,
                                                                                          ``frame_error``, a selection, a bank release,
                                                                                          ``core_rst``
``u_intake_ram0.u_icg``, ``u_intake_ram1``    intake SRAM ``clk``                         ``intake_ce`` of the bank (intake write or copy
                                                                                          read)
``u_work_ram0.u_read_icg``, ``u_work_ram1``   working SRAM ``rclk``                       engine active, no pass gap, the SRAM's bank
``u_work_ram0.u_write_icg``, ``u_work_ram1``  working SRAM ``wclk``                       ``work_wen`` of the SRAM (copy or engine write)
``u_wfifo_ram.u_read_icg``                    FIFO SRAM ``rclk``                          a committed slot unread
``u_wfifo_ram.u_write_icg``                   FIFO SRAM ``wclk``                          ``fifo_wen`` (weight beat write)
``u_pivot.g_pair[0..9].u_icg``                pivot rows 2p and 2p+1                      ``pivot_write``, ``pivot_pair`` = p
``u_pivot.g_q2[0..3].u_icg``                  Q2 entries of column 0, 1, 2, and Q2[2][2]  ``pivot_write`` of pair 8 (columns 0 to 2) or
                                                                                          pair 9 (column 2)
``u_pivot.g_coeff[1..3].u_icg``               projection coefficient of column k          ``coeff_load``, ``coeff_column`` = k
``u_intake.u_beat_icg``                       ``write_addr``, ``write_data``              ``s_axis_tvalid``
``u_outfifo.u_output_icg``                    ``m_axis_tdata``, ``m_axis_tuser``          output register load
``u_outfifo.u_skid_icg``                      skid data, last and user                    skid register load (``m_axis_tready`` low with
                                                                                          a word in flight)
============================================  ==========================================  ================================================

Every unit and SRAM enable is an OR or AND of flop outputs. The intake and
FIFO bank enables and the intake unit enable also take ``s_axis_tvalid`` or
``m_axis_tready``, within their port budgets. ``core_rst`` opens every unit
gate, so that the synchronous reset reaches the gated flops. The SRAMs and
the banks have no reset, so their gates stay closed in reset. The engine gate
also stays open for the one-cycle pulses of ``pwc_seq``, because a pulse needs
an edge to end, and the intake gate likewise for its own pulses. The
crossings and the register file run on the ungated clocks. Section 12.4
gives the reasons for each enable and what a gated SRAM's outputs do.

A unit with no work has its gate closed, so that its flops see no edge of
``clk``, and register accesses open no gate. With ``scan_en`` at 1 every gate
passes every edge of ``clk``. ``make check-gates`` shows this for the three
gates of release 1.0, and ``make check-power-gates`` for the other
twenty-nine: each runs while its unit works, stops while the block is idle,
passes every edge in scan, and the intake gate passes every edge in core
reset.

6.4 Crossings
-------------

Every crossing ends in a ``pwc_sync`` (two flops) or in a register loaded
under a synchronized handshake. ``pwc_sync`` has a synchronous reset with a
reset value set per instance, as listed below.

======================  ========  ==============================  ===========
Instance                Clock     Signal                          Reset value
======================  ========  ==============================  ===========
``u_req_sync``          ``clk``   configuration request           0
``u_ack_sync``          ``hclk``  configuration acknowledge       0
``u_missing_sync``      ``hclk``  configuration-missing level     0
``u_event_req_sync``    ``hclk``  event requests (2)              1
``u_event_ack_sync``    ``clk``   event acknowledges (2)          1
======================  ========  ==============================  ===========

The configuration crosses to the core in a four-phase handshake with a
holding register that has no reset. The holding register loads only when a
transfer starts, with the request and the synchronized acknowledge low and the
request low for the two previous ``hclk`` cycles. The core captures it on the
synchronized rising edge of the request. The two-cycle quiet period covers a
core that still acts on a request that fell up to three ``clk`` cycles
earlier, which fit in two ``hclk`` cycles at the lowest functional ``clk``
(Emersonite-PWC Interface, Section 7), and the two cycles that the
synchronizers need after a fabric reset.
The first case arises when a core reset drops the acknowledge while the
request is up, so that the core captures the set again after its reset. After
a fabric reset, COMMIT_PENDING and the configuration-missing level take two
cycles as well, so a load comes no earlier even without the quiet period. An
own assertion fires if the holding register changes while the request is up
or inside the quiet period (Emersonite-PWC Verification Plan, Section 3). A
copy of the RTL without the quiet condition fails it in the core reset runs
of the testbench and passes every testbench check at the ports.

Each event class crosses back in its own four-phase handshake behind a
two-bit saturating counter of pending events. The event synchronizers and the
fabric's event acknowledge reset to 1. A request that is up when the fabric
leaves reset is then taken as delivered, and the core launches no request
until it sees the acknowledge low, so a reset of either side can lose an event
but never creates one. The core's configuration-missing level is synchronized
to ``hclk`` and makes the fabric resend the configuration after a core reset.

7 Floorplan
===========

The outline is a 3:2 rectangle, wide east-west, sized for 54% utilization
(Section 11.1). The flow sizes it from the scan netlist. At RTL freeze the
die of release 1.x was 157.086 x 104.760 um (16,456 um2) with a core of
154.926 x 102.600 um (r07). Release 2.0 is sized again for its own netlist,
to a die of 155.034 x 103.410 um (16,032 um2) with a core of 152.874 x
101.250 um (Section 14). The outline is fixed in the flow settings, and the
sign-off limits hold every release to a die area of at most 16,460 um2 and a
width over height of 1.49 to 1.51. The sign-off configuration of release 2.0
adds its derived die area as a goal.

The macros follow the data flow from west to east. Each macro has its pins on
one edge, on M4, and that edge faces the logic it serves. Their places are
listed below. At first placement the floorplan check found every macro at its
place and orientation (r02).

======================================  ===========  =========  ==================================================
Macro                                   Orientation  Pins face  Place
======================================  ===========  =========  ==================================================
``u_intake_ram0``, ``u_intake_ram1``    MY           east       side by side, halfway up the west edge, with an
                                                                8.01 um channel between them (at least 6 um)
``u_work_ram0``, ``u_work_ram1``        MY           east       stacked, pin edge at 45% of the core width,
                                                                centred on the core height
``u_wfifo_ram``                         R0           west       east edge, centre
======================================  ===========  =========  ==================================================

Every macro carries a hard placement blockage over itself and a 2 um halo.
The channel between the intake SRAMs carries the pins of the western SRAM and
has a soft blockage, so the global placer stays out but repair buffers may
land there. The southwest corner (20 um square) stays free of macros for the
clock entry, the reset synchronizer and the scan ports.

No region constraints are used. The macro and pin places are chosen so that
the global placer puts the norm unit, selector and copy path between the
intake SRAMs and the working SRAMs, the lanes, ``pwc_isqrt`` and
``pwc_pivot`` against the working SRAM pins, and the register file and
synchronizers under the north edge. Read data must reach the lane registers
in the read cycle, and at first placement the SRAM read paths kept at least
384 ps of slack (Section 11.3).

Each interface sits on the edge from which its data flows, as the table shows.
Pins are on M4 on the west and east edges and on M5 on the north and south
edges.

===========  =====  ============================================================
Edge         Pins   Ports
===========  =====  ============================================================
west         67     ``s_axis_*``, above the intake SRAMs
east         87     ``m_axis_*``, clear of the FIFO SRAM span
north        89     ``h*``, ``irq``
south        20     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
                    ``scan_in[7:0]``, ``scan_out[7:0]``, all within 10 um of
                    the southwest corner
===========  =====  ============================================================

The flow routes signals on M2 to M7, within the limit of M7. M8 and M9 carry
power only.

8 Clock tree
============

The clock enters at the southwest corner. The tree is built from the ``clk``
pin by the tree builder, with clock wires estimated on M5, so that gated and
free branches are balanced together. Clock buffers and the ``pwc_icg``
cells are LVT, because an RVT tree across the die comes to about 370 ps at SS.
Leaf clusters hold at most 30 registers within 40 um, which keeps clock-pin
slew under 60 ps at TT. The eight SRAM gates, which drive the
SRAMs' clock pins through a buffer each, are taken off the net before the
build and hung on the register tree afterwards, one buffer chain for each
SRAM. The chain's feed
and length are chosen so that the SRAM's clock pins, behind their gates,
arrive at the mean register arrival. A buffer at the
``clk`` pin drives the wire to the root.

Insertion delay must be at most 350 ps and skew at most 80 ps at both SS and
FF, over every sink. The routed block of release 2.0 meets both, as given
below (r18, own check on the extracted layout without derates; release 1.2,
r14, had 269.3 to 317.1 and 47.8 ps at SS, 171.4 to 207.5 and 36.1 ps at
FF). The tree has 366 buffers and inverters, all LVT, and 32 clock gates,
and no net drives more than 30 loads. The release 1.2 ECO moved the leaf
buffers of pivot pair gates 4 and 5 next to their registers (Section 13),
which cut the clock-pin slew at TT from 56.9 ps (r12) to 42.1 ps (r14). In
release 2.0 the tree stage itself moves every leaf buffer that stands more
than 10 um from the centre of its registers to that centre, and then
removes the builder's delay buffers that the move made surplus (Section
14.3). The worst clock pin at TT sees 43.8 ps, at a lane register (r18).

======  ==========================  ==========
Corner  Insertion delay (ps)        Skew (ps)
======  ==========================  ==========
SS      288.0 to 339.6              51.6
FF      180.5 to 219.7              39.2
======  ==========================  ==========

The eight SRAM clock pins arrive -18.0 to +8.8 ps from the mean arrival at
SS and -13.8 to -2.5 ps from it at FF, inside the span of the registers
(r18, estimates, because each pin's load comes from the typical view). The
port registers lie -16.7 to +17.6 ps (intake) and -3.4 to +12.6 ps
(weights) from the mean arrival at SS. The sign-off, which times the tree
on its own parasitics, finds every port register within 18.4 ps of its
mean arrival at SS (limit 47.2 ps, r18). Timing figures of earlier sections
that name r02 were taken with ideal clocks.

9 Power grid and threshold voltage
==================================

The grid runs VDD and VSS rails on M1 and M2, straps on M5 and M6, and a mesh
on M8 and M9. The M9 straps are the block's supply pins. M7 carries signals
only. Each macro connects to the M5 straps over its M4 pins. M8 straps are
0.6 um wide at a 10.8 um pitch, because the M6 and M7 pads of the M5 to M8
via stacks are as tall as the M8 strap is wide and M6 allows 0.64 um. M9
straps are 1.6 um wide and come in pairs, VDD to the west and VSS to the
east of a centre line 1.6 um apart. The grid stage finds the SRAMs, puts a
pair over the middle of each SRAM column, and adds pairs so that no two
pairs, and no die edge and its nearest pair, lie more than 21.6 um apart:
nine pairs, at x = 9.44, 21.81, 34.17, 50.39, 66.60, 87.91, 109.21, 130.51
and 151.82 um in release 1.x, and at x = 9.44, 21.81, 34.17, 49.93, 65.69,
86.71, 107.73, 128.74 and 149.76 um on the outline of release 2.0 (r16). It
stops if a rail misses an SRAM or an edge. Static IR drop
must be at most 3% on each rail (Section 11.4). The whole sign-off of
release 2.0 found 1.24% on VDD and 1.18% on VSS (8.70 mV and 8.29 mV), both
at the clock buffer ``clkbuf_leaf_81_engine_clk`` near (72.6, 21.9) um, at
the power of the workload (r18). Release 1.2 found 0.98% and 0.90% at the
same part of the engine's tree on its wider die (r14). The drop is an
estimate, because that power rests in part on the typical-only SRAM views.
Release 1.0 found 2.11% and 1.79% at the FIFO SRAM (r10).

Flops are RVT. Logic is mapped to RVT and LVT, and SLVT is used only where the
fixed loop needs it. The final netlist must hold at least 35% RVT and at most 25% SLVT by standard-cell
count, not counting tap, fill and decap cells. The SLVT cap and the loop
compete, so the Vt count is taken on each placed netlist. The count of the
final netlist of release 2.0 is given below (r18). Release 1.2 had 45,310
RVT and 1,654 LVT cells (r14).

==========  =======  ======
Vt          Cells    Share
==========  =======  ======
RVT         45,359   95.5%
LVT         2,122    4.5%
SLVT        0        0.0%
total       47,481
==========  =======  ======

No SLVT was needed. The LVT cells are the clock tree and the cells that
setup repair moved to LVT.

10 Test
=======

The block has full scan. Every flop except the two in ``pwc_rst_sync`` is a
scan flop on one of eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
stitched in placement order and balanced within 10%, and no chain ends on
the first stage of a crossing. The chain lengths of the current release are
given in Emersonite-PWC Integration, Section 6. The kit's
scan flop (SDFH) has only a QN output, so every flop inverts the data
shifted through it. A chain of odd length delivers its pattern inverted, and
test patterns must allow for each chain's parity.

The chains shift at 100 MHz on ``clk`` with both ``test_mode`` and
``scan_en`` at 1. ``test_mode`` clocks the fabric domain from ``clk`` and
bypasses the core reset synchronizer, so one clock pin shifts all flops.
``make check-scan`` shifts a pattern through each chain of the final netlist
in these conditions and checks it at ``scan_out``. All eight chains pass
(r18).

11 Sizes and margins
====================

11.1 Area and outline
---------------------

Utilization is the standard-cell area of the scan-inserted netlist plus the
macro area, over the core area. The macro area follows from the LEF sizes::

   2 x 16.72 x 42.00 um  = 1404 um2   (intake)
   3 x  8.36 x 33.60 um  =  843 um2   (working SRAMs and FIFO)
   total                  = 2247 um2

The plan estimated about 5,200 um2 of cells at two lanes. For 54% utilization
that needed (5,200 + 2,250) / 0.54 = 13,800 um2, a core of about 144 x 96 um.
The frozen RTL synthesizes to 45,090 cells and 5,979 um2 of standard cells
(8,181 um2 with the macros at their Liberty area), and the scan swap raises
the cell area to 6,335 um2 (r07). The die is the 3:2 rectangle, and the core
lies 1.08 um in from each of its edges. The derivation with the built figures
is::

   (6,335 + 2,247) um2 / 0.54           = 15,893 um2
   core on the row and site grid        = 154.926 x 102.600 um = 15,895 um2
   die, ratio 1.4995                    = 157.086 x 104.760 um = 16,456 um2
   utilization                          = 8,582 / 15,895 = 53.99%

The cell area is 22% over the plan, so the core grows by 7% in each direction
against the plan's 144 x 96 um.

Release 1.1's clock gates took the load-enable muxes of 20 register banks
out of the netlist, and release 2.0 registers the row index once per lane
and select group (Section 4.1). Release 2.0 synthesizes to 42,703 cells, and
the scan swap gives 6,103.9 um2 of cells (r16). Its outline is derived by
the same rule, by the floorplan stage with no outline set::

   (6,103.9 + 2,247.2) um2 / 0.54       = 15,465 um2
   core on the row and site grid        = 152.874 x 101.250 um = 15,478 um2
   die, ratio 1.4992                    = 155.034 x 103.410 um = 16,032 um2
   utilization                          = 8,351.1 / 15,478 = 53.95%

The die is 2.6% smaller than that of release 1.x, 2.052 um narrower and
1.350 um lower. The first development build (r15) selected each group's
bits from the pivot in a form that Icarus cannot elaborate, synthesized to
6,148.2 um2 after the scan swap and was sized to 155.412 x 103.680 um. The
form of r16 selects the same bits and is 44 um2 smaller.

11.2 Intake SRAM placement
--------------------------

At the plan's 96 um core height, the two intake SRAMs stacked on the west edge
would take 2 x 42.00 um plus halos, 88 um, and leave 8 um for the 67 intake
pins and the clock and scan corner. Side by side they take 42 um of height and
2 x 16.72 + 8.01 = 41.45 um of width from the west core edge, with the channel
between them for the intake wires and the pins of the western macro. The plan
allowed stacking if the core at RTL freeze is at least 100 um high. The core
is 102.60 um high at RTL freeze, so stacking would leave about 15 um, but the SRAMs stay
side by side and the floorplan check holds them there. The intake pins sit on
the west edge above the SRAMs, a span of about 28 um.

11.3 SRAM read path
-------------------

Read data must reach the lane input registers (and, for the intake banks, the
copy registers) in the cycle in which it is read. The budget is an estimate,
because the macro models are typical only::

   clock period                       943 ps
   setup uncertainty                  -30 ps
   clock-to-data 218 ps + 10% derate  -240 ps
   left for wire, select and setup    673 ps

Even with the full 80 ps skew against the path, about 590 ps remain. The
address and enable setup of the macros is 50 ps, 55 ps with the derate. The
placed slack of the read paths at SS with ideal clocks is given below (r02,
estimates).

=================================  ===============
Read data of                       Worst slack (ps)
=================================  ===============
working SRAMs, to the lane input   +384.7
intake SRAMs, to the copy path     +479.6
FIFO SRAM, to the output register  +492.5
=================================  ===============

11.4 IR drop
------------

The static drop must be at most 3% on each rail, 21 mV of the 0.7 V typical
supply at which it is analysed, from the block's M9 pins to its cells. The
macros are budgeted at 1.8 mW for each 256x64 macro and 1.4 mW for each 128x64
macro on top of their Liberty power::

   2 x 1.8 mW + 3 x 1.4 mW = 7.8 mW   (about 11 mA at 0.7 V)

The logic power comes from the power analysis with the activity of the
sustained workload (Section 12). The drop of the chip grid up to the block's pins adds to the block's own,
and how the limit is shared between the two levels is set by chip
integration (Emersonite-PWC Integration, Section 5).

11.5 Throughput
---------------

The requirement is one weight set every 512 core cycles, 483 ns at 1.06 GHz.
The sustained-workload testbench run (test=workload) prints ``FIGURE
cycles_per_prg``, the mean interval between weight sets once the pipeline has
filled, and the sign-off goal holds it to 512. It measures 313 cycles (295 ns)
at two lanes (r03), a margin of 199 cycles (39%). The intake needs 256 beats
for a PRG of 32 candidates and fewer at lower counts, so the engine sets the
pace and the second intake bank absorbs the difference.

12 Power
========

12.1 Release 1.0
----------------

The sign-off's power analysis runs the routed netlist on the sustained
workload (test=workload, 20 PRGs of 32 candidates, 6,392 ns) at TT with the
extracted parasitics, and sums the power of every instance. For release 1.0
(r10) it gave 51.1 mW, split by the sign-off's own groups as follows.

======================  ======  ==============================================
Group                   mW      Note
======================  ======  ==============================================
SRAM macros             31.3    23.5 from the clock pins of the SRAM views,
                                7.8 from the macro budget that the sign-off
                                adds as a constant
combinational           9.4
sequential              6.9     4,884 registers
clock network           3.6     tree buffers and the three clock gates
total                   51.1    of which 0.65 mW is leakage
======================  ======  ==============================================

The SRAM views charge 1.345 pJ on each edge of each clock pin, whether the
port is accessed or not, so a clock pin that runs on every cycle of ``clk``
costs 2.85 mW at 1.06 GHz. Every SRAM clock pin ran on the ungated ``clk``
(eight pins: one per intake SRAM, two per register file). The SRAM figures
rest on the typical-only views and are estimates. The 7.8 mW budget is
1.8 mW per 256x64 macro and 1.4 mW per 128x64 macro (Section 11.4). It does
not depend on activity, and no change to the design moves it.

The power by unit is given below, as ``make power-units`` reports it from the
sign-off's instance table. Combinational cells that carry no unit name are
counted in the unit whose registers their outputs reach, and tree buffers
that clock registers of several units are counted under clock tree.

==================  ======  ==========  =============  ======  =====
Unit                SRAM    sequential  combinational  clock   total
==================  ======  ==========  =============  ======  =====
``g_lane[0]``       .       1.59        3.31           0.37    5.27
``g_lane[1]``       .       1.61        3.35           0.14    5.10
``u_pivot``         .       1.18        0.37           0.10    1.65
``u_norm``          .       0.50        0.98           0.11    1.59
``u_isqrt``         .       0.63        0.82           0.10    1.54
``u_seq``           .       0.71        0.04           0.12    0.86
``u_intake``        .       0.27        0.11           0.03    0.41
``u_select``        .       0.20        0.03           0.01    0.24
``u_outfifo``       .       0.05        0.01           0.02    0.08
other logic         .       0.16        0.02           0.04    0.22
``u_intake_ram0``   2.99    .           0.11           0.02    3.12
``u_intake_ram1``   2.98    .           0.00           0.02    3.01
``u_work_ram0``     5.84    .           0.11           0.04    5.99
``u_work_ram1``     5.84    .           0.07           0.04    5.95
``u_wfifo_ram``     5.84    .           0.05           0.04    5.92
clock tree          .       .           .              2.38    2.38
macro budget        7.80    .           .              .       7.80
total               31.29   6.87        9.38           3.59    51.13
==================  ======  ==========  =============  ======  =====

Other logic is ``u_regs``, ``u_cdc``, ``u_rst_sync``, ``u_hclk_mux``, the top
level and its three clock gates. Logic that drives an SRAM's address and data
pins is counted with that SRAM.

12.2 Duty on the workload
-------------------------

``make duty`` runs the workload of the sign-off bench with counters bound into
the RTL, and counts the cycles of ``clk`` after core reset (6,744) in which
each access or load is requested. The SRAM ports and the wide register banks
are listed below.

==============================  =========================================  =====  ======
Port or bank                    Request                                    Bits   Duty
==============================  =========================================  =====  ======
intake SRAM 0 and 1, ``clk``    intake write or copy read of the bank      .      42.7%
working SRAM 0 and 1, ``rclk``  engine read of the SRAM                    .      41.5%
working SRAM 0 and 1, ``wclk``  copy or engine write of the SRAM           .      20.8%
FIFO SRAM, ``rclk``             read of a committed slot                   .      9.5%
FIFO SRAM, ``wclk``             weight beat write                          .      9.5%
pivot column, per row pair      scaling pass write of the pair             64     1.2%
Q2 entries, four groups         scaling pass write of rows 16 to 18        192    0.3%
projection coefficients         dot pass end of the column                 108    0.6%
lane row registers, per lane    an operation in lane stage 1               320    83.0%
intake beat register            accepted beat (valid beat)                 72     75.9% (83.3%)
FIFO output register            word into ``m_axis_tdata``                 84     9.5%
FIFO skid register              word held while ``m_axis_tready`` is low   85     0.0%
norm running total              squared beat valid                         66     75.9%
selector entries                entry load                                 164    1.1 to 3.6%
sequencer PRG records           copy start, engine start                   144    0.3%
==============================  =========================================  =====  ======

The engine gate is open in 93.6% of these cycles, the norm and selector gate
in 76.5% and the FIFO gate in 10.7%. The intake's registers change only on
an accepted beat or a one-cycle pulse, and its gate, which takes the valid
beat (Section 12.4), is open in 83.4%. The workload holds ``m_axis_tready``
high, so the skid register never loads in it.

12.3 Measures and expected savings
----------------------------------

A clock gate in front of a port or bank removes the power of the cycles in
which its enable is low. For an SRAM clock pin that is (1 - duty) x 2.85 mW.
For a register bank the clock-pin power of its flops scales the same way, and
the load-enable mux that recirculated the held value goes away. The expected
savings on the workload are given below.

==========================================  ===========  ==================
Measure                                     Pins, flops  Saving (mW)
==========================================  ===========  ==================
intake SRAM clock gates                     2 pins       3.3 (estimate)
working SRAM read clock gates               2 pins       3.3 (estimate)
working SRAM write clock gates              2 pins       4.5 (estimate)
FIFO SRAM read and write clock gates        2 pins       5.2 (estimate)
pivot column, Q2 and coefficient gates      940 flops    about 1.0
intake unit and beat register gates         158 flops    about 0.1
FIFO output and skid register gates         169 flops    below 0.1
total                                                    about 17.4
==========================================  ===========  ==================

The SRAM savings are estimates, because they rest on the per-edge energy of
the typical-only views. Each new gate costs its own clock power, about as
much as two flops. The remaining banks are left on their unit clocks. The lane row registers
load in 83% of cycles, so a gate would save about 0.1 mW, and it would split
the clock paths of the loop's tightest setup paths (from ``x`` into the rows)
and lose their common-path credit, about 10 ps of OCV at SS. They stay on
the engine clock. The norm running total loads in 76% of cycles and its unit gate is
already closed for the rest. The selector entries, the sequencer records and
the crossing registers are gated by their unit clocks, are at most 164 bits
each, and together hold under 0.3 mW of clock-pin power. The other lane
pipeline registers load in every engine cycle. The plan therefore expects
about 33.7 mW on the workload, 34% below release 1.0, against the target of
40.9 mW (20%).

12.4 Design
-----------

Each SRAM port has its own ``pwc_icg`` inside the SRAM wrapper, in front of
the macro's clock pin. Its enable is a registered access request, an AND or
OR of flop outputs that covers every access of the port, so the enable
settles early in the cycle and meets the gate's setup at SS with no path
from a port. The terms are listed in Section 6.3. Two enables are wider than
the access. The working SRAM read gate opens for every slot that can issue a
read (engine active, no pass gap, this SRAM's bank), whether or not the FIFO
stalls the slot. The FIFO read gate opens while any committed slot is unread,
so ``m_axis_tready`` stays off the gate's enable.

While its clock is stopped, a macro's read data output holds the last word
read, exactly as it does with its read enable low on a running clock, and
its contents are unchanged. No logic uses the read data in such a cycle. The
lane input registers load ``work_rdata`` on every engine cycle, but only the
cycle after a read carries an operation (``lane_op``), and an idle stage's
result is never written or summed into a pass. The copy takes
``intake_rdata`` only in the cycle after a copy read. The FIFO takes its read
data only with ``inflight`` set, which is one cycle after an issue. Every
read is inside its gate's enable, so the gate passes the clock edge of every
read.

Each bank gate replaces a load enable. The flops of the bank now load on
every edge of their gated clock, and the gate opens only with the old load
condition, so the bank loads in exactly the cycles it loaded before. Every
bank gate is fed from the free-running ``clk``, never from a unit's gated
clock, so no clock passes two gates. Each bank's load condition implies that
its unit's gate is open (the pivot, Q2, coefficient and lane loads come with
engine work, and the FIFO output and skid loads with FIFO work), so the bank
loads on the same edges as before. The bank flops have no reset, and so
their gates need not open in reset.

The intake has a unit gate like the three of release 1.0. Its registers
change only on an accepted beat, while a one-cycle pulse (``write_en``,
``write_close``, ``frame_error``) is up, at a selection, or at a bank release.
The gate takes ``s_axis_tvalid`` in place of the accepted beat, and the beat
register's gate likewise, so that the port reaches each gate through one
gate level, without the ready logic and its fan-out. The beat register then
loads every valid beat, accepted or not, and only a beat marked by
``write_en`` is written or summed. The intake's flops have a synchronous
reset, so ``core_rst`` opens its unit gate.

Every gate passes every edge of ``clk`` with ``scan_en`` at 1, so scan shift
reaches every flop and every macro clock pin as before. Each gate's enable is
timed against the gate's clock pin as a clock-gating check in both modes at
every corner, and the sign-off's slack check includes these checks.

Each macro gate is placed 3 um from the middle of its macro's clock pins, on
the side that faces the logic, just clear of the 2 um halo. An ICGx1 alone
would drive the pin's 25 fF with about 235 ps of slew at SS, over the SRAM
view's limit of 227 ps, so a BUFx8 clock buffer beside the gate drives the
pins. The buffer chain that brings the SRAM to the mean register arrival
(Section 8) now drives the gates' clock pins, and its feed and length are
chosen on the arrival at the macro's clock pins behind gate and buffer.

12.5 Result
-----------

The sign-off of release 1.1 (r12) gave 33.49 mW at TT on the workload,
17.64 mW (34.5%) below the 51.13 mW of release 1.0 (r10) and below the
target of 40.9 mW. The groups of the sign-off compare as follows.

======================  =====  =====  ======  =======================================
Group                   r10    r12    change  Note
======================  =====  =====  ======  =======================================
SRAM macros             31.29  14.97  -16.32  r12: 7.17 from the pins of the SRAM
                                              views, 7.80 from the macro budget
combinational           9.38   9.47   +0.09
sequential              6.87   5.95   -0.92
clock network           3.59   3.11   -0.48   r12: tree buffers and 32 clock gates
total                   51.13  33.49  -17.64  of which 0.65 mW is leakage in both
======================  =====  =====  ======  =======================================

The power by unit of r12 is given below with the total of each unit in r10,
both from ``make power-units`` on the sign-off's instance tables. Units are
counted as in Section 12.1, and other logic now holds the four unit gates.
The SRAM and bank gates sit inside the SRAM wrappers and units, and are
counted with them.

==================  =====  ==========  =============  =====  =====  =====  ======
Unit                SRAM   sequential  combinational  clock  r12    r10    change
==================  =====  ==========  =============  =====  =====  =====  ======
``g_lane[0]``       .      1.57        3.43           0.30   5.30   5.27   +0.03
``g_lane[1]``       .      1.60        3.34           0.26   5.19   5.10   +0.09
``u_pivot``         .      0.34        0.35           0.12   0.81   1.65   -0.84
``u_norm``          .      0.50        0.97           0.12   1.59   1.59   +0.01
``u_isqrt``         .      0.62        0.81           0.10   1.53   1.54   -0.02
``u_seq``           .      0.71        0.04           0.22   0.97   0.86   +0.10
``u_intake``        .      0.24        0.11           0.20   0.56   0.41   +0.15
``u_select``        .      0.20        0.03           0.01   0.24   0.24   0.00
``u_outfifo``       .      0.03        0.01           0.03   0.07   0.08   -0.02
other logic         .      0.16        0.02           0.08   0.25   0.22   +0.03
``u_intake_ram0``   1.35   .           0.11           0.02   1.48   3.12   -1.64
``u_intake_ram1``   1.34   .           0.01           0.02   1.37   3.01   -1.64
``u_work_ram0``     1.90   .           0.11           0.02   2.03   5.99   -3.95
``u_work_ram1``     1.90   .           0.07           0.03   2.00   5.95   -3.95
``u_wfifo_ram``     0.67   .           0.06           0.01   0.74   5.92   -5.18
clock tree          .      .           .              1.57   1.57   2.38   -0.81
macro budget        7.80   .           .              .      7.80   7.80   0.00
total               14.97  5.95        9.47           3.11   33.49  51.13  -17.64
==================  =====  ==========  =============  =====  =====  =====  ======

The SRAM views' share fell from 23.49 to 7.17 mW, a saving of 16.32 mW
against the 16.3 mW that Section 12.3 expects of the eight SRAM gates. The
FIFO SRAM, whose pins now run in about a tenth of the cycles, saved the
most. The rest of the block saved 1.32 mW against about 1.1 mW expected of
the bank and intake gates. ``u_pivot`` and the clock tree that several units
share fell by 1.65 mW between them, while ``u_intake`` and ``u_seq`` gained
0.25 mW, nearly all of it in the clock buffers counted with them. In all,
the block draws 33.49 mW against the 33.7 mW that the plan expects. The SRAM
figures are estimates, because they rest on the per-edge energy of the
typical-only views, and 7.8 mW of the SRAM group is the macro budget that
the sign-off adds as a constant.

Two other figures moved with the gates. The clock-pin slew at TT rose from
37.9 ps (r10) to 56.9 ps (r12) against the limit of 60 ps, and the worst pin
is ``u_pivot.g_pair[4].stored[0]``, one of the pivot pair registers. The
outline keeps its release 1.0 size, while the gates took the load-enable
muxes of the twenty banks out of the netlist, so the utilization at the
floorplan is 52.50% against the 54% at which the outline was sized (Section
11.1)::

   (6,098.5 + 2,247.2) um2 / 15,895 um2 = 52.50%

The floorplan check lists this utilization as an open item, outside its
target of 54 +/- 1%.

13 Timing and clock ECO (release 1.2)
=====================================

Release 1.1 met every target with two thin margins: setup slack at SS of
+0.56 ps and a clock-pin slew at TT of 56.9 ps against the sign-off's 60 ps
(r12). Release 1.2 asks for at least +5 ps and at most 45 ps, reached by an
ECO on release 1.1's routed database, so that the RTL, the netlist's logic,
the outline and every other target stay as they are.

13.1 Causes
-----------

The worst setup path ran from the row index register
``u_seq.operand_index[7]`` through the pivot's row select into the lane
operand register ``g_lane[0].u_lane.y[19]``. Each lane's row index drives
the 10-to-1 select of 32 bits over the pivot pairs and the Q2 select, so
its bits fan out widely, and three weak drivers of loaded nets carried the
path: the index flop (SDFHx1, 154 ps into 11.5 fF), the select's last gate
(AO21x1, 118 ps into the 11.9 fF wire to the lane, whose 187 ps of slew
cost 65 ps of setup time at the register) and, on the next path from
``operand_index[6]``, an INVx1 driving two fanout buffers at 242 ps of slew
(r13).

The clock-pin slew came from two leaf nets of the pivot pair gates 4 and 5,
whose BUFx16f buffers the tree builder left by the gates, 20 um west of
their ten registers each, at the end of a long leaf wire (r13).

13.2 Fixes
----------

The ECO runs in two rounds, each routed and extracted before the next is
judged. The clock round moves the buffer of every clock net whose register
pins see more than 44 ps at TT to the centre of those pins, which are the
two leaf nets above; the long wire then lies ahead of the buffer, on the
net that drives eight leaf buffers and no register. The timing round sizes
at the cause: the repair, with a 12 ps margin on the extracted layout, took
the index flop to SDFHx2 and moved the INVx1, the AO21x1 and two gates of
the select and of a lane adder path to LVT. It added no cell, so splitting
the index nets or cloning the index registers was not needed. Hold is
repaired only where it is negative, which it was not. Only the nets that a
round changes lose their wires, and the router rerouted some neighbours to
clear its markers.

13.3 Result
-----------

=============================  ==================  ==================
Figure                         Release 1.1 (r12)   Release 1.2 (r14)
=============================  ==================  ==================
Setup slack at SS, func        +0.56 ps            +12.64 ps
Hold slack at FF, func/shift   +5.81/+5.16 ps      +5.65/+5.11 ps
Clock-pin slew at TT           56.9 ps             42.1 ps
Power at TT, workload          33.49 mW            33.49 mW
Cells resized / moved / added  \-                  5 / 2 / 0
Nets with new wires            \-                  97
=============================  ==================  ==================

The worst setup path is now a lane's write-back path from
``g_lane[1].u_lane.x[10]`` into ``rows_re[16]`` (+12.64 ps); the row select
paths lie above it. The worst clock pin is the reset synchronizer's first
stage (42.1 ps), whose net the ECO does not touch. The sign-off's frozen
check holds ports, pins, their order, the outline, the logic, the placement
and the clock tree to release 1.1's but for the two moved buffers.

14 Derivative on a recovered outline (release 2.0)
==================================================

Release 1.1's clock gates took the load-enable muxes of 20 register banks
out of the netlist after the outline had been fixed, so the cells after the
scan swap fell from 6,335 to 6,099 um2 and the utilization on the outline of
release 1.0 to 52.50%. Release 2.0 is a derivative with the same function
on a smaller outline, sized again for the netlist that it ships at the 54%
of Section 11.1. Its die and pin places differ from release 1.x, so it is
not a drop-in replacement. It keeps the RTL of release 1.2 apart from the
row index registers of Section 14.4, and its scan, modes, constraints and
sign-off limits. It must reach the margins of release 1.2 in its own flow
stages, without an ECO on a routed database.

14.1 Outline
------------

The outline follows from the shipped netlist by the rule of Section 11.1,
which gives a die of 155.034 x 103.410 um, 2.6% smaller in area than that
of release 1.x (r16). The floorplan stage places the macros by the rules of
Section 7, which scale with the core, so the design of the floorplan moves
onto the new outline unchanged. The macro origins are listed below.

=============================  =====================  =====================
Macro                          Release 1.x (um)       Release 2.0 (um)
=============================  =====================  =====================
``u_intake_ram0``              (1.080, 32.400)        (1.080, 30.240)
``u_intake_ram1``              (25.812, 32.400)       (25.812, 30.240)
``u_work_ram0``                (62.424, 56.160)       (61.506, 54.000)
``u_work_ram1``                (62.424, 17.280)       (61.506, 15.120)
``u_wfifo_ram``                (147.636, 34.560)      (145.584, 34.560)
=============================  =====================  =====================

The macro rows lie on a 2.16 um grid, so the SRAMs west of the lanes sit
2.16 um lower while the core is 1.35 um lower. The strips south of the
intake and working SRAMs lose 2.16 um of height, about 7% and 15%, which
the congestion map at global routing must show to be clear. The halos, the
channel between the intake SRAMs with its soft blockage and the free
southwest corner stay as they are. The pin placer picks the slots on each
edge, and the pins then take those slots in the order of release 1.x, read
from a table written from release 1.2's layout. ``make check-pins`` and the
CI flow check hold every pin to its edge and place in that order. The power
grid stage places the M9 strap pairs again from the new SRAM columns by the
rule of Section 9.

14.2 Density and wire length
----------------------------

The scan netlist fills 49.4% of the core area outside the macros and their
halos, against 47.8% for the netlist of release 1.1 on the outline of
release 1.x, so the density rises by 1.6 points. Release 1.1 routed
globally with no overflow left after three extra iterations, with 45% of M2
in use (r12), so congestion is judged again at global routing of the new
outline before any detailed routing. The working SRAMs move 0.92 um west
and the FIFO SRAM 2.05 um west, so the paths from the intake SRAMs to the
working SRAMs shorten by about 0.9 um and those from the lanes to the FIFO
by about 1.1 um, under 2% of their length. The total wire length can fall
by about 1.3%, the linear shrink of the die, less what the row index copies
and their selects add.

14.3 Clock-pin slew
-------------------

In release 1.1 the leaf buffers of pivot pair gates 4 and 5 stood 20 um
west of their ten registers (56.9 ps at TT). A pair's registers lie in two
clumps, so the flow places the pair gate at the middle of its loads, between
them, and the tree builder puts each leaf buffer at a branch point of the
gate's subtree, close to the gate. On release 1.1's tree, before repair,
67 of the 287 buffers that drive only register clock pins stood more than
10 um from the centre of their pins, up to 34 um, most of them under pivot
pair and Q2 gates (r15). The tree stage now moves every leaf buffer that
stands more than 10 um from the centre of its registers to that centre,
before the branches are balanced, so the long wire lies on the net above
it, which drives only buffers. A centre inside a macro or its halo is left
alone, because the legalizer would push the buffer out again.

The tree builder balances its branches with delay buffers of its own, on
its estimate with the leaf buffers still at their branch points. Once they
move, the pair gates' subtrees arrive about 25 ps later than that estimate,
and on the development build r16 they reached 353.2 ps of insertion at SS,
over the 350 ps limit, behind five of the builder's delay buffers. The tree
stage therefore removes, after the move, each builder delay buffer whose
registers arrive later than the mean register by at least three quarters
of its own delay, the one with the most registers first, and the balance
step then adds delay only where a branch is early. The reset
synchronizer's clock pins, at 42.1 ps in release 1.2, share a leaf net with
the configuration registers of ``u_cdc``, and are judged on the routed
block.

14.4 Row index fan-out
----------------------

The worst setup paths of release 1.1 ran from ``u_seq.operand_index[7]``
into lane 0 and from ``operand_index[6]`` into lane 1, through the pivot's
row select, with 122 ps in one BUFx6f stage (r12, r13). Flat synthesis had
merged equal registers of the two lanes, so that one flop drove the row
selects of both lanes. The row index is now registered once per lane and
per select group, and the copies are kept from merging (Section 4.1). The
flow's repair at global routing takes a setup margin of 10 ps and its
post-route repair one of 12 ps, the +5 ps target and room for the
difference between the flow's extraction and the sign-off's.

14.5 Post-route routing
-----------------------

The post-route repair changes few cells (one in r15), and routing only
their nets on the routed block stopped three times with DRT-1231, a scan
pin without access point on a cell that the repair had not touched, also
with the nets around the open ones cleared (r15). The first detailed route
of the same block, from the global-route guides, had reached every pin.
The route pass of the repair stage therefore clears every wire and routes
the block again from the guides, which the repair passes keep up to date.
It takes about 38 min and fails on any router marker or antenna violation.

14.6 Result
-----------

The first development build (r15) met every target that the sign-off
measures, but its own four-state and loop checks failed, because Icarus
could not elaborate that build's form of the group select, and so did the
view check, because three index copies drove no load. The form of the
shipped RTL selects the same bits, is 44 um2 smaller and leaves no copy
without a load. Its first build (r16) met every sign-off target, but the
own clock check read 353.2 ps of insertion at SS (Section 14.3). With the
surplus delay buffers removed, the development build r17 met every target,
and the release run r18 built the same layout from an empty folder. The
figures of release 2.0 are given below against release 1.2.

=================================  ==================  ==================
Figure                             Release 1.2 (r14)   Release 2.0 (r18)
=================================  ==================  ==================
Setup slack at SS, func            +12.64 ps           +17.97 ps
Worst path from the row index      +0.56 ps (r12)      +180.92 ps
Hold slack at FF, func and shift   +5.65, +5.11 ps     +2.31, +1.12 ps
Clock-pin slew at TT               42.1 ps             43.8 ps
Power at TT, workload              33.49 mW            33.79 mW
Static drop, VDD and VSS           0.98%, 0.90%        1.24%, 1.18%
Insertion and skew at SS (own)     317.1, 47.8 ps      339.6, 51.6 ps
Wire length                        223,105 um          225,687 um
=================================  ==================  ==================

The worst clock pin is a lane register, and the reset synchronizer is no
longer among the worst. The hold margin at FF is thin, on ``scan_in[1]``
into a scan flop's SI pin, because the post-route repair mends hold only
where it is negative and found +1.49 ps there before its final reroute.
