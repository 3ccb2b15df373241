#!/usr/bin/env python3
"""Table of the flat timing sessions, one row for each mode and corner."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_worst_ps", "instances", "unannotated_loaded",
           "unannotated_unloaded", "partially_annotated")
NOTES = {
    "signoff": "routed netlists with the parasitics that the sign-off command extracted, one set for each corner",
    "extracted": "routed netlists with parasitics extracted here from the final DEFs, one set for both corners",
    "estimated": "placed netlists with parasitics estimated from placement and ideal clocks, not the final layout",
}
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers\.$", re.M)
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers\.$", re.M)


def read_session(folder):
    figures_path = folder / "figures.txt"
    annotation_path = folder / "annotation.txt"
    if not figures_path.is_file():
        return None, f"{figures_path} is missing"
    if not annotation_path.is_file():
        return None, f"{annotation_path} is missing"
    figures = {}
    for line in figures_path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            return None, f"cannot read {line!r} in {figures_path}"
        figures[words[0]] = words[1]
    for name in FIGURES:
        if name not in figures:
            return None, f"{name} is missing from {figures_path}"
        try:
            figures[name] = float(figures[name])
        except ValueError:
            return None, f"{name} is {figures[name]!r} in {figures_path}"
    text = annotation_path.read_text()
    whole = UNANNOTATED.search(text)
    partial = PARTIAL.search(text)
    if not whole or not partial:
        return None, f"no count of unannotated drivers in {annotation_path}"
    if int(whole.group(1)) != figures["unannotated_loaded"] + figures["unannotated_unloaded"]:
        return None, f"the unannotated drivers of {annotation_path} were not all sorted"
    if int(partial.group(1)) != figures["partially_annotated"]:
        return None, f"the partially annotated drivers of {annotation_path} were not all counted"
    figures["without_parasitics"] = figures["unannotated_loaded"] + figures["partially_annotated"]
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--parasitics", choices=sorted(NOTES), required=True)
    arguments = parser.parse_args()

    failures = []
    print(f"{'mode':6} {'corner':6} {'setup WNS ps':>12} {'setup TNS ps':>13} {'hold ps':>9} "
          f"{'no RC':>6}  verdict")
    for mode in arguments.modes:
        for corner in arguments.corners:
            figures, error = read_session(Path(arguments.reports) / f"{mode}_{corner}")
            if error:
                print(f"{mode:6} {corner:6} {'-':>12} {'-':>13} {'-':>9} {'-':>6}  FAIL not measured")
                failures.append(f"{mode} {corner}: {error}")
                continue
            problems = []
            if figures["instances"] <= 0:
                problems.append("no instances")
            if figures["setup_wns_ps"] < 0:
                problems.append("setup")
            if figures["hold_worst_ps"] < 0:
                problems.append("hold")
            # Placement estimates leave clock nets and some cell outputs without parasitics.
            if figures["without_parasitics"] > 0 and arguments.parasitics != "estimated":
                problems.append("nets without parasitics")
            verdict = "FAIL " + ", ".join(problems) if problems else "pass"
            print(f"{mode:6} {corner:6} {figures['setup_wns_ps']:>12.1f} {figures['setup_tns_ps']:>13.1f} "
                  f"{figures['hold_worst_ps']:>9.1f} {figures['without_parasitics']:>6.0f}  {verdict}")
            failures.extend(f"{mode} {corner}: {problem}" for problem in problems)

    print(f"note: {NOTES[arguments.parasitics]}")
    if failures:
        print(f"flat timing: FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print("flat timing: PASS")


if __name__ == "__main__":
    main()
