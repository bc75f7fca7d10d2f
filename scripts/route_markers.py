#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MARKER = re.compile(r"^violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^srcs:\s*(.*)$")
BOX = re.compile(r"^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
BUCKET_UM = 2.0


def fail(message):
    sys.exit(f"route_markers: {message}")


def read_markers(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = MARKER.match(text)
            if match:
                current = {"kind": match.group(1), "nets": [], "box": None}
                markers.append(current)
                continue
            if current is None:
                fail(f"{path}:{number}: text before the first marker: {text}")
            match = SOURCES.match(text)
            if match:
                current["nets"] = [source[4:].replace("\\", "") for source in match.group(1).split()
                                   if source.startswith("net:")]
                continue
            match = BOX.match(text)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                current["box"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                continue
            if text.startswith(("comment", "type:", "id:")):
                continue
            fail(f"{path}:{number}: unparsed line: {text}")
    for marker in markers:
        if marker["box"] is None:
            fail(f"{path}: a {marker['kind']} marker has no box")
    return markers


def ruled_net_names(path):
    names = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, rule = line.split("\t")
            names[name.replace("\\", "")] = rule
    return names


# segments of the ruled nets' wires, per layer, from a routed DEF
def ruled_segments(def_path, names):
    segments = defaultdict(list)
    units = None
    in_nets = False
    net = None
    layer = None
    last = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            elif in_nets:
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    net = net if net in names else None
                    layer = last = None
                    continue
                if net is None:
                    continue
                if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer, last = words[2], None
                    rest = line.split(words[2], 1)[1]
                elif words[0] == "NEW":
                    layer, last = words[1], None
                    rest = line.split(words[1], 1)[1]
                else:
                    rest = line
                if layer is None:
                    continue
                for x_text, y_text in POINT.findall(rest.split("RECT")[0]):
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    if last is not None:
                        segments[layer].append((net, last[0], last[1], x, y))
                    last = (x, y)
    if units is None:
        fail(f"{def_path} has no UNITS line")
    return {layer: [(net, x1 / units, y1 / units, x2 / units, y2 / units) for net, x1, y1, x2, y2 in items]
            for layer, items in segments.items()}


def bucket_index(segments):
    index = defaultdict(list)
    for layer, items in segments.items():
        for item in items:
            _, x1, y1, x2, y2 = item
            for bx in range(int(min(x1, x2) // BUCKET_UM), int(max(x1, x2) // BUCKET_UM) + 1):
                for by in range(int(min(y1, y2) // BUCKET_UM), int(max(y1, y2) // BUCKET_UM) + 1):
                    index[(layer, bx, by)].append(item)
    return index


def beside(marker, index, distance):
    x1, y1, x2, y2 = marker["box"]
    for bx in range(int((x1 - distance) // BUCKET_UM), int((x2 + distance) // BUCKET_UM) + 1):
        for by in range(int((y1 - distance) // BUCKET_UM), int((y2 + distance) // BUCKET_UM) + 1):
            for _, sx1, sy1, sx2, sy2 in index.get((marker["layer"], bx, by), ()):
                dx = max(min(sx1, sx2) - x2, x1 - max(sx1, sx2), 0.0)
                dy = max(min(sy1, sy2) - y2, y1 - max(sy1, sy2), 0.0)
                if dx <= distance and dy <= distance:
                    return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="router marker report")
    parser.add_argument("--ruled", required=True, help="ruled_nets.txt of flow/route_read.tcl")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for markers beside the ruled nets")
    parser.add_argument("--distance", type=float, default=0.1, help="um from a ruled wire's centre line")
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    names = ruled_net_names(arguments.ruled)
    index = bucket_index(ruled_segments(arguments.def_path, names)) if arguments.def_path else None

    table = Counter()
    layers = Counter()
    kinds = Counter()
    place = Counter()
    for marker in markers:
        table[(marker["kind"], marker["layer"])] += 1
        layers[marker["layer"]] += 1
        kinds[marker["kind"]] += 1
        if any(net in names for net in marker["nets"]):
            place["on a ruled net"] += 1
        elif index is not None and beside(marker, index, arguments.distance):
            place["beside a ruled net"] += 1
        else:
            place["elsewhere"] += 1

    order = sorted(layers, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))
    print(f"markers {len(markers)}, ruled nets {len(names)}")
    print(f"{'kind':<22}" + "".join(f"{layer:>7}" for layer in order) + f"{'all':>8}")
    for kind in sorted(kinds, key=lambda name: -kinds[name]):
        print(f"{kind:<22}" + "".join(f"{table[(kind, layer)]:>7}" for layer in order) + f"{kinds[kind]:>8}")
    print(f"{'all':<22}" + "".join(f"{layers[layer]:>7}" for layer in order) + f"{len(markers):>8}")
    for key in ("on a ruled net", "beside a ruled net", "elsewhere"):
        if key == "beside a ruled net" and index is None:
            continue
        share = 100.0 * place[key] / len(markers) if markers else 0.0
        print(f"{key:<20} {place[key]:>7} ({share:.1f}%)")


if __name__ == "__main__":
    main()
