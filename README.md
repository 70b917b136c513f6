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

## Release 2.0

Release 2.0, commit `806baf0`, is a derivative of release 1.2 on a smaller
outline: the same function, scan, modes, constraints and limits, with the
die sized again at 54% utilization for the netlist that it ships,
155.034 x 103.410 um (16,032 um2) against 157.086 x 104.760 um
(Emersonite-PWC Specification, Sections 11.1 and 14). Its footprint and pin
places change, so it is not a drop-in replacement for release 1.x. It
reaches release 1.2's margins, +5 ps of setup slack at SS and 45 ps of
clock-pin slew at TT, in its own flow stages, with no ECO configuration:

- The row index is registered once per lane and per 8-bit select group,
  40 flops that synthesis keeps apart, where flat synthesis had left six
  flops driving the row selects of both lanes (Specification, Section 4.1).
- The tree stage moves every leaf clock buffer that stands more than 10 um
  from the centre of its registers to that centre, and then removes the
  tree builder's delay buffers that the move has made surplus
  (Section 14.3).
- Repair at global routing and after detailed routing takes 10 and 12 ps of
  setup margin, and the post-route repair routes the block again from its
  guides (Section 14.5).
- The floorplan keeps release 1.x's design and, through a table written
  from release 1.2's layout, its pin order on every edge (Section 14.1).

One `make signoff SIGNOFF_ARGS=--record` on a fresh clone of `806baf0`
(run r18) ended in SIGNOFF PASS with every own check passing, and
`signoff run signoff/pwc20.toml --release` passed on that build
(`runs/r18_release.rst`). Release 2.0 is signed off. The development
builds that led to it are recorded in `runs/r15_development.rst`,
`runs/r16_development.rst` and `runs/r17_development.rst`, and the DRC of
further windows in `runs/r17_drc_windows.rst`.

Release 1.2 (commit `77e2895`, run r14), release 1.1 (`a7e536d`) and
release 1.0 (`df29e8b`) are the releases on the outline of release 1.x.
Each is built from a checkout of its own commit with `make signoff`.

![Routed layout of release 2.0, run r18](runs/layout_r18.png)

The picture shows the routed GDS of run r18 (M3 to M7) on its 155.034 x
103.410 um die: the intake SRAMs on the west edge, the working SRAMs west of
the lanes, the FIFO SRAM on the east edge. `runs/congestion_r15.png` shows
the global router's use of M2 to M7 on the first development build, with
no GCell over its capacity. `runs/layout_r14.png` shows release 1.2.

## Targets and results

The table gives each target against release 1.2's release run (r14, commit
`77e2895`) and release 2.0's (r18, commit `806baf0`), on the routed layout
with parasitics extracted by the sign-off command, unless the table says
otherwise. Figures at the SRAM pins, the SRAM power and the drop rest on the
SRAMs' typical-only views and are estimates.

| Target | Limit | Release 1.2 (r14) | Release 2.0 (r18) | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | at least +5 ps | +12.64 ps, +6,378 ps | +17.97 ps, +6,274 ps | signoff goals, slack |
| Clock-pin slew at TT | 45 ps (sign-off limit 60 ps) | 42.1 ps, reset synchronizer | 43.8 ps, a lane register | signoff goals, clocks |
| Power at TT on the workload | 40.9 mW | 33.49 mW | 33.79 mW (+0.30, estimate) | signoff power, goals |
| Hold at FF, SS and TT (8 ps) | slack >= 0 | +5.11 ps at FF (shift), +5.65 ps (func) | +1.12 ps at FF (shift), +2.31 ps (func) | signoff slack |
| Clock gating checks, both modes, every corner | slack >= 0 | met, 32 gates | met, 32 gates | signoff slack |
| Fabric clock (60 ps) | 2.5 ns, slack >= 0 | met | met | signoff slack |
| Port budgets: intake 425 ps, weights 380 ps, AHB-Lite 1.25 ns | met | met, port registers within 27.7 ps of the mean | met, within 18.4 ps | signoff slack, sdc, clocks |
| Clock insertion and skew at SS | 350 ps, 80 ps | 317.1 ps, 47.8 ps | 339.6 ps, 51.6 ps | `make check-clock` |
| Clock insertion and skew at FF | 350 ps, 80 ps | 207.5 ps, 36.1 ps | 219.7 ps, 39.2 ps | `make check-clock` |
| Vt mix by cell count | RVT >= 35%, SLVT <= 25% | 96.5% RVT, 0% SLVT | 95.5% RVT, 0% SLVT | `make check-vt` |
| Outline | 3:2, die area at most 16,460 um2 (2.0: its derived 16,032.1 um2) | 157.086 x 104.760 um | 155.034 x 103.410 um, 16,032 um2, ratio 1.4992 | signoff goals |
| Starting utilization | 54 +/- 1% | 52.50% (open) | 53.95% | `make check-util` |
| Pin edges and order | as release 1.x | frozen | all 263 pins in release 1.x's order | `make check-pins` |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7, no router markers | signoff routing |
| Static IR drop per rail | 3% | 0.98% VDD, 0.90% VSS | 1.24% VDD, 1.18% VSS (estimate) | signoff ir |
| Fixed loop | 20 cycles | 18 | 18 | `make check-loop` |
| Throughput | 512 cycles per PRG | 313 | 313 | signoff bench |
| Size | about 48,000 cells | 42,587 synthesized, 46,964 placed | 42,698 synthesized, 47,481 placed | signoff size, `make check-vt` |
| Scan | eight chains, balanced within 10% | 8 chains of 610 to 611 flops | 8 chains of 614 to 615 flops | `make check-scan` |
| DRC and LVS | no class beyond a stock block's | none | none on seeds 0 to 40 (156 of 176 windows drawn) | signoff drc, lvs |
| Coverage | 90% of lines and branches | 99.5%, 99.0% | 99.5%, 99.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | signoff mutants |
| Four-state check | no unknown control output after reset | pass | pass | `make check-x` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and compared | built and compared, 19 items | `make views`, `make check-views` |

## Power

`power_mw` is the sign-off's power at TT of the routed netlist with its
extracted parasitics, on the activity of the bench's sustained workload
(test=workload, 20 PRGs of 32 candidates, 6,392 ns). It sums the internal,
switching and leakage power of every instance. For the five SRAM macros it
takes the power of their typical views, which charge 1.345 pJ on each edge of
each clock pin, and adds a constant of 7.8 mW, the specification's macro
budget (1.8 mW for each 256x64 macro and 1.4 mW for each 128x64 macro), that
no design change moves. The SRAM figures are therefore estimates.

The power by group is given below in mW for releases 1.0 and 1.1 (runs r10
and r12; release 1.2's ECO left release 1.1's figures within 0.001 mW) and
for release 2.0 (r18), whose 33.79 mW is 0.30 mW over release 1.2's
33.49 mW. `make power-units`
splits it by unit as well (Emersonite-PWC Specification, Section 12).

| Group | Release 1.0 (r10) | Release 1.1 (r12) | Release 2.0 (r18) |
|---|---|---|---|
| SRAM macros, views and constant budget | 31.29 | 14.97 | 14.97 |
| combinational | 9.38 | 9.47 | 9.54 |
| sequential | 6.87 | 5.95 | 6.11 |
| clock network | 3.59 | 3.11 | 3.18 |
| total | 51.13 | 33.49 | 33.79 |

Each SRAM clock pin runs only in cycles that its port can use: 42.7% of the
workload's cycles for an intake SRAM, 41.5% and 20.8% for the read and
write clocks of a working SRAM, and 9.5% for each FIFO SRAM clock. The pivot
column, its Q2 entries and coefficients, the intake beat register and the
FIFO's output and skid registers load on gated clocks in place of their
load-enable muxes.

## Not judged and open

- Hold at FF is the thinnest margin of release 2.0: +1.12 ps in `shift`
  and +2.31 ps in `func`, on `scan_in[1]` into a scan flop's SI pin. The
  post-route repair mends hold only where it is negative, and it found
  +1.49 ps there before its final reroute, so it added no hold buffer. The
  target, a non-negative slack, is met (`runs/r17_development.rst`).
- DRC: the sign-off's deck runs on 36 of the die's 176 windows, which the
  command draws by seed. Seeds 0 to 40 ran on release 2.0's layout and drew
  156 windows, all clean. The 20 windows that no seed drew are listed with
  their places in `runs/r17_drc_windows.rst`, and they were not checked.
- Antenna and LVS: the kit has no antenna rules and no LVS deck, so
  `antenna` was not applicable and LVS traced metal and vias to the cells'
  pins only, with the SRAMs as black boxes.
- SRAM views: the five SRAM macros have typical views only. Paths at their
  pins carry the command's 10% derate instead of corner data, and their
  power and the drop are estimates.
- RTL match: 178 of 15,716 compare points rest on 20,000 random cycles, not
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
- The post-route repair's route pass routes the whole block again (about
  33 min), because routing only the repaired nets stopped on DRT-1231.
- The power rise of 0.30 mW over release 1.2 was not split by unit against
  release 1.2's; `make power-units` was not run on release 2.0.

## RTL

The RTL of release 1.0 was frozen at commit `4b06e1e`. Release 1.1 changes
it for the power report of r10: the SRAM wrappers, the intake, the pivot,
the FIFO and the top level gain clock gates, and the sequencer a read clock
enable (Emersonite-PWC Specification, Sections 6.3 and 12). Release 2.0
registers each lane's row index in four copies, one for each 8-bit group of
the lane's operand select, which synthesis keeps apart (Specification,
Section 4.1). The outline is derived from the scan netlist at 54%
utilization and fixed in the flow settings. The specification's limits hold
every release to a die area of at most 16,460 um2 and a width over height of
1.49 to 1.51, and release 2.0's configuration adds its derived die area as a
goal.

| Figure | Release 1.0 (r07) | Release 1.1 and 1.2 (r12) | Release 2.0 (r16 and r18, the same netlist) |
|---|---|---|---|
| Synthesized cells, SRAMs included, and standard-cell area | 45,090 cells, 5,979 um2 | 42,592 cells, 5,742 um2 | 42,703 cells, 5,745 um2 |
| Standard cells after the scan swap | 6,335 um2 | 6,099 um2 | 6,104 um2 |
| SRAM macros (LEF outlines) | 2,247 um2 | 2,247 um2 | 2,247 um2 |
| Utilization at the floorplan | 53.99% | 52.50% | 53.95% |
| Core | 154.926 x 102.600 um, 15,895 um2 | the same | 152.874 x 101.250 um, 15,478 um2 |
| Die (3:2, core 1.08 um in from each edge) | 157.086 x 104.760 um, 16,456 um2 | the same | 155.034 x 103.410 um, 16,032 um2 |

The first development build r15 had 43,113 cells and 6,148 um2 after the
scan swap, and a die of 155.412 x 103.680 um (16,113 um2).

## Use

The test command, which CI runs, is:

    make test

It runs the model's self-test, `signoff run signoff/pwc20.toml --only
lock,design,bench,mutants,coverage,faults`, the two clock-gate benches
(`make check-gates`, `make check-power-gates`), the sign-off bench's runs
with the own assertions (`make check-assert`), the flow through scan
stitching with its floorplan, pin-order and constraint checks, and `signoff
run --early` on the stitched database.

`make finish` takes the flow to release 2.0's GDS, netlist, SPEF of each
corner and SDC of each mode in `build/pwc/`, and `make views` writes the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) into
`build/pwc/views/`. `make checks` runs the own checks and `make paths`
reports the worst setup and hold paths from the sign-off's parasitics.
`make signoff` rebuilds everything from a clean checkout, the views
included, runs the sign-off (`signoff/pwc20.toml`) with the own checks
beside it, with options in `SIGNOFF_ARGS` such as `--record`, and then the
path reports. The flow runs on 4 threads to placement and 8 after, and the
thread counts are part of each stage's inputs, so that a run repeats
exactly.

Releases 1.2 (`77e2895`), 1.1 (`a7e536d`) and 1.0 (`df29e8b`) are built
from a checkout of their own commit with `make signoff`, as runs r14, r12
and r10 did. This commit no longer builds them: their outline, their ECO
stage and their sign-off configurations are gone from it.

`make duty` counts the cycles of each SRAM access, gate enable and bank
load over the workload, and `make power-units` splits the sign-off's power
by unit and group. Both are reports for the power plan, not checks.
`scripts/congestion_map.py` draws the global router's use of a database,
and `scripts/leaf_buffers.tcl` lists the leaf clock buffers against their
registers. Both are reports.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage, the flow settings and the pin order table |
| `scripts/` | own checks and reports: power by unit, DRC windows, congestion map, leaf buffers, pin table |
| `signoff/` | sign-off configuration of release 2.0 and the locked limits |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records, sign-off figures, layout picture |
