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
project's own checks (r10, release 1.0). What the sign-off could not judge is listed in
the README.

2 Views
=======

``make views`` builds the views below into ``build/pwc/views/`` from the
final database of the flow (run r10).

=================  =============================  =============================
View               Content                        Made by
=================  =============================  =============================
``pwc.gds``        final layout, SRAM macros as   KLayout, from the final DEF
                   empty cells named as in the    and the kit's cell GDS
                   kit
``pwc.lef``        abstract with signal pins, M9  OpenROAD
                   supply pins and obstructions   ``write_abstract_lef
                                                  -bloat_occupied_layers``
``pwc_ss.lib``     timing model at SS (0.63 V,    OpenSTA
                   100 C)                         ``write_timing_model`` on
                                                  the SS libraries and SPEF
``pwc_ff.lib``     timing model at FF             the same on the FF libraries
                                                  and SPEF
``pwc.v``          routed, scan-inserted Verilog  OpenROAD ``write_verilog``
                   netlist
``pwc_ss.spef``    parasitics of the routed       OpenROAD
``pwc_ff.spef``    block (the kit has one set of  ``extract_parasitics`` with
                   rules, so both files are       the kit's rules
                   equal)
``pwc_func.sdc``   constraints of the ``func``    OpenSTA ``write_sdc`` after
``pwc_shift.sdc``  and ``shift`` modes, with the  reading the mode's
                   port budgets referred to a     constraints and the SS SPEF
                   fixed register clock pin
=================  =============================  =============================

Each Liberty model is written in an OpenROAD run with only its corner's
standard-cell libraries and the typical SRAM views loaded, from
``pwc_func.sdc`` without its ``set_driving_cell`` lines. The driving cell of
``clk`` would otherwise be counted into every arc, and with both corners
loaded the FF model would take the SS clock-to-output. The model writer sets
the port delays, port loads and derates aside, so the models carry no derate
and no clock uncertainty, and their arcs assume ideal edges at the inputs.
The chip's analysis must apply its own derates and uncertainty to them. The clock-to-output tables are indexed
by the total load on the block's output driver, and setup and hold are
scalars.

2.1 Timing models against the block
-----------------------------------

``make check-views`` compares each model with the block's own timing. Each
corner is timed in an OpenROAD run of its own on the final database, with
that corner's SPEF and ``pwc_func.sdc`` without its driving cells, and, as
the model writer sees the block, without derates, clock uncertainty or input
slew. Setup and hold are those of the worst path from the port with a zero
input delay at the rising clock edge. The clock-to-output is the arrival at
the port, and the model is read at the total load on the block's output
driver, which is the 5 fF port load of the constraints and the wire (5.30 fF
at ``m_axis_tvalid``, 5.40 fF at ``hrdata[0]``). An arc fails if model and
block differ by more than 2 ps. The result on the r10 build is given below in
ps, for a rising and a falling edge at the port.

=============================  ====  ========  ========  ========  ========
Arc                            Port  SS model  SS block  FF model  FF block
=============================  ====  ========  ========  ========  ========
``clk`` to ``m_axis_tvalid``   rise  557.06    557.29    312.28    312.52
``clk`` to ``m_axis_tvalid``   fall  550.81    551.02    311.85    312.06
``hclk`` to ``hrdata[0]``      rise  569.24    569.58    284.28    284.61
``hclk`` to ``hrdata[0]``      fall  554.46    554.75    270.17    270.46
``s_axis_tvalid`` setup        rise  96.72     96.72     13.50     13.50
``s_axis_tvalid`` setup        fall  63.92     63.92     2.57      2.57
``s_axis_tvalid`` hold         rise  180.18    180.18    125.02    125.02
``s_axis_tvalid`` hold         fall  188.47    188.47    129.27    129.27
``hsel`` setup                 rise  60.80     60.80     21.36     21.36
``hsel`` setup                 fall  35.23     35.23     6.44      6.44
``hsel`` hold                  rise  20.03     20.03     18.05     18.05
``hsel`` hold                  fall  22.41     22.41     20.56     20.56
=============================  ====  ========  ========  ========  ========

The clock-to-output agrees within 0.34 ps and setup and hold within 0.01 ps
at both corners. The other items of the check passed as well. Both models
have all 263 ports of the netlist's top with their directions, the FF model
is faster than the SS model by at least 122.5 ps in every entry of the 260
clock-to-output tables, and ``pwc.lef`` has the die size of the database
(157.086 x 104.760 um) and all 265 of its ports. No port arc of either model
passes through an SRAM. The outputs are driven from flops, and the one input
path into an SRAM, from ``m_axis_tready`` to the read enable of the FIFO
SRAM, is not the worst of its port at either corner (from a separate timing
run on the database of r09, whose layout r10 repeats byte for byte).

2.2 Vt mix and clock tree
-------------------------

The Vt mix and the clock tree of the routed block are summarized below (run
r10, ``make check-vt`` and ``make check-clock``). The clock figures are from
the extracted layout without derates. The clock check also counts the buffer
levels.

==========================  =================================================
Figure                      Value
==========================  =================================================
Standard cells              47,645 without taps and fill: 46,112 RVT (96.8%),
                            1,533 LVT (3.2%), no SLVT
Clock tree                  234 LVT buffers and inverters from the ``clk``
                            pin, no RVT or SLVT in the tree, three clock
                            gates, leaf clusters of 30 registers
Levels                      8 to 13 buffers and inverters from the ``clk``
                            pin to the 4,713 register clock pins, through at
                            most one clock gate, and 9 or 12 to the SRAM
                            clock pins
Insertion delay at SS       287.8 to 321.5 ps at the registers, mean 305.4
                            ps over all sinks, skew 33.8 ps
Insertion delay at FF       183.2 to 215.7 ps at the registers, mean 197.8
                            ps over all sinks, skew 32.5 ps (33.8 ps with the
                            SRAM clock pins, an estimate)
Clock-pin slew at TT        37.9 ps at most
Port registers at SS        intake +5.1 to +13.2 ps, weights -17.6 to -5.5 ps
                            from the mean arrival
==========================  =================================================

The SRAM clock pins are on the register tree, with the arrivals below (run
r10). They are estimates, because the load of each SRAM clock pin comes from
the macro's typical view.

==============================  ======  ================  ================
Pin                             Levels  Arrival at SS     Arrival at FF
==============================  ======  ================  ================
``u_intake_ram0.u_macro/clk``   12      300.6 ps          184.8 ps
``u_intake_ram1.u_macro/clk``   12      303.6 ps          184.1 ps
``u_wfifo_ram.u_macro/wclk``    9       294.2 ps          184.3 ps
``u_wfifo_ram.u_macro/rclk``    9       294.8 ps          184.9 ps
``u_work_ram0.u_macro/wclk``    9       289.8 ps          181.9 ps
``u_work_ram0.u_macro/rclk``    9       290.7 ps          182.8 ps
``u_work_ram1.u_macro/wclk``    9       315.6 ps          196.9 ps
``u_work_ram1.u_macro/rclk``    9       316.5 ps          197.7 ps
==============================  ======  ================  ================

Timing at the SRAM pins rests on their typical views, which the sign-off
derates by 10%. Figures that depend on it are estimates, among them the SRAM
read data paths and the block's worst hold slack, +4.00 ps at FF, which ends
at the write data of the FIFO SRAM (r10, sign-off).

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
               322 ps of insertion delay at SS and 183 to 216 ps at FF
               to its registers (r10), which its Liberty models
               include.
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
block's power includes a budget of 1.8 mW for each of its two 256x64 SRAM
macros and 1.4 mW for each of its three 128x64 macros on top of their typical
Liberty power. On the sign-off workload the block draws an estimated 51.1 mW
at TT, of which 31.3 mW is in the SRAMs, and its estimated worst static drop
is 2.11% on VDD and 1.79% on VSS at the FIFO SRAM (r10). Both are estimates,
because the SRAM power comes from the typical views and the budget. The M9 supply pins are nine VDD/VSS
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
flops each (r10). Every scan flop inverts the data shifted through it, so a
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
