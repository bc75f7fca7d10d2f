#!/usr/bin/env python3
"""Power of the routed block by kind of cell, unit and threshold flavour, and
the clock gating on the workload, as reStructuredText tables."""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIND_HEADER = ["instance", "master", "kind", "unit", "flavour", "gate", "registers"]
KINDS = {
    "register": "registers",
    "clock_root": "clock root buffers",
    "clock_upper": "clock buffers above the leaves",
    "clock_leaf": "clock leaf buffers",
    "clock_sram": "SRAM clock buffers",
    "clock_dummy": "dummy loads of the tree builder",
    "clock_gate": "clock gates",
    "hold_buffer": "hold buffers",
    "combinational": "other combinational cells",
    "sram": "SRAMs (Liberty)",
    "physical": "taps and fillers",
}
CLOCK_KINDS = ("clock_root", "clock_upper", "clock_leaf", "clock_sram", "clock_dummy", "clock_gate")
FLAVOURS = ("LVT", "SLVT", "RVT", "macro")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    if not text.endswith("\n"):
        raise InputError(f"{path} does not end with a full line, so it is cut short")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise InputError(f"{path} has an unexpected header: {lines[0] if lines else 'empty file'!r}")
    rows = {}
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(INSTANCE_HEADER):
                raise ValueError("field count")
            figures = [number(field) for field in fields[2:]]
            if min(figures) < 0 or abs(sum(figures[:3]) - figures[3]) > 1e-6 * max(figures[3], 1e-12):
                raise ValueError("figures")
        except ValueError:
            raise InputError(f"{path}:{count}: line not read: {line!r}") from None
        if fields[0] in rows:
            raise InputError(f"{path}:{count}: {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "power": figures}
    if not rows:
        raise InputError(f"{path} lists no instances")
    return rows


def read_kinds(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != KIND_HEADER:
        raise InputError(f"{path} has an unexpected header: {lines[0] if lines else 'empty file'!r}")
    rows = {}
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(KIND_HEADER) or fields[2] not in KINDS or fields[4] not in FLAVOURS:
            raise InputError(f"{path}:{count}: line not read: {line!r}")
        name, master, kind, unit, flavour, gate, registers = fields
        if kind == "clock_gate" and not registers.isdigit():
            raise InputError(f"{path}:{count}: clock gate {name} has no register count")
        rows[name] = {"master": master, "kind": kind, "unit": unit, "flavour": flavour,
                      "gate": gate, "registers": int(registers) if registers else 0}
    if not rows:
        raise InputError(f"{path} lists no instances")
    return rows


def read_activity(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    activity = {}
    with path.open() as channel:
        for count, line in enumerate(channel, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{count}: line not read: {line.rstrip()!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (number(match.group(2)), number(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{count}: line not read: {line.rstrip()!r}") from None
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def read_macro_figures(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise InputError(f"{path} has no [power] macro_mw")
    return figures


def join(instances, kinds):
    missing = sorted(set(instances) - set(kinds))
    extra = sorted(set(kinds) - set(instances))
    if missing:
        raise InputError(f"{len(missing)} instances of the power table are not in the kinds table, "
                         f"first {missing[:5]}")
    if extra:
        raise InputError(f"{len(extra)} instances of the kinds table are not in the power table, "
                         f"first {extra[:5]}")
    for name, row in instances.items():
        if kinds[name]["master"] != row["cell"]:
            raise InputError(f"{name} is a {row['cell']} in the power table and a {kinds[name]['master']} "
                             f"in the kinds table")
    return {name: {**kinds[name], "power": row["power"]} for name, row in instances.items()}


def add(total, power):
    for index in range(4):
        total[index] += power[index]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def power_rows(groups, order, labels, grand_total):
    rows = []
    for key in order:
        if key not in groups:
            continue
        count, power = groups[key]
        rows.append([labels.get(key, key), f"{count:,}", *(milliwatts(value) for value in power),
                     f"{100 * power[3] / grand_total:.1f}"])
    return rows


def breakdown(cells, macro_figures, corner, run):
    kind_groups = {}
    unit_groups = {}
    flavour_groups = {}
    total = [0.0] * 4
    for row in cells.values():
        add(total, row["power"])
        for groups, key in ((kind_groups, row["kind"]), (flavour_groups, row["flavour"])):
            entry = groups.setdefault(key, [0, [0.0] * 4])
            entry[0] += 1
            add(entry[1], row["power"])
        if row["kind"] not in ("sram", "physical"):
            entry = unit_groups.setdefault(row["unit"], [0, [0.0] * 4])
            entry[0] += 1
            add(entry[1], row["power"])

    fixed = 0.0
    sram_count = 0
    for row in cells.values():
        if row["kind"] == "sram":
            if row["master"] not in macro_figures:
                raise InputError(f"[power] macro_mw gives no figure for {row['master']}")
            fixed += macro_figures[row["master"]] * 1e-3
            sram_count += 1
    grand_total = total[3] + fixed

    header = ["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    rows = power_rows(kind_groups, KINDS, KINDS, grand_total)
    rows.append(["SRAMs, fixed figure of the limits", f"{sram_count:,}", "", "", "", milliwatts(fixed),
                 f"{100 * fixed / grand_total:.1f}"])
    clock = [0.0] * 4
    clock_count = 0
    for key in CLOCK_KINDS:
        if key in kind_groups:
            clock_count += kind_groups[key][0]
            add(clock, kind_groups[key][1])
    rows.append(["clock network (tree buffers, dummy loads and gates)", f"{clock_count:,}",
                 *(milliwatts(value) for value in clock), f"{100 * clock[3] / grand_total:.1f}"])
    rows.append(["total", f"{len(cells):,}", *(milliwatts(value) for value in total[:3]),
                 milliwatts(grand_total), "100.0"])
    output = [table(f"Power by kind of cell, {corner}, run {run}", header, rows)]

    unit_order = sorted((key for key in unit_groups if key != "-"), key=lambda key: -unit_groups[key][1][3])
    labels = {key: f"``{key}``" for key in unit_order}
    labels["-"] = "unattributed"
    rows = power_rows(unit_groups, unit_order + ["-"], labels, grand_total)
    standard = [0.0] * 4
    standard_count = 0
    for count, power in unit_groups.values():
        standard_count += count
        add(standard, power)
    rows.append(["standard cells", f"{standard_count:,}", *(milliwatts(value) for value in standard),
                 f"{100 * standard[3] / grand_total:.1f}"])
    header[0] = "Unit"
    output.append(table(f"Power of the standard cells by unit, {corner}, run {run}", header, rows))

    header[0] = "Flavour"
    rows = power_rows(flavour_groups, FLAVOURS, {"macro": "SRAMs (Liberty)"}, grand_total)
    output.append(table(f"Power by threshold flavour, {corner}, run {run}", header, rows))
    return output, grand_total, total, fixed


def clock_gating(cells, activity, corner, run):
    registers = [row for row in cells.values() if row["kind"] == "register"]
    gated = [row for row in registers if row["gate"] != "-"]
    branches = {}
    for row in cells.values():
        gate = row["gate"]
        if gate != "-" and row["kind"] in ("register", *CLOCK_KINDS):
            branches[gate] = branches.get(gate, 0.0) + row["power"][3]
    gates = []
    for name, row in cells.items():
        if row["kind"] != "clock_gate":
            continue
        pins = {}
        for pin in ("CLK", "ENA", "GCLK"):
            key = f"{name}.{pin}"
            if key not in activity:
                raise InputError(f"the activity file has no figure for {key}")
            pins[pin] = activity[key]
        if pins["CLK"][0] <= 0:
            raise InputError(f"the clock pin of {name} does not toggle in the activity file")
        branch = branches.get(name, 0.0) + row["power"][3]
        gates.append((branch, name, row, pins))
    gates.sort(key=lambda entry: (-entry[0], entry[1]))

    gated_power = sum(row["power"][3] for row in gated)
    free_power = sum(row["power"][3] for row in registers) - gated_power
    summary = [
        ["registers", f"{len(registers):,}", milliwatts(gated_power + free_power)],
        ["behind a clock gate", f"{len(gated):,} ({100 * len(gated) / len(registers):.1f} %)", milliwatts(gated_power)],
        ["free-running", f"{len(registers) - len(gated):,}", milliwatts(free_power)],
    ]
    output = [table(f"Register clock pins behind a clock gate, {corner}, run {run}",
                    ["Registers", "Count", "Power (mW)"], summary)]

    header = ["Clock gate", "Unit", "Registers", "ENA high (%)", "GCLK toggles (M/s)", "GCLK against CLK (%)",
              "Branch power (mW)"]
    rows = []
    for branch, name, row, pins in gates:
        rows.append([f"``{name}``", f"``{row['unit']}``", str(row["registers"]), f"{100 * pins['ENA'][1]:.1f}",
                     f"{pins['GCLK'][0] / 1e6:.1f}", f"{100 * pins['GCLK'][0] / pins['CLK'][0]:.1f}",
                     milliwatts(branch)])
    output.append(table(f"Clock gates on the workload, {corner}, run {run}", header, rows))

    groups = {}
    for name, row in cells.items():
        if row["kind"] != "register" or row["gate"] != "-":
            continue
        stem = re.sub(r"\$_.*$", "", name)
        stem = re.sub(r"\[\d+\]$", "", stem)
        stem = re.sub(r"\[\d+\]", "[*]", stem)
        output_pin = next((f"{name}.{pin}" for pin in ("QN", "Q") if f"{name}.{pin}" in activity), None)
        clock_pin = f"{name}.CLK"
        if output_pin is None or clock_pin not in activity or activity[clock_pin][0] <= 0:
            raise InputError(f"the activity file has no figure for the clock or output of {name}")
        entry = groups.setdefault(stem, {"count": 0, "power": 0.0, "rates": []})
        entry["count"] += 1
        entry["power"] += row["power"][3]
        # a clock pin toggles twice a cycle
        entry["rates"].append(2 * activity[output_pin][0] / activity[clock_pin][0])
    rows = []
    for stem, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        rates = entry["rates"]
        rows.append([f"``{stem}``", str(entry["count"]), milliwatts(entry["power"]),
                     f"{100 * max(rates):.1f}", f"{100 * sum(rates) / len(rates):.1f}"])
    output.append(table(f"Free-running registers by group, {corner}, run {run}",
                        ["Register group", "Registers", "Power (mW)", "Busiest bit, toggles per cycle (%)",
                         "Mean bit (%)"], rows))
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", type=Path, required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--kinds", type=Path, required=True, help="table of flow/power_kinds.tcl")
    parser.add_argument("--activity", type=Path, required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--report", type=Path, help="report.json of the same run, whose power_mw must match")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()
    try:
        cells = join(read_instances(arguments.instances), read_kinds(arguments.kinds))
        activity = read_activity(arguments.activity)
        tables, grand_total, total, fixed = breakdown(cells, read_macro_figures(arguments.limits),
                                                      arguments.corner, arguments.run)
        if arguments.report:
            if not arguments.report.is_file():
                raise InputError(f"{arguments.report} is missing")
            figures = json.loads(arguments.report.read_text()).get("figures", {})
            if "power_mw" not in figures:
                raise InputError(f"{arguments.report} has no power_mw")
            reported = figures["power_mw"]
            if abs(reported - grand_total * 1e3) > 1e-3 * reported:
                raise InputError(f"instances and fixed SRAM figures give {grand_total * 1e3:.3f} mW, "
                                 f"{arguments.report} gives {reported:.3f} mW")
        tables += clock_gating(cells, activity, arguments.corner, arguments.run)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print("\n".join(tables))
    print(f"instances {total[3] * 1e3:.3f} mW and fixed SRAM figures {fixed * 1e3:.3f} mW, "
          f"together {grand_total * 1e3:.3f} mW", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
