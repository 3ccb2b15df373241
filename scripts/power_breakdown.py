#!/usr/bin/env python3
"""Break a sign-off run's power down by kind of cell, from its power check's instance table."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns")
TOLERANCE = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = [
    ("sram_clock", "SRAM macros, clock pin"),
    ("sram_rest", "SRAM macros, the rest"),
    ("hardened", "hardened partitions"),
    ("clock_network", "clock network"),
    ("registers", "registers"),
    ("combinational", "combinational logic"),
    ("physical", "fillers, decaps and taps"),
]
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
FAMILIES = [
    ("physical", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
    ("clock_gate", re.compile(r"^ICG")),
    ("register", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")),
    ("buffer", re.compile(r"^(BUF|HB\d)")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("logic", re.compile(r"^(A2O1A1|O2A1O1|AND|NAND|OR|NOR|XOR|XNOR|AO|OA|MAJ|FA|HA|TIE)")),
]
THROUGH_PINS = {"buffer": ("A", "Y"), "inverter": ("A", "Y"), "clock_gate": ("CLK", "GCLK")}


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def classify_standard(cell):
    match = STANDARD_CELL.match(cell)
    if not match:
        return None, None
    for family, pattern in FAMILIES:
        if pattern.match(match.group(1)):
            return family, THRESHOLDS[match.group(2)]
    raise Failure(f"cannot classify cell {cell}")


# run folder

def read_report(run):
    path = need(run / "report.json")
    report = json.loads(path.read_text())
    figures = report.get("figures") or {}
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    return report


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{line_number}: cannot parse '{line.strip()[:80]}'") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_power_script(run):
    path = need(run / "power" / "power.tcl")
    text = path.read_text()
    here = re.search(r'^set ::so::here "([^"]*)"', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libraries:
        raise Failure(f"{path} sets no ::so::here or ::so::libs")
    views = []
    for library in re.findall(r'"([^"]*)"', libraries.group(1)):
        if str(Path(library).parent) == here.group(1):
            views.append(need(run / "power" / Path(library).name))
    return views


def clock_ports(run):
    path = need(run / "power" / "mode.sdc")
    ports = []
    for line in path.read_text().splitlines():
        if line.startswith("create_clock"):
            match = re.search(r"\[get_ports\s+\{?([^}\]]*)\}?\s*\]", line)
            if match:
                ports += match.group(1).split()
    if not ports:
        raise Failure(f"{path} clocks no port")
    return ports


def read_activity(run, instances):
    path = need(run / "activity" / "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    activity = defaultdict(dict)
    with path.open() as script:
        for line_number, line in enumerate(script, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                raise Failure(f"{path}:{line_number}: cannot parse '{line.strip()[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            instance, _, pin = name.rpartition(".")
            if instance in instances:
                try:
                    activity[instance][pin] = float(match.group(2))
                except ValueError:
                    raise Failure(f"{path}:{line_number}: cannot parse '{line.strip()[:80]}'") from None
    return activity


def read_configuration(path, repository, seen=None):
    seen = seen or set()
    if path in seen:
        raise Failure(f"{path} includes itself")
    seen.add(path)
    with need(path).open("rb") as handle:
        config = tomllib.load(handle)
    addition = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for macro, value in read_configuration(repository / name, repository, seen).items():
            if macro in addition:
                raise Failure(f"power.macro_mw.{macro} is set twice in {path} and its includes")
            addition[macro] = value
    return addition


def hardened_runs(report):
    runs = {}
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        match = re.match(r"(\S+) says (\w+)", item.get("text", ""))
        if match:
            runs[item["name"]] = (Path(match.group(1)), match.group(2))
    return runs


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text.replace("\\\n", " "))
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "complex": defaultdict(list), "groups": []}
        while True:
            skip_lines()
            if position >= len(tokens):
                raise Failure(f"{path}: group {kind} is not closed")
            token = tokens[position]
            position += 1
            if token == "}":
                return node
            if token == ";":
                continue
            skip_lines()
            mark = tokens[position] if position < len(tokens) else ""
            position += 1
            if mark == ":":
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                node["attributes"][token] = " ".join(value)
            elif mark == "(":
                values = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_lines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(token, values))
                else:
                    node["complex"][token].append(values)
            else:
                raise Failure(f"{path}: cannot parse Liberty near '{token} {mark}'")

    skip_lines()
    if tokens[position:position + 2] != ["library", "("] or ")" not in tokens[position:position + 5]:
        raise Failure(f"{path} is not a Liberty library")
    name = tokens[position + 2].strip('"')
    position = tokens.index(")", position) + 1
    skip_lines()
    if tokens[position:position + 1] != ["{"]:
        raise Failure(f"{path} is not a Liberty library")
    position += 1
    return group("library", [name])


def children(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def unit_scale(text, units):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Failure(f"unknown Liberty unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def flat_energy(internal, where, strict=True):
    # The timer averages the rise and fall energies of a toggle, each read at
    # the pin's slew. We have no slews, so the clock pin's tables must be flat
    # and other pins take the table's mean.
    energies = []
    for kind in ("rise_power", "fall_power"):
        for table in children(internal, kind):
            values = [float(value) for row in table["complex"]["values"] for entry in row
                      for value in entry.split(",") if value.strip()]
            if not values or (strict and len(set(values)) != 1):
                raise Failure(f"{where}: {kind} is not the same at every slew")
            energies.append(sum(values) / len(values))
    if not energies:
        raise Failure(f"{where}: internal_power has no rise_power or fall_power")
    return sum(energies) / len(energies)


def read_views(paths):
    views = {}
    for path in paths:
        library = parse_liberty(path)
        capacitance = library["complex"].get("capacitive_load_unit")
        if not capacitance:
            raise Failure(f"{path} has no capacitive_load_unit")
        energy_scale = unit_scale("".join(capacitance[0]), {"ff": 1e-15, "pf": 1e-12}) * \
            unit_scale(library["attributes"].get("voltage_unit", "1V"), {"v": 1.0, "mv": 1e-3}) ** 2
        for cell in children(library, "cell"):
            view = {"memory": bool(children(cell, "memory")), "library": path.name,
                    "clock": None, "pins": {}, "buses": {}}
            views[cell["arguments"][0]] = view
            if not view["memory"]:
                continue
            for pin in children(cell, "pin"):
                name = pin["arguments"][0]
                groups = children(pin, "internal_power")
                if pin["attributes"].get("clock") == "true":
                    where = f"{path.name} {cell['arguments'][0]} pin {name}"
                    if len(groups) != 1 or "when" in groups[0]["attributes"]:
                        raise Failure(f"{where}: clock pin has other than one unconditional internal_power")
                    view["clock"] = (name, flat_energy(groups[0], where) * energy_scale)
                elif pin["attributes"].get("direction") == "input" and groups:
                    view["pins"][name] = sum(flat_energy(group, name, False) for group in groups) * energy_scale
            for bus in children(cell, "bus"):
                groups = children(bus, "internal_power")
                if bus["attributes"].get("direction") == "input" and groups:
                    energy = sum(flat_energy(group, bus["arguments"][0], False) for group in groups) / len(groups)
                    view["buses"][bus["arguments"][0]] = energy * energy_scale
    return views


# netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[()\[\]{}.,;:=#])", re.S)


def net_name(tokens):
    base = tokens[0].lstrip("\\") if tokens and re.match(r"[\\A-Za-z_]", tokens[0]) else None
    if base and len(tokens) == 1:
        return base
    if base and len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{base}[{tokens[2]}]"
    return None


# The clock network is found in the final netlist, not by cell name. We start
# at every port that the power mode's SDC clocks and follow each net into the
# buffers and inverters whose A pin it drives and the clock gates whose CLK pin
# it drives, and on from their outputs. The cells reached this way, and every
# clock gate, make the clock network. A buffer that the trace does not reach
# is counted as logic.
def trace_clock_network(path, ports, watched):
    text = need(path).read_text()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(match.group(1))
    if position != len(text):
        raise Failure(f"{path}: cannot read the netlist at line {text.count(chr(10), 0, position) + 1}")

    modules = 0
    loads = defaultdict(list)
    outputs = {}
    aliases = defaultdict(list)
    watched_nets = {}
    index = 0
    while index < len(tokens):
        start = index
        while index < len(tokens) and tokens[index] != ";" and tokens[index] != "endmodule":
            index += 1
        statement = tokens[start:index]
        index += 1
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
        elif head == "assign":
            if "=" in statement:
                split = statement.index("=")
                target, source = net_name(statement[1:split]), net_name(statement[split + 1:])
                if target and source:
                    aliases[source].append(target)
        elif head not in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            if len(statement) < 3 or statement[2] != "(":
                raise Failure(f"{path}: cannot parse the statement '{' '.join(statement[:6])}'")
            cell, instance = head, statement[1].lstrip("\\")
            pins = {}
            cursor = 3
            while cursor < len(statement) - 1:
                if statement[cursor] == ",":
                    cursor += 1
                    continue
                if statement[cursor] != "." or statement[cursor + 2:cursor + 3] != ["("]:
                    raise Failure(f"{path}: instance {instance} has a connection that is not by name")
                pin = statement[cursor + 1]
                depth, end = 1, cursor + 3
                while depth:
                    if end >= len(statement):
                        raise Failure(f"{path}: instance {instance} has an unclosed connection")
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    end += 1
                pins[pin] = net_name(statement[cursor + 3:end - 1])
                cursor = end
            family = classify_standard(cell)[0]
            if family in THROUGH_PINS:
                entry_pin, exit_pin = THROUGH_PINS[family]
                if pins.get(entry_pin):
                    loads[pins[entry_pin]].append(instance)
                outputs[instance] = (cell, pins.get(exit_pin))
            elif cell in watched:
                watched_nets[instance] = pins.get(watched[cell])
    if modules != 1:
        raise Failure(f"{path} holds {modules} modules, and only a flat netlist is read")

    reached = set(ports)
    members = {}
    queue = list(ports)
    while queue:
        net = queue.pop()
        for following in aliases[net] + [outputs[instance][1] for instance in loads[net]]:
            if following and following not in reached:
                reached.add(following)
                queue.append(following)
        for instance in loads[net]:
            members[instance] = outputs[instance][0]
    clocked = {instance for instance, net in watched_nets.items() if net in reached}
    return members, len(reached), clocked


# breakdown

def analyse(run, config_path, repository):
    report = read_report(run)
    figures = report["figures"]
    rows = read_instances(run)
    views = read_views(read_power_script(run))
    addition = read_configuration(config_path, repository)
    runs = hardened_runs(report)

    kinds = {}
    for _, cell, *_ in rows:
        if cell in kinds:
            continue
        family, threshold = classify_standard(cell)
        if family:
            kinds[cell] = (family, threshold)
        elif cell in runs or (cell in addition and not (cell in views and views[cell]["memory"])):
            kinds[cell] = ("hardened", None)
        elif cell in views and views[cell]["memory"]:
            if not views[cell]["clock"]:
                raise Failure(f"SRAM {cell} has no clock pin in {views[cell]['library']}")
            kinds[cell] = ("sram", None)
        else:
            raise Failure(f"cannot classify cell {cell}")

    srams = {name for name, cell, *_ in rows if kinds[cell][0] == "sram"}
    watched = {cell: view["clock"][0] for cell, view in views.items() if view["clock"]}
    ports = clock_ports(run)
    members, nets, clocked = trace_clock_network(run / "layout" / "final.v", ports, watched)
    activity = read_activity(run, srams)

    listed = {name: cell for name, cell, *_ in rows}
    for instance, cell in members.items():
        if listed.get(instance) != cell:
            raise Failure(f"clock-network instance {instance} ({cell}) of final.v is not so in instances.tsv")

    groups = dict.fromkeys((key for key, _ in GROUPS), 0.0)
    counts = dict.fromkeys(groups, 0)
    clock = {"buffers": 0, "buffers_mw": 0.0, "gates": 0, "gates_mw": 0.0, "gates_off_tree": []}
    leakage = {"SLVT": 0.0, "LVT": 0.0, "RVT": 0.0, "SRAM macros": 0.0}
    sram = {"clock_pin_mw": 0.0, "other_internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0,
            "configured_mw": 0.0, "bus_pins_left_out_mw": 0.0, "rebuild_error_mw": 0.0, "cells": {}}
    hardened = []

    for name, cell, internal, switching, leak, total in rows:
        family, threshold = kinds[cell]
        if threshold:
            leakage[threshold] += leak * 1e3
        if family == "sram":
            view = views[cell]
            pin, energy = view["clock"]
            toggles = activity.get(name, {})
            if pin not in toggles:
                raise Failure(f"activity.tcl sets no activity for {name}.{pin}")
            share = energy * toggles[pin]
            if share > internal * (1 + 1e-6) + 1e-12:
                raise Failure(f"{name}: clock pin share {share * 1e3:.4f} mW is above its internal power "
                              f"{internal * 1e3:.4f} mW in instances.tsv")
            # The power check's table holds the internal energy of the clock pin and
            # the scalar input pins, but not what a Liberty bus group states, so we
            # rebuild the first to check the split and report the second apart.
            rebuilt = share + sum(view["pins"][other] * toggles.get(other, 0.0) for other in view["pins"])
            left_out = sum(energy_bit * density for bus, energy_bit in view["buses"].items()
                           for bit, density in toggles.items() if bit.startswith(bus + "["))
            extra = addition.get(cell, 0.0)
            groups["sram_clock"] += share * 1e3
            groups["sram_rest"] += (total - share) * 1e3 + extra
            counts["sram_clock"] += 1
            counts["sram_rest"] += 1
            sram["clock_pin_mw"] += share * 1e3
            sram["other_internal_mw"] += (internal - share) * 1e3
            sram["switching_mw"] += switching * 1e3
            sram["leakage_mw"] += leak * 1e3
            sram["configured_mw"] += extra
            sram["bus_pins_left_out_mw"] += left_out * 1e3
            sram["rebuild_error_mw"] = max(sram["rebuild_error_mw"], abs(rebuilt - internal) * 1e3)
            leakage["SRAM macros"] += leak * 1e3
            entry = sram["cells"].setdefault(cell, {
                "instances": 0, "clock_pin": pin, "energy_pj": energy * 1e12, "edges_per_ns": [],
                "clock_pin_mw": [], "internal_mw": [], "configured_mw": extra})
            entry["instances"] += 1
            entry["edges_per_ns"].append(toggles[pin] * 1e-9)
            entry["clock_pin_mw"].append(share * 1e3)
            entry["internal_mw"].append(internal * 1e3)
        elif family == "hardened":
            # A run with no levels check (--only power) counts a partition
            # at the configuration's figure alone.
            path, verdict = runs.get(cell, (None, None))
            if cell in addition:
                power, source = addition[cell], "configuration power.macro_mw"
            else:
                candidates = [path, repository / path]
                found = next((candidate for candidate in candidates if candidate.is_file()), None)
                if not found:
                    raise Failure(f"missing file {path}, the run of {cell} that the levels check names")
                power = read_report(found.parent)["figures"]["power_mw"]
                source = f"{path} ({verdict})"
            power += total * 1e3
            groups["hardened"] += power
            counts["hardened"] += 1
            hardened.append({"instance": name, "cell": cell, "power_mw": power, "source": source})
        elif family == "physical":
            groups["physical"] += total * 1e3
            counts["physical"] += 1
        elif family == "clock_gate" or name in members:
            groups["clock_network"] += total * 1e3
            counts["clock_network"] += 1
            if family == "clock_gate":
                clock["gates"] += 1
                clock["gates_mw"] += total * 1e3
                if name not in members:
                    clock["gates_off_tree"].append(name)
            else:
                clock["buffers"] += 1
                clock["buffers_mw"] += total * 1e3
        elif family == "register":
            groups["registers"] += total * 1e3
            counts["registers"] += 1
        else:
            groups["combinational"] += total * 1e3
            counts["combinational"] += 1

    for entry in sram["cells"].values():
        for key in ("edges_per_ns", "clock_pin_mw", "internal_mw"):
            entry[key] = [min(entry[key]), max(entry[key])]

    power = figures["power_mw"]
    if power <= 0 or figures["leakage_power_mw"] < 0:
        raise Failure(f"report.json gives power_mw {power} and leakage_power_mw {figures['leakage_power_mw']}")
    residual = power - sum(groups.values())
    if abs(residual) > TOLERANCE * power:
        raise Failure(f"the groups add up to {sum(groups.values()):.3f} mW and miss power_mw "
                      f"{power:.3f} by {residual:+.3f} mW ({100 * residual / power:+.2f}%, limit 0.5%)")
    leakage_residual = figures["leakage_power_mw"] - sum(leakage.values())
    if abs(leakage_residual) > TOLERANCE * figures["leakage_power_mw"]:
        raise Failure(f"the leakage groups add up to {sum(leakage.values()):.3f} mW and miss "
                      f"leakage_power_mw {figures['leakage_power_mw']:.3f} by more than 0.5%")

    agreement = None
    listing = run / "power" / "clocks.log"
    if listing.is_file():
        theirs = set(re.findall(r"^GROUP clock (\S+)", listing.read_text(), re.M))
        ours = set(members) | {name for name, cell, *_ in rows if kinds[cell][0] == "clock_gate"}
        agreement = {"power_check": len(theirs), "only_trace": sorted(ours - theirs),
                     "only_power_check": sorted(theirs - ours)}

    return {
        "run": str(run), "name": report.get("name"), "top": report.get("top"),
        "configuration": str(config_path), "power_mw": power, "workload_ns": figures["workload_ns"],
        "groups_mw": groups, "instances": counts, "residual_mw": residual,
        "sram": sram, "hardened": hardened,
        "clock_network": {"ports": ports, "nets": nets, "buffers_inverters": clock["buffers"],
                          "buffers_inverters_mw": clock["buffers_mw"], "clock_gates": clock["gates"],
                          "clock_gates_mw": clock["gates_mw"], "clock_gates_off_tree": clock["gates_off_tree"],
                          "sram_clock_pins_on_tree": len(clocked & srams), "power_check_list": agreement},
        "leakage_mw": leakage, "leakage_residual_mw": leakage_residual,
        "report_mw": {name: figures[name] for name in FIGURES if name.endswith("_mw")},
    }


# printing

def number(value, digits=3, sign=""):
    text = f"{value:{sign}.{digits}f}"
    return text[1:] if float(text) == 0 and text[0] in "+-" else text


def table(rows, widths):
    lines = []
    for row in rows:
        cells = [f"{cell:<{widths[0]}}" if column == 0 else f"{cell:>{widths[column]}}"
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def show(result):
    power = result["power_mw"]
    groups, counts, sram, clock = result["groups_mw"], result["instances"], result["sram"], result["clock_network"]
    print(f"{result['name']} ({result['top']}): {power:.3f} mW over a {result['workload_ns']:.1f} ns workload")
    print()

    rows = [("group", "instances", "mW", "%")]
    for key, label in GROUPS:
        rows.append((label, counts[key], f"{groups[key]:.3f}", f"{100 * groups[key] / power:.1f}"))
        if key == "sram_rest" and counts[key]:
            for part, text in (("other_internal_mw", "other pins' internal"), ("switching_mw", "switching"),
                               ("leakage_mw", "leakage"), ("configured_mw", "configuration's macro_mw")):
                rows.append((f"  {text}", "", f"{sram[part]:.3f}", ""))
        if key == "clock_network":
            rows.append(("  buffers and inverters", clock["buffers_inverters"], f"{clock['buffers_inverters_mw']:.3f}", ""))
            rows.append(("  clock gates", clock["clock_gates"], f"{clock['clock_gates_mw']:.3f}", ""))
    rows.append(("sum of groups", "", f"{sum(groups.values()):.3f}", ""))
    rows.append(("power_mw of report.json", "", f"{power:.3f}", ""))
    rows.append(("residual", "", number(result["residual_mw"]), number(100 * result["residual_mw"] / power, 2)))
    print(table(rows, (32, 9, 9, 6)))

    if sram["cells"]:
        print()
        rows = [("SRAM", "instances", "pin", "pJ/edge", "edges/ns", "clock mW", "internal mW", "macro_mw")]
        for cell, entry in sorted(sram["cells"].items()):
            rows.append((cell, entry["instances"], entry["clock_pin"], f"{entry['energy_pj']:.3f}",
                         "-".join(dict.fromkeys(f"{value:.4f}" for value in entry["edges_per_ns"])),
                         "-".join(dict.fromkeys(f"{value:.4f}" for value in entry["clock_pin_mw"])),
                         "-".join(dict.fromkeys(f"{value:.4f}" for value in entry["internal_mw"])),
                         f"{entry['configured_mw']:.3f}"))
        print(table(rows, (16, 9, 4, 8, 15, 15, 15, 8)))
        print(f"The clock pin plus the scalar input pins at their activity rebuild each macro's internal power "
              f"within {1e3 * sram['rebuild_error_mw']:.3f} uW.")
        if sram["rebuild_error_mw"] < 1e-3:
            print(f"The bus input pins' internal energy at their activity, {sram['bus_pins_left_out_mw']:.3f} mW "
                  f"in all, is therefore not in instances.tsv.")

    if result["hardened"]:
        print()
        rows = [("instance", "cell", "mW", "from")]
        rows += [(entry["instance"], entry["cell"], f"{entry['power_mw']:.3f}", entry["source"])
                 for entry in result["hardened"]]
        print(table(rows, (14, 12, 8, 1)))

    print()
    print(f"Clock network traced from {', '.join(clock['ports'])} over {clock['nets']} nets: "
          f"{clock['buffers_inverters']} buffers and inverters, {clock['clock_gates']} clock gates "
          f"({len(clock['clock_gates_off_tree'])} of them off the tree), "
          f"{clock['sram_clock_pins_on_tree']} of {counts['sram_clock']} SRAM clock pins on the tree.")
    listing = clock["power_check_list"]
    if listing is None:
        print("The power check's own list of clock cells (power/clocks.log) is missing, so it was not compared.")
    elif not listing["only_trace"] and not listing["only_power_check"]:
        print(f"The power check's clocks.log lists the same {listing['power_check']} clock cells.")
    else:
        print(f"The power check's clocks.log lists {listing['power_check']} clock cells; only in the trace: "
              f"{len(listing['only_trace'])} {listing['only_trace'][:3]}, only in clocks.log: "
              f"{len(listing['only_power_check'])} {listing['only_power_check'][:3]}.")

    print()
    leakage = result["leakage_mw"]
    total = sum(leakage.values())
    rows = [("leakage", "mW", "%")]
    rows += [(name, f"{value:.4f}", f"{100 * value / total:.1f}" if total else "-") for name, value in leakage.items()]
    rows.append(("sum", f"{total:.4f}", ""))
    rows.append(("leakage_power_mw of report.json", f"{result['report_mw']['leakage_power_mw']:.4f}", ""))
    print(table(rows, (32, 9, 6)))
    if result["hardened"]:
        print("The hardened partitions' leakage is in their own runs.")

    print()
    report = result["report_mw"]
    rows = [("report.json's own groups", "mW")]
    rows += [(name, f"{report[name]:.3f}") for name in
             ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    print(table(rows, (32, 9)))


def show_comparison(before, after):
    print(f"{before['name']} against {after['name']}")
    print()
    rows = [("group", before["name"], after["name"], "difference")]

    def line(label, first, second, digits=3):
        rows.append((label, number(first, digits), number(second, digits), number(second - first, digits, "+")))

    for key, label in GROUPS:
        line(label, before["groups_mw"][key], after["groups_mw"][key])
    line("power_mw", before["power_mw"], after["power_mw"])
    line("residual", before["residual_mw"], after["residual_mw"])
    for name in before["leakage_mw"]:
        line(f"leakage {name}", before["leakage_mw"][name], after["leakage_mw"][name], 4)
    print(table(rows, (32, 18, 18, 10)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="build/signoff/NAME")
    parser.add_argument("--config", type=Path, help="default: signoff/NAME.toml")
    parser.add_argument("--json", type=Path, metavar="OUT")
    parser.add_argument("--compare", type=Path, metavar="OTHER_RUN")
    parser.add_argument("--compare-config", type=Path)
    arguments = parser.parse_args()
    repository = Path(__file__).resolve().parent.parent

    def config_of(run, given):
        return given or repository / "signoff" / f"{read_report(run).get('name') or run.name}.toml"

    try:
        result = analyse(arguments.run, config_of(arguments.run, arguments.config), repository)
        other = None
        if arguments.compare:
            other = analyse(arguments.compare, config_of(arguments.compare, arguments.compare_config), repository)
        if other:
            show_comparison(result, other)
        else:
            show(result)
        if arguments.json:
            payload = {"run": result, "compare": other} if other else result
            arguments.json.write_text(json.dumps(payload, indent=1) + "\n")
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
