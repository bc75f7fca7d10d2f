#!/usr/bin/env python3

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__), *sys.argv[1:]])

CHAIN = "7"
POSITIONS = (100, 102)

if len(sys.argv) != 4:
    sys.exit("usage: damage.py STITCHED.odb CHAINS.tsv DAMAGED.odb")
stitched, table, damaged = sys.argv[1:]

names = {}
with open(table) as handle:
    handle.readline()
    for line in handle:
        chain, position, name = line.rstrip("\n").split("\t")
        if chain == CHAIN and int(position) in POSITIONS:
            names[int(position)] = name
if len(names) != len(POSITIONS):
    sys.exit(f"chain {CHAIN} in {table} has no flip-flops at positions {POSITIONS}")

db = odb.dbDatabase.create()
odb.read_db(db, stitched)
block = db.getChip().getBlock()

# Swapping the scan inputs of positions 100 and 102 takes 100 and 101 off the
# chain in a loop of their own, so the chain is two shorter and keeps its
# polarity, which only the length check can see.
pins = []
for position in POSITIONS:
    inst = block.findInst(names[position])
    if inst is None:
        sys.exit(f"{names[position]} is not in {stitched}")
    pins.append(inst.findITerm("SI"))
nets = [pin.getNet() for pin in pins]
for pin in pins:
    pin.disconnect()
pins[0].connect(nets[1])
pins[1].connect(nets[0])

odb.write_db(db, damaged)
print(f"wrote {damaged}: scan inputs of chain {CHAIN} positions {POSITIONS[0]} and {POSITIONS[1]} swapped")
