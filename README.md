# Emersonite-PWC

Emersonite-PWC is the MU-MIMO downlink precoding-weight engine of a
base-station baseband chip, built as a flat ASAP7 hard macro (`pwc`). For each
precoding resource block group it takes up to 32 candidate channel vectors of
16 antenna ports over AXI4-Stream, keeps the four users of largest norm, runs
modified Gram-Schmidt on the conjugate channel stacked over alpha times a 4x4
identity, and sends the 16x4 MMSE weights out on a second AXI4-Stream. The
core runs at 1.06 GHz, the AHB-Lite control port at 400 MHz. The method
follows "ASIP Design for Multiuser MIMO Broadcast Precoding", Sections II,
III.B, III.C and IV.A. The block is not signed off.

![Placed layout](runs/layout_place.png)

The picture shows the placed database of run r02: the intake SRAMs on the
west edge, the working SRAMs west of the lanes, the FIFO SRAM on the east edge.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it. Each run record in `runs/` names the commit
that it ran (`afc8cce` for r01 and r02, `5f6bd95` for r03, `eab4975` for r04).
No figure comes from a routed and extracted layout yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 943 ps, slack >= 0 | -1.13 ps at placement with ideal clocks; +0.10 ps at global route with the tree | r02, r04 |
| Hold at FF (8 ps) | slack >= 0 | +8.04 ps at global route | r04 |
| Fabric clock (60 ps) | 2.5 ns, slack >= 0 | +670 ps at placement | r02 |
| Port budgets: intake 425 ps, weights 380 ps, AHB-Lite 1.25 ns | met | +56, +53, +698 ps worst input slack at placement | r02 |
| Clock insertion and skew at SS and FF | 350 ps, 80 ps | SS 399.4 ps and 106.6 ps (missed), FF 239.1 ps and 55.8 ps, placement estimates | r04 |
| Vt mix by cell count | RVT >= 35%, SLVT <= 25% | 97.9% RVT, 0% SLVT at placement | r02 |
| Outline | 3:2, 54% starting utilization | 157.626 x 105.030 um die, 54.01% | r02 |
| Signal layers | M1 to M7 | M2 to M7, global route with no overflow, detailed route with no router markers | r04 |
| Static IR drop per rail | 3% | not run | |
| Throughput | 512 cycles per PRG | 313 | r03 |
| Size | about 48,000 cells | 45,661 synthesized, 48,021 placed | r01, r02 |
| Scan | eight chains, full scan | 8 chains of 611 to 612 flops | r02 |
| DRC and LVS | clean | not run | |

## Status

Closed: the specification, interface and review table (`doc/`), the
bit-exact reference model (`model/`), the full RTL at two lanes (`rtl/`), the
self-checking testbench with twelve runs (`tb/`), the constraints by mode,
and the flow through detailed placement with setup repair at SS. The sign-off
checks of the function pass: bench, coverage (99.5% of lines, 99.0% of
branches) and mutants (27 of 30 and 19 of 20 caught).

On the placed database of r02 (sign-off configuration at commit `d97585c`),
the sign-off checks equiv, gatesim, structure and crossings pass. The own checks pass: four-state (`make check-x`), loop
latency (18 cycles, `make check-loop`), scan shift through all eight chains
(`make check-scan`) and starting utilization (`make check-util`).

Open: the clock tree misses insertion and skew at SS (r04); the ECO stage,
GDS, the hand-off views and the full sign-off run in both modes have not been
completed, and with them extracted timing, IR drop, DRC and LVS. The first
detailed route (r04) has no router markers, but its extracted timing is not
usable because of a naming fault since fixed.
`make signoff` (rebuild to GDS, the whole sign-off run and the own checks)
exists but has not been run to its end.
RTL freeze has not been declared. Four mutant survivors change no port and
have no test (run r03).

## Use

The test command, which CI runs, is:

    make test

It runs the model's self-test, `signoff run signoff/pwc.toml --only
lock,design,bench,mutants,coverage`, the flow through scan stitching with its
floorplan and constraint checks, and `signoff run --early` on the placed
database. `make place` takes the flow to the placed database in
`build/pwc/7_place.odb`, `make flow` on to the GDS, `make views` builds the
hand-off views, and `make checks` runs the own checks. The picture above is
made by `make picture` (`scripts/layout_png.py`).

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU
make, with the ASAP7 platform of OpenROAD-flow-scripts where it is installed
(`/opt/orfs/flow/platforms/asap7`).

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records, layout picture |
