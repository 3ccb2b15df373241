#!/usr/bin/env python3
# Deliberate test bug: the fast Liberty view takes the slow view's tables, as
# a session with several corners loaded writes it, so the fast clock to output
# equals the slow one.

import re
import sys
from pathlib import Path

fast = Path(sys.argv[1])
slow = Path(sys.argv[2])
text = slow.read_text()
library = re.search(r"^library \((\w+)_slow\)", text, re.M)
if not library:
    sys.exit(f"{slow}: no slow library")
fast.write_text(text.replace(f"library ({library.group(1)}_slow)", f"library ({library.group(1)}_fast)", 1))
print(f"{fast}: slow tables under the fast library's name")
