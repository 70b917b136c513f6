#!/usr/bin/env python3
# ============================================================================
# xcheck.py                Four-state reset check of the RTL in Icarus
# ============================================================================

import glob
import os
import re
import shutil
import subprocess
import sys

BENCH      = "tests/xcheck/pwc_xcheck_tb.sv"
VECTORS    = "tests/cases/workload.in.hex"
WORK_DIR   = os.environ.get("XCHECK_DIR", "build/checks/xcheck")
RTL_DIR    = os.environ.get("XCHECK_RTL", "rtl")
MODEL_DIR  = "models"
ITEMS      = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out",
              "hreadyout", "hresp", "irq", "traffic"]
TIME_LIMIT = 600


def fail(message):
    print(f"FAIL  xcheck: {message}")
    sys.exit(1)


def run(command, limit):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {limit} s")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")

# Icarus 12 runs this RTL into the time limit, so an older one stops here.
banner = run(["iverilog", "-V"], 60)
version = re.search(r"Icarus Verilog version (\d+)\.(\d+)", banner.stdout + banner.stderr)
if version is None or int(version.group(1)) < 13:
    found = ".".join(version.groups()) if version else "of no known version"
    fail(f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} is {found}")

sources = sorted(glob.glob(os.path.join(RTL_DIR, "*.sv")))
models  = sorted(glob.glob(os.path.join(MODEL_DIR, "*.v")))
if not sources:
    fail(f"no RTL in {RTL_DIR}/")
if not models:
    fail(f"no models in {MODEL_DIR}/")
for path in [BENCH, VECTORS] + sources + models:
    if not os.access(path, os.R_OK):
        fail(f"{path} cannot be read")

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

os.makedirs(WORK_DIR, exist_ok=True)
image = os.path.join(WORK_DIR, "pwc_xcheck.vvp")
if os.path.exists(image):
    os.remove(image)

# Icarus reports every always_comb with a constant part-select as a
# sensitivity "sorry". Those lines are dropped, everything else is shown.
build = run(["iverilog", "-g2012", "-o", image, "-s", "pwc_xcheck_tb", BENCH] + sources + models, 300)
for line in (build.stdout + build.stderr).splitlines():
    if "sorry: constant selects" not in line:
        print(line)
if build.returncode != 0 or not os.path.exists(image):
    fail(f"iverilog stopped with exit code {build.returncode}")

result = run(["vvp", "-n", image], TIME_LIMIT)
output = result.stdout + result.stderr
with open(os.path.join(WORK_DIR, "pwc_xcheck.log"), "w") as log:
    log.write(output)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

passed = set()
failed = 0
for line in output.splitlines():
    if re.match(r"(PASS|FAIL|X) ", line):
        print(line)
    found = re.match(r"PASS  (\w+):", line)
    if found:
        passed.add(found.group(1))
    if line.startswith("FAIL") or "ERROR" in line or "Assertion" in line:
        failed += 1

missing = [item for item in ITEMS if item not in passed]
if result.returncode != 0:
    fail(f"vvp stopped with exit code {result.returncode}")
if "XCHECK PASS" not in output.splitlines() or failed or missing:
    print(f"FAIL  xcheck: {failed} failed lines, {len(missing)} items without a pass {missing}")
    sys.exit(1)
print(f"PASS  xcheck: {len(ITEMS)} items")
