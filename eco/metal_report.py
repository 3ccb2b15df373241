#!/usr/bin/env python3
"""Report of a metal-only ECO: spares used and left, and the mask layers that changed."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_difference as nd  # noqa: E402
import spare_map  # noqa: E402
from spare_map import MapError  # noqa: E402

ROUTE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def tech_layers(path):
    """Cut layer of every via of the technology LEF, and the kind of every layer."""
    with open(path) as handle:
        text = handle.read()
    kinds = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
        kinds[match.group(1)] = kind.group(1) if kind else "OTHER"
    cuts = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        layers = re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2))
        cut = [layer for layer in layers if kinds.get(layer) == "CUT"]
        if cut:
            cuts[match.group(1)] = cut[0]
    return kinds, cuts


def def_vias(sections, kinds):
    cuts = {}
    for tokens in sections.get("VIAS", []):
        name = tokens[0]
        if "LAYERS" in tokens:
            index = tokens.index("LAYERS")
            cuts[name] = tokens[index + 2]
            continue
        layers = [tokens[index + 1] for index, token in enumerate(tokens) if token in ("RECT", "POLYGON")]
        cut = [layer for layer in layers if kinds.get(layer) == "CUT"]
        if cut:
            cuts[name] = cut[0]
    return cuts


def route_elements(tokens):
    """Elements of a net's routing, each the tokens from its layer to the next NEW."""
    elements = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTE_START:
            if current:
                elements.append(current)
            current = []
            index += 2
            continue
        if token == "NEW" and current is not None:
            elements.append(current)
            current = []
        elif token == "+" and current is not None:
            elements.append(current)
            current = None
        elif current is not None:
            current.append(token)
        index += 1
    if current:
        elements.append(current)
    return [element for element in elements if element]


def element_layers(element, vias):
    """Layers that one element draws on: its routing layer for a wire or patch, the cut layer for a via."""
    layer = element[0]
    drawn = []
    points = element.count("(")
    rectangles = element.count("RECT")
    named = [token for token in element[1:] if token in vias]
    unknown = [token for token in element[1:] if re.match(r"^[A-Za-z_]\w*$", token)
               and token not in vias and token not in ("RECT", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL",
                                                       "SHAPE", "STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE",
                                                       "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL")]
    if unknown:
        raise MapError(f"cannot read the route element {' '.join(element)}")
    if points - rectangles >= 2 or rectangles:
        drawn.append(layer)
    drawn.extend(vias[name] for name in named)
    return drawn


def routes(sections, key, vias):
    found = {}
    for tokens in sections.get(key, []):
        name = spare_map.def_name(tokens[0])
        found[name] = Counter(" ".join(element) for element in route_elements(tokens))
    return found


def layer_changes(before, after, vias):
    changes = Counter()
    nets = set()
    for net in set(before) | set(after):
        old = before.get(net, Counter())
        new = after.get(net, Counter())
        if old == new:
            continue
        nets.add(net)
        for text, count in ((old - new) + (new - old)).items():
            for layer in element_layers(text.split(), vias):
                changes[layer] += count
    return changes, nets


def compare_cells(base, final):
    added = sorted(set(final.components) - set(base.components))
    removed = sorted(set(base.components) - set(final.components))
    moved = []
    remastered = []
    for name in sorted(set(base.components) & set(final.components)):
        first, second = base.components[name], final.components[name]
        if first["master"] != second["master"]:
            remastered.append(name)
        if (first["x"], first["y"], first["orient"], first["status"]) != \
                (second["x"], second["y"], second["orient"], second["status"]):
            moved.append(name)
    return added, removed, moved, remastered


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)] if rows else \
        [len(header) for header in headers]
    lines = ["  ".join(f"{str(item):<{width}}" for item, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--mapping", required=True, help="JSON of eco/spare_map.py")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.mapping) as handle:
        mapping = json.load(handle)
    kinds, cuts = tech_layers(arguments.tech_lef)
    base_units, base_sections = spare_map.def_sections(arguments.base)
    final_units, final_sections = spare_map.def_sections(arguments.final)
    for path, sections in ((arguments.base, base_sections), (arguments.final, final_sections)):
        for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if section not in sections:
                raise MapError(f"{path} has no {section} section")
    if base_units != final_units:
        raise MapError(f"the DEFs' units differ ({base_units} and {final_units})")
    base = spare_map.read_def(arguments.base)
    final = spare_map.read_def(arguments.final)
    cells = nd.read_liberty(arguments.liberty)
    base_vias = dict(cuts, **def_vias(base_sections, kinds))
    final_vias = dict(cuts, **def_vias(final_sections, kinds))
    signal, signal_nets = layer_changes(routes(base_sections, "NETS", base_vias),
                                        routes(final_sections, "NETS", final_vias), dict(base_vias, **final_vias))
    power, power_nets = layer_changes(routes(base_sections, "SPECIALNETS", base_vias),
                                      routes(final_sections, "SPECIALNETS", final_vias), dict(base_vias, **final_vias))
    added, removed, moved, remastered = compare_cells(base, final)

    # spares: used from the mapping, left from the final DEF
    left_spares = spare_map.inventory(final, {}, cells)
    failures = []
    lines = [f"Metal-only ECO report: {arguments.final} against {arguments.base}", ""]
    lines.append("Spares used")
    rows = []
    for record in mapping["spares"]:
        rows.append([record["spare"], record["kind"], record["island"], record["gate"], record["role"],
                     f"{record['distance_um']:.1f}"])
        if left_spares.get(record["spare"], {}).get("free"):
            failures.append(f"{record['spare']} is still free in the final DEF")
    lines += table(["spare", "kind", "island", "gate", "role", "distance um"], rows)
    lines.append(f"Distance is {mapping.get('distance', 'as the mapping gives it')}.")
    lines.append("")
    used = Counter((record["kind"], record["island"]) for record in mapping["spares"])
    lines.append("Spares used by kind and island")
    lines += table(["kind", "island", "used"], [[kind, island, count] for (kind, island), count in sorted(used.items())])
    lines.append("")
    left = Counter((spare["island"], spare["kind"]) for spare in left_spares.values() if spare["free"])
    islands = sorted({spare["island"] for spare in left_spares.values()})
    spare_kinds = sorted({spare["kind"] for spare in left_spares.values()})
    lines.append("Free spares left in the final DEF")
    lines += table(["island"] + spare_kinds, [[island] + [left[(island, kind)] for kind in spare_kinds]
                                              for island in islands])
    lines.append("")

    lines.append("Mask layers changed (signal nets)")
    order = {name: index for index, name in enumerate(kinds)}
    lines += table(["layer", "type", "changed segments or vias"],
                   [[layer, kinds.get(layer, "?"), count] for layer, count in
                    sorted(signal.items(), key=lambda item: order.get(item[0], 999))])
    lines.append(f"{len(signal_nets)} signal nets changed.")
    lines.append("")
    lines.append("Special (power) nets")
    if power:
        lines += table(["layer", "changed"], sorted(power.items()))
        failures.append(f"special nets changed on {', '.join(sorted(power))} ({', '.join(sorted(power_nets))})")
    else:
        lines.append("No change on any layer.")
    lines.append("")
    lines.append("Cells")
    lines += table(["change", "count", "first"], [
        ["added", len(added), added[0] if added else ""],
        ["removed", len(removed), removed[0] if removed else ""],
        ["moved", len(moved), moved[0] if moved else ""],
        ["master changed", len(remastered), remastered[0] if remastered else ""]])
    if added or removed or moved or remastered:
        failures.append(f"cells differ: {len(added)} added, {len(removed)} removed, {len(moved)} moved, "
                        f"{len(remastered)} with another master")
    lines.append("")
    lines.append("Result: " + ("FAIL, " + "; ".join(failures) if failures else "PASS, only metal and via layers changed"))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"metal report: {'FAIL' if failures else 'PASS'}: {len(signal_nets)} nets changed on "
          f"{', '.join(sorted(signal, key=lambda layer: order.get(layer, 999))) or 'no layer'}"
          + (f"; {'; '.join(failures)}" if failures else ""))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (MapError, nd.DifferenceError) as error:
        print(f"metal report: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
