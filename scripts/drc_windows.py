#!/usr/bin/env python3
# ============================================================================
# drc_windows.py           Which DRC windows a sign-off run drew, and which
#                          windows hold the changes of an ECO
# ============================================================================
"""A report, not a check.

The sign-off's DRC cuts the die into a grid of windows and runs the kit's
deck on a drawn subset, leaving the cut GDS of each in its drc folder. This
script names each cut window by the grid cell under the centre of its
shapes (the cell that most layers give), and lists the grid cells that hold an ECO's changes.

  drc_windows.py drawn --die W H --grid C R RUN_DIR...
      prints, for each sign-off output folder, its DRC result and the
      windows drawn (index = row * C + column from the southwest corner)
  drc_windows.py changes --die W H --grid C R --list FILE
      reads 'x0 y0 x1 y1' boxes in um (one per line, '#' comments) and
      prints every window that a box touches

A folder without its report, or with no cut window, stops the script with
an error.
"""

import argparse
import glob
import json
import os
import re
import sys


def cell_of(x, y, args):
    width, height = args.die
    columns, rows = args.grid
    column = min(columns - 1, max(0, int(x / (width / columns))))
    row = min(rows - 1, max(0, int(y / (height / rows))))
    return row * columns + column


def drawn(args):
    import klayout.db as db

    for folder in args.folders:
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            sys.exit(f"drc_windows: {report} not found")
        with open(report) as handle:
            data = json.load(handle)
        check = data.get("checks", {}).get("drc")
        if not check:
            sys.exit(f"drc_windows: no drc check in {report}")
        figures = data.get("figures", {})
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
            # rails and straps reach far out of it. Each layer votes with
            # the centre of its shapes' extent, and the most common cell wins.
            votes = {}
            for index in layout.layer_indexes():
                region = db.Region(top.begin_shapes_rec(index))
                if region.is_empty():
                    continue
                centre = region.bbox().to_dtype(layout.dbu).center()
                cell = cell_of(centre.x, centre.y, args)
                votes[cell] = votes.get(cell, 0) + 1
            if not votes:
                sys.exit(f"drc_windows: {name} holds no shape")
            windows.append(max(sorted(votes), key=lambda cell: votes[cell]))
        print(f"{os.path.basename(folder.rstrip('/')):>8}  {check.get('status', '?'):6}  "
              f"{figures.get('drc_violations', '?')!s:>6}  {figures.get('drc_stock_markers', '?')!s:>7}  "
              + " ".join(str(window) for window in sorted(set(windows))))


def changes(args):
    found = set()
    with open(args.list) as handle:
        for line in handle:
            line = line.split("#")[0].split()
            if not line:
                continue
            if len(line) != 4:
                sys.exit(f"drc_windows: unreadable box '{' '.join(line)}'")
            x0, y0, x1, y1 = (float(value) for value in line)
            first = cell_of(x0, y0, args)
            last = cell_of(x1, y1, args)
            columns = args.grid[0]
            for row in range(first // columns, last // columns + 1):
                for column in range(first % columns, last % columns + 1):
                    found.add(row * columns + column)
    print(" ".join(str(window) for window in sorted(found)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("what", choices=["drawn", "changes"])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("C", "R"))
    parser.add_argument("--list")
    parser.add_argument("folders", nargs="*")
    args = parser.parse_intermixed_args()
    if args.what == "drawn":
        if not args.folders:
            sys.exit("drc_windows: no folder given")
        drawn(args)
    else:
        if not args.list:
            sys.exit("drc_windows: --list is needed")
        changes(args)


if __name__ == "__main__":
    main()
