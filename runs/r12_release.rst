..
   ============================================================================
   r12_release.rst    Release 1.1 from a clean checkout
   ============================================================================

====================================
r12 Release 1.1 (a7e536d)
====================================

``make signoff SIGNOFF_ARGS=--record`` was run once on a fresh clone of
commit ``a7e536d`` with ``build/`` empty, front end on 4 threads and back end
on 8. The clone lay beside the project's other checkouts, so the sign-off
compared the locked limits and testbenches as well. The invocation rebuilt
everything from synthesis to the GDS and every hand-off view, ran the whole
sign-off, the own checks and the path reports, and exited 0 after 6,430 s
with ``SIGNOFF PASS pwc: 29 passed`` (lock and faults included) and every own
check passing, the floorplan check with its one open item. It renewed
``runs/signoff.csv``. ``signoff run signoff/pwc.toml --release -j 8`` then ran
on the same build and passed, ``SIGNOFF PASS pwc: 30 passed`` after 867 s,
with every recorded figure within the record (``r12_release.txt``). The
open item of the own floorplan check in ``tb/pending`` did not hold the
release. The sign-off's lines are in
``r12_excerpt.txt``, the worst paths, the clock tree and the model comparison
in ``r12_paths.txt``, the power by unit of r10 and r12 in
``r12_power_units.txt``, the routed layout in ``layout_r12.png`` (M3 to M7)
and the power mesh in ``layout_grid_r12.png`` (M8 and M9). The DRC of
further windows is recorded in ``r12_drc_windows.rst``.

The flow's inputs are those of the development build r11, and the final DEF
and database came out byte for byte equal to r11's. The GDS differs from
r11's only in the 756 bytes of its structures' time stamps. Every figure of
r11 repeats, and the wall time (6,430 s against 3,861 s for r10) includes
the ECO's reroute of 672 nets and a machine shared with other runs.

1 Figures
=========

The release run's figures are given against release 1.0's.

================================  ==================  ==================
Figure                            r10 (release 1.0)   r12 (release 1.1)
================================  ==================  ==================
Sign-off checks passed            29                  29 (lock, faults)
Power at TT, workload             51.13 mW            33.49 mW (-34.5%)
Setup slack, SS func              +2.48 ps            +0.56 ps
Hold slack, FF                    +4.00 ps            +5.16 ps
Clock insertion / skew at SS      321.5 / 33.8 ps     316.8 / 47.9 ps
Clock insertion / skew at FF      215.7 / 33.8 ps     207.1 / 36.0 ps
Clock-pin slew at TT              37.9 ps             56.9 ps
Static drop VDD / VSS             2.11% / 1.79%       0.98% / 0.90%
Synthesized cells                 45,085              42,587
Cell area                         6,644 um2           6,571 um2
Own checks                        10 of 10            11 of 11
Wall time                         3,861 s             6,430 s
================================  ==================  ==================

The new own check is ``check-power-gates``, which shows each of the 29 new
clock gates running while its unit works, stopped when the block is idle,
open with ``scan_en`` at 1, and the intake gate open in core reset. The
faults check planted the seven patches named in the sign-off configuration
and saw each own check fail with its message. The floorplan check printed
its open item::

   OPEN  utilization: 52.50% at the floorplan (target 54 +/- 1)
   check_floorplan: all items passed but 1 open on the pending list: utilization

The power by group moved as below (mW). The SRAM figures are estimates that
rest on the typical-only views, and 7.8 mW of the SRAM group is the macro
budget that the sign-off adds as a constant.

==================  =======  =======  =======
Group               r10      r12      change
==================  =======  =======  =======
SRAM macros         31.29    14.97    -16.32
combinational       9.38     9.47     +0.09
sequential          6.87     5.95     -0.92
clock network       3.59     3.11     -0.48
total               51.13    33.49    -17.64
==================  =======  =======  =======

2 Worst paths and tree
======================

The worst setup path at SS runs from ``u_seq.operand_index[7]`` through the
pivot's 20-to-1 row select into the lane operand register
``g_lane[0].u_lane.y[19]`` (+0.56 ps). The next ones are the same select into
lane 1 (+7.00 ps) and a lane's row-to-product path (+7.75 ps). The row select
reads the pivot pair registers, which now sit on their own gated clocks, so
its launch and capture no longer share the engine gate's subtree. The worst
hold paths are scan paths at FF, +5.81 ps in func and +5.16 ps in shift, and
the FIFO SRAM's data input, the worst hold path of r10, is no longer among
them.

The tree has 363 LVT buffers and inverters and 32 clock gates. Every SRAM
clock pin sits behind one gate and its buffer, 9 levels from the ``clk``
pin, within 3.0 ps of the mean arrival at SS and 3.8 to 6.9 ps before it at
FF. The clock-pin slew at TT rose to 56.9 ps, at a pivot pair register.
Each pair gate drives its 64 flops through a root buffer and eight leaf
buffers. The cause of the higher slew was not analysed.

3 Not judged
============

The sign-off's DRC ran on 36 of the die's 176 windows in this run. The kit
has no antenna rules and no LVS deck, so ``antenna`` was not applicable and
LVS traced metal and vias to the cells' pins. The SRAM macros have typical
views only, so their timing, power and drop are estimates. 178 of 15,629 RTL
compare points rest on random cycles, not on a proof. The own gate benches
and assertions run on the RTL only.
