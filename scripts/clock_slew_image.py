#!/usr/bin/env python3
"""Draw the clock-pin slew at TT over the die: each register clock pin as a
dot coloured by its slew against the tree's target and the limit, each clock
gate as a black ring, from the table of scripts/clock_pins.py."""
import os
import sys
from pathlib import Path

try:
    import klayout.db as db
    from layout_image import save_picture
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if not python or Path(python).resolve() == Path(sys.executable).resolve():
        sys.exit("clock_slew_image: no klayout module here, and PYTHON_EXE names no other Python")
    os.execv(python, [python, os.path.abspath(__file__), *sys.argv[1:]])

DIE_NM = (229500, 114750)
# upper bound of each band in ps at TT, its layer and colour
BANDS = [(40.0, 1, 0xd0d0d0), (50.0, 2, 0x60a0e0), (57.0, 3, 0xe0a020), (60.0, 4, 0xe03020), (1e9, 5, 0x800080)]
GATE = (6, 0x000000)
DIE = (7, 0x000000)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_slew_image.py CLOCK_PINS.tsv PNG")
    lines = Path(sys.argv[1]).read_text().splitlines()
    header = next((index for index, line in enumerate(lines) if line.startswith("pin\t")), None)
    if header is None or lines[header].split("\t") != ["pin", "kind", "clock", "SS", "TT", "FF", "x_um", "y_um"]:
        sys.exit(f"clock_slew_image: {sys.argv[1]} has no table header of scripts/clock_pins.py")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gnf_engine")
    layers = {number: layout.layer(number, 0) for _, number, _ in BANDS}
    layers[GATE[0]] = layout.layer(GATE[0], 0)
    layers[DIE[0]] = layout.layer(DIE[0], 0)
    drawn = 0
    for line in lines[header + 1:]:
        pin, kind, _, _, slew, _, x, y = line.split("\t")
        x, y = round(float(x) * 1000), round(float(y) * 1000)
        if kind == "register":
            number = next(number for bound, number, _ in BANDS if float(slew) <= bound)
            size = 500 if float(slew) <= 50.0 else 900
            top.shapes(layers[number]).insert(db.Box(x - size, y - size, x + size, y + size))
            drawn += 1
        elif kind == "clock_gate":
            ring = db.Region(db.Box(x - 1600, y - 1600, x + 1600, y + 1600)) - db.Region(db.Box(x - 1100, y - 1100, x + 1100, y + 1100))
            top.shapes(layers[GATE[0]]).insert(ring)
    if not drawn:
        sys.exit("clock_slew_image: no register clock pins in the table")
    edge = 300
    width, height = DIE_NM
    for box in (db.Box(0, 0, width, edge), db.Box(0, height - edge, width, height),
                db.Box(0, 0, edge, height), db.Box(width - edge, 0, width, height)):
        top.shapes(layers[DIE[0]]).insert(box)

    save_picture(layout, [(number, colour) for _, number, colour in BANDS] + [GATE, DIE], sys.argv[2], 1000,
                 width, height)
    print(f"clock_slew_image: {drawn} register clock pins drawn in {sys.argv[2]}")


if __name__ == "__main__":
    main()
