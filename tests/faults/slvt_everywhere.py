#!/usr/bin/env python3
# Deliberate test bug: every LVT cell of a netlist becomes its SLVT twin, as a
# blanket swap would make it, so that the level's SLVT share passes 28%.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
swapped, count = re.subn(r"^(\s+\w+_ASAP7_75t_)L(\s)", r"\1SL\2", text, flags=re.M)
if count == 0:
    sys.exit(f"{path}: no LVT cell found")
path.write_text(swapped)
print(f"{path}: {count} LVT cells swapped to SLVT")
