#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# demand over capacity: blue, green, yellow, red at 0, 0.5, 0.8 and 1.0
STOPS = [(0.0, (20, 30, 90)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def fail(message):
    print(f"congestion_image: {message}", file=sys.stderr)
    sys.exit(1)


def colour(ratio):
    if ratio >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_table(path):
    header = None
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# cells of"):
                words = line.split()
                try:
                    header = (float(words[3]), float(words[5]), float(words[9]), float(words[11]))
                except (IndexError, ValueError):
                    fail(f"{path} line {number}: cannot read the grid: {line.strip()!r}")
                continue
            if line.startswith("layer\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number} has {len(fields)} fields: {line.strip()!r}")
            layer, column, row, nets, tracks = fields
            try:
                cells[(layer, int(column), int(row))] = (int(nets), float(tracks))
            except ValueError:
                fail(f"{path} line {number} is not numeric: {line.strip()!r}")
    if header is None:
        fail(f"{path} has no grid line")
    if not cells:
        fail(f"{path} holds no cells")
    return header, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="region in um; the whole grid when left out")
    parser.add_argument("--scale", type=int, default=3, help="pixels per cell")
    args = parser.parse_args()

    (step_x, step_y, origin_x, origin_y), cells = read_table(args.table)
    columns = max(column for _, column, _ in cells) + 1
    rows = max(row for _, _, row in cells) + 1
    if args.window:
        x1, y1, x2, y2 = args.window
        first_column = max(0, int((x1 - origin_x) / step_x))
        last_column = min(columns - 1, int((x2 - origin_x) / step_x))
        first_row = max(0, int((y1 - origin_y) / step_y))
        last_row = min(rows - 1, int((y2 - origin_y) / step_y))
    else:
        first_column, last_column, first_row, last_row = 0, columns - 1, 0, rows - 1
    if last_column < first_column or last_row < first_row:
        fail("the window holds no cells")

    ratios = {}
    summary = {layer: [0, 0, 0, 0.0] for layer in LAYERS}
    for (layer, column, row), (nets, tracks) in cells.items():
        if layer not in summary or not first_column <= column <= last_column or not first_row <= row <= last_row:
            continue
        ratio = nets / tracks if tracks > 0 else float("inf")
        key = (column, row)
        ratios[key] = max(ratios.get(key, 0.0), ratio)
        entry = summary[layer]
        entry[0] += 1
        entry[1] += ratio > 0.9
        entry[2] += ratio > 1.0
        entry[3] = max(entry[3], ratio)

    scale = args.scale
    width = (last_column - first_column + 1) * scale
    height = (last_row - first_row + 1) * scale
    image = []
    for row in range(last_row, first_row - 1, -1):
        line = []
        for column in range(first_column, last_column + 1):
            line.extend(colour(ratios.get((column, row), 0.0)) * scale)
        image.extend([line] * scale)
    write_png(args.png, width, height, image)

    print(f"window x {origin_x + first_column * step_x:.2f} to {origin_x + (last_column + 1) * step_x:.2f} um, "
          f"y {origin_y + first_row * step_y:.2f} to {origin_y + (last_row + 1) * step_y:.2f} um, "
          f"cells of {step_x:.2f} x {step_y:.2f} um")
    print("layer  cells used  over 90%  over 100%  worst demand/capacity")
    for layer in LAYERS:
        used, high, over, worst = summary[layer]
        print(f"{layer:5s}  {used:10d}  {high:8d}  {over:9d}  {worst:21.2f}")


if __name__ == "__main__":
    main()
