..
   ============================================================================
   r18_release.rst    Release 2.0 from a clean checkout
   ============================================================================

==========================================
r18 Release 2.0 (806baf0)
==========================================

``make signoff SIGNOFF_ARGS=--record`` was run once on a fresh clone of
commit ``806baf0`` with ``build/`` empty, front end on 4 threads and back end
on 8. The clone lay beside the project's other checkouts, so the sign-off
compared the locked limits and testbenches as well. The invocation built
release 2.0 from synthesis to its GDS and hand-off views, ran the sign-off
(``signoff/pwc20.toml``, on 10 cores) beside the own checks, and then the
path reports. It exited 0 after 6,115 s with ``SIGNOFF PASS pwc20: 29
passed`` (lock, goals and faults among them; ``record`` wrote the 15
figures of ``pwc20`` to ``runs/signoff.csv`` and compared none, as
``--record`` does) and all 12 own checks passing. ``signoff run
signoff/pwc20.toml --release -j 8`` then ran on the same build, with an
output folder of its own (``r18_release.txt``).

The final database and DEF came out byte for byte equal to those of the
development build r17, and every figure of the sign-off's report equals
r17's but the bench's simulation time. The DRC of further windows, run on
r17's layout, therefore holds for this one (``r17_drc_windows.rst``).

The sign-off's lines are in ``r18_excerpt.txt``; the worst paths, the clock
tree and the model comparison are in ``r18_paths.txt``; the routed layout
is in ``layout_r18.png`` (M3 to M7).

1 Figures
=========

================================  ==================  ==================
Figure                            r14 (release 1.2)   r18 (release 2.0)
================================  ==================  ==================
Die                               157.086 x 104.760   155.034 x 103.410
                                  um, 16,456 um2      um, 16,032 um2
Utilization at the floorplan      52.50%              53.95%
Sign-off checks passed            29 (pwc), 30        29
                                  (pwc_eco12)
Setup slack, SS func              +12.64 ps           +17.97 ps
Setup slack, SS shift             +6,378.19 ps        +6,273.80 ps
Hold slack, FF func / shift       +5.65 / +5.11 ps    +2.31 / +1.12 ps
Clock-pin slew at TT              42.1 ps             43.8 ps
Power at TT, workload             33.49 mW            33.79 mW (+0.30)
Clock insertion / skew at SS      317.1 / 47.8 ps     339.6 / 51.6 ps
Clock insertion / skew at FF      207.5 / 36.1 ps     219.7 / 39.2 ps
Static drop VDD / VSS             0.98% / 0.90%       1.24% / 1.18%
Vt mix (RVT / LVT / SLVT)         45,310 / 1,654 / 0  45,359 / 2,122 / 0
Cell area                         6,570.80 um2        6,619.23 um2
Wire length                       223,105 um          225,687 um
Own checks                        11 of 11 on each    12 of 12
                                  layout
Wall time                         10,742 s (both      6,115 s
                                  releases)
================================  ==================  ==================

Every target of releases 1.1 and 1.2 holds on the derivative's layout under
the same locked limits and constraints: hold in both modes at every corner,
the 32 gating checks, the fabric clock and port budgets, insertion and skew
at SS and FF, the Vt mix, IR drop, signals on M7 and below, the fixed loop
(18 cycles at two lanes), 313 cycles per PRG, bit-exact output, the eight
scan chains shifted on the final netlist, coverage, mutants, DRC and LVS.
The configuration's goals stand as met: ``setup_slack_ns`` 0.017973 (at
least 0.005), ``clock_slew_ps`` 43.801 (at most 45), ``die_area_um2``
16,032 (at most 16,032.1, the derived area) and the aspect 1.4992.
``make check-util`` passes at 53.95% and ``make check-pins`` finds all 263
pins on release 1.x's edges and in its order.

2 Worst paths and tree
======================

The worst setup path at SS runs from ``g_lane[1].u_lane.norm1`` into
``g_lane[0].u_lane.rows_re[91]`` (+17.97 ps). The worst path from a row
index copy has +180.92 ps. The worst hold path at FF in both modes is
``scan_in[1]`` through its input buffer into the SI pin of
``g_lane[1].u_lane.rows_re[79]``, +2.31 ps in func and +1.12 ps in shift.
The tree has 366 LVT buffers and inverters and 32 gates, with 8 to 14
levels to the registers and 9 or 10 to each SRAM clock pin. The latest sink
is a pivot pair register at 339.6 ps at SS, and the worst clock pin at TT
is a lane register at 43.8 ps.

3 Not judged
============

The sign-off's DRC ran on 36 of the die's 176 windows, drawn by seed 0;
seeds 1 to 40 ran on r17's equal layout. The kit has no antenna rules and
no LVS deck, so ``antenna`` was not applicable and LVS traced metal and
vias to the cells' pins. The SRAM macros have typical views only, so their
timing, power and drop are estimates. 178 of 15,716 RTL compare points rest
on random cycles, not on a proof. The own gate benches and assertions run
on the RTL only.
