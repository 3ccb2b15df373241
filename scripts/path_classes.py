#!/usr/bin/env python3
"""Classes the failing setup endpoints that scripts/path_classes.tcl lists.

The classes are those of the speed grade's path table, tried in this order:
  clock gates     the endpoint is a clock gate's enable
  port paths      the path starts at an input port or ends at an output port
  channels        the path starts or ends at a partition pin: list broadcast,
                  list acknowledge, parity, age and BIST bits across the channels
  counters        the endpoint is a status counter of the configuration unit
  engine          the path starts or ends in the insert engine or its shadow
  other           anything else

Each line of an input file is 'slack_ps startpoint endpoint launch_ps
required_ps'; lines starting with '#' are comments. A line that does not read
so stops the script.
"""

import argparse
import re
import sys
from collections import OrderedDict

CLASSES = OrderedDict([
    ("clock gates", "a clock gate's enable"),
    ("port paths", "from an input port or to an output port"),
    ("channels", "to or from a partition pin across the channels"),
    ("counters", "into a status counter"),
    ("engine", "engine search and shadow reads"),
    ("other", "anything else"),
])


def is_port(name):
    return "/" not in name


def classify(start, end):
    # the kit's clock gates take their enables on ENA and SE
    if re.search(r"/(ENA|SE)$", end):
        return "clock gates"
    if is_port(start) or is_port(end):
        return "port paths"
    if re.match(r"u_replica\d", start) or re.match(r"u_replica\d", end):
        return "channels"
    if re.search(r"(^|\.)u_config\.g_counter", end):
        return "counters"
    if start.startswith("u_engine") or end.startswith("u_engine"):
        return "engine"
    return "other"


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                sys.exit(f"path classes: FAIL: {path}:{number} does not read as 5 fields: {line.strip()}")
            try:
                slack, launch, required = float(words[0]), float(words[3]), float(words[4])
            except ValueError:
                sys.exit(f"path classes: FAIL: {path}:{number} has no numbers where expected: {line.strip()}")
            rows.append((slack, words[1], words[2], launch, required))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lists", nargs="+", help="MODE=FILE, one per mode")
    parser.add_argument("--examples", type=int, default=2)
    args = parser.parse_args()

    print(f"{'mode':6} {'class':12} {'endpoints':>9} {'worst ps':>9} {'total ps':>10}  worst endpoints")
    for item in args.lists:
        if "=" not in item:
            sys.exit(f"path classes: FAIL: expected MODE=FILE, got {item}")
        mode, path = item.split("=", 1)
        rows = read(path)
        groups = OrderedDict((name, []) for name in CLASSES)
        for row in rows:
            groups[classify(row[1], row[2])].append(row)
        for name, members in groups.items():
            if not members:
                print(f"{mode:6} {name:12} {0:9d} {'-':>9} {'-':>10}")
                continue
            members.sort()
            worst = members[0][0]
            total = sum(row[0] for row in members if row[0] < 0)
            examples = "; ".join(f"{row[1]} -> {row[2]}" for row in members[:args.examples])
            print(f"{mode:6} {name:12} {len(members):9d} {worst:9.1f} {total:10.1f}  {examples}")
        print(f"{mode:6} {'all':12} {len(rows):9d}")


if __name__ == "__main__":
    main()
