#!/usr/bin/env python3
"""Floorplan of one level, sized from its netlist and LEF views, written as Tcl for the floorplan stage."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_files import Lef, netlist_instances, read_settings, setting_float, setting_list, tcl_words


def fail(message):
    sys.exit(f"plan_floorplan: {message}")


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def tcl_list(items):
    return "{" + " ".join(str(item) if not isinstance(item, (list, tuple)) else tcl_list(item) for item in items) + "}"


def box(x0, y0, x1, y1):
    return [round(x0, 4), round(y0, 4), round(x1, 4), round(y1, 4)]


# netlist figures

def cell_areas(instances, lef):
    standard = 0.0
    blocks = 0.0
    for master, name in instances:
        if master not in lef.macros:
            fail(f"instance {name} has master {master}, which no LEF holds")
        macro = lef.macros[master]
        if macro.is_block():
            blocks += macro.width * macro.height
        else:
            standard += macro.width * macro.height
    return standard, blocks


def scan_growth(instances, lef, settings):
    pattern = re.compile(settings["scan_flop_pattern"])
    replacement = settings["scan_flop_replacement"]
    excluded = setting_list(settings, "scan_exclude")
    growth = 0.0
    count = 0
    for master, name in instances:
        if not pattern.match(master):
            continue
        if any(fnmatch.fnmatchcase(name, glob) for glob in excluded):
            continue
        scan_master = pattern.sub(replacement, master)
        if scan_master not in lef.macros:
            fail(f"scan flop {scan_master} for {master} is in no LEF")
        old = lef.macros[master]
        new = lef.macros[scan_master]
        growth += new.width * new.height - old.width * old.height
        count += 1
    return growth, count


# power straps that macro edges must not straddle

def strap_spans(settings, layer, low, high):
    width = setting_float(settings, f"{layer}_strap_width")
    spacing = setting_float(settings, f"{layer}_strap_spacing")
    pitch = setting_float(settings, f"{layer}_strap_pitch")
    offset = setting_float(settings, f"{layer}_strap_offset")
    # the grid builder places a strap's centre at the offset
    spans = []
    start = low + offset - width / 2
    while start < high:
        spans.append((start, start + width))
        spans.append((start + width + spacing, start + 2 * width + spacing))
        start += pitch
    return spans


def clear_of_straps(x0, x1, spans, clearance):
    for low, high in spans:
        for edge in (x0, x1):
            if low - clearance < edge < high + clearance:
                return False
    return True


def aligned_pair(x, widths, gap, spans, step, clearance):
    """First x from the given one at which both macros of a slice stay off the straps."""
    for index in range(400):
        first = round(x + index * step, 4)
        second = round(first + widths[0] + gap, 4)
        if clear_of_straps(first, first + widths[0], spans, clearance) and \
                clear_of_straps(second, second + widths[1], spans, clearance):
            return first, second
    fail(f"no place near x = {x} keeps a slice off the straps")


def orientation_for(macro, wanted_edge):
    edge = macro.signal_pin_edge()
    if edge == wanted_edge:
        return "R0"
    if {edge, wanted_edge} == {"west", "east"}:
        return "MY"
    if {edge, wanted_edge} == {"south", "north"}:
        return "MX"
    fail(f"{macro.name} has its pins on the {edge} edge, which cannot face {wanted_edge} by mirroring")


# macro row of way slices

def way_banks(instances, lef, settings):
    key_master = settings["key_bank_master"]
    result_master = settings["result_bank_master"]
    pattern = re.compile(settings["macro_way_pattern"])
    ways = {}
    for master, name in instances:
        if master not in (key_master, result_master):
            continue
        match = pattern.search(name)
        if not match:
            fail(f"macro {name} has no way number matching {pattern.pattern}")
        slot = "key" if master == key_master else "result"
        bank = ways.setdefault(int(match.group(1)), {})
        if slot in bank:
            fail(f"way {match.group(1)} has two {slot} banks: {bank[slot]} and {name}")
        bank[slot] = name
    for way, bank in sorted(ways.items()):
        if set(bank) != {"key", "result"}:
            fail(f"way {way} lacks a bank: {bank}")
    return [ways[way] for way in sorted(ways)]


def macro_row(banks, lef, settings, x_low, x_high, y, spans, site_width):
    key = lef.macros[settings["key_bank_master"]]
    result = lef.macros[settings["result_bank_master"]]
    channel = setting_float(settings, "slice_channel")
    gap = setting_float(settings, "slice_gap")
    clearance = setting_float(settings, "m5_strap_width")
    key_orient = orientation_for(key, "east")
    result_orient = orientation_for(result, "west")
    row_width = len(banks) * (key.width + channel + result.width) + (len(banks) - 1) * gap
    free = x_high - x_low - row_width
    if free < 0:
        fail(f"the macro row ({row_width:.1f} um) is wider than the room for it ({x_high - x_low:.1f} um)")
    x = snap(x_low + setting_float(settings, "macro_row_west_share") * free, site_width)
    placements = []
    for bank in banks:
        key_x, result_x = aligned_pair(x, (key.width, result.width), channel, spans, site_width, clearance)
        placements.append([bank["key"], key_orient, key_x, y])
        placements.append([bank["result"], result_orient, result_x, y])
        x = result_x + result.width + gap
    if x - gap > x_high:
        fail("the macro row ran past the core once its macros were kept off the straps")
    return placements, row_width


# pins

def pin_regions(settings, die, anchors):
    regions = []
    for entry in setting_list(settings, "pin_regions"):
        words = tcl_words(entry)
        edge = words[0]
        along = (die[1], die[3]) if edge in ("west", "east") else (die[0], die[2])
        if re.fullmatch(r"[\d.]+", words[1]):
            begin = along[0] + float(words[1]) * (along[1] - along[0])
            end = along[0] + float(words[2]) * (along[1] - along[0])
            patterns = tcl_words(words[3])
        else:
            if words[1] not in anchors:
                fail(f"pin region anchor {words[1]} is unknown")
            low, high = anchors[words[1]][edge in ("south", "north")]
            begin, end = low, high
            patterns = tcl_words(words[2])
        regions.append([edge, round(begin, 3), round(end, 3), patterns])
    return regions


def clock_pin(settings, die, anchors):
    edge = settings["clock_pin_edge"]
    position = setting_float(settings, "clock_pin_position")
    anchor = settings.get("clock_pin_anchor", "")
    if anchor:
        low, high = anchors[anchor][edge in ("south", "north")]
    elif edge in ("west", "east"):
        low, high = die[1], die[3]
    else:
        low, high = die[0], die[2]
    along = low + position * (high - low)
    if edge == "north":
        return [settings["clock_port"], setting_list(settings, "pin_layers_vertical")[0], round(along, 3), die[3]]
    if edge == "south":
        return [settings["clock_port"], setting_list(settings, "pin_layers_vertical")[0], round(along, 3), die[1]]
    if edge == "west":
        return [settings["clock_port"], setting_list(settings, "pin_layers_horizontal")[0], die[0], round(along, 3)]
    return [settings["clock_port"], setting_list(settings, "pin_layers_horizontal")[0], die[2], round(along, 3)]


# levels

def plan_replica(settings, lef, instances, site):
    site_width, row_height = lef.sites[site]
    standard, blocks = cell_areas(instances, lef)
    growth, scan_flops = scan_growth(instances, lef, settings)
    target = setting_float(settings, "utilization") / 100
    width_share, height_share = (float(word) for word in setting_list(settings, "outline_ratio"))
    aspect = width_share / height_share
    margin = setting_float(settings, "core_margin")
    later = setting_float(settings, "layout_growth") * (standard + growth)

    # outline from the area at the target utilization, once layout has added its cells
    core_area = (standard + growth + later + blocks) / target
    core_width = math.sqrt(core_area * aspect)
    core_height = core_area / core_width
    sites = round(core_width / site_width)
    rows = round(core_height / row_height)
    core = box(margin, margin, margin + sites * site_width, margin + rows * row_height)
    die = box(0, 0, core[2] + margin, core[3] + margin)

    # macro row along the south edge of the core
    spans = strap_spans(settings, "m5", core[0], core[2])
    banks = way_banks(instances, lef, settings)
    halo = setting_float(settings, "macro_halo")
    placements, row_width = macro_row(banks, lef, settings, core[0], core[2], core[1], spans, site_width)
    if settings["macro_row_edge"] == "north":
        height = lef.macros[settings["key_bank_master"]].height
        for placement in placements:
            placement[3] = round(core[3] - height, 4)

    anchors = {"die": ((die[1], die[3]), (die[0], die[2]))}
    figures = {
        "standard_cell_area": standard,
        "scan_growth": growth,
        "layout_growth": later,
        "scan_flops": scan_flops,
        "macro_area": blocks,
        "core_area": (core[2] - core[0]) * (core[3] - core[1]),
        "macro_row_width": row_width,
    }
    figures["expected_placed_utilization"] = 100 * (standard + growth + blocks) / figures["core_area"]
    figures["expected_utilization"] = 100 * (standard + growth + later + blocks) / figures["core_area"]
    return {
        "die": die,
        "core": core,
        "rows": rows,
        "sites": sites,
        "macros": placements,
        "pin_regions": pin_regions(settings, die, anchors),
        "clock_pin": clock_pin(settings, die, anchors),
    }, figures


def plan_top(settings, lef, instances, site):
    site_width, row_height = lef.sites[site]
    partition_master = settings["partition_master"]
    if partition_master not in lef.macros:
        fail(f"no LEF view of {partition_master}: build its abstract first")
    partition = lef.macros[partition_master]
    margin = setting_float(settings, "core_margin")
    side = setting_float(settings, "side_channel")
    south = setting_float(settings, "south_channel")
    pair = setting_float(settings, "pair_channel")
    north = setting_float(settings, "north_margin")
    width_share, height_share = (float(word) for word in setting_list(settings, "outline_ratio"))
    grid = setting_float(settings, "partition_grid")

    # outline: partitions and their side channels set the width, the aspect ratio the height
    width = snap_up(partition.width + 2 * side, grid)
    height = snap_up(width * height_share / width_share, grid)
    die = box(0, 0, width, height)
    core = box(margin, margin, width - margin, height - margin)
    strip_height = height - 4 * partition.height - south - 2 * pair - north
    if strip_height <= 0:
        fail("no room is left for the middle strip")

    # partitions from south to north, with the strip between the pairs
    stack = [tcl_words(entry) for entry in setting_list(settings, "partition_stack")]
    names = [name for master, name in instances if master == partition_master]
    if sorted(names) != sorted(name for name, _ in stack):
        fail(f"partitions in the netlist {sorted(names)} differ from the stack {[name for name, _ in stack]}")
    x = snap(side, grid)
    first = snap(south, grid)
    second = snap(first + partition.height + pair, grid)
    strip_low = second + partition.height
    third = snap(strip_low + strip_height, grid)
    fourth = snap(third + partition.height + pair, grid)
    strip_high = third
    partitions = []
    anchors = {"die": ((die[1], die[3]), (die[0], die[2])), "strip": ((strip_low, strip_high), (core[0], core[2]))}
    for (name, orient), y in zip(stack, (first, second, third, fourth)):
        partitions.append([name, orient, x, y])
        anchors[name] = ((y, y + partition.height), (x, x + partition.width))
    if fourth + partition.height > core[3]:
        fail("the northern partition runs past the core once snapped to the grid")

    # shadow macro row in the middle of the strip
    spans = strap_spans(settings, "m5", core[0], core[2])
    banks = way_banks(instances, lef, settings)
    key_height = lef.macros[settings["key_bank_master"]].height
    row_y = snap((strip_low + strip_high - key_height) / 2, row_height)
    macros, row_width = macro_row(banks, lef, settings, core[0], core[2], row_y, spans, site_width)

    standard, blocks = cell_areas(instances, lef)
    growth, scan_flops = scan_growth(instances, lef, settings)
    strip_area = (core[2] - core[0]) * (strip_high - strip_low)
    shadow_area = sum(lef.macros[settings["key_bank_master"] if index % 2 == 0 else settings["result_bank_master"]].width
                      * key_height for index, _ in enumerate(macros))
    channels = (partitions[0][3] - die[1], partitions[1][3] - partitions[0][3] - partition.height,
                partitions[3][3] - partitions[2][3] - partition.height,
                die[3] - partitions[3][3] - partition.height, x - die[0], die[2] - x - partition.width)
    figures = {
        "standard_cell_area": standard,
        "scan_growth": growth,
        "scan_flops": scan_flops,
        "partition_width": partition.width,
        "partition_height": partition.height,
        "strip_height": strip_high - strip_low,
        "strip_utilization": 100 * (standard + growth + shadow_area) / strip_area,
        "channels_south_pair_pair_north_west_east": channels,
        "macro_row_width": row_width,
    }
    return {
        "die": die,
        "core": core,
        "rows": round((core[3] - core[1]) / row_height),
        "sites": round((core[2] - core[0]) / site_width),
        "macros": partitions + macros,
        "pin_regions": pin_regions(settings, die, anchors),
        "clock_pin": clock_pin(settings, die, anchors),
        "strip": [round(strip_low, 4), round(strip_high, 4)],
    }, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["replica", "top"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = Lef(args.lef)
    instances = netlist_instances(args.netlist, args.module)
    if args.level == "replica":
        plan, figures = plan_replica(settings, lef, instances, args.site)
    else:
        plan, figures = plan_top(settings, lef, instances, args.site)

    lines = ["# written by plan_floorplan.py from the netlist, the LEF views and the settings"]
    for name, value in figures.items():
        if isinstance(value, tuple):
            value = " ".join(f"{item:.2f}" for item in value)
        elif isinstance(value, float):
            value = f"{value:.2f}"
        lines.append(f"# {name} {value}")
    for name, value in plan.items():
        if isinstance(value, (list, tuple)):
            value = tcl_list(value)
        lines.append(f"set plan({name}) {value}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("#")))


if __name__ == "__main__":
    main()
