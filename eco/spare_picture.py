#!/usr/bin/env python3
"""Picture of the spare top: cells grey, spare islands framed in green, spares that the metal ECO uses in red."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
SPARE = re.compile(r"^spare_([a-z0-9]+)_(\d+|tie\d+)$")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def used_spares(text):
    """Spares with a pin other than a flop's clock on a net that no spare tie cell drives."""
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    used = set()
    for block in re.split(r"\n(?=\s*- )", nets):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or re.match(r"spare_[a-z0-9]+_tie\d+_net$", name.group(1)):
            continue
        header = block.split("+ ROUTED")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            match = SPARE.match(instance)
            if match and not match.group(2).startswith("tie") and pin != "CLK":
                used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the spare top, or of the ECO on it")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=260)
    parser.add_argument("--frame", type=float, default=3.0, help="margin of an island's frame, um")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    used = used_spares(text)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    names = ["die", "block", "cell", "island", "used"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    islands = {}
    counts = {"cell": 0, "block": 0, "spare": 0, "used": 0}
    for match in COMPONENT.finditer(text):
        name, master, x, y, orientation = match.groups()
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        spare = SPARE.match(name)
        if width * height > 100:
            top.shapes(layers["block"]).insert(box)
            counts["block"] += 1
        elif spare:
            islands[spare.group(1)] = islands.get(spare.group(1), db.Box()) + box
            counts["spare"] += 1
            if name in used:
                top.shapes(layers["used"]).insert(box.enlarged(round(1.0 * units)))
                counts["used"] += 1
        else:
            top.shapes(layers["cell"]).insert(box)
            counts["cell"] += 1
    margin = round(arguments.frame * units)
    for box in islands.values():
        top.shapes(layers["island"]).insert(box.enlarged(margin))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    styles = {"die": ("#000000", False, 1), "block": ("#3060c0", False, 1), "cell": ("#b0b0b0", True, 1),
              "island": ("#00a040", False, 2), "used": ("#e00000", True, 1)}
    for name in names:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        properties.source = f"{info.layer}/{info.datatype}@1"
        color, filled, width = styles[name]
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    print(f"picture: {len(islands)} islands of {counts['spare']} spares and ties, {counts['used']} spares used, "
          f"{counts['cell']} other cells, {counts['block']} macros and partitions, written to {arguments.output}")


if __name__ == "__main__":
    main()
