#!/usr/bin/env python3
# Deliberate test bug: a sign-off report whose top drops 2.3% at peak, so that
# with any partition the sum at 1.25 times peak passes 3%.

import json
import sys
from pathlib import Path

path = Path(sys.argv[1])
path.parent.mkdir(parents=True, exist_ok=True)
path.write_text(json.dumps({"figures": {"ir_drop_pct": 2.3}}) + "\n")
print(f"{path}: ir_drop_pct 2.3")
