..
   ============================================================================
   integration.rst    Emersonite-PWC hand-off notes for chip integration
   ============================================================================

===========================
Emersonite-PWC Integration
===========================

1 Block
=======

Emersonite-PWC is a flat ASAP7 hard macro, level name ``pwc``. At first
placement the die is 157.626 x 105.030 um with a core of 155.466 x 102.870 um
(run r02, Emersonite-PWC Specification, Section 11.1). The outline follows the
netlist until RTL freeze and is fixed then. The chip carries two instances,
and each serves two 100 MHz carriers. The instances share no logic. Each has
its own clock and reset pins, AHB-Lite select and interrupt. The flow has
been run through detailed placement. The clock tree, routing and the views
below have not been produced, so they remain planned.

2 Views
=======

The views below are to be built by the project's Makefile from a clean
checkout (planned). None has been produced yet.

==================  ===========================================================
View                Content
==================  ===========================================================
GDS                 final layout of the routed block
LEF                 abstract with signal pins, M9 supply pins and obstructions
Liberty SS and FF   timing model of the block at SS (0.63 V, 100 C) and FF
netlist             routed, scan-inserted Verilog netlist
SPEF                parasitics extracted from the routed block
SDC                 constraints of the ``func`` and ``shift`` modes
==================  ===========================================================

A one-page summary of the Vt mix and the clock tree goes with the views.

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
               100 MHz in scan shift. The block's own tree is to add at
               most 350 ps of insertion delay, given in its Liberty (planned,
               the tree has not been built).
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
1.4 mW for each of its three 128x64 macros. The power and IR analysis of the
block have not been run, so no current figure is available yet.

6 Test
======

``test_mode`` is a static input from the chip's test controller. It must be 0
in functional operation and 1 for scan, where it clocks the fabric domain
from ``clk`` and bypasses the core reset synchronizer. ``scan_en`` is 0 in
functional operation and enables shifting in test. The block has eight scan
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced within 10%, which
shift at 100 MHz on ``clk``. At first placement the chains hold 611 to 612
flops each (r02). Every scan flop inverts the data shifted through it, so a
chain of odd length delivers its pattern inverted, and the chip's test
program must allow for each chain's parity. The chain lengths are fixed only
with the final netlist. In functional operation ``scan_in`` may be tied to
any value and ``scan_out`` left unconnected.

7 Two instances
===============

Both instances are identical and independent. Each needs its own ``hsel`` from
the AHB decoder, and its 12-bit ``haddr`` gives it a 4 KB window, of which the
registers use 0x00 to 0x1C and the rest returns ERROR. Each ``irq`` goes to
the interrupt controller on its own line. Each instance's ``rst_n`` can be
driven separately, and a reset of one instance or of one domain leaves the
other untouched.
