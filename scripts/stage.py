#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def fingerprint(inputs, command):
    lines = []
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        lines.append(f"{digest(path)}  {path}")
    lines.append(f"command  {' '.join(' '.join(command).split())}")
    return "\n".join(lines) + "\n"


def main():
    if "--" not in sys.argv:
        sys.exit("stage: give the command after --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command given")

    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    args = parser.parse_args(sys.argv[1:split])

    stamp_dir = os.path.join(args.build, "stamps")
    log_dir = os.path.join(args.build, "logs")
    os.makedirs(stamp_dir, exist_ok=True)
    os.makedirs(log_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, args.name + ".sha256")
    log = os.path.join(log_dir, args.name + ".log")

    # a stage reruns on a change of content, never of date alone
    wanted = fingerprint(args.inputs, command)
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            recorded = handle.read()
        if recorded == wanted and all(os.path.exists(path) for path in args.outputs):
            print(f"{args.name}: inputs unchanged, outputs kept")
            return 0
        changed = sorted(set(wanted.splitlines()) - set(recorded.splitlines()))
        for line in changed:
            print(f"{args.name}: changed {line.split(None, 1)[-1][:160]}")

    # drop the stamp first, so an interrupted run is never taken as done
    if os.path.exists(stamp):
        os.remove(stamp)

    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            handle.flush()
        returncode = process.wait()
    elapsed = time.time() - start

    if returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-25:]
        sys.stderr.write("".join(tail))
        sys.stderr.write(f"{args.name}: FAILED with exit code {returncode} after {elapsed:.0f} s, see {log}\n")
        return returncode

    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.stderr.write(f"{args.name}: FAILED, the command left no {' '.join(missing)}\n")
        return 1

    # the stamp records the inputs as they were when the run started
    with open(stamp, "w") as handle:
        handle.write(wanted)
    with open(os.path.join(log_dir, "times.tsv"), "a") as handle:
        handle.write(f"{args.name}\t{elapsed:.0f}\t{time.strftime('%Y-%m-%d %H:%M:%S')}\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
