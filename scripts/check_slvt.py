#!/usr/bin/env python3

import os
import re
import sys
from collections import Counter

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "2", os.path.abspath(__file__), *sys.argv[1:]])

SLVT_LIMIT_PCT = 25.0
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Taps, fillers and decaps are left out, because they hold no logic and fill
# whatever room placement leaves. Tie cells, clock buffers and every other
# cell of the row library count.
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"check_slvt: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    sys.exit("usage: check_slvt.py PLACED.odb")
database_path = sys.argv[1]
if not os.path.isfile(database_path):
    fail(f"{database_path} is missing")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{database_path} holds no design")
block = chip.getBlock()

# threshold flavor of each standard cell, from its master's name
flavors = Counter()
left_out = Counter()
unknown = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.getType().startswith("CORE"):
        continue
    name = master.getName()
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
        left_out[master.getType()] += 1
        continue
    suffix = re.search(r"_ASAP7_75t_(\w+)$", name)
    if suffix is None or suffix.group(1) not in FLAVORS:
        unknown[name] += 1
        continue
    flavors[FLAVORS[suffix.group(1)]] += 1

if unknown:
    fail(f"no threshold flavor in the names of {sum(unknown.values())} cells: "
         + ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5)))
counted = sum(flavors.values())
if counted == 0:
    fail(f"{database_path} has no standard cells")

percent = 100.0 * flavors["SLVT"] / counted
print(f"check_slvt: {block.getName()} in {database_path}")
print(f"check_slvt: {counted} standard cells counted, "
      + ", ".join(f"{flavor} {flavors[flavor]}" for flavor in FLAVORS.values()))
print("check_slvt: left out "
      + (", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items())) or "nothing"))
print(f"check_slvt: SLVT {percent:.2f}% of standard cells (limit {SLVT_LIMIT_PCT:g}%)")
if percent > SLVT_LIMIT_PCT:
    fail(f"SLVT is {percent:.2f}% of the standard cells, over {SLVT_LIMIT_PCT:g}%")
print("check_slvt: PASS")
