#!/usr/bin/env python3
# Deliberate test bug: the partition's parasitics keep only their first net,
# so its other nets would be timed as ideal wires.

import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
first = text.find("*D_NET")
second = text.find("*D_NET", first + 1)
if first < 0 or second < 0:
    sys.exit(f"{path}: fewer than two nets")
path.write_text(text[:second])
print(f"{path}: {text.count('*D_NET') - 1} of its nets removed")
