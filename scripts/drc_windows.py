#!/usr/bin/env python3
"""Count the die windows that the sign-off's DRC deck judged over several runs.

Each sign-off run of the drc group clips a sample of the die's windows into
DRC/windowN.gds and runs the deck on each. This reads the outline of every
clip, places it on the window grid of the die, and reports which windows each
run judged, how many distinct windows all runs judged together, and each
run's violation count from its report.json.
"""
import argparse
import json
import math
import os
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if not python or Path(python).resolve() == Path(sys.executable).resolve():
        sys.exit("drc_windows: no klayout module here, and PYTHON_EXE names no other Python")
    os.execv(python, [python, os.path.abspath(__file__), *sys.argv[1:]])


# the kit's stream layers of V1 to V5
VIAS = {(25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}


def windows_of(run, columns, rows, die):
    folder = run / "drc"
    clips = sorted(folder.glob("window*.gds"))
    if not clips:
        raise SystemExit(f"drc_windows: {folder} has no window clips")
    found = set()
    for clip in clips:
        layout = kdb.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        # A clip keeps whole wires and the die outline, and its vias within the
        # window and a halo around it. The window is the grid cell that holds
        # most of the clip's vias.
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in VIAS:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                centre_x = (box.left + box.right) / 2
                centre_y = (box.bottom + box.top) / 2
                cell = (min(columns - 1, max(0, math.floor(centre_x / die[0] * columns))),
                        min(rows - 1, max(0, math.floor(centre_y / die[1] * rows))))
                counts[cell] = counts.get(cell, 0) + 1
                shapes.next()
        if not counts:
            raise SystemExit(f"drc_windows: {clip} has no vias to place it by")
        column, row = max(counts, key=lambda cell: counts[cell])
        found.add((column, row))
    if len(found) != len(clips):
        raise SystemExit(f"drc_windows: {len(clips)} clips of {run} fall on {len(found)} windows")
    return found


def find_drc(report):
    stack = [report]
    while stack:
        item = stack.pop()
        if isinstance(item, dict):
            if "drc" in item and isinstance(item["drc"], dict) and "items" in item["drc"]:
                return item["drc"]
            stack.extend(item.values())
        elif isinstance(item, list):
            stack.extend(item)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", type=Path, nargs="+", help="output folders of sign-off runs that ran the drc group")
    parser.add_argument("--grid", type=int, nargs=2, default=(23, 12), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--die", type=float, nargs=2, default=(229.5, 114.75), metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()
    columns, rows = arguments.grid
    union = set()
    for run in arguments.runs:
        found = windows_of(run, columns, rows, arguments.die)
        drc = find_drc(json.loads((run / "report.json").read_text()))
        if drc is None:
            raise SystemExit(f"drc_windows: {run}/report.json has no drc group")
        figures = drc.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        notes = [note for note in drc.get("notes", []) if "windows" in note]
        new = len(found - union)
        union |= found
        print(f"{run}: {drc.get('status')}, {violations} violations, {len(found)} windows ({new} new); "
              f"{'; '.join(notes)}")
    total = columns * rows
    print(f"judged together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
