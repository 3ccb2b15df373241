#!/usr/bin/env python3
"""Picture of the ECO top: released cells grey, cells added by the ECO red, macros and partitions outlined."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", required=True, help="DEF of the released top, whose cells count as released")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    released = {match.group(1) for match in component.finditer(open(arguments.start).read())}
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "block", "cell", "added"])}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = {"cell": 0, "added": 0, "block": 0}
    for match in component.finditer(text):
        name, master, x, y, orientation = match.groups()
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if width * height > 100:
            kind = "block"
        elif name in released:
            kind = "cell"
        else:
            kind = "added"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    styles = {"die": ("#000000", False), "block": ("#3060c0", False), "cell": ("#b0b0b0", True), "added": ("#e00000", True)}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        color, filled = styles[name]
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1 if name != "added" else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    print(f"picture: {counts['added']} added cells, {counts['cell']} released cells, {counts['block']} macros "
          f"and partitions, written to {arguments.output}")


if __name__ == "__main__":
    main()
