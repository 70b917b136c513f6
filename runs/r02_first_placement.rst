..
   ============================================================================
   r02_first_placement.rst    First placement of the full-size block
   ============================================================================

==================================
r02 First placement at full size
==================================

The full RTL at two lanes was taken through synthesis, scan swap, floorplan,
power grid, global placement, stitching, detailed placement and setup repair
at SS, with ideal clocks, scan flops, clock gates, 5% OCV, 10% on the SRAM
macros and the uncertainty of the specification. The run is ``make place`` at
commit ``afc8cce`` on 4 threads, and took 13 minutes.

1 Synthesis script
==================

With Yosys's default ABC script, the rounding and saturation adders of the
lane were mapped as ripple chains, and ``pwc_lane`` alone was 193 ps short at
synthesis. The ABC script was replaced by a delay-driven one built from
standard passes (``balance``, ``&if``, ``&synch2``, ``&nf -D 943``). Lane slack
at synthesis went to +53 ps for 5% more area.

2 Placement
===========

After global placement and ``repair_design`` the worst slack was -65 ps.
``repair_timing`` resized 79 cells, 58 of them by a Vt swap to LVT, and added 3
buffers. The figures below are from ``build/pwc/reports/7_place_*.txt``.

================================================  ===============
Group                                             Worst slack (ps)
================================================  ===============
weight sum, reciprocal into the lane adder        -1.13
fixed loop, ``pwc_isqrt`` into the lane           +4.1
pivot                                             +17.3
working SRAM read data to the lane input          +384.7
intake SRAM read data                             +479.6
FIFO SRAM read data                               +492.5
inputs ``s_axis_*`` / ``m_axis_tready``           +56 / +53
outputs ``s_axis_tready`` / ``m_axis_tdata``      +176 / +254
AHB-Lite inputs / ``hrdata``                      +698 / +670
clock crossings (bounded by ``set_max_delay``)    +706
================================================  ===============

The worst path starts at ``u_seq.weight_recip[11]``, which fans out to the
partial products of both lanes' write-back multipliers::

    0.00  127.13  ^ u_seq.weight_recip[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
          340.25  ^ place6192/Y (BUFx6f_ASAP7_75t_R)
          879.03  v g_lane[1].u_lane.sum_re[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
         -1.13   slack (VIOLATED)

WNS is -1.13 ps and TNS -1.13 ps, one endpoint, well within the 47 ps (5%)
allowed at this stage. The register is a candidate for duplication per lane
if the miss grows after the clock tree.

3 Other checks
==============

The floorplan check passed every item: utilization 54.01% at the floorplan,
die 157.626 x 105.030 um (ratio 1.5008), the intake SRAMs side by side with an
8.01 um channel, orientations MY, MY, MY, MY and R0, 20 corner pins within
10 um of the southwest corner, eight chains of 611 to 612 flops. The Vt count
of the placed netlist is 97.9% RVT, 2.1% LVT and no SLVT, out of 48,021
cells. ``signoff run --early`` on ``6_stitch.odb`` passed lock, placement (taps),
exceptions, constrained and sdc in both modes.

Not run at this stage: clock tree, hold, the FF corner, global routing (no
overflow figure) and detailed routing.
