#!/usr/bin/env python3

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: damage.py GOOD.lef DAMAGED.lef")
text = Path(sys.argv[1]).read_text()

# one stub pin moved 0.672 um south along the west edge, two pin pitches
block = re.search(r"  PIN stub_endcap_valid\n.*?  END stub_endcap_valid\n", text, re.S)
if block is None:
    sys.exit(f"damage.py: {sys.argv[1]} has no pin stub_endcap_valid")
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = block.group(0).replace(rect.group(0), f"RECT  {x1:g} {y1 - 0.672:g} {x2:g} {y2 - 0.672:g} ;")
Path(sys.argv[2]).write_text(text.replace(block.group(0), moved))
print(f"wrote {sys.argv[2]}: stub_endcap_valid moved from y = {y1:g} to {y1 - 0.672:g} um")
