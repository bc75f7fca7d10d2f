#!/usr/bin/env python3

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "2", os.path.abspath(__file__), *sys.argv[1:]])

if len(sys.argv) != 4:
    sys.exit("usage: damage.py PLACED.odb SLOTS.tsv DAMAGED.odb")
placed, table, damaged = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# first register of the slot table moved 2 um east
with open(table) as handle:
    handle.readline()
    name = handle.readline().split("\t")[0]
inst = block.findInst(name)
if inst is None:
    sys.exit(f"{name} is not in {placed}")
status = inst.getPlacementStatus()
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 2 * dbu, y)
inst.setPlacementStatus(status)

odb.write_db(db, damaged)
print(f"wrote {damaged}: {name} moved from x = {x / dbu:.3f} to {x / dbu + 2:.3f} um")
