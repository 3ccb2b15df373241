#!/usr/bin/env python3
# Deliberate test bug: the lowest partition of the top DEF moves 4 um north,
# which widens the south channel beyond its limit.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
partition = sys.argv[2] if len(sys.argv) > 2 else "mts_replica"
text = path.read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placements = list(re.finditer(rf"(- \S+ {partition} \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", text))
if not placements:
    sys.exit(f"{path}: no placed {partition}")
lowest = min(placements, key=lambda match: int(match.group(3)))
moved = f"{lowest.group(1)}{lowest.group(2)} {int(lowest.group(3)) + int(4 * units)}{lowest.group(4)}"
path.write_text(text[:lowest.start()] + moved + text[lowest.end():])
print(f"{path}: {lowest.group(1).split()[1]} moved 4 um north")
