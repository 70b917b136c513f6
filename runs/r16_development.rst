..
   ============================================================================
   r16_development.rst    Development build of the shipped release 2.0 netlist
   ============================================================================

==================================================
r16 Release 2.0, development build at a0c5963
==================================================

r16 is the development build of the netlist that release 2.0 ships, at
commit ``a0c5963`` (row index copies in a form Icarus elaborates, outline
155.034 x 103.410 um). Its flow ran to the final database in a checkout of
its own, on 4 threads to placement and 8 after; the views, the whole
sign-off on 10 cores beside the own checks, and the path reports ran in the
next invocation. The sign-off's lines are in ``r16_excerpt.txt``.

1 Invocations
=============

==  ================================================  =======================================================
#   Invocation                                        Result
==  ================================================  =======================================================
1   ``make floorplan`` with the outline setting       die 155.034 x 103.410 um, 53.95%; pins in release 1.x's
    empty, in a scratch folder, then with it          order (``r16_pins.txt``)
2   ``make finish views`` at ``a0c5963``              placed slack -0.11 ps (ideal clocks); 57 leaf buffers
                                                      moved; +2.14 ps after the tree; global route with no
                                                      overflow after five extra iterations, M2 at 48.00%,
                                                      304,163 um, -69.14 ps and -1.61 ps after repair;
                                                      detailed route 0 markers; flow extraction -9.74 ps
                                                      setup, -0.80 ps hold (func). Post-route repair: 6
                                                      cells sized (estimate +12.37 ps), 77 hold buffers,
                                                      full reroute from the guides with 0 markers in 36 min.
                                                      Flow extraction of the final database: setup +14.48
                                                      ps at SS, hold +6.69 ps at FF. Stopped by the end of
                                                      the session after the slow timing view.
3   ``make signoff`` at ``a0c5963`` (fast timing      SIGNOFF FAIL: 29 passed, ``record`` failed alone
    view, then the sign-off on 10 cores beside the    ("runs/signoff.csv has no row for pwc20"), as a first
    own checks)                                       run of a configuration must. Own checks: 11 pass,
                                                      ``check-clock`` fails: ``FAIL  insertion/SS: 353.2 ps
                                                      at u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK (limit
                                                      350)``. 14 min.
4   read-only tree reports on the final database      per clock gate: the sinks' arrivals at SS and the
    (SS, the flow's parasitics) and on the tree       builder's delay buffers on their path (Section 3)
    stage's database (placement estimate)
==  ================================================  =======================================================

2 Result
========

Every target that the sign-off measures was met; the own clock check was
not. The four-state and loop checks and the view check, which failed on
r15, pass.

================================  ==================  ==================
Figure                            r15 (development)   r16 (development)
================================  ==================  ==================
Die                               155.412 x 103.680   155.034 x 103.410
                                  um, 16,113 um2      um, 16,032 um2
Utilization at the floorplan      53.96%              53.95%
Setup slack, SS func              +17.92 ps           +14.48 ps
Setup slack, SS shift             +6,295 ps           +6,276 ps
Hold slack, FF func / shift       +1.64 / +1.64 ps    +9.65 / +8.79 ps
Clock-pin slew at TT              42.1 ps             44.5 ps (a lane
                                                      register)
Power at TT, workload             33.56 mW            33.89 mW
Static drop VDD / VSS             1.01% / 1.00%       1.28% / 1.22%
Clock latency / skew (sign-off)   292.0 / 53.7 ps     300.5 / 64.9 ps
Port skew, clk (sign-off)         29.0 ps             20.7 ps
Cell area / wire length           6,629.7 um2 /       6,645.3 um2 /
                                  224,397 um          226,544 um
Vt mix                            96.4% RVT, 0% SLVT  95.6% RVT, 0% SLVT
DRC (36 windows, seed 0)          0 judged            0 judged (11,833
                                                      markers in 16 rules
                                                      not judged)
Mutants                           27/30, 19/20        27/30, 19/20
Own clock check, SS               271.5 to 327.5 ps,  286.0 to 353.2 ps,
                                  skew 56.0 ps        skew 67.2 ps: FAIL
Own clock check, FF               172.8 to 214.8 ps,  180.4 to 226.3 ps,
                                  skew 42.1 ps        skew 45.9 ps
================================  ==================  ==================

The worst setup path runs from ``u_isqrt.refined[16]`` to
``g_lane[0].u_lane.y[7]`` (+14.48 ps); the worst hold path at FF is the FIFO
SRAM's write data from ``g_lane[1].u_lane.weight[19]`` (+9.65 ps), widened
from r15's +1.64 ps by the post-route repair's hold buffers. The mutant
survivors are drawn as 4, 22, 29 and 108 on this RTL, the numbers of release
1.1: the select form of ``a0c5963`` moved the draw back by one.

3 Insertion delay at SS
=======================

The own clock check's lines::

   clock_tree: arrival 286.0 ps earliest, 310.6 mean, 353.2 latest over 4755 sinks
   FAIL  insertion/SS: 353.2 ps at u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK (limit 350)
   PASS  skew/SS: 67.2 ps, u_intake.write_addr[0]$_DFF_P_/CLK at 286.0 to u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK at 353.2 (limit 80)

The clock path to that register at SS, from the final database with the
flow's parasitics (arrival at the input of the next stage)::

   clk_entry            BUFx16f  ( 8.37,  2.16)                    44.3 ps
   clkbuf_0_clk         BUFx16f  (72.25, 53.19)   3 loads          76.7
   delaybuf_14_clk      BUFx16f                                    98.6
   delaybuf_15_clk      BUFx16f                                   118.4
   clkbuf_1_0__f_clk    BUFx16f  (71.98, 32.13)   2 loads         141.1
   delaybuf_11_clk      BUFx16f                                   163.4
   delaybuf_12_clk      BUFx16f                                   182.2
   delaybuf_13_clk      BUFx16f                   4 loads         211.3
   clkbuf_leaf_4_clk    BUFx16f  (58.16, 21.33)   4 loads         238.2
   g_pair[5] ICGx1               (58.37, 20.25)                   265.3
   clkbuf_0_...pair_clk BUFx16f  (58.16, 22.41)   8 loads, 68 ps  316.5
   clkbuf_3_6_0_...     BUFx16f  (78.89, 32.40)   8 loads         353.2

Grouped by clock gate, the sinks' arrivals at SS and the number of the
builder's delay buffers (``delaybuf_*``) on their path:

==========================  ========  =================  ==============
Gate                        Sinks     Mean / latest ps   Delay buffers
==========================  ========  =================  ==============
engine                      2750      304.2 / 325.4      0
select                      572       301.0 / 305.0      2
pivot pairs 0 to 9          64 each   330.4 to 341.8 /   5
                                      333.2 to 353.2
pivot coefficients 1, 2     36 each   337.2, 336.6       6
intake, output FIFO         86, 103   320.6, 320.2       5
==========================  ========  =================  ==============

The same grouping on the tree stage's database, with the placement
estimate, put the pair gates at a mean of 346.7 to 355.3 ps against 323.5
ps for the engine gate, so the lateness was already there before routing.
Cause: the tree builder balances its branches with its delay buffers on its
own estimate, with each leaf buffer at a branch point of its subtree. The
tree stage then moves the leaf buffers of the pair gates 11 to 17 um out to
their registers (Specification, Section 14.3), which lays the long wires on
the nets above the leaves: one BUFx16f at the gate drives eight leaf buffers
up to 30 um away, 51 ps and a 68 ps slew at SS. The pairs' subtrees grew by
about 25 ps behind the five delay buffers that the builder had put ahead of
them, and the flow's own balance step only adds delay to early branches.

Fix (commit ``806baf0``): after the leaf move the tree stage removes a builder
delay buffer whose registers arrive later than the mean register by at
least three quarters of its own delay, the one with the most registers
first, estimating again after each, before the balance step adds delay to
early branches (``CTS_TRIM_FRACTION`` = 0.75 in the flow settings). On this
placement it removed ``delaybuf_11_clk`` (904 sinks, 21 ps after the mean
register of 318 ps), and the pair gates' means at the tree stage fell to
327.9 to 336.5 ps, latest 343.0 ps, with the other gates unchanged. r17 is
the development build with it.

4 Not run or not judged
=======================

- DRC: only seed 0 ran on this layout. Seeds 1 to 60 were cut on it to map
  their windows ahead of the campaign on r17, which has the same die. On
  r17 eleven of seeds 0 to 40 named one or two windows differently
  (``r17_drc_windows.rst``).
- Clock-pin slew at TT is 44.5 ps against the 45 ps target, at a lane
  register on a 30-load leaf net of the engine gate whose buffer's input
  slew is 49 ps at SS: met, and thin. The tree-stage fix above does not
  act on it.
