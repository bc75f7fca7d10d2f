#!/usr/bin/env python3

import math
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "2", os.path.abspath(__file__), *sys.argv[1:]])

TOLERANCE_UM = 1.0
COLUMNS = ["instance", "group", "x_um", "y_um", "orient"]
LANE_BITS = 32 * (8 + 8 + 16 + 24)
NODE_BITS = 16 * 8 * (8 + 8 + 12)
SELECT_BITS = 8
WORST_SHOWN = 10


def fail(message):
    print(f"check_slots: FAIL: {message}")
    sys.exit(1)


def read_slots(path):
    """Slot origins by instance name, in microns."""
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the header {' '.join(COLUMNS)}")
    slots = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number} has {len(fields)} fields: {line!r}")
        name, group, x, y, orient = fields
        if name in slots:
            fail(f"{path} line {number} names {name} a second time")
        try:
            slots[name] = (group, float(x), float(y))
        except ValueError:
            fail(f"{path} line {number} has no position in microns: {line!r}")
    return slots


if len(sys.argv) != 3:
    sys.exit("usage: check_slots.py PLACED.odb SLOTS.tsv")
database_path, table_path = sys.argv[1:]
for path in (database_path, table_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

slots = read_slots(table_path)
if len(slots) != LANE_BITS + NODE_BITS + SELECT_BITS:
    fail(f"{table_path} has {len(slots)} slots, the slice plan {LANE_BITS + NODE_BITS + SELECT_BITS} "
         f"({LANE_BITS} lane, {NODE_BITS} node file and {SELECT_BITS} gather select register bits)")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{database_path} holds no design")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

# distance of each register's origin from its slot
missing = []
unplaced = []
distances = []
for name, (group, x, y) in slots.items():
    inst = block.findInst(name)
    if inst is None:
        missing.append(name)
        continue
    if not inst.isPlaced():
        unplaced.append(name)
        continue
    inst_x, inst_y = inst.getLocation()
    distance = math.hypot(inst_x / dbu - x, inst_y / dbu - y)
    distances.append((distance, name, group, inst_x / dbu, inst_y / dbu, x, y))

distances.sort(reverse=True)
far = [row for row in distances if row[0] > TOLERANCE_UM]
shown = far[:WORST_SHOWN] if far else distances[:3]
print(f"check_slots: {block.getName()} in {database_path}, slots from {table_path}")
print(f"{'distance_um':>11}  {'instance at x, y':<28} {'slot x, y':<20} instance")
for distance, name, group, inst_x, inst_y, x, y in shown:
    print(f"{distance:11.3f}  {inst_x:9.3f}, {inst_y:9.3f}       {x:9.3f}, {y:9.3f}  {name} ({group})")
for name in missing[:WORST_SHOWN]:
    print(f"{'missing':>11}  {name}")
for name in unplaced[:WORST_SHOWN]:
    print(f"{'unplaced':>11}  {name}")

worst = distances[0][0] if distances else 0.0
print(f"check_slots: {len(slots)} slot registers, {len(missing)} missing, {len(unplaced)} unplaced, "
      f"{len(far)} over {TOLERANCE_UM:g} um, worst {worst:.3f} um")
if missing or unplaced or far:
    fail(f"{len(missing) + len(unplaced) + len(far)} slot registers are missing, unplaced or away from their slots")
print("check_slots: PASS")
