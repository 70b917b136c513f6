..
   ============================================================================
   interface.rst    Emersonite-PWC ports, registers and reset behaviour
   ============================================================================

=========================
Emersonite-PWC Interface
=========================

1 Ports
=======

The block has a channel intake and a weight output on AXI4-Stream in the
``clk`` domain, and an AHB-Lite slave with an interrupt in the ``hclk``
domain. Its ports are listed below. The parameter ``LANES`` (1 to 3, default 2)
changes no port.

==================  =====  =====  ==========  ================================================
Name                Dir    Width  Clock       Description
==================  =====  =====  ==========  ================================================
``clk``             in     1                  core clock, 1.06 GHz
``rst_n``           in     1      async       core reset, active low, asserted asynchronously
``s_axis_tdata``    in     64     ``clk``     two channel elements (Section 2)
``s_axis_tvalid``   in     1      ``clk``     intake beat valid
``s_axis_tready``   out    1      ``clk``     intake beat accepted
``s_axis_tlast``    in     1      ``clk``     last beat of a PRG
``m_axis_tdata``    out    64     ``clk``     two weights (Section 3)
``m_axis_tvalid``   out    1      ``clk``     weight beat valid
``m_axis_tready``   in     1      ``clk``     weight beat accepted
``m_axis_tlast``    out    1      ``clk``     last beat (beat 31) of a weight set
``m_axis_tuser``    out    20     ``clk``     selected candidate indices
``hclk``            in     1                  fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``         in     1      ``hclk``    fabric reset, active low, synchronous
``hsel``            in     1      ``hclk``    slave select
``haddr``           in     12     ``hclk``    byte address
``htrans``          in     2      ``hclk``    transfer type
``hwrite``          in     1      ``hclk``    write
``hsize``           in     3      ``hclk``    transfer size, only 3'b010 accepted
``hwdata``          in     32     ``hclk``    write data
``hready``          in     1      ``hclk``    previous transfer complete
``hreadyout``       out    1      ``hclk``    slave ready
``hresp``           out    1      ``hclk``    0 OKAY, 1 ERROR
``hrdata``          out    32     ``hclk``    read data
``irq``             out    1      ``hclk``    interrupt, active-high level from a flop
``test_mode``       in     1      static      scan test mode (Section 9)
``scan_en``         in     1      ``clk``     scan shift enable
``scan_in``         in     8      ``clk``     scan chain inputs
``scan_out``        out    8      ``clk``     scan chain outputs
==================  =====  =====  ==========  ================================================

2 Channel intake
================

A beat is transferred on a rising edge of ``clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. Each beat carries two complex elements in
the layout below, where beat b of a user holds antenna ports 2b and 2b+1.

==========  ======================================
Bits        Content
==========  ======================================
[15:0]      I of port 2b, signed Q1.15
[31:16]     Q of port 2b
[47:32]     I of port 2b+1
[63:48]     Q of port 2b+1
==========  ======================================

A PRG with candidate count N (4 to 32) is 8N beats in the order of
Emersonite-PWC Specification, Section 2.1, with ``s_axis_tlast`` high on the
last beat. The count, alpha and reciprocal that the core holds when the first
beat of a PRG is accepted apply to the whole PRG.

``s_axis_tready`` is high only while the core is out of reset, holds a
configuration, and has an intake bank for the PRG (a free bank, or the bank of
the PRG in progress). Once a PRG's first beat is accepted, ``s_axis_tready``
stays high until its ``s_axis_tlast`` unless ``rst_n`` falls. After a good PRG
the intake switches to the other bank, and ``s_axis_tready`` stays low while
that bank still holds a PRG waiting for its copy to the engine. The source may
leave gaps (``s_axis_tvalid`` low) anywhere.

A PRG ends only at ``s_axis_tlast``. The rules for PRGs whose length differs
from 8N are listed in the table below.

=====================================  ======================================================
Case                                   Outcome
=====================================  ======================================================
length 8N                              good PRG, one weight set out
``s_axis_tlast`` before beat 8N        PRG discarded at its tlast, FRAME_ERROR
no ``s_axis_tlast`` at beat 8N         beats past 8N are accepted but not written, the PRG
                                       ends at the next tlast and is discarded, FRAME_ERROR
=====================================  ======================================================

A discarded PRG produces no output and no PRG_DONE. Its bank is freed and
reused for the next PRG, so the intake stays aligned with the source's tlast.
The next beat after any tlast starts a new PRG.

3 Weight output
===============

A beat is transferred on a rising edge of ``clk`` at which ``m_axis_tvalid``
and ``m_axis_tready`` are both high. The block follows the AXI4-Stream rules,
so a beat once offered stays unchanged until it is taken. Each beat carries
two weights W[p][l] in the layout below.

==========  ======================================
Bits        Content
==========  ======================================
[15:0]      re of W[2b][l], signed Q1.15
[31:16]     im of W[2b][l]
[47:32]     re of W[2b+1][l]
[63:48]     im of W[2b+1][l]
==========  ======================================

A weight set is 32 beats in the order of Emersonite-PWC Specification,
Section 2.6, where beat 8l + b carries layer l and port pair b.
``m_axis_tlast`` is high on beat 31. ``m_axis_tuser`` is constant over the 32
beats of a set and carries the selected indices in the fields below.

==========  ======================================
Bits        Content
==========  ======================================
[4:0]       index of the layer 0 user (largest norm)
[9:5]       index of the layer 1 user
[14:10]     index of the layer 2 user
[19:15]     index of the layer 3 user
==========  ======================================

``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser``
come straight from the output register of the FIFO. Of the FIFO RAM's inputs,
``m_axis_tready`` drives only the read enable, never the read address.

Weight sets leave in the order of their PRGs. The output FIFO holds four sets.
While the sink holds ``m_axis_tready`` low, the FIFO fills, the engine then
waits for a free slot, and the intake banks fill. With ``m_axis_tready`` held
low the block takes eight good PRGs (four sets in the FIFO, one in each
working SRAM, one in each intake bank) before ``s_axis_tready`` stays low. No
data is lost to backpressure. Gaps in ``m_axis_tvalid`` are allowed
anywhere, and the sink must not rely on their presence or absence.

4 AHB-Lite slave
================

A transfer is taken on a rising edge of ``hclk`` at which ``hsel``, ``hready``
and ``htrans[1]`` are all high (NONSEQ and SEQ are treated alike). IDLE and
BUSY transfers get an OKAY response with no action. The responses are listed
below.

=============================================  ============  ==============================================
Transfer                                       Response      Effect
=============================================  ============  ==============================================
read of a register in Section 5                OKAY, 0 wait  ``hrdata`` valid in the data phase
write of a register in Section 5               OKAY, 0 wait  register written at the end of the data phase,
                                                             subject to the ranges of Section 5
write to STATUS or PRG_COUNT                   OKAY, 0 wait  ignored
``hsize`` other than 3'b010                    ERROR         none
``haddr[1:0]`` other than 2'b00                ERROR         none
word address not in Section 5 (0x20 to 0xFFC)  ERROR         none
=============================================  ============  ==============================================

An ERROR response takes two cycles, the first with ``hreadyout`` low and the
second with ``hreadyout`` high, ``hresp`` being high in both. An ERROR transfer
changes no state, sets no flag and returns no read data. Read data is taken
from the registers during the data phase, so a read that directly follows a
write to the same register returns the written value.

5 Registers
===========

The registers are 32-bit words at the byte offsets below. Unused bits read 0,
and writes to them are ignored except in COUNT, ALPHA and RECIP, where a
nonzero upper bit makes the write out of range.

======  ==========  ======  ======  =======================================================
Offset  Name        Access  Reset   Fields
======  ==========  ======  ======  =======================================================
0x00    CTRL        W       0       [0] COMMIT, write 1 to send COUNT, ALPHA and RECIP to
                                    the engine as one set, reads 0
0x04    STATUS      R       0       [0] XFER_BUSY, a configuration transfer is in flight.
                                    [1] COMMIT_PENDING, a commit waits for its transfer
                                    to start.
                                    [2] CORE_READY, the core holds a configuration.
0x08    IRQ_STATUS  R/W1C   0       [0] PRG_DONE, [1] FRAME_ERROR, [2] CONFIG_ERROR
0x0C    IRQ_ENABLE  R/W     0       [2:0] enable for the IRQ_STATUS bit of the same position
0x10    COUNT       R/W     32      [5:0] candidate count, accepted 4 to 32
0x14    ALPHA       R/W     0x2000  [15:0] alpha, Q1.15, accepted 0x0081 to 0x7FFF
0x18    RECIP       R/W     0x0400  [15:0] reciprocal of alpha, UQ8.8, accepted 0x0100
                                    to 0xFFFF
0x1C    PRG_COUNT   R       0       [31:0] completed PRGs, wraps at 2^32
======  ==========  ======  ======  =======================================================

A write to COUNT, ALPHA or RECIP compares all 32 bits of ``hwdata`` with the
accepted range, so the upper bits must be zero. A value outside the range is
ignored, the register keeps its value, and CONFIG_ERROR is set. Writes to
these three registers reach the engine only through a COMMIT (Section 6.1).
RECIP is not checked against ALPHA. A write of 0 to CTRL has no effect.

CORE_READY is not stored in the fabric. It is the core's configuration-missing
level, inverted and synchronized to ``hclk``, so it shows the core's state of
about two ``hclk`` cycles earlier. It is not defined in the first three
``hclk`` cycles after ``hresetn`` rises.

6 Configuration and events
==========================

6.1 Configuration commit and transfer
-------------------------------------

A write of 1 to CTRL.COMMIT copies COUNT, ALPHA and RECIP into the committed
set at the end of its data phase and requests a transfer. The committed set is
held in fabric flops and is reset to the register reset values. A transfer
loads the committed set into a holding register, which has no reset, and then
passes it to the core in a four-phase request and acknowledge handshake. The
holding register loads only when a transfer starts, once the previous request
has been low for at least two ``hclk`` cycles and its acknowledge has
returned, and never in the first two ``hclk`` cycles after a fabric reset.
The core captures the whole set on the synchronized rising edge of
the request and uses it for the PRGs whose first beat it accepts afterwards.

A COMMIT while a transfer is in flight sets COMMIT_PENDING. Further commits
in that time merge with it. When the transfer in flight completes, a new one
starts with the committed set as it then stands, and COMMIT_PENDING clears.

The fabric also starts a transfer of the committed set whenever it sees the
core's configuration-missing level high and no transfer is in flight. A core
reset sets that level and a capture clears it. After power-up the core
therefore receives the reset values (count 32, alpha 0x2000, reciprocal
0x0400) without any register access.

From the data phase of the next AHB transfer after a COMMIT write, STATUS shows
XFER_BUSY or COMMIT_PENDING set until the handshake has returned to idle. Once
a STATUS read after a COMMIT shows both bits at 0, and no fabric reset came in
between, the core holds the set of that COMMIT or of a later one, and the PRGs
whose first beat is sent after that read use it. With both domains out of reset
a transfer completes within 16 ``hclk`` cycles of the end of the COMMIT's data
phase, or, when a transfer is in flight then, of that transfer's completion
(design bound, not measured by a test).

6.2 Events and interrupt
------------------------

The events and their sources are listed below. Each bit of IRQ_STATUS stays
set until software writes 1 to it.

=============  =================================================================  =============================
Bit            Set when                                                           Also
=============  =================================================================  =============================
PRG_DONE       beat 31 of a weight set is accepted on the weight output           PRG_COUNT+1, on the same edge
FRAME_ERROR    a PRG is discarded at its ``s_axis_tlast`` (Section 2)
CONFIG_ERROR   a write to COUNT, ALPHA or RECIP is out of range (Section 5)
=============  =================================================================  =============================

PRG_DONE and FRAME_ERROR cross from the core, each in its own four-phase
handshake behind a small saturating counter of pending events. An event
reaches IRQ_STATUS within 16 ``hclk`` cycles of the ``clk`` edge that raises
it (the edge that accepts beat 31 or the ``s_axis_tlast``), or, while others
of its class are pending, within 16 ``hclk`` cycles of the recording of the
one before it (design bound, not measured by a test). The counter holds three
pending events of each class, and a further one merges with them. PRG_DONE
events are at least 32 ``clk`` cycles apart, so without a reset PRG_COUNT
counts all completed PRGs. The FRAME_ERROR bit shows only that at least one
PRG was discarded. CONFIG_ERROR is set on the edge that ends the write's data
phase.

``irq`` is high while any IRQ_STATUS bit is set together with its IRQ_ENABLE
bit. It comes from a flop, so it follows a change of either register one
``hclk`` cycle later.

7 Resets
========

Each clock domain has its own reset, and either can be asserted while the
other runs. No port accepts a transfer while the logic behind it is in reset.
``clk`` must run while ``rst_n`` is low and ``hclk`` while ``hresetn`` is low,
because both resets act synchronously. In functional operation ``clk`` must
run at least 1.5 times as fast as ``hclk`` (600 MHz with ``hclk`` at
400 MHz). The ``hclk``-cycle bounds of Sections 6 and 7 are those at the
rated clocks.

``rst_n`` reaches the core flops through the reset synchronizer and two
retiming flops. ``s_axis_tready`` and ``m_axis_tvalid`` are low within four
``clk`` cycles of ``rst_n`` falling, and the core leaves reset about four
``clk`` cycles after ``rst_n`` rises. Even the shortest pulse that the
synchronizer flops register holds the core in reset for at least two cycles.
``hresetn`` acts on the first rising edge of ``hclk`` at which it is low, and
the slave takes a transfer in the first cycle after ``hresetn`` rises.

The effect of each reset alone on every port and register is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - Core reset alone (``rst_n``)
     - Fabric reset alone (``hresetn``)
   * - ``s_axis_tready``
     - Low within four ``clk`` cycles and during the reset. The PRG in
       progress is dropped, and the first beat after the reset starts a new
       PRG. High again once the automatic transfer is captured. The
       testbench requires this within 16 ``hclk`` cycles plus 6 ``clk``
       cycles of ``rst_n`` rising and measured 7.3 to 12.4 ns in
       test=core_reset (r03).
     - Unaffected.
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``m_axis_tvalid`` and ``m_axis_tlast`` low within four ``clk`` cycles
       and during the reset.
       A weight set in progress ends without ``m_axis_tlast``, and the sink
       must drop it. The FIFO is emptied, and all PRGs in the banks or the
       engine are dropped.
     - Unaffected. The engine keeps working with the configuration it holds.
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - Unaffected. Register accesses continue during the core reset.
     - ``hreadyout`` high and ``hresp`` OKAY, no transfer taken, ``hrdata``
       not defined.
   * - ``irq``
     - Follows IRQ_STATUS and IRQ_ENABLE as usual.
     - Low.
   * - CTRL
     - Reads 0.
     - Reads 0.
   * - STATUS.XFER_BUSY
     - 1 during the automatic transfer. A transfer in flight completes after
       the reset.
     - Reset to 0. It can read 1 for at most four ``hclk`` cycles after the
       reset if the reset cut a transfer short.
   * - STATUS.COMMIT_PENDING
     - Kept. The pending commit is sent after the automatic transfer.
     - Reset to 0. A pending commit is forgotten.
   * - STATUS.CORE_READY
     - 0 while the core lacks a configuration, as seen through the
       synchronizer. A short reset may not show.
     - Follows the core (Section 5), so it reads 1 while the engine keeps its
       configuration.
   * - IRQ_STATUS
     - Kept. A PRG_DONE or FRAME_ERROR in flight may be lost, and none is
       created.
     - Reset to 0. Up to three events of each class raised in the core
       during the reset are recorded after it, and further ones are lost.
       One caught in mid-handshake may be lost, and so may an event raised
       in the first four ``hclk`` cycles after ``hresetn`` rises while three
       of its class are held.
   * - IRQ_ENABLE
     - Kept.
     - Reset to 0.
   * - COUNT, ALPHA, RECIP, committed set
     - Kept. The committed set is sent to the core automatically.
     - Reset values. The engine keeps its set until the next COMMIT or core
       reset, and a core reset loads the committed set, now the reset values.
   * - PRG_COUNT
     - Kept. Dropped PRGs are not counted.
     - Reset to 0. It then counts the PRG_DONE events recorded after the
       reset.
   * - engine configuration
     - Lost, then replaced by the committed set.
     - Kept. A transfer cut short by the reset leaves the old set or the new
       set in the core, never a mix of the two.

A reset of both domains together, as at power-up, gives the fabric column for
the registers and the core column for the streams. The core then receives the
reset values automatically (Section 6.1).

8 Requests that meet
====================

Two requests can meet on one register, on the configuration crossing or on
one of the block's RAMs. The table below gives the outcome of each case and
the check that covers it. A testbench check is named by its run and by the
text that follows ``meet:`` in its failure message. Where no port shows the
resource, the check is an assertion bound into the RTL, which
``make check-assert`` runs together with the testbench.

.. list-table::
   :header-rows: 1
   :widths: 32 43 25

   * - Requests
     - Outcome
     - Check
   * - W1C clear and hardware set of the same IRQ_STATUS bit on one edge
     - The bit stays set.
     - test=regs, W1C clear and hardware set on one edge
   * - IRQ_STATUS read whose data phase ends on the edge of a hardware set
     - Returns the value before the set.
     - test=regs, IRQ_STATUS read on the edge of a hardware set
   * - PRG_COUNT read whose data phase ends on the edge of an increment
     - Returns the value before the increment.
     - test=regs, PRG_COUNT read on the edge of an increment
   * - COMMIT while a transfer is in flight
     - COMMIT_PENDING is set, and further commits merge with it. The
       committed set as it stands when the transfer completes is sent next.
     - test=config, COMMIT while a transfer is in flight
   * - COMMIT on the edge that starts a transfer
     - The starting transfer carries the committed set from before the
       COMMIT. COMMIT_PENDING is set, and a second transfer sends the new set.
     - test=config, COMMIT on the edge a transfer starts
   * - COMMIT on the edge on which a transfer completes (XFER_BUSY falls)
     - COMMIT_PENDING is set, and a transfer of the new set starts one edge
       later.
     - test=config, COMMIT on the edge a transfer completes
   * - STATUS read whose data phase ends on the edge that clears
       COMMIT_PENDING
     - Returns COMMIT_PENDING set and XFER_BUSY clear. The next read returns
       XFER_BUSY set, so the two bits never both read 0 while a commit
       waits.
     - test=config, STATUS read on the edge COMMIT_PENDING clears
   * - Write to COUNT, ALPHA or RECIP while a transfer is in flight
     - The transfer carries the set of the earlier COMMIT. The write takes
       effect in the engine only at the next COMMIT.
     - test=config, write to COUNT, ALPHA or RECIP during a transfer
   * - COMMIT while the core is in reset
     - The transfer waits for the core to leave reset. The core ends with the
       newest committed set.
     - test=core_reset, COMMIT while the core is in reset
   * - Core reset during a configuration transfer
     - The transfer completes after the reset, and the fabric then sends the
       committed set again. The core ends with the newest committed set.
     - test=core_reset, core reset during a configuration transfer
   * - Fabric reset during a configuration transfer
     - The core keeps the old set or takes the new set whole, never a mix.
       XFER_BUSY after the reset is given in Section 7.
     - test=fabric_reset, fabric reset during a configuration transfer
   * - COMMIT in the first cycle after a fabric reset that cut a transfer
       short
     - The new transfer starts once the core has dropped the acknowledge of
       the cut transfer. The core ends with the set of the COMMIT, which is
       the reset values unless COUNT, ALPHA or RECIP were written first.
     - test=fabric_reset, COMMIT right after a fabric reset that cut a
       transfer short
   * - Load of the holding register and capture of it by the core
     - Never at once. The holding register changes only when a transfer
       starts (Section 6.1), so it is stable from the request until the core
       has captured it.
     - assertion on the holding register
   * - Capture of a new set on the edge that accepts a PRG's first beat
     - The order is free. That PRG uses the old set or the new set whole, and
       all later PRGs use the new set.
     - test=config, capture of a new set on the edge that accepts a first
       beat
   * - Configuration change between PRGs
     - Each PRG uses the set the core holds when its first beat is accepted,
       through to its weight set.
     - test=config, configuration change between PRGs
   * - Core reset while the output FIFO holds weight sets and
       ``m_axis_tready`` is low
     - ``m_axis_tvalid`` falls within four ``clk`` cycles although the beat
       was not taken. The held sets are dropped without PRG_DONE, and the
       first weight set after the reset belongs to the first PRG sent after
       it.
     - test=core_reset, core reset with weights held and m_axis_tready low
   * - Write and read of one intake bank
     - Never both. A bank is written only while it is being filled and read
       only while it is full.
     - assertion, write and read of one intake bank
   * - Read and write of one working SRAM word in one cycle
     - Never issued by the engine.
     - assertion, read and write of one working SRAM word in one cycle
   * - Write and read of one output FIFO slot
     - Never both. A slot is written only while free and read only after it
       is committed.
     - assertion, write and read of one output FIFO slot
   * - Core reset and fabric reset at once
     - Each acts as in Section 7. No event is created.
     - test=both_resets, core reset and fabric reset at once

The races on one edge are driven so that they land on it. Register reads and
W1C writes go out on every edge while an event arrives, and ``irq``, which
rises one edge after IRQ_STATUS, marks the edge of the set. STATUS reads on
every edge show the edges on which XFER_BUSY falls and COMMIT_PENDING clears.
``clk`` and ``hclk`` return to the same phase every 943 ``hclk`` cycles, and
sequences started at the same point of that period see the same edges. The
COMMIT on the completing edge is placed from a measuring pass at that point.
The first beat of a PRG is offered one ``clk`` cycle later in each step until
the PRG takes the new set, so the last step that keeps the old set has its
first beat accepted on the capture edge.

9 Test pins
===========

The test pins are listed below. In functional operation ``test_mode`` and
``scan_en`` must be held at 0, ``scan_in`` may take any value, and
``scan_out`` carries no meaning.

=================  ============================================================
Pin                Use
=================  ============================================================
``test_mode``      Static. At 1, ``pwc_clk_mux`` clocks the fabric domain from
                   ``clk`` and the core reset synchronizer is bypassed, so one
                   clock pin controls all flops. ``hclk`` is then unused.
``scan_en``        At 1 the chains shift. It also enables all clock gates, so
                   gated flops shift.
``scan_in[7:0]``   Inputs of the eight scan chains.
``scan_out[7:0]``  Outputs of the eight scan chains, tied low in the RTL and
                   connected to the chains by the flow.
=================  ============================================================

The chains and the shift clock are described in Emersonite-PWC
Specification, Section 10.

10 Throughput and latency
=========================

The figures below were measured with ``m_axis_tready`` held high and the
configuration unchanged, except where a figure is marked as derived. Runs
r01 and r03 are recorded in ``runs/``.

===========================================  ==================  ========================================
Figure                                       Value               Source
===========================================  ==================  ========================================
cycles per PRG, ``LANES`` = 2, sustained     313 (limit 512)     ``FIGURE cycles_per_prg``, test=workload
                                                                 (r03)
cycles per PRG, ``LANES`` = 1 and 3          613 and 295         engine-level runs (r01)
weight sets per second, ``LANES`` = 2        3.39 million        derived from 313 cycles at 1.06 GHz
intake beats per PRG                         8N                  Section 2, at most one per ``clk`` cycle
accepted ``s_axis_tlast`` to first accepted  374 ``clk`` cycles  test=core_reset, a lone PRG with the
weight beat                                  (353 ns)            engine idle (r03)
accepted ``s_axis_tlast`` to accepted        405 ``clk`` cycles  derived, 31 further beats back to back
``m_axis_tlast``
===========================================  ==================  ========================================

For a lone PRG the latency is made up of about 5 cycles until the bank is
full, 45 for the copy into a working SRAM and the engine start, the 313
engine cycles, and 11 for the slot commit and the first FIFO read. Under
sustained traffic the intake runs ahead of the engine until both banks are
full, and each PRG then waits for the one before it. The plan's figures (456
cycles per PRG and a latency of about 540 cycles) were planning estimates.
