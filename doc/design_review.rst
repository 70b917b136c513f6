..
   ============================================================================
   design_review.rst    Emersonite-PWC plan review findings and their checks
   ============================================================================

=============================
Emersonite-PWC Design Review
=============================

1 Findings
==========

The plan was reviewed before design work, and each finding below came with a
failing case and led to a change of the plan. R1 to R12 come from the first
review. S1 to S5 come from a second review, which found its cases by reading
the plan and the requirements and ran nothing. D1 to D3 were found later by
the project's own checks, D4 to D7 by the first whole sign-off run, and D8
to D11 by the review of r07 and the first closure invocation (r08). P1 to P5
come from a review of the power plan of release 1.1 (Emersonite-PWC
Specification, Section 12), made from that plan and the requirements, which
also read the kit's Liberty tables and, for a few cases, the RTL. A1 to A8
come from a review of the plan of release 2.0 (Emersonite-PWC Specification,
Section 14), made from that plan, the flow scripts and release 1.1's
databases, on which it ran read-only scripts and no flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the norm of column j+1 folded into the update pass of step j, the
       path from the read of that column's last element to the write of its
       first normalized element came to 22 cycles, over the 20-cycle limit.
     - high
     - Every column gets its own norm pass. The plan put the cost at 30
       cycles per PRG (456 in all). The built loop is 18 cycles and the
       schedule 313.
     - RTL assertion in ``pwc_seq``, active in all bench runs
   * - R2
     - With alpha 0.25, reciprocal 4.0 and four users on orthogonal Hadamard
       rows with all elements 0.177, the column norm is 0.75, so the lower
       block scaled by the reciprocal (1.333) saturated and every weight came
       out 25% low, although the true weights (0.314) fit.
     - high
     - The reciprocal scales each 40-bit weight sum in the lane write-back
       path, before the only rounding.
     - test=extremes
   * - R3
     - A PRG's alpha block was written at its copy and its reciprocal read
       about 700 cycles later, so a configuration change in between halved or
       doubled all weights of that PRG.
     - high
     - Count, alpha and reciprocal are latched at each PRG's first beat and
       travel with the PRG.
     - test=config, test=counts
   * - R4
     - At full rate the next PRG's norms entered the sorter about 140 cycles
       before the previous PRG's copy started, so the copy fetched the wrong
       users.
     - medium
     - At ``s_axis_tlast`` the four indices move into an index register owned
       by that intake bank until its copy ends.
     - test=workload (a new selection in each PRG), test=backpressure
   * - R5
     - ``hresetn`` falling while the configuration request was up cleared the
       holding register before the core sampled it, so the core took alpha 0
       and reciprocal 0, or a mix of old and cleared bits.
     - high
     - Four-phase handshake whose holding register has no reset and loads
       only while no request is pending.
     - test=fabric_reset (resets at several offsets inside a transfer)
   * - R6
     - A local two-flop synchronizer on ``hresetn`` still held the slave in
       reset when the master started a write on the first edge after reset,
       so the write completed with OKAY and was lost.
     - high
     - ``hresetn`` is taken as synchronous to ``hclk`` and resets the fabric
       flops directly.
     - test=fabric_reset, test=both_resets (write and read-back in the first
       cycle after release)
   * - R7
     - After an odd number of completed PRGs a core reset returned the done
       toggle to 0, so the fabric counted a dropped PRG and raised the
       interrupt.
     - medium
     - Events cross as four-phase handshakes, which a reset can abort but
       never start.
     - test=core_reset (reset after one and after two completed PRGs)
   * - R8
     - Alpha 0 with an all-zero candidate gave a zero norm outside the seed
       table, alpha below 0x0081 left the reciprocal unrepresentable, and a
       negative alpha negated all weights.
     - medium
     - ALPHA accepts only 0x0081 to 0x7FFF. Other values are ignored and set
       CONFIG_ERROR.
     - test=regs (writes of 0, 0x0080 and 0x8000), test=extremes (alpha
       0x0081 with an all-zero candidate selected)
   * - R9
     - An RVT BUFx12 tree doubling back from a centre trunk came to about
       370 ps at SS, 390 ps with the late derate, over the 350 ps insertion
       limit.
     - high
     - LVT clock buffers and clock gates, with the tree rooted at the
       ``clk`` pin.
     - clock tree report at SS and FF, Vt count
   * - R10
     - A hand-built trunk with the remaining nets built one by one left gated
       branches unbalanced, 84 ps of skew with 72 gates on this kit, over the
       80 ps limit before corner spread.
     - medium
     - The tree builder starts at the pin with clock wires estimated on M5 and
       balances gated leaf nets, with added buffers where needed.
     - clock tree report at SS and FF (skew over all sinks)
   * - R11
     - At 144 x 96 um the stacked intake SRAMs took 88 um of height with
       halos, leaving 8 um for 67 intake pins beside the clock and scan
       corner.
     - medium
     - The intake SRAMs sit side by side halfway up the west edge with a
       channel of at least 6 um, unless the core at RTL freeze is at least
       100 um high.
     - floorplan check in CI, global-route overflow at the first placement
   * - R12
     - The working SRAM returns two elements a cycle, so column passes
       stay at 10 cycles with two or three lanes, and the 380 cycles first
       planned at three lanes could not be reached.
     - medium
     - The specification gives the built schedule for each ``LANES`` (613,
       313 and 295 cycles), and ``LANES`` is chosen between 2 and 3 by the
       cell count. It stays at 2.
     - ``FIGURE cycles_per_prg`` from test=workload, cell count at first
       synthesis
   * - S1
     - The projection coefficient had no stated format. With user A at 0.5 on
       all 16 ports, user B at 0.5 on 14 ports and -0.5 on two, and a small
       alpha, the coefficient is 1.5, which a 16-bit saturation turns into
       1.0, so the residue is not orthogonal. The coefficient can reach
       sqrt(32) = 5.66.
     - high
     - The coefficient is 18 bits signed with 14 fraction bits, rounded half
       up and fed to the 18-bit multiplier operand. Write-backs to the SRAM
       keep their 16-bit saturation.
     - test=extremes
   * - S2
     - Alpha and its reciprocal sat in separate registers whose writes each
       started a transfer, and a write could land while a request was
       pending, so the engine could hold alpha and reciprocal from different
       writes.
     - high
     - A COMMIT bit sends count, alpha and reciprocal as one set. A commit
       during a transfer is remembered and sent after it, and STATUS shows
       it as COMMIT_PENDING.
     - test=config
   * - S3
     - The core could leave reset without a configuration and block the
       intake, because the fabric's detector of a core reset could leave its
       own reset holding the wrong value and could miss a core reset shorter
       than an ``hclk`` cycle.
     - high
     - A core level for a missing configuration is set by core reset, cleared
       on capture, and synchronized to ``hclk`` with reset value 0. The
       fabric starts a transfer whenever it sees the level high.
     - test=both_resets, test=core_reset (short pulse)
   * - S4
     - PRG framing was undefined where ``s_axis_tlast`` and the count
       disagree, as after a core reset in mid-PRG, so a bank could mix two
       PRGs and all later PRGs would stay shifted.
     - high
     - A PRG ends only at ``s_axis_tlast``. A length other than 8 x count is
       discarded with FRAME_ERROR and its bank freed, and no beat past the
       expected length is written.
     - test=framing
   * - S5
     - The asynchronously asserted core reset fed flops that use it as a
       synchronous reset, so its assertion could give a one-cycle false beat
       and leave flops metastable.
     - high
     - Two more ``clk`` flops without asynchronous reset follow the
       synchronizer, so assertion and release are both synchronous and timed.
     - test=core_reset, static timing of the reset tree
   * - D1
     - Found in the design by the four-state check: ``m_axis_tlast`` had no
       reset and was unknown from reset until the first weight beat.
     - medium
     - ``m_axis_tlast`` is reset with ``m_axis_tvalid``.
     - ``make check-x`` (r05)
   * - D2
     - Found by the mutant check's reference run: Yosys read an indexed
       part-select on the left-hand side in ``pwc_seq`` so that the alpha
       word lost its upper element, and every bench run failed on that
       reading while Verilator's passed.
     - high
     - The alpha word is written with fixed part-selects.
     - signoff mutants reference run, gatesim on the synthesized netlist (r03)
   * - D3
     - Found by the gate-level checks: the scan_en tree gave each buffer and
       its net the same name, which the written netlist and ``read_spef``
       reject.
     - medium
     - Buffers and nets of the tree are named apart.
     - signoff structure, gatesim and parasitics (r06)
   * - D4
     - Found by the sign-off run of r06: 43 ports met logic without a
       buffer, because the flow never buffered ports.
     - medium
     - Placement buffers every port, and gives ``hclk`` and ``test_mode``,
       which ``buffer_ports`` skips, a buffer of their own.
     - signoff electrical (r07)
   * - D5
     - Found by the sign-off run of r06: the M6 and M7 pads of the M5 to M8
       power via stacks were 1.5 um tall under 1.6 um M8 straps, against
       0.64 um for M6 (M6.W.2), and V7 cuts at the strap edges lacked M7
       enclosure (V7.M7.EN.1).
     - high
     - M8 straps are 0.6 um wide at a 10.8 um pitch, with full via arrays.
     - signoff drc and ir (r07)
   * - D6
     - Found by the sign-off run of r06: leaf nets of 60 registers over up to
       80 um gave clock pins 86 ps of slew at TT, against 60 ps.
     - medium
     - Leaf clusters of 30 registers within 40 um.
     - signoff clocks, ``make check-clock`` (r07)
   * - D7
     - Found by the sign-off run of r06: Yosys's memory passes narrowed
       ``u_norm.square_carry`` by its constant bit and moved two case-table
       registers, so flop names no longer matched the RTL's bits and the
       RTL match failed on 404 registers. The function was unchanged (equiv
       and gatesim passed).
     - medium
     - Arrays and case tables are mapped to flops before ``synth``.
     - signoff rtl (r07)
   * - D8
     - Review of r07: the M9 straps alternated VDD and VSS at a fixed offset
       and pitch, which left the FIFO SRAM at the east edge 15 um from its
       nearest VSS strap (3.17% VSS drop in the first sign-off of r07). The
       fix then added a VSS strap at a typed coordinate in the finish stage,
       outside the grid script.
     - medium
     - The grid stage puts the M9 straps in VDD and VSS pairs, one over the
       middle of each SRAM column that it finds by query, and fills the
       gaps so that no two pairs, and no die edge and its nearest pair, lie
       more than one pitch (21.6 um) apart. It reads the straps back and
       stops if a rail misses an SRAM or an edge; that check was seen to
       stop the stage with pairs too wide for the FIFO SRAM. The finish
       stage's strap is gone.
     - signoff ir, the grid stage's own check (r08, r09)
   * - D9
     - Review of r07: shift-mode hold was first repaired in the ECO stage
       (-53.1 ps, 73 buffers, 435 nets), and the ECO then routed 9,072
       neighbouring nets again, 30 minutes.
     - medium
     - A shift-mode hold pass runs in a session of its own after the
       functional repair of the tree stage and of global route. In r08 it
       repaired -29.25 ps (190 buffers) after the tree and 12 endpoints at
       global route, and the ECO stage found nothing to repair.
     - ECO stage log (r08, r09)
   * - D10
     - Review of r07: the worst paths were in no run record.
     - low
     - ``make paths`` reports the three worst setup paths at SS in func and
       the worst hold path at FF in each mode from the sign-off's own
       parasitics, and ``make check-clock`` gives the clock buffers by Vt;
       ``make signoff`` runs both.
     - run record of r09
   * - D11
     - First closure invocation (r08): setup at SS in func failed by
       0.49 ps on ``m_axis_tready`` to ``u_outfifo.unread[2]``, which the
       flow saw at +17.31 ps. The port budgets refer to the register nearest
       the mean clock arrival, picked when the SDC is read, and the route,
       shift-hold and ECO sessions read it before any parasitics, so their
       pick arrived 17.8 ps earlier than the sign-off's.
     - high
     - Those stages read the constraints after global route or the SPEF, as
       the sign-off does. The ECO repairs setup up to 1 ps.
     - signoff slack (r09)

   * - P1
     - Each SRAM gate (ICGx1) drove its macro's 25 fF clock pin alone: 290
       ps of slew at SS by the kit's tables, 235 ps in the placed block, over
       the SRAM view's 227 ps limit and far over 60 ps at TT. The gate's delay
       also scales apart from the buffers' between SS and FF.
     - high
     - A BUFx8 clock buffer beside each gate drives the pins (37 ps at SS
       after the tree), and the chain to each SRAM is sized on the arrival at
       the pins behind gate and buffer.
     - signoff clocks and electrical; ``make check-clock``
   * - P2
     - A gate on the lane row registers, fed from the free clock, split the
       clock paths of ``x`` and the rows, the loop's tightest setup paths
       (+4.14 and +6.05 ps at r10), and took away their common-path credit,
       about 10 ps of OCV at SS, for a saving of about 0.1 mW.
     - medium
     - The row registers stay on the engine clock without a gate of their
       own.
     - signoff slack; ``make paths``
   * - P3
     - The intake gates took ``accept``, which ends the ready logic and its
       fan-out, behind the 425 ps input budget of ``s_axis_tvalid``, against
       a gate clocked about 90 ps before the mean arrival: about -29 to +1 ps
       estimated.
     - medium
     - Both intake gates take ``s_axis_tvalid`` directly, and the beat
       register loads on every valid beat. Only beats marked by
       ``write_en`` are used.
     - signoff slack; sign-off bench; ``make check-power-gates``
   * - P4
     - The FIFO SRAM's data input held only +4.00 ps of hold at FF (r10),
       with ``wclk`` 13.6 ps before the mean arrival. Moving the SRAM pins to
       the mean could make it negative before repair.
     - low
     - The flow's hold repair at both corners covers the SRAM inputs, and
       the result is judged on the routed block.
     - signoff slack; ``make paths``
   * - P5
     - The plan still called the RTL frozen, named three gates and SRAM pins
       hung straight on the tree, said both register file clocks were tied
       to ``clk``, and said no logic takes gated SRAM read data, while the
       lane input registers load it on every engine cycle.
     - low
     - The specification states release 1.1's RTL change and its reason,
       and every section names the gates as built. The lane input registers
       load the read data in every engine cycle, and only the stage of an
       operation uses it.
     - review of the documents
   * - A1
     - The die area goal of the new sign-off configuration was a placeholder,
       so ``signoff validate`` stopped with an invalid value and every
       sign-off run, CI's included, would have stopped before any check.
       The exact product 155.412 x 103.680 um is 16,113.12 um2, so a goal
       written as the rounded area would also fail.
     - high
     - The goal is the derived area rounded up (16,113.2 um2), and the
       configuration is validated before it lands.
     - ``make test`` (signoff-ci and signoff-early read the configuration)
   * - A2
     - The floorplan check's pending list still held the utilization item.
       On the new outline it passes, and a passing item that is still
       listed fails the check, so CI's flow check would fail.
     - high
     - The item leaves the pending list with the new outline.
     - ci-flow, ``make check-util``
   * - A3
     - The first outline came from release 1.1's netlist (6,098.5 um2). The
       row index copies add cells, and about 5 um2 more moves the core by a
       site column, so the fixed outline and the goal would no longer be
       the derived ones.
     - high
     - The outline is derived again, with no outline set, from the netlist
       with the copies, and the setting, the goal and Section 11.1 take it.
     - floorplan stage log (r15), ``make check-util``
   * - A4
     - The 12 ps margin sat only in the post-route repair, where each
       changed net brings its neighbours into detailed routing, and release
       1.1's flow extraction read 3.4 ps more slack than the sign-off.
     - medium
     - Repair at global routing takes a 10 ps setup margin, and the
       post-route repair keeps 12 ps.
     - signoff slack, route and ECO logs (r15)
   * - A5
     - Moving every leaf buffer to the centre of its registers put eight
       of release 1.1's centres inside a macro or its halo, and lengthened
       the nets above the moved buffers from 1,328 to 1,852 um in all.
     - medium
     - Only leaf buffers more than 10 um from the centre move, and never
       into a macro or its halo. The final legalization places them.
     - tree stage log (r15), signoff clocks and electrical, ``make
       check-clock``
   * - A6
     - The reset synchronizer's leaf net also clocks the ``u_cdc``
       configuration registers, about 41 um away, so moving its buffer to
       the centre of all eleven leaves the synchronizer far from it. On the
       denser layout 42.1 ps can pass 45 ps.
     - medium
     - The slew is judged on the routed block against the 45 ps goal.
     - signoff clocks, ``clock_slew_ps`` goal
   * - A7
     - The 2.16 um grid of the macro rows moves the SRAMs west of the lanes
       2.16 um lower while the core loses 1.08 um, so the strips south of
       them lose 7% and 15% of their height, and local density rises more
       than the average.
     - medium
     - Global routing is judged on overflow, layer use and the congestion
       report before detailed routing.
     - global route log and congestion report (r15)
   * - A8
     - The pin placer keeps edges but not order: on the first placement of
       the new outline 63 pins stood at another place in their edge's
       order than in release 1.2.
     - low
     - The floorplan stage gives the pins the slots that the placer chose,
       in the order of release 1.2's table.
     - ``make check-pins``, ci-flow

2 Status
========

All fixes are part of Emersonite-PWC Specification and Emersonite-PWC
Interface. The A rows are judged on the first development build of release
2.0 (r15), whose own four-state, loop and view checks failed for reasons
outside these findings (Emersonite-PWC Specification, Section 14.6). On the RTL of release 1.1 the testbench passes all twelve runs
under the sign-off command, with 99.52% of lines and 98.96% of branches
covered, and the mutant runs catch 27 of 30 mutants and 19 of 20 control
mutants (r12). The state of each covering check on release 1.1 is given
below, with the run that shows it.

========  =====================================  ========================================
Finding   Check                                  Status
========  =====================================  ========================================
R1        loop assertion in ``pwc_seq``          active in all twelve bench runs, never
                                                 failed (r12)
R2 to R8  bench runs in the table above          pass (r12)
S1 to S5  bench runs in the table above          pass (r12)
S5        static timing of the reset tree        met in the whole sign-off (r12)
R11       floorplan check in CI                  SRAM placement passes, utilization
                                                 52.50% open (r12); 53.96% (r15) and
                                                 53.95% (floorplan of r16) on the
                                                 outline of release 2.0
R11       global-route overflow                  none (r12)
R12       ``FIGURE cycles_per_prg``, cell count  313 cycles, 42,587 cells (r12)
R9, R10   clock tree report at SS and FF         met on the extracted layout: SS
                                                 316.8 ps and 47.9 ps, FF 207.1 ps
                                                 and 36.0 ps (r12)
D1        ``make check-x``                       pass (r12)
D2        gatesim, mutants reference run         pass (r12)
D3        structure, gatesim, parasitics         pass (r06, r07, r12)
D4        signoff electrical                     pass (r12)
D5        signoff drc and ir                     drc passes, IR drop 0.98% (r12)
D6        signoff clocks                         56.9 ps at TT against 60 ps, pass
                                                 (r12)
D7        signoff rtl                            pass (r12)
D8        signoff ir, grid stage check           0.98% VDD, 0.90% VSS, check passes
                                                 (r12); seen to fail on pairs too
                                                 wide for the FIFO SRAM
D9        ECO stage log                          nothing to repair in shift, 2 slew
                                                 buffers in func, 4 nets and 668
                                                 neighbours routed again (r12)
D10       ``make paths``, ``make check-clock``   excerpts in r09_paths.txt (r09) and
                                                 r10_paths.txt (r10), worst setup and
                                                 hold paths reported (r12)
D11       signoff slack                          +0.56 ps at SS in func (r12)
P1        signoff clocks and electrical,         pass (r12), SRAM clock-pin slew 37 ps
          ``make check-clock``                   at SS after the tree (r11, the
                                                 layout that r12 repeats)
P2        signoff slack, ``make paths``          row registers on the engine clock,
                                                 +0.56 ps at SS in func (r12)
P3        signoff slack, sign-off bench,         slack and bench pass, POWER GATES
          ``make check-power-gates``             PASS (r12)
P4        signoff slack, ``make paths``          hold +5.16 ps at FF, the worst hold
                                                 path no longer at the FIFO SRAM (r12)
P5        review of the documents                documents brought to release 1.1
                                                 (r12)
A1        ``make test``                          configuration validated; CI rehearsal
                                                 passed at ``014365d``, ``a0c5963`` and
                                                 ``806baf0``
A2        ci-flow, ``make check-util``           item off the pending list, check passes
                                                 at 53.95% (r18)
A3        floorplan stage log                    outline derived with no outline set, for
                                                 r15's netlist and again for r16's,
                                                 which r18 ships
A4        signoff slack, route and ECO logs      +8.62 ps after repair at global route,
                                                 +17.97 ps at sign-off (r18)
A5        tree stage log, signoff clocks,        57 leaf buffers moved; insertion 353.2
          ``make check-clock``                   ps at SS on r16, 339.6 ps once the
                                                 surplus delay buffers were removed,
                                                 skew 51.6 ps (r18)
A6        signoff clocks, ``clock_slew_ps``      43.8 ps at a lane register, the reset
                                                 synchronizer no longer the worst (r18)
A7        global route log, congestion report    no overflow after three extra
                                                 iterations, M2 at 47.89% (r18)
A8        ``make check-pins``, ci-flow           all 263 pins in order (r15, r16, r18);
                                                 seen to fail with 63 differences on the
                                                 trial placement
========  =====================================  ========================================
