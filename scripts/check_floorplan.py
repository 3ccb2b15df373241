#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets of its level."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

from layout_files import Def, Lef, read_settings, setting_float, setting_list, tcl_words

ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
EDGE_AFTER = {
    "R0": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "MY": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "MX": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "R180": {"west": "east", "east": "west", "south": "north", "north": "south"},
}
TOLERANCE = 0.01


class Checker:
    def __init__(self, level, settings, lef, layout):
        self.level = level
        self.settings = settings
        self.lef = lef
        self.layout = layout
        self.failures = []
        self.lines = []
        self.names = {self.plain(name): name for name in layout.components}

    @staticmethod
    def plain(name):
        return name.replace("\\", "")

    def result(self, check, failures, figure):
        state = "FAIL" if failures else "PASS"
        self.lines.append(f"{state:4}  {check:14} {figure}")
        for failure in failures[:20]:
            self.lines.append(f"      {failure}")
        if len(failures) > 20:
            self.lines.append(f"      and {len(failures) - 20} more")
        self.failures.extend(failures)

    def master(self, name):
        return self.lef.macros[self.layout.components[name].master]

    def box(self, name):
        return self.layout.instance_box(name, self.lef)

    def blocks(self):
        return [name for name, component in self.layout.components.items()
                if self.lef.macros[component.master].is_block()]

    def standard_cells(self):
        return [name for name, component in self.layout.components.items()
                if not self.lef.macros[component.master].is_block()]

    def core(self):
        if not self.layout.rows:
            raise ValueError("the DEF has no rows")
        x0 = min(row[1] for row in self.layout.rows)
        y0 = min(row[2] for row in self.layout.rows)
        site_width, site_height = self.lef.sites[self.layout.rows[0][0]]
        x1 = max(row[1] + row[3] * max(row[4], site_width) for row in self.layout.rows)
        y1 = max(row[2] for row in self.layout.rows) + site_height
        return x0, y0, x1, y1

    # utilization of the core by cells, taps and macros
    # The target holds for the final layout. Before placement repair, the
    # cells are those of the scan netlist, so their area is projected by the
    # share that layout adds.
    def check_utilization(self, projected=False):
        if "utilization" not in self.settings:
            self.lines.append(f"N/A   {'utilization':14} no target at this level")
            return
        core = self.core()
        cells = 0.0
        blocks = 0.0
        for name, component in self.layout.components.items():
            macro = self.lef.macros[component.master]
            if macro.kind.startswith("CORE SPACER"):
                continue
            if macro.kind.startswith("BLOCK"):
                blocks += macro.width * macro.height
            else:
                cells += macro.width * macro.height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100 * (cells + blocks) / core_area
        shown = f"{utilization:.2f}% of {core_area:.0f} um2"
        if projected:
            growth = setting_float(self.settings, "layout_growth")
            utilization = 100 * (cells * (1 + growth) + blocks) / core_area
            shown += f", {utilization:.2f}% with the {100 * growth:g}% of cell area that layout adds"
        target = setting_float(self.settings, "utilization")
        tolerance = setting_float(self.settings, "utilization_tolerance")
        failures = []
        if abs(utilization - target) > tolerance:
            failures.append(f"utilization {utilization:.2f}% is outside {target:g} +- {tolerance:g}%")
        self.result("utilization", failures, f"{shown} (target {target:g} +- {tolerance:g})")

    def check_aspect(self):
        width_share, height_share = (float(word) for word in setting_list(self.settings, "outline_ratio"))
        die = self.layout.die
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        target = width_share / height_share
        tolerance = setting_float(self.settings, "aspect_tolerance")
        failures = []
        if abs(ratio / target - 1) > tolerance:
            failures.append(f"width over height {ratio:.3f} is more than {100 * tolerance:g}% from {target:.3f}")
        self.result("aspect", failures, f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, width over height {ratio:.3f} (target {target:.3f})")

    def partition_boxes(self):
        stack = [tcl_words(entry) for entry in setting_list(self.settings, "partition_stack")]
        boxes = []
        for name, _ in stack:
            if name not in self.names:
                raise ValueError(f"partition {name} is not in the DEF")
            boxes.append((name, self.box(self.names[name])))
        return boxes

    def check_channels(self):
        if "partition_stack" not in self.settings:
            self.lines.append(f"N/A   {'channels':14} no partitions at this level")
            return
        limit = setting_float(self.settings, "channel_limit")
        die = self.layout.die
        boxes = [box for _, box in self.partition_boxes()]
        channels = {
            "south": boxes[0][1] - die[1],
            "between 0 and 1": boxes[1][1] - boxes[0][3],
            "between 2 and 3": boxes[3][1] - boxes[2][3],
            "north": die[3] - boxes[3][3],
        }
        for name, box in self.partition_boxes():
            channels[f"west of {name}"] = box[0] - die[0]
            channels[f"east of {name}"] = die[2] - box[2]
        failures = [f"channel {name} is {width:.2f} um" for name, width in channels.items()
                    if width > limit + TOLERANCE or width < -TOLERANCE]
        widest = max(channels.values())
        strip = boxes[2][1] - boxes[1][3]
        self.result("channels", failures, f"widest {widest:.2f} um (limit {limit:g}), middle strip {strip:.2f} um")

    def keep_out_boxes(self):
        halos = []
        partition = self.settings.get("partition_master", "")
        for name in self.blocks():
            halo_name = "partition_halo" if self.layout.components[name].master == partition else "macro_halo"
            halo = setting_float(self.settings, halo_name)
            x0, y0, x1, y1 = self.box(name)
            halos.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        return halos

    def check_keep_outs(self, legal):
        halos = self.keep_out_boxes()
        core = self.core()
        failures = []
        for block, (x0, y0, x1, y1) in halos:
            wanted = (max(x0, core[0]), max(y0, core[1]), min(x1, core[2]), min(y1, core[3]))
            if not any(bx0 <= wanted[0] + TOLERANCE and by0 <= wanted[1] + TOLERANCE and
                       bx1 >= wanted[2] - TOLERANCE and by1 >= wanted[3] - TOLERANCE
                       for bx0, by0, bx1, by1 in self.layout.blockages):
                failures.append(f"no placement blockage covers the keep-out of {self.plain(block)}")
        # Cells stand clear of the keep-outs only once they are legalized.
        cells = self.standard_cells() if legal else []
        for name in cells:
            x0, y0, x1, y1 = self.box(name)
            for block, (bx0, by0, bx1, by1) in halos:
                if x0 < bx1 - TOLERANCE and bx0 < x1 - TOLERANCE and y0 < by1 - TOLERANCE and by0 < y1 - TOLERANCE:
                    failures.append(f"{self.plain(name)} lies within the keep-out of {self.plain(block)}")
        figure = f"{len(halos)} macro keep-outs" + (f", {len(cells)} cells" if legal else
                                                     ", cells not legalized yet")
        self.result("keep-outs", failures, figure)

    # pins
    def region_ranges(self):
        die = self.layout.die
        anchors = {"die": ((die[1], die[3]), (die[0], die[2]))}
        if "partition_stack" in self.settings:
            boxes = self.partition_boxes()
            for name, box in boxes:
                anchors[name] = ((box[1], box[3]), (box[0], box[2]))
            anchors["strip"] = ((boxes[1][1][3], boxes[2][1][1]), (die[0], die[2]))
        regions = []
        for entry in setting_list(self.settings, "pin_regions"):
            words = tcl_words(entry)
            edge = words[0]
            across = edge in ("south", "north")
            if re.fullmatch(r"[\d.]+", words[1]):
                low, high = anchors["die"][across]
                begin = low + float(words[1]) * (high - low)
                end = low + float(words[2]) * (high - low)
                patterns = tcl_words(words[3])
            else:
                begin, end = anchors[words[1]][across]
                patterns = tcl_words(words[2])
            regions.append((edge, begin, end, patterns))
        return regions

    def pin_edge(self, pin):
        die = self.layout.die
        distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
        edge = min(distances, key=distances.get)
        return edge, distances[edge]

    def check_pins(self):
        regions = self.region_ranges()
        clock = self.settings["clock_port"]
        horizontal = setting_list(self.settings, "pin_layers_horizontal")
        vertical = setting_list(self.settings, "pin_layers_vertical")
        failures = []
        count = 0
        for name, pin in self.layout.pins.items():
            if pin.use in ("POWER", "GROUND"):
                continue
            count += 1
            if not pin.placed:
                failures.append(f"pin {name} is not placed")
                continue
            edge, distance = self.pin_edge(pin)
            if distance > 0.5:
                failures.append(f"pin {name} is {distance:.2f} um inside the die")
            layers = horizontal if edge in ("west", "east") else vertical
            if pin.layer not in layers:
                failures.append(f"pin {name} on the {edge} edge is on {pin.layer}, not {' or '.join(layers)}")
            if name == clock:
                wanted = self.settings["clock_pin_edge"]
                if edge != wanted:
                    failures.append(f"clock pin {name} is on the {edge} edge, not {wanted}")
                continue
            rule = next((region for region in regions
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in region[3])), None)
            if rule is None:
                failures.append(f"pin {name} has no edge in the settings")
                continue
            wanted, begin, end, _ = rule
            along = pin.y if wanted in ("west", "east") else pin.x
            if edge != wanted:
                failures.append(f"pin {name} is on the {edge} edge, not {wanted}")
            elif not begin - TOLERANCE <= along <= end + TOLERANCE:
                failures.append(f"pin {name} at {along:.2f} lies outside {begin:.2f} to {end:.2f} on the {edge} edge")
        self.result("pin sides", failures, f"{count} signal pins")

    # macro orientation
    def check_orientations(self):
        failures = []
        checked = 0
        if "partition_stack" in self.settings:
            for name, wanted in (tcl_words(entry) for entry in setting_list(self.settings, "partition_stack")):
                orient = ORIENT_NAMES.get(self.layout.components[self.names[name]].orient, "?")
                checked += 1
                if orient != wanted:
                    failures.append(f"partition {name} is {orient}, not {wanted}")
        key_master = self.settings["key_bank_master"]
        result_master = self.settings["result_bank_master"]
        pattern = re.compile(self.settings["macro_way_pattern"])
        channel = setting_float(self.settings, "slice_channel")
        ways = {}
        for name in self.blocks():
            master = self.layout.components[name].master
            if master not in (key_master, result_master):
                continue
            match = pattern.search(self.plain(name))
            if not match:
                failures.append(f"macro {self.plain(name)} has no way number")
                continue
            ways.setdefault(match.group(1), {})["key" if master == key_master else "result"] = name
        for way, banks in sorted(ways.items()):
            if set(banks) != {"key", "result"}:
                failures.append(f"way {way} lacks a bank")
                continue
            faces = {}
            for slot, name in banks.items():
                orient = ORIENT_NAMES.get(self.layout.components[name].orient, "?")
                if orient == "?":
                    failures.append(f"macro {self.plain(name)} is turned, not mirrored")
                    continue
                faces[slot] = EDGE_AFTER[orient][self.master(name).signal_pin_edge()]
                checked += 1
            key_box = self.box(banks["key"])
            result_box = self.box(banks["result"])
            if faces.get("key") != "east" or faces.get("result") != "west":
                failures.append(f"way {way}: key bank pins face {faces.get('key')} and result bank pins {faces.get('result')}, not each other")
            gap = result_box[0] - key_box[2]
            if abs(gap - channel) > 0.1 or abs(key_box[1] - result_box[1]) > TOLERANCE:
                failures.append(f"way {way}: the banks stand {gap:.2f} um apart, not side by side across a {channel:g} um channel")
        self.result("orientation", failures, f"{checked} macros, {len(ways)} way slices")

    # scan chains
    def connections(self):
        by_pin = {}
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                by_pin[(inst, pin)] = net
        return by_pin

    def is_repeater(self, name):
        macro = self.master(name)
        inputs = [pin for pin in macro.pins.values() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]
        outputs = [pin for pin in macro.pins.values() if pin.direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1, (inputs[0].name if inputs else ""), (outputs[0].name if outputs else "")

    def chain_successors(self, net, by_pin, scan_master, out_port, seen):
        """Scan inputs and scan output pins that a net reaches through buffers and inverters."""
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if re.fullmatch(rf"{re.escape(out_port)}\[\d+\]", pin):
                    found.append(("port", pin))
                continue
            master = self.layout.components[inst].master
            if scan_master.match(master) and pin == "SI":
                found.append(("flop", inst))
                continue
            if self.lef.macros[master].is_block() and pin.startswith("scan_in"):
                found.append(("block", inst))
                continue
            repeater, input_pin, output_pin = self.is_repeater(inst)
            if repeater and pin == input_pin and inst not in seen:
                seen.add(inst)
                following = by_pin.get((inst, output_pin))
                if following:
                    found.extend(self.chain_successors(following, by_pin, scan_master, out_port, seen))
        return found

    def check_chains(self):
        scan_master = re.compile(self.settings["scan_master_pattern"])
        in_port = self.settings["scan_in_port"]
        out_port = self.settings["scan_out_port"]
        limit = int(self.settings["scan_chain_limit"])
        wanted = int(self.settings["scan_chain_count"])
        first_stages = setting_list(self.settings, "scan_sync_first_stage")
        by_pin = self.connections()
        flops = {name for name, component in self.layout.components.items() if scan_master.match(component.master)}
        failures = []
        lengths = []
        on_chains = set()
        ports = sorted((name for name in self.layout.pins if re.fullmatch(rf"{re.escape(in_port)}\[\d+\]", name)),
                       key=lambda name: int(re.search(r"\d+", name[len(in_port):]).group()))
        for port in ports:
            net = self.layout.pins[port].net
            members = []
            while True:
                successors = self.chain_successors(net, by_pin, scan_master, out_port, set())
                if any(kind == "block" for kind, _ in successors):
                    members = None
                    break
                if len(successors) != 1:
                    failures.append(f"chain from {port} breaks after {len(members)} flops: "
                                    f"{len(successors)} ways on, {[self.plain(item) for _, item in successors][:4]}")
                    members = None
                    break
                kind, item = successors[0]
                if kind == "port":
                    break
                if item in on_chains or item in members:
                    failures.append(f"chain from {port} meets {self.plain(item)} a second time")
                    members = None
                    break
                members.append(item)
                net = by_pin.get((item, "QN"))
                if net is None:
                    failures.append(f"chain from {port} ends at {self.plain(item)}, whose output is open")
                    members = None
                    break
            if members is None:
                continue
            on_chains.update(members)
            lengths.append(len(members))
            if len(members) > limit:
                failures.append(f"chain from {port} holds {len(members)} flops, over {limit}")
            if members and any(fnmatch.fnmatchcase(self.plain(members[-1]), glob) for glob in first_stages):
                failures.append(f"chain from {port} ends on the synchronizer stage {self.plain(members[-1])}")
        if len(lengths) != wanted:
            failures.append(f"found {len(lengths)} chains of this level, not {wanted}")
        missing = flops - on_chains
        if missing:
            failures.append(f"{len(missing)} scan flops are on no chain, such as {self.plain(sorted(missing)[0])}")
        figure = f"{len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops (limit {limit})"
        self.result("scan chains", failures, figure)

    # routing layers
    def check_layers(self):
        routing = self.lef.routing_layers()
        top_signal = self.settings["top_signal_layer"]
        top_supply = self.settings["top_supply_layer"]
        signal_range = self.settings["signal_layers"].split("-")
        failures = []
        if signal_range[1] != top_signal:
            failures.append(f"the flow routes signals up to {signal_range[1]}, not {top_signal}")
        highest = routing.index(top_signal)
        for name, pin in self.layout.pins.items():
            if pin.use in ("POWER", "GROUND"):
                continue
            if pin.layer in routing and routing.index(pin.layer) > highest:
                failures.append(f"signal pin {name} is on {pin.layer}, above {top_signal}")
        for net, layers in self.layout.special_layers.items():
            stray = sorted(layer for layer in layers if layer in routing and routing.index(layer) > routing.index(top_supply))
            if stray:
                failures.append(f"supply net {net} has wires on {', '.join(stray)}, above {top_supply}")
        wired = sorted({layer for layer in self.layout.signal_layers if layer in routing and routing.index(layer) > highest})
        if wired:
            failures.append(f"signal wires on {', '.join(wired)}, above {top_signal}")
        self.result("layers", failures, f"signals up to {top_signal}, supplies up to {top_supply}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so only the keep-outs themselves are checked")
    args = parser.parse_args()

    checker = None
    try:
        settings = read_settings(args.settings)
        checker = Checker(args.level, settings, Lef(args.lef), Def(args.layout))
        for check in (lambda: checker.check_utilization(args.global_placement), checker.check_aspect, checker.check_channels,
                      lambda: checker.check_keep_outs(not args.global_placement), checker.check_pins, checker.check_orientations,
                      checker.check_chains, checker.check_layers):
            check()
    except (KeyError, ValueError, OSError, IndexError) as error:
        if checker:
            print("\n".join(checker.lines))
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        return 1

    print(f"{args.level} floorplan and scan targets, {args.layout}")
    print("\n".join(checker.lines))
    if checker.failures:
        print(f"{len(checker.failures)} breaches")
        return 1
    print("all targets held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
