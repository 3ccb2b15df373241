#!/usr/bin/env python3
"""Maps a metal-only rewire onto the free spare cells of the placed top.

Each new gate is rebuilt from one spare gate plus inverters where its
function needs them, and takes the nearest free spare of that kind to the
placed cells that it joins. The result is a Tcl file for the layout's ECO
stage and a JSON record of which spare implements what."""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_difference as nd  # noqa: E402

SPARE = re.compile(r"^spare_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_([a-z0-9]+)_tie\d+")
SUFFIX = "_ASAP7_75t_L"
GATE_KINDS = ("NAND2x1", "NOR2x1", "INVx1", "AOI21x1", "OAI21x1", "AO22x1", "XOR2x1", "BUFx2")
INVERTER = "INVx1"


class MapError(Exception):
    pass


# DEF

class Placement:
    def __init__(self):
        self.units = 1000
        self.components = {}
        self.nets = {}
        self.pins = {}
        self.ports = {}


def def_name(text):
    return text.replace("\\", "")


def def_sections(path):
    """Statements of each section of a DEF, as lists of tokens."""
    with open(path) as handle:
        text = handle.read()
    sections = {}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    for match in re.finditer(r"^\s*(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS)\s+\d+\s*;(.*?)^\s*END\s+\1\b",
                             text, re.MULTILINE | re.DOTALL):
        statements = []
        for statement in match.group(2).split(";"):
            tokens = statement.split()
            if tokens and tokens[0] == "-":
                statements.append(tokens[1:])
        sections[match.group(1)] = statements
    return (int(units.group(1)) if units else None), sections


def read_def(path, sizes=None):
    placement = Placement()
    units, sections = def_sections(path)
    if units is None or "COMPONENTS" not in sections or "NETS" not in sections:
        raise MapError(f"{path}: no UNITS, COMPONENTS or NETS section")
    placement.units = units
    for tokens in sections["COMPONENTS"]:
        name, master = def_name(tokens[0]), tokens[1]
        x = y = None
        orient = "N"
        status = "UNPLACED"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                status = token
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orient = tokens[index + 5]
        placement.components[name] = {"master": master, "x": x, "y": y, "orient": orient, "status": status}
    for tokens in sections["NETS"]:
        name = def_name(tokens[0])
        connections = []
        index = 1
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections.append((def_name(tokens[index + 1]), tokens[index + 2]))
            index += 4
        placement.nets[name] = connections
        for instance, pin in connections:
            placement.pins[(instance, pin)] = name
    for tokens in sections.get("PINS", []):
        name = def_name(tokens[0])
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                placement.ports[name] = (int(tokens[index + 2]), int(tokens[index + 3]))
    placement.sizes = sizes or {}
    return placement


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def center(placement, instance):
    """Center of a placed cell in um (its origin where the LEF size is not known); a port's pin place."""
    if instance == "PIN":
        return None
    component = placement.components.get(instance)
    if component is None or component["x"] is None:
        return None
    x = component["x"] / placement.units
    y = component["y"] / placement.units
    width, height = placement.sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# spare functions

class Kind:
    def __init__(self, name, cell):
        self.name = name
        self.master = name + SUFFIX
        self.inputs = list(cell.inputs)
        self.output = next(iter(cell.functions))
        self.function = cell.functions[self.output]

    def table(self, sources, count):
        """Truth table over count variables, where each input is ('var', i, inverted) or ('tie',)."""
        table = 0
        for minterm in range(1 << count):
            words = {}
            for pin, source in zip(self.inputs, sources):
                if source[0] == "tie":
                    words[pin] = 0
                else:
                    bit = (minterm >> source[1]) & 1
                    words[pin] = nd.MASK if bit ^ source[2] else 0
            if self.function(words) & 1:
                table |= 1 << minterm
        return table


def realizations(kinds, table, count):
    """Ways to build the table from one spare gate with inverters on inputs or output, cheapest first."""
    options = []
    choices = [("tie",)] + [("var", index, inverted) for index in range(count) for inverted in (0, 1)]
    for rank, name in enumerate(GATE_KINDS):
        kind = kinds.get(name)
        if kind is None:
            continue
        for sources in itertools.product(choices, repeat=len(kind.inputs)):
            if all(source[0] == "tie" for source in sources):
                continue
            produced = kind.table(sources, count)
            for inverted_output in (0, 1):
                value = produced ^ (((1 << (1 << count)) - 1) if inverted_output else 0)
                if value != table:
                    continue
                inverted_inputs = sorted({source[1] for source in sources if source[0] == "var" and source[2]})
                ties = sum(source[0] == "tie" for source in sources)
                cost = 1 + len(inverted_inputs) + inverted_output
                options.append((cost, ties, rank, name, sources, inverted_output, inverted_inputs))
    options.sort(key=lambda option: option[:3])
    unique = []
    seen = set()
    for option in options:
        shape = (option[3], option[5], tuple(option[6]))
        if shape not in seen:
            seen.add(shape)
            unique.append(option)
    return unique


# inventory

def tie_nets(placement):
    """Nets that a spare tie cell drives, whatever their names."""
    ties = {}
    for net, connections in placement.nets.items():
        for instance, _ in connections:
            match = TIE.match(instance)
            if match and instance in placement.components and not SPARE.match(instance):
                ties[net] = match.group(1)
    return ties


def inventory(placement, kinds, cells):
    ties = tie_nets(placement)
    spares = {}
    for name, component in placement.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        kind = component["master"][:-len(SUFFIX)] if component["master"].endswith(SUFFIX) else component["master"]
        cell = cells.get(component["master"])
        if cell is None:
            raise MapError(f"no Liberty for the spare {name} ({component['master']})")
        free = True
        for pin in cell.inputs:
            net = placement.pins.get((name, pin))
            if pin == "CLK" and cell.sequential:
                continue
            if net is None or net not in ties:
                free = False
        for pin in cell.outputs:
            if placement.pins.get((name, pin)) is not None:
                free = False
        spares[name] = {"kind": kind, "island": match.group(1), "free": free, "at": center(placement, name)}
    if not spares:
        raise MapError("the DEF holds no spare cells (spare_<island>_<nn>)")
    return spares


def driver_of(placement, cells, net):
    for instance, pin in placement.nets.get(net, []):
        component = placement.components.get(instance)
        if component is None:
            continue
        cell = cells.get(component["master"])
        if cell is not None and pin in cell.outputs:
            return (instance, pin)
    for instance, pin in placement.nets.get(net, []):
        if instance == "PIN":
            return ("PIN", pin)
    return None


# mapping

class Mapper:
    def __init__(self, placement, cells, kinds, spares, reach):
        self.placement = placement
        self.cells = cells
        self.kinds = kinds
        self.spares = spares
        self.reach = reach
        self.used = {}
        self.records = []
        self.commands = []
        self.created = []
        self.inverters = {}
        self.counter = 0
        self.gates = []
        self.loads = {}
        self.near = {}

    def where(self, instance):
        if instance[0] == "AT":
            return instance[1]
        if instance[0] == "PIN":
            place = self.placement.ports.get(instance[1])
            return None if place is None else (place[0] / self.placement.units, place[1] / self.placement.units)
        if instance[0] == "SPARE":
            return self.spares[instance[1]]["at"]
        return center(self.placement, instance[0])

    def net_source(self, net):
        """The placed instance that drives a routed net, or the spare that drives a new one."""
        for record in self.records:
            if record["output"] == net:
                return ("SPARE", record["spare"])
        driver = driver_of(self.placement, self.cells, net)
        if driver is None:
            return None
        return driver if driver[0] == "PIN" else (driver[0],)

    def target(self, joined):
        places = [place for place in (self.where(item) for item in joined) if place is not None]
        if not places:
            raise MapError(f"no placed cell among {joined}")
        return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))

    def reachable(self, kind, place):
        found = []
        for name, spare in self.spares.items():
            if spare["kind"] != kind or not spare["free"] or name in self.used or spare["at"] is None:
                continue
            gap = distance(spare["at"], place)
            if gap <= self.reach:
                found.append((gap, name))
        return sorted(found)

    def take(self, kind, place, role):
        found = self.reachable(kind, place)
        if not found:
            islands = sorted({spare["island"] for spare in self.spares.values()
                              if spare["at"] is not None and distance(spare["at"], place) <= self.reach})
            total = sum(1 for spare in self.spares.values() if spare["kind"] == kind and spare["free"]
                        and spare["island"] in islands)
            raise MapError(f"{role} asks for one more {kind} than the islands within {self.reach:g} um of "
                           f"({place[0]:.1f}, {place[1]:.1f}) hold ({total} free there, "
                           f"islands {', '.join(islands) or 'none'})")
        gap, name = found[0]
        self.used[name] = role
        return name, gap

    def new_net(self, base):
        self.counter += 1
        name = f"{base}_{self.counter}"
        if name in self.placement.nets:
            raise MapError(f"net {name} exists in the DEF")
        self.created.append(name)
        return name

    def wire(self, spare, kind, pins, output):
        """Commands that take a spare off its ties and onto the given nets."""
        for pin, net in pins.items():
            if net is None:
                continue
            self.commands.append(f"metal_disconnect {tcl(spare)} {pin}")
            self.commands.append(f"metal_connect {tcl(spare)} {pin} {tcl(net)}")
        self.commands.append(f"metal_connect {tcl(spare)} {self.kinds[kind].output} {tcl(output)}")

    def inverter(self, net, consumer_place, gate):
        if net in self.inverters:
            return self.inverters[net]
        source = self.net_source(net)
        joined = [source] if source else []
        place = self.target(joined + [("AT", consumer_place)]) if joined else consumer_place
        name, gap = self.take(INVERTER, place, f"{gate}'s input inverter of {net}")
        output = self.new_net("metal_inv")
        self.commands.append(f"# {gate}: {net} inverted")
        self.wire(name, INVERTER, {self.kinds[INVERTER].inputs[0]: net}, output)
        self.records.append(self.record(name, INVERTER, gate, f"inverter of {net}", gap, joined, output))
        self.inverters[net] = output
        return output

    def shortage(self, failed, kind):
        """Says how many cells of a kind the rewire asks for and how many the reachable islands hold."""
        asking = []
        reachable = set()
        for gate in self.gates:
            inputs = [source.get("routed") or source.get("new") for source in gate["function"]["inputs"]]
            options = realizations(self.kinds, int(gate["function"]["table"], 16), len(inputs))
            if not options or options[0][3] != kind:
                continue
            asking.append(gate["name"])
            joined = [source for source in (self.net_source(net) for net in inputs) if source]
            joined += [(instance,) for instance, _ in self.loads.get(gate["output"], [])]
            place = self.target(joined)
            for name, spare in self.spares.items():
                if spare["kind"] == kind and spare["free"] and spare["at"] is not None \
                        and distance(spare["at"], place) <= self.reach:
                    reachable.add(name)
        islands = sorted({self.spares[name]["island"] for name in reachable})
        return (f"{failed['name']} finds no free spare for any realization: the rewire asks for {len(asking)} "
                f"{kind} ({', '.join(asking)}) and the islands within {self.reach:g} um of their logic hold "
                f"{len(reachable)} ({', '.join(islands) or 'none'})")

    def record(self, spare, kind, gate, role, gap, joined, output):
        return {"spare": spare, "kind": kind, "island": self.spares[spare]["island"], "gate": gate, "role": role,
                "distance_um": round(gap, 2), "joins": [" ".join(item) for item in joined if item[0] != "AT"],
                "output": output}

    def map_gate(self, gate, loads):
        inputs = [source.get("routed") or source.get("new") for source in gate["function"]["inputs"]]
        count = len(inputs)
        table = int(gate["function"]["table"], 16)
        options = realizations(self.kinds, table, count)
        if not options:
            raise MapError(f"{gate['name']}: table {gate['function']['table']} over {count} inputs has no "
                           f"realization as one spare gate with inverters")
        joined = [source for source in (self.net_source(net) for net in inputs) if source]
        joined += [(instance,) for instance, _ in loads]
        place = self.target(joined)
        # a gate on a late path is placed by the cell that its rewire names
        if gate["name"] in self.near:
            place = self.target([(self.near[gate["name"]],)])

        # the cheapest realization whose cells the reachable islands still hold
        chosen = None
        for option in options:
            cost, _, _, kind, sources, inverted_output, inverted_inputs = option
            wanted = {kind: 1}
            for index in inverted_inputs:
                wanted[INVERTER] = wanted.get(INVERTER, 0) + (0 if inputs[index] in self.inverters else 1)
            if inverted_output:
                wanted[INVERTER] = wanted.get(INVERTER, 0) + 1
            if all(len(self.reachable(name, place)) >= number for name, number in wanted.items()):
                chosen = option
                break
        if chosen is None:
            raise MapError(self.shortage(gate, options[0][3]))
        cost, _, _, kind, sources, inverted_output, inverted_inputs = chosen
        name, gap = self.take(kind, place, gate["name"])
        spare_place = self.spares[name]["at"]
        pins = {}
        for pin, source in zip(self.kinds[kind].inputs, sources):
            if source[0] == "tie":
                pins[pin] = None
            elif source[2]:
                pins[pin] = self.inverter(inputs[source[1]], spare_place, gate["name"])
            else:
                pins[pin] = inputs[source[1]]
        output = gate["output"]
        gate_output = self.new_net("metal_pre") if inverted_output else output
        shape = describe(kind, self.kinds[kind].inputs, sources, inputs, inverted_output)
        self.commands.append(f"# {gate['name']}: {shape}")
        self.wire(name, kind, pins, gate_output)
        self.records.append(self.record(name, kind, gate["name"], "gate", gap, joined, gate_output))
        self.records[-1]["realization"] = shape
        self.records[-1]["inputs_left_on_ties"] = [pin for pin, net in pins.items() if net is None]
        if inverted_output:
            joined_out = [(instance,) for instance, _ in loads] + [("SPARE", name)]
            out_name, out_gap = self.take(INVERTER, self.target(joined_out), f"{gate['name']}'s output inverter")
            self.commands.append(f"# {gate['name']}: output inverted")
            self.wire(out_name, INVERTER, {self.kinds[INVERTER].inputs[0]: gate_output}, output)
            self.records.append(self.record(out_name, INVERTER, gate["name"], "output inverter", out_gap,
                                            joined_out, output))
        return cost


def describe(kind, pins, sources, inputs, inverted_output):
    parts = []
    for pin, source in zip(pins, sources):
        if source[0] == "tie":
            parts.append(f"{pin}=tie")
        else:
            parts.append(f"{pin}={'~' if source[2] else ''}{inputs[source[1]]}")
    text = f"{kind}({', '.join(parts)})"
    return f"~{text}" if inverted_output else text


def tcl(name):
    return "{" + name + "}" if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rewire", required=True, help="JSON of eco/metal_difference.py")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the placed and routed base")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cells' sizes")
    parser.add_argument("--reach", type=float, default=60.0, help="farthest spare from the logic it joins, um")
    parser.add_argument("--near", help="JSON rewire whose gates may name, under 'near', the cell to place them by")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mapping", required=True)
    arguments = parser.parse_args()

    with open(arguments.rewire) as handle:
        rewire = json.load(handle)
    if rewire.get("proof") is not None and rewire["proof"].get("proved_equal") != rewire["proof"].get("endpoints"):
        raise MapError("the rewire is not proved")
    cells = nd.read_liberty(arguments.liberty)
    kinds = {}
    for name in GATE_KINDS:
        if name + SUFFIX in cells:
            kinds[name] = Kind(name, cells[name + SUFFIX])
    if INVERTER not in kinds:
        raise MapError(f"no Liberty for {INVERTER}{SUFFIX}")
    placement = read_def(arguments.def_path, lef_sizes(arguments.lef))
    spares = inventory(placement, kinds, cells)
    free = sum(spare["free"] for spare in spares.values())
    mapper = Mapper(placement, cells, kinds, spares, arguments.reach)

    loads_by_net = {}
    for move in rewire["moves"]:
        if placement.pins.get((move["instance"], move["pin"])) is None:
            raise MapError(f"the DEF has no net on {move['instance']}/{move['pin']}")
        loads_by_net.setdefault(move["net"], []).append((move["instance"], move["pin"]))
    for gate in rewire["gates"]:
        for source in gate["function"]["inputs"]:
            if "routed" in source and source["routed"] not in placement.nets:
                raise MapError(f"{gate['name']} reads {source['routed']}, which the DEF does not have")

    for net in rewire["nets_created"]:
        if net in placement.nets:
            raise MapError(f"net {net} exists in the DEF")
    mapper.gates = rewire["gates"]
    mapper.loads = loads_by_net
    if arguments.near:
        with open(arguments.near) as handle:
            for gate in json.load(handle)["gates"]:
                if "near" in gate:
                    if center(placement, gate["near"]) is None:
                        raise MapError(f"{gate['name']} is to be placed by {gate['near']}, which the DEF does not place")
                    mapper.near[gate["name"]] = gate["near"]

    # gates that drive moved loads first, then those that feed other gates
    for gate in sorted(rewire["gates"], key=lambda gate: not loads_by_net.get(gate["output"])):
        mapper.map_gate(gate, loads_by_net.get(gate["output"], []))
    commands = [f"metal_create_net {tcl(net)}" for net in rewire["nets_created"] + mapper.created]
    commands += mapper.commands
    commands.append("# loads moved to the new nets")
    for move in rewire["moves"]:
        commands.append(f"metal_disconnect {tcl(move['instance'])} {move['pin']}")
        commands.append(f"metal_connect {tcl(move['instance'])} {move['pin']} {tcl(move['net'])}")

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# metal-only ECO from {arguments.rewire} on {arguments.def_path}\n")
        handle.write("\n".join(commands) + "\n")
    used = {}
    for record in mapper.records:
        used.setdefault(record["kind"], {}).setdefault(record["island"], 0)
        used[record["kind"]][record["island"]] += 1
    left = {}
    for name, spare in spares.items():
        if spare["free"] and name not in mapper.used:
            left.setdefault(spare["island"], {}).setdefault(spare["kind"], 0)
            left[spare["island"]][spare["kind"]] += 1
    mapping = {
        "rewire": arguments.rewire,
        "def": arguments.def_path,
        "reach_um": arguments.reach,
        "distance": "Manhattan, from the spare's center to the mean of the centers of the cells it joins",
        "spares_in_def": len(spares),
        "spares_free": free,
        "spares": mapper.records,
        "used_by_kind_and_island": used,
        "left_by_island_and_kind": left,
        "nets_created": rewire["nets_created"] + mapper.created,
    }
    with open(arguments.mapping, "w") as handle:
        json.dump(mapping, handle, indent=2)
        handle.write("\n")
    farthest = max((record["distance_um"] for record in mapper.records), default=0.0)
    print(f"spare map: {len(rewire['gates'])} gates on {len(mapper.records)} spares of {free} free, "
          f"farthest {farthest:.1f} um")


if __name__ == "__main__":
    try:
        main()
    except (MapError, nd.DifferenceError) as error:
        print(f"spare map: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
