#!/usr/bin/env python3
# ============================================================================
# scan_shift.py            Pattern shift through every scan chain
# ============================================================================

import glob
import os
import random
import re
import shutil
import subprocess
import sys

OUT         = os.environ.get("OUT", "build/pwc")
WORK_DIR    = os.environ.get("SCAN_DIR", "build/checks/scan")
CHAIN_FILE  = os.environ.get("SCAN_CHAIN_FILE", os.path.join(OUT, "reports", "scan_chains.txt"))
SIMULATOR   = os.environ.get("SCAN_SIM", "verilator")
DATABASES   = ["final.odb", "10_eco.odb", "9_route.odb", "8_cts.odb", "7_place.odb"]
MODEL_DIR   = "models"
CHAINS      = 8
PERIOD_NS   = 10
TIME_LIMIT  = 1800

failures = 0


def result(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures += 1


def stop(message):
    print(f"FAIL  scan_shift: {message}")
    sys.exit(1)


def run(command, limit, log_name):
    try:
        finished = subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {limit} s")
    except OSError as error:
        stop(f"{command[0]} could not start ({error})")
    with open(os.path.join(WORK_DIR, log_name), "w") as log:
        log.write(finished.stdout + finished.stderr)
    return finished


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

os.makedirs(WORK_DIR, exist_ok=True)
tools = ["yosys", "openroad"] + (["iverilog", "vvp"] if SIMULATOR == "icarus" else ["verilator"])
for tool in tools:
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")
if SIMULATOR not in ("verilator", "icarus"):
    stop(f"SCAN_SIM = {SIMULATOR} (verilator or icarus)")

source = os.environ.get("SCAN_NETLIST", "")
if not source and os.path.exists(os.path.join(OUT, "final.v")):
    source = os.path.join(OUT, "final.v")
if not source:
    databases = [os.path.join(OUT, name) for name in DATABASES if os.path.exists(os.path.join(OUT, name))]
    if not databases:
        stop(f"no final.v and no database in {OUT}")
    database = databases[0]
    source = os.path.join(WORK_DIR, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(WORK_DIR, "write_netlist.tcl")
    if os.path.exists(source):
        os.remove(source)
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {source}\n")
    written = run(["openroad", "-no_init", "-no_splash", "-exit", script], 600, "write_netlist.log")
    if written.returncode != 0 or not os.path.exists(source):
        stop(f"openroad could not write the netlist of {database}")
if not os.access(source, os.R_OK):
    stop(f"{source} cannot be read")
if not os.access(CHAIN_FILE, os.R_OK):
    stop(f"{CHAIN_FILE} cannot be read")
print(f"scan_shift: {source}, chains from {CHAIN_FILE}, {SIMULATOR}")

with open(source) as handle:
    text = handle.read()
header = re.search(r"^module\s+pwc\s*\(", text, re.MULTILINE)
if header is None:
    stop(f"{source} holds no module pwc")

# Instances: CELL NAME (.PIN(NET), ...);
instances = {}
statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
for found in statement.finditer(text, header.end()):
    cell, name, body = found.groups()
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    instances[plain(name)] = (cell, {pin: plain(net) for pin, net in connection.findall(body)})
if not instances:
    stop(f"no instances parsed from {source}")

loads = {}
for name, (_, pins) in instances.items():
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

# ----------------------------------------------------------------------------
# Chains by the stitch report and by the netlist
# ----------------------------------------------------------------------------

reported = {}
current = None
with open(CHAIN_FILE) as handle:
    for line in handle:
        heading = re.match(r"chain (\d+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]", line)
        if heading:
            current = int(heading.group(1))
            reported[current] = {"length": int(heading.group(2)), "flops": []}
        elif line.strip() and current is not None:
            reported[current]["flops"].append(plain(line))
if sorted(reported) != list(range(CHAINS)):
    stop(f"{CHAIN_FILE} lists chains {sorted(reported)}, not 0 to {CHAINS - 1}")
for chain, entry in reported.items():
    if entry["length"] != len(entry["flops"]):
        stop(f"{CHAIN_FILE} gives chain {chain} a length of {entry['length']} and {len(entry['flops'])} flops")


# Breadth-first from a net through buffers and inverters to the next SI pin
# or the chain's scan output, with the number of inverters on the way.
def next_hop(net, port):
    frontier = [(net, 0)]
    for _ in range(16):
        following = []
        hits = []
        for net, inversions in frontier:
            if net == port:
                hits.append(("port", port, inversions))
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if pin == "SI" and cell.startswith("SDF"):
                    hits.append(("flop", name, inversions))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", cell):
                    output = instances[name][1].get("Y")
                    if output:
                        following.append((output, inversions + cell.startswith("INV")))
        if len(hits) > 1:
            return ("branch", " and ".join(hit[1] for hit in hits), 0)
        if hits:
            return hits[0]
        frontier = following
    return ("none", "", 0)


traced = {}
for chain in range(CHAINS):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    problem = ""
    while True:
        kind, target, extra = next_hop(net, port)
        inversions += extra
        if kind == "flop":
            if target in flops:
                problem = f"{target} twice"
                break
            flops.append(target)
            inversions += 1
            net = instances[target][1].get("QN", "")
        elif kind == "port":
            break
        elif kind == "branch":
            problem = f"branches to {target} after {len(flops)} flops"
            break
        else:
            problem = f"no SI pin or {port} after {len(flops)} flops"
            break
    traced[chain] = {"flops": flops, "parity": inversions % 2, "problem": problem}
    same = flops == reported[chain]["flops"]
    detail = f"{len(flops)} flops, {inversions} inversions"
    if problem:
        detail += f", {problem}"
    elif not same:
        detail += f", order differs from {CHAIN_FILE} ({reported[chain]['length']} flops)"
    result(not problem and same, f"trace/chain{chain}", detail)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

libraries = os.environ.get("SCAN_LIBS", "").split()
if not libraries:
    stop("SCAN_LIBS is not set (run it from make, which exports flow/settings.mk)")
for path in libraries:
    if not os.access(path, os.R_OK):
        stop(f"{path} cannot be read")

# read_liberty models every cell with a function. The clock gate and the
# macros have none and come from models/.
cells = os.path.join(WORK_DIR, "cells.v")
converted = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
                 f"write_verilog -noattr {cells}"], 600, "cells.log")
if converted.returncode != 0 or not os.path.exists(cells):
    stop(f"yosys could not model the cells (see {WORK_DIR}/cells.log)")
with open(cells) as handle:
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.MULTILINE))

models = []
for path in sorted(glob.glob(os.path.join(MODEL_DIR, "*.v"))):
    with open(path) as handle:
        names = set(re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE))
    if names - modelled:
        models.append(path)
        modelled |= names

# Physical cells (taps) have no pins and get an empty module.
stubs = []
for name, (cell, pins) in instances.items():
    if cell in modelled:
        continue
    if pins:
        stop(f"no model for {cell} ({name})")
    stubs.append(cell)
    modelled.add(cell)

# A net and an instance may share a name in the written netlist (the scan
# enable tree), which a Verilog compiler refuses. Such instances are renamed
# in the copy that is simulated.
nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|\S+?);", text, re.MULTILINE))
nets = {plain(net) for net in nets}
renamed = 0


def rename(found):
    global renamed
    if found.group(2) in nets:
        renamed += 1
        return f"{found.group(1)}{found.group(2)}_cell{found.group(3)}"
    return found.group(0)


netlist = os.path.join(WORK_DIR, "pwc_netlist.v")
with open(netlist, "w") as handle:
    handle.write(re.sub(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.MULTILINE))
    for cell in stubs:
        handle.write(f"\nmodule {cell};\nendmodule\n")
if renamed:
    print(f"NOTE  netlist: {renamed} instances renamed, their names are also net names")

# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

# Each chain gets a walking one, a walking zero and random bits of its own,
# longer than the longest chain together.
longest = max(entry["length"] for entry in reported.values())
patterns = []
for chain in range(CHAINS):
    generator = random.Random(chain + 1)
    bits = [1] + [0] * 31 + [0] + [1] * 31
    bits += [generator.getrandbits(1) for _ in range(longest + 32)]
    patterns.append(bits)
length = len(patterns[0])
cycles = longest + length + 2

with open(os.path.join(WORK_DIR, "pattern.mem"), "w") as handle:
    for cycle in range(cycles):
        word = 0
        for chain in range(CHAINS):
            if cycle < length and patterns[chain][cycle]:
                word |= 1 << chain
        handle.write(f"{word:08b}\n")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# scan_in changes with clk low, and scan_out is sampled one nanosecond
# before each rising edge. The static inputs come from variables, because
# with constants on the ports Verilator wrote six times the C++ and took
# three times as long to build it.
bench = os.path.join(WORK_DIR, "pwc_scan_tb.v")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module pwc_scan_tb;
  reg         clk = 1'b0;
  reg         high = 1'b1;
  reg         low = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  reg  [7:0]  pattern [0:{cycles - 1}];
  integer     cycle;

  pwc dut (
    .clk (clk), .rst_n (high), .test_mode (high), .scan_en (high),
    .scan_in (scan_in), .scan_out (scan_out),
    .hclk (low), .hresetn (high), .hsel (low), .haddr ({{12{{low}}}}), .htrans ({{2{{low}}}}),
    .hwrite (low), .hsize ({{low, high, low}}), .hwdata ({{32{{low}}}}), .hready (high),
    .s_axis_tdata ({{64{{low}}}}), .s_axis_tvalid (low), .s_axis_tlast (low), .m_axis_tready (low),
    .hreadyout (), .hresp (), .hrdata (), .irq (),
    .s_axis_tready (), .m_axis_tdata (), .m_axis_tvalid (), .m_axis_tlast (), .m_axis_tuser ()
  );

  initial begin
    $readmemb("{WORK_DIR}/pattern.mem", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS // 2 - 1};
      $display("OUT %0d %b", cycle, scan_out);
      #1 clk = 1'b1;
      #{PERIOD_NS // 2} clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")

sources = [bench, netlist, cells] + models
if SIMULATOR == "icarus":
    image = os.path.join(WORK_DIR, "pwc_scan.vvp")
    build = run(["iverilog", "-g2005", "-o", image, "-s", "pwc_scan_tb"] + sources, 600, "build.log")
    command = ["vvp", "-n", image]
else:
    objects = os.path.join(WORK_DIR, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "pwc_scan_tb", "-Mdir", objects] + sources, TIME_LIMIT, "build.log")
    image = os.path.join(objects, "Vpwc_scan_tb")
    command = [image]
if build.returncode != 0 or not os.path.exists(image):
    stop(f"{SIMULATOR} could not build the testbench (see {WORK_DIR}/build.log)")

shifted = run(command, TIME_LIMIT, "shift.log")
samples = {}
for line in shifted.stdout.splitlines():
    found = re.match(r"OUT (\d+) ([01xzXZ]{8})$", line)
    if found:
        samples[int(found.group(1))] = found.group(2).lower()
if shifted.returncode != 0 or "SHIFT DONE" not in shifted.stdout or len(samples) != cycles:
    stop(f"the shift ran {len(samples)} of {cycles} cycles (exit code {shifted.returncode})")

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Bit k enters on edge k and leaves after as many edges as the chain has
# flops, inverted once per flop and inverter.
for chain in range(CHAINS):
    size = reported[chain]["length"]
    parity = traced[chain]["parity"] if not traced[chain]["problem"] else size % 2
    stream = [samples[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
    wrong = [k for k in range(length) if stream[size + k] != str(patterns[chain][k] ^ parity)]
    unknown = sum(1 for k in range(length) if stream[size + k] in "xz")
    detail = f"{size} flops, {length} bits out of scan_out[{chain}] {'inverted' if parity else 'true'}"
    if wrong:
        matches = {}
        for delay in range(1, cycles - length):
            for flip in (0, 1):
                matches[(delay, flip)] = sum(1 for k in range(length)
                                             if stream[delay + k] == str(patterns[chain][k] ^ flip))
        (delay, flip), best = max(matches.items(), key=lambda item: item[1])
        detail = f"{len(wrong)} of {length} bits wrong ({unknown} unknown), first at bit {wrong[0]}"
        if best == length:
            detail += f", the pattern leaves {'inverted' if flip else 'true'} after {delay} cycles"
    result(not wrong, f"shift/chain{chain}", detail)

if failures:
    print(f"scan_shift: {failures} item(s) failed")
    sys.exit(1)
print("scan_shift: all items passed")
