#!/usr/bin/env python3

import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: damage.py RTL_DIR DAMAGED_DIR")
source, target = Path(sys.argv[1]), Path(sys.argv[2])
if not (source / "candidate_sorter.sv").is_file():
    sys.exit(f"{source} holds no candidate_sorter.sv")
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

# candidate valid register left out of the core reset
sorter = target / "candidate_sorter.sv"
lines = sorter.read_text().splitlines(keepends=True)
kept = [line for line in lines if line.strip() != "output_valid_q <= 1'b0;"]
if len(lines) - len(kept) != 1:
    sys.exit(f"expected one reset assignment of output_valid_q in {sorter}, found {len(lines) - len(kept)}")
sorter.write_text("".join(kept))
print(f"wrote {target}: output_valid_q in candidate_sorter no longer reset")
