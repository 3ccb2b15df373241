#!/usr/bin/env python3
"""Turn each flop behind a kit clock gate into an enable flop on the gate's own clock."""
# The solver then steps one clock edge at a time instead of two phases. The
# gate's enable is registered logic or a pin that holds for the cycle, so
# loading at the edge where it is high is what the gate's latch does. A gate
# whose scan enable is not tied low, or whose clock reaches anything but the
# clock pin of a plain flop, stops the script.
import re
import sys

GATE = "\\ICGx2_ASAP7_75t_L"

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# cells, as the line ranges of their blocks
cells = []
start = None
for index, line in enumerate(lines):
    stripped = line.strip()
    if stripped.startswith("cell "):
        start = index
    elif stripped == "end" and start is not None:
        cells.append((start, index))
        start = None


def connections(first, last):
    found = {}
    for index in range(first + 1, last):
        match = re.match(r"\s*connect (\S+) (.+)$", lines[index])
        if match:
            found[match.group(1)] = (index, match.group(2))
    return found


gates = {}
for first, last in cells:
    if lines[first].split()[1] != GATE:
        continue
    ports = connections(first, last)
    scan_enable = ports["\\SE"][1]
    if scan_enable != "1'0":
        sys.exit(f"gate_enables: {lines[first].split()[2]} has scan enable {scan_enable}")
    gates[ports["\\GCLK"][1]] = (first, last, ports["\\CLK"][1], ports["\\ENA"][1])

converted = {clock: 0 for clock in gates}
removed = set()
for first, last in cells:
    kind = lines[first].split()[1]
    if kind == GATE:
        removed.update(range(first, last + 1))
        continue
    ports = connections(first, last)
    for port, (index, signal) in ports.items():
        if signal not in gates:
            continue
        if kind != "$dff" or port != "\\CLK":
            sys.exit(f"gate_enables: gated clock {signal} reaches port {port} of {kind}")
        _, _, clock, enable = gates[signal]
        lines[first] = lines[first].replace("$dff", "$dffe", 1)
        lines[index] = lines[index].replace(signal, clock)
        lines[index] += f"\n    parameter \\EN_POLARITY 1\n    connect \\EN {enable}"
        converted[signal] += 1

# A gated clock may appear only on the gate and on the flops just rewired.
for index, line in enumerate(lines):
    if index in removed or not line.strip().startswith("connect"):
        continue
    for clock in gates:
        if re.search(re.escape(clock) + r"(\s|$)", line):
            sys.exit(f"gate_enables: gated clock {clock} is also used in '{line.strip()}'")

with open(target, "w") as output:
    output.write("\n".join(line for index, line in enumerate(lines) if index not in removed))

for clock, count in sorted(converted.items()):
    print(f"gate_enables: {count} flops behind {clock}")
