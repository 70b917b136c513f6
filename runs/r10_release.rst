..
   ============================================================================
   r10_release.rst    Release 1.0 from a clean checkout
   ============================================================================

====================================
r10 Release 1.0 (df29e8b)
====================================

``make signoff SIGNOFF_ARGS=--record`` was run once on a fresh clone of
commit ``df29e8b`` with ``build/`` empty, front end on 4 threads and back end
on 8. The clone lay beside the project's other checkouts, so the sign-off
compared the locked limits as well. The invocation rebuilt everything from
synthesis to the GDS and every hand-off view, ran the whole sign-off, the own
checks and the path reports, and exited 0 after 3,861 s with ``SIGNOFF PASS
pwc: 29 passed`` (lock and faults included) and every own check passing. It
renewed ``runs/signoff.csv``. ``signoff run signoff/pwc.toml --release`` then
ran on the same build and passed, with the figures within the record
(``r10_release.txt``). The sign-off's lines are in ``r10_excerpt.txt``, the
worst paths, the clock tree and the model comparison in ``r10_paths.txt``,
the routed layout in ``layout_r10.png`` (M3 to M7) and the power mesh in
``layout_grid_r10.png`` (M8 and M9).

The commit differs from that of r09 only in the testbenches, the own checks,
the sign-off's fault list and the documents. The flow's inputs are the same,
and the final DEF came out byte for byte equal to that of r09, so every
layout figure repeats. The power figure moved by 0.0001 mW (51.1268 to
51.1269 mW), from the sign-off's own simulation of the workload run.

1 Figures
=========

================================  ==================  ==================
Figure                            r09                 r10
================================  ==================  ==================
Sign-off checks passed            27                  29 (lock, faults)
Setup slack, SS func              +2.48 ps            +2.48 ps
Hold slack, FF                    +4.00 ps            +4.00 ps
Clock insertion / skew at SS      321.5 / 33.8 ps     321.5 / 33.8 ps
Clock insertion / skew at FF      215.7 / 33.8 ps     215.7 / 33.8 ps
Static drop VDD / VSS             2.11% / 1.79%       2.11% / 1.79%
Power at TT, workload             51.1 mW             51.1 mW
Cell area                         6,644 um2           6,644 um2
Own checks                        7 of 7              10 of 10
Wall time                         3,810 s             3,861 s
================================  ==================  ==================

The three new own checks are ``check-gates`` (the gated clocks stop when
idle and run with ``scan_en`` at 1), ``check-assert`` (the sign-off bench's
runs with the assertions on the configuration crossing and the SRAM ports)
and ``check-views`` (the Liberty models against the block's own timing, 19
of 19 items). The faults check planted the four patches of
``tests/faults`` and saw each own check fail with its message.

2 Not judged
============

The sign-off's DRC ran on 36 of the die's 176 windows, which the command
draws. The kit has no antenna rules and no LVS deck, so ``antenna`` was not
applicable and LVS traced metal and vias to the cells' pins. The SRAM macros
have typical views only, so the slack at their pins (the worst hold, +4.00
ps, ends at the FIFO SRAM's data input), their power and the drop are
estimates. The RTL match rests on random cycles for 178 of 15,621 compare
points. The mutant check still lists the four survivors of r09, three of
which ``check-gates`` now catches (Emersonite-PWC Verification Plan,
Section 4).
