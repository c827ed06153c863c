"""Reads the kit's LEF and a routed DEF far enough for the metal-only change and its checks."""
import os
import re

SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
FROZEN_LAYERS = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
CHANGE_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"}


def view(kind, name):
    """The platform's copy of a kit view where it has one, as sign-off reads."""
    copy = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", kind, name)
    if os.path.exists(copy):
        return copy
    library = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", library, kind, name)


def lef_files():
    return [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")] + [view("lef", name + ".lef") for name in SRAMS]


def plain(name):
    """A DEF name without its escapes, as the change file and reports write it."""
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths, units=1000):
        self.widths = {}
        self.layer_types = {}
        self.layer_order = []
        self.vias = {}
        self.sizes = {}
        self.pins = {}
        self.directions = {}
        for path in paths:
            self._read(path, units)

    def _read(self, path, units):
        scale = lambda value: int(round(float(value) * units))
        layer = via = macro = pin = None
        via_layer = None
        in_obs = False
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                key = words[0].upper()
                if macro is None and via is None and layer is None and key == "LAYER" and len(words) == 2:
                    layer = words[1]
                    self.layer_order.append(layer)
                elif layer is not None:
                    if key == "TYPE":
                        self.layer_types[layer] = words[1]
                    elif key == "WIDTH" and layer not in self.widths:
                        self.widths[layer] = scale(words[1])
                    elif key == "END" and len(words) > 1 and words[1] == layer:
                        layer = None
                elif macro is None and key == "VIA" and len(words) >= 2 and ";" not in words:
                    via = words[1]
                    self.vias[via] = []
                elif via is not None:
                    if key == "LAYER":
                        via_layer = words[1]
                    elif key == "RECT":
                        x0, y0, x1, y1 = (scale(value) for value in words[1:5])
                        self.vias[via].append((via_layer, (x0, y0, x1, y1)))
                    elif key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                elif key == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                    self.directions[macro] = {}
                elif macro is not None:
                    if key == "SIZE":
                        self.sizes[macro] = (scale(words[1]), scale(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                        self.pins[macro][pin] = []
                    elif key == "DIRECTION" and pin is not None:
                        self.directions[macro][pin] = words[1]
                    elif key == "OBS":
                        in_obs = True
                    elif key == "LAYER":
                        via_layer = words[1]
                    elif key == "RECT" and pin is not None and not in_obs:
                        x0, y0, x1, y1 = (scale(value) for value in words[1:5])
                        self.pins[macro][pin].append((via_layer, (x0, y0, x1, y1)))
                    elif key == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None
                            pin = None
                            in_obs = False
                    elif key == "END" and in_obs:
                        in_obs = False

    def via_layers(self, name):
        return {layer for layer, _ in self.vias[name]}

    def cut_layer(self, name):
        for layer, _ in self.vias[name]:
            if self.layer_types.get(layer) == "CUT":
                return layer
        raise ValueError(f"via {name} has no cut layer")


def transform(box, location, orient, size):
    """A box of a master placed at location with orient (N, S, FN, FS)."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"orientation {orient} is not handled")
    return (x0 + location[0], y0 + location[1], x1 + location[0], y1 + location[1])


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def parse_wiring(text):
    """Routing statements of one regular net as elements: segments, vias and patches."""
    elements = []
    for statement in re.split(r"\bNEW\b", text):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        x = y = None
        previous = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None:
                    elements.append(("segment", layer, previous, point))
                previous = point
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                offsets = tuple(int(value) for value in words[index + 2:close])
                elements.append(("patch", layer, (x, y), offsets))
                index = close + 1
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                elements.append(("via", word, (x, y)))
                previous = None
                index += 1
    return elements


class Net:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
        head = text[:match.start()] if match else text
        self.routing_kind = match.group(1) if match else None
        body = text[match.end():] if match else ""
        self.wiring_text = body.rstrip().rstrip(";")
        first_plus = head.find("+")
        connections = head[:first_plus] if first_plus >= 0 else head
        self.options = head[first_plus:].split() if first_plus >= 0 else []
        self.connections = [(inst, pin) for inst, pin in CONNECTION.findall(connections.split(None, 2)[2] if len(connections.split(None, 2)) > 2 else "")]
        self._elements = None

    @property
    def elements(self):
        if self._elements is None:
            self._elements = parse_wiring(self.wiring_text) if self.routing_kind else []
        return self._elements


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.readlines()
        self.sections = {}
        starts = {}
        for number, line in enumerate(self.lines):
            if line.startswith("END "):
                section = line.split()[1]
                if section in starts:
                    self.sections[section] = (starts.pop(section), number)
            elif line[:1].isupper():
                section = line.split()[0]
                if section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "REGIONS"):
                    starts[section] = number
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(self.lines[:20])).group(1))
        self.components = {}
        self.component_lines = {}
        first, last = self.sections["COMPONENTS"]
        for number in range(first + 1, last):
            line = self.lines[number]
            if not line.startswith("    - "):
                continue
            words = line.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            status, x, y, orient = placed.groups() if placed else ("UNPLACED", 0, 0, "N")
            self.components[name] = (master, status, int(x), int(y), orient)
            self.component_lines[name] = line
        self.net_blocks = self._blocks("NETS")
        self.special_blocks = self._blocks("SPECIALNETS")
        self.pin_blocks = self._blocks("PINS")
        self._nets = {}
        self._pin_net = None

    def _blocks(self, section):
        if section not in self.sections:
            return {}
        first, last = self.sections[section]
        blocks = {}
        name = None
        start = None
        for number in range(first + 1, last):
            line = self.lines[number]
            if line.startswith("    - "):
                if name is not None:
                    blocks[name] = (start, number)
                name = line.split()[1]
                start = number
        if name is not None:
            blocks[name] = (start, last)
        return blocks

    def block_text(self, section_blocks, name):
        first, last = section_blocks[name]
        return "".join(self.lines[first:last])

    def net(self, name):
        if name not in self._nets:
            self._nets[name] = Net(name, self.block_text(self.net_blocks, name))
        return self._nets[name]

    def pin_net(self):
        """(instance, pin) to net, for every regular net."""
        if self._pin_net is None:
            self._pin_net = {}
            for name, (first, last) in self.net_blocks.items():
                head = []
                for number in range(first, last):
                    line = self.lines[number]
                    cut = line.find("+")
                    if cut >= 0:
                        head.append(line[:cut])
                        break
                    head.append(line)
                text = " ".join(head).split(None, 2)
                for inst, pin in CONNECTION.findall(text[2] if len(text) > 2 else ""):
                    self._pin_net[(inst, pin)] = name
        return self._pin_net

    def component_box(self, lef, name):
        master, _, x, y, orient = self.components[name]
        width, height = lef.sizes[master]
        return transform((0, 0, width, height), (x, y), orient, (width, height))

    def pin_boxes(self, lef, inst, pin):
        master, _, x, y, orient = self.components[inst]
        return [(layer, transform(box, (x, y), orient, lef.sizes[master])) for layer, box in lef.pins[master][pin]]


def element_shapes(lef, element):
    """Layer rectangles of one routing element."""
    kind = element[0]
    if kind == "segment":
        _, layer, (x0, y0, e0), (x1, y1, e1) = element
        half = lef.widths[layer] // 2
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if (x0, y0) > (x1, y1):
            x0, y0, e0, x1, y1, e1 = x1, y1, e1, x0, y0, e0
        if y0 == y1:
            return [(layer, (x0 - e0, y0 - half, x1 + e1, y1 + half))]
        return [(layer, (x0 - half, y0 - e0, x1 + half, y1 + e1))]
    if kind == "via":
        _, name, (x, y) = element
        return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in lef.vias[name]]
    _, layer, (x, y), (dx0, dy0, dx1, dy1) = element
    return [(layer, (x + dx0, y + dy0, x + dx1, y + dy1))]


def element_layers(lef, element):
    if element[0] == "via":
        return lef.via_layers(element[1])
    return {element[1]}


def segment_length(element):
    _, _, (x0, y0, _), (x1, y1, _) = element
    return abs(x1 - x0) + abs(y1 - y0)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
