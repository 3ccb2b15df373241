#!/usr/bin/env python3
"""Report of the metal spin: spares used and left, nets routed again, and the
masks that changed, from the DEF and GDS of the base and of the spin.

Masks are compared layer by layer on the GDS. The top cell's own wiring and
vias are compared over the whole die; where a layer differs there, the layer
is compared again with every cell flattened within 1 um of the
differences, which tells a change of the mask from a via that lands inside a
cell's own metal."""

import argparse
import json
import re
import sys
from collections import defaultdict

import klayout.db as kdb

LAYERS = [("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
          ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80),
          ("V8", 85), ("M9", 90)]
VIA_CELL = re.compile(r"^VIA_")
WINDOW_MARGIN_UM = 1.0


class ReportError(Exception):
    pass


# DEF

def sections(path):
    with open(path) as handle:
        text = handle.read()
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS")
    nets = {}
    for block in re.split(r"\n(?=    - )", text[nets_start:nets_end]):
        block = block.strip()
        if block.startswith("- "):
            nets[block.split()[1]] = block
    return text[:nets_start], nets, text[nets_end:]


def statements(block):
    match = re.search(r"\+\s+ROUTED\s", block)
    if not match:
        return []
    rest = block[match.end():].rstrip().rstrip(";")
    rest = re.split(r"\n\s*\+\s+(?!ROUTED)", rest)[0]
    return [part.strip() for part in re.split(r"\bNEW\b", rest) if part.strip()]


def frozen_statement(text):
    """A statement on V4 or above, or on M1 or M5 and above: outside the spin's masks."""
    layer = text.split()[0]
    via = re.search(r"\b[Vv][Ii][Aa](\d)_?(\d)\w*\s*$", text)
    if via:
        return int(via.group(1)) >= 4 or int(via.group(1)) == 0
    return layer in ("M1",) or (layer.startswith("M") and int(layer[1:]) >= 5)


def def_checks(base_path, final_path, touched):
    base_head, base_nets, base_tail = sections(base_path)
    final_head, final_nets, final_tail = sections(final_path)
    problems = []
    if base_head != final_head:
        problems.append("the DEF differs ahead of NETS (cells, pins, rows, special nets or vias)")
    if base_tail != final_tail:
        problems.append("the DEF differs after NETS")
    untouched_changed = [name for name in base_nets if name not in touched and base_nets[name] != final_nets.get(name)]
    if untouched_changed:
        problems.append(f"{len(untouched_changed)} untouched nets changed, first {untouched_changed[0]}")
    frozen_changed = []
    for name in touched:
        if name not in base_nets:
            continue
        before = sorted(text for text in statements(base_nets[name]) if frozen_statement(text))
        after = sorted(text for text in statements(final_nets.get(name, "")) if frozen_statement(text))
        if before != after:
            frozen_changed.append(name)
    if frozen_changed:
        problems.append(f"{len(frozen_changed)} touched nets changed wiring outside V1 to M4, first {frozen_changed[0]}")
    return problems, len(base_nets), len(untouched_changed)


# GDS

def top_region(layout, cell, layer_index):
    """The top cell's own shapes and its vias' shapes on one layer, flattened."""
    vias = [child.cell_index() for child in layout.each_cell() if VIA_CELL.match(child.name)]
    shapes = kdb.RecursiveShapeIterator(layout, cell, layer_index)
    shapes.max_depth = 1
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()] + vias)
    return kdb.Region(shapes).merged()


def instance_list(cell, layout):
    return sorted((layout.cell(instance.cell_index).name, str(instance.cplx_trans)) for instance in cell.each_inst()
                  if not VIA_CELL.match(layout.cell(instance.cell_index).name))


def gds_compare(base_path, final_path, top):
    layouts = []
    for path in (base_path, final_path):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    cells = [layout.cell(top) for layout in layouts]
    if None in cells:
        raise ReportError(f"no cell {top} in both GDS files")
    problems = []
    if instance_list(cells[0], layouts[0]) != instance_list(cells[1], layouts[1]):
        problems.append("the top cell's cell instances differ")
    dbu = layouts[0].dbu
    rows = []
    for name, number in LAYERS:
        indices = [layout.find_layer(number, 0) for layout in layouts]
        regions = [top_region(layout, cell, index) if index is not None else kdb.Region()
                   for layout, cell, index in zip(layouts, cells, indices)]
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu * dbu
        row = {"layer": name, "wiring_changes": difference.count(), "wiring_area_um2": round(area, 4),
               "mask_changes": 0, "mask_area_um2": 0.0}
        if not difference.is_empty():
            window = difference.sized(int(WINDOW_MARGIN_UM / dbu)).merged()
            flat = []
            for layout, cell, index in zip(layouts, cells, indices):
                if index is None:
                    flat.append(kdb.Region())
                    continue
                shapes = kdb.RecursiveShapeIterator(layout, cell, index, window, False)
                flat.append(kdb.Region(shapes).merged() & window)
            mask_difference = flat[0] ^ flat[1]
            row["mask_changes"] = mask_difference.count()
            row["mask_area_um2"] = round(mask_difference.area() * dbu * dbu, 4)
        rows.append(row)
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--top", default="mts_top")
    parser.add_argument("--mapping", required=True, help="JSON of eco/spare_map.py")
    parser.add_argument("--nets", required=True, help="JSON of spin/metal_wiring.py cut")
    parser.add_argument("--cut-log", required=True)
    parser.add_argument("--frozen-layers", required=True, help="layers that sign-off's [frozen] holds, with commas")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.mapping) as handle:
            mapping = json.load(handle)
        with open(arguments.nets) as handle:
            route = json.load(handle)
        with open(arguments.cut_log) as handle:
            cut_log = handle.read()
        touched = {entry["net"] for entry in route.values()}
        touched |= set(re.findall(r"^(\S+): \d+ statements cut", cut_log, re.MULTILINE))
        touched = {name if name in touched else name for name in touched}
        touched_def = touched | {name.replace("[", "\\[").replace("]", "\\]") for name in touched}
        def_problems, net_count, _ = def_checks(arguments.base_def, arguments.final_def, touched_def)
        rows, gds_problems = gds_compare(arguments.base_gds, arguments.final_gds, arguments.top)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"metal report: FAILED: {error}")
        return 1

    lines = ["Metal spin report", ""]
    lines.append("Spares used, by kind and island (distance from the spare to the mean of the cells it joins, um)")
    used = defaultdict(list)
    for record in mapping["spares"]:
        used[(record["kind"], record["island"])].append(record["distance_um"])
    for (kind, island), distances in sorted(used.items()):
        lines.append(f"  {kind:12s} {island:10s} {len(distances):3d}   "
                     + " ".join(f"{distance:.1f}" for distance in sorted(distances)))
    lines.append(f"  total {len(mapping['spares'])}, farthest {max(r['distance_um'] for r in mapping['spares']):.1f} um")
    lines += ["", "Spares left, by island"]
    for island, kinds in sorted(mapping["left_by_island_and_kind"].items()):
        lines.append(f"  {island:10s} {sum(kinds.values()):3d}  " + " ".join(f"{k}:{v}" for k, v in sorted(kinds.items())))

    whole = [name for name, entry in route.items() if not entry["anchor"] and name == entry["net"]]
    created = set(mapping.get("nets_created", []))
    joins = [name for name, entry in route.items() if entry["anchor"]]
    cut_only = sorted(set(re.findall(r"^(\S+): \d+ statements cut", cut_log, re.MULTILINE)))
    lines += ["", "Nets",
              f"  new nets routed: {sum(1 for name in whole if name in created)}",
              f"  nets routed again whole on M2 to M4: {sum(1 for name in whole if name not in created)}",
              f"  nets cut (wiring above M4 kept): {len(cut_only)}  " + " ".join(cut_only),
              f"  joins from a kept pin to new pins: {len(joins)}",
              f"  nets of the base: {net_count}, touched: {len(touched)}"]

    lines += ["", "Layers, base GDS against the spin's GDS",
              "  layer  wiring changes  wiring um2   mask changes  mask um2   (mask: every cell flattened around the changes)"]
    changed = []
    for row in rows:
        lines.append(f"  {row['layer']:5s}  {row['wiring_changes']:14d}  {row['wiring_area_um2']:10.4f}   "
                     f"{row['mask_changes']:12d}  {row['mask_area_um2']:8.4f}")
        if row["mask_changes"]:
            changed.append(row["layer"])
    frozen = [layer.strip() for layer in arguments.frozen_layers.split(",") if layer.strip()]
    wiring_changed = [row["layer"] for row in rows if row["wiring_changes"]]
    lines += ["", f"  masks changed: {', '.join(changed) or 'none'}",
              f"  layers whose top-level wiring or vias changed: {', '.join(wiring_changed) or 'none'}",
              f"  sign-off's frozen layers: {', '.join(frozen)}"]
    frozen_masks_changed = [layer for layer in frozen if layer in changed]
    frozen_wiring_changed = [layer for layer in frozen if layer in wiring_changed]
    lines.append(f"  frozen layers with a changed mask: {', '.join(frozen_masks_changed) or 'none'}")
    lines.append(f"  frozen layers with changed top-level shapes but no mask change: "
                 f"{', '.join(layer for layer in frozen_wiring_changed if layer not in changed) or 'none'}")

    problems = def_problems + gds_problems + [f"mask {layer} changed, which sign-off holds frozen" for layer in frozen_masks_changed]
    lines += ["", "DEF checks: cells, pins, rows, special nets and every untouched net equal to the base; "
              "the touched nets' wiring on M1 and on V4 and above equal to the base"]
    lines += [f"  FAIL: {problem}" for problem in problems] or ["  pass"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    if problems:
        print(f"metal report: FAILED: {problems[0]}")
        return 1
    print(f"metal report: masks changed {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
