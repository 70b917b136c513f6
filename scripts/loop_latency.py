#!/usr/bin/env python3
# ============================================================================
# loop_latency.py          Fixed-loop length and PRG rate by lane count
# ============================================================================

import glob
import os
import re
import shutil
import subprocess
import sys

HARNESS    = "tests/loop/pwc_loop_tb.sv"
VECTORS    = ["tests/cases/workload.in.hex", "tests/cases/workload.out.hex", "tests/cases/workload.user.hex"]
WORK_DIR   = os.environ.get("LOOP_DIR", "build/checks/loop")
RTL_DIR    = os.environ.get("LOOP_RTL", "rtl")
LANE_LIST  = [int(value) for value in os.environ.get("LOOP_LANES", "1 2 3").split()]
PRGS       = int(os.environ.get("LOOP_PRGS", "6"))
LOOP_LIMIT = 20
PRG_LIMIT  = 512
TIME_LIMIT = 900

failures = 0


def result(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures += 1


def stop(message):
    print(f"FAIL  loop_latency: {message}")
    sys.exit(1)


def run(command, limit):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")

# Icarus 12 runs this RTL into the time limit, so an older one stops here.
banner = run(["iverilog", "-V"], 60)
version = re.search(r"Icarus Verilog version (\d+)\.(\d+)", (banner.stdout + banner.stderr) if banner else "")
if version is None or int(version.group(1)) < 13:
    found = ".".join(version.groups()) if version else "of no known version"
    stop(f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} is {found}")

sources = sorted(glob.glob(os.path.join(RTL_DIR, "*.sv")))
models  = sorted(glob.glob("models/*.v"))
if not sources or not models:
    stop(f"no RTL in {RTL_DIR}/ or no models in models/")
for path in [HARNESS] + VECTORS + sources + models:
    if not os.access(path, os.R_OK):
        stop(f"{path} cannot be read")
if 2 not in LANE_LIST:
    stop("LANES=2 must be among the lane counts")

os.makedirs(WORK_DIR, exist_ok=True)

# ----------------------------------------------------------------------------
# One run per lane count
# ----------------------------------------------------------------------------

rows = []
for lanes in LANE_LIST:
    item  = f"loop/lanes{lanes}"
    image = os.path.join(WORK_DIR, f"pwc_loop_lanes{lanes}.vvp")
    if os.path.exists(image):
        os.remove(image)
    build = run(["iverilog", "-g2012", "-o", image, "-s", "pwc_loop_tb",
                 f"-Ppwc_loop_tb.LANES={lanes}", f"-Ppwc_loop_tb.PRGS={PRGS}", HARNESS] + sources + models, 300)
    if build is None or build.returncode != 0 or not os.path.exists(image):
        messages = "" if build is None else build.stdout + build.stderr
        for line in messages.splitlines():
            if "sorry: constant selects" not in line:
                print(line)
        result(False, item, "harness did not build" if build else "iverilog timed out")
        continue

    simulation = run(["vvp", "-n", image], TIME_LIMIT)
    if simulation is None:
        result(False, item, f"simulation timed out after {TIME_LIMIT} s")
        continue
    output = simulation.stdout + simulation.stderr
    with open(os.path.join(WORK_DIR, f"pwc_loop_lanes{lanes}.log"), "w") as log:
        log.write(output)

    errors = [line for line in output.splitlines()
              if line.startswith("FAIL") or "ERROR" in line or "Assertion" in line]
    for line in errors[:10]:
        print(line)
    summary = re.search(r"^RESULT lanes (\d+) loops (\d+) worst (\d+) best (\d+) engine (\d+) interval (\d+)$",
                        output, re.MULTILINE)
    if simulation.returncode != 0 or summary is None:
        result(False, item, f"no summary from the harness (exit code {simulation.returncode})")
        continue
    loops, worst, best, engine, interval = (int(value) for value in summary.groups()[1:])

    # Four columns per PRG, so every PRG must show four loops.
    complete = loops == 4 * PRGS and "PASS  weights" in output
    if not complete:
        result(False, item, f"{loops} loops in {PRGS} PRGs, weights {'match' if 'PASS  weights' in output else 'wrong'}")
        continue
    result(worst <= LOOP_LIMIT and not errors, item,
           f"worst {worst} cycles, best {best}, over {loops} loops (limit {LOOP_LIMIT})")
    rows.append((lanes, worst, engine, interval))

# ----------------------------------------------------------------------------
# Rate table
# ----------------------------------------------------------------------------

if rows:
    print()
    print(f"  {'LANES':>5}  {'loop':>5}  {'engine cycles/PRG':>17}  {'weight set interval':>19}")
    for lanes, worst, engine, interval in rows:
        note = "" if interval <= PRG_LIMIT else f"  over {PRG_LIMIT}"
        print(f"  {lanes:>5}  {worst:>5}  {engine:>17}  {interval:>19}{note}")
    print()

if failures:
    print(f"loop_latency: {failures} item(s) failed")
    sys.exit(1)
print("loop_latency: all items passed")
