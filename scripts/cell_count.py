#!/usr/bin/env python3
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|SDFH|SDFL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$\[\].]+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
LANE = re.compile(r"^u_mac_array\.g_lane\[(\d+)\]\.u_lane\.")


def parse(path):
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = match.group(2).lstrip("\\")
                cells[current] = {"master": match.group(1), "pins": {}}
                continue
            if current is not None:
                for pin, net in CONNECTION.findall(line):
                    cells[current]["pins"][pin] = net.strip()
                if ");" in line:
                    current = None
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py NETLIST")
    cells = parse(sys.argv[1])
    if not cells:
        sys.exit(f"cell_count: no cells found in {sys.argv[1]}")

    macros = {name: cell for name, cell in cells.items() if cell["master"].startswith("fakeram")}
    standard = {name: cell for name, cell in cells.items() if name not in macros}
    sequential = [name for name, cell in standard.items() if SEQUENTIAL.match(cell["master"])]
    flavours = Counter(cell["master"].rsplit("_", 1)[-1] for cell in standard.values())

    driver = {}
    for name, cell in standard.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # A lane's cells are the combinational cone behind its registers, back to
    # other registers and ports. Cells in the cones of several lanes are left
    # out, so the estimate counts what one more lane would add.
    sequential_set = set(sequential)
    lane_cells = {}
    for name in sequential:
        match = LANE.match(name)
        if not match:
            continue
        lane = int(match.group(1))
        seen = lane_cells.setdefault(lane, set())
        seen.add(name)
        stack = [net for pin, net in standard[name]["pins"].items() if pin not in OUTPUT_PINS and pin != "CLK"]
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in seen or source in sequential_set:
                continue
            seen.add(source)
            stack.extend(net for pin, net in standard[source]["pins"].items() if pin not in OUTPUT_PINS)

    print(f"cells (standard)      {len(standard)}")
    gates = sum(1 for name in sequential if standard[name]["master"].startswith("ICG"))
    print(f"sequential cells      {len(sequential)} ({len(sequential) - gates} flip-flops, {gates} clock gates)")
    print(f"combinational cells   {len(standard) - len(sequential)}")
    print(f"macros                {len(macros)}")
    for flavour, count in sorted(flavours.items()):
        print(f"flavour {flavour:<13} {count} ({100.0 * count / len(standard):.1f} %)")
    if lane_cells:
        owners = Counter(name for found in lane_cells.values() for name in found)
        sizes = sorted(sum(1 for name in found if owners[name] == 1) for found in lane_cells.values())
        shared = sum(1 for count in owners.values() if count > 1)
        print(f"lanes found           {len(lane_cells)}")
        print(f"cells per lane        {sizes[len(sizes) // 2]} (median, {sizes[0]} to {sizes[-1]})")
        print(f"all lanes             {sum(sizes)} ({100.0 * sum(sizes) / len(standard):.1f} % of cells)")
        print(f"shared by lane cones  {shared}")
    else:
        print("lanes found           0")
    masters = Counter(cell["master"] for cell in standard.values())
    print("largest masters:")
    for master, count in masters.most_common(12):
        print(f"  {master:<28} {count}")


if __name__ == "__main__":
    main()
