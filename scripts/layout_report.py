#!/usr/bin/env python3
"""Holds a finished layout (DEF and LEF) to the specification's layout targets."""

import argparse
import bisect
import fnmatch
import math
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

SLVT_SHARE_MAX = 25.0
UTILIZATION_MAX = 80.0
CHANNEL_MAX = 12.0
SPARE_SHARE_MIN = 2.0
SPARE_REACH = 30.0
POWER_ONLY_LAYERS = ("M8", "M9")
OVER_PARTITION_LAYER = "M7"
CLOCK_PORTS = ("core_clk", "cfg_clk")

# Partition pins within this distance of an edge count as on it, in microns
EDGE_TOLERANCE = 1.0
# Top wires may enter a partition's outline this far around its pins, in microns
PIN_ALLOWANCE = 0.1

LEVELS = {
    "bank_slice": {
        "max_layer": "M6",
        "start_utilization": 52,
        "start_window": (51.0, 53.0),
        "sides": [("south", ["mem_*"]), ("north", ["*"])],
        "larger": ["u_read_scheduler.grant_q*"],
    },
    "formatter": {
        "max_layer": "M6",
        "start_utilization": 54,
        "start_window": (53.0, 55.0),
        "sides": [("north", ["dma_*"]), ("south", ["*"])],
        "larger": [],
    },
    "readout_top": {
        "max_layer": "M7",
        "start_utilization": None,
        "start_window": None,
        "sides": None,
        "larger": ["u_reg_block.irq*"],
    },
}
GROUPS = ("start", "slvt", "utilization", "channels", "pins", "layers", "spares")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class InputError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.subkind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Library:
    def __init__(self):
        self.routing = []
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def level(self, layer):
        try:
            return self.routing.index(layer) + 1
        except ValueError:
            raise InputError(f"layer {layer} is no routing layer of the LEFs")


def lef_tokens(text):
    for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s]+', text):
        if not token.startswith("#"):
            yield token


def skip_to_end(tokens, name):
    previous = None
    for token in tokens:
        if previous == "END" and token == name:
            return
        previous = token
    raise InputError(f"LEF block {name} has no END")


def skip_statement(tokens):
    for token in tokens:
        if token == ";":
            return
    raise InputError("LEF ends inside a statement")


def read_statement(tokens):
    words = []
    for token in tokens:
        if token == ";":
            return words
        words.append(token)
    raise InputError("LEF ends inside a statement")


def read_lef_layer(tokens, name, library):
    kind = None
    previous = None
    for token in tokens:
        if previous == "END" and token == name:
            break
        if previous == "TYPE":
            kind = token
        previous = token
    else:
        raise InputError(f"LEF layer {name} has no END")
    if kind == "ROUTING":
        library.routing.append(name)


def read_lef_via(tokens, name, library):
    layers = set()
    previous = None
    for token in tokens:
        if previous == "END" and token == name:
            break
        if previous == "LAYER":
            layers.add(token)
        previous = token
    else:
        raise InputError(f"LEF via {name} has no END")
    library.vias[name] = layers


def read_lef_site(tokens, name, library):
    for token in tokens:
        if token == "END":
            if next(tokens) == name:
                return
        elif token == "SIZE":
            words = read_statement(tokens)
            library.sites[name] = (float(words[0]), float(words[2]))
        else:
            skip_statement(tokens)
    raise InputError(f"LEF site {name} has no END")


def read_lef_pin(tokens, name):
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise InputError(f"LEF pin {name} has no END")
            return pin
        if token == "DIRECTION":
            pin["direction"] = read_statement(tokens)[0]
        elif token == "USE":
            pin["use"] = read_statement(tokens)[0]
        elif token == "PORT":
            layer = None
            for inner in tokens:
                if inner == "END":
                    break
                if inner == "LAYER":
                    layer = read_statement(tokens)[0]
                elif inner == "RECT":
                    values = read_statement(tokens)
                    if values[0] == "MASK":
                        values = values[2:]
                    x0, y0, x1, y1 = (float(value) for value in values[:4])
                    pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                else:
                    skip_statement(tokens)
        else:
            skip_statement(tokens)
    raise InputError(f"LEF pin {name} has no END")


def read_lef_macro(tokens, name, library):
    macro = Macro(name)
    for token in tokens:
        if token == "END":
            closing = next(tokens)
            if closing == name:
                library.macros[name] = macro
                return
            raise InputError(f"LEF macro {name}: unexpected END {closing}")
        if token == "CLASS":
            words = read_statement(tokens)
            macro.kind = words[0]
            macro.subkind = words[1] if len(words) > 1 else ""
        elif token == "SIZE":
            words = read_statement(tokens)
            if len(words) != 3 or words[1] != "BY":
                raise InputError(f"LEF macro {name}: bad SIZE")
            macro.width = float(words[0])
            macro.height = float(words[2])
        elif token == "PIN":
            pin_name = next(tokens)
            macro.pins[pin_name] = read_lef_pin(tokens, pin_name)
        elif token == "OBS":
            for inner in tokens:
                if inner == "END":
                    break
                skip_statement(tokens)
        else:
            skip_statement(tokens)
    raise InputError(f"LEF macro {name} has no END")


def read_lef(tokens, library, path):
    for token in tokens:
        if token == "LAYER":
            read_lef_layer(tokens, next(tokens), library)
        elif token == "VIA":
            read_lef_via(tokens, next(tokens), library)
        elif token == "MACRO":
            read_lef_macro(tokens, next(tokens), library)
        elif token == "SITE":
            read_lef_site(tokens, next(tokens), library)
        elif token in ("VIARULE", "NONDEFAULTRULE"):
            skip_to_end(tokens, next(tokens))
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skip_to_end(tokens, token)
        elif token == "END":
            if next(tokens, None) != "LIBRARY":
                raise InputError(f"{path}: stray END")
        else:
            skip_statement(tokens)


def read_lefs(paths):
    library = Library()
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        try:
            read_lef(lef_tokens(text), library, path)
        except (IndexError, StopIteration, ValueError) as error:
            raise InputError(f"{path}: cannot parse ({error})")
    if not library.routing:
        raise InputError("no routing layer in the LEFs (the technology LEF is missing)")
    return library


# DEF

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.placed = False


class Net:
    __slots__ = ("name", "use", "pins", "ports", "wires", "vias")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.ports = []
        self.wires = []
        self.vias = []


class Layout:
    def __init__(self):
        self.design = ""
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.vias = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(path):
    """Yields the DEF's statements as token lists, without their semicolons."""
    words = []
    with open(path) as stream:
        for line in stream:
            if '"' in line:
                tokens = re.findall(r'"[^"]*"|[^\s]+', line)
            else:
                tokens = line.split()
            if not tokens:
                continue
            if tokens[0].startswith("#"):
                continue
            if not words and tokens[0] == "END":
                yield tokens
                continue
            for token in tokens:
                if token == ";":
                    yield words
                    words = []
                elif token.endswith(";") and not token.endswith("\\;"):
                    words.append(token[:-1])
                    yield words
                    words = []
                else:
                    words.append(token)
    if words:
        raise InputError(f"DEF ends inside a statement: {' '.join(words[:6])}")


def number(token, what):
    try:
        return int(round(float(token)))
    except ValueError:
        raise InputError(f"{what}: '{token}' is no number")


def parse_point(words, index, last, what):
    """Reads '( x y [ext] )' at words[index]; '*' repeats the last value."""
    if words[index] != "(":
        raise InputError(f"{what}: expected '(' at '{words[index]}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise InputError(f"{what}: bad point {' '.join(values)}")
    x = last[0] if values[0] == "*" else number(values[0], what)
    y = last[1] if values[1] == "*" else number(values[1], what)
    return (x, y), end + 1


ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def parse_routing(words, index, library, layout, special, what):
    """Reads one routing statement from words[index] (just after ROUTED and the like)."""
    layers = set()
    wires = []
    vias = []
    layer = None
    last = None
    previous_point = None
    count = len(words)

    def start_path(position):
        nonlocal layer, last, previous_point
        if position >= count:
            raise InputError(f"{what}: routing ends without a layer")
        layer = words[position]
        level_of(layer)
        layers.add(layer)
        last = None
        previous_point = None
        position += 1
        if special and position < count and re.fullmatch(r"-?\d+(\.\d+)?", words[position]):
            position += 1
        return position

    def level_of(name):
        if name not in library.routing:
            raise InputError(f"{what}: unknown routing layer {name}")

    index = start_path(index)
    while index < count:
        word = words[index]
        if word == "(":
            point, index = parse_point(words, index, last or (0, 0), what)
            if previous_point is not None:
                x0, y0 = previous_point
                x1, y1 = point
                wires.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            previous_point = point
            last = point
        elif word == "NEW":
            index = start_path(index + 1)
        elif word == "RECT":
            if last is None:
                raise InputError(f"{what}: RECT before a point")
            values = words[index + 2:index + 6]
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise InputError(f"{what}: bad RECT")
            dx0, dy0, dx1, dy1 = (number(value, what) for value in values)
            wires.append((layer, last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                          last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
            index += 7
        elif word == "VIRTUAL":
            point, index = parse_point(words, index + 1, last or (0, 0), what)
            previous_point = point
            last = point
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "DO":
            index += 7
        elif word == "+":
            option = words[index + 1] if index + 1 < count else ""
            if option in ("SHAPE", "MASK", "STYLE"):
                index += 3
            else:
                break
        else:
            via = unescape(word)
            via_layers = layout.vias.get(via, library.vias.get(via))
            if via_layers is None:
                raise InputError(f"{what}: unknown via or word '{word}'")
            if last is None:
                raise InputError(f"{what}: via {word} before a point")
            metal = {name for name in via_layers if name in library.routing}
            if not metal:
                raise InputError(f"{what}: via {word} joins no routing layer")
            layers.update(metal)
            vias.append((tuple(sorted(metal)), last[0], last[1]))
            index += 1
            if index < count and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
    return index, layers, wires, vias


DEF_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SLOTS")
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY", "TRACKS",
                  "GCELLGRID", "COMPONENTMASKSHIFT")


def read_def(path, library):
    layout = Layout()
    section = None
    try:
        statements = def_statements(path)
        for words in statements:
            head = words[0]
            if head == "END":
                if len(words) > 1 and words[1] == section:
                    section = None
                elif len(words) > 1 and words[1] == "DESIGN":
                    section = "DONE"
                continue
            if section in (None, "DONE"):
                if head == "DESIGN":
                    layout.design = words[1]
                elif head == "UNITS":
                    layout.units = number(words[3], "UNITS")
                elif head == "DIEAREA":
                    points = [number(word, "DIEAREA") for word in words[1:] if word not in ("(", ")")]
                    xs = points[0::2]
                    ys = points[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    read_row(words, layout)
                elif head in DEF_SECTIONS:
                    section = head
                elif head not in DEF_STATEMENTS:
                    raise InputError(f"unexpected '{' '.join(words[:4])}'")
                continue
            if section == "PROPERTYDEFINITIONS":
                continue
            if head != "-":
                raise InputError(f"unexpected '{' '.join(words[:4])}' in {section}")
            if section == "VIAS":
                read_via(words, layout)
            elif section == "COMPONENTS":
                read_component(words, layout)
            elif section == "PINS":
                read_pin(words, layout)
            elif section == "NETS":
                read_net(words, layout, library)
            elif section == "SPECIALNETS":
                read_special(words, layout, library)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    except (IndexError, StopIteration, ValueError) as error:
        raise InputError(f"{path}: cannot parse ({error})")
    if section != "DONE":
        raise InputError(f"{path}: no END DESIGN (truncated)")
    if layout.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout.die is None:
        raise InputError(f"{path}: no DIEAREA")
    for component in layout.components.values():
        if component.master not in library.macros:
            raise InputError(f"master {component.master} of {component.name} is in no LEF")
    return layout


def read_row(words, layout):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    x, y = number(words[3], "ROW"), number(words[4], "ROW")
    count_x = number(words[7], "ROW") if len(words) > 7 and words[6] == "DO" else 1
    count_y = number(words[9], "ROW") if len(words) > 9 and words[8] == "BY" else 1
    step_x = number(words[11], "ROW") if len(words) > 11 and words[10] == "STEP" else 0
    step_y = number(words[12], "ROW") if len(words) > 12 else 0
    layout.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))


def read_via(words, layout):
    name = unescape(words[1])
    layers = set()
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "LAYERS":
            layers.update(words[index + 2:index + 5])
            index += 5
        elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
            layers.add(words[index + 2])
            index += 3
        else:
            index += 1
    layout.vias[name] = layers


def read_component(words, layout):
    component = Component(unescape(words[1]), words[2])
    index = 3
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            component.x = number(words[index + 3], component.name)
            component.y = number(words[index + 4], component.name)
            component.orient = words[index + 6]
            component.placed = True
            index += 7
        else:
            index += 1
    layout.components[component.name] = component


def read_pin(words, layout):
    name = unescape(words[1])
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    ports = []
    shapes = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        option = words[index + 1]
        if option == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif option == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif option == "PORT":
            shapes = []
            ports.append([shapes, None])
            index += 2
        elif option == "LAYER":
            if shapes is None:
                shapes = []
                ports.append([shapes, None])
            position = index + 3
            while words[position] != "(":
                position += 2
            first, position = parse_point(words, position, (0, 0), name)
            second, position = parse_point(words, position, (0, 0), name)
            shapes.append((words[index + 2], first, second))
            index = position
        elif option in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append([[], None])
            location, position = parse_point(words, index + 2, (0, 0), name)
            ports[-1][1] = (location, words[position])
            index = position + 1
        else:
            index += 2
    for shapes, placement in ports:
        if placement is None:
            continue
        (x, y), orient = placement
        for layer, first, second in shapes:
            corners = [transform_pin_point(point, orient) for point in (first, second)]
            pin["shapes"].append((layer, x + min(p[0] for p in corners), y + min(p[1] for p in corners),
                                  x + max(p[0] for p in corners), y + max(p[1] for p in corners)))
    layout.pins[name] = pin


def transform_pin_point(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_connections(words, net):
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        owner, pin = words[index + 1], words[index + 2]
        if owner == "PIN":
            net.ports.append(unescape(pin))
        else:
            net.pins.append((unescape(owner), unescape(pin)))
        index = end + 1
    return index


def read_net(words, layout, library):
    net = Net(unescape(words[1]))
    index = read_connections(words, net)
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"net {net.name}: unexpected '{words[index]}'")
        option = words[index + 1]
        if option == "USE":
            net.use = words[index + 2]
            index += 3
        elif option in ROUTE_WORDS:
            index, _, wires, vias = parse_routing(words, index + 2, library, layout, False, f"net {net.name}")
            net.wires.extend(wires)
            net.vias.extend(vias)
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    layout.nets[net.name] = net


def read_special(words, layout, library):
    name = unescape(words[1])
    entry = {"use": "SIGNAL", "layers": set()}
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"special net {name}: unexpected '{words[index]}'")
        option = words[index + 1]
        if option == "USE":
            entry["use"] = words[index + 2]
            index += 3
        elif option in ROUTE_WORDS:
            start = index + 3 if option == "SHIELD" else index + 2
            index, layers, _, _ = parse_routing(words, start, library, layout, True, f"special net {name}")
            entry["layers"].update(layers)
        elif option in ("RECT", "POLYGON"):
            entry["layers"].add(words[index + 2])
            index += 3
            while index < len(words) and words[index] != "+":
                index += 1
        elif option == "VIA":
            via = unescape(words[index + 2])
            via_layers = layout.vias.get(via, library.vias.get(via))
            if via_layers is None:
                raise InputError(f"special net {name}: unknown via {via}")
            entry["layers"].update(layer for layer in via_layers if layer in library.routing)
            index += 3
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    layout.special[name] = entry


# Geometry and classification

class Level:
    def __init__(self, name, layout, library):
        self.name = name
        self.layout = layout
        self.library = library
        self.dbu = layout.units

    def microns(self, value):
        return value / self.dbu

    def master(self, component):
        return self.library.macros[component.master]

    def size(self, macro):
        return round(macro.width * self.dbu), round(macro.height * self.dbu)

    def box(self, component):
        width, height = self.size(self.master(component))
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def area(self, component):
        macro = self.master(component)
        return macro.width * macro.height

    def centre(self, component):
        x0, y0, x1, y1 = self.box(component)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def kind(self, component):
        macro = self.master(component)
        name = macro.name
        if macro.kind == "BLOCK":
            return "block"
        if macro.kind == "ENDCAP":
            return "endcap"
        if macro.kind == "CORE" and macro.subkind == "WELLTAP":
            return "tap"
        if name.startswith("DECAP"):
            return "decap"
        if macro.kind == "CORE" and macro.subkind == "SPACER":
            return "fill"
        if macro.kind == "CORE":
            return "cell"
        return "other"

    def place(self, macro, component, x, y):
        """Point of a master, in microns, to DEF units at the component's placement."""
        width, height = self.size(macro)
        x = round(x * self.dbu)
        y = round(y * self.dbu)
        orient = component.orient
        local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                 "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x),
                 "FE": (y, x)}[orient]
        return (component.x + local[0], component.y + local[1])

    def row_boxes(self):
        site_sizes = {}
        boxes = []
        for name, x, y, count_x, count_y, step_x, step_y in self.layout.rows:
            site = site_sizes.get(name)
            if site is None:
                site = self.row_site_size(name)
                site_sizes[name] = site
            width = step_x * (count_x - 1) + site[0] if count_x > 1 else site[0]
            height = step_y * (count_y - 1) + site[1] if count_y > 1 else site[1]
            boxes.append((x, y, x + width, y + height))
        return boxes

    def row_site_size(self, site):
        if site not in self.library.sites:
            raise InputError(f"site {site} of a row is in no LEF")
        width, height = self.library.sites[site]
        return round(width * self.dbu), round(height * self.dbu)

    def core(self):
        boxes = self.row_boxes()
        if not boxes:
            raise InputError("the DEF has no rows, so its core area is unknown")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def blocks(self):
        return [component for component in self.layout.components.values() if self.kind(component) == "block"]


# Checks

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.passes = 0

    def result(self, passed, key, text):
        if passed:
            self.passes += 1
        else:
            self.failures += 1
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {key:<22} {text}")

    def note(self, text):
        self.lines.append(f"     {'':<22} {text}")


def check_slvt(level, report):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    areas = {flavour: 0.0 for flavour in FLAVOURS.values()}
    unknown = []
    for component in level.layout.components.values():
        if level.kind(component) != "cell":
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component.master)
        if not match:
            unknown.append(component.master)
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += level.area(component)
    total = sum(counts.values())
    total_area = sum(areas.values())
    if unknown:
        report.result(False, "slvt", f"{len(unknown)} cells of no known flavour, such as {sorted(set(unknown))[0]}")
        return
    if total == 0:
        report.result(False, "slvt", "no standard cells to count")
        return
    share = 100.0 * counts["SLVT"] / total
    area_share = 100.0 * areas["SLVT"] / total_area
    report.result(share <= SLVT_SHARE_MAX, "slvt",
                  f"SLVT {counts['SLVT']:,} of {total:,} cells ({share:.2f}%, limit {SLVT_SHARE_MAX:.0f}%), "
                  f"{area_share:.2f}% of their area")
    report.note("  ".join(f"{flavour} {counts[flavour]:,} cells {areas[flavour]:,.1f} um2"
                          for flavour in FLAVOURS.values()))


def used_area(level):
    x0, y0, x1, y1 = level.core()
    core_area = level.microns(x1 - x0) * level.microns(y1 - y0)
    parts = {"cell": 0.0, "tap": 0.0, "endcap": 0.0, "block": 0.0}
    for component in level.layout.components.values():
        kind = level.kind(component)
        if kind in parts:
            parts[kind] += level.area(component)
    return core_area, parts


# Starting utilization: the netlist as it enters global placement (cells
# with their scan flops, clock gates, spares, taps and ties, and the SRAMs)
# over the core, before any repair, tree or hold cell
def check_start(level, report, window):
    core_area, parts = used_area(level)
    used = sum(parts.values())
    if used == 0:
        report.result(False, "start", "no cell or macro in the starting DEF")
        return
    utilization = 100.0 * used / core_area
    if window is None:
        report.result(True, "start", f"{utilization:.2f}% of the {core_area:,.1f} um2 core at the start (not bounded)")
    else:
        low, high = window
        report.result(low <= utilization <= high, "start",
                      f"{utilization:.2f}% of the {core_area:,.1f} um2 core at the start (window {low:.0f} to {high:.0f}%)")
    report.note(f"cells {parts['cell']:,.1f} um2, taps and end caps {parts['tap'] + parts['endcap']:,.1f} um2, "
                f"macros and partitions {parts['block']:,.1f} um2")


def check_utilization(level, report, target):
    core_area, parts = used_area(level)
    used = sum(parts.values())
    if used == 0:
        report.result(False, "utilization", "no cell or macro in the DEF")
        return
    utilization = 100.0 * used / core_area
    start = f", {target}% at the start" if target else ""
    report.result(utilization <= UTILIZATION_MAX, "utilization",
                  f"{utilization:.2f}% of the {core_area:,.1f} um2 core (flagged over {UTILIZATION_MAX:.0f}%{start})")
    report.note(f"cells {parts['cell']:,.1f} um2, taps and end caps {parts['tap'] + parts['endcap']:,.1f} um2, "
                f"macros and partitions {parts['block']:,.1f} um2")


def partition_boxes(level):
    found = {}
    for component in level.blocks():
        if component.master in ("bank_slice", "formatter"):
            if not component.placed:
                raise InputError(f"partition {component.name} is not placed")
            found[component.name] = (component, level.box(component))
    return found


def gap_between(first, second):
    """Channel between two boxes: (axis, width) when they face each other across one axis."""
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    if overlap_x > 0 and overlap_y > 0:
        return ("overlap", -min(overlap_x, overlap_y))
    if overlap_y > 0:
        return ("x", max(second[0] - first[2], first[0] - second[2]))
    if overlap_x > 0:
        return ("y", max(second[1] - first[3], first[1] - second[3]))
    return (None, None)


def blocked_between(first, second, axis, others):
    if axis == "x":
        lo, hi = (first[2], second[0]) if first[2] <= second[0] else (second[2], first[0])
        band = (lo, max(first[1], second[1]), hi, min(first[3], second[3]))
    else:
        lo, hi = (first[3], second[1]) if first[3] <= second[1] else (second[3], first[1])
        band = (max(first[0], second[0]), lo, min(first[2], second[2]), hi)
    for other in others:
        if other[0] < band[2] and other[2] > band[0] and other[1] < band[3] and other[3] > band[1]:
            return True
    return False


def check_channels(level, report):
    partitions = partition_boxes(level)
    wanted = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_formatter"]
    missing = [name for name in wanted if name not in partitions]
    if missing:
        report.result(False, "channels", f"partitions missing: {' '.join(missing)}")
        return
    names = sorted(partitions)
    channels = []
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            box_a = partitions[first][1]
            box_b = partitions[second][1]
            axis, width = gap_between(box_a, box_b)
            if axis is None:
                continue
            others = [partitions[name][1] for name in names if name not in (first, second)]
            if axis != "overlap" and blocked_between(box_a, box_b, axis, others):
                continue
            channels.append((first, second, axis, level.microns(width)))
    pairs = {(first, second): (axis, width) for first, second, axis, width in channels}
    expected = [("u_bank0", "u_bank1", "x"), ("u_bank1", "u_bank2", "x"), ("u_bank2", "u_bank3", "x"),
                ("u_bank1", "u_formatter", "y"), ("u_bank2", "u_formatter", "y")]
    arrangement = [f"{first}-{second}" for first, second, axis in expected
                   if pairs.get((first, second), ("", 0))[0] != axis]
    if arrangement:
        report.result(False, "channels.arrangement",
                      f"no channel where the floorplan puts one: {' '.join(arrangement)}")
    else:
        report.result(True, "channels.arrangement",
                      "slices side by side in name order, the formatter above slices 1 and 2")
    worst = max(width for _, _, _, width in channels)
    bad = [(first, second, width) for first, second, axis, width in channels
           if axis == "overlap" or width > CHANNEL_MAX or width < 0]
    listing = ", ".join(f"{first}-{second} {width:.3f}" for first, second, _, width in channels)
    if bad:
        report.result(False, "channels.width", f"{len(bad)} channels over {CHANNEL_MAX:.0f} um or overlapping "
                      f"(widest {worst:.3f} um)")
    else:
        report.result(True, "channels.width", f"{len(channels)} channels, widest {worst:.3f} um "
                      f"(limit {CHANNEL_MAX:.0f} um)")
    report.note(f"in um: {listing}")


def floorplan_sides(path):
    """Pin sides that the top's floorplan script gives, in the order that it places them."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read floorplan {path}: {error.strerror}")
    rules = []
    for patterns, edge in re.findall(r"place_pin_row\s+\[ports_matching\s+([^\]]+)\]\s+(\w+)", text):
        globs = [re.sub(r"\$\{?\w+\}?", "*", pattern) for pattern in patterns.split()]
        if edge not in ("north", "south", "east", "west"):
            raise InputError(f"floorplan {path}: pin row on edge '{edge}'")
        rules.append((edge, globs))
    if not rules:
        raise InputError(f"floorplan {path}: no place_pin_row with ports_matching")
    return rules


def side_for(name, rules, last_wins):
    chosen = None
    for edge, globs in rules:
        if any(fnmatch.fnmatchcase(name, glob) for glob in globs):
            chosen = edge
            if not last_wins:
                break
    return chosen


def check_pins(level, report, floorplan):
    layout = level.layout
    settings = LEVELS[level.name]
    if settings["sides"] is None:
        rules = floorplan_sides(floorplan)
        last_wins = True
        astray = [clock for clock in CLOCK_PORTS if side_for(clock, rules, last_wins) != "north"]
        report.result(not astray, "pins.clocks",
                      f"the floorplan puts {' '.join(astray)} on no north pin row" if astray
                      else f"the floorplan puts {' and '.join(CLOCK_PORTS)} on the north edge")
    else:
        rules = settings["sides"]
        last_wins = False
    die_x0, die_y0, die_x1, die_y1 = layout.die
    tolerance = EDGE_TOLERANCE * level.dbu
    wrong = []
    unplaced = []
    unruled = []
    counts = {}
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        x0 = min(shape[1] for shape in pin["shapes"])
        y0 = min(shape[2] for shape in pin["shapes"])
        x1 = max(shape[3] for shape in pin["shapes"])
        y1 = max(shape[4] for shape in pin["shapes"])
        distances = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
        edge = min(distances, key=distances.get)
        if distances[edge] > tolerance:
            unplaced.append(name)
            continue
        wanted = side_for(name, rules, last_wins)
        if wanted is None:
            unruled.append(name)
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if edge != wanted:
            wrong.append(f"{name} ({edge}, not {wanted})")
    if not counts and not wrong:
        report.result(False, "pins.sides", "no signal pin on the die boundary")
        return
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in sorted(counts))
    if wrong:
        report.result(False, "pins.sides", f"wrong edge for {len(wrong)} pins: {', '.join(wrong[:5])}")
    else:
        report.result(True, "pins.sides", f"every signal pin on its edge ({summary})")
    if unplaced:
        report.result(False, "pins.boundary", f"off the die boundary or unplaced: {' '.join(unplaced[:5])}"
                      + (f" and {len(unplaced) - 5} more" if len(unplaced) > 5 else ""))
    if unruled:
        report.result(False, "pins.rules", f"no side in the floorplan for {len(unruled)} ports: "
                      f"{' '.join(unruled[:5])}")
    if settings["sides"] is None:
        check_memory_columns(level, report)


def check_memory_columns(level, report):
    """Each controller's ports lie under its own slice, 0 to 3 west to east."""
    partitions = partition_boxes(level)
    outside = []
    counted = 0
    for name, pin in level.layout.pins.items():
        match = re.match(r"mem(\d+)_", name)
        if not match or not pin["shapes"]:
            continue
        slice_name = f"u_bank{match.group(1)}"
        if slice_name not in partitions:
            outside.append(f"{name} (no {slice_name})")
            continue
        box = partitions[slice_name][1]
        centre = (min(shape[1] for shape in pin["shapes"]) + max(shape[3] for shape in pin["shapes"])) / 2
        counted += 1
        if not box[0] <= centre <= box[2]:
            outside.append(name)
    if counted == 0 and not outside:
        report.result(False, "pins.memory", "no memory port found")
    elif outside:
        report.result(False, "pins.memory", f"outside their own slice's columns: {' '.join(outside[:5])}"
                      + (f" and {len(outside) - 5} more" if len(outside) > 5 else ""))
    else:
        report.result(True, "pins.memory", f"{counted} memory ports each under its own slice")


def inside(shape, box):
    x0, y0, x1, y1 = shape
    cx0, cx1 = max(x0, box[0]), min(x1, box[2])
    cy0, cy1 = max(y0, box[1]), min(y1, box[3])
    if cx0 > cx1 or cy0 > cy1:
        return None
    if cx0 == cx1 and not box[0] < cx0 < box[2]:
        return None
    if cy0 == cy1 and not box[1] < cy0 < box[3]:
        return None
    return (cx0, cy0, cx1, cy1)


def check_layers(level, report):
    layout = level.layout
    library = level.library
    max_name = LEVELS[level.name]["max_layer"]
    max_level = library.level(max_name)
    power_levels = {library.level(name) for name in POWER_ONLY_LAYERS}

    high_pins = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
                 and any(library.level(shape[0]) > max_level for shape in pin["shapes"])]
    report.result(not high_pins, "layers.pins",
                  f"{len(high_pins)} signal pins above {max_name}" if high_pins
                  else f"every signal pin on {max_name} or below")

    used = {}
    high_nets = []
    routed = 0
    for net in layout.nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        levels = {library.level(wire[0]) for wire in net.wires}
        for layers, _, _ in net.vias:
            levels.update(library.level(layer) for layer in layers)
        if not levels:
            continue
        routed += 1
        for layer_level in levels:
            used[layer_level] = used.get(layer_level, 0) + 1
        if max(levels) > max_level:
            high_nets.append(net.name)
    if routed == 0:
        report.result(False, "layers.signal", "no routed signal net, so the DEF is not a routed layout")
        return
    summary = " ".join(f"{library.routing[layer_level - 1]}:{used[layer_level]}" for layer_level in sorted(used))
    if high_nets:
        report.result(False, "layers.signal", f"{len(high_nets)} signal nets route above {max_name}, such as "
                      f"{' '.join(sorted(high_nets)[:3])}")
    else:
        report.result(True, "layers.signal", f"{routed:,} routed signal nets, all on M1 to {max_name}")
    report.note(f"nets per layer: {summary}")

    signal_special = [name for name, entry in layout.special.items() if entry["use"] not in ("POWER", "GROUND")
                      and any(library.level(layer) in power_levels for layer in entry["layers"])]
    report.result(not signal_special, "layers.power",
                  f"special nets on {'/'.join(POWER_ONLY_LAYERS)} that are not supplies: {' '.join(signal_special)}"
                  if signal_special else f"only supplies on {' and '.join(POWER_ONLY_LAYERS)}")

    if LEVELS[level.name]["sides"] is None:
        check_over_partitions(level, report)


def check_over_partitions(level, report):
    library = level.library
    over_level = library.level(OVER_PARTITION_LAYER)
    partitions = partition_boxes(level)
    if not partitions:
        report.result(False, "layers.over_partitions", "no partition in the DEF")
        return
    allowance = round(PIN_ALLOWANCE * level.dbu)
    keepouts = []
    for component, box in partitions.values():
        macro = level.master(component)
        pins = []
        for pin in macro.pins.values():
            for _, px0, py0, px1, py1 in pin["shapes"]:
                corner_a = level.place(macro, component, px0, py0)
                corner_b = level.place(macro, component, px1, py1)
                pins.append((min(corner_a[0], corner_b[0]) - allowance, min(corner_a[1], corner_b[1]) - allowance,
                             max(corner_a[0], corner_b[0]) + allowance, max(corner_a[1], corner_b[1]) + allowance))
        keepouts.append((component.name, box, pins))

    def intrudes(shape):
        for name, box, pins in keepouts:
            part = inside(shape, box)
            if part is None:
                continue
            if any(pin[0] <= part[0] and pin[1] <= part[1] and part[2] <= pin[2] and part[3] <= pin[3]
                   for pin in pins):
                continue
            return name
        return None

    offenders = {}
    for net in level.layout.nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in net.wires:
            if library.level(layer) >= over_level:
                continue
            name = intrudes((x0, y0, x1, y1))
            if name:
                offenders.setdefault(net.name, (layer, name))
                break
        else:
            for layers, x, y in net.vias:
                if min(library.level(layer) for layer in layers) >= over_level:
                    continue
                name = intrudes((x, y, x, y))
                if name:
                    offenders.setdefault(net.name, ("/".join(layers), name))
                    break
    if offenders:
        examples = ", ".join(f"{net} ({layer} over {name})" for net, (layer, name) in sorted(offenders.items())[:3])
        report.result(False, "layers.over_partitions",
                      f"{len(offenders)} top nets below {OVER_PARTITION_LAYER} inside a partition: {examples}")
    else:
        report.result(True, "layers.over_partitions",
                      f"top nets cross the {len(partitions)} partitions on {OVER_PARTITION_LAYER} only")


def lower_envelope(centres, y):
    """Lower envelope of the squared distances from the line at y to the centres, along x."""
    heights = {}
    for cx, cy in centres:
        value = (y - cy) ** 2
        if cx not in heights or value < heights[cx]:
            heights[cx] = value
    apexes = []
    bounds = []
    for x in sorted(heights):
        value = heights[x]
        while apexes:
            px = apexes[-1]
            crossing = ((value + x * x) - (heights[px] + px * px)) / (2.0 * (x - px))
            if crossing <= bounds[-1]:
                apexes.pop()
                bounds.pop()
            else:
                break
        if apexes:
            bounds.append(crossing)
        else:
            bounds.append(-math.inf)
        apexes.append(x)
    return apexes, bounds, heights


def worst_on_line(envelope, x0, x1):
    apexes, bounds, heights = envelope
    candidates = [x0, x1] + [bound for bound in bounds[1:] if x0 < bound < x1]
    worst = (-1.0, x0)
    for x in candidates:
        piece = bisect.bisect_right(bounds, x) - 1
        apex = apexes[max(piece, 0)]
        distance = math.sqrt((x - apex) ** 2 + heights[apex])
        if distance > worst[0]:
            worst = (distance, x)
    return worst


def free_row_spans(level):
    """Rows less the macros and partitions over them, as (y0, y1, x0, x1) in DEF units."""
    blocks = [level.box(component) for component in level.blocks() if component.placed]
    spans = []
    for x0, y0, x1, y1 in level.row_boxes():
        pieces = [(x0, x1)]
        for bx0, by0, bx1, by1 in blocks:
            if by0 >= y1 or by1 <= y0:
                continue
            cut = []
            for px0, px1 in pieces:
                if bx1 <= px0 or bx0 >= px1:
                    cut.append((px0, px1))
                    continue
                if px0 < bx0:
                    cut.append((px0, bx0))
                if bx1 < px1:
                    cut.append((bx1, px1))
            pieces = cut
        spans.extend((y0, y1, px0, px1) for px0, px1 in pieces)
    return spans


def is_clock_net(level, net_name, depth=0):
    layout = level.layout
    net = layout.nets.get(net_name)
    if net is None or depth > 64:
        return False
    if net.use == "CLOCK" or any(port in CLOCK_PORTS for port in net.ports):
        return True
    for owner, pin in net.pins:
        component = layout.components.get(owner)
        if component is None:
            continue
        macro = level.master(component)
        if macro.pins.get(pin, {}).get("direction") != "OUTPUT":
            continue
        name = macro.name
        if re.match(r"(BUF|HB|INV|CKINV)", name):
            source = "A"
        elif name.startswith("ICG"):
            source = "CLK"
        else:
            return False
        upstream = level.pin_nets.get((owner, source))
        return upstream is not None and is_clock_net(level, upstream, depth + 1)
    return False


def check_spares(level, report):
    layout = level.layout
    cell_area = 0.0
    spare_area = 0.0
    groups = {}
    strays = []
    for component in layout.components.values():
        kind = level.kind(component)
        if kind != "cell":
            continue
        area = level.area(component)
        cell_area += area
        if not component.name.startswith("spare_"):
            continue
        spare_area += area
        match = re.match(r"spare_g(\d+)_", component.name)
        if not match:
            strays.append(component.name)
            continue
        groups.setdefault(int(match.group(1)), []).append(component)
    count = sum(len(members) for members in groups.values())

    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    report.result(share >= SPARE_SHARE_MIN, "spares.share",
                  f"{count + len(strays):,} spare cells, {spare_area:,.1f} of {cell_area:,.1f} um2 "
                  f"({share:.2f}%, at least {SPARE_SHARE_MIN:.0f}%)")
    if not groups:
        report.result(False, "spares.groups", "no spare group (spare_gN_*) in the DEF")
        return

    untied = [f"spare_g{index}" for index, members in sorted(groups.items())
              if not any(member.name == f"spare_g{index}_tie" for member in members)]
    unplaced = [member.name for members in groups.values() for member in members if not member.placed]
    sizes = sorted(len(members) for members in groups.values())
    problems = []
    if untied:
        problems.append(f"{len(untied)} groups without a tie cell ({' '.join(untied[:3])})")
    if strays:
        problems.append(f"{len(strays)} spare cells outside a group ({' '.join(strays[:3])})")
    if unplaced:
        problems.append(f"{len(unplaced)} spare cells not placed")
    report.result(not problems, "spares.groups", "; ".join(problems) if problems else
                  f"{len(groups)} groups of {sizes[0]} to {sizes[-1]} cells, each with its tie cell")
    if unplaced:
        return

    centroids = {}
    for index, members in groups.items():
        points = [level.centre(member) for member in members]
        centroids[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Each row is measured along its lower and upper edges, which is exact to
    # within half a row height
    spans = free_row_spans(level)
    if not spans:
        report.result(False, "spares.coverage", "no free row to measure")
    else:
        worst = (-1.0, 0, 0)
        envelopes = {}
        for y0, y1, x0, x1 in spans:
            for y in (y0, y1):
                if y not in envelopes:
                    envelopes[y] = lower_envelope(list(centroids.values()), y)
                distance, x = worst_on_line(envelopes[y], x0, x1)
                if distance > worst[0]:
                    worst = (distance, x, y)
        reach = level.microns(worst[0])
        report.result(reach <= SPARE_REACH, "spares.coverage",
                      f"farthest row point {reach:.2f} um from a group (limit {SPARE_REACH:.0f} um), "
                      f"at ({level.microns(worst[1]):.2f}, {level.microns(worst[2]):.2f})")

    # A larger group counts as beside its logic when it is within the
    # coverage radius of that logic's centroid
    patterns = LEVELS[level.name]["larger"]
    if patterns:
        largest = sizes[-1]
        big = [index for index, members in groups.items() if len(members) == largest]
        if largest == sizes[0]:
            report.result(False, "spares.larger", f"every group has {largest} cells, so no larger group")
        for pattern in patterns:
            cells = [component for component in layout.components.values()
                     if fnmatch.fnmatchcase(component.name, pattern) and component.placed]
            if not cells:
                report.result(False, "spares.larger", f"no placed cell matches {pattern}")
                continue
            points = [level.centre(cell) for cell in cells]
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            distance, index = min((math.dist(centroids[index], target), index) for index in big)
            distance = level.microns(distance)
            if largest > sizes[0]:
                report.result(distance <= SPARE_REACH, "spares.larger",
                              f"group {index} ({largest} cells against {sizes[0]} in the smallest) is "
                              f"{distance:.2f} um from the {len(cells)} cells of {pattern}")

    level.pin_nets = {}
    for net in layout.nets.values():
        for owner, pin in net.pins:
            level.pin_nets[(owner, pin)] = net.name
    flops = [member for members in groups.values() for member in members if "SI" in level.master(member).pins]
    if not flops:
        report.result(False, "spares.scan", "no spare scan flop")
        return
    unchained = []
    unclocked = []
    for flop in flops:
        macro = level.master(flop)
        scan_net = layout.nets.get(level.pin_nets.get((flop.name, "SI"), ""))
        if scan_net is None or not has_live_driver(level, scan_net, flop.name):
            unchained.append(flop.name)
        outputs = [pin for pin, data in macro.pins.items() if data["direction"] == "OUTPUT"]
        if not any(has_load(level, layout.nets.get(level.pin_nets.get((flop.name, pin), "")), flop.name)
                   for pin in outputs):
            unchained.append(flop.name)
        clock_pins = [pin for pin, data in macro.pins.items() if data["use"] == "CLOCK"] or ["CLK"]
        clock_net = level.pin_nets.get((flop.name, clock_pins[0]))
        if clock_net is None or not is_clock_net(level, clock_net):
            unclocked.append(flop.name)
    unchained = sorted(set(unchained))
    report.result(not unchained, "spares.scan",
                  f"{len(unchained)} of {len(flops)} spare flops not in a scan chain: {' '.join(unchained[:4])}"
                  if unchained else f"{len(flops)} spare flops, each with a driven scan input and a load")
    report.result(not unclocked, "spares.clock",
                  f"{len(unclocked)} of {len(flops)} spare flops not on a clock net: {' '.join(unclocked[:4])}"
                  if unclocked else f"{len(flops)} spare flops, each clocked from a clock net")


def has_live_driver(level, net, own):
    for port in net.ports:
        if level.layout.pins.get(port, {}).get("direction") == "INPUT":
            return True
    for owner, pin in net.pins:
        if owner == own:
            continue
        component = level.layout.components.get(owner)
        if component is None:
            continue
        macro = level.master(component)
        if macro.pins.get(pin, {}).get("direction") == "OUTPUT" and not macro.subkind.startswith("TIE") \
                and not macro.name.startswith("TIE"):
            return True
    return False


def has_load(level, net, own):
    if net is None:
        return False
    for port in net.ports:
        if level.layout.pins.get(port, {}).get("direction") == "OUTPUT":
            return True
    for owner, pin in net.pins:
        if owner == own:
            continue
        component = level.layout.components.get(owner)
        if component is None:
            continue
        if level.master(component).pins.get(pin, {}).get("direction") == "INPUT":
            return True
    return False


# Command line

def run_check(arguments):
    report = Report()
    level_name = arguments.level
    if level_name not in LEVELS:
        print(f"FAIL input                  no targets for level '{level_name}'")
        return 1
    groups = GROUPS if arguments.only in (None, "all") else tuple(arguments.only.split(","))
    header = [f"Layout report of {level_name}", f"DEF  {arguments.def_path}"]
    if arguments.start_def:
        header.append(f"starting DEF  {arguments.start_def}")
    try:
        unknown = [group for group in groups if group not in GROUPS]
        if unknown:
            raise InputError(f"unknown check {' '.join(unknown)}")
        library = read_lefs(arguments.lef)
        layout = read_def(arguments.def_path, library)
        if layout.design != level_name:
            raise InputError(f"the DEF holds design '{layout.design}', not {level_name}")
        level = Level(level_name, layout, library)
        counts = {}
        for component in layout.components.values():
            kind = level.kind(component)
            counts[kind] = counts.get(kind, 0) + 1
        header.append("components " + ", ".join(f"{kind} {counts[kind]:,}" for kind in sorted(counts)))
        def start():
            if not arguments.start_def:
                raise InputError("no starting DEF given (--start-def)")
            start_layout = read_def(arguments.start_def, library)
            if start_layout.design != level_name:
                raise InputError(f"the starting DEF holds design '{start_layout.design}', not {level_name}")
            check_start(Level(level_name, start_layout, library), report, LEVELS[level_name]["start_window"])

        checks = {
            "start": start,
            "slvt": lambda: check_slvt(level, report),
            "utilization": lambda: check_utilization(level, report, LEVELS[level_name]["start_utilization"]),
            "channels": lambda: check_channels(level, report) if level_name == "readout_top" else None,
            "pins": lambda: check_pins(level, report, arguments.floorplan),
            "layers": lambda: check_layers(level, report),
            "spares": lambda: check_spares(level, report),
        }
        for group in groups:
            try:
                checks[group]()
            except InputError as error:
                report.result(False, "input", f"{group}: {error}")
    except InputError as error:
        report.result(False, "input", str(error))
    if report.passes + report.failures == 0:
        report.result(False, "input", "no check ran")
    verdict = "FAIL" if report.failures else "PASS"
    lines = header + [""] + report.lines + ["", f"RESULT {verdict}: {report.passes} passed, {report.failures} failed"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        out = pathlib.Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    return 1 if report.failures else 0


def run_selftest(arguments):
    cases = pathlib.Path(arguments.cases)
    manifest = cases / "layout_cases.txt"
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        rows = [line.split() for line in manifest.read_text().splitlines() if line.strip() and line[0] != "#"]
    except OSError as error:
        print(f"selftest: cannot read {manifest}: {error.strerror}")
        return 1
    errors = 0
    for number, row in enumerate(rows, 1):
        if len(row) not in (5, 6):
            print(f"selftest: bad manifest line: {' '.join(row)}")
            errors += 1
            continue
        case, level, lef, only, expected = row[:5]
        floorplan = cases / row[5] if len(row) == 6 else ROOT / "flow" / "readout_top" / "floorplan.tcl"
        report_path = out / f"{number:02d}_{pathlib.Path(case).stem}.txt"
        command = [sys.executable, __file__, "check", level, "--def", str(cases / case),
                   "--start-def", str(cases / case),
                   "--lef", str(cases / lef), "--floorplan", str(floorplan), "--only", only,
                   "--out", str(report_path)]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except subprocess.TimeoutExpired:
            print(f"ERROR {case}: timed out")
            errors += 1
            continue
        lines = done.stdout.splitlines()
        if expected == "pass":
            good = done.returncode == 0 and lines and lines[-1].startswith("RESULT PASS")
            seen = "passes" if good else f"exit {done.returncode}"
        else:
            failed = [line for line in lines if re.match(rf"FAIL {re.escape(expected)}\b", line)]
            good = done.returncode == 1 and bool(failed)
            seen = failed[0].split(None, 2)[-1] if failed else f"exit {done.returncode}, no FAIL {expected}"
        if done.returncode not in (0, 1) or "Traceback" in done.stderr:
            good = False
            seen = f"crashed: {done.stderr.strip().splitlines()[-1] if done.stderr.strip() else done.returncode}"
        print(f"{'ok   ' if good else 'ERROR'} {case:<34} {only:<12} expect {expected:<22} {seen}")
        errors += not good
    print(f"selftest: {len(rows) - errors} of {len(rows)} cases as expected")
    return 1 if errors or not rows else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="measure one level's layout")
    check.add_argument("level", help="bank_slice, formatter or readout_top")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--start-def", help="the DEF that enters global placement, for the starting utilization")
    check.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    check.add_argument("--floorplan", default=str(ROOT / "flow" / "readout_top" / "floorplan.tcl"),
                       help="the top's floorplan script, for its port sides")
    check.add_argument("--only", help="comma-separated checks: " + ",".join(GROUPS))
    check.add_argument("--out", help="also write the report here")
    selftest = commands.add_parser("selftest", help="run the cases of tests/cases/layout_cases.txt")
    selftest.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    selftest.add_argument("--out", default=str(ROOT / "build" / "layout_report" / "selftest"))
    arguments = parser.parse_args()
    if arguments.command == "check":
        return run_check(arguments)
    return run_selftest(arguments)


if __name__ == "__main__":
    sys.exit(main())
