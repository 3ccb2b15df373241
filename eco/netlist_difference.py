#!/usr/bin/env python3
"""Functional difference of a resynthesized top against its routed netlist, written as an ECO patch."""

import argparse
import fnmatch
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "signoff"))
import netlist  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SPARSE = 64
CANDIDATES = 8
INVERTER = "INVx1_ASAP7_75t_L"
REGISTER_SUFFIX = re.compile(r"\$_\w+$")


class DifferenceError(Exception):
    pass


# Liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_expression(text):
    """Reads a Liberty function into a tree of ('not', x), ('and', x, y), ('or', ..), ('xor', ..), pins and 0/1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = either()
            if take() != ")":
                raise DifferenceError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = token
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = ("xor", result, both())
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    tree = either()
    if position != len(tokens):
        raise DifferenceError(f"cannot read Liberty function {text!r}")
    return tree


def python_text(tree):
    if tree == 0:
        return "0"
    if tree == 1:
        return "MASK"
    if isinstance(tree, str):
        return f"v[{tree!r}]"
    if tree[0] == "not":
        return f"(MASK ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, pins):
    if tree == 0:
        return "false"
    if tree == 1:
        return "true"
    if isinstance(tree, str):
        return pins[tree]
    if tree[0] == "not":
        return f"(not {smt_text(tree[1], pins)})"
    return f"({tree[0]} {smt_text(tree[1], pins)} {smt_text(tree[2], pins)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False
        self.functions = {}
        self.trees = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            cell = cells.setdefault(name, Cell(name))
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                cell.sequential = True
            for group, pin, pin_body in pin_groups(body):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                if group == "bus":
                    cell.buses[pin] = direction
                    continue
                if direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin] = function.group(1) if function else None
                elif direction == "input":
                    cell.inputs.append(pin)
        for cell in cells.values():
            for pin, function in cell.outputs.items():
                if function is not None and not cell.sequential and pin not in cell.functions:
                    tree = liberty_expression(function)
                    cell.trees[pin] = tree
                    cell.functions[pin] = eval(f"lambda v: {python_text(tree)}", {"MASK": MASK})
    return cells


def pin_groups(body):
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(body, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), match.group(2), body[start:index]


# netlists

class Design:
    """One flat netlist: drivers and loads of every net bit, and a signature for each."""

    def __init__(self, path, top, cells, held):
        modules = netlist.read(path)
        if top not in modules:
            raise DifferenceError(f"{path}: no module {top}")
        self.path = path
        self.module = modules[top]
        self.cells = cells
        self.held = held
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.leaves = {}
        self.endpoints = {}
        self.aliases = {}
        for net, source in self.module.assigns:
            self.aliases[net] = source
        for instance in self.module.instances:
            if netlist.is_physical(instance.cell):
                continue
            if instance.cell not in cells:
                raise DifferenceError(f"{path}: no Liberty for {instance.cell} ({instance.name})")
            self.instances[instance.name] = instance
            self.connect(instance)
        for port, kind in self.module.ports.items():
            for bit in self.module.bits_of(port):
                if kind == "input":
                    self.leaves[bit] = ("port", bit)
                elif kind == "output":
                    self.endpoints[("port", bit)] = bit

    def connect(self, instance):
        cell = self.cells[instance.cell]
        for pin, bits in instance.connections.items():
            for pin_bit, net in self.pin_bits(cell, pin, bits):
                if pin in cell.outputs or cell.buses.get(pin) == "output":
                    if net in self.driver:
                        raise DifferenceError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (instance.name, pin_bit)
                    if cell.sequential or pin in cell.buses or not cell.functions.get(pin):
                        self.leaves[net] = ("cell", register_name(instance.name), pin_bit)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin_bit))
                    if cell.sequential or pin in cell.buses or cell.buses:
                        self.endpoints[("cell", register_name(instance.name), pin_bit)] = net

    @staticmethod
    def pin_bits(cell, pin, bits):
        if pin in cell.buses:
            width = len(bits)
            return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(bits)]
        return [(pin, net) for net in bits]

    def signatures(self, seed):
        values = {}
        for net, leaf in self.leaves.items():
            values[net] = leaf_value(leaf, seed, self.held)
        for net in ("1'b0", "1'bx", "1'bz"):
            values[net] = 0
        values["1'b1"] = MASK
        for net in list(self.driver) + list(self.aliases) + list(self.loads):
            self.evaluate(net, values)
        self.values = values
        return values

    def evaluate(self, net, values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.aliases:
                source = self.aliases[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            inputs = {}
            missing = []
            for input_pin in cell.inputs:
                bits = instance.connections.get(input_pin, [])
                source = bits[0] if bits else "1'b0"
                if source in values:
                    inputs[input_pin] = values[source]
                else:
                    missing.append(source)
            if missing:
                if len(stack) > 200000:
                    raise DifferenceError(f"{self.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            values[current] = cell.functions[pin](inputs) & MASK
            stack.pop()

    def root_distance(self, net):
        """Buffers between a net and the logic that makes it, so that a patch taps the source."""
        distance = 0
        while net in self.driver and distance < 64:
            name, pin = self.driver[net]
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            if cell.sequential or len(cell.inputs) != 1:
                break
            source = instance.connections[cell.inputs[0]][0]
            if self.values.get(source) != self.values.get(net):
                break
            net = source
            distance += 1
        return distance


def leaf_symbol(leaf):
    return "|leaf:" + ":".join(leaf[1:]) + "|" if leaf[0] == "cell" else f"|port:{leaf[1]}|"


class Prover:
    """Equivalence of net pairs of the two netlists, by the SMT solver, one query a pair."""

    def __init__(self, old, new, held, solver, timeout_ms):
        self.designs = {"old": old, "new": new}
        self.held = held
        self.solver = solver
        self.timeout_ms = timeout_ms

    def symbol(self, side, net):
        design = self.designs[side]
        if net in ("1'b0", "1'bx", "1'bz"):
            return "false"
        if net == "1'b1":
            return "true"
        if net in design.leaves:
            return leaf_symbol(design.leaves[net])
        return f"|{side}:{net}|"

    def definitions(self, side, nets, lines, declared, defined):
        design = self.designs[side]
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if (side, net) in defined or net.startswith("1'b"):
                continue
            if net in design.leaves:
                leaf = design.leaves[net]
                symbol = leaf_symbol(leaf)
                if symbol not in declared:
                    declared.add(symbol)
                    if leaf[0] == "port" and leaf[1] in self.held:
                        value = "true" if self.held[leaf[1]] else "false"
                        lines.append(f"(define-fun {symbol} () Bool {value})")
                    else:
                        lines.append(f"(declare-const {symbol} Bool)")
                defined.add((side, net))
                continue
            if net in design.aliases:
                source = design.aliases[net]
                if expanded:
                    lines.append(f"(define-fun {self.symbol(side, net)} () Bool {self.symbol(side, source)})")
                    defined.add((side, net))
                else:
                    stack.append((net, True))
                    stack.append((source, False))
                continue
            if net not in design.driver:
                lines.append(f"(define-fun {self.symbol(side, net)} () Bool false)")
                defined.add((side, net))
                continue
            name, pin = design.driver[net]
            instance = design.instances[name]
            cell = design.cells[instance.cell]
            sources = {input_pin: (instance.connections.get(input_pin) or ["1'b0"])[0] for input_pin in cell.inputs}
            if expanded:
                pins = {input_pin: self.symbol(side, source) for input_pin, source in sources.items()}
                lines.append(f"(define-fun {self.symbol(side, net)} () Bool {smt_text(cell.trees[pin], pins)})")
                defined.add((side, net))
            else:
                stack.append((net, True))
                stack.extend((source, False) for source in sources.values())

    def equal(self, pairs, path):
        """For each (old net, new net[, inverted]): True if equal (or complementary), False if not;
        an undecided pair stops the run."""
        lines = ["(set-logic QF_UF)", f"(set-option :timeout {self.timeout_ms})"]
        declared = set()
        defined = set()
        queries = []
        for old_net, new_net, *inverted in pairs:
            self.definitions("old", [old_net], lines, declared, defined)
            self.definitions("new", [new_net], lines, declared, defined)
            relation = "=" if inverted and inverted[0] else "xor"
            queries.append(f"(push 1)(assert ({relation} {self.symbol('old', old_net)} {self.symbol('new', new_net)}))(check-sat)(pop 1)")
        with open(path, "w") as handle:
            handle.write("\n".join(lines + queries) + "\n")
        result = subprocess.run([self.solver, "-smt2", path], capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            undecided = [pair for pair, answer in zip(pairs, answers) if answer not in ("sat", "unsat")]
            raise DifferenceError(f"the solver answered {len(answers)} of {len(pairs)} queries "
                                  f"({len(undecided)} undecided, first {undecided[:1]}); {result.stderr.strip()[:200]}")
        return [answer == "unsat" for answer in answers]


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def leaf_value(leaf, seed, held):
    """Half the patterns are even; a quarter each have ones at 1/16 and 15/16, which
    tells long AND and OR chains (a counter's carry) apart."""
    if leaf[0] == "port" and leaf[1] in held:
        return MASK if held[leaf[1]] else 0
    source = random.Random(f"{seed}:{leaf}")
    half = WIDTH // 2
    quarter = WIDTH // 4
    even = source.getrandbits(half)
    sparse = source.getrandbits(quarter) & source.getrandbits(quarter) & source.getrandbits(quarter) & source.getrandbits(quarter)
    dense = source.getrandbits(quarter) | source.getrandbits(quarter) | source.getrandbits(quarter) | source.getrandbits(quarter)
    return even | (sparse << half) | (dense << (half + quarter))


# patch

def difference(old, new, seed, prover, work):
    old_values = old.signatures(seed)
    new_values = new.signatures(seed)
    missing = [key for key in new.endpoints if key not in old.endpoints]
    if missing:
        raise DifferenceError(f"{len(missing)} endpoints of the new netlist are not in the routed one, first {missing[0]}")
    by_value = {}
    for net in set(old.driver) | set(old.leaves):
        by_value.setdefault(old_values[net], []).append(net)

    # Simulation separates most endpoints; the solver decides the rest, since
    # a change under a rare condition (a clear of one counter) can look equal
    # on every random pattern.
    changed = []
    alike = []
    for key, new_net in sorted(new.endpoints.items()):
        old_net = old.endpoints[key]
        if old_values.get(old_net, 0) != new_values.get(new_net, 0):
            changed.append(key)
        else:
            alike.append(key)
    proved = prover.equal([(old.endpoints[key], new.endpoints[key]) for key in alike], f"{work}/endpoints.smt2")
    hidden = [key for key, equal in zip(alike, proved) if not equal]
    print(f"difference: {len(new.endpoints)} endpoints, {len(changed)} differ in simulation, "
          f"{len(hidden)} more by the solver, {len(alike) - len(hidden)} proved equal")
    return sorted(changed + hidden), by_value


def build_patch(old, new, changed, by_value, prover, work, inverters_allowed):
    """Copies each changed endpoint's new cone back to nets that the routed netlist has, proved equal."""
    rejected = set()
    accepted = set()
    for round_number in range(1, 21):
        wanted = set()
        cells, endpoint_nets, reused = patch_round(old, new, changed, by_value, rejected, accepted, wanted,
                                                   inverters_allowed)
        unproved = sorted(wanted - accepted - rejected)
        if not unproved:
            return cells, endpoint_nets, {new_net: old_net for new_net, (old_net, inverted) in reused.items()}
        proved = prover.equal(unproved, f"{work}/matches_{round_number}.smt2")
        for pair, equal in zip(unproved, proved):
            (accepted if equal else rejected).add(pair)
        print(f"difference: patch round {round_number}, {len(cells)} cells, "
              f"{sum(not equal for equal in proved)} of {len(unproved)} candidate matches rejected by the solver")
    raise DifferenceError("the patch did not settle in 20 rounds of matching")


def patch_round(old, new, changed, by_value, rejected, accepted, wanted, inverters_allowed):
    patch_cells = {}
    patch_nets = {}
    reused = {}
    inverters = set()
    counter = [0]

    # A net that is nearly constant on the random patterns is not matched:
    # too many routed nets look alike there. A net whose complement the
    # routed netlist has takes an inverter instead of its cone.
    def old_match(net):
        value = new.values[net]
        if min(value.bit_count(), WIDTH - value.bit_count()) < SPARSE:
            return None
        for inverted, key in ((False, value), (True, MASK ^ value))[:2 if inverters_allowed else 1]:
            candidates = [candidate for candidate in by_value.get(key, []) if (candidate, net, inverted) not in rejected]
            candidates = sorted(candidates, key=lambda candidate: (old.root_distance(candidate), candidate))[:CANDIDATES]
            proved = [candidate for candidate in candidates if (candidate, net, inverted) in accepted]
            if proved:
                return proved[0], inverted
            wanted.update((candidate, net, inverted) for candidate in candidates)
            if candidates:
                return candidates[0], inverted
        return None

    def place_net(new_net):
        if new_net in patch_nets:
            return patch_nets[new_net]
        if new_net in reused:
            return reused[new_net][0]
        match = old_match(new_net)
        if match is not None and not match[1]:
            reused[new_net] = match
            return match[0]
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        patch_nets[new_net] = name
        if match is not None:
            reused[new_net] = match
            inverters.add(new_net)
            patch_cells[f"inverter:{new_net}"] = {"master": INVERTER,
                                                  "pins": {"A": ("old", match[0]), "Y": ("net", new_net)}}
            return name
        if new_net not in new.driver:
            raise DifferenceError(f"new net {new_net} has no driver and no equal in the routed netlist")
        driver, _ = new.driver[new_net]
        instance = new.instances[driver]
        if driver in patch_cells:
            return name
        cell = new.cells[instance.cell]
        if cell.sequential:
            raise DifferenceError(f"the patch would copy the register {driver}")
        patch_cells[driver] = {"master": instance.cell, "pins": {}}
        for pin, bits in instance.connections.items():
            if bits:
                patch_cells[driver]["pins"][pin] = ("net", bits[0])
        return name

    # Walk each changed endpoint's cone back to nets that the routed netlist has.
    endpoint_nets = {}
    pending = []
    for key in changed:
        new_net = new.endpoints[key]
        endpoint_nets[key] = place_net(new_net)
        pending.append(new_net)
    while pending:
        net = pending.pop()
        if net not in patch_nets or net in inverters:
            continue
        driver, _ = new.driver[net]
        for pin, (_, source) in list(patch_cells[driver]["pins"].items()):
            if pin in new.cells[new.instances[driver].cell].outputs:
                continue
            if source in ("1'b0", "1'b1"):
                continue
            before = source in patch_nets or source in reused
            place_net(source)
            if not before and source in patch_nets:
                pending.append(source)

    # outputs of copied cells that nothing in the patch reads stay unconnected
    cells = []
    for index, (driver, entry) in enumerate(sorted(patch_cells.items()), 1):
        pins = {}
        master = new.cells[entry["master"]]
        for pin, (kind, source) in entry["pins"].items():
            if kind == "old":
                pins[pin] = {"old": source}
            elif pin in master.outputs:
                if source in patch_nets:
                    pins[pin] = {"new": patch_nets[source]}
            elif source in ("1'b0", "1'b1"):
                pins[pin] = {"constant": int(source[-1])}
            elif source in patch_nets:
                pins[pin] = {"new": patch_nets[source]}
            else:
                pins[pin] = {"old": reused[source][0]}
        cells.append({"name": f"eco_cell_{index}", "master": entry["master"], "from": driver, "pins": pins})
    return cells, endpoint_nets, reused


def dead_cells(old, cells, endpoint_nets, changed):
    """Cells of the routed netlist whose outputs nothing reads once the endpoints are moved."""
    loads = {net: set(pins) for net, pins in old.loads.items()}
    for key in changed:
        net = old.endpoints[key]
        pin = endpoint_pin(old, key)
        loads[net].discard(pin)
    for cell in cells:
        for pin, source in cell["pins"].items():
            if "old" in source:
                loads.setdefault(source["old"], set()).add((cell["name"], pin))
    for key, net in endpoint_nets.items():
        if net in old.driver or net in old.leaves:
            loads.setdefault(net, set()).add(endpoint_pin(old, key))
    outputs = {bit for port, kind in old.module.ports.items() if kind == "output" for bit in old.module.bits_of(port)}
    aliased = set(old.aliases.values())
    removed = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for name, instance in old.instances.items():
            if name in removed:
                continue
            cell = old.cells[instance.cell]
            if cell.sequential or cell.buses or not cell.outputs:
                continue
            driven = [bits[0] for pin, bits in instance.connections.items() if pin in cell.outputs and bits]
            if any(loads.get(net) or net in outputs or net in aliased for net in driven):
                continue
            removed.add(name)
            changed_any = True
            for pin, bits in instance.connections.items():
                if pin not in cell.outputs and bits:
                    loads.get(bits[0], set()).discard((name, pin))
    return sorted(removed)


def endpoint_pin(design, key):
    if key[0] == "port":
        return ("port", key[1])
    if not hasattr(design, "by_register"):
        design.by_register = {register_name(name): name for name in design.instances}
    return (design.by_register[key[1]], key[2])


# Tcl for the database

def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, old, cells, endpoint_nets, changed, removed):
    lines = ["# ECO patch, written by eco/netlist_difference.py", "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# new nets")
    new_nets = sorted({source["new"] for cell in cells for source in cell["pins"].values() if "new" in source}
                      | {net for net in endpoint_nets.values() if net.startswith("eco_net_")})
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    lines.append("")
    lines.append("# new cells")
    for cell in cells:
        lines.append(f"eco_cell {tcl_name(cell['name'])} {cell['master']} {{")
        for pin, source in sorted(cell["pins"].items()):
            if "constant" in source:
                lines.append(f"  {pin} constant {source['constant']}")
            else:
                lines.append(f"  {pin} net {tcl_name(source.get('new') or source.get('old'))}")
        lines.append("}")
    lines.append("")
    lines.append("# endpoints moved to the patch")
    for key in changed:
        if key[0] == "port":
            raise DifferenceError(f"the patch changes the output port {key[1]}, which an ECO here does not rewire")
        instance, pin = endpoint_pin(old, key)
        lines.append(f"eco_endpoint {tcl_name(instance)} {pin} {tcl_name(endpoint_nets[key])}")
    lines.append("")
    lines.append("# cells left without loads")
    for name in removed:
        lines.append(f"eco_remove {tcl_name(name)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--synthesized", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", default="mts_top")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of ports that layout adds or rewires, left out of the comparison")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--inverters", action="store_true",
                        help="take a routed net's complement through a new inverter, which saves cells but puts "
                             "the inverter in series")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout-ms", type=int, default=60000, help="for one query of the solver")
    parser.add_argument("--work", required=True, help="folder for the solver's queries")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    held = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        held[port] = int(value)
    cells = read_liberty(arguments.liberty)
    old = Design(arguments.routed, arguments.top, cells, held)
    new = Design(arguments.synthesized, arguments.top, cells, held)
    for design in (old, new):
        for key in list(design.endpoints):
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
                del design.endpoints[key]
    prover = Prover(old, new, held, arguments.solver, arguments.timeout_ms)
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    changed, by_value = difference(old, new, arguments.seed, prover, arguments.work)
    patch, endpoint_nets, reused = build_patch(old, new, changed, by_value, prover, arguments.work, arguments.inverters)
    removed = dead_cells(old, patch, endpoint_nets, changed)
    write_tcl(arguments.tcl, old, patch, endpoint_nets, changed, removed)

    touched = set(reused.values())
    for key in changed:
        touched.add(old.endpoints[key])
    for name in removed:
        instance = old.instances[name]
        touched.update(bits[0] for bits in instance.connections.values() if bits)
    new_nets = {source["new"] for cell in patch for source in cell["pins"].values() if "new" in source}
    summary = {
        "routed": arguments.routed,
        "synthesized": arguments.synthesized,
        "endpoints_changed": len(changed),
        "changed": [list(key) for key in changed],
        "cells_added": len(patch),
        "cells_removed": len(removed),
        "nets_created": len(new_nets),
        "routed_nets_touched": len(touched),
        "masters_added": count_masters(cell["master"] for cell in patch),
        "masters_removed": count_masters(old.instances[name].cell for name in removed),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"difference: {len(changed)} endpoints changed, {len(patch)} cells added, {len(removed)} removed, "
          f"{len(new_nets)} new nets, {len(touched)} routed nets touched")


def count_masters(masters):
    counts = {}
    for master in masters:
        counts[master] = counts.get(master, 0) + 1
    return dict(sorted(counts.items()))


if __name__ == "__main__":
    try:
        main()
    except (DifferenceError, netlist.NetlistError) as error:
        print(f"netlist difference: {error}", file=sys.stderr)
        sys.exit(1)
