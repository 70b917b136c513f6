..
   ============================================================================
   r04_clock_tree_and_route.rst    First clock tree and global route
   ============================================================================

=====================================
r04 First clock tree and global route
=====================================

The placed database of r02 was taken through ``flow/cts.tcl`` and
``flow/route.tcl`` at commit ``eab4975``, on 8 threads, to a detailed route
without router markers. The ECO stage had started and not finished when this
record was written.

1 Clock tree
============

The tree was built from the ``clk`` pin with LVT buffers (BUFx8 to BUFx16f)
and clock wires estimated on M5. The five SRAM clock pins were taken off the
net before the build and hung on the register tree afterwards. The tree has
230 buffers and inverters under the three clock gates. The own check
(``make check-clock``, placement estimates, no derates) gave the figures
below.

==========  ===============  ===========  =================================
Corner      Insertion (ps)   Skew (ps)    Registers only
==========  ===============  ===========  =================================
SS          399.4            106.6        292.8 to 354.1 ps, skew 61.3
FF          239.1            55.8         passes
==========  ===============  ===========  =================================

The SS corner misses both limits (350 ps and 80 ps)::

    FAIL  insertion/SS: 399.4 ps at u_work_ram0.u_macro/rclk (limit 350)
    FAIL  skew/SS: 106.6 ps, u_intake.write_data[24]$_DFFE_PP_/CLK at 292.8
          to u_work_ram0.u_macro/rclk at 399.4 (limit 80)

The latest sinks are the clock pins of ``u_work_ram0``, 65 ps after the mean
arrival. The stage log shows where the macro pins were hung::

    cts: u_work_ram1.u_macro from clknet_1_1__leaf_clk through 5 buffers, 332 ps against a mean of 320 ps
    cts: u_work_ram0.u_macro from clknet_leaf_3_clk_regs through 1 buffers, 387 ps against a mean of 320 ps

``u_work_ram0`` was hung on a register leaf, which already lies near the end
of the tree, so its pins arrive late. The register tree alone reaches
354 ps, also just over the limit. The next tree must take the macro pins
from a branch near the root, and the register tree needs a shallower top
level. Neither fix was tried in this run. Port registers sit 27 to 41 ps (intake)
and 1 to 14 ps (weights) before the mean arrival at SS.

2 Repair and global route
=========================

Setup repair after the tree found 1,808 failing endpoints and left some, and
hold repair at FF added 618 buffers. Global routing on M2 to M7 then had no
overflow at 18.7% usage, the most on M2 (42.4%). After repair on the global
route estimates, setup was +0.10 ps at SS and hold +8.04 ps at FF::

    Total          2193888        409861           18.68%     0 /  0 /  0
    worst slack max 0.10
    worst slack min 8.04

3 Detailed route
================

The first detailed routing pass left 10,246 markers, and the optimization
iterations took them to 1,151, 718, 13 and then none, in 60 minutes on 8
threads. The routed database is ``build/pwc/9_route.odb``.

Timing on the extracted routed database is not recorded here. The scan_en
tree of this database gives each buffer and its net the same name, so
``read_spef`` could not place the parasitics of those nets::

    [WARNING STA-1652] build/pwc/9_route.spef line 314836, pin scan_en_tree_0_242:165 not found.

The names are fixed in ``flow/global.tcl`` (commit ``4b06e1e``) for the next
run, which must start again from global placement. The ECO stage, GDS, the
hand-off views and the full sign-off run were not reached.
