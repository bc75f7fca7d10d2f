#!/usr/bin/env python3
"""Clock gates of the routed block with their enable duty over the whole
workload simulation and over its event window, and the register clock pins
that no gate covers, as reStructuredText tables."""
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "2",
                           os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import InputError, table  # noqa: E402

KIND_COLUMNS = ("instance", "kind", "unit", "gate", "registers")
ACTIVITY_COLUMNS = ("net", "density", "duty")
WINDOW_KEYS = ("start_ps", "end_ps", "cycles", "simulation_ps", "rises")
WINDOWS = ("whole", "window")
AGREEMENT = 0.01


def need_file(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path


def read_lines(path):
    text = need_file(path).read_text()
    if not text.endswith("\n"):
        raise InputError(f"{path} does not end with a full line, so it is cut short")
    lines = text.splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    return lines


def columns(path, header, wanted):
    fields = header.split("\t")
    missing = [name for name in wanted if name not in fields]
    if missing:
        raise InputError(f"{path} has no column {', '.join(missing)} (header {header!r})")
    return {name: fields.index(name) for name in wanted}, len(fields)


def read_window(path):
    try:
        window = json.loads(need_file(path).read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} not read: {error}") from None
    for key in WINDOW_KEYS:
        if not isinstance(window.get(key), int):
            raise InputError(f"{path} has no whole number for {key}")
    if not 0 <= window["start_ps"] < window["end_ps"] <= window["simulation_ps"]:
        raise InputError(f"{path}: the window from {window['start_ps']} to {window['end_ps']} ps does not lie "
                         f"inside the simulation of {window['simulation_ps']} ps")
    return window


def read_activity(path):
    """Toggle density (per second) and duty of each net."""
    lines = read_lines(path)
    index, width = columns(path, lines[0], ACTIVITY_COLUMNS)
    nets = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != width:
                raise ValueError
            density = float(fields[index["density"]])
            duty = float(fields[index["duty"]])
            if not (math.isfinite(density) and density >= 0 and 0 <= duty <= 1):
                raise ValueError
        except ValueError:
            raise InputError(f"{path} line {number} not read: {line!r}") from None
        name = fields[index["net"]]
        if name in nets:
            raise InputError(f"{path} line {number} names net {name} a second time")
        nets[name] = (density, duty)
    return nets


def read_kinds(path):
    lines = read_lines(path)
    index, width = columns(path, lines[0], KIND_COLUMNS)
    gates = {}
    registers = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != width:
            raise InputError(f"{path} line {number} not read: {line!r}")
        row = {name: fields[index[name]] for name in KIND_COLUMNS}
        if row["kind"] == "clock_gate":
            if not row["registers"].isdigit():
                raise InputError(f"{path} line {number} gives clock gate {row['instance']} no register count")
            gates[row["instance"]] = row
        elif row["kind"] == "register":
            registers[row["instance"]] = row
    if not registers:
        raise InputError(f"{path} lists no registers")
    return gates, registers


def plain(name):
    return name.replace("\\", "")


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise InputError(f"clock gate {plain(inst.getName())} has no net on {pin}")
    return iterm.getNet()


def source_net(net):
    """The net that reaches the given one through buffers alone."""
    seen = set()
    while net.getName() not in seen:
        seen.add(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            break
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    return net


def read_gates(path):
    """Nets on CLK, ENA and GCLK of each clock gate of the database."""
    db = odb.dbDatabase.create()
    odb.read_db(db, str(need_file(path)))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{path} holds no design")
    gates = {}
    for inst in chip.getBlock().getInsts():
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        enable = pin_net(inst, "ENA")
        gates[plain(inst.getName())] = {
            "clock": plain(pin_net(inst, "CLK").getName()),
            "enable": plain(enable.getName()),
            "source": plain(source_net(enable).getName()),
            "gated": plain(pin_net(inst, "GCLK").getName()),
        }
    return gates


def stem(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_label(name):
    return re.sub(r"\.u_icg$", "", name)


def percent(value):
    return f"{100 * value:.3f}"


def figures(gate, nets, activity, spans):
    """ENA duty, clock cycles, enabled cycles and GCLK rises in each window."""
    result = {}
    for window in WINDOWS:
        table_nets = activity[window]
        for role in ("enable", "clock", "gated"):
            if nets[role] not in table_nets:
                pin = {"enable": "ENA", "clock": "CLK", "gated": "GCLK"}[role]
                raise InputError(f"clock gate {gate}: its {pin} net {nets[role]} has no row in {window}.tsv")
        duty = table_nets[nets["enable"]][1]
        seconds = spans[window] * 1e-12
        cycles = table_nets[nets["clock"]][0] / 2 * seconds
        rises = table_nets[nets["gated"]][0] / 2 * seconds
        result[window] = {"duty": duty, "cycles": cycles, "enabled": duty * cycles, "rises": rises}
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="final.odb of the routed block")
    parser.add_argument("--kinds", type=Path, required=True, help="table of flow/power_kinds.tcl for it")
    parser.add_argument("--work", type=Path, required=True,
                        help="work folder of scripts/window_power.py (window.json, whole.tsv, window.tsv)")
    parser.add_argument("--run", default="")
    parser.add_argument("--output", type=Path, help="file for the tables, in place of the standard output")
    args = parser.parse_args()

    window = read_window(args.work / "window.json")
    spans = {"whole": window["simulation_ps"], "window": window["end_ps"] - window["start_ps"]}
    activity = {"window": read_activity(args.work / "window.tsv"), "whole": read_activity(args.work / "whole.tsv")}
    only_whole = len(set(activity["whole"]) - set(activity["window"]))
    only_window = len(set(activity["window"]) - set(activity["whole"]))
    if only_whole or only_window:
        raise InputError(f"whole.tsv and window.tsv list different nets ({only_whole} only in whole.tsv, "
                         f"{only_window} only in window.tsv)")
    kind_gates, registers = read_kinds(args.kinds)
    gates = read_gates(args.odb)

    # kinds table against the database
    unlisted = sorted(set(gates) - set(kind_gates))
    if unlisted:
        raise InputError(f"{len(unlisted)} clock gates of {args.odb} are no clock_gate in {args.kinds}, "
                         f"first {unlisted[0]}")
    absent = sorted(set(kind_gates) - set(gates))
    if absent:
        raise InputError(f"{len(absent)} clock gates of {args.kinds} are not in {args.odb}, first {absent[0]}")
    behind = {name: [] for name in gates}
    for name, row in registers.items():
        if row["gate"] == "-":
            continue
        if row["gate"] not in gates:
            raise InputError(f"register {name} is behind {row['gate']}, which is not a clock gate in {args.odb}")
        behind[row["gate"]].append(name)
    for name, row in kind_gates.items():
        if int(row["registers"]) != len(behind[name]):
            raise InputError(f"{args.kinds} gives clock gate {name} {row['registers']} registers, "
                             f"but {len(behind[name])} registers name it")

    run = f", run {args.run}" if args.run else ""
    period_ns = spans["window"] / window["cycles"] / 1e3
    output = [f"Whole simulation {spans['whole'] / 1e3:.3f} ns ({window['rises']:,} ``core_clk`` cycles), "
              f"event window {window['start_ps'] / 1e3:.3f} to {window['end_ps'] / 1e3:.3f} ns "
              f"({window['cycles']:,} cycles of {period_ns:.4f} ns).", ""]

    # gates
    rows = []
    disagreements = []
    duties = {}
    for name in sorted(gates, key=lambda name: (kind_gates[name]["unit"], gate_label(name))):
        nets = gates[name]
        result = figures(name, nets, activity, spans)
        duties[name] = result
        enable = f"``{nets['enable']}``"
        if nets["source"] != nets["enable"]:
            enable += f" (buffered ``{nets['source']}``)"
        cells = [f"``{gate_label(name)}``", f"``{kind_gates[name]['unit']}``", str(len(behind[name])), enable]
        cells += [percent(result[window]["duty"]) for window in WINDOWS]
        for window in WINDOWS:
            entry = result[window]
            cells.append(percent(entry["rises"] / entry["cycles"]) if entry["cycles"] else "no clock")
            if abs(entry["rises"] - entry["enabled"]) > AGREEMENT * entry["enabled"]:
                disagreements.append((name, window, entry))
        rows.append(cells)
    header = ["Clock gate", "Unit", "Registers", "ENA net", "ENA duty, whole (%)", "ENA duty, window (%)",
              "GCLK rises, whole (% of cycles)", "GCLK rises, window (% of cycles)"]
    output.append(table(f"Clock gates and their enables{run}", header, rows))
    if disagreements:
        rows = [[f"``{gate_label(name)}``", window, f"{entry['cycles']:,.1f}", f"{entry['enabled']:,.1f}",
                 f"{entry['rises']:,.1f}"] for name, window, entry in disagreements]
        output.append(table(f"Gates whose GCLK rises differ from their enabled cycles by over "
                            f"{100 * AGREEMENT:g} %{run}",
                            ["Clock gate", "Window", "Clock cycles", "Enabled cycles (ENA duty)", "GCLK rises"],
                            rows))
    else:
        output.append(f"At every gate the GCLK rises agree with the enabled cycles within {100 * AGREEMENT:g} % "
                      f"in both windows.\n")

    # share and free registers
    gated = sum(len(names) for names in behind.values())
    total = len(registers)
    rows = [[f"{total:,}", f"{gated:,}", f"{total - gated:,}", f"{100 * gated / total:.1f}"]]
    output.append(table(f"Register clock pins behind a clock gate{run}",
                        ["Registers", "Behind a gate", "Free", "Behind a gate (%)"], rows))
    groups = {}
    for name, row in registers.items():
        if row["gate"] == "-":
            entry = groups.setdefault(stem(name), [0, set()])
            entry[0] += 1
            entry[1].add(row["unit"])
    rows = [[f"``{group}``", ", ".join(f"``{unit}``" for unit in sorted(units)), str(count)]
            for group, (count, units) in sorted(groups.items(), key=lambda item: (-item[1][0], item[0]))]
    output.append(table(f"Free registers by group{run}", ["Register group", "Unit", "Registers"], rows))

    # gate groups
    groups = {}
    for name in gates:
        entry = groups.setdefault(stem(gate_label(name)), {"gates": [], "registers": {}, "enables": set()})
        entry["gates"].append(name)
        entry["enables"].add(stem(gates[name]["source"]))
        for register in behind[name]:
            key = stem(register)
            entry["registers"][key] = entry["registers"].get(key, 0) + 1
    rows = []
    for group, entry in sorted(groups.items(), key=lambda item: (kind_gates[item[1]["gates"][0]]["unit"], item[0])):
        cells = [f"``{group}``", str(len(entry["gates"])), str(sum(entry["registers"].values())),
                 ", ".join(f"``{key}`` ({count})" for key, count in sorted(entry["registers"].items())) or "none",
                 ", ".join(f"``{enable}``" for enable in sorted(entry["enables"]))]
        for window in WINDOWS:
            values = [duties[name][window]["duty"] for name in entry["gates"]]
            low, high = percent(min(values)), percent(max(values))
            cells.append(low if low == high else f"{low} to {high}")
        rows.append(cells)
    header = ["Gate group", "Gates", "Registers", "Register groups", "Enable", "ENA duty, whole (%)",
              "ENA duty, window (%)"]
    output.append(table(f"Clock gates by group{run}", header, rows))

    text = "\n".join(output)
    if args.output:
        args.output.write_text(text)
    else:
        print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"gate_duty: {error}", file=sys.stderr)
        sys.exit(1)
