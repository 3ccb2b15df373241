#!/usr/bin/env python3
# Deliberate test bug: every clock gate of a netlist gets its test enable tied
# low, so the flops behind the gates stop during scan shift while the chains
# stay stitched.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
gate = re.compile(r"(ICGx\w+\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
count = 0


def tie_low(match):
    global count
    count += 1
    body = re.sub(r"\.SE\s*\([^)]*\)", ".SE(1'b0)", match.group(2))
    return match.group(1) + body + match.group(3)


path.write_text(gate.sub(tie_low, text))
print(f"{path}: test enable tied low on {count} clock gates")
if count == 0:
    sys.exit(1)
