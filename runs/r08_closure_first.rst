..
   ============================================================================
   r08_closure_first.rst    First closure invocation of make signoff
   ============================================================================

=======================================
r08 First closure invocation (2fa125a)
=======================================

``make signoff SIGNOFF_ARGS=--record`` was run once on a fresh clone of
commit ``2fa125a`` with ``build/`` absent, front end on 4 threads and back end
on 8. It rebuilt everything from synthesis, then ran the whole sign-off, the
own checks and the path reports. It took 3,633 s and ended in ``SIGNOFF
FAIL`` on one setup path, 0.49 ps short. Every own check passed.

The commit carried the fixes of the review of r07 (Emersonite-PWC Design
Review, D8 to D10): the M9 grid designed from the SRAM positions, shift-mode
hold repaired after the tree and at global route, and the path reports.

1 Flow
======

==================  =================================================  =========
Stage               Figure                                             Time
==================  =================================================  =========
synthesis, scan     45,090 cells, same netlist as r07                  1 min
floorplan, grid     die 157.086 x 104.760 um fixed, 53.99%; 9 M9       1 min
                    pairs at x = 9.44 to 151.82 um
placement           identical to r07                                   6 min
clock tree          func: 312 hold buffers; shift: -29.25 ps on 56     6 min
                    endpoints, 190 hold buffers, +12.03 ps after
global route        func: -2.45 ps setup, 77 hold buffers; shift:      4 min
                    +8.46 ps, 12 hold buffers (margin 12 ps)
detailed route      9,054 markers down to 0                            25 min
ECO                 func +5.60 ps / +3.47 ps, shift +3.47 ps: nothing  2 min
                    to repair; 0 nets routed
finish, views       final database, GDS, SPEF, SDC, LEF, Liberty       3 min
==================  =================================================  =========

The ECO stage took 2 minutes and routed nothing, against 30 minutes, 73 hold
buffers, 435 repaired nets and 9,072 neighbouring nets routed again in r07
(finding D9).

2 Sign-off
==========

The tool's own lines::

    FAIL  slack        44 of 45 items passed, 112 s
          fail setup/func/SS: -0.000488 ns (at least 0), m_axis_tready to
          u_outfifo.unread[2]$_SDFFE_PP0P_/D; 1 of 10149 endpoints miss,
          by 0.000488 ns in all
    PASS  ir           2 of 2 items passed, 403 s
          note: static, with ideal supplies: VDD over its 9 pin shapes on M9;
          VSS over its 9 pin shapes on M9
    SIGNOFF FAIL pwc (not signed off): 26 passed; failed: slack; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Diagnosis. The flow's ECO saw this path at +17.31 ps, the sign-off at
-0.49 ps. The port budgets refer to the register clock pin nearest the mean
clock arrival, which the SDC picks (``at_mean_arrival``) when it is read. The
route, shift-hold and ECO sessions read the SDC before any parasitics, so
the pick rested on unloaded wires. Its arrival at SS was 302.57 ps against
the 320.37 ps of the sign-off's pick, which reads the SPEF first, so the
flow started the input budget 17.8 ps early. Both SPEFs (the flow's and the
sign-off's) gave -0.49 ps on this path when read before the SDC in a single
corner session; reading the SDC first gave +17.31 ps with one corner or two.
Register-to-register paths were unaffected (+5.60 ps in both).

Fix (commit ``279238d``): the route, shift-hold and ECO stages read the
constraints after global route or after the SPEF. The ECO stage repairs setup
up to ``ECO_SETUP_MARGIN`` (1 ps), for the difference between the two
extractions (0.06 ps on the worst path of r07).

The other figures of this run, against r07:

====================================  ==================  ==================
Figure                                r07                 r08
====================================  ==================  ==================
Setup slack, func, SS (ps)            +1.90               -0.49
Hold slack, FF (ps)                   +9.62               +3.47
Static IR drop, VDD                   2.26%               2.11%
Static IR drop, VSS                   3.17% without the   1.79%
                                      finish strap, 1.78%
                                      with it
Worst IR instance                     u_wfifo_ram         u_wfifo_ram
Clock-pin slew at TT (ps)             38.2                35.1
Clock latency / skew (ps)             296 / 33.8          296 / 31.9
Port skew (ps)                        18.1                17.0
DRC rules failing                     0                   0
Power on the workload (mW)            51.2                51.2
Standard-cell area (um2)              6,660               6,653
====================================  ==================  ==================

3 Own checks
============

All passed on this build: check-util (53.99%), check-vt (96.8% RVT, 0%
SLVT), check-x, check-loop (18 cycles), check-scan (eight chains shifted),
picture, and check-clock (SS 320.6 ps and 32.5 ps, FF 215.5 ps and 33.5 ps,
from the final SPEFs).
