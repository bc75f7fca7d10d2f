#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if not python or Path(python).resolve() == Path(sys.executable).resolve():
        sys.exit("readback_views: no klayout module here, and PYTHON_EXE names no other Python")
    os.execv(python, [python, os.path.abspath(__file__), *sys.argv[1:]])

PROJECT = Path(__file__).resolve().parent.parent
DIE_UM = (229.5, 114.75)
CLOCKS = {"core_clk": 998.0, "fab_clk": 4000.0}
# External loads on the outputs, in fF, each between two load points of the
# models' tables (flow/view_arrivals.tcl) and off the halfway loads that the
# tables' guards are taken at, so that the interpolation is read, and within
# their range, up to the outputs' maximum capacitance of 40 fF.
LOADS_FF = (4.0, 23.5, 38.5)
CORNERS = ("SS", "TT", "FF")

# layer numbers of the kit's stream: drawing 0, label 2, pin 251
METALS = {f"M{index}": number for index, number in
          enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}

# Box and figure tolerances. The LEF's grid is 1 nm. The models must bound
# the routed block: for each port, transition and load, the setup and hold
# that the late and early models ask at an input, and the late clock to
# output, are at least the routed block's, and the early clock to output is
# at most the routed block's. A model may be kinder only by the rounding of
# its figures (BOUND_TOLERANCE_PS), and no more pessimistic than
# PESSIMISM_LIMIT_PS, which the guard of scripts/bound_views.py and the
# interpolation between load points stay well inside. The clock insertion
# arcs give the registers' spread of arrival, and equal the routed block's
# to within CLOCK_TOLERANCE_PS.
BOX_TOLERANCE_NM = 1
BOUND_TOLERANCE_PS = 0.1
PESSIMISM_LIMIT_PS = 3.0
CLOCK_TOLERANCE_PS = 1.0
CAP_TOLERANCE_FF = 0.05


class ReadbackError(Exception):
    pass


def fail(message):
    raise ReadbackError(message)


def expected_clock(port):
    if port.startswith("stub_") or port.startswith("candidate") or port == "core_rst_n":
        return "core_clk"
    if port.startswith("ahb_") or port == "fab_rst_n":
        return "fab_clk"
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if match:
        return "fab_clk" if int(match.group(1)) == 15 else "core_clk"
    return None


def expected_edge(port):
    if port.startswith("stub_"):
        return "W"
    if port.startswith("candidate"):
        return "E"
    return "N"


# LEF

def read_lef(path):
    if not path.is_file():
        fail(f"{path} is missing")
    tokens = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.split("#", 1)[0]
        for statement in line.split(";"):
            words = statement.split()
            if words:
                tokens.append((number, words))
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    section = None
    layer = None
    inside = False
    for number, words in tokens:
        key = words[0]
        if key == "MACRO":
            if inside:
                fail(f"{path}:{number}: a second MACRO")
            inside = True
            macro["name"] = words[1]
        elif not inside:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            section = "pin"
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT":
            section = "port"
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == "port":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                fail(f"{path}:{number}: RECT outside a PORT or OBS")
        elif key == "END":
            if section == "port":
                section = "pin"
            elif section == "pin" and pin is not None and words[1:] == [pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
                section = None
            elif section == "obs":
                section = None
            elif words[1:] == [macro["name"]]:
                inside = False
            else:
                fail(f"{path}:{number}: unexpected END {' '.join(words[1:])}")
        elif key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        else:
            fail(f"{path}:{number}: statement {key} not read")
    if macro["size"] is None or not macro["pins"]:
        fail(f"{path}: no MACRO with SIZE and pins")
    return macro


# GDS

def read_gds(path):
    if not path.is_file():
        fail(f"{path} is missing")
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell("gnf_engine")
    if top is None:
        fail(f"{path}: no gnf_engine cell")
    scale = layout.dbu * 1000

    def boxes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return []
        found = []
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                box = shape.bbox()
                found.append(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
        return found

    def labels(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return []
        return [(shape.text_string, round(shape.text_pos.x * scale), round(shape.text_pos.y * scale))
                for shape in top.shapes(index).each() if shape.is_text()]

    outline = boxes(235, 0)
    if len(outline) != 1:
        fail(f"{path}: {len(outline)} die area shapes on 235/0, expected one")
    gds = {"die": outline[0], "pins": {}, "labels": {}}
    for name, number in METALS.items():
        gds["pins"][name] = boxes(number, 251)
        gds["labels"][name] = labels(number, 2)
    return gds


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def box_difference(first, second):
    return max(abs(a - b) for a, b in zip(first, second))


def pin_edge(box, die):
    edges = []
    if box[0] == 0:
        edges.append("W")
    if box[2] == die[2]:
        edges.append("E")
    if box[3] == die[3]:
        edges.append("N")
    if box[1] == 0:
        edges.append("S")
    return edges


def compare_lef_gds(lef, gds, table_path):
    problems = []
    die = gds["die"]
    size = tuple(round(value * 1000) for value in lef["size"])
    spec = tuple(round(value * 1000) for value in DIE_UM)
    if die != (0, 0, *size) or size != spec:
        problems.append(f"die: LEF SIZE {lef['size']}, GDS outline {die} nm, specification {DIE_UM} um")

    # signal pins against their labels
    label_index = {}
    for layer, entries in gds["labels"].items():
        for text, x, y in entries:
            label_index.setdefault(text, []).append((layer, x, y))
    rows = []
    signal_names = set()
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_names.add(name)
        if len(pin["shapes"]) != 1:
            problems.append(f"{name}: {len(pin['shapes'])} LEF shapes, expected one")
            continue
        layer, box = pin["shapes"][0]
        found = label_index.get(name, [])
        gds_box = None
        gds_layer = "-"
        if len(found) != 1:
            problems.append(f"{name}: {len(found)} GDS labels, expected one")
        else:
            gds_layer, x, y = found[0]
            shapes = [candidate for candidate in gds["pins"][gds_layer] if inside(candidate, x, y)]
            if len(shapes) != 1:
                problems.append(f"{name}: label on {gds_layer} lies in {len(shapes)} pin shapes")
            else:
                gds_box = shapes[0]
        edges = pin_edge(box, die)
        edge = edges[0] if len(edges) == 1 else "?"
        want_layer = "M4" if expected_edge(name) in ("W", "E") else "M5"
        difference = box_difference(box, gds_box) if gds_box else None
        good = (gds_box is not None and gds_layer == layer and difference <= BOX_TOLERANCE_NM
                and edge == expected_edge(name) and layer == want_layer)
        if gds_box is not None and not good:
            problems.append(f"{name}: LEF {layer} {box} on edge {edge}, GDS {gds_layer} {gds_box}, "
                            f"expected edge {expected_edge(name)} on {want_layer}")
        rows.append((name, edge, layer, box, gds_layer, gds_box, difference, good))
    for text in sorted(set(label_index) - signal_names - {"VDD", "VSS"}):
        problems.append(f"{text}: GDS label with no LEF pin")

    # supply pins on M9
    supply_boxes = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            problems.append(f"{net}: no LEF pin with USE {use}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"M9"}:
            problems.append(f"{net}: LEF shapes on {sorted(layers)}, expected M9 only")
        supply_boxes += [box for _, box in pin["shapes"]]
        for layer, x, y in label_index.get(net, []):
            if layer != "M9" or not any(inside(box, x, y) for _, box in pin["shapes"]):
                problems.append(f"{net}: GDS label on {layer} at {x} {y} nm outside the LEF shapes")
        if not label_index.get(net):
            problems.append(f"{net}: no GDS label")
    if sorted(supply_boxes) != sorted(gds["pins"]["M9"]):
        problems.append(f"supply: {len(supply_boxes)} LEF shapes on M9 against {len(gds['pins']['M9'])} GDS pin shapes, "
                        "or their boxes differ")
    for layer in ("M1", "M2", "M3", "M5", "M6", "M7", "M8"):
        if gds["pins"][layer] and layer != "M5":
            problems.append(f"{layer}: {len(gds['pins'][layer])} GDS pin shapes where none are expected")

    # obstructions
    full = (0, 0, *size)
    for number in range(1, 9):
        if full not in lef["obstructions"].get(f"M{number}", []):
            problems.append(f"M{number}: no obstruction over the whole block")
    if "M9" in lef["obstructions"]:
        problems.append("M9: obstructed, which covers the supply pins")

    with open(table_path, "w") as table:
        table.write(f"{'pin':28} {'edge':4} {'LEF layer':9} {'LEF box (nm)':34} {'GDS layer':9} {'GDS box (nm)':34} ok\n")
        for name, edge, layer, box, gds_layer, gds_box, difference, good in rows:
            table.write(f"{name:28} {edge:4} {layer:9} {str(box):34} {gds_layer:9} {str(gds_box):34} "
                        f"{'yes' if good else 'NO'}\n")

    summary = {}
    for name, edge, layer, box, gds_layer, gds_box, difference, good in rows:
        group = re.sub(r"\[\d+\]$", "", name) if not name.startswith("candidate") else re.sub(r"\d+_", "*_", re.sub(r"\[\d+\]$", "", name))
        entry = summary.setdefault((group, edge, layer, gds_layer), [0, 0, 0])
        entry[0] += 1
        entry[1] += good
        entry[2] = max(entry[2], difference if difference is not None else math.inf)
    return problems, summary, len(rows), len(supply_boxes), len(gds["pins"]["M9"])


# Liberty

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    pattern = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;)', re.S)
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = pattern.match(text, position)
        if match is None:
            fail(f"Liberty text not read near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            stack.pop()
            if not stack:
                fail("Liberty braces do not balance")
        elif match.group(2):
            args = [argument.strip().strip('"') for argument in match.group(3).split(",")]
            if match.group(4) == "{":
                group = {"kind": match.group(2), "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["attrs"].setdefault(match.group(2), args)
        else:
            stack[-1]["attrs"][match.group(5)] = match.group(6).strip('"')
    if len(stack) != 1:
        fail("Liberty ends inside a group")
    return root


def read_liberty(path):
    if not path.is_file():
        fail(f"{path} is missing")
    root = liberty_groups(path.read_text())
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    cells = [group for library in libraries for group in library["groups"]
             if group["kind"] == "cell" and group["args"] == ["gnf_engine"]]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} gnf_engine cells")
    buses = {}
    for library in libraries:
        for group in library["groups"]:
            if group["kind"] == "type":
                buses[group["args"][0]] = (int(group["attrs"]["bit_from"]), int(group["attrs"]["bit_to"]))
    pins = {}

    def add_pin(group, direction):
        arcs = []
        for timing in group["groups"]:
            if timing["kind"] != "timing":
                continue
            values = []
            for table in timing["groups"]:
                numbers = table["attrs"].get("values")
                if numbers:
                    values.append([float(value) for value in " ".join(numbers).replace('"', " ").replace(",", " ").split()])
            arcs.append((timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"), values))
        pins[group["args"][0]] = {
            "direction": group["attrs"].get("direction", direction),
            "clock": group["attrs"].get("clock") == "true",
            "capacitance": float(group["attrs"].get("capacitance", "nan")),
            "max_capacitance": float(group["attrs"].get("max_capacitance", "nan")),
            "arcs": arcs,
        }

    ports = {}
    supplies = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pg_pin":
            supplies[group["args"][0]] = group["attrs"].get("pg_type")
        elif group["kind"] == "pin":
            add_pin(group, None)
            ports[group["args"][0]] = None
        elif group["kind"] == "bus":
            bus_type = group["attrs"].get("bus_type")
            if bus_type not in buses:
                fail(f"{path}: bus {group['args'][0]} of unknown type {bus_type}")
            ports[group["args"][0]] = buses[bus_type]
            for member in group["groups"]:
                if member["kind"] == "pin":
                    add_pin(member, group["attrs"].get("direction"))
    return pins, ports, supplies


def liberty_problems(pins):
    problems = []
    for name, pin in pins.items():
        clock = expected_clock(name)
        if pin["clock"]:
            types = {arc[1] for arc in pin["arcs"]}
            if types != {"min_clock_tree_path", "max_clock_tree_path"}:
                problems.append(f"{name}: clock pin with arcs {sorted(types)}, expected the tree's insertion")
            if not pin["capacitance"] > 0:
                problems.append(f"{name}: clock pin without capacitance")
            continue
        for related, kind, _ in pin["arcs"]:
            if related != clock:
                problems.append(f"{name}: {kind} arc against {related}, expected {clock}")
            if pin["direction"] == "output" and kind != "rising_edge":
                problems.append(f"{name}: output arc of type {kind}")
            if pin["direction"] == "input" and kind not in ("setup_rising", "hold_rising"):
                problems.append(f"{name}: input arc of type {kind}")
        if math.isnan(pin["capacitance"]):
            problems.append(f"{name}: no capacitance")
        if pin["direction"] == "output" and not pin["max_capacitance"] >= max(LOADS_FF):
            problems.append(f"{name}: maximum capacitance {pin['max_capacitance']} fF, under the read-back's "
                            f"load of {max(LOADS_FF)} fF")
    for clock in CLOCKS:
        if clock not in pins or not pins[clock]["clock"]:
            problems.append(f"{clock}: not a clock pin of the model")
    return problems


# timing sessions

QUERY_TCL = r"""
proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

# worst slack of the paths from or to a port, none where no path is timed
proc worst {side args} {
    set worst none
    foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
}

set channel [open $::readback_out w]
set first 1
foreach load $::readback_loads {
    set_load $load [all_outputs]
    # a load set after the parasitics is timed wrongly until they are read again
    if {[info exists ::readback_spef]} {
        read_spef $::readback_spef
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {core_clk fab_clk} || ($direction eq "input" && !$first)} {
            continue
        }
        set row [list port $name $direction [expr {$direction eq "input" ? "-" : $load}]]
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend row [worst $side [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}] $port]
            }
        }
        puts $channel [join $row \t]
    }
    set first 0
}
foreach clock {core_clk fab_clk} {
    set early ""
    set late ""
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
        foreach {property side} {arrival_min_rise min arrival_max_rise max} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e20} {
                continue
            }
            if {$side eq "min"} {
                if {$early eq "" || $value < $early} { set early $value }
            } elseif {$late eq "" || $value > $late} {
                set late $value
            }
        }
    }
    with_output_to_variable report "report_net -digits 4 $clock"
    # a range reads early-late; the model takes the late figure
    if {![regexp {Total capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $report -> early_capacitance capacitance]} {
        error "no total capacitance in the report of net $clock"
    }
    if {$capacitance eq ""} {
        set capacitance $early_capacitance
    }
    puts $channel [join [list clock $clock [figure $early] [figure $late] $capacitance] \t]
}
close $channel
puts "readback: wrote $::readback_out"
"""


def wrapper_verilog(path, ports, pins):
    declarations = []
    connections = []
    for name, bus in sorted(ports.items()):
        member = f"{name}[{bus[0]}]" if bus else name
        direction = "output" if pins[member]["direction"] == "output" else "input"
        width = f" [{bus[0]}:{bus[1]}]" if bus else ""
        declarations.append(f"  {direction}{width} {name};")
        connections.append(f"    .{name}({name})")
    text = ("module gnf_engine_wrapper (\n" + ",\n".join(f"  {name}" for name in sorted(ports)) + "\n);\n"
            + "\n".join(declarations) + "\n  gnf_engine u_engine (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    path.write_text(text)


def run_session(command, script, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command + [str(script)], stdout=output, stderr=subprocess.STDOUT,
                                env=environment, timeout=1800)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        fail(f"{' '.join(command)} {script} failed (exit {result.returncode}), see {log}")
    return text


def read_figures(path):
    """ports as {(name, load): (direction, [slack max rise, max fall, min rise, min fall])}, and clocks"""
    if not path.is_file():
        fail(f"{path} was not written")
    ports = {}
    clocks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 8:
            ports[(fields[1], fields[3])] = (fields[2], [number(value) for value in fields[4:]])
        elif fields[0] == "clock" and len(fields) == 5:
            clocks[fields[1]] = tuple(fields[2:])
        else:
            fail(f"{path}: line not read: {line!r}")
    return ports, clocks


def number(text):
    return None if text == "none" else float(text)


def port_figures(direction, slacks, period):
    """by transition, rise then fall: for an input the setup and hold it needs at the pin,
    for an output its late and early clock to output, in ps"""
    late = [None if slack is None else period - slack for slack in slacks[:2]]
    if direction == "input":
        early = [None if slack is None else -slack for slack in slacks[2:]]
    else:
        early = list(slacks[2:])
    return late, early


def margins(direction, routed, model):
    """the model's margin over the routed figure for each checked figure, positive where the model is
    the more pessimistic: a larger setup, hold or late clock to output, a smaller early one"""
    found = []
    for side in (0, 1):
        for edge in (0, 1):
            first, second = routed[side][edge], model[side][edge]
            if first is None or second is None:
                found.append(None if first is None and second is None else float("nan"))
            elif direction == "output" and side == 1:
                found.append(first - second)
            else:
                found.append(second - first)
    return found


def compare_timing(corner, routed, model, pins):
    problems = []
    rows = []
    routed_ports, routed_clocks = routed
    model_ports, model_clocks = model
    routed_ports = {key: figures for key, figures in routed_ports.items() if figures[0] in ("input", "output")}
    if set(routed_ports) != set(model_ports):
        problems.append(f"{corner}: ports differ: {sorted(set(routed_ports) ^ set(model_ports))[:8]}")
    for key in sorted(set(routed_ports) & set(model_ports)):
        name, load = key
        direction = routed_ports[key][0]
        clock = expected_clock(name) or "core_clk"
        period = CLOCKS[clock]
        first = port_figures(direction, routed_ports[key][1], period)
        second = port_figures(direction, model_ports[key][1], period)
        found = margins(direction, first, second)
        good = True
        for value in found:
            if value is None:
                continue
            if math.isnan(value) or value < -BOUND_TOLERANCE_PS or value > PESSIMISM_LIMIT_PS:
                good = False
        if not good:
            def show(pairs):
                return "; ".join(", ".join("-" if value is None else f"{value:.1f}" for value in pair) for pair in pairs)
            labels = "setup rise, fall; hold rise, fall" if direction == "input" else "late rise, fall; early rise, fall"
            problems.append(f"{corner} {name} at {load} fF: routed {show(first)}, model {show(second)} ps ({labels})")
        rows.append((name, direction, clock, load, first, second, found, good))
    for clock in CLOCKS:
        if clock not in routed_clocks or clock not in model_clocks:
            problems.append(f"{corner}: no figures for {clock}")
            continue
        model_tree = {arc[1]: max(arc[2][0]) for arc in pins[clock]["arcs"] if arc[2]}
        early, late, capacitance = (number(value) for value in routed_clocks[clock])
        model_capacitance = pins[clock]["capacitance"]
        for label, own, theirs in (("min insertion", early, model_tree.get("min_clock_tree_path")),
                                   ("max insertion", late, model_tree.get("max_clock_tree_path"))):
            if own is None or theirs is None or abs(own - theirs) > CLOCK_TOLERANCE_PS:
                problems.append(f"{corner} {clock}: {label} routed {own} ps, model {theirs} ps")
        if capacitance is None or abs(capacitance - model_capacitance) > CAP_TOLERANCE_FF:
            problems.append(f"{corner} {clock}: pin capacitance routed {capacitance} fF, model {model_capacitance} fF")
    return problems, rows


def group_name(name):
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^candidate\d", "candidate*", name)


def print_timing(corner, rows, clocks_routed, pins):
    print(f"\nPorts at {corner} (ps; routed database against the late and early views in OpenSTA; worst bit, "
          "transition and load of each group; a margin is the view's pessimism over the routed block)")
    print(f"{'ports':22} {'clock':8} {'bits':>4} {'setup/late db':>13} {'view':>8} {'margin':>7} "
          f"{'hold/early db':>13} {'view':>8} {'margin':>7}")
    groups = {}
    for name, direction, clock, load, first, second, found, good in rows:
        groups.setdefault((group_name(name), direction, clock), []).append((name, first, second, found, good))

    def show(value):
        return "-" if value is None else f"{value:.1f}"

    for (group, direction, clock), members in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        cells = []
        for side in (0, 1):
            pick = max if side == 0 or direction == "input" else min
            routed = [value for member in members for value in member[1][side] if value is not None]
            model = [value for member in members for value in member[2][side] if value is not None]
            found = [value for member in members for value in member[3][side * 2:side * 2 + 2] if value is not None]
            cells += [show(pick(routed) if routed else None), show(pick(model) if model else None),
                      show(min(found) if found else None)]
        bits = len({member[0] for member in members})
        print(f"{group:22} {clock:8} {bits:>4} {cells[0]:>13} {cells[1]:>8} {cells[2]:>7} "
              f"{cells[3]:>13} {cells[4]:>8} {cells[5]:>7}" + ("" if all(member[4] for member in members) else "  MISMATCH"))
    for clock in CLOCKS:
        early, late, capacitance = clocks_routed.get(clock, ("none", "none", "none"))
        tree = {arc[1]: max(arc[2][0]) for arc in pins[clock]["arcs"] if arc[2]}
        print(f"{clock:22} insertion at the registers {early} to {late} ps (view {tree.get('min_clock_tree_path', '-'):.1f} "
              f"to {tree.get('max_clock_tree_path', '-'):.1f}), pin capacitance {capacitance} fF (view {pins[clock]['capacitance']:.4f})")


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back against the layout they came from")
    parser.add_argument("--views", type=Path, required=True,
                        help="folder with gnf_engine.lef and gnf_engine_CORNER_late.lib and _early.lib")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="folder with final_CORNER.spef")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--lef", type=Path, help="abstract to read in place of VIEWS/gnf_engine.lef")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)
    problems = []

    # abstract against the stream
    lef_path = arguments.lef or arguments.views / "gnf_engine.lef"
    lef = read_lef(lef_path)
    gds = read_gds(arguments.gds)
    lef_problems, summary, signal_count, lef_supply, gds_supply = compare_lef_gds(lef, gds, arguments.build / "lef_gds.txt")
    problems += lef_problems
    print(f"LEF {lef_path} against GDS {arguments.gds} (boxes in nm, tolerance {BOX_TOLERANCE_NM} nm)")
    print(f"{'pins':22} {'edge':4} {'LEF layer':9} {'GDS layer':9} {'bits':>4} {'equal':>5} {'worst diff':>10}")
    for (group, edge, layer, gds_layer), (count, good, difference) in sorted(summary.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"{group:22} {edge:4} {layer:9} {gds_layer:9} {count:>4} {good:>5} {difference:>10}")
    print(f"signal pins {signal_count}; supply shapes on M9: LEF {lef_supply}, GDS {gds_supply}; "
          f"die {lef['size'][0]} x {lef['size'][1]} um; obstructions on {', '.join(sorted(lef['obstructions']))}")

    # views against the routed database
    threads = str(arguments.threads)
    environment = dict(os.environ, FLOW_BUILD_DIR=str(arguments.build), FLOW_THREADS=threads)
    sdc = PROJECT / "flow" / "views_arrival.sdc"
    if not sdc.is_file():
        fail(f"{sdc} is missing")
    query = arguments.build / "query.tcl"
    query.write_text(QUERY_TCL)
    loads = " ".join(f"{load:g}" for load in LOADS_FF)
    for corner in arguments.corners:
        libs = {side: arguments.views / f"gnf_engine_{corner}_{side}.lib" for side in ("late", "early")}
        read = {side: read_liberty(path) for side, path in libs.items()}
        pins, ports, _ = read["late"]
        for side, (side_pins, side_ports, supplies) in read.items():
            problems += [f"{corner} {side} {problem}" for problem in liberty_problems(side_pins)]
            if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
                problems.append(f"{corner} {side}: supply pins of the model are {supplies}")
            missing = (set(lef["pins"]) - {"VDD", "VSS"}) ^ set(side_pins)
            if missing:
                problems.append(f"{corner} {side}: pins in only one of LEF and Liberty: {sorted(missing)[:8]}")
            if side_ports != ports:
                problems.append(f"{corner}: the late and early models have different ports")
            for clock in CLOCKS:
                if side_pins.get(clock, {}).get("arcs") != pins.get(clock, {}).get("arcs"):
                    problems.append(f"{corner}: the late and early models differ in the insertion arcs of {clock}")
        spef = arguments.spef / f"final_{corner}.spef"
        if not spef.is_file():
            fail(f"{spef} is missing")

        routed_script = arguments.build / f"routed_{corner}.tcl"
        routed_out = arguments.build / f"routed_{corner}.tsv"
        routed_script.write_text(
            f"source {PROJECT / 'flow' / 'common.tcl'}\nsource {PROJECT / 'flow' / 'corners.tcl'}\n"
            f"source {PROJECT / 'flow' / 'flavours.tcl'}\n"
            f"open_corners {arguments.odb.resolve()} {{{corner}}}\nread_sdc {sdc}\n"
            f"set ::readback_spef {spef.resolve()}\nset ::readback_loads {{{loads}}}\n"
            f"set ::readback_out {routed_out}\nsource {query}\n")
        model_script = arguments.build / f"model_{corner}.tcl"
        model_out = arguments.build / f"model_{corner}.tsv"
        wrapper = arguments.build / "gnf_engine_wrapper.v"
        wrapper_verilog(wrapper, ports, pins)
        # a chip timer reads the late model as the max library and the early one as the min library
        model_script.write_text(
            f"read_liberty -max {libs['late'].resolve()}\nread_liberty -min {libs['early'].resolve()}\n"
            f"read_verilog {wrapper}\nlink_design gnf_engine_wrapper\n"
            f"read_sdc {sdc}\nset ::readback_loads {{{loads}}}\nset ::readback_out {model_out}\nsource {query}\n")
        run_session(["sta", "-no_init", "-no_splash", "-exit", "-threads", threads], model_script,
                    arguments.build / f"model_{corner}.log")
        run_session(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads], routed_script,
                    arguments.build / f"routed_{corner}.log", environment)
        routed = read_figures(routed_out)
        model = read_figures(model_out)
        timing_problems, rows = compare_timing(corner, routed, model, pins)
        problems += timing_problems
        with open(arguments.build / f"ports_{corner}.txt", "w") as table:
            table.write("port\tdirection\tclock\tload\tdb setup/late rise, fall\tview setup/late rise, fall\t"
                        "db hold/early rise, fall\tview hold/early rise, fall\tmargins\tok\n")
            for name, direction, clock, load, first, second, found, good in rows:
                table.write("\t".join([name, direction, clock, load, str(first[0]), str(second[0]), str(first[1]),
                                       str(second[1]), str(found), "yes" if good else "NO"]) + "\n")
        print_timing(corner, rows, routed[1], pins)

    print(f"\nfull tables in {arguments.build}")
    if problems:
        print(f"\nREADBACK FAIL: {len(problems)} mismatches")
        for problem in problems[:40]:
            print(f"  {problem}")
        return 1
    print(f"\nREADBACK PASS: LEF equals GDS, and the late and early views at {', '.join(arguments.corners)} bound the "
          f"routed database at loads of {loads} fF: no figure kinder by over {BOUND_TOLERANCE_PS} ps or more "
          f"pessimistic by over {PESSIMISM_LIMIT_PS} ps, clock insertion within {CLOCK_TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadbackError, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"READBACK FAIL: {error}")
        sys.exit(1)
