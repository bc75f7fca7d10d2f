#!/usr/bin/env python3
"""Power at SS of the routed block over the workload's event window, from the
first stub word to the last candidate word, and over the whole simulation,
by kind of cell as scripts/power_breakdown.py gives it."""
import argparse
import concurrent.futures
import gzip
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown  # noqa: E402
from power_breakdown import InputError  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIB_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
              ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz")]
FLAVOURS = ("RVT", "LVT", "SLVT")
STAGES = ("models", "build", "simulate", "activity", "power", "tables")
WINDOWS = ("whole", "window")
SUMMARY_KINDS = [
    ("registers", ("register",)),
    ("clock network (tree buffers, dummy loads and gates)",
     ("clock_root", "clock_upper", "clock_leaf", "clock_sram", "clock_dummy", "clock_gate")),
    ("hold buffers", ("hold_buffer",)),
    ("other logic", ("combinational",)),
    ("SRAMs, views", ("sram",)),
]
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "--trace-saif", "--trace-underscore", "--trace-depth", "3",
                   "--output-split", "20000", "--output-split-cfuncs", "2000"]
BENCH_ARGS = ["+verilator+seed+1", "+test=workload", "+period_ns=0.998"]
TOP = """module window_power (output logic core_clk, output logic stub_valid, output logic candidate_valid);
  gnf_engine_tb bench ();
  assign core_clk = bench.core_clk;
  assign stub_valid = bench.stub_barrel_valid | bench.stub_endcap_valid;
  assign candidate_valid = bench.candidate0_valid | bench.candidate1_valid | bench.candidate2_valid;
endmodule
"""


def fail(message):
    print(f"window_power: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    return Path(path)


def need_argument(path, option):
    if path is None:
        raise InputError(f"{option} is needed")
    need_file(path)


# netlist

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Instances with their masters and the net at each pin, bus pins by bit."""
    text = need_file(path).read_text()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise InputError(f"{path}: no module found")
    body = module.group(3)
    widths = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        high = int(match.group(2)) if match.group(2) else None
        widths[match.group(4)] = (match.group(1), high, int(match.group(3)) if match.group(3) else None)
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            raise InputError(f"{path}: assign statements are not handled: {statement[:80]!r}")
        match = INSTANCE.match(statement + ";")
        if not match:
            raise InputError(f"{path}: statement not read: {statement[:120]!r}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                nets = [part for part in re.findall(NAME, net[1:-1])]
                for index, bit in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    ports = {}
    for port, (direction, high, low) in widths.items():
        if high is None:
            ports[port] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{port}[{bit}]"] = direction
    return module.group(1), ports, instances


# cell models

def liberty_files(corner="SS"):
    files = []
    for flavour in FLAVOURS:
        for group, date, suffix in LIB_GROUPS:
            files.append(LIB_DIR / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}{suffix}")
    return files


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(need_file(path), "rt") as channel:
            depth = 0
            cell = group = None
            statetable = None
            for line in channel:
                stripped = line.strip()
                if statetable is not None:
                    statetable["table"] += stripped.rstrip("\\")
                    if stripped.endswith(";") or stripped.endswith("}"):
                        cell["statetable"] = statetable
                        statetable = None
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", stripped)
                if match and depth == 1:
                    cell = {"pins": {}, "ff": None, "statetable": None} if match.group(1) in wanted else None
                    if cell is not None:
                        cells[match.group(1)] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", stripped)
                    if match:
                        kind, arguments = match.groups()
                        if kind == "pin":
                            group = cell["pins"].setdefault(arguments.strip().strip('"'), {})
                        elif kind == "ff":
                            group = cell["ff"] = {"names": [part.strip() for part in arguments.split(",")]}
                        elif kind == "latch":
                            group = cell["latch"] = {}
                        else:
                            variables = re.findall(r'"([^"]*)"', arguments)
                            statetable = {"inputs": variables[0].split(), "state": variables[1], "table": ""}
                            rest = stripped.split("{", 1)[1] if "{" in stripped else ""
                            statetable["table"] += rest.rstrip("\\")
                elif cell is not None and depth == 3 and group is not None:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        group[match.group(1)] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth < 1:
                    cell = None
    return cells


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^A-Za-z0-9_ ()!*+&|^]", text):
        raise InputError(f"function {text!r} not read")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    inputs = [pin for pin, group in cell["pins"].items() if group.get("direction") == "input"]
    outputs = [pin for pin, group in cell["pins"].items() if group.get("direction") == "output"]
    ports = ", ".join([f"input logic {pin}" for pin in inputs] + [f"output logic {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]
    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["names"]
        lines.append(f"  logic {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        sensitivity = [f"posedge ({expression(ff['clocked_on'])})"]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                lines.append(f"  wire {key}_level = {expression(ff[key])};")
                sensitivity.append(f"posedge {key}_level")
                branches.append(f"if ({key}_level) {state} <= {value};")
        lines.append(f"  always @({' or '.join(sensitivity)})")
        lines.append("    " + " else ".join(branches + [f"{state} <= {expression(ff['next_state'])};"]))
    elif cell["statetable"]:
        table = cell["statetable"]
        state = table["state"]
        lines.append(f"  logic {state};")
        lines.append("  always_latch begin")
        first = True
        quoted = re.search(r'"([^"]*)"', table["table"])
        if not quoted:
            raise InputError(f"{name}: statetable not read")
        for row in quoted.group(1).split(","):
            fields = row.replace("\\", " ").replace('"', " ").split(":")
            if len(fields) != 3:
                raise InputError(f"{name}: statetable row {row!r} not read")
            levels, _, result = (field.split() for field in fields)
            if result == ["N"]:
                continue
            terms = [f"{'~' if level == 'L' else ''}{pin}" for pin, level in zip(table["inputs"], levels)
                     if level in ("L", "H")]
            lines.append(f"    {'if' if first else 'else if'} ({' & '.join(terms)}) {state} = 1'b{int(result == ['H'])};")
            first = False
        lines.append("  end")
    for pin in outputs:
        group = cell["pins"][pin]
        function = group.get("function") or group.get("state_function")
        if function is None:
            raise InputError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(netlist, work):
    _, _, instances = netlist
    masters = {master for master, _ in instances.values()}
    given = {}
    for path in sorted((ROOT / "tb/macros").glob("*.sv")) + sorted((ROOT / "tb/cells").glob("*.sv")):
        for module in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            given[module] = path
    cells = read_liberty(liberty_files(), masters - set(given))
    empty = {master for master, pins in instances.values() if not pins}
    missing = sorted(masters - set(given) - set(cells) - empty)
    if missing:
        raise InputError(f"no model for {', '.join(missing)}")
    text = "".join(cell_model(name, cells[name]) for name in sorted(cells))
    text += "".join(f"module {name} ();\nendmodule\n" for name in sorted(empty - set(cells) - set(given)))
    (work / "cells.sv").write_text("`timescale 1ns/1ps\n" + text)
    (work / "top.sv").write_text("`timescale 1ns/1ps\n" + TOP)
    sources = sorted({str(given[master]) for master in masters if master in given})
    (work / "sources.txt").write_text("\n".join(sources) + "\n")
    return len(cells), len(empty), sources


# simulation

def run_logged(command, log, cwd):
    with open(log, "w") as channel:
        channel.write(" ".join(str(part) for part in command) + "\n")
        channel.flush()
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=channel, stderr=subprocess.STDOUT)
    return result.returncode


def build(netlist_path, work, jobs):
    sources = (work / "sources.txt").read_text().split()
    command = ["verilator", *VERILATOR_FLAGS, "--cc", "--exe", "--build", "-j", str(jobs), "--build-jobs", str(jobs),
               "--Mdir", work / "obj", "--top-module", "window_power", "-o", "bench",
               work / "top.sv", work / "cells.sv", *sources, Path(netlist_path).resolve(),
               ROOT / "tb/gnf_engine_tb.sv", ROOT / "scripts/window_power.cpp"]
    if run_logged(command, work / "build.log", ROOT):
        raise InputError(f"the Verilator build failed, see {work / 'build.log'}")


def simulate(work, stop_ps, name):
    saif = work / f"{name}.saif"
    command = [work / "obj/bench", *BENCH_ARGS, f"+saif={saif}"]
    if stop_ps is not None:
        command.append(f"+saif_stop_ps={stop_ps}")
    if run_logged(command, work / f"{name}.log", ROOT):
        raise InputError(f"the bench run {name} failed, see {work / (name + '.log')}")
    return saif


def read_window(log):
    text = need_file(log).read_text()
    if "BENCH PASS" not in text:
        raise InputError(f"{log}: the bench did not pass")
    figures = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["WINDOW"] and len(fields) >= 3:
            try:
                figures[fields[1]] = [int(field) for field in fields[2::2]]
            except ValueError:
                raise InputError(f"{log}: line not read: {line!r}") from None
    if "end_of_simulation_ps" not in figures:
        raise InputError(f"{log}: no end of simulation, so the run is cut short")
    if "start_ps" not in figures:
        raise InputError(f"{log}: no stub word seen")
    if "end_ps" not in figures:
        raise InputError(f"{log}: no candidate word seen")
    if "candidate_open_at_end" in text:
        raise InputError(f"{log}: a candidate word is still open at the end of the simulation")
    start, start_rise = figures["start_ps"]
    end, end_rise = figures["end_ps"]
    if end <= start:
        raise InputError(f"{log}: the window from {start} ps to {end} ps has no length")
    return {"start_ps": start, "end_ps": end, "cycles": end_rise - start_rise,
            "simulation_ps": figures["end_of_simulation_ps"][0], "rises": figures["core_clk_rises"][0],
            "candidate_words": figures["candidate_words"][0]}


# activity

SAIF_TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_saif(path, scope):
    """Toggle count and high time of each net of the scope, and the duration, in the file's time unit."""
    text = need_file(path).read_text()
    if not text.rstrip().endswith(")"):
        raise InputError(f"{path} does not end with a closed group, so it is cut short")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not unit:
        raise InputError(f"{path} has no duration or time scale")
    scale = int(unit.group(1)) * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit.group(2)]
    nets = {}
    path_stack = []
    in_net = False
    tokens = SAIF_TOKEN.findall(text)
    index = 0
    depth = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                path_stack.append((depth, tokens[index + 2]))
                index += 3
                depth += 1
                continue
            if keyword == "NET":
                in_net = depth + 1
                index += 2
                depth += 1
                continue
            if in_net and depth == in_net and [name for _, name in path_stack[-len(scope):]] == scope:
                name = keyword
                values = {}
                index += 2
                while tokens[index] == "(":
                    values[tokens[index + 1]] = tokens[index + 2]
                    index += 4
                if tokens[index] != ")" or not {"T1", "TC"} <= set(values):
                    raise InputError(f"{path}: net {name} not read")
                nets[re.sub(r"\\(.)", r"\1", name)] = (int(values["TC"]), int(values["T1"]))
                index += 1
                continue
            depth += 1
            index += 2
            continue
        if token == ")":
            depth -= 1
            if path_stack and path_stack[-1][0] == depth:
                path_stack.pop()
            if in_net and depth < in_net:
                in_net = False
        index += 1
    if not nets:
        raise InputError(f"{path}: no nets under the scope {'/'.join(scope)}")
    return int(duration.group(1)), scale, nets


def write_activity(path, nets, seconds, duty_time):
    with open(path, "w") as channel:
        channel.write("net\tdensity\tduty\n")
        for name in sorted(nets):
            toggles, high = nets[name]
            if toggles < 0 or high < 0 or high > duty_time:
                raise InputError(f"net {name}: {toggles} toggles and {high} high in {duty_time}")
            channel.write(f"{name}\t{toggles / seconds:.6g}\t{high / duty_time:.6g}\n")


def activity(work, netlist, window):
    scope = ["bench", "dut"]
    names = ("whole", "zero", "start", "end")
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        whole, zero, start, end = pool.map(lambda name: read_saif(work / f"{name}.saif", scope), names)
    duration, scale, nets = whole
    if duration != window["simulation_ps"]:
        raise InputError(f"whole.saif lasts {duration}, the simulation {window['simulation_ps']} ps")
    if zero[0] != 1 or start[0] != window["start_ps"] or end[0] != window["end_ps"]:
        raise InputError(f"zero.saif, start.saif and end.saif end at {zero[0]}, {start[0]} and {end[0]}, "
                         f"not at 1 ps and the window's {window['start_ps']} and {window['end_ps']} ps")
    for name, saif in zip(names[1:], (zero, start, end)):
        if set(saif[2]) != set(nets) or saif[1] != scale:
            raise InputError(f"{name}.saif and whole.saif trace different nets or time scales")

    connected = {net for _, pins in netlist[2].values() for net in pins.values()} | set(netlist[1])
    missing = sorted(connected - set(nets))
    if missing:
        raise InputError(f"{len(missing)} nets of the netlist have no activity, first {missing[:5]}")
    # The trace counts the first value of a net at 0 ps as a transition from
    # zero. The trace closed at 1 ps holds exactly those, so they are taken off.
    write_activity(work / "whole.tsv", {name: (nets[name][0] - zero[2][name][0], nets[name][1]) for name in connected},
                   duration * scale, duration)
    length = end[0] - start[0]
    window_nets = {}
    for name in connected:
        toggles = end[2][name][0] - start[2][name][0]
        high = end[2][name][1] - start[2][name][1]
        window_nets[name] = (toggles, high)
    write_activity(work / "window.tsv", window_nets, length * scale, length)
    return len(connected)


# power

def power(args, work, name, threads):
    environment = dict(os.environ, WINDOW_POWER_ODB=str(args.odb), WINDOW_POWER_SPEF=str(args.spef),
                       WINDOW_POWER_ACTIVITY=str(work / f"{name}.tsv"),
                       WINDOW_POWER_INSTANCES=str(work / f"{name}_instances.tsv"),
                       WINDOW_POWER_CLOCKS=args.clocks)
    log = work / f"power_{name}.log"
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), ROOT / "flow/window_power.tcl"]
    with open(log, "w") as channel:
        result = subprocess.run([str(part) for part in command], cwd=ROOT, env=environment,
                                stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode:
        raise InputError(f"the power session {name} failed, see {log}")


# tables

def summary(cells, macro_figures):
    rows = {}
    for label, kinds in SUMMARY_KINDS:
        total = [0.0] * 4
        count = 0
        for row in cells.values():
            if row["kind"] in kinds:
                power_breakdown.add(total, row["power"])
                count += 1
        rows[label] = (count, total)
    fixed = sum(macro_figures[row["master"]] for row in cells.values() if row["kind"] == "sram") * 1e-3
    rows["SRAMs, fixed figures of the limits"] = (rows["SRAMs, views"][0], [0.0, 0.0, 0.0, fixed])
    total = [0.0] * 4
    for row in cells.values():
        power_breakdown.add(total, row["power"])
    total[3] += fixed
    rows["total"] = (sum(1 for row in cells.values() if row["kind"] != "physical"), total)
    return rows


def tables(args, work, window):
    kinds = power_breakdown.read_kinds(args.kinds)
    macro_figures = power_breakdown.read_macro_figures(args.limits)
    results = {}
    for name in WINDOWS:
        instances = power_breakdown.read_instances(work / f"{name}_instances.tsv")
        cells = power_breakdown.join(instances, kinds)
        output = power_breakdown.breakdown(
            cells, macro_figures, "SS", f"{args.run}, {'event window' if name == 'window' else 'whole simulation'}")[0]
        (work / f"tables_{name}.rst").write_text("\n".join(output))
        results[name] = summary(cells, macro_figures)

    period = (window["end_ps"] - window["start_ps"]) / window["cycles"]
    lines = [f"run {args.run}, SS, activity of test=workload" + (f" on {args.netlist}" if args.netlist else ""),
             f"simulation {window['simulation_ps'] / 1e3:.3f} ns, {window['rises']} core_clk cycles",
             f"window {window['start_ps'] / 1e3:.3f} to {window['end_ps'] / 1e3:.3f} ns, "
             f"{(window['end_ps'] - window['start_ps']) / 1e3:.3f} ns, {window['cycles']} core_clk cycles "
             f"of {period / 1e3:.4f} ns, {window['candidate_words']} candidate words",
             f"clocks: {args.clocks}", ""]
    header = f"{'kind':<54} {'cells':>7} {'whole (mW)':>11} {'window (mW)':>12} {'leakage (mW)':>17}"
    lines.append(header)
    for label in results["whole"]:
        count, whole = results["whole"][label]
        _, windowed = results["window"][label]
        leakage = f"{whole[2] * 1e3:.3f}/{windowed[2] * 1e3:.3f}" if label != "SRAMs, fixed figures of the limits" else ""
        lines.append(f"{label:<54} {count:>7,} {whole[3] * 1e3:>11.3f} {windowed[3] * 1e3:>12.3f} {leakage:>17}")
    standard = [sum(results[name][label][1][3] for label, _ in SUMMARY_KINDS[:4]) for name in WINDOWS]
    lines.append(f"{'standard cells (registers, clock, hold, other logic)':<54} {'':>7} "
                 f"{standard[0] * 1e3:>11.3f} {standard[1] * 1e3:>12.3f}")

    if args.report:
        report = json.loads(need_file(args.report).read_text())
        figures = report.get("figures", {})
        if "power_mw" not in figures or "workload_ns" not in figures:
            raise InputError(f"{args.report} has no power_mw or workload_ns")
        whole = results["whole"]["total"][1]
        lines += ["", "sign-off beside the whole simulation",
                  f"power_mw {figures['power_mw']:.3f}, here {whole[3] * 1e3:.3f} mW, "
                  f"difference {whole[3] * 1e3 - figures['power_mw']:+.3f} mW",
                  f"workload_ns {figures['workload_ns']:.3f}, here {window['simulation_ps'] / 1e3:.3f} ns"]
        for key, index in (("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2)):
            if key in figures:
                lines.append(f"{key} {figures[key]:.3f}, here {whole[index] * 1e3:.3f} mW")
    if args.signoff_instances:
        lines += ["", *compare_instances(args.signoff_instances, work / "whole_instances.tsv", kinds)]
    text = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(text)
    print(text, end="")


def compare_instances(signoff_path, whole_path, kinds):
    signoff = power_breakdown.read_instances(signoff_path)
    here = power_breakdown.read_instances(whole_path)
    if set(signoff) != set(here):
        raise InputError(f"{signoff_path} and {whole_path} list different instances "
                         f"({len(set(signoff) - set(here))} and {len(set(here) - set(signoff))} apart)")
    by_kind = {}
    for name, row in signoff.items():
        entry = by_kind.setdefault(kinds[name]["kind"], [0.0] * 8)
        for index in range(4):
            entry[index] += row["power"][index]
            entry[4 + index] += here[name]["power"][index]
    lines = ["instances.tsv of the sign-off beside this whole-simulation table, by kind (mW)",
             f"{'kind':<16} {'internal':>17} {'switching':>17} {'leakage':>17} {'total':>17}"]
    for kind in power_breakdown.KINDS:
        if kind in by_kind:
            entry = by_kind[kind]
            lines.append(f"{kind:<16} " + " ".join(f"{entry[index] * 1e3:>8.3f}/{entry[4 + index] * 1e3:<8.3f}"
                                                   for index in range(4)))
    worst = sorted(signoff, key=lambda name: -abs(signoff[name]["power"][3] - here[name]["power"][3]))[:5]
    lines.append("largest differences: " + ", ".join(
        f"{name} {signoff[name]['power'][3] * 1e6:.2f}/{here[name]['power'][3] * 1e6:.2f} uW" for name in worst))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="final.v of the routed block")
    parser.add_argument("--odb", type=Path, help="final.odb of the same block")
    parser.add_argument("--spef", type=Path, help="parasitics at SS")
    parser.add_argument("--kinds", type=Path, help="table of flow/power_kinds.tcl")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/gnf_engine.limits.toml")
    parser.add_argument("--report", type=Path, help="report.json of the sign-off, for comparison")
    parser.add_argument("--signoff-instances", type=Path, help="power/instances.tsv of the sign-off, for comparison")
    parser.add_argument("--work", type=Path, required=True, help="folder for the models, traces and tables")
    parser.add_argument("--run", default="")
    parser.add_argument("--clocks", choices=("none", "mode"), default="none",
                        help="none: every pin takes the simulated activity; mode: the clocks of func.sdc are defined")
    parser.add_argument("--from", dest="first", choices=STAGES, default="models",
                        help="start at this stage, with the files of the earlier ones in the work folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    stages = STAGES[STAGES.index(args.first):]
    try:
        if {"models", "build", "activity"} & set(stages):
            need_argument(args.netlist, "--netlist")
        netlist = None
        if {"models", "activity"} & set(stages):
            started = time.time()
            netlist = read_netlist(args.netlist)
            print(f"netlist: {len(netlist[2]):,} instances, {len(netlist[1])} port bits "
                  f"({time.time() - started:.0f} s)", flush=True)
        if "models" in stages:
            count, empty, sources = write_models(netlist, work)
            print(f"models: {count} cells from Liberty, {empty} without pins, {len(sources)} from the project", flush=True)
        if "build" in stages:
            started = time.time()
            build(args.netlist, work, args.threads)
            print(f"build: {time.time() - started:.0f} s", flush=True)
        if "simulate" in stages:
            started = time.time()
            simulate(work, None, "whole")
            window = read_window(work / "whole.log")
            with concurrent.futures.ThreadPoolExecutor(3) as pool:
                list(pool.map(lambda item: simulate(work, *item),
                              ((1, "zero"), (window["start_ps"], "start"), (window["end_ps"], "end"))))
            print(f"simulate: {time.time() - started:.0f} s", flush=True)
        window = read_window(work / "whole.log")
        (work / "window.json").write_text(json.dumps(window, indent=1) + "\n")
        if "power" in stages:
            need_argument(args.odb, "--odb")
            need_argument(args.spef, "--spef")
        need_argument(args.kinds, "--kinds")
        need_argument(args.limits, "--limits")
        if "activity" in stages:
            started = time.time()
            count = activity(work, netlist, window)
            print(f"activity: {count:,} nets ({time.time() - started:.0f} s)", flush=True)
        if "power" in stages:
            started = time.time()
            with concurrent.futures.ThreadPoolExecutor(2) as pool:
                list(pool.map(lambda name: power(args, work, name, max(1, args.threads // 2)), WINDOWS))
            print(f"power: {time.time() - started:.0f} s", flush=True)
        tables(args, work, window)
    except InputError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
