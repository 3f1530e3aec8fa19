#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PADDED = re.compile(r"__(sdf[a-z0-9]*|sedf[a-z0-9]*|mux4|s?dlclkp)_[0-9]+$")
FILL = re.compile(r"__fill_[0-9]+$")
REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|"
                      r"inv|clkinv|clkinvlp|bufinv)_[0-9]+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_[0-9]+$")


def transform(orient, width, height):
    # point in master coordinates to placed coordinates, origin at the placed lower left
    return {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orient]


def rotate_about_origin(orient):
    return {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }[orient]


def box_of(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# LEF

class Lef:
    def __init__(self):
        self.dbu = None
        self.layers = {}
        self.vias = {}
        self.masters = {}
        self.sites = {}

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error}")
        lines = [line.split("#", 1)[0] for line in text.splitlines()]
        statements = " ".join(lines).replace(";", " ; ").split()
        self._walk(statements, path)

    def _walk(self, tokens, path):
        position = 0
        count = len(tokens)

        def skip_block(name, start):
            for index in range(start, count - 1):
                if tokens[index] == "END" and tokens[index + 1] == name:
                    return index + 2
            raise ParseError(f"{path}: no END {name}")

        while position < count:
            token = tokens[position]
            if token == "LAYER":
                name = tokens[position + 1]
                end = skip_block(name, position + 2)
                self._layer(name, tokens[position + 2:end - 2])
                position = end
            elif token == "VIA":
                name = tokens[position + 1]
                end = skip_block(name, position + 2)
                self._via(name, tokens[position + 2:end - 2], path)
                position = end
            elif token == "MACRO":
                name = tokens[position + 1]
                end = skip_block(name, position + 2)
                self._macro(name, tokens[position + 2:end - 2], path)
                position = end
            elif token == "SITE":
                name = tokens[position + 1]
                end = skip_block(name, position + 2)
                body = tokens[position + 2:end - 2]
                if "SIZE" in body:
                    index = body.index("SIZE")
                    self.sites[name] = (float(body[index + 1]), float(body[index + 3]))
                position = end
            elif token in ("VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                name = tokens[position + 1] if token in ("VIARULE", "NONDEFAULTRULE") else token
                end = skip_block(name, position + 1)
                if token == "UNITS":
                    body = tokens[position + 1:end - 2]
                    if "DATABASE" in body:
                        self.dbu = int(float(body[body.index("DATABASE") + 2]))
                position = end
            elif token == "END" and position + 1 < count and tokens[position + 1] == "LIBRARY":
                position += 2
            else:
                # simple statement up to its semicolon
                while position < count and tokens[position] != ";":
                    position += 1
                position += 1

    def _layer(self, name, body):
        layer = {"type": None, "width": None}
        for index, token in enumerate(body):
            statement_start = index == 0 or body[index - 1] == ";"
            if token == "TYPE" and statement_start:
                layer["type"] = body[index + 1]
            elif token == "WIDTH" and statement_start and layer["width"] is None:
                layer["width"] = float(body[index + 1])
        self.layers[name] = layer

    def _via(self, name, body, path):
        shapes = []
        layer = None
        index = 0
        if body and body[0] == "DEFAULT":
            index = 1
        while index < len(body):
            token = body[index]
            if token == "LAYER":
                layer = body[index + 1]
                index += 3
            elif token == "RECT":
                if layer is None:
                    raise ParseError(f"{path}: via {name} has a rectangle before a layer")
                values = [float(value) for value in body[index + 1:index + 5]]
                shapes.append((layer, values))
                index += 6
            elif token in ("RESISTANCE",):
                index += 3
            elif token == "VIARULE":
                raise ParseError(f"{path}: via {name} is a generated via, which this reader does not expand")
            else:
                raise ParseError(f"{path}: via {name}: unexpected '{token}'")
        self.vias[name] = shapes

    def _macro(self, name, body, path):
        master = {"class": "", "size": None, "pins": {}, "origin": (0.0, 0.0)}
        index = 0
        while index < len(body):
            token = body[index]
            if token == "CLASS":
                end = body.index(";", index)
                master["class"] = " ".join(body[index + 1:end])
                index = end + 1
            elif token == "SIZE":
                master["size"] = (float(body[index + 1]), float(body[index + 3]))
                index += 5
            elif token == "ORIGIN":
                master["origin"] = (float(body[index + 1]), float(body[index + 2]))
                index += 4
            elif token == "PIN":
                pin = body[index + 1]
                end = None
                for scan in range(index + 2, len(body) - 1):
                    if body[scan] == "END" and body[scan + 1] == pin:
                        end = scan
                        break
                if end is None:
                    raise ParseError(f"{path}: macro {name} pin {pin} has no END")
                master["pins"][pin] = self._pin(body[index + 2:end])
                index = end + 2
            elif token in ("OBS",):
                end = index + 1
                while body[end] != "END":
                    end += 1
                index = end + 1
            else:
                while index < len(body) and body[index] != ";":
                    index += 1
                index += 1
        if master["size"] is None:
            raise ParseError(f"{path}: macro {name} has no SIZE")
        self.masters[name] = master

    def _pin(self, body):
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        layer = None
        in_port = False
        for index, token in enumerate(body):
            statement_start = index == 0 or body[index - 1] == ";"
            if token == "DIRECTION" and statement_start:
                pin["direction"] = body[index + 1]
                if body[index + 2] == "TRISTATE":
                    pin["direction"] = "OUTPUT"
            elif token == "USE" and statement_start:
                pin["use"] = body[index + 1]
            elif token == "PORT":
                in_port = True
            elif token == "END" and in_port:
                in_port = False
            elif token == "LAYER" and in_port:
                layer = body[index + 1]
            elif token == "RECT" and in_port and layer is not None:
                values = body[index + 1:index + 5]
                if values[0] == "MASK":
                    values = body[index + 3:index + 7]
                pin["shapes"].append((layer, [float(value) for value in values]))
        return pin


# DEF

class Design:
    def __init__(self, lef):
        self.lef = lef
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.ndr = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.fills = []
        self.wildcard = {}
        self.routed_nets = 0


def via_shapes_generated(params):
    cut_x, cut_y = params["CUTSIZE"]
    spacing_x, spacing_y = params["CUTSPACING"]
    rows, columns = params.get("ROWCOL", (1, 1))
    bottom, cut, top = params["LAYERS"]
    enclosure = params["ENCLOSURE"]
    origin_x, origin_y = params.get("ORIGIN", (0, 0))
    offset = params.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_x + (columns - 1) * spacing_x
    height = rows * cut_y + (rows - 1) * spacing_y
    shapes = []
    for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
            (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
            (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        shapes.append((layer, (origin_x + shift_x - width / 2 - enclosure_x, origin_y + shift_y - height / 2 - enclosure_y,
                               origin_x + shift_x + width / 2 + enclosure_x, origin_y + shift_y + height / 2 + enclosure_y)))
    shapes.append((cut, (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)))
    return shapes


def statements(lines, first, path):
    # yields the token lists of the statements of a section, up to its END line
    buffer = []
    for number, line in lines:
        stripped = line.strip()
        if not buffer and stripped.startswith("END "):
            return
        if not stripped or stripped.startswith("#"):
            continue
        buffer.extend(stripped.split())
        if buffer[-1] == ";":
            yield number, buffer
            buffer = []
    raise ParseError(f"{path}: section {first} has no END")


def read_def(path, lef):
    design = Design(lef)
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error}")
    lines = enumerate(handle, 1)
    for number, line in lines:
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        keyword = tokens[0]
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
            continue
        if keyword == "UNITS":
            design.dbu = int(tokens[3])
        elif keyword == "DIEAREA":
            design.die = (int(tokens[2]), int(tokens[3]), int(tokens[6]), int(tokens[7]))
        elif keyword == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy ;
            x, y = int(tokens[3]), int(tokens[4])
            count_x = int(tokens[7])
            if tokens[9] != "1":
                raise ParseError(f"{path}:{number}: row {tokens[1]} is not a single row")
            step_x = int(tokens[11]) if len(tokens) > 11 else 0
            design.rows.append((tokens[1], x, y, count_x, step_x))
        elif keyword == "TRACKS":
            # TRACKS X start DO count STEP step LAYER layer ;
            layer = tokens[tokens.index("LAYER") + 1]
            design.tracks.setdefault((layer, tokens[1]), (int(tokens[2]), int(tokens[4]), int(tokens[6])))
        elif keyword == "GCELLGRID":
            continue
        elif keyword == "VIAS":
            for _, statement in statements(lines, "VIAS", path):
                read_via(design, statement, path)
        elif keyword == "NONDEFAULTRULES":
            for _, statement in statements(lines, "NONDEFAULTRULES", path):
                read_ndr(design, statement)
        elif keyword == "COMPONENTS":
            for number, statement in statements(lines, "COMPONENTS", path):
                read_component(design, statement, f"{path}:{number}")
        elif keyword == "PINS":
            for number, statement in statements(lines, "PINS", path):
                read_pin(design, statement, f"{path}:{number}")
        elif keyword in ("BLOCKAGES", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "SCANCHAINS", "PINPROPERTIES"):
            for _ in statements(lines, keyword, path):
                pass
        elif keyword == "SPECIALNETS":
            for number, statement in statements(lines, "SPECIALNETS", path):
                read_net(design, statement, f"{path}:{number}", special=True)
        elif keyword == "NETS":
            for number, statement in statements(lines, "NETS", path):
                read_net(design, statement, f"{path}:{number}", special=False)
        elif keyword == "FILLS":
            for number, statement in statements(lines, "FILLS", path):
                read_fill(design, statement, f"{path}:{number}")
        elif keyword == "END" and tokens[1:2] == ["DESIGN"]:
            break
        else:
            raise ParseError(f"{path}:{number}: unexpected statement '{keyword}'")
    handle.close()
    if design.dbu is None or design.die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


def read_via(design, tokens, path):
    name = tokens[1]
    index = 2
    params = {}
    rects = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"{path}: via {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key == "VIARULE":
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
            params[key] = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 4
        elif key == "ROWCOL":
            params[key] = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            params[key] = tuple(int(value) for value in tokens[index + 2:index + 6])
            index += 6
        elif key == "LAYERS":
            params[key] = tuple(tokens[index + 2:index + 5])
            index += 5
        elif key == "RECT":
            layer = tokens[index + 2]
            step = index + 3
            if tokens[step] == "+" and tokens[step + 1] == "MASK":
                step += 3
            values = (int(tokens[step + 1]), int(tokens[step + 2]), int(tokens[step + 5]), int(tokens[step + 6]))
            rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3]))))
            index = step + 8
        else:
            raise ParseError(f"{path}: via {name}: '+ {key}' is not read")
    if "LAYERS" in params:
        design.vias[name] = via_shapes_generated(params)
    else:
        design.vias[name] = rects


def read_ndr(design, tokens):
    name = tokens[1]
    widths = {}
    for index, token in enumerate(tokens):
        if token == "LAYER" and tokens[index + 2] == "WIDTH":
            widths[tokens[index + 1]] = int(tokens[index + 3])
    design.ndr[name] = widths


def read_component(design, tokens, where):
    name, master = tokens[1], tokens[2]
    if master not in design.lef.masters:
        raise ParseError(f"{where}: component {name} of unknown master {master}")
    status = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"{where}: component {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            status = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "EEQMASTER"):
            index += 3
        elif key == "HALO":
            index += 6
            if tokens[index - 4] == "SOFT":
                index += 1
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 4
        else:
            raise ParseError(f"{where}: component {name}: '+ {key}' is not read")
    if status is None:
        raise ParseError(f"{where}: component {name} is not placed")
    x, y, orient = status
    if orient not in ORIENTS:
        raise ParseError(f"{where}: component {name}: orientation '{orient}'")
    width, height = design.lef.masters[master]["size"]
    width = round(width * design.dbu)
    height = round(height * design.dbu)
    if orient in ("E", "W", "FE", "FW"):
        box = (x, y, x + height, y + width)
    else:
        box = (x, y, x + width, y + height)
    design.components[name] = {"master": master, "box": box, "orient": orient, "nets": {}}


def read_pin(design, tokens, where):
    name = tokens[1]
    pin = {"net": None, "use": "SIGNAL", "shapes": []}
    ports = [[]]
    placement = []
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"{where}: pin {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key == "NET":
            pin["net"] = tokens[index + 2]
            index += 3
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            if ports[-1] or placement:
                ports.append([])
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 2]
            step = index + 3
            while tokens[step] != "(":
                step += 2
            values = (int(tokens[step + 1]), int(tokens[step + 2]), int(tokens[step + 5]), int(tokens[step + 6]))
            ports[-1].append((layer, values))
            index = step + 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if len(placement) < len(ports):
                placement.append((int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]))
            index += 7
        else:
            raise ParseError(f"{where}: pin {name}: '+ {key}' is not read")
    for port, place in zip(ports, placement):
        x, y, orient = place
        turn = rotate_about_origin(orient)
        for layer, values in port:
            corners = [turn(values[0], values[1]), turn(values[2], values[3])]
            box = box_of(corners)
            pin["shapes"].append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    if ports[0] and not placement:
        raise ParseError(f"{where}: pin {name} has shapes but no placement")
    design.pins[name] = pin


def point(tokens, index, previous, where):
    # ( x y [extension] ) with * for a repeated coordinate
    if tokens[index] != "(":
        raise ParseError(f"{where}: expected '(' at '{tokens[index]}'")
    x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    if tokens[index + 3] == ")":
        return (x, y, None), index + 4
    if tokens[index + 4] != ")":
        raise ParseError(f"{where}: unreadable point")
    return (x, y, int(tokens[index + 3])), index + 5


def via_at(design, name, orient, x, y, where):
    if name in design.vias:
        shapes = design.vias[name]
    elif name in design.lef.vias:
        scale = design.dbu
        shapes = [(layer, tuple(round(value * scale) for value in values))
                  for layer, values in design.lef.vias[name]]
        design.vias[name] = shapes
    else:
        raise ParseError(f"{where}: unknown via {name}")
    turn = rotate_about_origin(orient or "N")
    placed = []
    for layer, values in shapes:
        box = box_of([turn(values[0], values[1]), turn(values[2], values[3])])
        placed.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), "via"))
    return placed


def segment(layer, start, end, width, extension_default):
    half = width / 2
    start_extension = extension_default if start[2] is None else start[2]
    end_extension = extension_default if end[2] is None else end[2]
    if start[1] == end[1]:
        left, right = (start, end) if start[0] <= end[0] else (end, start)
        left_extension = start_extension if left is start else end_extension
        right_extension = end_extension if left is start else start_extension
        return (layer, (left[0] - left_extension, left[1] - half, right[0] + right_extension, left[1] + half), "wire")
    if start[0] == end[0]:
        low, high = (start, end) if start[1] <= end[1] else (end, start)
        low_extension = start_extension if low is start else end_extension
        high_extension = end_extension if low is start else start_extension
        return (layer, (low[0] - half, low[1] - low_extension, low[0] + half, high[1] + high_extension), "wire")
    # a diagonal wire, judged by its bounding box
    return (layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                    max(start[0], end[0]) + half, max(start[1], end[1]) + half), "wire")


def layer_width(design, layer):
    width = design.lef.layers.get(layer, {}).get("width")
    if width is None:
        raise ParseError(f"layer {layer} has no width in the LEF")
    return round(width * design.dbu)


def read_wiring(design, tokens, index, net, special, where):
    # one wiring statement after ROUTED, FIXED, COVER or NOSHIELD, up to the next '+' or ';'
    shapes = []
    while True:
        layer = tokens[index]
        if layer not in design.lef.layers:
            raise ParseError(f"{where}: net {net['name']}: unknown layer '{layer}'")
        index += 1
        width = None
        taper = False
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+":
                key = tokens[index + 1]
                if key in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                else:
                    raise ParseError(f"{where}: net {net['name']}: '+ {key}' in special wiring is not read")
            extension = 0
        else:
            if tokens[index] == "TAPER":
                taper = True
                index += 1
            elif tokens[index] == "TAPERRULE":
                taper = True
                index += 2
            if tokens[index] == "+" and tokens[index + 1] == "STYLE":
                index += 3
            rule = net.get("ndr")
            if rule and not taper and layer in design.ndr.get(rule, {}):
                width = design.ndr[rule][layer]
            else:
                width = layer_width(design, layer)
            extension = width / 2
        previous = None
        while True:
            token = tokens[index]
            if token == "(":
                here, index = point(tokens, index, previous or (0, 0, None), where)
                if previous is not None and (previous[0], previous[1]) != (here[0], here[1]):
                    shapes.append(segment(layer, previous, here, width, extension))
                previous = here
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                here, index = point(tokens, index + 1, previous or (0, 0, None), where)
                previous = here
            elif token == "RECT":
                if previous is None:
                    raise ParseError(f"{where}: net {net['name']}: RECT without a point")
                values = [int(value) for value in (tokens[index + 2], tokens[index + 3], tokens[index + 4], tokens[index + 5])]
                shapes.append((layer, (previous[0] + values[0], previous[1] + values[1],
                                       previous[0] + values[2], previous[1] + values[3]), "patch"))
                index += 7
            elif token in ("NEW", "+", ";"):
                break
            else:
                # a via at the last point
                if previous is None:
                    raise ParseError(f"{where}: net {net['name']}: via {token} without a point")
                orient = None
                index += 1
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                    for column in range(columns):
                        for row in range(rows):
                            shapes.extend(via_at(design, token, orient, previous[0] + column * step_x,
                                                 previous[1] + row * step_y, where))
                else:
                    shapes.extend(via_at(design, token, orient, previous[0], previous[1], where))
        if tokens[index] == "NEW":
            index += 1
            continue
        return shapes, index


def read_net(design, tokens, where, special):
    name = tokens[1]
    net = {"name": name, "special": special, "connections": [], "ports": [], "shapes": [], "use": "SIGNAL",
           "ndr": None, "routed": False}
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        inst, pin = tokens[index + 1], tokens[index + 2]
        if inst == "PIN":
            net["ports"].append(pin)
        elif inst == "*":
            design.wildcard[pin] = name
        else:
            net["connections"].append((inst, pin))
        index = close + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"{where}: net {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            shapes, index = read_wiring(design, tokens, index + 2, net, special, where)
            net["shapes"].extend(shapes)
            net["routed"] = True
        elif key == "USE":
            net["use"] = tokens[index + 2]
            index += 3
        elif key == "NONDEFAULTRULE":
            net["ndr"] = tokens[index + 2]
            if net["ndr"] not in design.ndr:
                raise ParseError(f"{where}: net {name}: unknown rule {net['ndr']}")
            index += 3
        elif key in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "XTALK", "FREQUENCY", "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
            index += 3
        elif key == "PROPERTY":
            index += 4
        elif key == "RECT":
            layer = tokens[index + 2]
            step = index + 3
            if tokens[step] == "+" and tokens[step + 1] == "MASK":
                step += 3
            values = (int(tokens[step + 1]), int(tokens[step + 2]), int(tokens[step + 5]), int(tokens[step + 6]))
            net["shapes"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3])), "rect"))
            net["routed"] = True
            index = step + 8
        elif key == "POLYGON":
            layer = tokens[index + 2]
            step = index + 3
            corners = []
            previous = (0, 0, None)
            while tokens[step] == "(":
                previous, step = point(tokens, step, previous, where)
                corners.append(previous)
            net["shapes"].append((layer, box_of(corners), "polygon"))
            net["routed"] = True
            index = step
        elif key == "VIA" and special:
            via = tokens[index + 2]
            step = index + 3
            orient = None
            if tokens[step] in ORIENTS:
                orient = tokens[step]
                step += 1
            previous = (0, 0, None)
            while tokens[step] == "(":
                previous, step = point(tokens, step, previous, where)
                net["shapes"].extend(via_at(design, via, orient, previous[0], previous[1], where))
            net["routed"] = True
            index = step
        else:
            raise ParseError(f"{where}: net {name}: '+ {key}' is not read")
    if special:
        design.special_shapes.append(net)
    if net["routed"] and not special:
        design.routed_nets += 1
    design.nets[name] = net
    for inst, pin in net["connections"]:
        component = design.components.get(inst)
        if component is None:
            raise ParseError(f"{where}: net {name} names unknown component {inst}")
        component["nets"][pin] = name


def read_fill(design, tokens, where):
    if tokens[1] == "LAYER":
        layer = tokens[2]
        index = 3
        while tokens[index] != ";":
            if tokens[index] == "+":
                index += 2 if tokens[index + 1] == "OPC" else 3
            elif tokens[index] == "RECT":
                values = (int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7]))
                design.fills.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3]))))
                index += 9
            elif tokens[index] == "POLYGON":
                step = index + 1
                corners = []
                previous = (0, 0, None)
                while step < len(tokens) and tokens[step] == "(":
                    previous, step = point(tokens, step, previous, where)
                    corners.append(previous)
                design.fills.append((layer, box_of(corners)))
                index = step
            else:
                raise ParseError(f"{where}: fill: unexpected '{tokens[index]}'")
    elif tokens[1] == "VIA":
        via = tokens[2]
        index = 3
        previous = (0, 0, None)
        while tokens[index] != ";":
            if tokens[index] == "+":
                index += 2 if tokens[index + 1] == "OPC" else 3
            elif tokens[index] == "(":
                previous, index = point(tokens, index, previous, where)
                for layer, box, _ in via_at(design, via, None, previous[0], previous[1], where):
                    design.fills.append((layer, box))
            else:
                raise ParseError(f"{where}: fill: unexpected '{tokens[index]}'")
    else:
        raise ParseError(f"{where}: fill: unexpected '{tokens[1]}'")


# rule checks

def micron(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return f"({micron(box[0], dbu)} {micron(box[1], dbu)}) ({micron(box[2], dbu)} {micron(box[3], dbu)})"


def reserved_tracks(design, layer):
    grid = design.tracks.get((layer, "X"))
    if grid is None:
        raise ParseError(f"no vertical {layer} tracks (TRACKS X ... LAYER {layer}) in the DEF")
    start, count, step = grid
    return [start + 4 * step * index for index in range((count + 3) // 4)], start, 4 * step


def check_reserved(design, layer):
    tracks, start, pitch = reserved_tracks(design, layer)
    half = layer_width(design, layer) / 2
    macros = []
    for name, component in design.components.items():
        master = design.lef.masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            supply = []
            width, height = master["size"]
            origin_x, origin_y = master["origin"]
            turn = transform(component["orient"], round(width * design.dbu), round(height * design.dbu))
            for pin_name, pin in master["pins"].items():
                if pin["use"] not in ("POWER", "GROUND"):
                    continue
                net = component["nets"].get(pin_name, design.wildcard.get(pin_name))
                for shape_layer, values in pin["shapes"]:
                    if shape_layer != layer:
                        continue
                    corners = [turn(round((values[0] + origin_x) * design.dbu), round((values[1] + origin_y) * design.dbu)),
                               turn(round((values[2] + origin_x) * design.dbu), round((values[3] + origin_y) * design.dbu))]
                    box = box_of(corners)
                    box = (box[0] + component["box"][0], box[1] + component["box"][1],
                           box[2] + component["box"][0], box[3] + component["box"][1])
                    supply.append((net, box))
            macros.append((name, component["box"], supply))

    def tracks_under(box):
        first = math.ceil((box[0] - half - start) / pitch)
        last = math.floor((box[2] + half - start) / pitch)
        hits = []
        for index in range(max(first, 0), min(last, len(tracks) - 1) + 1):
            x = tracks[index]
            if box[0] < x + half and box[2] > x - half:
                hits.append(x)
        return hits

    violations = []
    allowed = 0
    checked = 0

    def judge(kind, owner, box, via_of_supply, net_name):
        nonlocal allowed, checked
        checked += 1
        for x in tracks_under(box):
            footprint = (x - half, box[1], x + half, box[3])
            inside_macro = None
            for macro_name, outline, supply in macros:
                if inside(footprint, outline):
                    inside_macro = (macro_name, supply)
                    break
            if inside_macro is not None and via_of_supply:
                macro_name, supply = inside_macro
                if any(net == net_name and overlaps(box, stripe) for net, stripe in supply):
                    allowed += 1
                    continue
            where = f"inside {inside_macro[0]}" if inside_macro else "outside the macros"
            violations.append(f"{kind} {owner} on {layer} {box_text(box, design.dbu)} covers the reserved "
                              f"track at x = {micron(x, design.dbu)} ({where})")

    for net in design.nets.values():
        kind = "supply" if net["special"] else ("clock" if net["use"] == "CLOCK" else "signal")
        for shape_layer, box, shape_kind in net["shapes"]:
            if shape_layer == layer:
                judge(f"{kind} {shape_kind} of", net["name"], box,
                      net["special"] and shape_kind == "via", net["name"])
    for name, pin in design.pins.items():
        for shape_layer, box in pin["shapes"]:
            if shape_layer == layer:
                judge("pin", name, box, False, pin["net"])
    for shape_layer, box in design.fills:
        if shape_layer == layer:
            judge("fill", "", box, False, None)
    return {"tracks": len(tracks), "start": start, "pitch": pitch, "shapes": checked, "allowed": allowed,
            "violations": violations}


def master_pin(design, component, pin):
    return design.lef.masters[component["master"]]["pins"].get(pin)


def clock_network(design, clock_ports):
    # nets of each clock from its port through buffers, inverters and clock gates
    network = {}
    buffers = set()
    drivers = {}
    for port in clock_ports:
        pin = design.pins.get(port)
        if pin is None or pin["net"] not in design.nets:
            raise ParseError(f"clock port {port} is not in the DEF")
        start = pin["net"]
        drivers[start] = ("port", port)
        queue = [start]
        while queue:
            net_name = queue.pop()
            if net_name in network:
                continue
            network[net_name] = port
            for inst, pin_name in design.nets[net_name]["connections"]:
                component = design.components[inst]
                master = component["master"]
                info = master_pin(design, component, pin_name)
                if info is None or info["direction"] == "OUTPUT":
                    continue
                is_repeater = REPEATER.search(master) and pin_name == "A"
                is_gate = CLOCK_GATE.search(master) and pin_name == "CLK"
                if not (is_repeater or is_gate):
                    continue
                if is_repeater:
                    buffers.add(inst)
                for output, output_net in component["nets"].items():
                    output_info = master_pin(design, component, output)
                    if output_info and output_info["direction"] == "OUTPUT" and output_info["use"] not in ("POWER", "GROUND"):
                        drivers[output_net] = ("buffer" if is_repeater else "gate", inst)
                        queue.append(output_net)
    return network, buffers, drivers


def feeds_buffers(design, net_name, buffers):
    for inst, pin in design.nets[net_name]["connections"]:
        info = master_pin(design, design.components[inst], pin)
        if inst in buffers and info is not None and info["direction"] != "OUTPUT":
            return True
    return False


def trunk_nets(design, network, buffers, drivers):
    # port nets, and every net with a clock buffer below it, found by walking
    # up from each net that feeds a buffer through its drivers' inputs
    trunk = {net_name for net_name in network if drivers[net_name][0] == "port"}
    for net_name in network:
        if not feeds_buffers(design, net_name, buffers):
            continue
        while net_name not in trunk:
            trunk.add(net_name)
            kind, driver = drivers[net_name]
            net_name = design.components[driver]["nets"]["A" if kind == "buffer" else "CLK"]
    return trunk


def check_trunks(design, clock_ports, layers_allowed, access_layers):
    network, buffers, drivers = clock_network(design, clock_ports)
    trunk = trunk_nets(design, network, buffers, drivers)
    violations = []
    lengths = defaultdict(float)
    shapes_checked = 0
    near_cells = 0
    unrouted = []
    for net_name in sorted(trunk):
        net = design.nets[net_name]
        if not net["routed"]:
            unrouted.append(net_name)
            continue
        footprints = [(inst, design.components[inst]["box"]) for inst, _ in net["connections"]]
        for layer, box, kind in net["shapes"]:
            if design.lef.layers.get(layer, {}).get("type") != "ROUTING":
                continue
            shapes_checked += 1
            if kind == "wire":
                lengths[layer] += max(box[2] - box[0], box[3] - box[1]) / design.dbu
            if layer in layers_allowed:
                continue
            if layer in access_layers and any(inside(box, footprint) for _, footprint in footprints):
                continue
            if layer in access_layers:
                gap = min((max(footprint[0] - box[2], box[0] - footprint[2], footprint[1] - box[3],
                               box[1] - footprint[3], 0) for _, footprint in footprints), default=math.inf)
                if gap < design.dbu:
                    near_cells += 1
                reason = f"outside the footprint of every cell on the net, {gap / design.dbu:.2f} um from the nearest"
            else:
                reason = "not a trunk layer"
            violations.append(f"{kind} of {net_name} on {layer} {box_text(box, design.dbu)}: {reason}")
    for net_name in unrouted:
        violations.append(f"trunk net {net_name} has no routing")
    return {"nets": len(trunk), "network": len(network), "buffers": len(buffers), "shapes": shapes_checked,
            "lengths": dict(lengths), "near_cells": near_cells,
            "nets_failing": len({text.split(" of ", 1)[1].split(" on ", 1)[0] for text in violations}),
            "violations": violations}


def check_padding(design, fill_pattern):
    dbu = design.dbu
    site_width = None
    rows_by_y = defaultdict(list)
    for name, x, y, count, step in design.rows:
        if step <= 0:
            raise ParseError(f"row {name} has no step")
        site_width = step if site_width is None else site_width
        rows_by_y[y].append((x, x + count * step))
    if site_width is None:
        raise ParseError("the DEF has no rows")
    occupants = defaultdict(list)
    tall = []
    padded = []
    for name, component in design.components.items():
        master = component["master"]
        if fill_pattern.search(master):
            continue
        box = component["box"]
        if design.lef.masters[master]["class"].startswith("BLOCK") or box[1] not in rows_by_y:
            tall.append((name, box))
        else:
            occupants[box[1]].append((box[0], box[2], name))
        if PADDED.search(master):
            padded.append((name, box))
    if not padded:
        raise ParseError("no padded cells (scan flops, mux4, clock gates) in the DEF")
    widest = 0
    for y in occupants:
        occupants[y].sort()
        widest = max([widest] + [high - low for low, high, _ in occupants[y]])
    starts = {y: [entry[0] for entry in entries] for y, entries in occupants.items()}
    violations = []
    outside_rows = 0
    for name, box in padded:
        y = box[1]
        for side, site in (("west", (box[0] - site_width, box[0])), ("east", (box[2], box[2] + site_width))):
            # beyond a row end the padding is free space, judged like a site
            if not any(low <= site[0] and site[1] <= high for low, high in rows_by_y.get(y, [])):
                outside_rows += 1
            entries = occupants.get(y, [])
            position = bisect.bisect_left(starts[y], site[1]) - 1 if entries else -1
            blockers = []
            while position >= 0:
                low, high, other = entries[position]
                if high > site[0] and low < site[1] and other != name:
                    blockers.append(other)
                if low < site[0] - widest:
                    break
                position -= 1
            site_box = (site[0], y, site[1], box[3])
            for other, other_box in tall:
                if overlaps(site_box, other_box):
                    blockers.append(other)
            for other in blockers:
                master = design.components[other]["master"]
                violations.append(f"{name} at ({micron(box[0], dbu)} {micron(box[1], dbu)}): {other} ({master}) "
                                  f"in its {side} padding site")
    return {"cells": len(padded), "site_um": site_width / dbu, "outside_rows": outside_rows, "violations": violations}


def main():
    parser = argparse.ArgumentParser(description="Product rules report on a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "hclk"])
    parser.add_argument("--reserved-layer", default="met4")
    parser.add_argument("--trunk-layers", nargs="+", default=["met3", "met4"])
    parser.add_argument("--access-layers", nargs="+", default=["li1", "met1", "met2"])
    parser.add_argument("--fill", default=FILL.pattern)
    arguments = parser.parse_args()

    lines = [f"rules report on {arguments.def_file}", ""]
    try:
        lef = Lef()
        for path in arguments.lef:
            lef.read(path)
        design = read_def(arguments.def_file, lef)
        if design.routed_nets == 0:
            raise ParseError("the DEF holds no routed net")
        reserved = check_reserved(design, arguments.reserved_layer)
        trunks = check_trunks(design, arguments.clocks, set(arguments.trunk_layers), set(arguments.access_layers))
        padding = check_padding(design, re.compile(arguments.fill))
    except Exception as error:
        # every failure to read or judge is exit code 2, apart from violations
        lines.append(f"ERROR: the rules could not be checked: {type(error).__name__}: {error}")
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(lines[-1], file=sys.stderr)
        return 2

    dbu = design.dbu
    lines.append(f"components {len(design.components)}, nets {len(design.nets)}, routed nets {design.routed_nets}")
    lines.append("")
    lines.append(f"{'rule':<34}{'checked':>22}{'violations':>12}")
    lines.append(f"{'reserved ' + arguments.reserved_layer + ' tracks':<34}{str(reserved['shapes']) + ' shapes':>22}"
                 f"{len(reserved['violations']):>12}")
    lines.append(f"{'clock trunk layers':<34}{str(trunks['nets']) + ' trunk nets':>22}{len(trunks['violations']):>12}")
    lines.append(f"{'padding':<34}{str(padding['cells']) + ' padded cells':>22}{len(padding['violations']):>12}")
    lines.append("")
    lines.append(f"Reserved tracks: {reserved['tracks']}, at x = {micron(reserved['start'], dbu)} + "
                 f"{micron(reserved['pitch'], dbu)} k um. Grid vias onto macro supply stripes on them: {reserved['allowed']}.")
    lengths = ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(trunks["lengths"].items()))
    lines.append(f"Clock network of {' '.join(arguments.clocks)}: {trunks['network']} nets, {trunks['buffers']} buffers; "
                 f"trunk wire {lengths or 'none'}.")
    lines.append("Trunk nets are the clock port nets and every clock net with a clock buffer below it, through "
                 "buffers, inverters and clock gates.")
    if trunks["violations"]:
        lines.append(f"Trunk violations lie on {trunks['nets_failing']} nets, and {trunks['near_cells']} of the shapes "
                     f"are within 1 um of a cell on their net.")
    lines.append(f"Padding: one site of {padding['site_um']:.2f} um on each side, fill cells allowed; "
                 f"{padding['outside_rows']} padding sites lie beyond a row end.")
    summary = len(lines)
    for title, result in (("reserved tracks", reserved), ("clock trunk layers", trunks), ("padding", padding)):
        if result["violations"]:
            lines.append("")
            lines.append(f"{title} violations:")
            lines.extend(f"  {text}" for text in result["violations"])
    total = len(reserved["violations"]) + len(trunks["violations"]) + len(padding["violations"])
    lines.append("")
    lines.append(f"counts reserved {len(reserved['violations'])} trunk {len(trunks['violations'])} "
                 f"padding {len(padding['violations'])}")
    lines.append("PASSED" if total == 0 else f"FAILED: {total} violations")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    print(lines[-1])
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
