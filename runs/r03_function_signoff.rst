..
   ============================================================================
   r03_function_signoff.rst    Bench, mutants and coverage under sign-off
   ============================================================================

=========================================
r03 Bench, mutants and coverage runs
=========================================

These are the first runs of ``signoff run signoff/pwc.toml --only
bench,mutants,coverage`` on the full RTL.

1 The bench did not build
=========================

The first run stopped in the C++ compile of the bench::

    error run: make exited with 2: Vbench___024root__0_long0.cpp:7:6: error:
    declaration of '...__VnoInFunc_pwc_tb__DOT__reg_name_TOP(...)' outside of
    class is not definition

The testbench kept four pure functions out of line with Verilator's
``no_inline_task`` pragma, which fails under the sign-off build's split
output. They became static methods of a class in the testbench, which stay
out of line without the pragma. The bench then built in 85 s and all twelve
runs passed.

2 Yosys read the RTL differently
================================

The mutant check runs the bench on the RTL as Yosys reads it, and every run
failed there while Verilator's reading passed::

    BENCH FAIL workload PRG 0 beat 0: tdata 03e414b8f9e91dfc tuser d6196
    tlast 0, expected 04641521fc011d8a d6196 0

Each engine module was replaced in turn by Yosys's version in a Verilator run.
Only ``pwc_seq`` failed. A shadow copy of the Yosys version beside the RTL one,
with every output compared each cycle, showed the alpha words of the copy
arriving as zero in the upper element::

    SHADOW 317000 work_wdata0 orig 0000200000000000 yosys 0000000000000000

The alpha word was built by an indexed part-select on the left-hand side
(``copy_alpha_word[32*copy_column[0] +: 16] = copy_alpha``). It is now written
with fixed part-selects, and the address products are cast before the
multiply so that both tools size them alike. The same bench then passed on
both readings. The synthesized netlist is read through the same front end,
so the gate-level runs would have failed on it too.

3 Survivors
===========

The table below gives the outcome before and after two directed tests were
added (commit ``5f6bd95``).

==============================  ==============  ==============
Figure                          First run       After tests
==============================  ==============  ==============
mutants caught, all drawn       26 of 30        27 of 30
mutants caught, control         18 of 20        19 of 20
lines covered                   99.52%          99.52%
branches covered                98.99%          98.99%
==============================  ==============  ==============

A lost negative saturation in the lane's scale rounding (survivor 24) is now
caught by a PRG in ``test=extremes`` whose scale pass goes below -1.0 in every
lane and part. A token pipe that kept its contents across a core reset
(survivor 99) is now caught by a sweep in ``test=core_reset`` that pulses the
core reset at each of the last 24 cycles before a weight set starts.

Four survivors change no port, and no test was added for them. Three hold a
clock-gate enable or test pin open (the output FIFO gate's SE pin inverted,
the engine gate's ``busy`` stuck high, the output FIFO's ``busy`` term
inverted), which only costs power while ``scan_en`` is 0. The fourth adds a
constant 16 to every candidate's norm in the squarer's adder tree, which
never changes the order of the sorter and still fits 36 bits.
