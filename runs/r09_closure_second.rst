..
   ============================================================================
   r09_closure_second.rst    Second closure invocation of make signoff
   ============================================================================

=========================================
r09 Second closure invocation (279238d)
=========================================

``make signoff SIGNOFF_ARGS=--record`` was run once on a fresh clone of
commit ``279238d`` with ``build/`` absent, front end on 4 threads and back end
on 8. It rebuilt everything from synthesis, the hand-off views included, ran
the whole sign-off, the own checks and the path reports, and exited 0 after
3,810 s with ``SIGNOFF PASS pwc: 27 passed`` and every own check passing. It
renewed ``runs/signoff.csv``. The tool's lines are in ``r09_excerpt.txt``, the
worst paths and the clock tree in ``r09_paths.txt``, the routed layout in
``layout_r09.png`` (M3 to M7) and the power mesh in ``layout_grid_r09.png``
(M8 and M9). The path lines of ``r09_paths.txt`` were printed again on
the build of this run after a wording change of the report script (the
start point's output in place of 'data path'), and the grid picture was drawn
from its GDS by ``make picture-grid``, both at the commit that records this
run; neither touches the flow.

The commit differs from that of r08 only in the order in which the route,
shift-hold and ECO stages read the constraints, and in the ECO's setup
margin (finding D11).

The clone lies outside the project's parent folder, so the sign-off found no
lock to compare there (``lock`` not applicable). ``signoff run --only lock``
passed on the checkout that holds this commit (2 of 2 items, with the outline
goals).

1 Flow
======

==================  =================================================  =========
Stage               Figure                                             Time
==================  =================================================  =========
synthesis, scan     45,090 cells (45,085 in the sign-off's count)      1 min
floorplan, grid     die 157.086 x 104.760 um, 53.99%; 9 M9 pairs       1 min
placement           as r07 and r08                                     5 min
clock tree          func: -33.91 ps hold, 312 hold buffers, +4.78 ps   6 min
                    setup after repair; shift: -14.78 ps on 10
                    endpoints, 84 hold buffers, +11.95 ps after
global route        no overflow; func: -6.56 ps setup after repair,    5 min
                    78 hold buffers; shift: +8.63 ps, 4 hold buffers
                    (margin 12 ps)
detailed route      9,115 markers down to 0                            26 min
ECO                 func +2.48 ps setup, +4.00 ps hold; shift +4.00     2 min
                    ps: nothing to repair, 0 nets routed
finish, views       final database, GDS, SPEF, SDC, LEF, Liberty       3 min
sign-off            27 checks passed                                   8 min
own checks, paths   all passed                                         8 min
==================  =================================================  =========

Shift-mode hold after the tree came out smaller than in r08 (-14.78 ps on 10
endpoints against -29.25 ps on 56) because the pass now reads its
constraints after the parasitics, so its port budgets refer to the right
register.

2 Findings of the review of r07, before and after
==================================================

Power grid (D8). The M9 straps are now nine VDD/VSS pairs at x = 9.44,
21.81, 34.17, 50.39, 66.60, 87.91, 109.21, 130.51 and 151.82 um: one over
each SRAM column, with the gaps filled to at most 21.6 um. The finish stage
adds nothing. The grid stage's own check was seen to fail on a bad input:
with a pair gap of 6 um (pairs 9.2 um wide, wider than the 8.36 um FIFO
SRAM) it stopped with ``pdn: no VDD strap on M9 lies over
u_wfifo_ram.u_macro (147.636 to 155.996 um)``.

========================  ===============================  ===============================
Static drop (sign-off)    r07, alternating straps          r09, pairs from the SRAMs
========================  ===============================  ===============================
VDD                       2.26%, 15.8 mV at u_wfifo_ram    2.11%, 14.8 mV at u_wfifo_ram
VSS                       3.17%, 22.2 mV at u_wfifo_ram    1.79%, 12.5 mV at u_wfifo_ram
                          (1.78% with the finish-stage
                          strap)
Feed points (M9 pins)     7 VDD, 7 VSS (+1 VSS)            9 VDD, 9 VSS
========================  ===============================  ===============================

Both rails still drop most at the FIFO SRAM (151.816, 51.5 um), now with
both straps over it; the rest of its drop lies between its M4 pins and the
M5 straps, below the M9 pattern.

Shift-mode hold (D9). The ECO stage, before and after:

========================================  ======================  ======================
ECO stage                                 r07                     r09
========================================  ======================  ======================
Shift-mode hold found                     -53.1 ps, 230           +4.00 ps, none
                                          endpoints
Hold buffers added                        73                      0
Nets repaired                             435                     0
Neighbouring nets routed again            9,072                   0
Time                                      about 30 min (detailed  2 min
                                          route 19 min)
========================================  ======================  ======================

Worst paths (D10). From ``r09_paths.txt``:

- Setup at SS in func: +2.48 ps, ``u_intake.write_data[15]`` to
  ``u_norm.square_sum[0][11]``, 14 cells, 743 ps from the launching
  register's output, with XOR2 and XNOR2 stages of 59 to 92 ps; then +4.14 and
  +6.05 ps from ``g_lane[0].u_lane.x[14]`` to two ``rows`` registers of
  lane 0, through an OA211 of 102 ps and an AO22 and XNOR2 chain.
- Hold at FF: +4.00 ps in both modes, ``g_lane[1].u_lane.weight[11]``
  through one inverter to ``wdata_in[43]`` of the FIFO SRAM, whose clock pin
  arrives 20.6 ps after the register's and whose hold time is 50 ps.
- Clock tree: 234 buffers and inverters, all LVT, and 3 clock gates;
  insertion 321.5 ps and skew 33.8 ps at SS, 215.7 ps and 33.8 ps at FF.

Which path class sets the margin. In r07 the +1.90 ps path ran inside the
lanes (``g_lane[1].u_lane.norm1`` to ``g_lane[0].u_lane.rows_im[83]``), in
r09 the +2.48 ps path runs in the norm unit's squaring adder; both are
register-to-register arithmetic at SS in func, ripple chains of XOR2 and
XNOR2 cells in RVT, each stage 50 to 100 ps. In r09 the capture register
hangs behind the ``u_select`` clock gate and its clock arrives 58 ps before
the launching register's (327.6 ps against 269.1 ps), of which the
reconvergence credit gives back 4.7 ps. If a later change eats the margin,
the first step is to swap the cells of these chains to LVT by slack on the
routed database (the block is 3.2% LVT and 0% SLVT, against a cap of 25%
SLVT, so there is room); the second is to bring the select-clock branch
later by one delay step of the tree's balance pass.

3 Sign-off
==========

====================================  ==============  ==============  ==============
Figure                                r07             r08             r09
====================================  ==============  ==============  ==============
Verdict                               PASS (in        FAIL (slack)    PASS
                                      stages)
Setup slack, func, SS (ps)            +1.90           -0.49           +2.48
Hold slack, func and shift, FF (ps)   +9.62           +3.47           +4.00
Clock-pin slew at TT (ps)             38.2            35.1            37.9
Clock latency / skew (ps)             296 / 33.8      296 / 31.9      296 / 31.7
Port skew (ps)                        18.1            17.0            16.8
Static IR drop, VDD / VSS             2.26% / 1.78%   2.11% / 1.79%   2.11% / 1.79%
DRC rules failing                     0               0               0
Power on the workload (mW)            51.2            51.2            51.1
Standard-cell area (um2)              6,660           6,653           6,644
Placed cells                          47,851          47,757          47,645
====================================  ==============  ==============  ==============

4 Own checks
============

=====================  ==========================================================  =======
Check                  Outcome                                                     Verdict
=====================  ==========================================================  =======
``check-util``         53.99% at the floorplan, die 157.086 x 104.760 um, 1.4995   pass
``check-vt``           96.8% RVT, 3.2% LVT, no SLVT (47,645 cells)                 pass
``check-clock``        SS 321.5 ps and 33.8 ps, FF 215.7 ps and 33.8 ps             pass
``check-scan``         eight chains of 610 and 611 flops shift 707 bits each       pass
``check-x``            every control output known after each reset                 pass
``check-loop``         18 cycles at two and three lanes                            pass
``picture``            the routed GDS with the five SRAMs labelled                 pass
=====================  ==========================================================  =======

5 Release run
=============

After the record was committed (``dee4fec``), ``signoff run signoff/pwc.toml
--release -j 6`` ran on the build of this run, copied unchanged from the
clone into the checkout's build folder, where the lock is in reach. It ended
in ``SIGNOFF PASS pwc: 29 passed`` in 806 s, with lock passing (2 of 2) and
record passing against the renewed ``runs/signoff.csv`` (17 of 17); frozen,
antenna, rebuilt, levels and faults were not applicable. Its lines are in
``r09_release.txt``.

6 Not checked
=============

The static drop is that of the sign-off command, with the SRAM power that
the specification gives and supply sources on the block's own M9 pins. DRC
ran on 36 of the die's 176 windows, as the command draws them. The kit has no
antenna rules and no LVS deck. The hold margin of +4.00 ps at the FIFO SRAM
rests on its typical-only view with the 10% derate.
