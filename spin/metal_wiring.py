#!/usr/bin/env python3
"""Wiring of the metal spin, on the DEF of the netlist edit (spin/metal_edit.tcl).

cut: a touched net wired on V1 to M4 alone loses its wiring and is routed
again whole. A touched net with wiring above M4 keeps that wiring and loses
the branches that served its removed pins, on V1 to V3 and M2 to M4 only,
and if it gains pins a join net runs from one of its kept pins to the new
ones. A scratch DEF is written in which every other wire is a fixed special
wire, with the new nets, the nets routed again and the joins to route. splice: the routed wiring of those nets goes into the cut DEF."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

OPEN_LAYERS = {"M2", "M3", "M4"}
OPEN_CUTS = {"V1", "V2", "V3"}
JOIN_SUFFIX = "__spin_join"
VIA_LAYERS = re.compile(r"^[Vv][Ii][Aa](\d)_?(\d)")


class WiringError(Exception):
    pass


# DEF

def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    order = []
    block = []
    for line in lines[start + 1:end]:
        block.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(block)
            name = text.split()[1]
            nets[name] = text
            order.append(name)
            block = []
    if block:
        raise WiringError(f"{path}: a net in NETS does not end with ';'")
    return lines, start, end, nets, order


def split_net(text):
    """Header (name, connections and properties) and wiring statements of one net."""
    body = text.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", body)
    if not match:
        return body, []
    header = body[:match.start()].rstrip()
    rest = body[match.end():]
    tail = ""
    # properties after the wiring ("+ USE", "+ NONDEFAULTRULE") stay in the header
    wiring_end = re.search(r"\n\s*\+\s+(?!ROUTED|FIXED|COVER)", rest)
    if wiring_end:
        tail = rest[wiring_end.start():]
        rest = rest[:wiring_end.start()]
    statements = [part.strip() for part in re.split(r"\bNEW\b", rest) if part.strip()]
    return header + tail, statements


def via_layers(name):
    match = VIA_LAYERS.match(name)
    if not match:
        raise WiringError(f"via {name} names no layers")
    bottom, top = int(match.group(1)), int(match.group(2))
    return f"M{bottom}", f"V{bottom}", f"M{top}"


class Statement:
    """One wiring statement: a path of points on a layer, a via at its last point, or a patch."""

    def __init__(self, text):
        self.text = text
        tokens = re.findall(r"\(|\)|[^\s()]+", text)
        self.layer = tokens[0]
        self.points = []
        self.via = None
        self.rect = None
        self.taper = "TAPER" in tokens
        index = 1
        last = (None, None)
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if self.rect is not None and len(values) == 4:
                    self.rect = tuple(int(value) for value in values)
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    self.points.append((x, y))
                index = close + 1
            elif token == "RECT":
                self.rect = ()
                index += 1
            elif token in ("TAPER", "MASK", "STYLE", "VIRTUAL"):
                index += 2 if token in ("MASK", "STYLE") else 1
            else:
                self.via = token
                index += 1
        if self.via and self.rect is not None:
            raise WiringError(f"a statement has both a via and a patch: {text}")

    def layers(self):
        if self.via:
            return set(via_layers(self.via))
        return {self.layer}

    def removable(self):
        if self.via:
            bottom, cut, top = via_layers(self.via)
            return cut in OPEN_CUTS
        return self.layer in OPEN_LAYERS

    def contacts(self):
        """(layer, x, y) points where the statement can meet another."""
        found = set()
        if self.via:
            x, y = self.points[-1]
            bottom, _, top = via_layers(self.via)
            found.add((bottom, x, y))
            found.add((top, x, y))
        else:
            for x, y in self.points:
                found.add((self.layer, x, y))
        return found

    def segments(self):
        if self.via or self.rect is not None:
            return []
        return [(self.layer, a, b) for a, b in zip(self.points, self.points[1:])]


def on_segment(point, a, b):
    x, y = point
    return (min(a[0], b[0]) <= x <= max(a[0], b[0]) and min(a[1], b[1]) <= y <= max(a[1], b[1])
            and (a[0] == b[0] or a[1] == b[1]))


def graph(statements):
    """Statements and the points where they meet, as one graph: ("s", index) and ("p", layer, x, y)."""
    edges = defaultdict(set)
    points = set()
    for index, statement in enumerate(statements):
        for contact in statement.contacts():
            node = ("p",) + contact
            points.add(node)
            edges[("s", index)].add(node)
            edges[node].add(("s", index))
    # a point on the inside of another statement's segment
    for index, statement in enumerate(statements):
        for layer, a, b in statement.segments():
            for node in points:
                if node[1] == layer and on_segment(node[2:], a, b) and ("s", index) not in edges[node]:
                    edges[node].add(("s", index))
                    edges[("s", index)].add(node)
    return edges


def pin_landings(statements, edges):
    """Vias whose lower side, and M2 ends that, meet nothing else of the net: each lands on a cell pin (M1 or M2)."""
    found = {}
    patches = {("s", index) for index, statement in enumerate(statements) if statement.rect is not None}
    for index, statement in enumerate(statements):
        if statement.layer == "M2" and not statement.via and statement.rect is None:
            for x, y in (statement.points[0], statement.points[-1]):
                if not edges[("p", "M2", x, y)] - patches - {("s", index)}:
                    found[index] = (x, y)
            continue
        if not statement.via:
            continue
        bottom = via_layers(statement.via)[0]
        if bottom not in ("M1", "M2"):
            continue
        x, y = statement.points[-1]
        node = ("p", bottom, x, y)
        if len(edges[node] - {("s", index)}) == 0:
            found[index] = (x, y)
    return found


def pin_points(statement):
    if statement.via:
        return [statement.points[-1]]
    return []


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# cut

def cut_net(name, statements, removed_boxes, log):
    """Drops the statements that serve only removed pins, below V4 and above M1. Returns the
    statements kept and the number dropped. Patches (RECT) go with the statements they touch."""
    parsed = [Statement(text) for text in statements]
    edges = graph(parsed)
    patches = {index for index, statement in enumerate(parsed) if statement.rect is not None}
    landings = pin_landings(parsed, edges)
    removed_terminals = {index for index, point in landings.items() if any(inside(point, box) for box in removed_boxes)}
    if len(removed_terminals) < len(removed_boxes):
        log.append(f"{name}: {len(removed_boxes)} removed pins, {len(removed_terminals)} of their landings found")
        if not removed_terminals:
            return statements, 0
    # kept: the other pin landings and every other open end (a partition's or a port's pin)
    kept_terminals = set(landings) - removed_terminals
    for index, statement in enumerate(parsed):
        if index in patches or index in landings:
            continue
        ends = [node for node in edges[("s", index)] if len(edges[node] - {("s", i) for i in patches}) == 1]
        if ends and not statement.via:
            kept_terminals.add(index)
    if not kept_terminals:
        raise WiringError(f"{name}: no kept terminal in its wiring")

    # a tree grown from a kept terminal over statements and points, patches left out
    def usable(node):
        return node[0] == "p" or node[1] not in patches
    root = ("s", min(kept_terminals))
    parent = {root: None}
    order = [root]
    for current in order:
        for other in sorted(edges[current]):
            if usable(other) and other not in parent:
                parent[other] = current
                order.append(other)
    core = [index for index in range(len(parsed)) if index not in patches]
    if any(("s", index) not in parent for index in core):
        missing = sum(1 for index in core if ("s", index) not in parent)
        raise WiringError(f"{name}: its wiring is not connected ({missing} statements apart)")
    has_removed = defaultdict(bool)
    has_kept = defaultdict(bool)
    has_frozen = defaultdict(bool)
    for node in reversed(order):
        if node[0] == "s":
            has_removed[node] |= node[1] in removed_terminals
            has_kept[node] |= node[1] in kept_terminals
            has_frozen[node] |= not parsed[node[1]].removable()
        up = parent[node]
        if up is not None:
            has_removed[up] |= has_removed[node]
            has_kept[up] |= has_kept[node]
            has_frozen[up] |= has_frozen[node]
    dropped = {node[1] for node in order if node[0] == "s"
               and has_removed[node] and not has_kept[node] and not has_frozen[node]}
    # a via that stays above M4 keeps the M4 under it
    for index, statement in enumerate(parsed):
        if statement.via and index not in dropped and not statement.removable():
            bottom = via_layers(statement.via)[0]
            if bottom in OPEN_LAYERS:
                x, y = statement.points[-1]
                for other in edges[("p", bottom, x, y)]:
                    dropped.discard(other[1])
    blocked = [index for index in removed_terminals if index not in dropped]
    if blocked:
        raise WiringError(f"{name}: a removed pin stays joined through a frozen layer "
                          f"({parsed[blocked[0]].text})")
    for index in patches:
        touching = {other[1] for node in edges[("s", index)] for other in edges[node]
                    if other[0] == "s" and other[1] not in patches}
        if touching and touching <= dropped and parsed[index].removable():
            dropped.add(index)

    # the kept terminals must still meet
    seen = {root}
    stack = [root]
    while stack:
        current = stack.pop()
        for other in edges[current]:
            if other not in seen and usable(other) and not (other[0] == "s" and other[1] in dropped):
                seen.add(other)
                stack.append(other)
    if not all(("s", index) in seen for index in kept_terminals):
        raise WiringError(f"{name}: the cut parts kept terminals")

    # wiring left to one pin joins nothing, and a stub of it breaks the minimum area
    if len(kept_terminals) == 1 and not any(has_frozen[("s", index)] for index in kept_terminals):
        if all(parsed[index].removable() for index in range(len(parsed)) if index not in dropped):
            dropped = set(range(len(parsed)))
    return [parsed[index].text for index in range(len(parsed)) if index not in dropped], len(dropped)


def read_changes(path):
    changes = defaultdict(lambda: {"removed": [], "added": [], "pins": [], "created": False})
    with open(path) as handle:
        for line in handle:
            # a Tcl list: names with brackets come in braces
            fields = [field[1:-1] if field.startswith("{") and field.endswith("}") else field for field in line.split()]
            if not fields:
                continue
            kind, net = fields[0], fields[1]
            if kind == "created":
                changes[net]["created"] = True
                continue
            inst, pin = fields[2], fields[3]
            box = tuple(int(value) for value in fields[4:8])
            changes[net][{"removed": "removed", "added": "added", "pin": "pins"}[kind]].append((inst, pin, box))
    # a pin removed and added back is no change
    for entry in changes.values():
        back = {(inst, pin) for inst, pin, _ in entry["removed"]} & {(inst, pin) for inst, pin, _ in entry["added"]}
        entry["removed"] = [item for item in entry["removed"] if (item[0], item[1]) not in back]
        entry["added"] = [item for item in entry["added"] if (item[0], item[1]) not in back]
    return changes


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "\\" not in name else name


def connection_text(inst, pin):
    return f"( {def_name(inst)} {pin} )"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def layer_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[:1] == ["END"]:
                layer = None
    return widths


def special_statement(statement, widths, rule_widths):
    """A regular wiring statement as special wiring of the same shape."""
    parsed = Statement(statement)
    if parsed.via:
        x, y = parsed.points[-1]
        return f"{parsed.layer} 0 ( {x} {y} ) {parsed.via}"
    width = widths[parsed.layer]
    if parsed.layer in rule_widths and not parsed.taper:
        width = rule_widths[parsed.layer]
    if parsed.rect is not None:
        x, y = parsed.points[-1]
        x0, y0, x1, y1 = x + parsed.rect[0], y + parsed.rect[1], x + parsed.rect[2], y + parsed.rect[3]
        # special wires are of even width, so an odd patch grows by one unit
        if x1 - x0 >= y1 - y0:
            y1 += (y1 - y0) % 2
            return f"{parsed.layer} {y1 - y0} ( {x0} {(y0 + y1) // 2} 0 ) ( {x1} {(y0 + y1) // 2} 0 )"
        x1 += (x1 - x0) % 2
        return f"{parsed.layer} {x1 - x0} ( {(x0 + x1) // 2} {y0} 0 ) ( {(x0 + x1) // 2} {y1} 0 )"
    half = width // 2
    points = " ".join(f"( {x} {y} {half} )" for x, y in parsed.points)
    if len(parsed.points) == 1:
        x, y = parsed.points[0]
        points = f"( {x} {y} {half} ) ( {x} {y} {half} )"
    return f"{parsed.layer} {width} {points}"


def rule_width_table(lines):
    rules = {}
    current = None
    for line in lines:
        words = line.split()
        if line.startswith("NONDEFAULTRULES"):
            current = {}
            continue
        if current is None:
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if words[:1] == ["-"]:
            rules[words[1]] = current = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            current[words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def cut(arguments):
    lines, start, end, nets, order = read_def(arguments.edited)
    changes = read_changes(arguments.changes)
    widths = layer_widths(arguments.tech_lef)
    rules = rule_width_table(lines)
    log = []
    avoid = set()
    if arguments.avoid:
        with open(arguments.avoid) as handle:
            avoid = {line.strip().replace("\\", "") for line in handle if line.strip()}
    cut_nets = dict(nets)
    route = {}
    dropped_total = 0
    anchors = {}
    for odb_name, entry in sorted(changes.items()):
        name = odb_name if odb_name in nets else def_name(odb_name)
        if name not in nets:
            raise WiringError(f"touched net {odb_name} is not in {arguments.edited}")
        header, statements = split_net(nets[name])
        if entry["created"]:
            if statements:
                raise WiringError(f"new net {name} has wiring")
            route[name] = {"net": name, "pins": [(inst, pin) for inst, pin, _ in entry["pins"]], "anchor": None}
            continue
        # a net wired on V1 to M4 alone is routed again whole
        if statements and all(Statement(text).removable() for text in statements):
            route[name] = {"net": name, "pins": [(inst, pin) for inst, pin, _ in entry["pins"]], "anchor": None}
            dropped_total += len(statements)
            log.append(f"{name}: routed again whole ({len(statements)} statements)")
            cut_nets[name] = header + " ;\n"
            continue
        if entry["removed"]:
            statements, dropped = cut_net(name, statements, [box for _, _, box in entry["removed"]], log)
            dropped_total += dropped
            log.append(f"{name}: {dropped} statements cut for {len(entry['removed'])} removed pins")
        if entry["added"]:
            added = {(inst, pin) for inst, pin, _ in entry["added"]}
            kept = [(inst, pin, box) for inst, pin, box in entry["pins"] if (inst, pin) not in added]
            parsed = [Statement(text) for text in statements]
            landings = list(pin_landings(parsed, graph(parsed)).items())
            target = [centre(box) for _, _, box in entry["added"]]
            tx = sum(point[0] for point in target) / len(target)
            ty = sum(point[1] for point in target) / len(target)
            best = None
            for inst, pin, box in kept:
                if f"{inst}/{pin}".replace("\\", "") in avoid:
                    continue
                on_pin = [index for index, point in landings if inside(point, box)]
                if not on_pin and statements:
                    continue
                cx, cy = centre(box)
                # a pin reached through V1 is preferred, since its M1 leaves room for a second via
                through_v1 = all(parsed[index].via and via_layers(parsed[index].via)[0] == "M1" for index in on_pin) \
                    if on_pin else True
                distance = abs(cx - tx) + abs(cy - ty) + (0 if through_v1 else 1_000_000)
                if best is None or distance < best[0]:
                    best = (distance, inst, pin, on_pin)
            if best is None:
                raise WiringError(f"{name}: no kept pin with a via to join the new pins to")
            _, inst, pin, on_pin = best
            anchors[name] = on_pin
            route[name + JOIN_SUFFIX] = {"net": name, "pins": [(inst, pin)] + sorted(added), "anchor": [inst, pin]}
        text = header
        if statements:
            text += "\n      + ROUTED " + "\n      NEW ".join(statements)
        cut_nets[name] = text + " ;\n"

    # the cut DEF: the edited one with the cut nets
    with open(arguments.cut, "w") as handle:
        handle.writelines(lines[:start + 1])
        for name in order:
            handle.write(cut_nets[name] if cut_nets[name].endswith("\n") else cut_nets[name] + "\n")
        handle.writelines(lines[end:])

    # the scratch DEF: the nets to route as regular nets, every other wire special
    special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    specials = "".join(lines[special_start + 1:special_end])
    special_count = int(lines[special_start].split()[1])
    held = []
    routed_pins = {(inst.replace("\\", ""), pin) for entry in route.values() for inst, pin in entry["pins"]}
    for name in order:
        if name in route:
            continue
        header, statements = split_net(cut_nets[name])
        if not statements:
            continue
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", header)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        parsed_skip = set(anchors.get(name, []))
        converted = [special_statement(text, widths, rule_widths)
                     for index, text in enumerate(statements) if index not in parsed_skip]
        if converted:
            pins = [f"( {inst} {pin} )" for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])
                    if (inst.replace("\\", ""), pin) not in routed_pins]
            held.append(f"    - {name} {' '.join(pins)}\n      + ROUTED "
                        + "\n      NEW ".join(converted) + "\n      + USE SIGNAL ;\n")
    routed = []
    for name, entry in sorted(route.items()):
        pins = " ".join(connection_text(inst, pin) for inst, pin in entry["pins"])
        routed.append(f"    - {name} {pins} + USE SIGNAL ;\n")
    with open(arguments.scratch, "w") as handle:
        handle.writelines(lines[:special_start])
        handle.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        handle.write(specials)
        handle.writelines(held)
        handle.write("END SPECIALNETS\n")
        between = lines[special_end + 1:start]
        handle.writelines(between)
        handle.write(f"NETS {len(routed)} ;\n")
        handle.writelines(routed)
        handle.writelines(lines[end:])
    with open(arguments.nets, "w") as handle:
        json.dump(route, handle, indent=1)
    for line in log:
        print(line)
    print(f"metal wiring: {len(changes)} touched nets, {dropped_total} statements cut, {len(route)} nets to route "
          f"({sum(1 for entry in route.values() if entry['anchor'])} joins), {len(held)} nets held")


# splice

def splice(arguments):
    lines, start, end, nets, order = read_def(arguments.cut)
    routed_lines, routed_start, routed_end, routed_nets, _ = read_def(arguments.routed)
    with open(arguments.nets) as handle:
        route = json.load(handle)
    added = defaultdict(list)
    for name, entry in route.items():
        key = def_name(name) if def_name(name) in routed_nets else name
        if key not in routed_nets:
            raise WiringError(f"{name} is not in the routed DEF")
        _, statements = split_net(routed_nets[key])
        if not statements and len(entry["pins"]) > 1:
            raise WiringError(f"{name} has no wiring in the routed DEF")
        for text in statements:
            statement = Statement(text)
            layers = statement.layers()
            if statement.via:
                if via_layers(statement.via)[1] not in OPEN_CUTS:
                    raise WiringError(f"{name}: via {statement.via} outside V1 to V3")
            elif statement.layer not in OPEN_LAYERS:
                raise WiringError(f"{name}: wiring on {statement.layer}")
        target = entry["net"]
        target_key = def_name(target) if def_name(target) in nets else target
        added[target_key].extend(statements)
    for name, statements in added.items():
        header, old = split_net(nets[name])
        if not old + statements:
            continue
        text = header + "\n      + ROUTED " + "\n      NEW ".join(old + statements)
        nets[name] = text + " ;\n"

    # vias that the router defined
    def vias_of(source):
        first = next(i for i, line in enumerate(source) if line.startswith("VIAS "))
        last = next(i for i, line in enumerate(source) if line.startswith("END VIAS"))
        body = source[first + 1:last]
        entries = {}
        for line in body:
            if line.strip().startswith("-"):
                entries[line.split()[1]] = line
        return first, last, entries
    first, last, vias = vias_of(lines)
    _, _, routed_vias = vias_of(routed_lines)
    new_vias = [line for name, line in routed_vias.items() if name not in vias]
    with open(arguments.output, "w") as handle:
        handle.writelines(lines[:first])
        handle.write(f"VIAS {len(vias) + len(new_vias)} ;\n")
        handle.writelines(lines[first + 1:last])
        handle.writelines(new_vias)
        handle.writelines(lines[last:start + 1])
        for name in order:
            handle.write(nets[name])
        handle.writelines(lines[end:])
    print(f"metal wiring: {sum(len(value) for value in added.values())} statements spliced into {len(added)} nets, "
          f"{len(new_vias)} vias added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("cut")
    one.add_argument("--edited", required=True)
    one.add_argument("--changes", required=True)
    one.add_argument("--tech-lef", required=True)
    one.add_argument("--cut", required=True)
    one.add_argument("--scratch", required=True)
    one.add_argument("--nets", required=True)
    one.add_argument("--avoid", help="pins (INSTANCE/PIN) that the router found shut in, not to join to")
    two = commands.add_parser("splice")
    two.add_argument("--cut", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        cut(arguments) if arguments.command == "cut" else splice(arguments)
    except WiringError as error:
        print(f"metal wiring: FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
