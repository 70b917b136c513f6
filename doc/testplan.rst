..
   ============================================================================
   testplan.rst    Emersonite-PWC benches, own checks and mutant answers
   ============================================================================

==================================
Emersonite-PWC Verification Plan
==================================

1 Design under test
===================

The design under test is the ``pwc`` top level at ``LANES`` = 2, built from
the RTL files listed in ``design.json``. Function is checked at the ports by
the sign-off bench against vectors written by the bit-exact reference model
(``model/pwc_model.py``). Behaviour that no port shows, such as the clock
gates, and the figures of the implementation are checked by the own checks
of Section 3. The sign-off bench uses the kit's model of ``fakeram_256x64``
and the sign-off's own models of the kit cells, and the own benches use the
models in ``models/``.

2 Sign-off bench
================

2.1 Bench
---------

The sign-off bench (``tb/pwc_tb.sv``, top ``pwc_tb``) is built by the
sign-off with Verilator and run from the repository root once for each entry
of the ``plusargs`` list in ``design.json``, with ``clk`` at 0.943 ns and
``hclk`` at 2.5 ns. It drives and observes the ports only. The expected
weight sets and indices are read from ``tests/cases``. A run passes when its
last line is BENCH PASS, and all twelve runs together must stay below 40
seconds, because the gate-level and mutant checks repeat them.

In every run the bench compares each weight beat and its ``m_axis_tuser``
with the expected set, and checks that a beat offered during a stall is held
unchanged, that neither stream transfers while the core is in reset, and that
every AHB-Lite transfer gets the response of Emersonite-PWC Interface,
Section 4. A watchdog ends a run that hangs.

2.2 Runs
--------

The twelve runs are listed below with what each drives and checks beyond
the checks of Section 2.1.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Run
     - Drives
     - Checks
   * - ``test=workload``
     - At least 16 PRGs of 32 candidates at the reset configuration, back to
       back, with the sink always ready and no register access.
     - Cycles per PRG (at most 512, printed as the bench figure), PRG_COUNT
       and IRQ_STATUS at the end.
   * - ``test=stalls +seed=1``
     - The stall PRGs with random gaps in ``s_axis_tvalid`` and random
       ``m_axis_tready``.
     - Weights and final counts under stalls on both streams.
   * - ``test=stalls +seed=2``
     - The same PRGs with another random sequence.
     - As for seed 1.
   * - ``test=counts``
     - PRGs of 4 to 32 candidates, one with a norm tie across the selection
       boundary.
     - Selected indices, the lower index winning a tie.
   * - ``test=extremes``
     - Elements of -32768, an all-zero candidate selected at alpha 0x0081,
       and real Hadamard rows at alpha 0.25 with reciprocal 4.0.
     - Weights at the limits of the number formats.
   * - ``test=regs``
     - Reset values, read after write, out-of-range writes, W1C clears,
       ERROR transfers, IDLE and BUSY transfers, a stretched address phase,
       a COMMIT, four good PRGs and a short one.
     - Register contents, CONFIG_ERROR, PRG_DONE, FRAME_ERROR, ``irq`` one
       cycle after each change, and a W1C clear on the edge of a PRG_DONE.
   * - ``test=core_reset``
     - Core resets after completed PRGs, during a COMMIT, in mid-traffic,
       and 0.5 ns pulses swept over the FIFO commit.
     - Intake open again within 16 ``hclk`` plus 6 ``clk`` cycles, no
       invented event, no weight beat after a pulse, PRG_COUNT bounds.
   * - ``test=fabric_reset``
     - Fabric resets between weight sets, with the sink held, and at eight
       offsets inside a configuration transfer.
     - First access after the release, engine configuration kept, PRG_COUNT
       restarted, the old or the new set applied whole.
   * - ``test=framing``
     - PRGs with early, late and one-beat ``s_axis_tlast``, back to back and
       one at a time, and a core reset 100 beats into a PRG.
     - FRAME_ERROR exactly for the discarded PRGs, no output from them, the
       intake aligned after the reset.
   * - ``test=backpressure``
     - 12 PRGs with ``m_axis_tready`` held low until the intake stalls, then
       released.
     - At least seven PRGs held in the FIFO, engine and banks, no beat
       lost.
   * - ``test=config``
     - A new count, alpha and reciprocal for every PRG, COMMITs behind a
       transfer in flight, and writes without a COMMIT.
     - Each PRG uses the set in force at its first beat, COMMIT_PENDING,
       merged COMMITs.
   * - ``test=both_resets``
     - Both resets, the core released first, then test mode with the
       fabric on ``clk`` and the core reset synchronizer bypassed.
     - Intake closed while the fabric is in reset, reset values sent without
       register access, PRGs in test mode.

3 Own checks
============

The own checks run outside the sign-off, and their benches may look inside
the design. They are make targets, listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Target
     - Bench or script
     - Checks
   * - ``check-gates``
     - ``tb/pwc_gates_tb.sv``, Verilator, RTL
     - The three clock gates of release 1.0 open while their units work,
       close when the block is idle and pass every edge with ``scan_en`` at
       1 (Section 3.1).
   * - ``check-power-gates``
     - ``tb/pwc_power_gates_tb.sv``, Verilator, RTL
     - The 29 SRAM, unit and bank gates of release 1.1 give an edge in every
       cycle that needs one and none beyond their enable, close when the
       block is idle, pass every edge with ``scan_en`` at 1, and the intake
       gate passes every edge in core reset (Section 3.2).
   * - ``check-x``
     - ``tests/xcheck/pwc_xcheck_tb.sv``, Icarus Verilog, RTL
     - Control outputs hold 0 or 1, never X or Z, from the first edge after
       reset, through a PRG and a reset of each domain alone.
   * - ``check-loop``
     - ``tests/loop/pwc_loop_tb.sv``, Icarus Verilog, RTL at ``LANES`` 1, 2
       and 3
     - Fixed loop of at most 20 cycles seen at the SRAM pins, weights of six
       workload PRGs, engine cycles per PRG.
   * - ``check-scan``
     - ``scripts/scan_shift.py``, final netlist
     - A pattern shifted through each of the eight chains at 100 MHz with
       ``test_mode`` and ``scan_en`` at 1, and checked at ``scan_out``.
   * - ``check-clock``
     - ``scripts/clock_tree.tcl``, OpenROAD
     - Insertion delay of ``clk`` at most 350 ps and skew at most 80 ps, at
       SS and at FF.
   * - ``check-vt``
     - ``scripts/vt_mix.tcl``, OpenROAD
     - At least 35% RVT and at most 25% SLVT standard cells by count.
   * - ``check-util``
     - ``scripts/check_floorplan.tcl``, OpenROAD
     - Utilization of 54%, the 3:2 outline and the placement rules of the
       SRAM macros.
   * - ``check-views``
     - ``scripts/check_views.tcl``, OpenROAD
     - Liberty models at SS and FF against the block's own timing on the
       final database, FF faster than SS, and the ports and die size of the
       LEF.
   * - ``check-assert``
     - ``tb/pwc_assert.sv`` with the sign-off bench, Verilator
     - Assertions on the configuration crossing and the SRAM ports, over
       the runs of the sign-off bench.

3.1 Clock gates
---------------

``make check-gates`` builds ``tb/pwc_gates_tb.sv`` with Verilator from the
RTL files of ``design.json``, taken from the folder ``GATES_RTL`` (default
``rtl``), and runs it once. The bench resets both domains, waits for
CORE_READY, commits a count of 4, sends one PRG of 32 beats and takes the 32
weight beats with ``m_axis_tready`` high. It counts the rising edges of
``engine_clk``, ``select_clk`` and ``outfifo_clk`` inside the design. The
check passes when every item below passes and the last line is GATES PASS.
It takes about 7 s, nearly all of it the build.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Pass condition
   * - working
     - From the first intake beat until beat 31 is taken, ``engine_clk``
       gives at least 313 edges (the schedule at two lanes, Emersonite-PWC
       Specification, Section 4.4), ``select_clk`` at least 32 (one for
       each intake beat) and ``outfifo_clk`` at least 32 (one for each
       weight beat).
   * - idle
     - No gated clock gives an edge in the 500 ``clk`` cycles that start 4
       edges after the edge that takes beat 31, while STATUS, IRQ_STATUS and
       PRG_COUNT are read back to back.
   * - ahb
     - Every transfer is OKAY with no wait state, and after the idle window
       PRG_COUNT reads 1 and IRQ_STATUS reads PRG_DONE.
   * - scan
     - With ``test_mode`` and ``scan_en`` at 1, every gated clock gives an
       edge on each of 100 ``clk`` edges.
   * - scan_release
     - With both back at 0, no gated clock gives an edge in the 100 cycles
       that start 4 edges later.
   * - traffic, config, watchdog
     - 32 weight beats with one ``m_axis_tlast``, the COMMIT completes, and
       the run ends within 20 us.

The FIFO gate closes last, because its enable holds for the PRG_DONE pulse,
which ends on the edge after beat 31 is taken. ``outfifo_clk`` gives its last
edge there, so the bound of 4 edges leaves 3 edges of bench margin.

3.2 SRAM, unit and bank gates
-----------------------------

``make check-power-gates`` builds ``tb/pwc_power_gates_tb.sv`` in the same way
from the folder ``POWER_GATES_RTL`` (default ``rtl``). The bench sends two
PRGs of four candidates, one into each intake bank and working SRAM, and
holds ``m_axis_tready`` low one cycle in three, so that the skid register
loads. It counts the rising edges of each gated clock of Emersonite-PWC
Specification, Section 6.3, other than the three of Section 3.1, and
rebuilds each gate's enable and each port's or bank's use from the signals
that feed them, so a wrong enable at a gate is seen. The check passes when
every item below passes for every gate and the last line is POWER GATES
PASS. It takes about 17 s, nearly all of it the build.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Pass condition
   * - working
     - Over the two PRGs, the gated clock gives at least one edge for each
       cycle in which its macro port or bank is used (an SRAM access, a
       bank load) and at most one for each cycle in which its enable is
       high.
   * - idle
     - No edge in the 500 ``clk`` cycles that start 4 edges after the last
       weight beat is taken, while registers are read over AHB.
   * - scan, scan_release
     - An edge on each of 100 ``clk`` edges with ``test_mode`` and
       ``scan_en`` at 1, and none in the 100 cycles after both fall.
   * - reset, reset_release
     - ``intake_clk`` only: an edge on each of 20 ``clk`` edges with
       ``core_rst`` high, and none in the 100 cycles after it falls.
   * - traffic, ahb
     - 64 weight beats with two ``m_axis_tlast``, PRG_COUNT reads 2.

Three patches in ``tests/faults`` break one gate each, and the sign-off's
faults check runs the bench on each: ``power_work_read_on.patch`` ties the
read gate enable of ``u_work_ram1`` to 1, ``power_skid_scan.patch`` ties the
skid gate's SE to 0, and ``power_intake_reset.patch`` drops ``core_rst`` from
the intake gate's enable.

4 Mutant survivors
==================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the sign-off bench on each. The draw follows each
expression's text, so the gates of release 1.1 moved some of it. On the RTL
of release 1.1 it caught 27 of the 30 (26 required) and 19 of the 20 (14
required), after replacing three mutants that it proved equivalent. The four
survivors are listed below with the test that answers each. Mutants 14 and
107 of release 1.0 are no longer drawn, and mutant 107 of release 1.0 is
drawn again as mutant 108. On the RTL of release 2.0 the draw gives the
same four survivors with release 1.1's numbers, 4, 22, 29 and 108, and the
catch stays 27 of 30 and 19 of 20 (r16). The first form of the row index
copies had moved the draw by one, to 5, 23, 30 and 108 (r15).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Place and change
     - Answer
   * - 4
     - ``rtl/pwc_norm.sv`` line 107, bit 1 of ``a ^ b`` stuck at 1 in the
       first adder of level 2 of the squarer of element 3.
     - None possible, the mutant is equivalent (Section 4.2).
       ``tests/faults/norm_offset.patch`` copies it.
   * - 22
     - ``rtl/pwc_seq.sv`` line 747, ``work_loaded[0]`` stuck at 1 in the
       engine gate enable ``u_seq.busy``.
     - ``check-gates`` fails idle and scan_release for ``engine_clk`` with
       ``tests/faults/gate_engine_busy.patch``.
   * - 29
     - ``rtl/pwc_pivot.sv`` line 175, ``q2_last[18]`` stuck at 0.
     - None possible, the mutant is equivalent (Section 4.3).
       ``tests/faults/q2_diag_imag.patch`` copies it.
   * - 108
     - ``rtl/pwc_outfifo.sv`` line 209, ``inflight`` inverted in the FIFO
       gate enable ``u_outfifo.busy``.
     - ``check-gates`` fails idle and scan_release for ``outfifo_clk`` with
       ``tests/faults/gate_outfifo_busy.patch``.

The sign-off still counts all four as survivors, because its mutant runs use
the sign-off bench alone. ``tests/faults/gate_outfifo_scan.patch`` still
copies mutant 14 of release 1.0 (``scan_en`` inverted at the SE pin of
``u_outfifo_icg``), and ``check-gates`` still fails on it.

4.1 Clock-gate survivors
------------------------

Mutants 22 and 108 (and 14 and 107 of release 1.0) leave a gate open while
its unit is idle, and mutant 14 also keeps the FIFO gate closed with
``scan_en`` at 1. The gated clocks
reach no port, and the sign-off bench must not look inside the design, so
every run of it passes with these mutants. ``check-gates`` watches the gated
clocks directly. Each patch copies its mutant into ``rtl/`` (``patch -p1`` from the
repository root), and its first lines name the mutant. The mutant at the SE
pin of ``u_outfifo_icg`` is copied as an inverted ``scan_en`` on that one
instance in ``rtl/pwc.sv``, because ``pwc_icg`` serves all three gates.

4.2 Mutant 4
------------

The adder takes three vectors of level 1, the sum and the carry of squarer
rows 0 to 2 and the sum of rows 3 to 5. Row i holds bit 2i and bits from
2i + 2 up, so bit 1 of rows 0 to 2 is 0, and bit 1 of their carry is the
majority of their bit 0, of which only row 0 can be 1. Bit 1 of ``a ^ b`` is
therefore 0 for every input, and the mutant adds exactly 2 to the adder's
sum vector. The carry-save tree loses no carry while its total stays below
2^31, and the largest total is 2^30 + 2, so the square of element 3 (Q of
port 2b+1) comes out 2 too large in every beat.

Every candidate norm that reaches ``pwc_select`` is the sum of exactly eight
beats, at word addresses 8u to 8u + 7. ``pwc_norm`` restarts the sum at beat
0 and hands it on after beat 7. ``pwc_intake`` writes each PRG from address
0, restarts at every ``s_axis_tlast`` and core reset, and drops beats past
8N. Every norm is therefore 16 too large, and the largest, 2^35 + 16, still
fits in 36 bits. ``pwc_select`` compares a norm only with the entries of the
same PRG, which candidate 0 empties, and never with a constant, so every
comparison and every selection is unchanged. The norm feeds no other logic
and no register of Emersonite-PWC Interface, Section 5. No input sequence
can show the mutant, and it stays a survivor.

4.3 Mutant 29
-------------

``q2_last`` holds Q2[2][2], element 18 of column 2 after its scaling pass,
and bit 18 is bit 2 of its imaginary half. The copy writes the alpha block
with a zero imaginary half, so element 18 of column 2 starts as (alpha, 0),
and elements 18 of columns 0 and 1 start as (0, 0). Column 0 is never
updated. The update of column 1 by column 0 subtracts r times q_0[18], which
is 0 after the scaling of a zero element, so column 1 keeps (0, 0) in row 18
and q_1[18] is 0. The updates of column 2 by columns 0 and 1 therefore
subtract 0, and row 18 of column 2 is (alpha, 0) when its scaling pass
multiplies it by the real root. The imaginary half of the product is 0, it
rounds to 0, and ``q2_last[31:16]`` is 0 after every load, for every input.
The mutant cannot change it, and it stays a survivor.

The twelve runs of the sign-off bench give logs equal line for line with and
without ``q2_diag_imag.patch``, and a probe bound into ``pwc_pivot`` saw a zero
imaginary half at each of the 212 loads of ``q2_last`` in those runs.

5 Status
========

The runs behind Sections 3 and 4 were made with Verilator 5.046, each patch
applied to a copy of ``rtl/`` and each damaged view in a copy of the views.
The runs of release 1.0, made on its frozen RTL, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Check
     - RTL
     - Result
   * - ``check-gates``
     - ``rtl/``
     - GATES PASS. ``outfifo_clk`` stops 1 edge after beat 31,
       ``engine_clk`` 34 edges and ``select_clk`` 400 edges before it.
   * - ``check-gates``
     - ``gate_outfifo_scan.patch``
     - Fails idle (500 edges in 500 cycles), scan (0 edges in 100) and
       scan_release for ``outfifo_clk``.
   * - ``check-gates``
     - ``gate_engine_busy.patch``
     - Fails idle (500 edges in 500 cycles) and scan_release for
       ``engine_clk``.
   * - ``check-gates``
     - ``gate_outfifo_busy.patch``
     - Fails idle (500 edges in 500 cycles) and scan_release for
       ``outfifo_clk``.
   * - ``tb/pwc_gates_tb.sv`` from random and all-ones starts
     - ``rtl/``
     - GATES PASS from ten random starts and from all ones
       (``--x-initial unique``).
   * - Sign-off bench, twelve runs, the sign-off's build options
     - ``norm_offset.patch``
     - BENCH PASS in all twelve, each log equal line for line to that of
       ``rtl/``, Verilator's closing statistics aside.
   * - ``pwc_norm`` alone, 621 candidates of random, zero, -32768 and 32767
       elements
     - ``rtl/`` and ``norm_offset.patch``
     - Every norm exact on ``rtl/``, and exactly 16 larger with the patch.
   * - ``check-assert``
     - ``rtl/``
     - All twelve runs end in BENCH PASS with no ASSERT FAIL.
   * - ``check-assert``
     - ``cdc_no_quiet.patch``
     - test=core_reset fails with ``ASSERT FAIL holding register changed 1
       hclk edge(s) after req fell, inside the quiet time``. The sign-off
       bench alone passes all twelve runs on this copy, because the early
       reload carries the same committed set, so no port differs.
   * - ``check-views``
     - r09 build
     - All 19 items pass (Emersonite-PWC Integration, Section 2.1).
   * - ``check-views``
     - r09 views, SS model with the ``m_axis_tvalid`` clock-to-output
       tables scaled by 1.2
     - Fails clock_to_output/SS/m_axis_tvalid (model 668.48 ps against
       557.29 ps).
   * - ``check-views``
     - r09 views, FF model copied over the SS model
     - Fails five of the six SS arcs and corners (1,820 table entries
       where FF is not below SS).
   * - sign-off ``faults``
     - the four patches of ``tests/faults`` for ``check-gates`` and
       ``check-assert``
     - 4 of 4 items pass: each command passes on a clean copy and fails
       with its message on the patched one.
   * - sign-off ``design``, ``bench``, ``coverage``, ``mutants``
     - ``rtl/`` with the present sign-off bench
     - Pass. Lines 99.52%, branches 99.02%, mutants 27 of 30 and 19 of 20
       caught, with the same four survivors as in r09.

The runs of release 1.1, made on its RTL (commit ``a7e536d``), are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Check
     - RTL
     - Result
   * - ``check-power-gates``
     - ``rtl/``
     - POWER GATES PASS for all 29 gates. Each gated clock gave as many
       edges as its port or bank had uses and its enable had high cycles,
       except ``u_wfifo_ram.read_clk``, whose enable is wider than the read
       (93 edges in 93 enabled cycles for 64 reads). All stopped before the
       last weight beat, and ``intake_clk`` gave an edge on each of 20
       edges in core reset.
   * - ``check-power-gates``
     - ``power_work_read_on.patch``
     - Fails working (770 edges in two PRGs against 280), idle (500 edges
       in 500 cycles) and scan_release for ``u_work_ram1.read_clk``.
   * - ``check-power-gates``
     - ``power_skid_scan.patch``
     - Fails scan for ``u_outfifo.skid_clk`` (0 edges in 100 cycles).
   * - ``check-power-gates``
     - ``power_intake_reset.patch``
     - Fails reset for ``intake_clk`` (0 edges in 20 cycles with
       ``core_rst`` high).
   * - ``check-gates``
     - ``rtl/``
     - GATES PASS. ``outfifo_clk`` stops 1 edge after beat 31,
       ``engine_clk`` 34 edges and ``select_clk`` 400 edges before it.
   * - ``check-assert``
     - ``rtl/``
     - All twelve runs end in BENCH PASS with no ASSERT FAIL.
   * - Sign-off bench, twelve runs
     - ``q2_diag_imag.patch``
     - BENCH PASS in all twelve, each log equal line for line to that of
       ``rtl/`` (Section 4.3).
   * - ``check-views``
     - r12 build
     - All 19 items pass (Emersonite-PWC Integration, Section 2.1).
   * - sign-off ``faults``
     - the seven patches of ``tests/faults`` for ``check-gates``,
       ``check-power-gates`` and ``check-assert``
     - 7 of 7 items pass (r12): each command passes on a clean copy and
       fails with its message on the patched one.
   * - sign-off ``design``, ``bench``, ``coverage``, ``mutants``
     - ``rtl/`` with the present sign-off bench
     - Pass (r12). Lines 99.52%, branches 98.96%, mutants 27 of 30 and 19
       of 20 caught, with the four survivors of Section 4.

The probes of ``pwc_norm`` and ``pwc_pivot`` are not kept in the
repository. ``check-gates``, ``check-power-gates`` and ``check-assert`` run
on the RTL only, not on the synthesized or final netlist, and at ``LANES`` =
2 only.
