#!/usr/bin/env python3
"""Write a top's partition power from the partition's own power run, or check it."""

import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^macro_mw\.mts_replica = ([0-9.]+)$", re.M)


def fail(message):
    print(f"partition power: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the partition's report.json")
    parser.add_argument("--config", required=True, help="the top's configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds another figure")
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"the power check of {args.report} did not pass")
    try:
        figure = float(check["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{args.report} has no power_mw")

    path = Path(args.config)
    text = path.read_text()
    matches = LINE.findall(text)
    if len(matches) != 1:
        fail(f"{path} must hold exactly one macro_mw.mts_replica line, holds {len(matches)}")
    wanted = f"{figure:.3f}"
    if args.check:
        if matches[0] != wanted:
            fail(f"{path} counts a partition at {matches[0]} mW, its run at {wanted} mW")
        print(f"partition power: PASS: {path} counts a partition at {wanted} mW, as its run")
        return
    path.write_text(LINE.sub(f"macro_mw.mts_replica = {wanted}", text))
    print(f"partition power: {path} counts a partition at {wanted} mW")


if __name__ == "__main__":
    main()
