#!/usr/bin/env python3
"""Checks of one level's hand-off views, which exit 1 on any view that is missing, unread or wrong."""

import argparse
import hashlib
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "signoff"))
import netlist  # noqa: E402

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")

# clocks of each mode, periods in ps, at release 1.0's 1.0 GHz; --clk-period
# gives a speed grade's functional period of clk
MODE_CLOCKS = {
    "mts_replica": {
        "func": {"clk": 1000.0},
        "shift": {"clk": 10000.0},
        "mbist": {"clk": 1000.0},
    },
    "mts_top": {
        "func": {"clk": 1000.0, "tck": 20000.0},
        "shift": {"clk": 10000.0, "tck": 20000.0},
        "mbist": {"clk": 1000.0, "tck": 20000.0},
    },
}

# Values held by case analysis. Only scan_en is held: the BIST select and
# every other register are timed in each mode.
SCAN_ENABLE = {"func": "0", "shift": "1", "mbist": "0"}


class Unread(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0
        self.passed = 0

    def result(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{self.level}: {name}: {'PASS' if ok else 'FAIL'}: {detail}")


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unread(f"{path} is missing or empty")
    return path.read_text()


# LEF: the macro's size and its signal pins with their directions
def read_lef(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise Unread(f"{path} has no macro {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unread(f"{path} gives {level} no size")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
        pins[plain(pin.group(1))] = direction.group(1).lower() if direction else "none"
    if not pins:
        raise Unread(f"{path} gives {level} no signal pin")
    return (float(size.group(1)), float(size.group(2))), pins


# Liberty: groups as (kind, arguments, attributes, children)
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def read_liberty(path):
    tokens = list(liberty_tokens(read_text(path)))
    stack = [("", [], {}, [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Unread(f"{path}: unmatched closing brace")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            stack[-1][2][token] = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            close = tokens.index(")", index + 2)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                index = close + (2 if after == ";" else 1)
        else:
            raise Unread(f"{path}: cannot read {token!r}")
    if len(stack) != 1:
        raise Unread(f"{path}: a group is left open")
    libraries = [group for group in stack[0][3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unread(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_cell(library, level, path):
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [level]]
    if len(cells) != 1:
        raise Unread(f"{path} has no cell {level}")
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[plain(child[1][0])] = child
            elif child[0] in ("bus", "bundle"):
                collect(child)

    collect(cells[0])
    return pins


def table_first(group, kind):
    for child in group[3]:
        if child[0] == kind and "values" in child[2]:
            first = child[2]["values"][0].split(",")[0]
            return float(first)
    return None


# The late clock-to-output of each output pin and clock edge: the first entry
# of the rise and fall tables, at the least slew and load. The groups with an
# sdf_cond hold the early times and are left out.
def clock_to_output(pins):
    arcs = {}
    for name, pin in pins.items():
        if pin[2].get("direction") != "output":
            continue
        for timing in pin[3]:
            if timing[0] != "timing" or "sdf_cond" in timing[2]:
                continue
            kind = timing[2].get("timing_type", "")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            values = [value for value in (table_first(timing, "cell_rise"), table_first(timing, "cell_fall"))
                      if value is not None]
            if values:
                arcs[(name, timing[2].get("related_pin", ""), kind)] = max(values)
    return arcs


# SPEF: the design's name and every net named by a D_NET
def read_spef(path):
    text = read_text(path)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    names = {}
    section = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:POWER_NETS|GROUND_NETS|PORTS|D_NET)", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            words = line.split()
            if len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
    nets = set()
    for match in re.finditer(r"^\*D_NET\s+(\S+)", text, re.M):
        nets.add(plain(names.get(match.group(1), match.group(1))))
    return (design.group(1) if design else ""), nets, hashlib.sha1(text.encode()).hexdigest()


# A net that meets one instance pin and no port has no wire to extract, so the
# SPEF has no D_NET for it. Such nets are counted apart.
def netlist_nets(module):
    pins = {}
    for instance in module.instances:
        for bits in instance.connections.values():
            for bit in bits:
                if not bit.startswith(("1'b", "32'")):
                    pins[bit] = pins.get(bit, 0) + 1
    ports = {bit for port in module.ports for bit in module.bits_of(port)}
    dangling = {net for net, count in pins.items() if count == 1 and net not in ports}
    return (ports | set(pins)) - dangling, dangling


# SDC: clocks with their periods, the value on scan_en, any other case
# analysis and the ports named
def read_sdc(path):
    text = read_text(path)
    clocks = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            if name and period:
                clocks[name.group(1)] = float(period.group(1))
    scan = re.search(r"^set_case_analysis\s+(\S+)\s+\[get_ports \{?scan_en\}?\]", text, re.M)
    held = [line.strip() for line in text.splitlines()
            if line.startswith("set_case_analysis") and not re.search(r"\[get_ports \{?scan_en\}?\]", line)]
    ports = set()
    for match in re.finditer(r"\[get_ports \{([^}]*)\}\]", text):
        ports.update(plain(name) for name in match.group(1).split())
    return clocks, (scan.group(1) if scan else None), held, ports, \
        "set_propagated_clock" in text


def spread(values):
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


def check(level, folder, report, clk_period=None):
    base = folder / level

    # files
    expected = [Path(f"{base}{suffix}") for suffix in (".gds", ".lef", ".v")]
    expected += [Path(f"{base}_{corner}{suffix}") for corner in CORNERS for suffix in (".lib", ".spef")]
    expected += [Path(f"{base}_{mode}.sdc") for mode in MODES]
    missing = [path.name for path in expected if not path.is_file() or path.stat().st_size == 0]
    report.result("files", not missing, f"missing or empty: {' '.join(missing)}" if missing
                  else f"{len(expected)} views in {folder}")

    # LEF and GDS
    try:
        size, lef_pins = read_lef(Path(f"{base}.lef"), level)
        report.result("lef", True, f"{size[0]} x {size[1]} um, {len(lef_pins)} signal pins")
    except Unread as error:
        report.result("lef", False, str(error))
        size, lef_pins = None, None
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(Path(f"{base}.gds")))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.cell(level).dbbox() if layout.cell(level) else None
        ok = tops == [level] and box is not None and size is not None \
            and abs(box.width() - size[0]) < 0.01 and abs(box.height() - size[1]) < 0.01
        report.result("gds", ok, f"top cells {' '.join(tops)}, "
                      f"{box.width():.3f} x {box.height():.3f} um" if box else f"top cells {' '.join(tops)}")
    except Exception as error:
        report.result("gds", False, f"unread: {error}")

    # netlist
    try:
        modules = netlist.read(str(Path(f"{base}.v")))
        if level not in modules:
            raise Unread(f"{base}.v has no module {level}")
        module = modules[level]
        ports = {bit: kind for port, kind in module.ports.items() for bit in module.bits_of(port)}
        nets, dangling = netlist_nets(module)
        ok = lef_pins is not None and set(ports) == set(lef_pins)
        report.result("netlist", ok, f"{len(ports)} ports, {len(nets)} wired nets and {len(dangling)} "
                      f"with one pin, {len(module.instances)} instances"
                      + ("" if ok or lef_pins is None else
                         f"; ports not in the LEF: {sorted(set(ports) - set(lef_pins))[:5]}, "
                         f"LEF pins not in the netlist: {sorted(set(lef_pins) - set(ports))[:5]}"))
    except (Unread, netlist.NetlistError, OSError) as error:
        report.result("netlist", False, str(error))
        nets = None

    # Liberty at each corner
    arcs = {}
    for corner in CORNERS:
        path = Path(f"{base}_{corner}.lib")
        try:
            library = read_liberty(path)
            pins = liberty_cell(library, level, path)
        except (Unread, ValueError) as error:
            report.result(f"liberty {corner}", False, str(error))
            continue
        problems = []
        if library[1] != [f"{level}_{corner}"]:
            problems.append(f"library named {library[1]}")
        if lef_pins is None:
            problems.append("no LEF to compare")
        else:
            lacking = sorted(set(lef_pins) - set(pins))
            extra = sorted(set(pins) - set(lef_pins))
            turned = sorted(name for name in set(lef_pins) & set(pins)
                            if pins[name][2].get("direction") != lef_pins[name])
            if lacking:
                problems.append(f"{len(lacking)} LEF pins missing ({' '.join(lacking[:5])})")
            if extra:
                problems.append(f"{len(extra)} pins not in the LEF ({' '.join(extra[:5])})")
            if turned:
                problems.append(f"{len(turned)} pins with another direction ({' '.join(turned[:5])})")
        arcs[corner] = clock_to_output(pins)
        if not arcs[corner]:
            problems.append("no clock-to-output arc")
        report.result(f"liberty {corner}", not problems, "; ".join(problems) if problems
                      else f"{len(pins)} pins as in the LEF, {len(arcs[corner])} clock-to-output arcs")

    # corners in order: fast < typical < slow on every arc
    if len(arcs) != len(CORNERS) or not all(arcs.values()):
        report.result("corners", False, "not every corner's Liberty was read")
    elif any(set(arcs[corner]) != set(arcs["slow"]) for corner in CORNERS):
        report.result("corners", False, "the corners have different clock-to-output arcs")
    else:
        keys = sorted(arcs["slow"])
        disordered = [key for key in keys if not arcs["fast"][key] < arcs["typical"][key] < arcs["slow"][key]]
        detail = "clock to output, min / median / max ps: " + ", ".join(
            f"{corner} {spread([arcs[corner][key] for key in keys])}" for corner in CORNERS)
        if disordered:
            first = disordered[0]
            times = ", ".join(f"{arcs[corner][first]:.1f}" for corner in CORNERS)
            detail += f"; {len(disordered)} of {len(keys)} arcs not fast < typical < slow, first {first[0]} ({times})"
        report.result("corners", not disordered, detail)

    # SPEF at each corner
    digests = set()
    for corner in CORNERS:
        path = Path(f"{base}_{corner}.spef")
        try:
            design, spef_nets, digest = read_spef(path)
        except Unread as error:
            report.result(f"spef {corner}", False, str(error))
            continue
        digests.add(digest)
        problems = []
        if design != level:
            problems.append(f"design {design!r}")
        if nets is None:
            problems.append("no netlist to compare")
        else:
            lacking = sorted(nets - spef_nets)
            extra = sorted(spef_nets - nets)
            if lacking:
                problems.append(f"{len(lacking)} of {len(nets)} netlist nets missing ({' '.join(lacking[:5])})")
            if extra:
                problems.append(f"{len(extra)} nets not in the netlist ({' '.join(extra[:5])})")
        if nets is not None and dangling & spef_nets:
            problems.append(f"{len(dangling & spef_nets)} nets with one pin have parasitics")
        report.result(f"spef {corner}", not problems, "; ".join(problems) if problems
                      else f"{len(spef_nets)} nets, every net of the netlist but the {len(dangling)} with one pin")
    if digests:
        print(f"{level}: note: " + ("the corners' SPEF files are one extraction" if len(digests) == 1
                                    else f"the corners' SPEF files hold {len(digests)} different extractions"))

    # SDC of each mode
    for mode in MODES:
        path = Path(f"{base}_{mode}.sdc")
        try:
            clocks, scan_value, held, ports, propagated = read_sdc(path)
        except Unread as error:
            report.result(f"sdc {mode}", False, str(error))
            continue
        want = dict(MODE_CLOCKS[level][mode])
        if clk_period is not None and mode != "shift":
            want["clk"] = clk_period
        problems = []
        if clocks != want:
            problems.append(f"clocks {clocks}, expected {want}")
        if scan_value != SCAN_ENABLE[mode]:
            problems.append(f"scan_en held at {scan_value}, expected {SCAN_ENABLE[mode]}")
        if held:
            problems.append(f"{len(held)} case analyses beyond scan_en, the first: {held[0]}")
        if not propagated:
            problems.append("no propagated clock")
        if lef_pins is not None and ports - set(lef_pins):
            problems.append(f"ports not in the LEF: {' '.join(sorted(ports - set(lef_pins))[:5])}")
        report.result(f"sdc {mode}", not problems, "; ".join(problems) if problems else
                      ", ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items()))
                      + f", scan_en {scan_value} and nothing else held, {len(ports)} ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MODE_CLOCKS))
    parser.add_argument("--views", required=True, type=Path, help="folder of the level's views")
    parser.add_argument("--clk-period", type=float, help="clk's period in ps in func and mbist (default 1000)")
    arguments = parser.parse_args()
    report = Report(arguments.level)
    try:
        check(arguments.level, arguments.views, report, arguments.clk_period)
    except Exception as error:
        report.result("checks", False, f"stopped: {error!r}")
    print(f"views of {arguments.level}: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
