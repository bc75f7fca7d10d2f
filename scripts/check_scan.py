#!/usr/bin/env python3

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
THREADS = 3
CHAINS = 16
FABRIC_CHAIN = 15
MARGIN_CYCLES = 64

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CLOCK_GATE_PINS = ["CLK", "ENA", "GCLK", "SE"]

# read_liberty leaves out the clock gate, whose latch is a statetable
CLOCK_GATE_MODEL = """module {name} (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
"""


class ScanError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=log.parent)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
        except OSError as error:
            raise ScanError(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))


def counted(number, noun):
    return f"{number} {noun} is" if number == 1 else f"{number} {noun}s are"


def read_chain_table(path):
    if not path.is_file():
        raise ScanError(f"chain table {path} is missing")
    members = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise ScanError(f"{path} does not start with the header chain, position, instance")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise ScanError(f"{path} line {number} is not parsed: {line!r}")
        members.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))

    missing = [chain for chain in range(CHAINS) if chain not in members]
    if missing:
        raise ScanError(f"{counted(len(missing), 'chain')} missing from {path}: {', '.join(map(str, missing))}")
    extra = sorted(set(members) - set(range(CHAINS)))
    if extra:
        raise ScanError(f"{path} lists {counted(len(extra), 'chain')} beyond the {CHAINS} of the design: "
                        f"{', '.join(map(str, extra))}")

    chains = {}
    for chain in range(CHAINS):
        positions = sorted(position for position, _ in members[chain])
        if positions != list(range(len(positions))):
            raise ScanError(f"chain {chain} in {path} does not count its positions from 0 without gaps")
        chains[chain] = [name for _, name in sorted(members[chain])]
    return chains


def check_membership(chains, scan_flops):
    seen = {}
    for chain, names in chains.items():
        for name in names:
            if name in seen:
                raise ScanError(f"{name} is in chain {seen[name]} and chain {chain}")
            seen[name] = chain
    unknown = [name for name in seen if name not in scan_flops]
    if unknown:
        raise ScanError(f"{counted(len(unknown), 'flip-flop')} of the chain table not among the scan "
                        f"flip-flops of the database, first {unknown[0]}")
    left_out = [name for name in scan_flops if name not in seen]
    if left_out:
        raise ScanError(f"{counted(len(left_out), 'scan flip-flop')} on no chain of the table, first {left_out[0]}")


def write_models(masters, work):
    flavours = set()
    for name in masters:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match:
            if match.group(1) not in FLAVOURS:
                raise ScanError(f"{name} has an unknown threshold flavour")
            flavours.add(FLAVOURS[match.group(1)])

    # functional models of the standard cells
    libraries = []
    for flavour in sorted(flavours):
        for group in LIBRARY_GROUPS:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no {group} {flavour} Liberty file under {PLATFORM / 'lib' / 'NLDM'}")
            libraries.append(found[0])
    cells = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {cells}\n"
    (work / "cells.ys").write_text(script)
    if cells.exists():
        cells.unlink()
    run(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(work / "cells.ys")],
        work / "cells.stdout", 600)
    modeled = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", cells.read_text(), re.M))

    sources = [cells]
    for name, pins in masters.items():
        if name.startswith("ICG"):
            if sorted(pins) != CLOCK_GATE_PINS:
                raise ScanError(f"{name} has pins {', '.join(pins)}, not those of the clock gate model")
            model = work / f"{name}.sv"
            model.write_text(CLOCK_GATE_MODEL.format(name=name))
            sources.append(model)
        elif name.startswith("fakeram7_"):
            model = ROOT / "tb" / "macros" / f"{name}.sv"
            if not model.is_file():
                raise ScanError(f"no model of {name} in {model.parent}")
            sources.append(model)
        elif name not in modeled:
            raise ScanError(f"no functional model of {name} came from the Liberty files")
    return sources


def locate_pattern(outputs, pattern, chain, longest):
    bits_in = [(word >> chain) & 1 for word in pattern]
    bits_out = [(word >> chain) & 1 for word in outputs]
    for delay in range(1, 2 * longest + MARGIN_CYCLES):
        compared = [(bits_out[cycle], bits_in[cycle - delay])
                    for cycle in range(delay, min(len(bits_out), delay + len(bits_in)))]
        if len(compared) < MARGIN_CYCLES:
            break
        for inverted in (0, 1):
            if all(out == (source ^ inverted) for out, source in compared):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("database", nargs="?", default="build/flow/final.odb",
                        help="stitched database (default build/flow/final.odb)")
    parser.add_argument("--chains", help="chain table (default chains.tsv beside the database)")
    parser.add_argument("--build", default="build/scan", help="folder for the netlist, models and logs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift pattern")
    args = parser.parse_args()

    database = Path(args.database).resolve()
    table = Path(args.chains).resolve() if args.chains else database.parent / "chains.tsv"
    work = Path(args.build).resolve()
    started = time.monotonic()

    try:
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} is not on PATH")
        if not database.is_file():
            raise ScanError(f"database {database} is missing")
        work.mkdir(parents=True, exist_ok=True)
        chains = read_chain_table(table)

        # gate netlist of the database
        for name in ("netlist.v", "masters.tsv", "scan_flops.txt"):
            (work / name).unlink(missing_ok=True)
        env = dict(os.environ, SCAN_DATABASE=str(database), SCAN_OUTPUT_DIR=str(work))
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS),
             str(ROOT / "scripts" / "scan_netlist.tcl")], work / "netlist.log", 600, env)
        for name in ("netlist.v", "masters.tsv", "scan_flops.txt"):
            if not (work / name).is_file():
                raise ScanError(f"openroad wrote no {name}, see {work / 'netlist.log'}")
        masters = {}
        for line in (work / "masters.tsv").read_text().splitlines():
            name, _, pins = line.split("\t")
            masters[name] = pins.split(",")
        scan_flops = set((work / "scan_flops.txt").read_text().splitlines())
        check_membership(chains, scan_flops)

        sources = write_models(masters, work)

        # shift pattern, one word a cycle with bit n for chain n
        lengths = [len(chains[chain]) for chain in range(CHAINS)]
        longest = max(lengths)
        generator = random.Random(args.seed)
        pattern = [generator.getrandbits(CHAINS) for _ in range(2 * longest + MARGIN_CYCLES)]
        (work / "lengths.txt").write_text("".join(f"{length}\n" for length in lengths))
        (work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))

        # The simulation runs for a fraction of a second, so the model is
        # compiled without optimization, which takes a quarter of the time.
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
             "--top-module", "scan_tb", "--Mdir", str(objects), "-o", "scan_sim",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             str(ROOT / "tb" / "scan_tb.sv"), str(work / "netlist.v"), *map(str, sources)],
            work / "verilator.log", 3600)
        built = time.monotonic()

        trace = work / "trace.hex"
        trace.unlink(missing_ok=True)
        run([str(objects / "scan_sim"), f"+lengths={work / 'lengths.txt'}",
             f"+pattern={work / 'pattern.hex'}", f"+trace={trace}"], work / "simulation.log", 1200)
        simulated = time.monotonic()

        # results of the testbench
        results = {}
        ended = False
        for line in (work / "simulation.log").read_text(errors="replace").splitlines():
            if not line.startswith("SCAN"):
                continue
            match = re.fullmatch(r"SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", line)
            if match:
                chain, length, checked, mismatches, first = map(int, match.groups())
                results[chain] = (length, checked, mismatches, first)
            elif re.fullmatch(r"SCAN END cycles \d+", line):
                ended = True
            else:
                raise ScanError(f"unparsed line in {work / 'simulation.log'}: {line}")
        if not ended or sorted(results) != list(range(CHAINS)):
            raise ScanError(f"the testbench reported {len(results)} of {CHAINS} chains, see {work / 'simulation.log'}")
        outputs = [int(word, 16) for word in trace.read_text().split()]
    except ScanError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    lines = [f"database {database}", f"chain table {table}",
             f"{len(pattern)} pattern bits a chain, seed {args.seed}, {len(outputs)} shift cycles at 10 ns", "",
             f"{'chain':<6} {'clock':<9} {'length':>6}  result"]
    failed = []
    for chain in range(CHAINS):
        length, checked, mismatches, first = results[chain]
        clock = "fab_clk" if chain == FABRIC_CHAIN else "core_clk"
        if length != lengths[chain]:
            note = f"FAIL  the testbench read length {length}, the table has {lengths[chain]}"
        elif checked != len(pattern):
            note = f"FAIL  {checked} of {len(pattern)} bits checked"
        elif mismatches:
            found = locate_pattern(outputs, pattern, chain, longest)
            if found is None:
                where = "no shifted copy of the pattern leaves the chain"
            else:
                delay, inverted = found
                where = f"the pattern leaves after {delay} cycles{' inverted' if inverted else ''}"
            note = (f"FAIL  {mismatches} of {checked} bits wrong from cycle {first}, {where}, "
                    f"expected after {length}{' inverted' if length % 2 else ''}")
        else:
            note = "PASS"
        if note != "PASS":
            failed.append(chain)
        lines.append(f"{chain:<6} {clock:<9} {length:>6}  {note}")
    lines.append("")
    lines.append(f"netlist and build {built - started:.0f} s, simulation {simulated - built:.0f} s")
    if failed:
        lines.append(f"SCAN FAIL: {'chains' if len(failed) > 1 else 'chain'} {', '.join(map(str, failed))} "
                     f"{'do' if len(failed) > 1 else 'does'} not return the pattern")
    else:
        lines.append(f"SCAN PASS: {CHAINS} chains, {sum(lengths)} flip-flops")
    report = "\n".join(lines) + "\n"
    (work / "scan_report.txt").write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
