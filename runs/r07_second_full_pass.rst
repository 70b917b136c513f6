..
   ============================================================================
   r07_second_full_pass.rst    Second pass to GDS and the whole sign-off
   ============================================================================

===========================================
r07 Second pass to GDS and the whole sign-off
===========================================

The fixes of r06 were taken through a rebuild from synthesis at commits
``dca8a7d`` to ``a66feb3`` (front end on 4 threads, back end on 8). Two stages
stopped on tool errors and were fixed in their scripts on the way. The whole
sign-off then failed only on static IR drop at one SRAM. A VSS strap was
added in the finish stage, and the sign-off was run again at commit
``1309b4c``. The hand-off views and the own checks were built from this run.

1 Flow
======

The table gives the main figure of each stage.

==================  =================================================  =========
Stage               Figure                                             Time
==================  =================================================  =========
synthesis           45,090 cells, 5,979 um2 of standard cells, no      2 min
                    flop without its RTL name
floorplan           die 157.086 x 104.760 um, 53.99%                   1 min
placement           WNS +0.65 ps at SS, ideal clocks, 8,825 um2        11 min
clock tree          SS 340.5 ps insertion, 31.5 ps skew (estimated);   5 min
                    leaf clusters of 30 within 40 um
global route        no overflow; -2.20 ps / +9.27 ps after repair      3 min
detailed route      9,248 markers down to 0                            22 min
ECO                 func: nothing to repair (+1.96 ps, +2.41 ps);      30 min
                    shift: hold -53.1 ps repaired; 437 nets plus
                    9,072 neighbouring nets routed again to 0 markers
finish              SS setup +1.90 ps, FF hold +9.62 ps (func)         3 min
==================  =================================================  =========

Setup repair at global route first stopped with ``GRT-0229`` (an edge usage
of 65535) when ``repair_timing`` removed a buffer under the incremental
router. Repair there and in the ECO stage now only adds and resizes
(``-skip_buffer_removal``). The ECO's detailed route then stopped with
``DRT-1231`` on the scan-in pin of ``u_norm.norm[35]``, whose net the repair
had not touched, beside a new hold buffer. The route pass now also routes
again the nets of every cell within two rows of a cell on an unrouted net,
and it ended with no markers.

2 Sign-off
==========

The first sign-off run of this pass passed every check but one::

    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 3.1673 % (at most 3), 22.2 mV at u_wfifo_ram.u_macro
          (151.816, 51.12)

VDD dropped 15.8 mV (2.26%) at the same SRAM. The M9 straps alternate at
10.8 um and the last VSS strap lies at x = 135.3 um, 15 um west of the FIFO
SRAM, while a VDD strap lies at 146.1 um. The finish stage now adds a VSS
strap and pin on M9 at x = 150.88 um, tied to all ten VSS M8 straps. M8 and
M9 carry no signals, so the routed database is otherwise unchanged.

The second sign-off run (``signoff run signoff/pwc.toml --record -j 12``,
11 minutes) passed every check and ended in ``SIGNOFF PASS pwc: 28 passed``,
with frozen, antenna, rebuilt, levels, faults and record not applicable. The
drop is now 2.26% on VDD (15.8 mV) and 1.78% on VSS (12.5 mV), both at the
FIFO SRAM::

    PASS  ir           2 of 2 items passed, 561 s
    PASS  rtl          7 of 7 items passed, 628 s
    SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The run wrote its main figures to ``runs/signoff.csv``, against which the
next run is compared.

The table compares the two passes.

====================================  ==============  ==============
Figure                                r06             r07
====================================  ==============  ==============
Setup slack, func, SS (ps)            +5.12           +1.90
Hold slack, func and shift, FF (ps)   +10.83          +9.62
Clock-pin slew at TT (ps)             86.2            38.2
Clock latency / skew (ps)             287 / 43.5      296 / 33.8
Port skew (ps)                        24.7            18.1
IR drop, worst rail                   2.87%           2.26%
DRC rules failing                     2               0
Registers unmatched against the RTL   404             0
Power on the workload (mW)            50.4            51.2
Standard-cell area (um2)              6,682           6,660
====================================  ==============  ==============

3 Own checks
============

``make checks`` ran on the final database and netlist of this pass.

=====================  ==========================================================  =======
Check                  Outcome                                                     Verdict
=====================  ==========================================================  =======
``check-util``         53.99% at the floorplan, die 157.086 x 104.760 um, 1.4995   pass
``check-vt``           96.8% RVT, 3.2% LVT, no SLVT                                pass
``check-clock``        SS 323.2 ps and 36.1 ps, FF 217.1 ps and 35.3 ps             pass
``check-scan``         eight chains of 610 and 611 flops shift 707 bits each       pass
``check-x``            every control output known after each reset                 pass
``check-loop``         18 cycles at two and three lanes, 19 at one                 pass
``picture``            the routed GDS with the five SRAMs labelled                 pass
=====================  ==========================================================  =======

The clock check reads the final SPEF of each corner. The port registers lie
+6.7 to +14.7 ps (intake) and -18.3 to -6.1 ps (weights) from the mean
arrival at SS. The Vt mix check was also seen to fail on a copy of the placed
database in which two thirds of the RVT cells were made LVT (32.5% RVT).

4 Not checked
=============

The static drop is that of the sign-off command, with the SRAM power that
the specification gives and supply sources on the block's own M9 pins. DRC
ran on 36 of the die's 176 windows, as the command draws them. The kit has no
antenna rules and no LVS deck, so the command traced metal and vias to the
cells' pins only.
