#!/usr/bin/env python3

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "2", os.path.abspath(__file__), *sys.argv[1:]])

SHARE = 0.30

if len(sys.argv) != 3:
    sys.exit("usage: damage.py PLACED.odb DAMAGED.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# LVT logic cells swapped for their SLVT twins until SLVT is 30% of the cells
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
wanted = int(SHARE * len(cells)) + 1
swapped = 0
for inst in cells:
    if slvt >= wanted:
        break
    name = inst.getMaster().getName()
    if not name.endswith("_L"):
        continue
    twin = db.findMaster(name[:-2] + "_SL")
    if twin is None or not inst.swapMaster(twin):
        continue
    slvt += 1
    swapped += 1
if slvt < wanted:
    sys.exit(f"only {slvt} of {len(cells)} cells could be made SLVT")

odb.write_db(db, sys.argv[2])
print(f"wrote {sys.argv[2]}: {swapped} LVT cells swapped to SLVT, {slvt} of {len(cells)} cells now SLVT")
