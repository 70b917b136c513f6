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

## Release 1.1

Release 1.1 is commit `a7e536d`. It cuts the power on the workload by a
third, from 51.1 mW to 33.5 mW, by gating the clock of every SRAM port, of
the intake and of the widest register banks, with the limits, constraints
and outline of release 1.0. Every target of release 1.0 holds but one: the
kept outline, sized at 54% utilization for release 1.0's netlist, is filled
to 52.50% by the smaller gated netlist, which stands as an open item. One
`make signoff SIGNOFF_ARGS=--record` on a fresh clone of that commit, with
`build/` empty, rebuilt the block from synthesis to GDS and every hand-off
view, and ended in SIGNOFF PASS with every own check passing, the floorplan
check with that one open item (run r12, `runs/r12_release.rst`).
`signoff run signoff/pwc.toml --release` on the same build then passed the
release bars (`runs/r12_release.txt`). Later commits change only `runs/`, this
file, the documents and the power report script.

Release 1.0 is commit `df29e8b`. A checkout of it builds release 1.0 with
`make signoff`, as run r10 did (`runs/r10_release.rst`).

![Routed layout of release 1.1](runs/layout_r12.png)

The picture shows the routed GDS of run r12 (M3 to M7): the intake SRAMs on
the west edge, the working SRAMs west of the lanes, the FIFO SRAM on the east
edge. `runs/layout_grid_r12.png` shows the power mesh of the same GDS on M8
and M9.

## Targets and results

The table gives each target of the requirements against the release run's
figure. Every figure comes from run r12 at commit `a7e536d` (`make signoff`
on a fresh clone, then `signoff run --release` on its build), on the routed
layout with parasitics extracted by the sign-off command, unless the table
says otherwise. Figures at the SRAM pins, the SRAM power and the drop rest on
the SRAMs' typical-only views and are estimates.

| Target | Limit | Release 1.0 (r10) | Release 1.1 (r12) | Source |
|---|---|---|---|---|
| Power at TT on the workload | 40.9 mW (20% below 1.0) | 51.1 mW | 33.5 mW (estimate) | signoff power, goals |
| Core clock setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 943 ps, slack >= 0 | +2.48 ps | +0.56 ps, both modes | signoff slack |
| Hold at FF, SS and TT (8 ps) | slack >= 0 | +4.00 ps | +5.16 ps at FF | signoff slack |
| Clock gating checks, both modes, every corner | slack >= 0 | met | met, 32 gates | signoff slack |
| Fabric clock (60 ps) | 2.5 ns, slack >= 0 | met | met | signoff slack |
| Port budgets: intake 425 ps, weights 380 ps, AHB-Lite 1.25 ns | met | met, 16.8 ps | met, port registers within 25.3 ps of the mean arrival | signoff slack, sdc, clocks |
| Clock insertion and skew at SS | 350 ps, 80 ps | 321.5 ps, 33.8 ps | 316.8 ps, 47.9 ps | `make check-clock` |
| Clock insertion and skew at FF | 350 ps, 80 ps | 215.7 ps, 33.8 ps | 207.1 ps, 36.0 ps | `make check-clock` |
| Clock-pin slew at TT | 60 ps | 37.9 ps | 56.9 ps | signoff clocks |
| Vt mix by cell count | RVT >= 35%, SLVT <= 25% | 96.8% RVT, 0% SLVT | 96.5% RVT, 3.5% LVT, 0% SLVT | `make check-vt` |
| Outline | 3:2, die area at most 16,460 um2 | 157.086 x 104.760 um | same, 1.4995 | signoff goals, `make check-util` |
| Starting utilization | 54% at RTL freeze | 53.99% | 52.50% (open, see below) | `make check-util` |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7, no overflow, no router markers | signoff routing |
| Static IR drop per rail | 3% | 2.11% | 0.98% VDD, 0.90% VSS (estimate) | signoff ir |
| Fixed loop | 20 cycles | 18 | 18 | `make check-loop` |
| Throughput | 512 cycles per PRG | 313 | 313 | signoff bench |
| Size | about 48,000 cells | 45,085 synthesized | 42,587 synthesized, 46,964 placed | signoff size |
| Scan | eight chains, balanced within 10% | 8 chains shifted | 8 chains of 610 to 611 flops, each shifted | `make check-scan` |
| DRC and LVS | no class beyond a stock block's | none | none | signoff drc, lvs |
| Coverage | 90% of lines and branches | 99.5%, 99.0% | 99.5%, 99.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27, 19 | 27 of 30, 19 of 20 | signoff mutants |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built | all built and compared with the block | `make views`, `make check-views` |

## Power

`power_mw` is the sign-off's power at TT of the routed netlist with its
extracted parasitics, on the activity of the bench's sustained workload
(test=workload, 20 PRGs of 32 candidates, 6,392 ns). It sums the internal,
switching and leakage power of every instance. For the five SRAM macros it
takes the power of their typical views, which charge 1.345 pJ on each edge of
each clock pin, and adds a constant of 7.8 mW, the specification's macro
budget (1.8 mW for each 256x64 macro and 1.4 mW for each 128x64 macro), that
no design change moves. The SRAM figures are therefore estimates.

The power by group of the two releases is given below in mW (runs r10 and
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

The release run passed every check that applies. What it could not judge,
and what stays open, is listed here.

- Utilization: the outline stays at release 1.0's size, as this release
  requires, and the gates took the load-enable muxes of twenty banks out of
  the netlist, so the scan netlist fills 52.50% of the core at the
  floorplan against the 54% at which the outline was sized. The floorplan
  check prints the item as open, from its row in `tb/pending`.
- DRC: the sign-off's deck ran on 36 of the die's 176 windows, which the
  command draws. 22 further seeds brought the DRC to 164 windows, all clean
  beyond the stock classes (`runs/r12_drc_windows.rst`). Twelve windows, nine
  of them over the SRAMs and three at the die's east and west edges, were
  drawn by no seed up to 122 and were not checked.
- Antenna and LVS: the kit has no antenna rules and no LVS deck, so
  `antenna` was not applicable and LVS traced metal and vias to the cells'
  pins only, with the SRAMs as black boxes.
- SRAM views: the five SRAM macros have typical views only. Paths at their
  pins carry the command's 10% derate instead of corner data, and their
  power and the drop are estimates.
- Margins: setup slack at SS is +0.56 ps, on the pivot's row select into
  the lane operand register, and the clock-pin slew at TT is 56.9 ps against
  the limit of 60 ps, at the pivot pair registers.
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
  the RTL only, not on the netlists.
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
lock,design,bench,mutants,coverage,faults`, the two clock-gate benches
(`make check-gates`, `make check-power-gates`), the sign-off bench's runs
with the own assertions (`make check-assert`), the flow through scan
stitching with its floorplan and constraint checks, and `signoff run --early`
on the stitched database.

`make finish` takes the flow to the GDS, the netlist, the SPEF of each corner
and the SDC of each mode in `build/pwc/`. `make views` copies and writes the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) into
`build/pwc/views/`. `make checks` runs the own checks, `make paths` reports the worst
setup and hold paths from the sign-off's parasitics, and `make signoff`
rebuilds everything from a clean checkout, the views included, runs the
whole sign-off (options in `SIGNOFF_ARGS`, such as `--record`), the own
checks and the path reports. The flow runs on 4 threads to placement and 8 after, and
the thread counts are part of each stage's inputs, so that a run repeats
exactly.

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
| `scripts/` | own checks and the power report by unit |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records, sign-off figures, layout picture |
