#!/usr/bin/env python3
"""Targets of the statement of work that the sign-off command does not judge, as a table."""

import argparse
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent.parent / "flow"))

import netlist
from layout_files import Def, Lef, read_settings, setting_float, setting_list

SLVT_LIMIT_PCT = 28.0
# top port registers about their mean clock arrival: the bar of the timing
# budgets, and the 30 ps that review finding R7 assumed
PORT_SPREAD_LIMIT_PS = 50.0
PORT_SPREAD_AIM_PS = 30.0
# static drop per rail at 1.25 times peak power, both levels together
IR_LIMIT_PCT = 3.0
IR_PEAK_SCALE = 1.25
BROADCAST_LIMIT_CYCLES = 4
LOOKUP_LIMIT_CYCLES = 6
PLANNED_CELLS = 113000
TOLERANCE_UM = 0.01
FIGURE_LINE = re.compile(r"^FIGURE broadcast_write_latency_cycles (\S+)$", re.M)


class NotMeasured(Exception):
    pass


def need(path):
    if not path or not Path(path).is_file():
        raise NotMeasured(f"{path or 'no file given'} is missing")
    return path


def read_layout(path, lef):
    layout = Def(need(path))
    if not layout.components:
        raise NotMeasured(f"{path} has no components")
    missing = sorted({component.master for component in layout.components.values()} - set(lef.macros))
    if missing:
        raise NotMeasured(f"{path} places cells that no LEF given describes: {', '.join(missing[:5])}")
    return layout


def core_box(layout, lef):
    if not layout.rows:
        raise NotMeasured("the DEF has no rows")
    site_width, site_height = lef.sites[layout.rows[0][0]]
    x0 = min(row[1] for row in layout.rows)
    y0 = min(row[2] for row in layout.rows)
    x1 = max(row[1] + row[3] * max(row[4], site_width) for row in layout.rows)
    y1 = max(row[2] for row in layout.rows) + site_height
    return x0, y0, x1, y1


# Fill and decap are CORE SPACER in the kit and count for neither figure.
def utilization(layout, lef):
    x0, y0, x1, y1 = core_box(layout, lef)
    area = sum(lef.macros[component.master].width * lef.macros[component.master].height
               for component in layout.components.values()
               if not lef.macros[component.master].kind.startswith("CORE SPACER"))
    return 100 * area / ((x1 - x0) * (y1 - y0))


def placed_cells(layout, lef):
    counted = 0
    for component in layout.components.values():
        kind = lef.macros[component.master].kind
        if kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            counted += 1
    return counted


def outline_ratio(layout):
    x0, y0, x1, y1 = layout.die
    if x1 <= x0 or y1 <= y0:
        raise NotMeasured("the DEF has no die area")
    return (x1 - x0) / (y1 - y0), x1 - x0, y1 - y0


def channels(layout, lef, partition):
    boxes = sorted((layout.instance_box(name, lef) for name, component in layout.components.items()
                    if component.master == partition), key=lambda box: box[1])
    if len(boxes) != 4:
        raise NotMeasured(f"the top DEF places {len(boxes)} partitions, the plan four")
    die = layout.die
    widths = {
        "south": boxes[0][1] - die[1],
        "between 0 and 1": boxes[1][1] - boxes[0][3],
        "between 2 and 3": boxes[3][1] - boxes[2][3],
        "north": die[3] - boxes[3][3],
    }
    for index, box in enumerate(boxes):
        widths[f"west of {index}"] = box[0] - die[0]
        widths[f"east of {index}"] = die[2] - box[2]
    return widths, boxes[2][1] - boxes[1][3]


def flavour_counts(path, top):
    modules = netlist.read(need(path))
    if top not in modules:
        raise NotMeasured(f"no module {top} in {path}")
    counts = {"L": 0, "SL": 0, "other": 0}
    for instance in modules[top].instances:
        match = re.search(r"_ASAP7_75t_(\w+)$", instance.cell)
        if not match or netlist.is_physical(instance.cell):
            continue
        counts[match.group(1) if match.group(1) in counts else "other"] += 1
    return counts


class Table:
    def __init__(self, only=None):
        self.rows = []
        self.failures = []
        self.only = only
        self.skipped = []

    def add(self, target, figure, bar, verdict):
        self.rows.append((target, figure, bar, verdict))
        if verdict.startswith("FAIL"):
            self.failures.append(target)

    def judge(self, target, measure):
        if self.only is not None and target not in self.only:
            self.skipped.append(target)
            return
        try:
            measure()
        except NotMeasured as reason:
            self.add(target, "not measured", "-", "FAIL")
            print(f"note: {target}: {reason}")
        except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
            self.add(target, "not measured", "-", "FAIL")
            print(f"note: {target}: cannot read: {error}")

    def show(self):
        widths = [max(len(str(row[column])) for row in self.rows + [("target", "figure", "bar", "verdict")])
                  for column in range(4)]
        for row in [("target", "figure", "bar", "verdict")] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="mts_replica")
    parser.add_argument("--top", default="mts_top")
    parser.add_argument("--partition-count", type=int, default=4)
    parser.add_argument("--partition-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--signoff-report", help="report.json of the top's sign-off run")
    parser.add_argument("--partition-report", help="report.json of the partition's sign-off run")
    parser.add_argument("--four-state-log", help="log of the four-state run, which measures broadcast to write")
    parser.add_argument("--stage", default="final", help="the layout stage read, printed with the table")
    parser.add_argument("--only", help="comma-separated targets to judge, the others are left out and listed")
    parser.add_argument("--port-spread-limit", type=float, default=PORT_SPREAD_LIMIT_PS,
                        help="bar of the port registers' spread in ps; release 1.4 holds it to the aim")
    arguments = parser.parse_args()

    partition_settings = read_settings(arguments.partition_settings)
    top_settings = read_settings(arguments.top_settings)
    lef = Lef([need(path) for path in arguments.lef])
    table = Table(None if arguments.only is None else [name.strip() for name in arguments.only.split(",")])
    layouts = {}

    def partition_layout():
        if "partition" not in layouts:
            layouts["partition"] = read_layout(arguments.partition_def, lef)
        return layouts["partition"]

    def top_layout():
        if "top" not in layouts:
            layouts["top"] = read_layout(arguments.top_def, lef)
        return layouts["top"]

    # partition density and outline
    def measure_utilization():
        target = setting_float(partition_settings, "utilization")
        tolerance = setting_float(partition_settings, "utilization_tolerance")
        figure = utilization(partition_layout(), lef)
        verdict = "pass" if abs(figure - target) <= tolerance else "FAIL"
        table.add("partition utilization", f"{figure:.1f}%", f"{target:g} +- {tolerance:g}%", verdict)

    def measure_ratio(name, settings, layout):
        width_share, height_share = (float(word) for word in setting_list(settings, "outline_ratio"))
        tolerance = setting_float(settings, "aspect_tolerance")
        ratio, width, height = outline_ratio(layout())
        target = width_share / height_share
        verdict = "pass" if abs(ratio / target - 1) <= tolerance else "FAIL"
        shown = f"{width / height:.2f}:1" if ratio >= 1 else f"1:{height / width:.2f}"
        bar = f"{width_share:g}:{height_share:g} +- {100 * tolerance:g}%"
        table.add(name, f"{shown} ({width:.1f} x {height:.1f} um)", bar, verdict)

    table.judge("partition utilization", measure_utilization)
    table.judge("partition outline", lambda: measure_ratio("partition outline", partition_settings, partition_layout))
    table.judge("block outline", lambda: measure_ratio("block outline", top_settings, top_layout))

    # channels of the top
    def measure_channels():
        limit = setting_float(top_settings, "channel_limit")
        widths, strip = channels(top_layout(), lef, arguments.partition)
        widest = max(widths, key=widths.get)
        negative = [name for name, width in widths.items() if width < -TOLERANCE_UM]
        verdict = "pass" if widths[widest] <= limit + TOLERANCE_UM and not negative else "FAIL"
        table.add("widest channel", f"{widths[widest]:.2f} um ({widest})", f"<= {limit:g} um", verdict)
        table.add("middle strip", f"{strip:.2f} um", "-", "reported")
        if negative:
            print(f"note: partitions overlap the die edge or each other at {', '.join(negative)}")

    table.judge("widest channel", measure_channels)

    # threshold flavours
    def measure_slvt():
        partition = flavour_counts(arguments.partition_netlist, arguments.partition)
        top = flavour_counts(arguments.top_netlist, arguments.top)
        together = {key: top[key] + arguments.partition_count * partition[key] for key in top}
        # each level is held to the limit, and the block as a whole too
        for name, counts in (("SLVT share, partition", partition), ("SLVT share, top", top),
                             ("SLVT share, block", together)):
            cells = sum(counts.values())
            if cells == 0:
                raise NotMeasured(f"{name}: the netlist holds no kit cells")
            share = 100 * counts["SL"] / cells
            verdict = "pass" if share <= SLVT_LIMIT_PCT else "FAIL"
            table.add(name, f"{share:.1f}% of {cells}", f"<= {SLVT_LIMIT_PCT:g}%", verdict)
            if counts["other"]:
                print(f"note: {name}: {counts['other']} cells of neither LVT nor SLVT")

    table.judge("SLVT share", measure_slvt)

    # The sign-off command judges the lookup latency as a goal, so it is
    # only shown here.
    def measure_lookup():
        report = json.loads(Path(need(arguments.signoff_report)).read_text())
        figure = report.get("figures", {}).get("bench_max_lookup_latency_cycles")
        if figure is None:
            raise NotMeasured(f"{arguments.signoff_report} has no bench_max_lookup_latency_cycles")
        table.add("lookup latency", f"{figure:g} cycles (bench workload)", f"<= {LOOKUP_LIMIT_CYCLES} cycles",
                  "sign-off goal")

    def measure_broadcast():
        match = FIGURE_LINE.search(Path(need(arguments.four_state_log)).read_text())
        if not match or not match.group(1).isdigit():
            raise NotMeasured(f"{arguments.four_state_log} gives no broadcast latency")
        figure = int(match.group(1))
        verdict = "pass" if figure <= BROADCAST_LIMIT_CYCLES else "FAIL"
        table.add("broadcast to write", f"{figure} cycles (four-state run)", f"<= {BROADCAST_LIMIT_CYCLES} cycles",
                  verdict)

    # The port registers' spread about their mean clock arrival, as the
    # sign-off command measures it at the top (its worst corner).
    def measure_port_spread():
        report = json.loads(Path(need(arguments.signoff_report)).read_text())
        figure = report.get("figures", {}).get("port_skew_ns")
        if figure is None:
            raise NotMeasured(f"{arguments.signoff_report} has no port_skew_ns")
        spread = 1000 * figure
        limit = arguments.port_spread_limit
        verdict = "pass" if spread <= limit else "FAIL"
        bar = f"<= {limit:g} ps" if limit <= PORT_SPREAD_AIM_PS else f"<= {limit:g} ps, aim {PORT_SPREAD_AIM_PS:g}"
        table.add("port-register spread", f"{spread:.1f} ps from the mean (top)", bar, verdict)

    # The two levels' static drops add. Each run gives its worst rail at the
    # peak workload; the sum is judged at 1.25 times peak, since static drop
    # is linear in current.
    def measure_ir_sum():
        drops = {}
        for level, path in (("partition", arguments.partition_report), ("top", arguments.signoff_report)):
            report = json.loads(Path(need(path)).read_text())
            figure = report.get("figures", {}).get("ir_drop_pct")
            if figure is None:
                raise NotMeasured(f"{path} has no ir_drop_pct")
            drops[level] = figure
        total = drops["partition"] + drops["top"]
        scaled = IR_PEAK_SCALE * total
        verdict = "pass" if scaled <= IR_LIMIT_PCT else "FAIL"
        table.add("static drop of both levels",
                  f"{scaled:.2f}% at {IR_PEAK_SCALE:g} x peak ({drops['partition']:.3f}% + {drops['top']:.3f}% at peak)",
                  f"<= {IR_LIMIT_PCT:g}%", verdict)

    table.judge("port-register spread", measure_port_spread)
    table.judge("static drop of both levels", measure_ir_sum)
    table.judge("lookup latency", measure_lookup)
    table.judge("broadcast to write", measure_broadcast)

    # size against the plan
    def measure_cells():
        partition = placed_cells(partition_layout(), lef)
        top = placed_cells(top_layout(), lef)
        total = top + arguments.partition_count * partition
        table.add("placed cells", f"{total} ({arguments.partition_count} x {partition} + {top})",
                  f"plan {PLANNED_CELLS}", "reported")

    table.judge("placed cells", measure_cells)

    print(f"layout stage read: {arguments.stage}")
    table.show()
    if table.skipped:
        print(f"note: not judged in this run: {', '.join(table.skipped)}")
    if table.only is not None and not table.rows:
        print("targets: FAIL: --only names no target")
        sys.exit(1)
    if table.failures:
        print(f"targets: FAIL: {', '.join(table.failures)}")
        sys.exit(1)
    print("targets: PASS")


if __name__ == "__main__":
    main()
