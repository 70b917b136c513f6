#!/usr/bin/env python3
# ============================================================================
# drc_windows.py           Which DRC windows a sign-off run drew, and which
#                          windows hold the changes of an ECO
# ============================================================================
"""A report, not a check.

The sign-off's DRC cuts the die into a grid of windows and runs the kit's
deck on a drawn subset, leaving the cut GDS of each in its drc folder. This
script names each cut window by the grid cell that most of its metal and
via layers centre on, and lists the grid cells that hold an ECO's changes.

  drc_windows.py drawn --die W H --grid C R RUN_DIR...
      prints, for each sign-off output folder, its DRC result and the
      windows drawn (index = row * C + column from the southwest corner);
      with --cut-only, a folder of a run stopped after the cut is read too;
      with --need "W ...", which of those windows some folder drew
  drc_windows.py changes --die W H --grid C R --start DEF --final DEF
      compares the two DEFs: every component whose master or place
      differs, and every net whose routing differs, old and new wires both;
      prints what changed and every window that such a cell or wire
      segment touches

A folder without its report, or with no cut window, stops the script with
an error.
"""

import argparse
import glob
import json
import os
import re
import sys

# GDS layers of M1 to M9 and V1 to V8 in the platform's layer map
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def cell_of(x, y, args):
    width, height = args.die
    columns, rows = args.grid
    column = min(columns - 1, max(0, int(x / (width / columns))))
    row = min(rows - 1, max(0, int(y / (height / rows))))
    return row * columns + column


def drawn(args):
    import klayout.db as db

    drawn_all = set()
    for folder in args.folders:
        report = os.path.join(folder, "report.json")
        if os.path.exists(report):
            with open(report) as handle:
                data = json.load(handle)
            check = data.get("checks", {}).get("drc")
            if not check:
                sys.exit(f"drc_windows: no drc check in {report}")
            figures = data.get("figures", {})
        elif args.cut_only:
            check = {"status": "cut"}
            figures = {"drc_violations": "-", "drc_stock_markers": "-"}
        else:
            sys.exit(f"drc_windows: {report} not found")
        windows = []
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
        if not files:
            sys.exit(f"drc_windows: no cut window in {folder}/drc")
        for name in files:
            layout = db.Layout()
            layout.read(name)
            top = layout.top_cell()
            # Shapes that cross the window's edge are kept whole, so long
            # rails and straps reach far out of it, and the cut can take a
            # few cells from beyond the edge, which over an SRAM may be all
            # the cells it has. Each metal and via layer votes once with the
            # centre of its shapes' extent, and the cell with most votes
            # wins; the lowest index breaks a tie.
            votes = {}
            for index in layout.layer_indexes():
                if layout.get_info(index).layer not in ROUTING_LAYERS:
                    continue
                region = db.Region(top.begin_shapes_rec(index))
                if region.is_empty():
                    continue
                centre = region.bbox().to_dtype(layout.dbu).center()
                cell = cell_of(centre.x, centre.y, args)
                votes[cell] = votes.get(cell, 0) + 1
            if not votes:
                sys.exit(f"drc_windows: {name} holds no metal or via shape")
            windows.append(max(sorted(votes), key=lambda cell: votes[cell]))
        print(f"{os.path.basename(folder.rstrip('/')):>8}  {check.get('status', '?'):6}  "
              f"{figures.get('drc_violations', '?')!s:>6}  {figures.get('drc_stock_markers', '?')!s:>7}  "
              + " ".join(str(window) for window in sorted(set(windows))))
        drawn_all.update(windows)
    if args.need:
        need = {int(window) for window in args.need.split()}
        print(f"needed windows drawn: {len(need & drawn_all)} of {len(need)}; not drawn: "
              + (" ".join(str(window) for window in sorted(need - drawn_all)) or "none"))
    print(f"windows drawn in all: {len(drawn_all)} of {args.grid[0] * args.grid[1]}")


def read_def(name):
    """Units, components (name -> (master, x, y)) and routing text by net."""
    units = None
    components = {}
    routes = {}
    section = None
    current = None
    with open(name) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comp = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", comp, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in nets.split(" ;")[:-1]:
        block = block.strip()
        if not block.startswith("- "):
            continue
        net = block[2:].split()[0]
        at = block.find("+ ROUTED")
        routes[net] = block[at:] if at >= 0 else ""
    return units, components, routes


def elements(route):
    """The route's paths as a set of normalised strings."""
    found = set()
    for path in re.split(r"\+ ROUTED|NEW", route):
        path = " ".join(path.split())
        if path:
            found.add(path)
    return found


def segments(route):
    """Wire segments as (x0, y0, x1, y1) in DEF units, from the route's points."""
    found = []
    for path in re.split(r"\+ ROUTED|NEW", route):
        points = []
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x, y = match.group(1), match.group(2)
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for first, second in zip(points, points[1:] or points):
            found.append((min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
    return found


def changes(args):
    if not args.start or not args.final:
        sys.exit("drc_windows: --start and --final are needed")
    units, start_cells, start_routes = read_def(args.start)
    final_units, final_cells, final_routes = read_def(args.final)
    if units != final_units:
        sys.exit("drc_windows: the two DEFs have different units")
    boxes = []
    cells = 0
    for name, (master, x, y) in final_cells.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if start_cells.get(name) != (master, x, y):
            cells += 1
            boxes.append((x, y, x, y))
            if name in start_cells:
                boxes.append((start_cells[name][1], start_cells[name][2]) * 2)
    # A route is compared as the set of its elements (each path after
    # ROUTED or NEW), since the writer orders them freely. TAPER (default
    # width on a net with a wider rule) stays part of an element. Only the
    # elements that differ count as changes.
    nets = 0
    for name in set(start_routes) | set(final_routes):
        old = elements(start_routes.get(name, ""))
        new = elements(final_routes.get(name, ""))
        if old == new:
            continue
        nets += 1
        for element in (old - new) | (new - old):
            boxes.extend(segments("+ ROUTED " + element))
    found = set()
    columns = args.grid[0]
    for x0, y0, x1, y1 in boxes:
        first = cell_of(x0 / units, y0 / units, args)
        last = cell_of(x1 / units, y1 / units, args)
        for row in range(first // columns, last // columns + 1):
            for column in range(first % columns, last % columns + 1):
                found.add(row * columns + column)
    print(f"changed cells (master or place, fill and taps aside): {cells}; nets with other wires: {nets}")
    print("windows: " + " ".join(str(window) for window in sorted(found)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("what", choices=["drawn", "changes"])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("C", "R"))
    parser.add_argument("--cut-only", action="store_true",
                        help="a folder may lack its report: a run stopped once its windows were cut")
    parser.add_argument("--need", help="windows, with spaces between them, whose drawing is to be reported")
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("folders", nargs="*")
    args = parser.parse_intermixed_args()
    if args.what == "drawn":
        if not args.folders:
            sys.exit("drc_windows: no folder given")
        drawn(args)
    else:
        changes(args)


if __name__ == "__main__":
    main()
