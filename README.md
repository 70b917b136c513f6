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

The block is signed off: one `make signoff` on a fresh clone of commit
`279238d`, with `build/` empty, rebuilt everything from synthesis to the
hand-off views and ended in SIGNOFF PASS (27 checks), with every own check
passing on the same build (run r09). What the sign-off could not judge is
listed under Status.

![Routed layout](runs/layout_r09.png)

The picture shows the routed GDS of run r09 (M3 to M7): the intake SRAMs on
the west edge, the working SRAMs west of the lanes, the FIFO SRAM on the east
edge. `runs/layout_grid_r09.png` shows the power mesh of the same GDS on M8
and M9: nine VDD/VSS strap pairs on M9, one over each SRAM column.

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

## Targets and results

The table gives each target of the requirements against the figure of the
last run that measured it. Every figure comes from run r09 at commit
`279238d` (`make signoff` on a fresh clone), on the routed layout with
parasitics extracted by the sign-off command, unless the table says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 943 ps, slack >= 0 | +2.48 ps, both modes | signoff slack |
| Hold at FF, SS and TT (8 ps) | slack >= 0 | +4.00 ps at FF | signoff slack |
| Fabric clock (60 ps) | 2.5 ns, slack >= 0 | met | signoff slack |
| Port budgets: intake 425 ps, weights 380 ps, AHB-Lite 1.25 ns | met | met, with port registers within 16.8 ps of the mean clock arrival | signoff slack, sdc, clocks |
| Clock insertion and skew at SS | 350 ps, 80 ps | 321.5 ps, 33.8 ps | `make check-clock` |
| Clock insertion and skew at FF | 350 ps, 80 ps | 215.7 ps, 33.8 ps | `make check-clock` |
| Clock-pin slew at TT | 60 ps | 37.9 ps | signoff clocks |
| Vt mix by cell count | RVT >= 35%, SLVT <= 25% | 96.8% RVT, 3.2% LVT, 0% SLVT | `make check-vt` |
| Outline | 3:2, 54% starting utilization | 157.086 x 104.760 um (1.4995), 53.99% | `make check-util`, signoff goals |
| Signal layers | M1 to M7 | M2 to M7, no overflow, no router markers | signoff routing |
| Static IR drop per rail | 3% | 2.11% VDD, 1.79% VSS | signoff ir |
| Fixed loop | 20 cycles | 18 cycles | `make check-loop` |
| Throughput | 512 cycles per PRG | 313 | signoff bench |
| Size | about 48,000 cells | 45,090 synthesized, 47,645 placed | signoff size |
| Scan | eight chains, full scan, balanced within 10% | 8 chains of 610 to 611 flops, each shifted | `make check-scan` |
| DRC and LVS | no class beyond a stock block's | none | signoff drc, lvs |
| Coverage | 90% of lines and branches | 99.5%, 99.0% | signoff coverage |

## Status

Closed: the specification, interface and review table (`doc/`), the
bit-exact reference model (`model/`), the full RTL at two lanes (`rtl/`,
frozen), the self-checking testbench with twelve runs (`tb/`), the
constraints by mode, and the flow from synthesis to GDS and the hand-off
views. One `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
`279238d` ended in SIGNOFF PASS with all 27 checks that apply passing, and
the own checks (`make checks`: utilization and outline, Vt mix, clock tree at
SS and FF, scan shift, four-state, loop latency, picture) and the path
reports passed in the same invocation (run r09, `runs/r09_closure_second.rst`,
`runs/r09_excerpt.txt`, `runs/r09_paths.txt`). `runs/signoff.csv` comes from
that run. The invocation before it, at `2fa125a`, failed setup by 0.49 ps on
a port path and is kept as run r08. `signoff run --only lock` passes on this
checkout with the outline goals, and `signoff run --release` on the build of
r09 in this checkout ended in SIGNOFF PASS (29 checks, lock and record
included; `runs/r09_release.txt`). `signoff/pending` is not needed and does
not exist.

Not judged or not done:

- The closure clone lay outside the project's parent folder, so its
  sign-off had no lock to compare (`lock` not applicable there); the lock
  check was run on its own and passed.
- The sign-off's DRC ran on 36 of the die's 176 windows, which the command
  draws. The kit has no antenna rules and no LVS deck, so antenna was not
  applicable and LVS traced metal and vias to the cells' pins only.
- The SRAM macros have typical views only, so paths at their pins carry the
  command's 10% derate instead of corner data, and their power is the
  specification's figure. The worst hold path (+4.00 ps) ends at the FIFO
  SRAM's data input.
- The RTL match rests on random cycles for 178 of 15,621 compare points
  (`u_select.entry_valid`, listed under `[[retimed]]`).
- Four mutant survivors change no port and have no test (r03, r09).

## Use

The test command, which CI runs, is:

    make test

It runs the model's self-test, `signoff run signoff/pwc.toml --only
lock,design,bench,mutants,coverage`, the flow through scan stitching with its
floorplan and constraint checks, and `signoff run --early` on the stitched
database. Coverage is part of it.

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
| `tb/` | top-level testbench |
| `tests/cases/` | generated bench vectors |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records, sign-off figures, layout picture |
