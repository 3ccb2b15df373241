#!/usr/bin/env python3
"""GDS of one level from its final DEF, with the kit's cells and hardened blocks merged in by KLayout."""

import argparse
import fnmatch
import os
import sys
import tempfile

import klayout.db as db


def fail(message):
    sys.exit(f"merge_gds: {message}")


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}, {cell.name for cell in layout.top_cells()}


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def def_options(technology_file, lefs):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    # The technology file names its LEFs relative to the DEF's folder, so we
    # give every LEF by its full path instead.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def prepared_block(path, name, kit_cells, scratch):
    """Copy of a block's GDS whose kit cells and LEF masters are emptied and whose own cells carry the block's name."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        fail(f"{path} has no cell {name}")
    for cell in list(layout.each_cell()):
        if cell.name == name:
            continue
        if cell.name in kit_cells:
            # The level's own copy of the cell stays, so its shapes come in once.
            cell.clear_shapes()
            cell.clear_insts()
        else:
            # Vias that the router made have names that the level may use too.
            cell.name = f"{name}_{cell.name}"
    copy = os.path.join(scratch, f"{name}.gds")
    layout.write(copy)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="the kit's cell GDS")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells with no layout, by glob")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.def_file, def_options(arguments.technology, arguments.lef))
    top = layout.cell(arguments.design)
    if top is None:
        fail(f"{arguments.def_file} has no design {arguments.design}")

    # masters as LEF views, emptied for the real layouts
    blocks = dict(entry.split("=", 1) for entry in arguments.block)
    kit_cells = set()
    for path in arguments.gds:
        names, _ = cell_names(path)
        kit_cells |= names
    masters = lef_macros(arguments.lef)
    for cell in layout.each_cell():
        if cell.name in masters and cell.cell_index() != top.cell_index():
            cell.clear()

    # kit cells, then the blocks
    for path in arguments.gds:
        layout.read(path)
    with tempfile.TemporaryDirectory() as scratch:
        for name, path in blocks.items():
            if name not in masters:
                fail(f"block {name} is not placed in {arguments.design}")
            layout.read(prepared_block(path, name, kit_cells | masters, scratch))

    # only the design's own tree is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.design)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in arguments.allow_empty):
                print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"merge_gds: {cell.name} has no layout")
                errors += 1
    if errors:
        fail(f"{errors} cells without layout")

    # Without timestamps the same inputs give the same file, which sign-off
    # compares with the GDS that an earlier run of a block judged.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(arguments.output, options)
    print(f"merge_gds: wrote {arguments.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
