#!/usr/bin/env python3
"""Smallest rewire of a routed netlist that gives the function of a resynthesized one.

We look for a few rectification points (a routed net and the loads on it that
must see a new function), give each a new gate over nets that the routed
netlist already has, and prove the rewired netlist equal to the new one at
every endpoint. Patterns that the solver finds against a candidate go back
into the simulation, so a second search sees them."""

import argparse
import fnmatch
import itertools
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_difference as nd  # noqa: E402
from netlist_difference import MASK, DifferenceError  # noqa: E402

netlist = nd.netlist
GATE_PREFIX = "metal_gate_"
NET_PREFIX = "metal_net_"
KIT_SUFFIX = "_ASAP7_75t_L"


# patterns

class Patterns:
    """Leaf values of both netlists: random words, with the solver's counterexamples written into the low bits."""

    def __init__(self, seed, held):
        self.seed = seed
        self.held = held
        self.count = 0
        self.ones = {}
        self.zeros = {}

    def value(self, leaf):
        value = nd.leaf_value(leaf, self.seed, self.held)
        if leaf[0] == "port" and leaf[1] in self.held:
            return value
        symbol = nd.leaf_symbol(leaf)
        return (value | self.ones.get(symbol, 0)) & ~self.zeros.get(symbol, 0)

    def plant(self, models):
        for model in models:
            if self.count >= nd.WIDTH // 4:
                break
            bit = 1 << self.count
            self.count += 1
            for symbol, value in model.items():
                table = self.ones if value else self.zeros
                table[symbol] = table.get(symbol, 0) | bit


def simulate(design, patterns):
    values = {net: patterns.value(leaf) for net, leaf in design.leaves.items()}
    for net in ("1'b0", "1'bx", "1'bz"):
        values[net] = 0
    values["1'b1"] = MASK
    for net in list(design.driver) + list(design.aliases) + list(design.loads):
        design.evaluate(net, values)
    design.values = values
    return values


# the rewired netlist

def bus_index(cell, pin_bit, bits):
    pin, _, rest = pin_bit.partition("[")
    if pin in cell.buses and rest:
        return pin, len(bits) - 1 - int(rest.rstrip("]"))
    return pin_bit, 0


def rewired(old, gates, moves):
    """A copy of the routed design with the new gates added and the moved load pins on their new nets."""
    design = object.__new__(nd.Design)
    design.path = old.path
    design.module = old.module
    design.cells = old.cells
    design.held = old.held
    design.instances = dict(old.instances)
    design.driver = dict(old.driver)
    design.loads = {net: list(pins) for net, pins in old.loads.items()}
    design.leaves = dict(old.leaves)
    design.endpoints = dict(old.endpoints)
    design.aliases = old.aliases
    for (name, pin_bit), net in moves.items():
        instance = design.instances[name]
        cell = design.cells[instance.cell]
        connections = {pin: list(bits) for pin, bits in instance.connections.items()}
        pin, index = bus_index(cell, pin_bit, connections.get(pin_bit.partition("[")[0], []))
        previous = connections[pin][index]
        connections[pin][index] = net
        design.instances[name] = netlist.Instance(instance.cell, name, connections)
        design.loads[previous].remove((name, pin_bit))
        design.loads.setdefault(net, []).append((name, pin_bit))
        key = ("cell", nd.register_name(name), pin_bit)
        if key in design.endpoints:
            design.endpoints[key] = net
    for gate in gates:
        connections = {pin: [net] for pin, net in gate["pins"].items()}
        instance = netlist.Instance(gate["cell"], gate["name"], connections)
        design.instances[gate["name"]] = instance
        design.connect(instance)
    return design


# structure of one design, for simulation of fanout cones

class Structure:
    def __init__(self, design, keys):
        self.design = design
        self.gates = {}
        for name, instance in design.instances.items():
            cell = design.cells[instance.cell]
            if cell.sequential or cell.buses or not cell.functions:
                continue
            inputs = {pin: (instance.connections.get(pin) or ["1'b0"])[0] for pin in cell.inputs}
            outputs = {pin: bits[0] for pin, bits in instance.connections.items()
                       if pin in cell.functions and bits}
            self.gates[name] = (cell, inputs, outputs)
        self.alias_children = {}
        for net, source in design.aliases.items():
            self.alias_children.setdefault(source, []).append(net)
        self.level = {}
        for name in self.gates:
            self.gate_level(name)
        self.pin_keys = {}
        self.port_keys = {}
        for key in keys:
            if key[0] == "port":
                self.port_keys.setdefault(key[1], []).append(key)
            else:
                self.pin_keys.setdefault(nd.endpoint_pin(design, key), []).append(key)

    def gate_level(self, name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.level:
                stack.pop()
                continue
            missing = []
            deepest = 0
            for net in self.gates[current][1].values():
                source = self.source_gate(net)
                if source is None:
                    continue
                if source in self.level:
                    deepest = max(deepest, self.level[source])
                else:
                    missing.append(source)
            if missing:
                if len(stack) > 500000:
                    raise DifferenceError(f"combinational loop near {current}")
                stack.extend(missing)
                continue
            self.level[current] = deepest + 1
            stack.pop()

    def source_gate(self, net):
        seen = 0
        while net in self.design.aliases and seen < 64:
            net = self.design.aliases[net]
            seen += 1
        driver = self.design.driver.get(net)
        if driver and driver[0] in self.gates:
            return driver[0]
        return None

    def net_loads(self, net):
        pins = list(self.design.loads.get(net, []))
        for child in self.alias_children.get(net, []):
            pins.extend(self.net_loads(child))
        return pins

    def net_ports(self, net):
        ports = [net] if net in self.port_keys else []
        for child in self.alias_children.get(net, []):
            ports.extend(self.net_ports(child))
        return ports

    def cone(self, pins):
        """Gates in the fanout of the given load pins, in order of level, and the endpoint pins reached."""
        gates = set()
        reached = set()
        frontier = list(pins)
        while frontier:
            name, pin = frontier.pop()
            if (name, pin) in self.pin_keys:
                reached.add((name, pin))
            if name not in self.gates or name in gates:
                continue
            gates.add(name)
            for net in self.gates[name][2].values():
                frontier.extend(self.net_loads(net))
                reached.update(("port", port) for port in self.net_ports(net))
        return sorted(gates, key=lambda name: self.level[name]), reached

    def evaluate(self, order, reached, overrides):
        """Endpoint values with the overridden load pins held at the given words."""
        values = self.design.values
        changed = {}
        for name in order:
            cell, inputs, outputs = self.gates[name]
            words = {}
            for pin, net in inputs.items():
                if (name, pin) in overrides:
                    words[pin] = overrides[(name, pin)]
                else:
                    words[pin] = changed.get(net, values.get(net, 0))
            for pin, net in outputs.items():
                changed[net] = cell.functions[pin](words) & MASK
                for child in self.alias_children.get(net, []):
                    changed[child] = changed[net]
        result = {}
        for endpoint in reached:
            if endpoint[0] == "port":
                word = changed.get(endpoint[1], values.get(endpoint[1], 0))
                for key in self.port_keys[endpoint[1]]:
                    result[key] = word
                continue
            if endpoint in overrides:
                word = overrides[endpoint]
            else:
                name, pin_bit = endpoint
                instance = self.design.instances[name]
                cell = self.design.cells[instance.cell]
                pin, index = bus_index(cell, pin_bit, instance.connections.get(pin_bit.partition("[")[0], []))
                net = instance.connections[pin][index]
                word = changed.get(net, values.get(net, 0))
            for key in self.pin_keys[endpoint]:
                result[key] = word
        return result

    def fanin(self, nets, depth):
        """Nets up to depth gates before the given ones, with their depth."""
        found = {}
        frontier = list(nets)
        for level in range(depth + 1):
            following = []
            for net in frontier:
                if net in found or net.startswith("1'b"):
                    continue
                found[net] = level
                while net in self.design.aliases:
                    net = self.design.aliases[net]
                    found.setdefault(net, level)
                driver = self.design.driver.get(net)
                if driver and driver[0] in self.gates:
                    following.extend(self.gates[driver[0]][1].values())
            frontier = following
        return found


# functions that a new gate can take

class Library:
    """Combinational kit cells of one to three inputs, by truth table over their input order."""

    def __init__(self, cells):
        self.by_table = {}
        self.inverter = None
        for name, cell in sorted(cells.items(), key=lambda item: (cell_rank(item[0]), item[0])):
            if not name.endswith(KIT_SUFFIX) or cell.sequential or cell.buses:
                continue
            if len(cell.functions) != 1 or not 1 <= len(cell.inputs) <= 3 or len(cell.outputs) != 1:
                continue
            output = next(iter(cell.functions))
            count = len(cell.inputs)
            for order in itertools.permutations(cell.inputs):
                table = 0
                for minterm in range(1 << count):
                    words = {pin: MASK if (minterm >> index) & 1 else 0 for index, pin in enumerate(order)}
                    if cell.functions[output](words) & 1:
                        table |= 1 << minterm
                self.by_table.setdefault((count, table), (name, order, output))
            if count == 1 and self.inverter is None and name.startswith("INVx1"):
                self.inverter = (name, cell.inputs[0], output)

    def match(self, count, ones, zeros):
        """The first kit cell whose table covers the required ones and avoids the required zeros."""
        free = ((1 << (1 << count)) - 1) & ~(ones | zeros)
        subset = free
        best = None
        while True:
            table = ones | subset
            entry = self.by_table.get((count, table))
            if entry and (best is None or cell_rank(entry[0]) < cell_rank(best[1][0])):
                best = (table, entry)
            if subset == 0:
                break
            subset = (subset - 1) & free
        return best


SPARE_KINDS = ("INVx1", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AO22x1", "XOR2x1", "BUFx2")


def cell_rank(name):
    """Spare kinds first, then other x1 cells, so that the rewire maps onto spares with little restructuring."""
    base = name.split("_")[0]
    if base in SPARE_KINDS:
        return (0, SPARE_KINDS.index(base))
    return (1 if re.search(r"x1\b|x1$|xp", base) else 2, 0)


def trivial(word):
    ones = word.bit_count()
    return min(ones, nd.WIDTH - ones) < nd.SPARSE


def care_tables(words, on, off):
    """Minterms of the support words that must be one and that must be zero."""
    count = len(words)
    ones = zeros = 0
    for minterm in range(1 << count):
        mask = MASK
        for index, word in enumerate(words):
            mask &= word if (minterm >> index) & 1 else MASK ^ word
            if not mask:
                break
        if mask & on:
            ones |= 1 << minterm
        if mask & off:
            zeros |= 1 << minterm
        if ones & zeros:
            return None
    return ones, zeros


# the search

class Search:
    def __init__(self, old, new, keys, prover, arguments, patterns):
        self.old = old
        self.new = new
        self.keys = keys
        self.prover = prover
        self.arguments = arguments
        self.patterns = patterns
        self.library = Library(old.cells)
        self.gates = []
        self.moves = {}
        self.counter = 0
        self.log = []

    def say(self, text):
        print(f"metal difference: {text}", flush=True)
        self.log.append(text)

    def errors(self, design):
        simulate(design, self.patterns)
        new_values = simulate(self.new, self.patterns)
        wrong = {}
        for key in self.keys:
            difference = design.values.get(design.endpoints[key], 0) ^ new_values.get(self.new.endpoints[key], 0)
            if difference:
                wrong[key] = difference
        return wrong

    def support_nets(self, design, wrong_keys):
        """Routed nets that the new logic reads where it leaves the routed netlist's values."""
        by_value = {}
        for net in list(design.driver) + list(design.leaves):
            if not net.startswith(NET_PREFIX):
                by_value.setdefault(design.values[net], []).append(net)
        ends = {self.new.endpoints[key] for key in wrong_keys}
        region = set()
        boundary = {}
        frontier = list(ends)
        while frontier and len(region) < 20000:
            net = frontier.pop()
            if net in region or net in boundary or net.startswith("1'b"):
                continue
            value = self.new.values.get(net, 0)
            match = by_value.get(value) or by_value.get(MASK ^ value)
            if match and net not in ends:
                boundary[net] = min(match, key=lambda candidate: (design.root_distance(candidate), candidate))
                continue
            region.add(net)
            if net in self.new.aliases:
                frontier.append(self.new.aliases[net])
                continue
            driver = self.new.driver.get(net)
            if driver:
                instance = self.new.instances[driver[0]]
                cell = self.new.cells[instance.cell]
                if not cell.sequential and not cell.buses:
                    frontier.extend((instance.connections.get(pin) or ["1'b0"])[0] for pin in cell.inputs)
        return sorted(set(boundary.values()))

    def round(self, design, wrong):
        structure = Structure(design, self.keys)
        values = design.values
        targets = {key: self.new.values.get(self.new.endpoints[key], 0) for key in self.keys}
        known = set()
        for net in list(self.new.driver) + list(self.new.leaves):
            known.add(self.new.values[net])
            known.add(MASK ^ self.new.values[net])

        # gates in the cones of the wrong endpoints
        wrong_pins = {}
        end_nets = []
        for key in wrong:
            pin = ("port", key[1]) if key[0] == "port" else nd.endpoint_pin(design, key)
            wrong_pins[pin] = key
            end_nets.append(design.endpoints[key])
        reaching = set()
        frontier = list(end_nets)
        while frontier:
            net = frontier.pop()
            while net in design.aliases:
                net = design.aliases[net]
            driver = design.driver.get(net)
            if not driver or driver[0] not in structure.gates or driver[0] in reaching:
                continue
            reaching.add(driver[0])
            frontier.extend(structure.gates[driver[0]][1].values())

        def unmatched(pin, words):
            """A load whose output has no equal in the new netlist, or a wrong endpoint."""
            if pin in wrong_pins:
                return words is None or words.get(pin, values.get(pin, 0)) != targets[wrong_pins[pin]]
            name = pin[0]
            cell, inputs, outputs = structure.gates[name]
            inputs_words = {input_pin: (words or {}).get((name, input_pin), values.get(net, 0))
                            for input_pin, net in inputs.items()}
            for output_pin in outputs:
                value = cell.functions[output_pin](inputs_words) & MASK
                if value not in known or (words is not None and trivial(value)):
                    return True
            return False

        # candidate points: a routed net with its buffers, and its loads whose outputs the change alters
        candidates = structure.fanin(end_nets, self.arguments.depth)
        points = {}
        for net in candidates:
            if net.startswith(NET_PREFIX) or net.startswith("1'b") or net in design.aliases:
                continue
            if values.get(net, 0) not in known or design.root_distance(net) > 0 or trivial(values.get(net, 0)):
                continue
            loads = [pin for pin in self.tree_loads(structure, net)
                     if (pin[0] in reaching or pin in wrong_pins) and (pin in wrong_pins or pin[0] in structure.gates)]
            loads = [pin for pin in loads if unmatched(pin, None)]
            if loads:
                points[net] = loads
        support = self.support_nets(design, sorted(wrong))
        replacements = self.replacements(design, sorted(wrong), known)
        self.say(f"{len(wrong)} endpoints wrong, {len(points)} candidate points within {self.arguments.depth} gates, "
                 f"{len(replacements)} new nets near them, {len(support)} routed nets where the new logic starts")

        def still_wrong(trial_moves):
            overrides = {pin: chosen[net][0] for net, pins in trial_moves.items() for pin in pins}
            if not overrides:
                return set(wrong)
            order, reached = structure.cone(list(overrides))
            result = structure.evaluate(order, reached, overrides)
            remaining = {key for key in wrong if key not in result}
            remaining.update(key for key, word in result.items() if word != targets[key])
            return remaining

        # A new value for each point: the few that make most of its loads
        # match the new netlist are simulated to the endpoints, with the
        # other points' values in place, and the one that leaves the fewest
        # endpoints wrong is kept.
        chosen = {}
        for _ in range(3):
            changed = False
            for net, loads in sorted(points.items()):
                words = {}
                for other, (word, _, _) in chosen.items():
                    if other != net:
                        words.update({pin: word for pin in points[other]})
                base = values[net]
                ranked = []
                for rank, (word, source) in enumerate(self.values_for(design, net, support, replacements)):
                    distance = (word ^ base).bit_count()
                    if word == base:
                        continue
                    trial = dict(words)
                    trial.update({pin: word for pin in loads})
                    score = sum(not unmatched(pin, trial) for pin in loads)
                    if score:
                        ranked.append((-score, source.startswith("routed:"), distance, rank, word, source))
                ranked.sort(key=lambda item: item[:4])
                previous = chosen.pop(net, None)
                before = len(still_wrong({other: points[other] for other in chosen}))
                best = None
                for item in ranked[:self.arguments.trials]:
                    chosen[net] = (item[4], item[5], -item[0])
                    remaining = len(still_wrong({other: points[other] for other in chosen}))
                    if remaining < before and (best is None or remaining < best[0]):
                        best = (remaining, chosen[net])
                    del chosen[net]
                if best is not None:
                    chosen[net] = best[1]
                if chosen.get(net) != previous:
                    changed = True
            if not changed:
                break

        # Everything chosen is applied at once and then thinned: a point or a
        # load that the endpoints do not need goes back to the routed net.
        moves = {net: list(points[net]) for net in chosen}

        best_wrong = still_wrong(moves)
        for net in sorted(chosen):
            self.say(f"point {net}: {chosen[net][1]} matches {chosen[net][2]} of {len(points[net])} loads")
        self.say(f"with all points, {len(best_wrong)} endpoints wrong")
        for net in sorted(moves, key=lambda item: chosen[item][2]):
            trial = {other: pins for other, pins in moves.items() if other != net}
            remaining = still_wrong(trial)
            if len(remaining) <= len(best_wrong):
                moves, best_wrong = trial, remaining
        for net in sorted(moves):
            for pin in list(moves[net]):
                if len(moves[net]) == 1:
                    break
                trial = dict(moves)
                trial[net] = [item for item in moves[net] if item != pin]
                remaining = still_wrong(trial)
                if len(remaining) <= len(best_wrong):
                    moves, best_wrong = trial, remaining
        self.say(f"{len(chosen)} points found, {len(moves)} kept, {len(best_wrong)} endpoints still wrong in simulation")

        # a gate for each point over routed nets outside the moved loads' cones
        order, _ = structure.cone([pin for pins in moves.values() for pin in pins])
        affected = set()
        for name in order:
            affected.update(structure.gates[name][2].values())
        result = []
        for net, pins in sorted(moves.items()):
            word = chosen[net][0]
            nearby = [candidate for candidate, level in structure.fanin([net], 3).items() if level > 0]
            usable = [candidate for candidate in nearby + support if candidate not in affected]
            function = self.function(design, net, usable, word, MASK ^ word)
            if function is None:
                self.say(f"no gate of three inputs gives the new value at {net}")
                continue
            result.append({"net": net, "loads": pins, "function": function})
        return result

    def tree_loads(self, structure, net):
        """Load pins of a net and of the buffers that repeat it."""
        value = self.current_values(structure)[net]
        pins = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in structure.net_loads(current):
                gate = structure.gates.get(name)
                if gate and len(gate[1]) == 1 and len(gate[2]) == 1:
                    output = next(iter(gate[2].values()))
                    if self.current_values(structure).get(output) == value:
                        frontier.append(output)
                        continue
                pins.append((name, pin))
        return pins

    @staticmethod
    def current_values(structure):
        return structure.design.values

    def replacements(self, design, wrong_keys, known):
        """Values of the new netlist's nets in the cones of the wrong endpoints that the routed one lacks."""
        routed = set()
        for net in list(design.driver) + list(design.leaves):
            routed.add(design.values[net])
        found = {}
        frontier = [self.new.endpoints[key] for key in wrong_keys]
        seen = set()
        while frontier and len(seen) < 50000:
            net = frontier.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            value = self.new.values.get(net, 0)
            if value in routed or (MASK ^ value) in routed:
                continue
            if not trivial(value):
                found.setdefault(value, net)
                found.setdefault(MASK ^ value, "~" + net)
            if net in self.new.aliases:
                frontier.append(self.new.aliases[net])
                continue
            driver = self.new.driver.get(net)
            if driver:
                instance = self.new.instances[driver[0]]
                cell = self.new.cells[instance.cell]
                if not cell.sequential and not cell.buses:
                    frontier.extend((instance.connections.get(pin) or ["1'b0"])[0] for pin in cell.inputs)
        return found

    def values_for(self, design, net, support, replacements):
        """Candidate new values of a point: nets of the new netlist, then two-input functions of the point."""
        for word, source in replacements.items():
            yield word, source
        base = design.values[net]
        for other in support:
            word = design.values.get(other, 0)
            for left in (base, MASK ^ base):
                for right in (word, MASK ^ word):
                    yield left & right, f"routed:{other}"
                    yield left | right, f"routed:{other}"
            yield base ^ word, f"routed:{other}"

    def function(self, design, net, support, on, off):
        """The cheapest gate over the old net and the support nets that meets the care set."""
        values = design.values
        seen = {values.get(net, 0)}
        unique = []
        for candidate in support:
            value = values.get(candidate, 0)
            if value in seen or (MASK ^ value) in seen or value in (0, MASK):
                continue
            seen.add(value)
            unique.append(candidate)
        unique = unique[:self.arguments.max_support]

        # gates that read the old net first, then gates over the support alone
        tuples = [[(net,) + others for others in itertools.combinations(unique, size - 1)] for size in (1, 2, 3)]
        tuples += [list(itertools.combinations(unique, size)) for size in (1, 2)]
        for group in tuples:
            choices = []
            for inputs in group:
                tables = care_tables([values[item] for item in inputs], on, off)
                if tables is None:
                    continue
                found = self.library.match(len(inputs), *tables)
                if found:
                    choices.append((cell_rank(found[1][0]), inputs, found))
            if choices:
                choices.sort(key=lambda item: item[0])
                _, inputs, (table, (cell, order, output)) = choices[0]
                return {"inputs": list(inputs), "table": table, "cell": cell, "order": list(order), "output": output}
        return None

    def apply(self, points):
        for point in points:
            function = point["function"]
            self.counter += 1
            output = f"{NET_PREFIX}{self.counter}"
            pins = {pin: net for pin, net in zip(function["order"], function["inputs"])}
            pins[function["output"]] = output
            gate = {"name": f"{GATE_PREFIX}{self.counter}", "cell": function["cell"], "pins": pins,
                    "inputs": function["inputs"], "table": function["table"], "output": output,
                    "point": point["net"]}
            self.gates.append(gate)
            for pin in point["loads"]:
                self.moves[pin] = output

    def design(self):
        return rewired(self.old, self.gates, self.moves)


# proof

def prove(prover, design, new, keys, path, counterexamples=0):
    """Every endpoint of the rewired design against the new one. Returns the keys found different,
    with a model of the leaves for the first few; an undecided query raises."""
    prover.designs["old"] = design
    pairs = [(design.endpoints[key], new.endpoints[key]) for key in keys]
    started = time.time()
    proved = prover.equal(pairs, path)
    different = [key for key, equal in zip(keys, proved) if not equal]
    models = []
    if different and counterexamples:
        models = counterexample_models(prover, design, new, different[:counterexamples], path + ".models.smt2")
    return different, models, time.time() - started


def counterexample_models(prover, design, new, keys, path):
    lines = ["(set-logic QF_UF)", f"(set-option :timeout {prover.timeout_ms})", "(set-option :produce-models true)"]
    declared = set()
    defined = set()
    queries = []
    held = {nd.leaf_symbol(("port", port)) for port in prover.held}
    for key in keys:
        prover.definitions("old", [design.endpoints[key]], lines, declared, defined)
        prover.definitions("new", [new.endpoints[key]], lines, declared, defined)
        asked = sorted(symbol for symbol in declared if symbol not in held)
        query = f"(push 1)(assert (xor {prover.symbol('old', design.endpoints[key])} " \
                f"{prover.symbol('new', new.endpoints[key])}))(check-sat)"
        if asked:
            query += f"(get-value ({' '.join(asked)}))"
        queries.append(query + "(pop 1)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines + queries) + "\n")
    result = subprocess.run([prover.solver, "-smt2", path], capture_output=True, text=True)
    models = []
    for chunk in re.split(r"^sat$", result.stdout, flags=re.MULTILINE)[1:]:
        model = {}
        for symbol, value in re.findall(r"(\|[^|]+\|)\s+(true|false)", chunk):
            model[symbol] = value == "true"
        models.append(model)
    return models


def prove_only(arguments, old, new, keys, prover, work):
    with open(arguments.prove) as handle:
        given = json.load(handle)
    gates = [{"name": gate["name"], "cell": gate["cell"], "pins": gate["pins"]} for gate in given["gates"]]
    moves = {}
    for move in given["moves"]:
        moves[(move["instance"], move["pin"])] = move["net"]
    design = rewired(old, gates, moves)
    different, _, seconds = prove(prover, design, new, keys, f"{work}/given.smt2")
    if different:
        raise DifferenceError(f"the given rewire differs from the new netlist at {len(different)} endpoints, "
                              f"first {format_key(different[0])}")
    print(f"metal difference: the given rewire is proved equal at {len(keys)} endpoints in {seconds:.1f} s")


def format_key(key):
    return key[1] if key[0] == "port" else f"{key[1]}/{key[2]}"


def table_text(table, count):
    return f"{table:0{max(1, (1 << count) // 4)}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--synthesized", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", default="mts_top")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of ports that layout adds, left out of the comparison")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout-ms", type=int, default=60000, help="for one query of the solver")
    parser.add_argument("--depth", type=int, default=12, help="gates before a wrong endpoint where a point may lie")
    parser.add_argument("--max-support", type=int, default=160, help="support nets tried for a new gate")
    parser.add_argument("--trials", type=int, default=6, help="new values of a point simulated to the endpoints")
    parser.add_argument("--max-gates", type=int, default=24, help="the search fails beyond this many new gates")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--prove", help="prove a given rewire (JSON with gates and moves) instead of searching")
    parser.add_argument("--work", required=True, help="folder for the solver's queries")
    parser.add_argument("--output", help="JSON rewire")
    arguments = parser.parse_args()
    started = time.time()

    held = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        held[port] = int(value)
    cells = nd.read_liberty(arguments.liberty)
    old = nd.Design(arguments.routed, arguments.top, cells, held)
    new = nd.Design(arguments.synthesized, arguments.top, cells, held)
    for design in (old, new):
        for key in list(design.endpoints):
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
                del design.endpoints[key]
    missing = [key for key in new.endpoints if key not in old.endpoints]
    if missing:
        raise DifferenceError(f"{len(missing)} endpoints of the new netlist are not in the routed one, "
                              f"first {format_key(missing[0])}")
    keys = sorted(new.endpoints)
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    prover = nd.Prover(old, new, held, arguments.solver, arguments.timeout_ms)
    if arguments.prove:
        prove_only(arguments, old, new, keys, prover, arguments.work)
        return

    # endpoints that differ, and a pattern for each that simulation missed
    changed, _ = nd.difference(old, new, arguments.seed, prover, arguments.work)
    patterns = Patterns(arguments.seed, held)
    search = Search(old, new, keys, prover, arguments, patterns)
    first = search.errors(old)
    hidden = [key for key in changed if key not in first]
    if hidden:
        models = counterexample_models(prover, old, new, hidden[:128], f"{arguments.work}/hidden.smt2")
        patterns.plant(models)
        search.say(f"{len(models)} patterns from the solver for the endpoints that simulation missed")
    if not changed:
        search.say("no endpoint differs, the rewire is empty")

    proof = None
    for round_number in range(1, arguments.rounds + 1):
        design = search.design()
        wrong = search.errors(design)
        if wrong:
            points = search.round(design, wrong)
            if not points:
                raise DifferenceError(f"round {round_number}: no rectification point found for "
                                      f"{len(wrong)} wrong endpoints, first {format_key(sorted(wrong)[0])}")
            search.apply(points)
            for point in points:
                search.say(f"round {round_number}: point {point['net']}, {len(point['loads'])} loads moved, "
                           f"{point['function']['cell']} over {', '.join(point['function']['inputs'])}")
            if len(search.gates) > arguments.max_gates:
                raise DifferenceError(f"the rewire needs more than {arguments.max_gates} gates")
            continue
        different, models, seconds = prove(prover, design, new, keys,
                                           f"{arguments.work}/proof_{round_number}.smt2", counterexamples=64)
        if not different:
            proof = {"solver": arguments.solver, "endpoints": len(keys), "proved_equal": len(keys),
                     "undecided": 0, "seconds": round(seconds, 1), "timeout_ms": arguments.timeout_ms}
            search.say(f"round {round_number}: the rewired netlist is proved equal at all {len(keys)} endpoints "
                       f"({seconds:.1f} s)")
            break
        patterns.plant(models)
        search.say(f"round {round_number}: the solver finds {len(different)} endpoints different, "
                   f"{len(models)} patterns added")
        if search.errors(design) == {}:
            raise DifferenceError("the solver's patterns do not show the difference in simulation")
        # start again from the routed netlist with the new patterns
        search.gates = []
        search.moves = {}
    if proof is None:
        raise DifferenceError(f"no proved rewire in {arguments.rounds} rounds")

    write_output(arguments, old, search, changed, proof, time.time() - started)


def write_output(arguments, old, search, changed, proof, seconds):
    design = search.design()
    gates = []
    for gate in search.gates:
        inputs = []
        for net in gate["inputs"]:
            inputs.append({"new": net} if net.startswith(NET_PREFIX) else {"routed": net})
        gates.append({
            "name": gate["name"],
            "cell": gate["cell"],
            "pins": gate["pins"],
            "function": {"inputs": inputs, "table": table_text(gate["table"], len(gate["inputs"])),
                         "note": "bit m of the table is the output when input i carries bit i of m"},
            "output": gate["output"],
            "point": gate["point"],
        })
    moves = []
    kept = []
    for (name, pin), net in sorted(search.moves.items()):
        gate = next(item for item in search.gates if item["output"] == net)
        moves.append({"instance": name, "pin": pin, "from": gate["point"], "net": net})
    for gate in search.gates:
        for name, pin in old.loads.get(gate["point"], []):
            if (name, pin) not in search.moves:
                kept.append({"instance": name, "pin": pin, "net": gate["point"]})
    result = {
        "routed": arguments.routed,
        "synthesized": arguments.synthesized,
        "endpoints": {"total": len(search.keys), "changed": len(changed),
                      "changed_list": [format_key(key) for key in changed]},
        "gates": gates,
        "moves": moves,
        "loads_kept": kept,
        "nets_created": [gate["output"] for gate in search.gates],
        "proof": proof,
        "seconds": round(seconds, 1),
        "log": search.log,
    }
    del design
    if arguments.output:
        with open(arguments.output, "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")
    print(f"metal difference: {len(changed)} endpoints changed, {len(gates)} gates, {len(moves)} loads moved, "
          f"proved at {proof['endpoints']} endpoints, {seconds:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (DifferenceError, netlist.NetlistError) as error:
        print(f"metal difference: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
