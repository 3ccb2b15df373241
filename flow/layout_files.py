"""Readers for the layout settings, LEF, DEF and gate-level netlists."""

import re
from dataclasses import dataclass, field


# settings

def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise ValueError(f"unbalanced braces in: {text}")
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(text[start:index])
    return words


def read_settings(path):
    """Reads the `set NAME VALUE` lines of a settings file as strings.

    A line `source FILE` reads FILE's settings at that point, so that a later
    `set` overrides them. FILE counts from the working folder, as Tcl's
    source does in the layout stages, which run from the project's root.
    """
    settings = {}
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not pending and (not stripped or stripped.startswith("#")):
                continue
            pending += line
            if pending.count("{") > pending.count("}"):
                continue
            words = tcl_words(pending)
            pending = ""
            if len(words) == 2 and words[0] == "source":
                settings.update(read_settings(words[1]))
                continue
            if len(words) != 3 or words[0] != "set":
                raise ValueError(f"{path}: expected 'set NAME VALUE', got: {' '.join(words)}")
            settings[words[1]] = words[2]
    if pending:
        raise ValueError(f"{path}: unbalanced braces at the end")
    return settings


def setting_list(settings, name):
    return tcl_words(settings[name])


def setting_float(settings, name):
    return float(settings[name])


# LEF

@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def signal_pin_edge(self):
        """Edge (west, east, south, north) that holds most signal pin shapes."""
        counts = {"west": 0, "east": 0, "south": 0, "north": 0}
        for pin in self.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            for _, x0, y0, x1, y1 in pin.shapes:
                distances = {"west": x0, "east": self.width - x1, "south": y0, "north": self.height - y1}
                counts[min(distances, key=distances.get)] += 1
        return max(counts, key=counts.get)


@dataclass
class Layer:
    name: str
    kind: str
    direction: str = ""
    pitch: float = 0.0


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        self.layers = {}
        self.layer_order = []
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open(path) as handle:
            lines = [line.split("#")[0].strip() for line in handle]
        index = 0
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING"):
                end = ["END", words[1] if words[0] in ("VIA", "VIARULE", "NONDEFAULTRULE") else words[0]]
                while index < len(lines) and lines[index].split()[:2] != end:
                    index += 1
                index += 1
            elif words[0] == "LAYER" and len(words) >= 2:
                index = self._read_layer(lines, index, words[1])
            elif words[0] == "SITE" and len(words) >= 2:
                index = self._read_site(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) >= 2:
                index = self._read_macro(lines, index, words[1])

    def _read_layer(self, lines, index, name):
        layer = Layer(name, "")
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"]:
                layer.kind = words[1]
            elif words[:1] == ["DIRECTION"]:
                layer.direction = words[1]
            elif words[:1] == ["PITCH"]:
                layer.pitch = float(words[1])
        if name not in self.layers:
            self.layer_order.append(name)
        self.layers[name] = layer
        return index

    def _read_site(self, lines, index, name):
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                self.sites[name] = (float(words[1]), float(words[3]))
        return index

    def _read_macro(self, lines, index, name):
        macro = Macro(name)
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[:1] == ["CLASS"]:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["PIN"]:
                index = self._read_pin(lines, index, macro, words[1])
            elif words[:1] == ["OBS"]:
                while index < len(lines) and lines[index].split()[:1] != ["END"]:
                    index += 1
                index += 1
        self.macros[name] = macro
        return index

    def _read_pin(self, lines, index, macro, name):
        pin = Pin(name)
        layer = ""
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["DIRECTION"]:
                pin.direction = words[1]
            elif words[:1] == ["USE"]:
                pin.use = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [float(word) for word in words[1:5]]
                pin.shapes.append((layer, *values))
        macro.pins[name] = pin
        return index

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name].kind == "ROUTING"]


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    rect: tuple = (0.0, 0.0, 0.0, 0.0)
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    placed: bool = False


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.signal_layers = set()
        self.blockages = []
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        statements = text.split(";")
        section = None
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                continue
            if section is None:
                self._read_header(words)
            elif section == "COMPONENTS":
                self._read_component(words)
            elif section == "PINS":
                self._read_pin(words)
            elif section == "NETS":
                self._read_net(words)
            elif section == "SPECIALNETS":
                self._read_special_net(words)
            elif section == "BLOCKAGES":
                self._read_blockage(words)

    def _um(self, value):
        return float(value) / self.units

    def _read_header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self._um(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs = numbers[0::2]
            ys = numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            site = words[2]
            x = self._um(words[3])
            y = self._um(words[4])
            count = int(words[7]) if words[6] == "DO" else 1
            step = self._um(words[11]) if "STEP" in words else 0.0
            self.rows.append((site, x, y, count, step))

    def _read_component(self, words):
        if words[0] != "-":
            return
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                component.status = word
                if word != "UNPLACED":
                    component.x = self._um(words[index + 2])
                    component.y = self._um(words[index + 3])
                    component.orient = words[index + 5]
        self.components[component.name] = component

    def _read_pin(self, words):
        if words[0] != "-":
            return
        pin = DefPin(words[1])
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and not pin.layer:
                pin.layer = words[index + 1]
                numbers = [self._um(value) for value in words[index + 2:index + 12]
                           if re.fullmatch(r"-?\d+", value)][:4]
                pin.rect = tuple(numbers)
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.placed = True
                pin.x = self._um(words[index + 2])
                pin.y = self._um(words[index + 3])
                pin.orient = words[index + 5]
            index += 1
        self.pins[pin.name] = pin

    def _read_net(self, words):
        if words[0] != "-":
            return
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        for position, word in enumerate(words[index:], index):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(words):
                self.signal_layers.add(words[position + 1])

    def _read_special_net(self, words):
        if words[0] != "-":
            return
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                # a via is written on its lower layer with width 0
                if words[index + 2] != "0":
                    layers.add(words[index + 1])
        self.special_layers[words[1]] = layers

    def _read_blockage(self, words):
        if words[0] != "-" or words[1] != "PLACEMENT":
            return
        numbers = [self._um(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) >= 4:
            self.blockages.append(tuple(numbers[-4:]))

    def instance_box(self, name, lef):
        component = self.components[name]
        macro = lef.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


# gate-level netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def netlist_instances(path, module):
    """Returns (master, name) pairs of the instances inside one module."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    instances = []
    for master, name in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        if name.startswith("\\"):
            name = name[1:]
        instances.append((master, name))
    return instances
