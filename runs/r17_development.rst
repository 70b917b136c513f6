..
   ============================================================================
   r17_development.rst    Development build with the tree-stage fix
   ============================================================================

=====================================================
r17 Release 2.0, development build at 806baf0
=====================================================

r17 is the development build of commit ``806baf0``: the netlist and
floorplan of r16 with the tree stage that removes the builder's surplus
delay buffers after the leaf move (``r16_development.rst``, Section 3). It
ran in a checkout of its own whose flow files equal that commit's. The
outputs of synthesis to placement were copied from r16's build folder,
whose inputs are the same content, and the flow's stamps found them up to
date, so the flow started at the tree stage; the flow ran on 8 threads from
there. The sign-off's lines are in ``r17_excerpt.txt``.

1 Invocations
=============

==  ================================================  =======================================================
#   Invocation                                        Result
==  ================================================  =======================================================
1   ``make cts``                                      57 leaf buffers moved; ``cts: delaybuf_11_clk removed,
                                                      its 904 sinks 21 ps after the mean register (318
                                                      ps)``, ``cts: 1 of the builder's delay buffers
                                                      removed``; the balance step then added one delay buffer
                                                      as in r16. Slack after the tree and its repair +2.14
                                                      ps setup, +5.25 ps hold (as r16). 4 min.
2   ``make signoff``                                  global route: no overflow after three extra
                                                      iterations, M2 at 47.89%, 303,906 um; -53.45 ps and
                                                      +8.62 ps after repair (r16: -69.14 and -1.61).
                                                      Detailed route 0 markers in 34 min; flow extraction
                                                      +10.30 ps setup, +7.85 ps hold. Post-route repair:
                                                      one cell cloned (setup +18.45 ps on its estimate), no
                                                      hold buffer (hold +1.49 ps), full reroute from the
                                                      guides, 0 markers in 33 min. Sign-off on 10 cores
                                                      beside the own checks: SIGNOFF FAIL with 29 passed
                                                      and ``record`` failing alone (no recorded row before
                                                      the release run). All 12 own checks pass. 1 h 33 min
                                                      in all.
3   ``signoff run signoff/pwc20.toml --only drc       DRC seed campaign on this layout
    --seed N -j 3`` for N = 1 to 40, each with its    (``r17_drc_windows.rst``)
    own output folder
==  ================================================  =======================================================

2 Result
========

Every target was met. The own clock check's lines, against r16's::

   r16: clock_tree: arrival 286.0 ps earliest, 310.6 mean, 353.2 latest over 4755 sinks
   r16: FAIL  insertion/SS: 353.2 ps at u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK (limit 350)
   r17: clock_tree: arrival 288.0 ps earliest, 307.1 mean, 339.6 latest over 4755 sinks
   r17: PASS  insertion/SS: 339.6 ps at u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK (limit 350)
   r17: PASS  skew/SS: 51.6 ps, u_intake.write_addr[0]$_DFF_P_/CLK at 288.0 to u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK at 339.6 (limit 80)
   r17: PASS  insertion/FF: 219.7 ps at u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK (limit 350)
   r17: PASS  skew/FF: 39.2 ps, g_lane[1].u_lane.acc_im[8]$_DFF_P_/CLK at 180.5 to u_pivot.g_pair[5].stored[56]$_DFF_P_/CLK at 219.7 (limit 80)

On the routed block, before the post-route repair, the pair gates' sinks
arrived at a mean of 318.5 to 325.9 ps at SS behind four builder delay
buffers, against 330.4 to 341.8 ps behind five in r16; the engine gate's
2,750 sinks arrived at a mean of 302.5 ps.

================================  ==================  ==================
Figure                            r16                 r17
================================  ==================  ==================
Setup slack, SS func              +14.48 ps           +17.97 ps
Setup slack, SS shift             +6,276 ps           +6,274 ps
Hold slack, FF func / shift       +9.65 / +8.79 ps    +2.31 / +1.12 ps
Clock-pin slew at TT              44.5 ps             43.8 ps (the same
                                                      lane register)
Power at TT, workload             33.89 mW            33.79 mW
Static drop VDD / VSS             1.28% / 1.22%       1.24% / 1.18%
Clock latency / skew (sign-off)   300.5 / 64.9 ps     297.0 / 50.1 ps
Port skew, clk (sign-off)         20.7 ps             18.4 ps
Cell area / wire length           6,645.3 um2 /       6,619.2 um2 /
                                  226,544 um          225,687 um
Own clock check, SS               353.2 ps, 67.2 ps   339.6 ps, 51.6 ps
Own clock check, FF               226.3 ps, 45.9 ps   219.7 ps, 39.2 ps
DRC, seed 0                       0 judged            0 judged
================================  ==================  ==================

The worst setup path runs from ``g_lane[1].u_lane.norm1`` to
``g_lane[0].u_lane.rows_re[91]`` (+17.97 ps). The worst path from any row
index copy now has +180.92 ps at SS (``u_seq.operand_index[37]`` to
``g_lane[1].u_lane.y[34]``), against +0.56 ps in release 1.1 and +51.35 ps
on r15. On the final database 2 of the 288 leaf buffers stand more than
10 um from the centre of their registers (13.1 and 10.2 um), against 67 of
287 on release 1.1's tree.

Hold at FF is the thinnest margin: +1.12 ps in shift and +2.31 ps in func,
both on ``scan_in[1]`` into the SI pin of ``g_lane[1].u_lane.rows_re[79]``
through the port's input buffer. The post-route repair found +1.49 ps there
before its full reroute, on its own parasitics, and so added no hold
buffer. The flow's own extraction of the final database read -1.60 ps on
that path with its func constraints, where ``scan_en`` is left free; the
sign-off, which times it in both of its modes, reads the figures above.
The target, a non-negative slack, is met, with little to spare.

3 Not run or not judged
=======================

- The flow stages up to placement were not run again for r17; their
  outputs are r16's, from the same inputs. The release run builds every
  stage from an empty folder.
