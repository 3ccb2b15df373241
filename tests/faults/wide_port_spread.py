#!/usr/bin/env python3
# Deliberate test bug: a sign-off report whose top port registers lie 60 ps
# from their mean clock arrival, over the 50 ps bar.

import json
import sys
from pathlib import Path

path = Path(sys.argv[1])
path.parent.mkdir(parents=True, exist_ok=True)
path.write_text(json.dumps({"figures": {"port_skew_ns": 0.060}}) + "\n")
print(f"{path}: port_skew_ns 0.060")
