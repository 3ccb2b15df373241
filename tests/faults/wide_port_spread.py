#!/usr/bin/env python3
# Deliberate test bug: the top's sign-off report says that its port registers
# lie 60 ps from their mean clock arrival, over the 50 ps bar.

import json
import sys
from pathlib import Path

path = Path(sys.argv[1])
report = json.loads(path.read_text())
report["figures"]["port_skew_ns"] = 0.060
path.write_text(json.dumps(report) + "\n")
print(f"{path}: port_skew_ns 0.060")
