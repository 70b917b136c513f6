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

The whole sign-off of run r07 ended in SIGNOFF PASS, and the project's own
checks pass on the same build. That build was made stage by stage, so the
block is not yet signed off: that needs the same outcome from one `make
signoff` on a clean checkout, which has not been run. What the sign-off
could not judge is listed under Status.

![Routed layout](runs/layout_r07.png)

The picture shows the routed GDS of run r07 (M3 to M7): the intake SRAMs on
the west edge, the working SRAMs west of the lanes, the FIFO SRAM on the east
edge.

## RTL freeze

The RTL is frozen at commit `4b06e1e`, the last commit that changed `rtl/`,
and the freeze is declared with run r07. Later RTL changes need a
reason from a report, a review or a failing test. The frozen netlist and the
outline that 54% utilization gives are listed below (run r07).

| Figure | Value |
|---|---|
| Synthesized standard cells | 45,090 cells, 5,979 um2 |
| Standard cells after the scan swap | 6,335 um2 |
| SRAM macros (LEF outlines) | 2,247 um2 |
| Core at 54% utilization | 154.926 x 102.600 um, 15,895 um2 (53.99%) |
| Die (3:2, core 1.08 um in from each edge) | 157.086 x 104.760 um, 16,456 um2 |

## Targets and results

The table gives each target of the requirements against the figure of the
last run that measured it. Every figure comes from run r07 at commit
`1309b4c`, on the routed layout with parasitics extracted by the sign-off
command, unless the table says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 943 ps, slack >= 0 | +1.90 ps, both modes | signoff slack |
| Hold at FF, SS and TT (8 ps) | slack >= 0 | +9.62 ps at FF | signoff slack |
| Fabric clock (60 ps) | 2.5 ns, slack >= 0 | met | signoff slack |
| Port budgets: intake 425 ps, weights 380 ps, AHB-Lite 1.25 ns | met | met, with port registers within 18.1 ps of the mean clock arrival | signoff slack, sdc, clocks |
| Clock insertion and skew at SS | 350 ps, 80 ps | 323.2 ps, 36.1 ps | `make check-clock` |
| Clock insertion and skew at FF | 350 ps, 80 ps | 217.1 ps, 35.3 ps | `make check-clock` |
| Clock-pin slew at TT | 60 ps | 38.2 ps | signoff clocks |
| Vt mix by cell count | RVT >= 35%, SLVT <= 25% | 96.8% RVT, 3.2% LVT, 0% SLVT | `make check-vt` |
| Outline | 3:2, 54% starting utilization | 157.086 x 104.760 um, 53.99% | `make check-util` |
| Signal layers | M1 to M7 | M2 to M7, no overflow, no router markers | signoff routing |
| Static IR drop per rail | 3% | 2.26% VDD, 1.78% VSS | signoff ir |
| Fixed loop | 20 cycles | 18 cycles | `make check-loop` |
| Throughput | 512 cycles per PRG | 313 | signoff bench |
| Size | about 48,000 cells | 45,090 synthesized, 47,851 placed | signoff size |
| Scan | eight chains, full scan, balanced within 10% | 8 chains of 610 to 611 flops, each shifted | `make check-scan` |
| DRC and LVS | no class beyond a stock block's | none | signoff drc, lvs |
| Coverage | 90% of lines and branches | 99.5%, 99.0% | signoff coverage |

## Status

Closed: the specification, interface and review table (`doc/`), the
bit-exact reference model (`model/`), the full RTL at two lanes (`rtl/`,
frozen), the self-checking testbench with twelve runs (`tb/`), the
constraints by mode, and the flow from synthesis to GDS with its ECO stage.
The whole sign-off run of r07 passed all 28 checks that apply, and the own
checks (`make checks`: utilization and outline, Vt mix, clock tree at SS and
FF, scan shift, four-state, loop latency, picture) pass on the same build.
`make views` has built the hand-off views from it. `signoff/pending` is
not needed and does not exist.

Not judged or not done:

- The sign-off's DRC ran on 36 of the die's 176 windows, which the command
  draws. The kit has no antenna rules and no LVS deck, so antenna was not
  applicable and LVS traced metal and vias to the cells' pins only.
- The SRAM macros have typical views only, so paths at their pins carry the
  command's 10% derate instead of corner data, and their power is the
  specification's figure.
- `runs/signoff.csv` was written by the r07 run, so its record check was not
  applicable there. The release run (`signoff run --release`) has not been
  made.
- `make signoff` has been run in parts (the flow, then the sign-off and the
  checks), not in one invocation from a clean checkout.
- Four mutant survivors change no port and have no test (r03, r07).
- The outline is fixed from RTL freeze on. The locked limits do not hold it
  yet.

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
`build/pwc/views/`. `make checks` runs the own checks, and `make signoff`
rebuilds everything from a clean checkout, runs the whole sign-off and then
the own checks. The flow runs on 4 threads to placement and 8 after, and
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
