..
   ============================================================================
   r01_lane_count.rst    Cell count of each lane count at first synthesis
   ============================================================================

===================================
r01 Lane count at first synthesis
===================================

The lane count was chosen from the first synthesis of the full RTL at each
value of ``LANES``. Each netlist was made by ``flow/synth.tcl`` at commit
``afc8cce`` with the SS libraries (RVT and LVT, flops RVT), with ``LANES``
given to ``read_slang`` from the environment, for example
``LANES=3 make OUT=build/lanes3 build/lanes3/1_synth.v``. The cycles per PRG
come from the sustained workload of the engine-level runs and, for two lanes,
from ``FIGURE cycles_per_prg`` of the top-level testbench.

The table below gives the figures. The area includes the five SRAM macros
(2,201 um2 of Liberty area).

=======  =========  ==============  ================  =================
LANES    Cells      Area (um2)      Cycles per PRG    512-cycle limit
=======  =========  ==============  ================  =================
1        32,447     6,545           613               missed
2        45,661     8,236           313               met
3        56,971     9,773           295               met
=======  =========  ==============  ================  =================

One lane misses the throughput limit. Two and three lanes both meet it, and
two lanes come nearest the planned 48,000 cells (within 5%), so ``LANES`` stays
at its default of 2. The third lane gains only 18 cycles, because the working
SRAM returns one word of two elements a cycle and every column pass stays at
10 cycles. The schedule runs below the planned 456 cycles because the weight
phase skips the terms of the lower block that are exactly zero and the update
of column j+2 runs inside the loop of column j+1.
