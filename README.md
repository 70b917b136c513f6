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

## Release 1.0

Release 1.0 is commit `df29e8b` (tag `v1.0`). One `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of that commit, with `build/` empty,
rebuilt the block from synthesis to GDS and every hand-off view, and ended in
SIGNOFF PASS (29 checks) with every own check passing (run r10,
`runs/r10_release.rst`). `signoff run signoff/pwc.toml --release` on the same
build then passed the release bars with SIGNOFF PASS (30 checks, the record
included), its figures within the record (`runs/r10_release.txt`). Later
commits change only `runs/`, this file and the run names and status
sentences of the documents.

![Routed layout of release 1.0](runs/layout_r10.png)

The picture shows the routed GDS of run r10 (M3 to M7): the intake SRAMs on
the west edge, the working SRAMs west of the lanes, the FIFO SRAM on the east
edge. `runs/layout_grid_r10.png` shows the power mesh of the same GDS on M8
and M9: nine VDD/VSS strap pairs on M9, one over each SRAM column.

## Targets and results

The table gives each target of the requirements against the release run's
figure. Every figure comes from run r10 at commit `df29e8b` (`make signoff`
on a fresh clone, then `signoff run --release` on its build), on the routed
layout with parasitics extracted by the sign-off command, unless the table
says otherwise. Figures at the SRAM pins, the SRAM power and the drop rest on
the SRAMs' typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 943 ps, slack >= 0 | +2.48 ps, both modes | signoff slack |
| Hold at FF, SS and TT (8 ps) | slack >= 0 | +4.00 ps at FF (estimate: ends at the FIFO SRAM's data input) | signoff slack |
| Fabric clock (60 ps) | 2.5 ns, slack >= 0 | met | signoff slack |
| Port budgets: intake 425 ps, weights 380 ps, AHB-Lite 1.25 ns | met | met, with port registers within 16.8 ps of the mean clock arrival | signoff slack, sdc, clocks |
| Clock insertion and skew at SS | 350 ps, 80 ps | 321.5 ps, 33.8 ps | `make check-clock` |
| Clock insertion and skew at FF | 350 ps, 80 ps | 215.7 ps, 33.8 ps | `make check-clock` |
| Clock-pin slew at TT | 60 ps | 37.9 ps | signoff clocks |
| Vt mix by cell count | RVT >= 35%, SLVT <= 25% | 96.8% RVT, 3.2% LVT, 0% SLVT | `make check-vt` |
| Outline | 3:2, 54% starting utilization | 157.086 x 104.760 um (1.4995), 53.99% | `make check-util`, signoff goals |
| Signal layers | M1 to M7 | M2 to M7, no overflow, no router markers | signoff routing |
| Static IR drop per rail | 3% | 2.11% VDD, 1.79% VSS (estimate) | signoff ir |
| Fixed loop | 20 cycles | 18 cycles | `make check-loop` |
| Throughput | 512 cycles per PRG | 313 | signoff bench |
| Size | about 48,000 cells | 45,090 synthesized, 47,645 placed | signoff size |
| Scan | eight chains, full scan, balanced within 10% | 8 chains of 610 to 611 flops, each shifted | `make check-scan` |
| DRC and LVS | no class beyond a stock block's | none | signoff drc, lvs |
| Coverage | 90% of lines and branches | 99.5%, 99.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | signoff mutants |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all built; models within 0.34 ps of the block at three ports, both corners | `make views`, `make check-views` |
| Power at TT on the workload | reported | 51.1 mW (estimate, SRAMs from their typical views) | signoff power |

## Not judged and open

The release run passed every check that applies. What it could not judge,
and what stays open, is listed here.

- DRC: the sign-off's deck ran on 36 of the die's 176 windows, which the
  command draws, so 140 windows were not checked in this run.
- Antenna and LVS: the kit has no antenna rules and no LVS deck, so
  `antenna` was not applicable and LVS traced metal and vias to the cells'
  pins only, with the SRAMs as black boxes.
- SRAM views: the five SRAM macros have typical views only. Paths at their
  pins carry the command's 10% derate instead of corner data, and their
  power and the drop are estimates. The worst hold path (+4.00 ps) ends at
  the FIFO SRAM's data input.
- RTL match: 178 of 15,621 compare points rest on 20,000 random cycles, not
  on a proof (`u_select.entry_norm[0][0]` and 177 more). `[[retimed]]`
  lists `u_select.entry_valid`, which synthesis ties to 1.
- Mutants: the sign-off still lists four survivors, because its mutant runs
  use only the sign-off bench, which sees the ports. Three leave a clock gate
  open and are caught by `make check-gates`, which watches the gated clocks
  (shown by the sign-off's faults check). The fourth adds the same constant
  to every candidate norm and is argued equivalent in Emersonite-PWC
  Verification Plan, Section 4.
- Own benches: `check-gates` and `check-assert` run on the RTL only, not on
  the netlists.
- Timing models: the Liberty models carry no derate and no clock
  uncertainty, and chip integration must apply its own (Emersonite-PWC
  Integration, Section 2).

## RTL freeze

The RTL is frozen at commit `4b06e1e`, the last commit that changed `rtl/`,
and the freeze is declared with run r07. Later RTL changes need a
reason from a report, a review or a failing test. The frozen netlist and the
outline that 54% utilization gives are listed below (run r07). The outline
is fixed in the flow settings and held by the specification's limits
(`die_area_um2` at most 16,460 um2, `die_aspect` 1.49 to 1.51).

| Figure | Value |
|---|---|
| Synthesized standard cells | 45,090 cells, 5,979 um2 |
| Standard cells after the scan swap | 6,335 um2 |
| SRAM macros (LEF outlines) | 2,247 um2 |
| Core at 54% utilization | 154.926 x 102.600 um, 15,895 um2 (53.99%) |
| Die (3:2, core 1.08 um in from each edge) | 157.086 x 104.760 um, 16,456 um2 |

## Use

The test command, which CI runs, is:

    make test

It runs the model's self-test, `signoff run signoff/pwc.toml --only
lock,design,bench,mutants,coverage,faults`, the clock-gate bench
(`make check-gates`), the sign-off bench's runs with the own assertions
(`make check-assert`), the flow through scan stitching with its floorplan and
constraint checks, and `signoff run --early` on the stitched database.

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
| `tb/` | top-level testbench, clock-gate bench and own assertions |
| `tests/cases/` | generated bench vectors |
| `tests/faults/` | deliberate-bug patches that the sign-off's faults check plants |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records, sign-off figures, layout picture |
