#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "2", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = [ROOT / "flow" / "config.mk", *sorted((ROOT / "flow").glob("*.tcl"))]
PENDING = ROOT / "signoff" / "pending"

START_UTILIZATION = 0.56
UTILIZATION_RANGE = (55.0, 75.0)
ASPECT_TOLERANCE = 0.005
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
POWER_PIN_LAYER = "M9"
# the scan flip-flop in any threshold flavour, since the recovery stage swaps registers to RVT
SCAN_MASTER = re.compile(r"^SDFHx1_ASAP7_75t_(L|SL|R)$")
CHAINS = 16
FABRIC_CHAIN = 15
RESET_SYNCHRONIZERS = ("u_core_reset.", "u_fab_reset.")
FIRST_STAGE = r"\.u_\w+_sync\.stage1_q\b"

# instance, orientation, the side its pins face, and where it sits in the core
MACROS = [
    ("u_stub_barrel", "MY", "east", "west north"),
    ("u_stub_endcap", "MY", "east", "west south"),
    ("u_template0", "R0", "west", "north"),
    ("u_template1", "R0", "west", "south"),
    ("u_weight0", "R0", "west", "east north"),
    ("u_weight1", "R0", "west", "east south"),
]

PIN_SIDES = [("stub_*", "west"), ("candidate*", "east"), ("*", "north")]


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []
        self.passed = 0
        self.skipped = 0
        self.listed = set()

    def item(self, name, ok, text):
        key = f"check_floorplan/{name}"
        if ok:
            self.passed += 1
            print(f"PASS  {name}: {text}")
        elif key in self.pending:
            self.listed.add(key)
            print(f"OPEN  {name}: {text} (pending: {self.pending[key]})")
        else:
            self.failed.append(name)
            print(f"FAIL  {name}: {text}")

    def skip(self, name, text):
        self.skipped += 1
        print(f"SKIP  {name}: {text}")

    def finish(self):
        for key in sorted(set(self.pending) - self.listed):
            self.failed.append(key)
            print(f"FAIL  {key}: listed in signoff/pending, but nothing fails under it")
        print(f"check_floorplan: {self.passed} passed, {len(self.failed)} failed, {self.skipped} not judged")
        return 1 if self.failed else 0


def read_pending():
    rows = {}
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("check_floorplan/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_settings():
    """The flow's make variables, the floorplan stage's Tcl variables and every set_routing_layers -signal range."""
    values, routing = {}, []
    for path in SETTINGS:
        text = path.read_text() if path.exists() else ""
        if path.suffix == ".mk":
            values |= dict(re.findall(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S.*?)\s*$", text, re.M))
        if path.name == "floorplan.tcl":
            values |= dict(re.findall(r"^\s*set\s+(\w+)\s+([-\w.]+)\s*$", text, re.M))
        routing += re.findall(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", text)
    return values, routing


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def side_of(box, outline):
    """The edge of the outline that the box touches."""
    touching = []
    if box.xMin() <= outline.xMin():
        touching.append("west")
    if box.xMax() >= outline.xMax():
        touching.append("east")
    if box.yMax() >= outline.yMax():
        touching.append("north")
    if box.yMin() <= outline.yMin():
        touching.append("south")
    return touching[0] if len(touching) == 1 else "+".join(touching) or "inside"


def wanted_side(name):
    for pattern, side in PIN_SIDES:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return side
    return None


def check_outline(report, block, settings):
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    ratio = width / height
    report.item("outline", width > height and abs(ratio - 2.0) <= 2.0 * ASPECT_TOLERANCE,
                f"die {width:.3f} x {height:.3f} um, {ratio:.4f}:1 (2:1 landscape)")

    start = settings.get("utilization")
    report.item("start_utilization", start is not None and abs(float(start) - START_UTILIZATION) < 1e-6,
                f"the floorplan sizes the core at {start} (the specification's {START_UTILIZATION})")

    used = sum(area(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
    percent = 100.0 * used / area(core)
    low, high = UTILIZATION_RANGE
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% of the core in cells, taps and macros (from {low:g}% to {high:g}%)")


def macro_instance(block, name):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and f"{name}." in inst.getName() + "."]
    return found[0] if len(found) == 1 else None


def pin_facing(inst):
    """The side of the macro that its signal pins lie on."""
    box, sides = inst.getBBox(), set()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        distances = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                     "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
        sides.add(min(distances, key=distances.get))
    return "+".join(sorted(sides)) or "none"


def check_macros(report, block, settings):
    core = block.getCoreArea()
    middle_x, middle_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
    placed = {}
    for name, orientation, facing, where in MACROS:
        inst = macro_instance(block, name)
        if inst is None:
            report.item(f"macro/{name}", False, "no single macro instance of this name")
            continue
        placed[name] = inst
        box = inst.getBBox()
        at = []
        if "west" in where and box.xMin() != core.xMin():
            at.append("not on the west edge of the core")
        if "east" in where and box.xMin() < middle_x:
            at.append("not in the east half")
        if "north" in where and box.yMax() <= middle_y:
            at.append("not in the north half")
        if "south" in where and box.yMin() >= middle_y:
            at.append("not in the south half")
        seen = inst.getOrient()
        pins = pin_facing(inst)
        ok = seen == orientation and pins == facing and not at
        report.item(f"macro/{name}", ok, f"{inst.getName()} {seen} (wanted {orientation}), pins facing {pins} "
                    f"(wanted {facing}), at {microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f}"
                    + (f": {', '.join(at)}" if at else ""))
    if placed:
        templates = [placed[name].getBBox().xMin() for name in ("u_template0", "u_template1") if name in placed]
        weights = [placed[name].getBBox().xMin() for name in ("u_weight0", "u_weight1") if name in placed]
        stubs = [placed[name].getBBox().xMax() for name in ("u_stub_barrel", "u_stub_endcap") if name in placed]
        report.item("macro/order", bool(templates and weights and stubs) and max(stubs) < min(templates) and max(templates) < min(weights),
                    "stub buffers, then templates, then weight macros from west to east")
    planned = {inst.getName() for inst in placed.values()}
    others = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in planned]
    report.item("macro/count", not others, f"{len(placed)} macros in the plan" + (f", unplanned: {', '.join(others)}" if others else ""))

    # The crossing bounds between the clocks would time a memory on the wrong
    # clock as a crossing, so each clock pin is traced back to its port.
    wrong, traced = [], 0
    if not DRIVERS:
        find_drivers(block)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        clock = pin(inst, "clk")
        source = through_buffers(clock.getNet())[0] if clock is not None and clock.getNet() is not None else None
        if isinstance(source, odb.dbBTerm) and source.getName() == "core_clk":
            traced += 1
        else:
            name = source.getName() if isinstance(source, odb.dbBTerm) else "no clock port"
            wrong.append(f"{inst.getName()} on {name}")
    report.item("macro/clock", traced > 0 and not wrong, f"{traced} SRAM clock pins traced to core_clk"
                + (f"; not: {', '.join(wrong)}" if wrong else ""))

    halo = settings.get("macro_halo")
    if halo is None or float(halo) <= 0:
        report.item("keepout", False, f"the flow sets no macro halo (macro_halo is {halo})")
        return
    # rows are what the legalizer fills, so a keep-out is a band without rows
    margin = int(round(float(halo) * block.getDbUnitsPerMicron()))
    rows = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            x0, y0, x1, y1 = box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin
            rows += [f"{row.getName()} by {inst.getName()}" for row in block.getRows() if overlaps(row.getBBox(), x0, y0, x1, y1)]
    report.item("keepout", not rows, f"{float(halo):g} um around every macro, {len(rows)} rows inside it"
                + (f": {', '.join(rows[:4])}" if rows else ""))


def check_pins(report, block):
    die = block.getDieArea()
    wrong, unplaced, layers = [], [], set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or any(bpin.getPlacementStatus() == "NONE" for bpin in bterm.getBPins()):
            unplaced.append(bterm.getName())
            continue
        layers |= {box.getTechLayer().getName() for box in boxes}
        sides = {side_of(box, die) for box in boxes}
        wanted = wanted_side(bterm.getName())
        if sides != {wanted}:
            wrong.append(f"{bterm.getName()} on {'+'.join(sorted(sides))} (wanted {wanted})")
    report.item("pin_sides", not wrong and not unplaced, "stub_* west, candidate* east, all others north"
                + (f"; {len(wrong)} wrong: {', '.join(wrong[:4])}" if wrong else "")
                + (f"; {len(unplaced)} unplaced: {', '.join(unplaced[:4])}" if unplaced else ""))
    report.item("pin_layers", layers <= set(SIGNAL_LAYERS), f"signal pins on {', '.join(sorted(layers)) or 'nothing'}")

    for side in ("west", "east"):
        path = ROOT / "flow" / f"pin_order_{side}.txt"
        if not path.exists():
            report.item(f"pin_order/{side}", False, f"{path.relative_to(ROOT)} is missing")
            continue
        written = [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
        found = []
        for bterm in block.getBTerms():
            box = bterm.getBBox()
            if bterm.getSigType() not in ("POWER", "GROUND") and side_of(box, die) == side:
                found.append((-(box.yMin() + box.yMax()), bterm.getName()))
        placed = [name for _, name in sorted(found)]
        first = next((index for index, pair in enumerate(zip(written, placed)) if pair[0] != pair[1]), min(len(written), len(placed)))
        report.item(f"pin_order/{side}", written == placed,
                    f"{len(placed)} pins north to south, as {path.relative_to(ROOT)} gives them" if written == placed else
                    f"{path.relative_to(ROOT)} and the database part at pin {first}: "
                    f"{(written + ['nothing'])[first]} in the file, {(placed + ['nothing'])[first]} in the database")


def check_layers(report, block, settings, routing):
    tops = [value.split("-")[-1] for value in routing] + [settings[key] for key in ["MAX_ROUTING_LAYER"] if key in settings]
    bottoms = [value.split("-")[0] for value in routing] + [settings[key] for key in ["MIN_ROUTING_LAYER"] if key in settings]
    ok = bool(tops) and set(tops) == {SIGNAL_LAYERS[-1]} and set(bottoms) <= set(SIGNAL_LAYERS)
    report.item("routing_layers", ok, f"signal routing up to {', '.join(sorted(set(tops))) or 'no setting'}"
                f", from {', '.join(sorted(set(bottoms))) or 'no setting'} (wanted M1 to M7 at most)")

    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            high |= {layer for layer in POWER_LAYERS if layer in wire_layers(wire)}
        for swire in net.getSWires():
            high |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()} & set(POWER_LAYERS)
    report.item("signal_wires", not high, "no signal wire on " + ", ".join(POWER_LAYERS) + (f" (found {', '.join(sorted(high))})" if high else ""))

    for kind in ("POWER", "GROUND"):
        nets = [net for net in block.getNets() if net.getSigType() == kind and net.isSpecial()]
        if not nets:
            report.item(f"power/{kind.lower()}", False, f"no special {kind.lower()} net")
            continue
        for net in nets:
            straps = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                      if not box.isVia() and box.getWireShapeType() != "DRCFILL"}
            pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            ok = set(POWER_LAYERS) <= straps and pins == {POWER_PIN_LAYER}
            report.item(f"power/{net.getName()}", ok, f"straps on {', '.join(sorted(straps)) or 'nothing'}, "
                        f"block pins on {', '.join(sorted(pins)) or 'nothing'} (wanted {' and '.join(POWER_LAYERS)}, pins on {POWER_PIN_LAYER})")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


DRIVERS = {}


def find_drivers(block):
    """The instance terminal or port that drives each net, by net id."""
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
            DRIVERS[bterm.getNet().getId()] = bterm
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                DRIVERS[iterm.getNet().getId()] = iterm


def driver(net):
    return None if net is None else DRIVERS.get(net.getId())


def through_buffers(net, limit=64):
    """The source of a net behind buffers, inverters and clock gates, with the count of inversions."""
    inversions = 0
    for _ in range(limit):
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return source, inversions
        master = source.getInst().getMaster().getName()
        if re.match(r"(BUF|HB\dx|INV|CKINV)", master):
            inversions += master.startswith(("INV", "CKINV"))
            inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        elif master.startswith("ICG"):
            inputs = [iterm for iterm in source.getInst().getITerms() if iterm.getMTerm().getName() == "CLK"]
        else:
            return source, inversions
        if len(inputs) != 1:
            return source, inversions
        net = inputs[0].getNet()
    return None, inversions


def pin(inst, name):
    return next((iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == name), None)


def clock_of(inst):
    source, _ = through_buffers(pin(inst, "CLK").getNet())
    return source.getName() if isinstance(source, odb.dbBTerm) else "unknown"


def check_scan(report, block, before_stitch=False):
    find_drivers(block)
    flops, plain, kept = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        if SCAN_MASTER.match(master.getName()):
            flops.append(inst)
        elif inst.getName().startswith(RESET_SYNCHRONIZERS) or re.search(FIRST_STAGE, inst.getName()):
            kept.append(inst)
        else:
            plain.append(f"{inst.getName()} ({master.getName()})")
    report.item("scan/swap", bool(flops) and not plain, f"{len(flops)} scan flip-flops, {len(kept)} synchronizer "
                f"flip-flops left plain" + (f", {len(plain)} others not swapped: {', '.join(plain[:4])}" if plain else ""))

    loose = []
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for inst in flops + gates:
        source, inversions = through_buffers(pin(inst, "SE").getNet())
        if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en" or inversions % 2:
            loose.append(inst.getName())
    report.item("scan/enable", not loose, f"SE of {len(flops)} flip-flops and {len(gates)} clock gates on scan_en"
                + (f"; {len(loose)} not: {', '.join(loose[:4])}" if loose else ""))

    tied, floating = [], []
    for inst in flops:
        source = driver(pin(inst, "SI").getNet())
        if source is None:
            floating.append(inst.getName())
        elif isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("TIE"):
            tied.append(inst.getName())
    stitched = not floating and len(tied) < len(flops)
    if before_stitch:
        if stitched:
            report.item("scan/stitched", False, "the database is said to come before the stitch stage, "
                        f"but {len(flops) - len(tied) - len(floating)} scan inputs are stitched")
        else:
            report.skip("scan/stitched", f"{len(tied)} scan inputs tied low in a database from before the stitch "
                        "stage; the chains are judged on the routed database by make signoff")
        return
    report.item("scan/stitched", stitched, f"{len(flops) - len(tied) - len(floating)} scan inputs stitched, {len(tied)} tied"
                + (f", {len(floating)} with no driver: {', '.join(floating[:4])}" if floating else "")
                + ("" if stitched else ", so the chains were not traced"))
    if not stitched:
        return

    # each chain is traced back from its scan output, so order[0] is its last flip-flop
    scan_names = {inst.getName() for inst in flops}
    faults, members = [], {}
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_out[{chain}]")
        source, _ = through_buffers(port.getNet() if port else None)
        order, seen = [], set()
        while isinstance(source, odb.dbITerm) and source.getInst().getName() in scan_names - seen:
            order.append(source.getInst())
            seen.add(source.getInst().getName())
            source, _ = through_buffers(pin(source.getInst(), "SI").getNet())
        if not isinstance(source, odb.dbBTerm) or source.getName() != f"scan_in[{chain}]":
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        wanted = "fab_clk" if chain == FABRIC_CHAIN else "core_clk"
        strays = [inst.getName() for inst in order if clock_of(inst) != wanted]
        if strays:
            faults.append(f"chain {chain} holds flip-flops off {wanted}: {', '.join(strays[:3])}")
        for inst in order:
            members[inst.getName()] = members.get(inst.getName(), 0) + 1
    outside = [inst.getName() for inst in flops if members.get(inst.getName(), 0) != 1]
    if outside:
        faults.append(f"{len(outside)} scan flip-flops are in no chain or in two: {', '.join(outside[:3])}")
    report.item("scan/chains", not faults, f"{CHAINS} chains over {len(members)} flip-flops" + (f"; {'; '.join(faults[:4])}" if faults else ""))


def main():
    arguments = sys.argv[1:]
    before_stitch = "--before-stitch" in arguments
    arguments = [one for one in arguments if one != "--before-stitch"]
    if len(arguments) != 1:
        sys.exit("usage: check_floorplan.py [--before-stitch] PLACED.odb")
    path = Path(arguments[0])
    if not path.exists():
        print(f"FAIL  database: {path} is missing")
        return 1
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        print(f"FAIL  database: {path} holds no block")
        return 1
    settings, routing = read_settings()
    report = Report(read_pending())
    print(f"check_floorplan: {path}, settings from {', '.join(str(one.relative_to(ROOT)) for one in SETTINGS if one.exists())}")
    check_outline(report, block, settings)
    check_macros(report, block, settings)
    check_pins(report, block)
    check_layers(report, block, settings, routing)
    check_scan(report, block, before_stitch)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
