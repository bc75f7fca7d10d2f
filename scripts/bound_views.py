#!/usr/bin/env python3
"""Write the late and early timing models of the block at one corner.

The single model that write_timing_model gives (flow/views.tcl) has one
clock-to-output table per output, which a chip timer reads for early and late
arrival alike, and which leaves out the block's own wire from the output
driver to the pin. Here each output table is replaced by the routed block's
own figures (flow/view_arrivals.tcl): the late model tabulates the latest
arrival and slowest slew at the pin, the early model the earliest arrival and
fastest slew, each by transition and external load. The figures come at the
table's load points and halfway between each two. Each table is widened by a
guard of GUARD_PS plus KINK_FACTOR times the most that its interpolation is
kind halfway between two points: where an arrival bends once between two
points, the interpolation is kindest at the bend, by up to 1.5 times what it
is halfway. The output pins get no
capacitance of their own, since their wire inside the block is part of the
tables: a table's index is the chip's load on the pin. The last load point is
each output's maximum capacitance, since the tables bound the block only
inside their range. Input constraints and the clock insertion arcs are kept
as the single model gives them.
"""
import argparse
import re
import sys
from pathlib import Path

GUARD_PS = 0.5
KINK_FACTOR = 1.5
COLUMNS = ["arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall",
           "slew_max_rise", "slew_max_fall", "slew_min_rise", "slew_min_fall"]


class BoundError(Exception):
    pass


def read_arrivals(path):
    if not path.is_file():
        raise BoundError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "load_ff", *COLUMNS]:
        raise BoundError(f"{path}: unexpected header")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 + len(COLUMNS):
            raise BoundError(f"{path}:{number}: line not read: {line!r}")
        values = [None if field == "none" else float(field) for field in fields[2:]]
        figures.setdefault(fields[0], []).append((float(fields[1]), dict(zip(COLUMNS, values))))
    if not figures:
        raise BoundError(f"{path}: no outputs")
    loads = None
    for port, rows in figures.items():
        rows.sort(key=lambda row: row[0])
        port_loads = [row[0] for row in rows]
        if loads is None:
            loads = port_loads
        elif port_loads != loads:
            raise BoundError(f"{path}: {port} has loads {port_loads}, others {loads}")
    if len(loads) < 3 or len(loads) % 2 == 0 or len(set(loads)) != len(loads):
        raise BoundError(f"{path}: loads {loads} are not table points with one load halfway between each two")
    for index in range(1, len(loads), 2):
        if abs(loads[index] - (loads[index - 1] + loads[index + 1]) / 2) > 1e-6:
            raise BoundError(f"{path}: load {loads[index]} is not halfway between {loads[index - 1]} and {loads[index + 1]}")
    return loads, figures


def guard(values, kind_sign):
    """the guard of a table: values at points and halfway loads, alternating; kind_sign is +1 where a larger
    interpolated value is the kinder one (early), -1 where a smaller one is (late)"""
    kindest = 0.0
    for index in range(1, len(values), 2):
        interpolated = (values[index - 1] + values[index + 1]) / 2
        kindest = max(kindest, kind_sign * (interpolated - values[index]))
    return GUARD_PS + KINK_FACTOR * kindest


def table(kind, loads, values):
    index = ", ".join(f"{load:.5f}" for load in loads)
    numbers = ", ".join(f"{value:.5f}" for value in values)
    return (f"        {kind}(template_1) {{\n"
            f"          index_1(\"{index}\");\n"
            f"          values(\"{numbers}\");\n"
            f"        }}\n")


def bound(model_text, loads, figures, side, corner):
    """the model with its output tables replaced by the late or early figures"""
    text = model_text
    template = re.compile(r'(lu_table_template\(template_1\) \{\n\s*variable_1 : total_output_net_capacitance;\n'
                          r'\s*index_1\(")[^"]*("\);)')
    if len(template.findall(text)) != 1 or text.count("lu_table_template") != 1:
        raise BoundError("the model has not exactly one table template, template_1 on the output load")
    text = template.sub(lambda match: match.group(1) + ", ".join(f"{load:.5f}" for load in loads[::2]) + match.group(2), text)

    name = re.search(r"^library \(gnf_engine_(\w+)\) \{", text, re.M)
    if name is None or name.group(1) != corner:
        raise BoundError(f"the model is not library gnf_engine_{corner}")
    text = text.replace(f"library (gnf_engine_{corner})", f"library (gnf_engine_{corner}_{side})", 1)
    reading = "max" if side == "late" else "min"
    comment = re.search(r'comment : "([^"]*)";', text)
    if comment is None:
        raise BoundError("the model has no comment")
    text = text.replace(comment.group(0), f'comment : "{comment.group(1)}, {side} output tables '
                                          f'(read as the {reading} library)";', 1)

    pin = re.compile(r'(    pin\("([^"]+)"\) \{\n      direction : output;\n      capacitance : )([-0-9.]+)(;)(.*?)(\n    \}\n)',
                     re.S)
    seen = set()
    pin_capacitance = f"0.0000;\n      max_capacitance : {loads[-1]:.4f}"
    sign = 1.0 if side == "late" else -1.0
    level = "max" if side == "late" else "min"

    def replace(match):
        port = match.group(2)
        body = match.group(5)
        if port not in figures:
            raise BoundError(f"output {port} has no routed figures")
        seen.add(port)
        rows = figures[port]
        timings = body.count("timing()")
        timed = [all(row[1][f"arrival_{level}_{edge}"] is not None for edge in ("rise", "fall")) for row in rows]
        if timings == 0:
            if any(row[1][column] is not None for row in rows for column in COLUMNS if column.startswith("arrival")):
                raise BoundError(f"output {port}: timed in the routed block, but the model has no arc")
            return match.group(1) + pin_capacitance + match.group(4) + body + match.group(6)
        if timings != 1 or not all(timed):
            raise BoundError(f"output {port}: {timings} arcs in the model, routed figures timed at "
                             f"{sum(timed)} of {len(rows)} loads")
        related = re.search(r'related_pin : "(\w+)";', body)
        kind = re.search(r"timing_type : (\w+);", body)
        if related is None or kind is None or kind.group(1) != "rising_edge":
            raise BoundError(f"output {port}: the model's arc is not a rising_edge arc with a related pin")
        tables = ""
        points = loads[::2]
        for edge in ("rise", "fall"):
            measured = [row[1][f"arrival_{level}_{edge}"] for row in rows]
            widen = guard(measured, -sign)
            arrivals = [value + sign * widen for value in measured[::2]]
            slews = [row[1][f"slew_{level}_{edge}"] for row in rows][::2]
            if any(value is None for value in slews):
                raise BoundError(f"output {port}: no {level} {edge} slew")
            tables += table(f"cell_{edge}", points, arrivals) + table(f"{edge}_transition", points, slews)
        arc = (f"\n      timing() {{\n"
               f"        related_pin : \"{related.group(1)}\";\n"
               f"        timing_type : rising_edge;\n"
               f"{tables}"
               f"      }}")
        return match.group(1) + pin_capacitance + match.group(4) + arc + match.group(6)

    text = pin.sub(replace, text)
    missing = set(figures) - seen
    if missing:
        raise BoundError(f"outputs with routed figures but no output pin in the model: {sorted(missing)[:8]}")
    outputs = len(re.findall(r'pin\("[^"]+"\) \{\n      direction : output;', model_text))
    if len(seen) != outputs:
        raise BoundError(f"{len(seen)} output pins rewritten, the model has {outputs}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", type=Path, required=True, help="single model of the corner")
    parser.add_argument("--arrivals", type=Path, required=True, help="routed figures of the corner")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--late", type=Path, required=True)
    parser.add_argument("--early", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        if not arguments.model.is_file():
            raise BoundError(f"{arguments.model} is missing")
        model_text = arguments.model.read_text()
        loads, figures = read_arrivals(arguments.arrivals)
        for side, path in (("late", arguments.late), ("early", arguments.early)):
            path.write_text(bound(model_text, loads, figures, side, arguments.corner))
            print(f"bound_views: wrote {path}")
    except BoundError as error:
        print(f"bound_views: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
