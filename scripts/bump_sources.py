#!/usr/bin/env python3
"""Write the top's drop-analysis feed points from the bump places of its power grid."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from layout_files import read_settings, setting_float  # noqa: E402

BEGIN = "# bump feed points, written by scripts/bump_sources.py from the power grid's bump places"
END = "# end of bump feed points"


def feed_points(bumps, settings):
    # A bump's pad lands on every strap of its column's bundle that lies under
    # it, along the pad's length, so each of those straps gets points across
    # the pad.
    step = setting_float(settings, "m9_strap_width") + setting_float(settings, "m9_strap_spacing")
    half = setting_float(settings, "bump_pad") / 2 - setting_float(settings, "m9_strap_width") / 2
    straps = int(half // step)
    along = setting_float(settings, "bump_pad_points")
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps:
        for strap in range(-straps, straps + 1):
            for row in range(-1, 2):
                points[net].append((x + strap * step, y + row * along))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds other points")
    args = parser.parse_args()

    bumps = []
    for line in Path(args.bumps).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        net, x, y = line.split()
        if net not in ("VDD", "VSS"):
            sys.exit(f"bump_sources: unknown net {net} in {args.bumps}")
        bumps.append((net, float(x), float(y)))
    if not bumps:
        sys.exit(f"bump_sources: no bumps in {args.bumps}")
    points = feed_points(bumps, read_settings(args.settings))

    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{listed}]")
    lines.append(END)

    config = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(config):
        sys.exit(f"bump_sources: {args.config} has no block of bump feed points")
    written = pattern.sub("\n".join(lines), config)
    count = sum(len(p) for p in points.values())
    if args.check:
        if written != config:
            sys.exit(f"bump_sources: FAIL: the feed points in {args.config} differ from {args.bumps}; run make bump-sources")
        print(f"bump_sources: {args.config} holds the {count} feed points of {len(bumps)} bumps")
        return
    Path(args.config).write_text(written)
    print(f"bump_sources: {len(bumps)} bumps, {count} feed points written to {args.config}")


if __name__ == "__main__":
    main()
