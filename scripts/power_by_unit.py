#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py         Sign-off power by unit and cell group
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS   = ("clk", "hclk")
SEQUENTIAL    = ("DFF", "SDF", "DHL", "DLL")
CLOCK_GATES   = ("ICG",)
STDCELL_MARK  = "_ASAP7_"
GROUPS        = ("macro", "sequential", "combinational", "clock")
GROUP_TITLES  = {"macro": "SRAM", "sequential": "sequential", "combinational": "combinational",
                 "clock": "clock net"}
REPORT_KEYS   = {"macro": "macro_power_mw", "sequential": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "clock": "clock_power_mw"}
TSV_HEADER    = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHARED_CLOCK  = "clock tree"
TOP           = "top"

# Power that the sign-off adds per macro on top of its Liberty figure, as in
# [power] macro_mw of signoff/pwc.limits.toml. It is in no instance's row.
MACRO_BUDGET_MW = {"fakeram_256x64": 1.8, "fakeregfile_128x64": 1.4}

UNIT_ORDER = ["u_intake", "u_norm", "u_select", "u_seq", "g_lane", "u_isqrt", "u_pivot",
              "u_outfifo", "u_regs", "u_cdc", "u_rst_sync", "u_hclk_mux", "u_intake_ram0",
              "u_intake_ram1", "u_work_ram0", "u_work_ram1", "u_wfifo_ram"]

# Pin directions of the ASAP7 cells and the two SRAM macros. A pin outside
# both sets stops the run, because a new output pin taken for an input would
# cut the cones that the attribution follows.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS  = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E",
               "CLK", "SE", "SI", "ENA", "SETN", "RESETN", "clk", "ce_in", "we_in",
               "addr_in", "wd_in", "rclk", "wclk", "ren_in", "wen_in", "raddr_in",
               "waddr_in", "wdata_in", "wmask_in"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.:=\#])
  | (?P<other>.)
""", re.X)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
NEWLINE = "\n"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def unit_of(name):
    # First path element, with its index (g_lane[0]), or None for a flat name.
    # RTL instances start with u_ or g_. Tree buffers are named after the net
    # they drive (clkbuf_0_u_pivot.g_pair[3].pair_clk), so they count as flat.
    match = re.match(r"((?:u|g)_[^.\[]*(?:\[[^\]]*\])*)\.", name)
    return match.group(1) if match else None


def unit_rank(unit):
    if unit == SHARED_CLOCK:
        return (3, 0, unit)
    if unit == TOP:
        return (4, 0, unit)
    base  = re.sub(r"\[.*", "", unit)
    index = re.search(r"\[(\d+)\]", unit)
    if base in UNIT_ORDER:
        return (0, UNIT_ORDER.index(base), f"{int(index.group(1)) if index else 0:04d}")
    if base.endswith("_icg"):
        return (1, 0, unit)
    return (2, 0, unit)


def is_macro(cell):
    return STDCELL_MARK not in cell


def is_sequential(cell):
    return not is_macro(cell) and cell.startswith(SEQUENTIAL)


def is_clock_gate(cell):
    return not is_macro(cell) and cell.startswith(CLOCK_GATES)


# ----------------------------------------------------------------------------
# Instance power table
# ----------------------------------------------------------------------------

def read_instances(path):
    power = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != TSV_HEADER:
                raise InputError(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(TSV_HEADER):
                    raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(TSV_HEADER)}: {line.strip()[:80]}")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    raise InputError(f"{path}:{number}: a power figure is not a number: {line.strip()[:80]}")
                if not all(math.isfinite(value) for value in values):
                    raise InputError(f"{path}:{number}: a power figure is not finite: {line.strip()[:80]}")
                if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-18):
                    raise InputError(f"{path}:{number}: total_w is not the sum of the three parts: {line.strip()[:80]}")
                if fields[0] in power:
                    raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
                power[fields[0]] = (fields[1], values)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Netlist:

    def __init__(self):
        self.module  = None
        self.inputs  = set()
        self.outputs = set()
        self.ranges  = {}
        self.cells   = {}
        self.pins    = {}
        self.drivers = defaultdict(list)
        self.loads   = defaultdict(list)
        self.alias   = {}

    def net(self, name):
        return self.alias.get(name, name)


def tokens_of(text, where):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise InputError(f"{where}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Statement:

    def __init__(self, tokens, where):
        self.tokens = tokens
        self.where  = where
        self.at     = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind or "more text"
            raise InputError(f"{self.where}: expected {wanted}, found {token[1] or 'the end of the statement'}")
        self.at += 1
        return token[1]

    def done(self):
        return self.at >= len(self.tokens)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("mark", "[")
        high = int(self.take("number"))
        self.take("mark", ":")
        low = int(self.take("number"))
        self.take("mark", "]")
        return high, low


def bits(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def expression(statement, netlist):
    # Nets of one connection, most significant first; None for a constant bit
    kind, value = statement.peek()
    if value == ")":
        return []
    if value == "{":
        statement.take()
        nets = expression(statement, netlist)
        while statement.peek()[1] == ",":
            statement.take()
            nets += expression(statement, netlist)
        statement.take("mark", "}")
        return nets
    if kind == "number":
        text = statement.take()
        width = re.match(r"(\d*)'", text)
        return [None] * (int(width.group(1)) if width and width.group(1) else 1)
    name = statement.take("name")
    if statement.peek()[1] == "[":
        statement.take()
        high = int(statement.take("number"))
        low  = high
        if statement.peek()[1] == ":":
            statement.take()
            low = int(statement.take("number"))
        statement.take("mark", "]")
        return [f"{name}[{bit}]" for bit in bits(high, low)]
    if name in netlist.ranges and netlist.ranges[name] is not None:
        return [f"{name}[{bit}]" for bit in bits(*netlist.ranges[name])]
    return [name]


def declaration(statement, netlist, kind):
    width = statement.range()
    names = [statement.take("name")]
    while statement.peek()[1] == ",":
        statement.take()
        names.append(statement.take("name"))
    if not statement.done():
        raise InputError(f"{statement.where}: unexpected {statement.peek()[1]} in a declaration")
    for name in names:
        netlist.ranges[name] = width
        expanded = [f"{name}[{bit}]" for bit in bits(*width)] if width else [name]
        if kind == "input":
            netlist.inputs.update(expanded)
        elif kind == "output":
            netlist.outputs.update(expanded)
        elif kind == "inout":
            raise InputError(f"{statement.where}: inout port {name} is not supported")


def instance(statement, netlist, cell):
    if statement.peek()[1] == "#":
        raise InputError(f"{statement.where}: parameters on instance of {cell} are not supported")
    name = statement.take("name")
    if name in netlist.cells:
        raise InputError(f"{statement.where}: instance {name} is declared twice")
    statement.take("mark", "(")
    connections = []
    while statement.peek()[1] != ")":
        if connections:
            statement.take("mark", ",")
        statement.take("mark", ".")
        pin = statement.take("name")
        if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
            raise InputError(f"{statement.where}: pin {pin} of {cell} has no known direction")
        statement.take("mark", "(")
        nets = expression(statement, netlist)
        statement.take("mark", ")")
        connections.append((pin, nets))
    statement.take("mark", ")")
    if not statement.done():
        raise InputError(f"{statement.where}: unexpected {statement.peek()[1]} after instance {name}")
    netlist.cells[name] = cell
    netlist.pins[name]  = connections


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    # Comments are blanked, keeping their newlines, so that line numbers hold.
    text    = COMMENT.sub(lambda match: NEWLINE * match.group().count(NEWLINE), text)
    netlist = Netlist()
    line    = 1
    start   = 0
    ended   = False
    assigns = []
    while True:
        end   = text.find(";", start)
        chunk = text[start:] if end < 0 else text[start:end]
        lead   = len(chunk) - len(chunk.lstrip())
        where  = f"{path}:{line + chunk.count(NEWLINE, 0, lead)}"
        tokens = tokens_of(chunk, where)
        line  += chunk.count(NEWLINE)

        if tokens and tokens[0][1] == "endmodule":
            if ended or netlist.module is None:
                raise InputError(f"{where}: endmodule without a module")
            ended  = True
            tokens = tokens[1:]
        if end < 0:
            if tokens:
                raise InputError(f"{where}: the file ends inside a statement")
            break
        if not tokens:
            raise InputError(f"{where}: empty statement")
        if ended:
            raise InputError(f"{where}: more than one module; the netlist must be flat")

        statement = Statement(tokens, where)
        keyword   = tokens[0][1]
        if netlist.module is None:
            statement.take("name", "module")
            netlist.module = statement.take("name")
        elif keyword in ("input", "output", "inout", "wire"):
            statement.take()
            declaration(statement, netlist, keyword)
        elif keyword == "assign":
            statement.take()
            left = expression(statement, netlist)
            statement.take("mark", "=")
            right = expression(statement, netlist)
            if not statement.done() or len(left) != len(right):
                raise InputError(f"{where}: assign is not a plain net to net copy")
            assigns += [(target, source) for target, source in zip(left, right) if source is not None]
        elif keyword in ("module", "reg", "parameter", "always", "initial", "supply0", "supply1"):
            raise InputError(f"{where}: {keyword} is not expected in a flat netlist")
        else:
            instance(statement, netlist, statement.take("name"))

        start = end + 1

    if netlist.module is None or not ended:
        raise InputError(f"{path}: no complete module")

    # Copied nets are merged into their source.
    copies = dict(assigns)
    for target in copies:
        source = target
        seen   = {target}
        while source in copies:
            source = copies[source]
            if source in seen:
                raise InputError(f"{path}: net {target} is assigned in a loop")
            seen.add(source)
        if source != target:
            netlist.alias[target] = source
    for name, connections in netlist.pins.items():
        for pin, nets in connections:
            table = netlist.drivers if pin in OUTPUT_PINS else netlist.loads
            for net in nets:
                if net is not None:
                    table[netlist.net(net)].append((name, pin))
    netlist.port_loads = {netlist.net(net) for net in netlist.outputs}
    return netlist


# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------

def clock_cells(netlist):
    # The clock reaches through any combinational cell, as in the timer, and
    # through a clock gate from CLK only. Registers and macros end it.
    roots = [netlist.net(port) for port in CLOCK_PORTS if port in netlist.inputs]
    if len(roots) != len(CLOCK_PORTS):
        raise InputError(f"netlist has no input port {' or '.join(CLOCK_PORTS)}")
    cells = set()
    seen  = set(roots)
    queue = list(roots)
    while queue:
        net = queue.pop()
        for name, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[name]
            if name in cells or is_macro(cell) or is_sequential(cell):
                continue
            if is_clock_gate(cell) and pin != "CLK":
                continue
            cells.add(name)
            for out_pin, nets in netlist.pins[name]:
                if out_pin not in OUTPUT_PINS:
                    continue
                for out_net in nets:
                    if out_net is not None and netlist.net(out_net) not in seen:
                        seen.add(netlist.net(out_net))
                        queue.append(netlist.net(out_net))
    return cells | {name for name, cell in netlist.cells.items() if is_clock_gate(cell)}


def group_of(name, cell, clock):
    if is_macro(cell):
        return "macro"
    if name in clock:
        return "clock"
    if is_sequential(cell):
        return "sequential"
    return "combinational"


def loads_of(netlist, name):
    for pin, nets in netlist.pins[name]:
        if pin not in OUTPUT_PINS:
            continue
        for net in nets:
            if net is None:
                continue
            net = netlist.net(net)
            if net in netlist.port_loads:
                yield None
            for load in netlist.loads.get(net, ()):
                yield load[0]


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def clock_units(netlist, clock):
    # A clock cell goes to the one unit whose registers and macros it clocks,
    # looking through gates, or to the shared clock tree.
    units = {}
    for name in clock:
        own = unit_of(name)
        if own:
            units[name] = own
            continue
        sinks = set()
        seen  = {name}
        queue = [name]
        while queue:
            for load in loads_of(netlist, queue.pop()):
                if load is None or load in seen:
                    continue
                seen.add(load)
                if load in clock:
                    queue.append(load)
                elif unit_of(load):
                    sinks.add(unit_of(load))
                elif is_macro(netlist.cells[load]) or is_sequential(netlist.cells[load]):
                    sinks.add(TOP)
        units[name] = sinks.pop() if len(sinks) == 1 else SHARED_CLOCK
    return units


def clock_roots(netlist, clock, clock_unit):
    # Gate, clock mux or port that each shared clock cell hangs from
    roots = {}
    for name in clock:
        if clock_unit[name] != SHARED_CLOCK:
            continue
        current = name
        root    = None
        while root is None:
            inputs = [netlist.net(net) for pin, nets in netlist.pins[current] if pin in INPUT_PINS
                      for net in nets if net is not None]
            drivers = [driver for net in inputs for driver, _ in netlist.drivers.get(net, ()) if driver in clock]
            ports   = [net for net in inputs if net in netlist.inputs and net in CLOCK_PORTS]
            if ports:
                root = ports[0]
            elif not drivers:
                root = SHARED_CLOCK
            elif unit_of(drivers[0]):
                root = unit_of(drivers[0])
            else:
                current = drivers[0]
        roots[name] = root
    return roots


def logic_units(netlist, group, clock_unit):
    # A flat-named logic cell (_12345_, place12, hold3) goes to the unit that
    # its output reaches by the most paths through other flat-named logic,
    # counting each arrival at a named cell, a register, a macro or an output
    # port (unit top). A tie goes to the unit reached in fewer cells, then by
    # name. A cell whose output reaches nothing goes to top.
    units = {}
    for name, cell in netlist.cells.items():
        own = unit_of(name)
        if own:
            units[name] = own
        elif group[name] == "clock":
            units[name] = clock_unit[name]
        elif group[name] != "combinational":
            units[name] = TOP

    cones  = {}
    active = set()
    for first in netlist.cells:
        if first in units or first in cones:
            continue
        stack = [first]
        while stack:
            name = stack[-1]
            if name in cones:
                stack.pop()
                continue
            if name not in active:
                active.add(name)
                waiting = [load for load in loads_of(netlist, name)
                           if load is not None and load not in units and load not in cones and load not in active]
                if waiting:
                    stack += waiting
                    continue

            # A load still active here closes a loop, which no cone follows.
            paths    = Counter()
            distance = {}
            for load in loads_of(netlist, name):
                if load is None or load in units:
                    reached = TOP if load is None else units[load]
                    paths[reached] += 1
                    distance[reached] = 1
                elif load in cones:
                    load_paths, load_distance = cones[load]
                    paths.update(load_paths)
                    for reached, steps in load_distance.items():
                        distance[reached] = min(distance.get(reached, steps + 1), steps + 1)
            cones[name] = (paths, distance)
            active.discard(name)
            stack.pop()

    for name, (paths, distance) in cones.items():
        if paths:
            units[name] = min(paths, key=lambda unit: (-paths[unit], distance[unit], unit))
        else:
            units[name] = TOP
    return units


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def print_table(header, rows, text_columns=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    widths[0] = max(widths[0], 24)
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column < text_columns else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def read_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}:{error.lineno}: not JSON: {error.msg}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    wanted  = list(REPORT_KEYS.values()) + ["power_mw", "leakage_power_mw"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: figures lack {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and cell group")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="routed flat netlist (final.v)")
    parser.add_argument("--report", help="report.json of the same sign-off run")
    options = parser.parse_args()

    power   = read_instances(options.instances)
    netlist = read_netlist(options.netlist)
    figures = read_report(options.report) if options.report else None

    # Both files must describe the same layout.
    unknown = [name for name in power if name not in netlist.cells]
    if unknown:
        raise InputError(f"{len(unknown)} instances of {options.instances} are not in the netlist, such as {unknown[0]}")
    absent = [name for name in netlist.cells if name not in power]
    if absent:
        raise InputError(f"{len(absent)} netlist instances have no power row, such as {absent[0]}")
    for name, (cell, _) in power.items():
        if netlist.cells[name] != cell:
            raise InputError(f"instance {name} is {cell} in the power table and {netlist.cells[name]} in the netlist")

    clock      = clock_cells(netlist)
    group      = {name: group_of(name, cell, clock) for name, cell in netlist.cells.items()}
    clock_unit = clock_units(netlist, clock)
    unit       = logic_units(netlist, group, clock_unit)

    # Sums per unit and group
    sums    = defaultdict(lambda: dict.fromkeys(GROUPS + ("leakage",), 0.0))
    totals  = dict.fromkeys(GROUPS + ("leakage",), 0.0)
    macros  = []
    for name, (cell, (internal, switching, leakage, total)) in power.items():
        sums[unit[name]][group[name]] += total
        sums[unit[name]]["leakage"]   += leakage
        totals[group[name]]           += total
        totals["leakage"]             += leakage
        if group[name] == "macro":
            macros.append((name, cell, internal, switching, leakage, total))

    budget_counts = Counter(cell for _, cell, *_ in macros)
    unbudgeted    = sorted(set(budget_counts) - set(MACRO_BUDGET_MW))
    if unbudgeted:
        raise InputError(f"no sign-off budget is known for macro {', '.join(unbudgeted)}")
    budget = sum(MACRO_BUDGET_MW[cell] * count for cell, count in budget_counts.items()) / 1e3

    # Unit table
    header = ["unit"] + [GROUP_TITLES[name] for name in GROUPS] + ["total", "leakage"]
    rows   = []
    for name in sorted(sums, key=unit_rank):
        values = sums[name]
        rows.append([name] + [milliwatts(values[group_name]) for group_name in GROUPS]
                    + [milliwatts(sum(values[group_name] for group_name in GROUPS)), milliwatts(values["leakage"])])
    grand = sum(totals[group_name] for group_name in GROUPS)
    rows.append(["total"] + [milliwatts(totals[group_name]) for group_name in GROUPS]
                + [milliwatts(grand), milliwatts(totals["leakage"])])
    rows.append(["sign-off macro constant", milliwatts(budget), "", "", "", milliwatts(budget), ""])
    rows.append(["total with the constant", milliwatts(totals["macro"] + budget)] +
                [milliwatts(totals[group_name]) for group_name in GROUPS[1:]] +
                [milliwatts(grand + budget), milliwatts(totals["leakage"])])

    print(f"Power by unit and group in mW, {len(power)} instances of {options.instances}")
    print()
    print_table(header, rows)
    print()
    terms = " + ".join(f"{count} x {MACRO_BUDGET_MW[cell]} mW ({cell})" for cell, count in sorted(budget_counts.items()))
    print(f"The sign-off macro constant is a fixed budget added by the sign-off to the SRAM power, "
          f"{terms} = {budget * 1e3:.3f} mW. It is in no instance row and no unit.")

    # Shared clock tree by root
    roots  = clock_roots(netlist, clock, clock_unit)
    shared = defaultdict(lambda: [0, 0.0])
    for name, root in roots.items():
        shared[root][0] += 1
        shared[root][1] += power[name][1][3]
    print()
    if shared:
        print("Shared clock tree by the gate or port it hangs from, in mW")
        print()
        print_table(["gate or port", "cells", "power"],
                    [[root, count, milliwatts(value)] for root, (count, value) in sorted(shared.items(), key=lambda item: -item[1][1])])
    else:
        print("No clock cell is shared between units.")

    # Macros one by one
    print()
    print("SRAM macros in mW")
    print()
    macro_rows = [[name, cell, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total),
                   milliwatts(total + MACRO_BUDGET_MW[cell] / 1e3)]
                  for name, cell, internal, switching, leakage, total in sorted(macros)]
    print_table(["instance", "cell", "internal", "switching", "leakage", "total", "with constant"], macro_rows, 2)

    if figures is None:
        return 0

    # Agreement with the sign-off
    print()
    print(f"Groups against {options.report} in mW")
    print()
    compare = []
    for group_name in GROUPS:
        theirs = figures[REPORT_KEYS[group_name]] - (budget * 1e3 if group_name == "macro" else 0.0)
        compare.append((GROUP_TITLES[group_name], totals[group_name] * 1e3, theirs))
    compare.append(("leakage", totals["leakage"] * 1e3, figures["leakage_power_mw"]))
    compare.append(("total with the constant", (grand + budget) * 1e3, figures["power_mw"]))
    rows = []
    worst = (0.0, "")
    for title, ours, theirs in compare:
        percent = 100.0 * (ours - theirs) / theirs if theirs else (0.0 if ours == 0 else math.inf)
        rows.append([title, f"{ours:.3f}", f"{theirs:.3f}", f"{round(ours - theirs, 6) + 0.0:+.3f}",
                     f"{round(percent, 4) + 0.0:+.2f} %"])
        if abs(percent) > abs(worst[0]) or not worst[1]:
            worst = (percent, title)
    print_table(["group", "this table", "report.json", "difference", "relative"], rows)
    print()
    print(f"The SRAM row of report.json is its macro_power_mw of {figures['macro_power_mw']:.3f} mW "
          f"less the {budget * 1e3:.3f} mW sign-off macro constant.")
    print(f"The groups are at most {abs(worst[0]):.2f} % from report.json ({worst[1]}).")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL  power_by_unit: {error}", file=sys.stderr)
        sys.exit(1)
