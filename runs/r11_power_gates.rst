..
   ============================================================================
   r11_power_gates.rst    Gated SRAM ports and banks, development build
   ============================================================================

==============================================
r11 Gated SRAM ports and banks (a7e536d)
==============================================

Release 1.0 (r10) spent 51.1 mW on the workload, 31.3 mW of it in the SRAM
macros, whose eight clock pins ran on every cycle of ``clk``. This run is the
development build of the gated design: every SRAM port behind its own clock
gate, the intake on a unit gate, and twenty register banks on bank gates in
place of their load-enable muxes (Emersonite-PWC Specification, Sections 6.3
and 12). The flow ran stage by stage in the checkout on 4 threads to
placement and 8 after, and ``signoff run signoff/pwc.toml -j 8`` then judged
the build. The tool's lines are in ``r11_excerpt.txt``.

The build's flow inputs are those of commit ``a7e536d``. The sign-off passed
every check but ``record``, which failed as expected because the power, the
synthesized cell count and the wire length moved by more than 2% from the
figures of r10 in ``runs/signoff.csv``::

   FAIL  record       14 of 17 items passed, 0 s
           fail power_mw: 33.491, recorded as 51.127 (within 1.02)
           fail synth_cells: 42587, recorded as 45085 (within 902)
           fail wire_length_um: 2.2314e+05, recorded as 2.3381e+05 (within 4.68e+03)
   SIGNOFF FAIL pwc (not signed off): 29 passed; failed: record; ...

The record is renewed by the release run (r12).

1 Attempts on the way
=====================

Four faults were found and fixed before this build, each at the stage that
showed it.

The first tree run with the SRAM gates fed each SRAM's buffer chain from the
nearest tree net two steps (50 ps) early, as release 1.0 did for the bare
clock pins. The wire to the SRAM, the buffer and the gate came after the
feed, and the clock pins arrived 70 to 80 ps after the mean register
arrival::

   cts: u_work_ram1.u_macro 80 ps late from clknet_leaf_1_clk
   cts: u_work_ram1.u_macro from delaynet_16_clk through 2 buffers, 324 ps against a mean of 322 ps

The tree stage now trades a feed that leaves the pins late for one that
arrives earlier by the overshoot, and pads with delay buffers as before. All
five SRAMs then landed within 12 ps of the mean.

A review of the power plan (findings P1 to P3 of Emersonite-PWC Design
Review) then showed three faults in the first gated RTL, which had been
placed and given a tree. Each ICGx1 drove its SRAM's 25 fF clock pin alone
(235 ps of slew at SS after the tree, over the view's 227 ps limit). A gate on
the lane row registers split the clock paths of the loop's tightest setup
paths and lost their common-path credit, for about 0.1 mW. The intake gates
took ``accept``, the end of the ready logic, behind the 425 ps input budget.
A BUFx8 beside each SRAM gate now drives the pins (37 ps at SS), the rows
stay on the engine clock, and both intake gates take ``s_axis_tvalid``. The
RTL went from 31 new gates to 29.

The first ECO on the routed database found six slew misses of 0.6 to 4.9 ps
on two nets, and its repair also worked hold up to the stages' margin of
12 ps, though hold was +5.55 ps. It put 77 buffers beside routed cells, and
the detailed router stopped::

   [ERROR DRT-1231] Pin u_isqrt.coarse\[20\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 105 DRT-1231

The ECO now repairs hold only where it is negative. It added the two slew
buffers, rerouted 4 nets and 668 neighbours, and the router ended with no
markers.

2 Figures
=========

The figures of the sign-off on this build are given against release 1.0.

================================  ===================  ===================
Figure                            r10 (release 1.0)    r11
================================  ===================  ===================
Power at TT, workload             51.13 mW             33.49 mW (-34.5%)
Setup slack, SS func              +2.48 ps             +0.56 ps
Hold slack, FF                    +4.00 ps             +5.16 ps
Clock latency, skew (sign-off)    295.6, 31.7 ps       288.0, 46.6 ps
Port registers from the mean      16.8 ps              25.3 ps (func, limit 47.2)
Clock-pin slew at TT              37.9 ps              56.9 ps (limit 60)
Static drop, worst rail           2.11%                0.98%
Synthesized cells                 45,085               42,587
Cell area                         6,644 um2            6,571 um2
Wire length                       233,806 um           223,138 um
Mutants caught                    27 of 30, 19 of 20   27 of 30, 19 of 20
Lines, branches covered           99.52%, 99.02%       99.52%, 98.96%
================================  ===================  ===================

The worst setup path runs from ``u_seq.operand_index[7]`` through the
pivot's 20-to-1 row select to ``g_lane[0].u_lane.y[19]`` (+0.56 ps), and the
lane's row-to-product paths follow within 9 ps. The worst hold path is a
scan path from ``u_pivot.g_pair[6].stored[4]`` into ``u_seq.copy_data2`` at
FF (+5.16 ps in shift, +5.81 ps in func).

The power by group moved as follows (sign-off figures, mW). The SRAM
figures rest on the typical-only views and are estimates, and 7.8 mW of the
SRAM group is the macro budget that the sign-off adds as a constant.

==================  =======  =======  =======
Group               r10      r11      change
==================  =======  =======  =======
SRAM macros         31.29    14.97    -16.32
combinational       9.38     9.47     +0.09
sequential          6.87     5.95     -0.92
clock network       3.59     3.11     -0.48
total               51.13    33.49    -17.64
==================  =======  =======  =======

3 Not judged
============

The sign-off's DRC ran on its default 36 of the 176 windows. The own checks
and the hand-off views were not part of this run, and the release run (r12)
runs them.
