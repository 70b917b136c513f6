..
   ============================================================================
   r13_eco_development.rst    Development of the release 1.2 ECO
   ============================================================================

==============================================
r13 Release 1.2 ECO, development build (77e2895)
==============================================

Release 1.1 (commit ``a7e536d``, run r12) passed the whole sign-off with a
setup slack of +0.56 ps at SS and a clock-pin slew of 56.9 ps at TT (limit
60 ps). Release 1.2 asks for at least +5 ps and at most 45 ps, by an ECO on
release 1.1's routed database, with every other target of release 1.1 held.
This record covers the analysis, every invocation of the ECO while it was
written, failed ones too, and the whole sign-off of the development build.
The development build started from a copy of the r12 release build (the
flow is deterministic at its fixed thread counts, and ``make finish views``
found nothing to rebuild in it), so release 1.1's database is the one that
r12 signed off. The ECO ran on 8 threads.

1 What sets each margin
=======================

The lines are in ``r13_analysis.txt``: report_checks on release 1.1's final
database with the sign-off run's parasitics and the functional constraints,
and own listings of the clock nets.

Setup. The worst path (+0.56 ps) runs from the row index register
``u_seq.operand_index[7]`` through the row select of the pivot pairs into
``g_lane[0].u_lane.y[19]``. Three weak drivers on long or wide nets carry
it: the index flop itself (SDFHx1, its QN driving 11.5 fF at 145 ps of
slew, 154 ps), the select output ``_46659_`` (AO21x1 driving 11.9 fF to the
lane register, 118 ps, and 187 ps of slew at D, which costs 65 ps of setup
time against 24 ps on the next path), and a 48 ps wire between the two
placement buffers of the index's fanout tree. The second path (+7.00 ps) is
the same select from ``operand_index[6]``: there the inverter ``_46138_``
(INVx1) drives 15.7 fF at 242 ps of slew into two BUFx5 of fanout 45 and 43
(125 + 127 + 120 ps). Next come a lane's row-to-product adder path (+7.75
ps) and more select paths; 8 endpoints lie under +12 ps and 31 under +20 ps.

Slew. The 20 worst clock pins at TT (52.4 to 56.9 ps) are the registers of
pivot pairs 4 and 5. Each lies on a leaf net ``clknet_3_5_0_u_pivot.g_pair[N].pair_clk``
of 10 registers at x = 75.5 to 81.1 um, whose buffer (BUFx16f) the tree
builder left at x = 59.1 um, by the pair gates: 20 um of leaf wire to the
nearest register. The next pins, at the reset synchronizer, see 42.1 ps.

2 Fixes and their reasons
=========================

Slew: the two leaf buffers move to the centre of their registers, so that
the long wire lies ahead of the buffer, on the net from the gate's root
buffer, which drives eight leaf buffers and no register pin. Resizing would
not help (the buffer is already BUFx16f), and splitting the leaf would add
cells and a level. The round takes every clock net whose register pins see
more than 44 ps at TT (1 ps under the target), which are these two.

Setup: the paths' delay sits in weak drivers of loaded nets, so sizing is
the fix at the cause, done by the repair on the extracted layout with a
12 ps margin (the +5 ps target and room for the rerouted nets). It sized
the index flop and the worst drivers on its paths and on the lane adder
path, and added no cell. Splitting the index nets by select group, or
cloning the index registers by RTL patch, would have added cells and moved
the fanout trees, and the next paths already sit at +7 ps and more. The
margin came from the sizing alone.

3 Invocations
=============

All on 8 threads, from the project's root, with ``OUT=build/eco12`` and the
settings of ``flow/eco12.mk``.

==  ================================================  =======================================================
#   Invocation                                        Result
==  ================================================  =======================================================
1   ``eco_clock.tcl``, bar 42 ps                      stopped: "net clknet_3_5_0_u_pivot.g_pair[4].pair_clk is
                                                      not in the database" (the timer's name lacks the
                                                      database's escapes). It had found 3 nets over 42 ps,
                                                      the reset synchronizer's (42.1 ps) among them. Fix:
                                                      the database net of the pin, and the bar at 44 ps, so
                                                      that only the nets over the 45 ps target move.
2   ``eco_clock.tcl``, bar 44 ps                      2 nets over the bar; buffers moved from (59.076,
                                                      32.130) and (59.076, 31.590) to (78.354, 39.690) and
                                                      (77.760, 40.230); 4 nets without wires; 29 s
3   release 1.1's ``eco.tcl`` route pass              stopped by hand: it also cleared 986 neighbouring
                                                      nets, while release 1.2 routes the changed nets
                                                      only. Fix: ``eco_route.tcl``, which clears
                                                      neighbours only on a second try after a failed
                                                      route.
4   ``eco_route.tcl`` on the clock round              4 nets (all clock) routed; router markers 214, 120,
                                                      120, 0, 0 over its passes; 0 markers; 20 min 25 s
5   ``extract.tcl`` on the clock round                SS: setup +0.27 ps, hold +36.18 ps; at TT the worst
                                                      clock pin 42.1 ps (reset synchronizer), every pivot
                                                      pair register under 32 ps
6   ``eco.tcl`` func repair on release 1.1's          trial in a scratch folder: 8 endpoints under 12 ps,
    database (scratch)                                5 cells resized (1 up, 4 to LVT), estimate +12.64 ps
7   ``eco.tcl`` func pass on the clock round          setup +0.27 ps, hold +5.69 ps; 8 endpoints repaired:
                                                      ``u_seq.operand_index[7]`` SDFHx1 to SDFHx2,
                                                      ``_46138_`` INVx1, ``_46659_`` AO21x1, ``_46378_``
                                                      AO32x1 and ``_45135_`` AO21x2 from RVT to LVT; 21 nets
                                                      to reroute; hold not negative, so not repaired
8   ``eco.tcl`` shift pass                            setup +6,378 ps, hold +5.25 ps: nothing to repair
9   ``eco_route.tcl`` on the timing round             21 nets (1 clock net, at the resized flop); markers
                                                      216, 104, 102, 0; 0 markers; 19 min 59 s
10  ``finish.tcl``, extraction, SDC, GDS, views       flow's SS extraction: setup +12.64 ps, hold +35.84 ps
11  ``signoff run signoff/pwc_eco12.toml --only       PASS 8 of 8: ports, pins, pin order, outline, logic,
    frozen``                                          placement and clock tree unchanged but for the two
                                                      excepted buffers; cells_added 0, cells_removed 0,
                                                      cells_resized 5, cells_moved 2, nets_rerouted 97
12  ``signoff run signoff/pwc_eco12.toml -j 6``       SIGNOFF FAIL: 30 passed, record failed alone ("runs/
                                                      signoff.csv has no row for pwc_eco12: run once with
                                                      --record"), as a first run of a configuration must
==  ================================================  =======================================================

The detailed router reports markers in the whole block while it works, and
rips up and reroutes some nets next to the changed ones to clear them:
the sign-off counts 97 nets whose wires differ from release 1.1's, of which
25 were left without wires by the ECO.

4 Figures
=========

From the sign-off of the development build (invocation 12) against r12.

================================  ==================  ==================
Figure                            r12 (release 1.1)   r13 (ECO)
================================  ==================  ==================
Setup slack, SS func              +0.56 ps            +12.64 ps
Setup slack, SS shift             +6,378 ps           +6,378 ps
Hold slack, FF func / shift       +5.81 / +5.16 ps    +5.65 / +5.11 ps
Clock-pin slew at TT              56.9 ps             42.1 ps (reset
                                                      synchronizer)
Power at TT, workload             33.49 mW            33.49 mW (+0.00)
Static drop VDD / VSS             0.98% / 0.90%       0.98% / 0.90%
Clock latency / skew (sign-off)   288.0 / 46.6 ps     288.4 / 45.1 ps
Port skew (sign-off)              27.7 ps             27.7 ps
Placed cells / cell area          46,964 / 6,570.78   46,964 / 6,570.80
Wire length                       223,138 um          223,105 um
ECO cells added / resized / moved \-                  0 / 5 / 2
Nets rerouted                     \-                  97
DRC (36 windows, seed 0)          0 judged            0 judged
Mutants, coverage                 27/30, 19/20;       the same
                                  99.5%, 99.0%
================================  ==================  ==================

The own clock check on the ECO's layout (flow extraction, no derates) gives
insertion 269.3 to 317.1 ps and skew 47.8 ps at SS, 171.4 to 207.5 ps and
36.1 ps at FF, with 363 buffers and inverters, 32 gates and 8 to 13 levels
to the registers, 9 to the SRAM clock pins (r12: 316.8 and 47.9 ps at SS,
207.1 and 36.0 ps at FF).
