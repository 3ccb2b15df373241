#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist: cell models, chain trace and the check of the shifted bits."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist

CHAIN_LIMIT = 1000
PASS_THROUGH = re.compile(r"^(BUFx|HB\d|INVx|CKINVDCx)")
INVERTING = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^(ICGx[0-9A-Za-z]+_ASAP7_75t_(L|SL|R|SRAM))$")
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([0-9a-fA-F]+) ([0-9a-fA-F]+)$")


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


# cell models

CLOCK_GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_cells(paths, pattern):
    names = set()
    for path in paths:
        opener = "zcat" if path.endswith(".gz") else "cat"
        text = subprocess.run([opener, path], check=True, capture_output=True, text=True).stdout
        names.update(name for name in re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
                     if pattern.match(name))
    return sorted(names)


def supply_only_cells(paths):
    """LEF macros whose pins are all supplies: taps, fill and decap."""
    names = []
    for path in paths:
        if not Path(path).is_file():
            fail(f"LEF file {path} is missing")
        for block in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            name, body = block
            uses = re.findall(r"^\s*PIN \S+(.*?)^\s*END ", body, re.M | re.S)
            if all(re.search(r"USE (POWER|GROUND)", pin) for pin in uses):
                names.append(name)
    return sorted(set(names))


def build_models(arguments):
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    libraries = [path for path in arguments.lib if "fakeram" not in Path(path).name]
    if not libraries:
        fail("no Liberty file for the standard cells")
    for path in libraries:
        if not Path(path).is_file():
            fail(f"Liberty file {path} is missing")

    # functions and flops from Liberty
    read = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    logic = output.with_suffix(".liberty.v")
    log = output.with_suffix(".yosys.log")
    command = [arguments.yosys, "-q", "-l", str(log), "-p", f"{read}; opt_clean; write_verilog -noattr {logic}"]
    if subprocess.run(command).returncode != 0:
        fail(f"Yosys could not read the Liberty files, see {log}")

    # clock gates, whose statetable Yosys leaves out
    gates = liberty_cells(libraries, CLOCK_GATE)
    if not gates:
        fail("the Liberty files hold no clock gate cell")
    # taps, fill and decap, which a netlist may list with no pins
    empty = supply_only_cells(arguments.lef)
    gate_models = "".join(CLOCK_GATE_MODEL.format(name=name) for name in gates)
    output.with_name("clock_gates.v").write_text(gate_models)
    with open(output, "w") as handle:
        handle.write(logic.read_text())
        handle.write(gate_models)
        for name in empty:
            handle.write(f"module {name} ();\nendmodule\n")
    print(f"models: {output} with {len(gates)} clock gates and {len(empty)} cells without signals")


# chain trace

class Level:
    """One netlist module with its nets joined through assigns."""

    def __init__(self, module, children):
        self.module = module
        self.children = children
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                pairs = self.pin_pairs(instance, pin, bits)
                for pin_bit, net in pairs:
                    self.loads.setdefault(self.find(net), []).append((instance, pin_bit))
        for name, kind in module.ports.items():
            if kind == "output":
                for bit in module.bits_of(name):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def pin_pairs(self, instance, pin, bits):
        child = self.children.get(instance.cell)
        if child is None:
            if len(bits) == 1:
                return [(pin, bits[0])]
            return [(f"{pin}[{index}]", bit) for index, bit in enumerate(reversed(bits))]
        return netlist.pin_bits(child.module.ranges, pin, bits)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def net_of(self, instance, pin_bit):
        for pin, bits in instance.connections.items():
            for name, net in self.pin_pairs(instance, pin, bits):
                if name == pin_bit:
                    return self.find(net)
        return None


def scan_flops(module):
    return [instance for instance in module.instances if "SI" in instance.connections]


def trace_level(level, scan_in, scan_out):
    """Follows every scan input of a level to its scan output."""
    chains = {}
    seen = set()
    for port in level.module.bits_of(scan_in):
        net = level.find(port)
        length = 0
        inversions = 0
        while True:
            ends = []
            stack = [(net, 0)]
            visited = {net}
            while stack:
                current, inverted = stack.pop()
                for bit in level.outputs.get(current, []):
                    if bit.startswith(f"{scan_out}["):
                        ends.append(("port", bit, inverted))
                for instance, pin in level.loads.get(current, []):
                    if pin == "SI":
                        ends.append(("flop", instance, inverted))
                    elif instance.cell in level.children and pin.startswith(f"{scan_in}["):
                        ends.append(("child", (instance, pin), inverted))
                    elif PASS_THROUGH.match(instance.cell) and pin == "A":
                        following = level.net_of(instance, "Y")
                        if following is not None and following not in visited:
                            visited.add(following)
                            stack.append((following, inverted + bool(INVERTING.match(instance.cell))))
            if len(ends) != 1:
                places = ", ".join(describe(end) for end in ends) or "nothing"
                return None, f"{port}: after {length} flops the chain reaches {places}"
            kind, place, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                chains[port] = {"out": place, "length": length, "inverting": inversions % 2 == 1}
                break
            if kind == "flop":
                if place.name in seen:
                    return None, f"{port}: flop {place.name} is on a chain twice"
                seen.add(place.name)
                length += 1
                if "QN" in place.connections and "Q" not in place.connections:
                    inversions += 1
                output_pin = "QN" if "QN" in place.connections else "Q"
                net = level.net_of(place, output_pin)
                if net is None:
                    return None, f"{port}: flop {place.name} drives nothing"
                continue
            instance, pin = place
            child = level.children[instance.cell]
            inner = child.chains.get(pin)
            if inner is None:
                return None, f"{port}: {instance.name}.{pin} starts no chain of {instance.cell}"
            length += inner["length"]
            inversions += inner["inverting"]
            net = level.net_of(instance, inner["out"])
            if net is None:
                return None, f"{port}: {instance.name}.{inner['out']} is not connected"
    flops = scan_flops(level.module)
    if len(seen) != len(flops):
        return None, f"{len(flops) - len(seen)} of {len(flops)} scan flops of {level.module.name} are on no chain"
    return chains, None


def describe(end):
    kind, place, _ = end
    if kind == "port":
        return place
    if kind == "flop":
        return f"flop {place.name}"
    return f"{place[0].name}.{place[1]}"


def trace(arguments):
    modules = {}
    for path in arguments.netlist:
        if not Path(path).is_file():
            fail(f"netlist {path} is missing")
        try:
            modules.update(netlist.read(path))
        except netlist.NetlistError as error:
            fail(str(error))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # partitions first, then the level that places them
    children = {}
    for name, module in modules.items():
        if name == arguments.top:
            continue
        level = Level(module, {})
        level.chains, error = trace_level(level, arguments.scan_in, arguments.scan_out)
        if error:
            fail(f"{name}: {error}")
        children[name] = level
    top = Level(modules[arguments.top], children)
    chains, error = trace_level(top, arguments.scan_in, arguments.scan_out)
    if error:
        fail(f"{arguments.top}: {error}")

    ports = modules[arguments.top].bits_of(arguments.scan_in)
    table = []
    for port in sorted(ports, key=bit_index):
        chain = chains[port]
        table.append({"chain": bit_index(port), "in": port, "out": chain["out"], "length": chain["length"],
                      "inverting": chain["inverting"]})
    longest = max(chain["length"] for chain in table)
    result = {"top": arguments.top, "chains": table, "phase": max(longest, 64) + 32}
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(json.dumps(result, indent=1) + "\n")
    Path(arguments.output).with_name("plusargs").write_text(f"+phase={result['phase']}\n")
    total = sum(chain["length"] for chain in table)
    print(f"trace: {len(table)} chains, {total} scan flops, longest {longest}")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# check of the shifted bits

def check(arguments):
    expected = json.loads(Path(arguments.chains).read_text())
    chains = expected["chains"]
    log = Path(arguments.log)
    if not log.is_file():
        fail(f"simulation log {log} is missing")
    inputs = []
    outputs = []
    finished = False
    for line in log.read_text().splitlines():
        if line == "SHIFT DONE":
            finished = True
            continue
        if not line.startswith("SHIFT"):
            continue
        match = SHIFT_LINE.match(line)
        if not match or int(match.group(1)) != len(inputs):
            fail(f"cannot read {line!r} in {log}")
        inputs.append(int(match.group(2), 16))
        outputs.append(int(match.group(3), 16))
    if not finished:
        fail(f"the simulation did not finish, see {log}")
    cycles = len(inputs)
    phase = expected["phase"]
    if cycles < 3 * phase:
        fail(f"{cycles} cycles shifted, {3 * phase} needed")

    failures = []
    print(f"{'chain':>5}  {'ports':28} {'length':>6} {'inverting':>9}  {'traced':>12}  verdict")
    for chain in chains:
        position = chain["chain"]
        sent = "".join(str(value >> position & 1) for value in inputs)
        seen = "".join(str(value >> position & 1) for value in outputs)
        flipped = seen.translate(str.maketrans("01", "10"))
        fits = []
        for delay in range(0, phase + 1):
            if seen[delay:] == sent[:cycles - delay]:
                fits.append((delay, False))
            if flipped[delay:] == sent[:cycles - delay]:
                fits.append((delay, True))
        traced = f"{chain['length']} {'inv' if chain['inverting'] else 'pass'}"
        ports = f"{chain['in']} > {chain['out']}"
        if len(fits) != 1:
            verdict = "FAIL no delay fits" if not fits else f"FAIL {len(fits)} delays fit"
            print(f"{position:>5}  {ports:28} {'-':>6} {'-':>9}  {traced:>12}  {verdict}")
            failures.append(f"chain {position}: {verdict[5:]}")
            continue
        delay, inverting = fits[0]
        problems = []
        if delay != chain["length"]:
            problems.append(f"shifts {delay} cycles, {chain['length']} flops traced")
        if inverting != chain["inverting"]:
            problems.append("inversion differs from the trace")
        if delay > CHAIN_LIMIT:
            problems.append(f"longer than {CHAIN_LIMIT}")
        if chain["out"] != f"{arguments.scan_out}[{position}]":
            problems.append(f"ends on {chain['out']}")
        verdict = "FAIL " + ", ".join(problems) if problems else "pass"
        print(f"{position:>5}  {ports:28} {delay:>6} {'yes' if inverting else 'no':>9}  {traced:>12}  {verdict}")
        failures.extend(f"chain {position}: {problem}" for problem in problems)

    print(f"{len(chains)} chains, {cycles} cycles shifted")
    if failures:
        fail("; ".join(failures))
    print("scan shift: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models from Liberty, with clock gates")
    models.add_argument("--lib", action="append", default=[])
    models.add_argument("--output", required=True)
    models.add_argument("--lef", action="append", default=[])
    models.add_argument("--yosys", default="yosys")

    traced = commands.add_parser("trace", help="chains of a netlist and its partitions")
    traced.add_argument("--top", required=True)
    traced.add_argument("--netlist", action="append", required=True)
    traced.add_argument("--scan-in", default="scan_in")
    traced.add_argument("--scan-out", default="scan_out")
    traced.add_argument("--output", required=True)

    checked = commands.add_parser("check", help="the simulation log against the trace")
    checked.add_argument("--chains", required=True)
    checked.add_argument("--log", required=True)
    checked.add_argument("--scan-out", default="scan_out")

    arguments = parser.parse_args()
    {"models": build_models, "trace": trace, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
