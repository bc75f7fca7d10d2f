#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"


def pending_keys():
    keys = {}
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            words = line.split(None, 1)
            if words and ":" not in words[0] and "/" not in words[0]:
                keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def scan_command(scripts, build):
    script = scripts[0]
    runner = {".py": [sys.executable], ".sh": ["bash"]}
    return [*runner.get(script.suffix, []), str(script), str(build / "final.odb"),
            "--chains", str(build / "chains.tsv"), "--build", "build/scan"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow")
    args = parser.parse_args()
    build = Path(args.build)

    # the scan shift simulation, whatever its language
    scan_scripts = sorted(path for path in (ROOT / "scripts").glob("check_scan.*") if path.is_file())

    checks = [
        ("check_floorplan", [sys.executable, "scripts/check_floorplan.py", str(build / "final.odb")]),
        ("check_slots", [sys.executable, "scripts/check_slots.py", str(build / "final.odb"), str(build / "slots.tsv")]),
        ("check_slots_place", [sys.executable, "scripts/check_slots.py", str(build / "7_place.odb"), str(build / "slots.tsv")]),
        ("check_slvt", [sys.executable, "scripts/check_slvt.py", str(build / "final.odb")]),
        ("check_xprop", ["bash", "scripts/check_xprop.sh", "--build", "build/xprop"]),
        ("check_scan", scan_command(scan_scripts, build) if scan_scripts else None),
        # the hand-off views against the GDS and the routed database they came from
        ("check_views", [sys.executable, "scripts/readback_views.py", "--views", str(build / "views"),
                         "--gds", str(build / "final.gds"), "--odb", str(build / "final.odb"), "--spef", str(build),
                         "--build", "build/readback", "--threads", "8"]),
        # every clock-tree pin against the clock-path limit of its clock, in both modes at every corner
        ("check_clock_transition", [sys.executable, "scripts/clock_pins.py", "--reports", str(build / "reports"), "--check"]),
        # each ECO round that routed moved no wire of a net it was not asked to route
        ("check_eco", [sys.executable, "scripts/check_eco.py", "--reports", str(build / "reports")]),
        # the threshold-voltage swap moved no cell and no wire, and changed masters only between flavours
        ("check_vt_swap", [sys.executable, "scripts/check_vt_swap.py", str(build / "12_eco.def"), str(build / "final.def")]),
    ]

    pending = pending_keys()
    failed, opened = [], []
    for key, command in checks:
        if command is None:
            print(f"{key}: FAIL, no scripts/check_scan.* exists to run")
            status = 1
        else:
            print(f"{key}: {' '.join(command)}", flush=True)
            try:
                status = subprocess.run(command, cwd=ROOT).returncode
            except OSError as error:
                print(f"{key}: could not start: {error}")
                status = 1
        if status == 0:
            print(f"{key}: PASS")
            if key in pending:
                failed.append(key)
                print(f"{key}: listed in signoff/pending, but it passes")
        elif key in pending:
            opened.append(key)
            print(f"{key}: OPEN (pending: {pending[key]})")
        else:
            failed.append(key)
            print(f"{key}: FAIL")

    print(f"own checks: {len(checks) - len(failed) - len(opened)} passed, {len(opened)} open, "
          f"{len(failed)} failed{': ' + ', '.join(failed) if failed else ''}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
