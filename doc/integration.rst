..
   ============================================================================
   integration.rst    Emersonite-PWC hand-off notes for chip integration
   ============================================================================

===========================
Emersonite-PWC Integration
===========================

1 Block
=======

Emersonite-PWC is a flat ASAP7 hard macro, level name ``pwc``. The die is
157.086 x 104.760 um with a core of 154.926 x 102.600 um, fixed at RTL freeze
(run r07, Emersonite-PWC Specification, Section 11.1). The chip carries two
instances, and each serves two 100 MHz carriers. The instances share no
logic. Each has its own clock and reset pins, AHB-Lite select and interrupt.
The block is signed off: one ``make signoff`` from a clean checkout rebuilt
it from synthesis to these views and passed the whole sign-off and the
project's own checks (r09). What the sign-off could not judge is listed in
the README.

2 Views
=======

``make views`` builds the views below into ``build/pwc/views/`` from the
final database of the flow. Each Liberty model is written with its corner
alone loaded and from the functional constraints without the port driving
cells.

==================  ===========================================================
View                Content
==================  ===========================================================
``pwc.gds``         final layout, SRAM macros as empty cells named as in the
                    kit
``pwc.lef``         abstract with signal pins, M9 supply pins and obstructions
``pwc_ss.lib``      timing model at SS (0.63 V, 100 C)
``pwc_ff.lib``      timing model at FF
``pwc.v``           routed, scan-inserted Verilog netlist
``pwc_ss.spef``     parasitics extracted from the routed block (the kit has
``pwc_ff.spef``     one set of rules, so both files are equal)
``pwc_func.sdc``    constraints of the ``func`` and ``shift`` modes, with the
``pwc_shift.sdc``   port budgets referred to a fixed register clock pin
==================  ===========================================================

The Vt mix and the clock tree of the routed block are summarized below
(run r09). The clock figures are over all 4,721 sinks of ``clk``: flops,
gated flops and SRAM clock pins, from the extracted layout without derates.

==========================  =================================================
Figure                      Value
==========================  =================================================
Standard cells              47,645 without taps and fill: 96.8% RVT, 3.2%
                            LVT, no SLVT
Clock tree                  234 LVT buffers and inverters from the ``clk``
                            pin, no RVT or SLVT in the tree, three clock
                            gates, leaf clusters of 30 registers, SRAM clock
                            pins on the register tree
Insertion delay at SS       287.8 to 321.5 ps, skew 33.8 ps
Insertion delay at FF       181.9 to 215.7 ps, skew 33.8 ps
Clock-pin slew at TT        37.9 ps at most
Port registers at SS        intake +5.1 to +13.2 ps, weights -17.6 to -5.5 ps
                            from the mean arrival
==========================  =================================================

3 Pins
======

Each interface sits on the edge that faces its data, as listed below. The
ports themselves are specified in Emersonite-PWC Interface, Section 1.

===========  =====  ===========================================================
Edge         Pins   Ports
===========  =====  ===========================================================
west         67     ``s_axis_*``, facing the channel estimator, above the
                    intake SRAMs (the upper 28 um of the edge at first
                    placement)
east         87     ``m_axis_*``
north        89     ``h*``, ``irq``
south        20     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
                    ``scan_in[7:0]``, ``scan_out[7:0]``, within 10 um of the
                    southwest corner
===========  =====  ===========================================================

The block's signals are routed on M2 to M7, within the limit of M7, and its
power mesh takes M8 and M9, so chip signals are routed around the block. The port budgets assume that the channel
estimator abuts the west edge and that the chip clock spine taps the
southwest corner. An instance may be placed in any orientation that keeps
these two relations.

4 Clocks and resets
===================

The chip must deliver the clocks and resets below.

=============  ================================================================
Pin            Requirement
=============  ================================================================
``clk``        1.06 GHz (943 ps) from the clock spine at the southwest corner,
               100 MHz in scan shift. The block's own tree adds 288 to
               322 ps of insertion delay at SS and 182 to 216 ps at FF
               (r09), which its Liberty models include.
``hclk``       400 MHz from the AHB-Lite fabric. It needs no phase relation to
               ``clk``.
``rst_n``      Active low. It may be asserted and released at any time,
               because the block synchronizes it. ``clk`` must run while it
               is low.
``hresetn``    Active low and synchronous to ``hclk``, as an AHB reset
               controller delivers it. The block does not synchronize it.
               ``hclk`` must run while it is low.
=============  ================================================================

The I/O budgets at the block pins are 425 ps in and out on the intake, 380 ps
in and out on the weight output, and 1.25 ns in and out on the AHB-Lite port
and ``irq``. The chip's paths to and from the pins must fit within these. The
weight outputs come straight from flops (Emersonite-PWC Interface, Section
3).

5 Power
=======

The supply pins VDD and VSS are the block's M9 straps. The chip grid must
connect to all of them. The block is held to a static drop of at most 3% per
rail of the 0.7 V typical supply, from its own M9 pins to its cells. The drop
of the chip grid up to those pins adds to the block's own, so chip
integration must add it on top when it checks the chip. The limit is shared
out between the levels by chip integration, which owns the split. The
block's power includes 1.8 mW for each of its two 256x64 SRAM macros and
1.4 mW for each of its three 128x64 macros. On the sign-off workload the
block draws 51.1 mW at TT, and its worst static drop is 2.11% on VDD and
1.79% on VSS at the FIFO SRAM (r09). The M9 supply pins are nine VDD/VSS
strap pairs, VDD to the west of each pair, one pair over each SRAM column and
no two pairs more than 21.6 um apart (Emersonite-PWC Specification,
Section 9).

6 Test
======

``test_mode`` is a static input from the chip's test controller. It must be 0
in functional operation and 1 for scan, where it clocks the fabric domain
from ``clk`` and bypasses the core reset synchronizer. ``scan_en`` is 0 in
functional operation and enables shifting in test. The block has eight scan
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced within 10%, which
shift at 100 MHz on ``clk``. In the final netlist the chains hold 610 to 611
flops each (r09). Every scan flop inverts the data shifted through it, so a
chain of odd length delivers its pattern inverted, and the chip's test
program must allow for each chain's parity. Chains 3 and 7 hold 611 flops and
deliver their pattern inverted, and the other six hold 610 and deliver it
true. In functional operation ``scan_in`` may be tied to
any value and ``scan_out`` left unconnected.

7 Two instances
===============

Both instances are identical and independent. Each needs its own ``hsel`` from
the AHB decoder, and its 12-bit ``haddr`` gives it a 4 KB window, of which the
registers use 0x00 to 0x1C and the rest returns ERROR. Each ``irq`` goes to
the interrupt controller on its own line. Each instance's ``rst_n`` can be
driven separately, and a reset of one instance or of one domain leaves the
other untouched.
