..
   ============================================================================
   r06_first_full_pass.rst    First pass to GDS and the whole sign-off
   ============================================================================

==========================================
r06 First pass to GDS and the whole sign-off
==========================================

The block was rebuilt from an empty build folder at commit ``d3f1189`` with
``make finish`` (front end on 4 threads, back end on 8), and the whole
sign-off was run on the result with ``signoff run signoff/pwc.toml -j 11``.
The flow took 88 minutes to GDS and the sign-off 10 minutes. Every check ran.
24 passed, and rtl, drc, clocks and electrical failed. record had no earlier
row to compare with.

1 Flow
======

The table gives the main figure of each stage.

==================  =================================================  =========
Stage               Figure                                             Time
==================  =================================================  =========
placement           WNS +0.92 ps at SS, ideal clocks, 8,868 um2        12 min
clock tree          SS 333.0 ps insertion, 38.6 ps skew (estimated)    6 min
global route        no overflow, 19.3% usage; -2.23 ps / +10.06 ps     13 min
                    after repair
detailed route      9,213, 863, 530, 15, 1, 0 markers                  27 min
ECO                 func: 1 setup and 62 hold endpoints; shift: 114    22 min
                    hold endpoints (-79.6 ps); 365 nets rerouted to 0
                    markers
finish              SS setup +5.12 ps, FF hold +10.83 ps (func)        8 min
==================  =================================================  =========

The own clock check on the routed and extracted database gave 317.2 ps
insertion and 47.3 ps skew at SS, and 212.8 ps and 40.9 ps at FF, against
350 ps and 80 ps. The Vt mix after the ECO is 97.2% RVT, 2.8% LVT and no
SLVT.

2 Sign-off
==========

Setup and hold passed in both modes at SS, TT and FF. So did the bench,
coverage, mutants, gatesim, equiv, crossings, structure, LVS, IR drop (2.87%
against 3%) and power (50.4 mW on the workload). The four failures are listed
below, as the command printed them::

    FAIL  electrical   fail port_buffers: 43 ports meet logic with no buffer
                       or pad between: haddr[10], haddr[11], haddr[1], ...
    FAIL  drc          fail rule/M6.W.2: 67 of 'Max. vertical width of M6 :
                       640nm' at (120.37, 14.58) in pwc, ...
                       fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by
                       M7 on at least two opposite sides : 11nm' ...
    FAIL  clocks       fail slew/func/TT: 86.238 ps (at most 60),
                       u_isqrt.scaled_pair[57]$_DFF_P_/CLK; 196 of 4893 pins
    FAIL  rtl          fail registers: 404 of 5082 registers' next states
                       differ from the RTL: u_norm.running_carry[10], ...
                       fail macros: 10 of 588 macro inputs differ from the
                       RTL: u_work_ram1.u_macro/raddr_in[1], ...

3 Causes and fixes
==================

Port buffers. The flow had no port buffering, and only ports that timing
repair had happened to buffer were clean. The placement stage now runs
``buffer_ports`` and gives the two ports that it skips (``hclk`` and
``test_mode``, a clock and a case-analysis input) a buffer of their own.

DRC. Both rules fail at the M5 to M8 via stacks of the power grid. The M6 and
M7 pads of a stack are as tall as the M8 strap is wide, 1.5 um against the
0.64 um of M6.W.2, and the V7 cuts at the strap edges lacked M7 enclosure. A
via array held to four rows removed both (290 tall pads and 580 bare cuts in
the grid alone, none after), but raised the static drop found by
``analyze_power_grid`` on the same placement from 34.6 mV to 41.4 mV. M8 now
runs 0.6 um wide at a 10.8 um pitch with full via arrays, which removed both
faults and lowered the drop to 25.6 mV. A trial of the kit's deck through
the sign-off command on that grid is recorded in r07.

Clock slew. The 60 ps limit at TT binds on leaf nets of 60 registers spread
over up to 80 um. With leaf clusters of 30 registers within 40 um, the
estimated worst clock-pin slew at TT fell from 71.5 ps to 47.3 ps, and the
estimated insertion delay at SS rose from 333.0 ps to 347.3 ps. The
extraction of this run read 16 ps less insertion than the estimate.

RTL match. Yosys's memory passes had narrowed ``u_norm.square_carry`` by its
constant bit 0, so the flop named for bit k held bit k+1, and they moved the
registers of two case tables and of ``u_outfifo.slot_user`` across the
tables, which left six flops without a name. Arrays and case tables are now
mapped to flops before ``synth``, and the flops keep the RTL's names. The one
register left, ``u_select.entry_valid[0]``, has no reset and only ever loads
1, so synthesis ties it to 1. It is listed under ``[[retimed]]``, so that what
it feeds rests on the command's random runs.

4 Not done in this run
======================

The hand-off views were not built from this database, and no ECO for the
failures was tried on it. The fixes above change synthesis and the power
grid, so the next run starts again from synthesis.
