#!/usr/bin/env python3
# Deliberate test bug: the top's sign-off report says that it drops 2.3% at
# peak, so that with any partition the sum at 1.25 times peak passes 3%.

import json
import sys
from pathlib import Path

path = Path(sys.argv[1])
report = json.loads(path.read_text())
report["figures"]["ir_drop_pct"] = 2.3
path.write_text(json.dumps(report) + "\n")
print(f"{path}: ir_drop_pct 2.3")
