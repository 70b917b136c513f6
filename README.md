# Emersonite-PWC

Emersonite-PWC is the MU-MIMO downlink precoding-weight engine of a
base-station baseband chip, built as a flat ASAP7 hard macro (`pwc`). For each
precoding resource block group it takes up to 32 candidate channel vectors of
16 antenna ports over AXI4-Stream, keeps the four users of largest norm, runs
modified Gram-Schmidt on the conjugate channel stacked over alpha times a 4x4
identity, and sends the 16x4 MMSE weights out on a second AXI4-Stream. The
core runs at 1.06 GHz, the AHB-Lite control port at 400 MHz. The method
follows "ASIP Design for Multiuser MIMO Broadcast Precoding", Sections II,
III.B, III.C and IV.A.

## Release 1.2

Release 1.2 is commit `77e2895`. It is an ECO on the routed database of
release 1.1 that removes release 1.1's two thin margins: setup slack at SS
rises from +0.56 ps to +12.64 ps, and the clock-pin slew at TT falls from
56.9 ps to 42.1 ps, with the limits, constraints, RTL, netlist logic and
outline of release 1.1. Five cells were resized and two clock buffers moved;
no cell was added. One `make signoff SIGNOFF_ARGS=--record` on a fresh clone
of that commit, with `build/` empty, rebuilt release 1.1 from synthesis to
GDS, ran the ECO on its routed database, wrote the hand-off views of both,
and ended in SIGNOFF PASS on both sign-off configurations with every own
check passing on both layouts, the floorplan check with its one open item
(run r14, `runs/r14_release.rst`). `signoff run signoff/pwc_eco12.toml
--release` on the same build then passed the release bars
(`runs/r14_release.txt`). Later commits change only `runs/`, this file, the
documents and `scripts/drc_windows.py`, a report script.

Release 1.1 is commit `a7e536d` and release 1.0 is commit `df29e8b`. A
checkout of either builds that release with `make signoff`, as runs r12 and
r10 did. In this commit, `make signoff-1v1` rebuilds and signs off release
1.1 alone, whose stages and scripts are unchanged.

![Routed layout of release 1.2](runs/layout_r14.png)

The picture shows the routed GDS of run r14 (M3 to M7): the intake SRAMs on
the west edge, the working SRAMs west of the lanes, the FIFO SRAM on the east
edge. The ECO's changes lie in the middle of the die, at the pivot and the
lanes. `runs/layout_grid_r12.png` shows the power mesh on M8 and M9, which the
ECO does not touch.

## The ECO

`flow/eco12.mk` builds release 1.2 in `build/eco12/` from release 1.1's
`build/pwc/final.odb`, in two rounds, each routed and extracted before the
next is judged (Emersonite-PWC Specification, Section 13):

- Clock round (`flow/eco_clock.tcl`): every clock net whose register pins
  see more than 44 ps at TT has its buffer moved to the centre of those
  pins. In release 1.1 these are the leaf nets of the pivot pair gates 4 and
  5, whose BUFx16f stood 20 um west of their ten registers.
- Timing round: release 1.1's repair passes (`flow/eco.tcl`) with a 12 ps
  setup margin in func, and hold repair only where negative, in func and
  shift. The repair sized the row index register `u_seq.operand_index[7]`
  (SDFHx1 to SDFHx2) and moved four weak drivers of the row select and a
  lane adder path from RVT to LVT.
- Each round routes only the nets that it left without wires
  (`flow/eco_route.tcl`); the router then rerouted some neighbours to clear
  its markers, 97 nets in all.

`signoff/pwc_eco12.toml` signs off the ECO's layout with the same locked
limits and settings as `signoff/pwc.toml`, a `[frozen]` table against
release 1.1's final database (ports, pins, pin order, outline, logic,
placement and clock tree, with the two moved buffers listed as exceptions
and their reason), and the two new targets as goals (`setup_slack_ns` at
least 0.005, `clock_slew_ps` at most 45). The ECO's figures from the
sign-off: `cells_added` 0, `cells_removed` 0, `cells_resized` 5,
`cells_moved` 2, `nets_rerouted` 97.

## Targets and results

The table gives each target of the requirements against the release runs'
figures: release 1.1 from run r12 at commit `a7e536d`, release 1.2 from run
r14 at commit `77e2895` (`make signoff` on a fresh clone, then `signoff run
--release` on its build), on the routed layout with parasitics extracted by
the sign-off command, unless the table says otherwise. Figures at the SRAM
pins, the SRAM power and the drop rest on the SRAMs' typical-only views and
are estimates.

| Target | Limit | Release 1.1 (r12) | Release 1.2 (r14) | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift (release 1.2) | at least +5 ps | +0.56 ps | +12.64 ps | signoff goals, slack |
| Clock-pin slew at TT (release 1.2) | 45 ps (sign-off limit 60 ps) | 56.9 ps | 42.1 ps, at the reset synchronizer | signoff goals, clocks |
| Power at TT on the workload | 40.9 mW (20% below 1.0) | 33.49 mW | 33.49 mW (+0.00, estimate) | signoff power, goals |
| Core clock setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 943 ps, slack >= 0 | +0.56 ps | +12.64 ps func, +6,378 ps shift | signoff slack |
| Hold at FF, SS and TT (8 ps) | slack >= 0 | +5.16 ps at FF | +5.11 ps at FF (shift), +5.65 ps (func) | signoff slack |
| Clock gating checks, both modes, every corner | slack >= 0 | met, 32 gates | met, 32 gates | signoff slack |
| Fabric clock (60 ps) | 2.5 ns, slack >= 0 | met | met | signoff slack |
| Port budgets: intake 425 ps, weights 380 ps, AHB-Lite 1.25 ns | met | met, 25.3 ps | met, port registers within 25.3 ps of the mean arrival | signoff slack, sdc, clocks |
| Clock insertion and skew at SS | 350 ps, 80 ps | 316.8 ps, 47.9 ps | 317.1 ps, 47.8 ps | `make check-clock` |
| Clock insertion and skew at FF | 350 ps, 80 ps | 207.1 ps, 36.0 ps | 207.5 ps, 36.1 ps | `make check-clock` |
| Vt mix by cell count | RVT >= 35%, SLVT <= 25% | 96.5% RVT, 0% SLVT | 96.5% RVT, 3.5% LVT (4 more), 0% SLVT | `make check-vt` |
| Outline | 3:2, die area at most 16,460 um2 | 157.086 x 104.760 um | same, frozen | signoff goals, frozen |
| Starting utilization | 54% at RTL freeze | 52.50% (open) | 52.50% (open, release 1.1's floorplan) | `make check-util` |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7, no router markers | signoff routing |
| Static IR drop per rail | 3% | 0.98%, 0.90% | 0.98% VDD, 0.90% VSS (estimate) | signoff ir |
| Fixed loop | 20 cycles | 18 | 18 | `make check-loop` |
| Throughput | 512 cycles per PRG | 313 | 313 | signoff bench |
| Size | about 48,000 cells | 42,587 synthesized, 46,964 placed | the same netlist, 46,964 placed | signoff size |
| Scan | eight chains, balanced within 10% | 8 chains of 610 to 611 flops | 8 chains shifted on the ECO's netlist | `make check-scan` |
| DRC and LVS | no class beyond a stock block's | none | none | signoff drc, lvs |
| Coverage | 90% of lines and branches | 99.5%, 99.0% | 99.5%, 99.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27, 19 | 27 of 30, 19 of 20 | signoff mutants |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built | built from the ECO's database and compared with it | `make eco12-views`, `make check-views` |

## Power

`power_mw` is the sign-off's power at TT of the routed netlist with its
extracted parasitics, on the activity of the bench's sustained workload
(test=workload, 20 PRGs of 32 candidates, 6,392 ns). It sums the internal,
switching and leakage power of every instance. For the five SRAM macros it
takes the power of their typical views, which charge 1.345 pJ on each edge of
each clock pin, and adds a constant of 7.8 mW, the specification's macro
budget (1.8 mW for each 256x64 macro and 1.4 mW for each 128x64 macro), that
no design change moves. The SRAM figures are therefore estimates.

Release 1.2's ECO leaves the power where release 1.1 had it: 33.491 mW in
both, every group within 0.001 mW, leakage 0.654 mW (r14 against r12). The
power by group of releases 1.0 and 1.1 is given below in mW (runs r10 and
r12). `make power-units` splits it by unit as well (Emersonite-PWC
Specification, Section 12).

| Group | Release 1.0 (r10) | Release 1.1 (r12) |
|---|---|---|
| SRAM macros, views | 23.49 | 7.17 |
| SRAM macros, constant budget | 7.80 | 7.80 |
| combinational | 9.38 | 9.47 |
| sequential | 6.87 | 5.95 |
| clock network | 3.59 | 3.11 |
| total | 51.13 | 33.49 |

Each SRAM clock pin now runs only in cycles that its port can use: 42.7% of
the workload's cycles for an intake SRAM, 41.5% and 20.8% for the read and
write clocks of a working SRAM, and 9.5% for each FIFO SRAM clock. The pivot
column, its Q2 entries and coefficients, the intake beat register and the
FIFO's output and skid registers load on gated clocks in place of their
load-enable muxes.

## Not judged and open

The release run passed every check that applies, on both configurations.
What it could not judge, and what stays open, is listed here.

- Utilization: the outline stays at release 1.0's size, and the gates of
  release 1.1 took the load-enable muxes of twenty banks out of the
  netlist, so the scan netlist fills 52.50% of the core at the floorplan
  against the 54% at which the outline was sized. The ECO keeps release
  1.1's floorplan. The floorplan check prints the item as open, from its row
  in `tb/pending`, on both layouts.
- DRC: the sign-off's deck runs on 36 of the die's 176 windows, which the
  command draws by seed; the draw is the same on both layouts. 22 further
  seeds brought release 1.1's DRC to 164 windows (`runs/r12_drc_windows.rst`).
  For release 1.2, further seeds were run until every window that holds an
  ECO change had been drawn (`runs/r14_drc_windows.rst`). Twelve windows,
  nine over the SRAMs and three at the die's east and west edges, were drawn
  by no seed up to 122 and were not checked on either layout.
- Antenna and LVS: the kit has no antenna rules and no LVS deck, so
  `antenna` was not applicable and LVS traced metal and vias to the cells'
  pins only, with the SRAMs as black boxes.
- SRAM views: the five SRAM macros have typical views only. Paths at their
  pins carry the command's 10% derate instead of corner data, and their
  power and the drop are estimates.
- Margins: the clock-pin slew at TT is 42.1 ps against release 1.2's 45 ps,
  at the reset synchronizer's two registers, which the ECO did not touch;
  hold slack at FF is +5.11 ps, on a scan path.
- RTL match: 178 of 15,629 compare points rest on 20,000 random cycles, not
  on a proof (`u_select.entry_norm[0][0]` and 177 more). `[[retimed]]`
  lists `u_select.entry_valid`, which synthesis ties to 1.
- Mutants: the sign-off lists four survivors, because its mutant runs use
  only the sign-off bench, which sees the ports. Two leave a clock gate open
  and are caught by `make check-gates` (shown by the sign-off's faults
  check). Two are argued equivalent in Emersonite-PWC Verification Plan,
  Section 4: one adds the same constant to every candidate norm, the other
  holds a bit of the imaginary half of Q2[2][2], which is 0 for every input.
- Own benches: `check-gates`, `check-power-gates` and `check-assert` run on
  the RTL only, not on the netlists. The ECO changes no logic, which the
  sign-off's frozen and equivalence checks show on its netlist.
- Timing models: the Liberty models carry no derate and no clock
  uncertainty, and chip integration must apply its own (Emersonite-PWC
  Integration, Section 2).

## RTL

The RTL of release 1.0 was frozen at commit `4b06e1e`. Release 1.1 changes
it for the power report of r10: the SRAM wrappers, the intake, the pivot,
the FIFO and the top level gain clock gates, and the sequencer a read clock
enable (Emersonite-PWC Specification, Sections 6.3 and 12). The outline that
54% utilization gave the frozen netlist is kept, fixed in the flow settings
and held by the specification's limits (`die_area_um2` at most 16,460 um2,
`die_aspect` 1.49 to 1.51).

| Figure | Release 1.0 (r07) | Release 1.1 (r12) |
|---|---|---|
| Synthesized cells, SRAMs included, and standard-cell area | 45,090 cells, 5,979 um2 | 42,592 cells, 5,742 um2 |
| Standard cells after the scan swap | 6,335 um2 | 6,099 um2 |
| SRAM macros (LEF outlines) | 2,247 um2 | 2,247 um2 |
| Utilization at the floorplan | 53.99% | 52.50% |
| Core | 154.926 x 102.600 um, 15,895 um2 | the same |
| Die (3:2, core 1.08 um in from each edge) | 157.086 x 104.760 um, 16,456 um2 | the same |

## Use

The test command, which CI runs, is:

    make test

It runs the model's self-test, `signoff run signoff/pwc.toml --only
lock,design,bench,mutants,coverage,faults`, `signoff validate` on release
1.2's configuration, the two clock-gate benches
(`make check-gates`, `make check-power-gates`), the sign-off bench's runs
with the own assertions (`make check-assert`), the flow through scan
stitching with its floorplan and constraint checks, and `signoff run --early`
on the stitched database.

`make finish` takes the flow to release 1.1's GDS, netlist, SPEF of each
corner and SDC of each mode in `build/pwc/`, and `make views` copies and
writes its hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF,
SDC) into `build/pwc/views/`. `make eco12` runs the release 1.2 ECO on that
routed database into `build/eco12/`, and `make eco12-views` writes release
1.2's hand-off views into `build/eco12/views/`. `make checks` runs the own
checks and `make paths` reports the worst setup and hold paths from the
sign-off's parasitics, both on release 1.1's layout; `make checks-eco12` and
`make paths-eco12` do the same on the ECO's. `make signoff` rebuilds
everything from a clean checkout, the views included, runs the sign-off of
release 1.1 (`signoff/pwc.toml`, beside the ECO build) and of release 1.2
(`signoff/pwc_eco12.toml`), with options in `SIGNOFF_ARGS` such as
`--record`, and the own checks and path reports of both. `make signoff-1v1`
and `make signoff-eco12` run one release's part. The flow runs on 4 threads
to placement and 8 after, and the thread counts are part of each stage's
inputs, so that a run repeats exactly.

`make duty` counts the cycles of each SRAM access, gate enable and bank
load over the workload, and `make power-units` splits the sign-off's power
by unit and group. Both are reports for the power plan, not checks.

The block is one flat level, so there is no hierarchy to time flat, and the
sign-off times the whole block at once.

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 and
GNU make, with the ASAP7 platform of OpenROAD-flow-scripts where it is
installed (`/opt/orfs/flow/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | reference model, its self-test and the generator of `tests/cases/` |
| `tb/` | top-level testbench, the two clock-gate benches, own assertions, duty counters and the pending list |
| `tests/cases/` | generated bench vectors |
| `tests/faults/` | deliberate-bug patches that the sign-off's faults check plants |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/` | own checks, the power report by unit and the DRC window report |
| `signoff/` | sign-off configurations of releases 1.1 and 1.2 and the locked limits |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records, sign-off figures, layout picture |
