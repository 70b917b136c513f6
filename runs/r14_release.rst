..
   ============================================================================
   r14_release.rst    Release 1.2 from a clean checkout
   ============================================================================

====================================
r14 Release 1.2 (77e2895)
====================================

``make signoff SIGNOFF_ARGS=--record`` was run once on a fresh clone of
commit ``77e2895`` with ``build/`` empty, front end on 4 threads and back end
on 8. The clone lay beside the project's other checkouts, so the sign-off
compared the locked limits and testbenches as well. The invocation rebuilt
release 1.1 from synthesis to its GDS and hand-off views, ran the sign-off
of release 1.1 (``signoff/pwc.toml``, on 6 cores) while the ECO of release
1.2 ran on release 1.1's routed database, wrote the ECO's GDS and hand-off
views, ran the sign-off of release 1.2 (``signoff/pwc_eco12.toml``), and
then the own checks and path reports of both layouts. It exited 0 after
10,742 s with ``SIGNOFF PASS pwc: 29 passed`` and ``SIGNOFF PASS pwc_eco12:
30 passed`` (lock, frozen, goals and faults among them; ``record`` wrote
the figures and compared none, as ``--record`` does) and all 11 own checks
passing on each layout, the floorplan check with its one open item
(``check_floorplan: all items passed but 1 open on the pending list:
utilization``). It renewed ``runs/signoff.csv``, adding the 15 rows of
``pwc_eco12`` and leaving those of ``pwc`` as they were. ``signoff run
signoff/pwc_eco12.toml --release -j 6`` then ran on the same build, with an
output folder of its own, and passed, ``SIGNOFF PASS pwc_eco12: 31
passed``, record 17 of 17, with every recorded figure within the record
(``r14_release.txt``).

The sign-off's lines are in ``r14_excerpt.txt``; the worst paths, the
clock tree and the model comparison of the ECO's layout are in
``r14_paths.txt``; the routed layout is in ``layout_r14.png`` (M3 to M7).
The DRC of the windows that hold the ECO's changes is recorded in
``r14_drc_windows.rst``.

The flow's inputs for release 1.1 are those of r12, and release 1.1's final
database came out byte for byte equal to r12's. The ECO's final database
and DEF came out equal to those of the development build r13.

1 Figures
=========

================================  ==================  ==================
Figure                            r12 (release 1.1)   r14 (release 1.2)
================================  ==================  ==================
Sign-off checks passed            29                  29 (pwc), 30
                                                      (pwc_eco12)
Setup slack, SS func              +0.56 ps            +12.64 ps
Setup slack, SS shift             +6,378.05 ps        +6,378.19 ps
Hold slack, FF func / shift       +5.81 / +5.16 ps    +5.65 / +5.11 ps
Clock-pin slew at TT              56.9 ps             42.1 ps
Power at TT, workload             33.49 mW            33.49 mW (-0.0001)
Clock insertion / skew at SS      316.8 / 47.9 ps     317.1 / 47.8 ps
Clock insertion / skew at FF      207.1 / 36.0 ps     207.5 / 36.1 ps
Static drop VDD / VSS             0.98% / 0.90%       0.98% / 0.90%
Vt mix (RVT / LVT / SLVT)         45,314 / 1,650 / 0  45,310 / 1,654 / 0
Cell area                         6,570.78 um2        6,570.80 um2
ECO cells added / removed         \-                  0 / 0
ECO cells resized / moved         \-                  5 / 2
ECO nets rerouted                 \-                  97
Own checks                        11 of 11            11 of 11 on each
                                                      layout
Wall time                         6,430 s             10,742 s (both
                                                      releases)
================================  ==================  ==================

Every target of release 1.1 holds on the ECO's layout under the same locked
limits, constraints and outline: hold in both modes at every corner, the 32
gating checks, insertion and skew at SS and FF, the Vt mix, die area and
aspect, IR drop, the fixed loop (18 cycles), 313 cycles per PRG, bit-exact
output, the eight scan chains shifted on the ECO's netlist, coverage and
mutants. The two targets of release 1.2 stand as the configuration's goals:
``setup_slack_ns`` 0.012636 (at least 0.005) and ``clock_slew_ps`` 42.108
(at most 45).

2 Worst paths and tree
======================

The worst setup path at SS is a lane's write-back path from
``g_lane[1].u_lane.x[10]`` into ``g_lane[1].u_lane.rows_re[16]``
(+12.64 ps). The row select paths of release 1.1 lie above it, after the
ECO sized the index register and the weak drivers on them. The worst hold
paths are scan paths at FF, +5.65 ps in func and +5.11 ps in shift. The
tree keeps its 363 LVT buffers and inverters and 32 gates, with 8 to 13
levels to the registers and 9 to each SRAM clock pin. The worst clock pin at
TT is the reset synchronizer's first stage (42.1 ps); the registers of pivot
pairs 4 and 5, 56.9 ps in release 1.1, now lie below 32 ps.

3 Not judged
============

The sign-off's DRC ran on 36 of the die's 176 windows in each
configuration's run, drawn by seed 0. The kit has no antenna rules and no
LVS deck, so ``antenna`` was not applicable and LVS traced metal and vias to
the cells' pins. The SRAM macros have typical views only, so their timing,
power and drop are estimates. 178 of 15,629 RTL compare points rest on
random cycles, not on a proof. The own gate benches and assertions run on
the RTL only, and the ECO changes no logic.
