..
   ============================================================================
   integration.rst    Emersonite-PWC hand-off notes for chip integration
   ============================================================================

===========================
Emersonite-PWC Integration
===========================

1 Block
=======

Emersonite-PWC is a flat ASAP7 hard macro, level name ``pwc``. Release 2.0
has a die of 155.034 x 103.410 um (16,032 um2) with a core of 152.874 x
101.250 um, sized for its own netlist at 54% utilization (Emersonite-PWC
Specification, Sections 11.1 and 14). Releases 1.0 to 1.2 have a die of
157.086 x 104.760 um, so release 2.0 is not a drop-in replacement for them:
the die is 2.052 um narrower and 1.350 um lower, and the west and north pins
sit up to 2.2 um from their release 1.x places (Section 3). The edges, the
pin order on each edge, the supply pins' layer and the interfaces are those
of release 1.x. The chip carries two instances, and each serves two 100 MHz
carriers. The instances share no logic. Each has its own clock and reset
pins, AHB-Lite select and interrupt.

Release 2.0 keeps the design of release 1.2, the clock gates of release 1.1
included, registers the row index once per lane and select group, and
reaches release 1.2's margins in its own flow stages (Specification, Section
14). Sections 2 and 4 to 7 give the views and figures of its release run
r18 (commit ``806baf0``), whose final database equals that of the
development build r17.

2 Views
=======

``make views`` builds the views below into ``build/pwc/views/`` from
release 2.0's final database (run r18).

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
The chip's analysis must apply its own derates and uncertainty to them. The
clock-to-output tables are indexed by the total load on the block's output
driver, and setup and hold are scalars.

2.1 Timing models against the block
-----------------------------------

``make check-views`` compares each model with the block's own timing. Each
corner is timed in an OpenROAD run of its own on the final database, with
that corner's SPEF and ``pwc_func.sdc`` without its driving cells, and, as
the model writer sees the block, without derates, clock uncertainty or input
slew. Setup and hold are those of the worst path from the port with a zero
input delay at the rising clock edge. The clock-to-output is the arrival at
the port, and the model is read at the total load on the block's output
driver, which is the 5 fF port load of the constraints and the wire (5.27 fF
at ``m_axis_tvalid``, 5.39 fF at ``hrdata[0]``). An arc fails if model and
block differ by more than 2 ps. The results of run r18 are given below in
ps, for a rising and a falling edge at the port.

=============================  ====  ========  ========  ========  ========
Arc                            Port  SS model  SS block  FF model  FF block
=============================  ====  ========  ========  ========  ========
``clk`` to ``m_axis_tvalid``   rise  558.71    558.93    310.34    310.57
``clk`` to ``m_axis_tvalid``   fall  550.07    550.27    309.55    309.75
``hclk`` to ``hrdata[0]``      rise  535.75    536.20    267.62    268.06
``hclk`` to ``hrdata[0]``      fall  551.45    551.84    272.70    273.08
``s_axis_tvalid`` setup        rise  93.28     93.28     11.89     11.89
``s_axis_tvalid`` setup        fall  50.88     50.88     -5.72     -5.72
``s_axis_tvalid`` hold         rise  195.48    195.48    132.21    132.21
``s_axis_tvalid`` hold         fall  212.78    212.78    138.37    138.37
``hsel`` setup                 rise  62.48     62.48     22.90     22.90
``hsel`` setup                 fall  39.89     39.89     9.51      9.51
``hsel`` hold                  rise  17.81     17.81     15.92     15.92
``hsel`` hold                  fall  20.90     20.90     18.86     18.86
=============================  ====  ========  ========  ========  ========

At both corners the models' clock-to-output lies 0.20 to 0.44 ps below the
block's, the most at the rising edge of ``hrdata[0]``, and setup and hold
agree to the 0.01 ps that the check reports. The other items of the check
passed as well. Both models have all 263 ports of the netlist's top with
their directions, and each SPEF has parasitics for every driver except the
unloaded input ``htrans[0]``. The FF model is faster than the SS model by at
least 122.0 ps in every entry of the 260 clock-to-output tables, the least
in the falling table of ``hresp``. ``pwc.lef`` has the die size of the
database (155.034 x 103.41 um) and all 265 of its ports. No port arc of
either model passes through an SRAM. The outputs are driven from flops. On
the database of r09 a separate timing run found that the one input path
into an SRAM, from ``m_axis_tready`` to the read enable of the FIFO SRAM, is
not the worst of its port at either corner. That run has not been repeated
on the layouts of r12, r14 and r18.

2.2 Vt mix and clock tree
-------------------------

The Vt mix and the clock tree of release 2.0's routed block are summarized
below (run r18, ``make check-vt`` and ``make check-clock`` on the final
database). The clock figures are from the extracted layout without derates.
The clock check also counts the buffer levels.

==========================  =================================================
Figure                      Value
==========================  =================================================
Standard cells              47,481 besides taps, fill and decaps, of which
                            45,359 RVT (95.5%) and 2,122 LVT (4.5%), no SLVT
Clock tree                  366 LVT buffers and inverters from the ``clk``
                            pin, no RVT or SLVT in the tree, 32 clock gates,
                            at most 30 loads on a net
Levels                      8 to 14 buffers and inverters from the ``clk``
                            pin to the 4,747 register clock pins, through at
                            most one clock gate, and 9 or 10 buffer levels
                            and one clock gate to each SRAM clock pin
Insertion delay at SS       288.0 to 339.6 ps at the registers, mean 307.1
                            ps over all 4,755 sinks, skew 51.6 ps
Insertion delay at FF       180.5 to 219.7 ps at the registers, mean 195.2
                            ps over all sinks, skew 39.2 ps
Clock-pin slew at TT        43.8 ps at most (limit 60 ps, release 2.0
                            target 45 ps), at the lane register
                            ``g_lane[1].u_lane.sum_re[72]`` (sign-off).
                            Release 1.2 had 42.1 ps, at
                            ``u_rst_sync.stage[0]`` (r14).
Port registers at SS        152 intake registers at -16.7 to +17.6 ps and
                            106 weight registers at -3.4 to +12.6 ps from
                            the mean arrival
Port registers at FF        intake at -11.9 to +8.6 ps, weights at -5.7 to
                            +4.9 ps from the mean arrival
==========================  =================================================

The sign-off measures the 273 port registers of ``clk`` on its own
parasitics and puts all of them within 18.4 ps of its mean clock arrival at
SS (limit 47.2 ps, r18).

Each SRAM clock pin is driven by a BUFx8 clock buffer behind the pin's own
clock gate, and the gate hangs on the register tree at the end of a buffer
chain that the tree stage sizes to bring the pin to the mean register
arrival on its placement estimate. The arrivals on the routed block are
given below (run r18). They are estimates, because the load of each SRAM
clock pin comes from the macro's typical view. Every pin lies inside the
span of the register arrivals at both corners, so the skew over all sinks is
that of the registers.

==============================  ======  ================  ================
Pin                             Levels  Arrival at SS     Arrival at FF
==============================  ======  ================  ================
``u_intake_ram0.u_macro/clk``   9       289.0 ps          181.4 ps
``u_intake_ram1.u_macro/clk``   9       295.6 ps          185.1 ps
``u_wfifo_ram.u_macro/wclk``    10      310.0 ps          192.5 ps
``u_wfifo_ram.u_macro/rclk``    10      310.4 ps          192.7 ps
``u_work_ram0.u_macro/wclk``    10      293.7 ps          181.6 ps
``u_work_ram0.u_macro/rclk``    10      293.8 ps          181.7 ps
``u_work_ram1.u_macro/wclk``    10      315.6 ps          188.9 ps
``u_work_ram1.u_macro/rclk``    10      315.8 ps          189.1 ps
==============================  ======  ================  ================

The pins arrive -18.0 to +8.8 ps from the mean at SS and -13.8 to -2.5 ps
from it at FF. Timing at the SRAM pins rests on their typical views, which
the sign-off derates by 10%, so the SRAM read data paths are estimates. The
block's worst hold slack does not end at an SRAM. It is +1.12 ps at FF in
the ``shift`` mode and +2.31 ps in ``func``, both on the path from
``scan_in[1]`` through the port's input buffer into the SI pin of
``g_lane[1].u_lane.rows_re[79]`` (r18, sign-off).

3 Pins
======

Each interface sits on the edge that faces its data, as listed below. The
ports themselves are specified in Emersonite-PWC Interface, Section 1. The
spans give the centres of the first and last pin on the edge, along the
edge from the southwest corner, in release 2.0 (the floorplan of run r16)
and in release 1.x. ``runs/r16_pins.txt`` lists every pin with its layer and
place, and ``make
check-pins`` holds each pin to its edge and its place in the edge's order of
release 1.x.

=====  =====  =====  ===========================  ===========================  =========================
Edge   Pins   Layer  Span, release 2.0 (um)       Span, release 1.x (um)       Ports
=====  =====  =====  ===========================  ===========================  =========================
west   67     M4     74.316 to 80.652             76.428 to 82.764             ``s_axis_*``, above the
                                                                               intake SRAMs
east   87     M4     31.500 to 32.556 and         the same                     ``m_axis_*``, clear of
                     70.188 to 77.292                                          the FIFO SRAM
north  89     M5     69.228 to 77.580, and        71.340 to 79.692, and        ``h*``, ``irq``
                     ``htrans[0]`` at 154.380     ``htrans[0]`` at 156.492
south  20     M5     0.588 to 1.260 and           the same                     ``clk``, ``rst_n``,
                     8.364 to 9.420                                            ``test_mode``,
                                                                               ``scan_en``, ``scan_in``,
                                                                               ``scan_out``
=====  =====  =====  ===========================  ===========================  =========================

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
               340 ps of insertion delay at SS and 181 to 220 ps at FF
               to its registers (r18), which its Liberty models
               include.
``hclk``       400 MHz from the AHB-Lite fabric. It needs no phase relation to
               ``clk``. The lowest functional ``clk`` is given in
               Emersonite-PWC Interface, Section 7.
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
Liberty power. On the sign-off workload the block draws an estimated
33.79 mW at TT, split as below (run r18). Release 1.0 drew 51.1 mW on the
same workload (r10).

==========================================  ==========
Group                                       Power (mW)
==========================================  ==========
Clock network                               3.18
Registers                                   6.11
Combinational logic                         9.54
SRAM macros, with their 7.80 mW of budget   14.97
Total                                       33.79
==========================================  ==========

At the workload's power the estimated worst static drop on each rail is
given below (run r18). Both rails are worst at the same clock buffer. The
figures are estimates, because the SRAM power comes from the typical views
and the budget.

====  ========  =========  =============================  ================
Rail  Drop (%)  Drop (mV)  Cell                           Location (um)
====  ========  =========  =============================  ================
VDD   1.24      8.70       ``clkbuf_leaf_81_engine_clk``  (72.576, 21.870)
VSS   1.18      8.29       ``clkbuf_leaf_81_engine_clk``  (72.576, 22.140)
====  ========  =========  =============================  ================

The M9 supply pins are nine VDD/VSS strap pairs, VDD to the west of each
pair, one pair over each SRAM column and no two pairs more than 21.6 um apart
(Emersonite-PWC Specification, Section 9).

6 Test
======

``test_mode`` is a static input from the chip's test controller. It must be 0
in functional operation and 1 for scan, where it clocks the fabric domain
from ``clk`` and bypasses the core reset synchronizer. ``scan_en`` is 0 in
functional operation and enables shifting in test. The block has eight scan
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced within 10%, which
shift at 100 MHz on ``clk``. Every scan flop inverts the data shifted
through it, so a chain of odd length delivers its pattern inverted, and the
chip's test program must allow for each chain's parity. In the final
netlist of run r18, chains 1, 3, 5 and 7 hold 615 flops and deliver their
pattern inverted, and chains 0, 2, 4 and 6 hold 614 and deliver it true. In
functional operation ``scan_in`` may be tied to any value and ``scan_out``
left unconnected.

7 Two instances
===============

Both instances are identical and independent. Each needs its own ``hsel`` from
the AHB decoder, and its 12-bit ``haddr`` gives it a 4 KB window, of which the
registers use 0x00 to 0x1C and the rest returns ERROR. Each ``irq`` goes to
the interrupt controller on its own line. Each instance's ``rst_n`` can be
driven separately, and a reset of one instance or of one domain leaves the
other untouched.
