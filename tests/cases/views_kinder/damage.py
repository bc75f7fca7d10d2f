#!/usr/bin/env python3
"""Make the late model of one corner kinder than the routed block on one output.

Copies a views folder and lowers the late clock-to-output tables (cell_rise
and cell_fall) of one output pin by the guard of scripts/bound_views.py plus
1 ps, so that the model reads that output about 1 ps earlier than the routed
database. scripts/readback_views.py must fail on the copy, naming that pin.
"""
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from bound_views import GUARD_PS  # noqa: E402

if len(sys.argv) != 5:
    sys.exit("usage: damage.py VIEWS DAMAGED_VIEWS CORNER PIN")
source, target, corner, pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
path = target / f"gnf_engine_{corner}_late.lib"
text = path.read_text()
block = re.search(r'    pin\("' + re.escape(pin) + r'"\) \{\n.*?\n    \}\n', text, re.S)
if block is None or "direction : output;" not in block.group(0):
    sys.exit(f"damage.py: {path} has no output pin {pin}")
shift = GUARD_PS + 1.0


def lower(match):
    values = [float(value) - shift for value in match.group(2).split(",")]
    return match.group(1) + ", ".join(f"{value:.5f}" for value in values) + match.group(3)


damaged, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\n\s*index_1\("[^"]*"\);\n\s*values\(")([^"]*)("\);)',
                         lower, block.group(0))
if count != 2:
    sys.exit(f"damage.py: {pin} has {count} clock-to-output tables, expected 2")
path.write_text(text.replace(block.group(0), damaged))
print(f"wrote {path}: late clock to output of {pin} lowered by {shift:g} ps")
