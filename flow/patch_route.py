import argparse
import collections
import re
import sys
import time


class DefError(Exception):
    pass


# LEF
# Layers with their widths and wire extensions, the fixed vias, and the pin
# shapes of every macro, in database units.
Layer = collections.namedtuple("Layer", "name kind index width extension")
Macro = collections.namedtuple("Macro", "width height pins")

LEF_TOKEN = re.compile(r'"[^"]*"|\S+')


class Library:
    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            with open(path) as handle:
                text = "\n".join(line.split("#", 1)[0] for line in handle)
            self._read(LEF_TOKEN.findall(text), path)

    def units(self, value):
        return int(round(float(value) * self.dbu))

    def _read(self, tokens, path):
        position = 0
        while position < len(tokens):
            word = tokens[position].upper()
            if word == "LAYER":
                position = self._layer(tokens, position + 1)
            elif word == "VIA":
                position = self._via(tokens, position + 1)
            elif word == "MACRO":
                position = self._macro(tokens, position + 1)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                position = skip_block(tokens, position + 1, tokens[position + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = skip_block(tokens, position + 1, word)
            elif word == "END" and position + 1 < len(tokens) and tokens[position + 1].upper() == "LIBRARY":
                return
            else:
                position = tokens.index(";", position) + 1

    def _layer(self, tokens, position):
        name = tokens[position]
        end = skip_block(tokens, position + 1, name)
        kind, width, extension = None, 0, None
        for statement in split_statements(tokens[position + 1:end - 2]):
            word = statement[0].upper()
            if word == "TYPE":
                kind = statement[1].upper()
            elif word == "WIDTH" and len(statement) == 2:
                width = self.units(statement[1])
            elif word == "WIREEXTENSION":
                extension = self.units(statement[1])
        if name not in self.layers:
            self.layers[name] = Layer(name, kind, len(self.layers), width, extension)
        return end

    def _via(self, tokens, position):
        name = tokens[position]
        end = skip_block(tokens, position + 1, name)
        rects = []
        layer = None
        body = tokens[position + 1:end - 2]
        if body and body[0].upper() == "DEFAULT":
            body = body[1:]
        for statement in split_statements(body):
            word = statement[0].upper()
            if word == "LAYER":
                layer = statement[1]
            elif word == "RECT":
                x1, y1, x2, y2 = (self.units(value) for value in statement[1:5])
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        self.vias[name] = rects
        return end

    def _macro(self, tokens, position):
        name = tokens[position]
        end = skip_block(tokens, position + 1, name)
        width = height = 0
        origin = (0, 0)
        pins = {}
        inner = position + 1
        while inner < end - 2:
            word = tokens[inner].upper()
            if word == "PIN":
                pin = tokens[inner + 1]
                pin_end = skip_block(tokens, inner + 2, pin)
                pins[pin] = self._ports(tokens[inner + 2:pin_end - 2])
                inner = pin_end
            elif word == "OBS":
                inner = skip_block(tokens, inner + 1, None)
            elif word == "SIZE":
                width, height = self.units(tokens[inner + 1]), self.units(tokens[inner + 3])
                inner = tokens.index(";", inner) + 1
            elif word == "ORIGIN":
                origin = (self.units(tokens[inner + 1]), self.units(tokens[inner + 2]))
                inner = tokens.index(";", inner) + 1
            else:
                inner = tokens.index(";", inner) + 1
        if origin != (0, 0):
            pins = {pin: [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                          for layer, x1, y1, x2, y2 in shapes] for pin, shapes in pins.items()}
        self.macros[name] = Macro(width, height, pins)
        return end

    def _ports(self, tokens):
        shapes = []
        layer = None
        inside = False
        position = 0
        while position < len(tokens):
            word = tokens[position].upper()
            if word == "PORT":
                inside = True
                position += 1
            elif word == "END":
                inside = False
                position += 1
            else:
                end = tokens.index(";", position)
                statement = tokens[position:end]
                if inside and word == "LAYER":
                    layer = statement[1]
                elif inside and word == "RECT":
                    values = [self.units(value) for value in statement[1:] if value.upper() != "MASK"]
                    x1, y1, x2, y2 = values[-4:]
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif inside and word == "POLYGON":
                    values = [self.units(value) for value in statement[1:] if value.upper() != "MASK"]
                    points = list(zip(values[0::2], values[1::2]))
                    shapes.extend((layer,) + rect for rect in polygon_rects(points))
                position = end + 1
        return shapes


def skip_block(tokens, position, name):
    """Index after the END of a block; name None closes at a bare END."""
    depth_words = ("PORT", "OBS")
    while position < len(tokens):
        word = tokens[position].upper()
        if word == "END":
            if name is None:
                return position + 1
            if position + 1 < len(tokens) and tokens[position + 1] == name:
                return position + 2
            position += 1
        elif word in depth_words and name is not None:
            position = skip_block(tokens, position + 1, None)
        elif word == ";":
            position += 1
        else:
            position += 1
    raise DefError(f"LEF block {name} has no END")


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def polygon_rects(points):
    levels = sorted({y for _, y in points})
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            raise DefError("a polygon is not rectilinear")
    rects = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


# DEF
# Each statement is kept as the text that the file gives, so sections and
# nets can be compared as written, and is parsed only where its content is
# needed. Any statement or option outside the parsed grammar stops the run.
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class Statement:
    __slots__ = ("line", "text")

    def __init__(self, line, text):
        self.line = line
        self.text = text

    def tokens(self):
        return self.text.split()


class Design:
    def __init__(self, path, keep_sections=SECTIONS):
        self.path = path
        self.header = []                   # top-level statements, in order
        self.sections = {}                 # name -> (count line, [Statement])
        self.order = []                    # top-level items in file order
        self.lines = []                    # the file's lines, for splicing
        self._read(keep_sections)
        units = [s for s in self.header if s.text.startswith("UNITS")]
        self.dbu = int(units[0].tokens()[3]) if units else 1000

    def fail(self, line, message):
        raise DefError(f"{self.path}:{line}: {message}")

    def _read(self, keep_sections):
        with open(self.path) as handle:
            self.lines = handle.read().split("\n")
        section = None
        pending = []
        start = 0
        for number, line in enumerate(self.lines, 1):
            stripped = line.strip()
            if not stripped and not pending:
                continue
            if section is None:
                words = stripped.split()
                if not pending and words[0] in SECTIONS:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        self.fail(number, f"unparsed section header: {stripped}")
                    section = words[0]
                    if section in self.sections:
                        self.fail(number, f"second {section} section")
                    self.sections[section] = (Statement(number, line), [])
                    self.order.append(section)
                    continue
                if not pending and words[:2] == ["END", "DESIGN"]:
                    self.order.append("END DESIGN")
                    self.end_line = number
                    break
                if not pending:
                    if words[0] not in HEADER_WORDS:
                        self.fail(number, f"unparsed statement: {stripped[:80]}")
                    start = number
                pending.append(line)
                if words[-1] == ";":
                    statement = Statement(start, "\n".join(pending))
                    self.header.append(statement)
                    self.order.append(statement)
                    pending = []
                continue
            if not pending and stripped == f"END {section}":
                count = int(self.sections[section][0].tokens()[1])
                found = len(self.sections[section][1])
                if count != found:
                    self.fail(number, f"{section} declares {count} statements and holds {found}")
                section = None
                continue
            if not pending:
                if not stripped.startswith("- "):
                    self.fail(number, f"unparsed statement in {section}: {stripped[:80]}")
                start = number
            pending.append(line)
            if stripped.endswith(" ;") or stripped == ";":
                if section in keep_sections:
                    self.sections[section][1].append(Statement(start, "\n".join(pending)))
                else:
                    self.sections[section][1].append(None)
                pending = []
        else:
            self.fail(len(self.lines), "no END DESIGN")
        for number, line in enumerate(self.lines[self.end_line:], self.end_line + 1):
            if line.strip():
                self.fail(number, f"text after END DESIGN: {line.strip()[:80]}")

    def statements(self, section):
        return self.sections.get(section, (None, []))[1]

    def by_name(self, section):
        named = {}
        for statement in self.statements(section):
            name = statement.tokens()[1]
            if name in named:
                self.fail(statement.line, f"{name} appears twice in {section}")
            named[name] = statement
        return named


# VIA GEOMETRY
# Vias of the DEF's own VIAS section, generated by a via rule or drawn as
# rectangles, join the fixed vias of the LEF.
def def_vias(design, library):
    vias = dict(library.vias)
    for statement in design.statements("VIAS"):
        tokens = statement.tokens()
        name = tokens[1]
        options = {}
        rects = []
        position = 2
        while tokens[position] != ";":
            if tokens[position] != "+":
                design.fail(statement.line, f"unparsed via {name}")
            word = tokens[position + 1]
            if word == "RECT":
                layer = tokens[position + 2]
                x1, y1, x2, y2 = int(tokens[position + 4]), int(tokens[position + 5]), int(tokens[position + 8]), int(tokens[position + 9])
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                position += 11
                continue
            sizes = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4}
            if word not in sizes:
                design.fail(statement.line, f"unparsed option {word} of via {name}")
            options[word] = tokens[position + 2:position + 2 + sizes[word]]
            position += 2 + sizes[word]
        if "VIARULE" in options:
            rects = generated_via(options)
        vias[name] = rects
    return vias


def generated_via(options):
    cut_width, cut_height = (int(value) for value in options["CUTSIZE"])
    bottom, cut, top = options["LAYERS"]
    space_x, space_y = (int(value) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    rects = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_width + space_x)
            y = low + row * (cut_height + space_y)
            rects.append((cut, x, y, x + cut_width, y + cut_height))
    rects.append((bottom, left - bottom_x + offset[0], low - bottom_y + offset[1],
                  left + width + bottom_x + offset[0], low + height + bottom_y + offset[1]))
    rects.append((top, left - top_x + offset[2], low - top_y + offset[3],
                  left + width + top_x + offset[2], low + height + top_y + offset[3]))
    return rects


# NET GEOMETRY
# A net's wiring as drawn: wire segments with their widths and end
# extensions, RECT patches, and vias by name and origin. Regular wires take
# the width of the layer, or of the net's non-default rule unless TAPER, and
# extend half that width past each end unless the point gives its own
# extension. Special wires take the width written and end at their points.
class Wiring:
    __slots__ = ("rects", "vias", "length", "ruled")

    def __init__(self):
        self.rects = []                    # (layer, x1, y1, x2, y2)
        self.ruled = []                    # rects drawn under a non-default rule
        self.vias = []                     # (name, x, y)
        self.length = 0


Net = collections.namedtuple("Net", "name terminals use rule wiring special text")


def parse_net(statement, design, context, special):
    try:
        return net_from_tokens(statement, design, context, special)
    except (ValueError, IndexError):
        design.fail(statement.line, f"unparsed net {statement.tokens()[1]}")


def net_from_tokens(statement, design, context, special):
    tokens = statement.tokens()
    name = tokens[1]
    terminals = []
    position = 2
    while tokens[position] == "(":
        if tokens[position + 3] == ")":
            terminals.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        elif tokens[position + 3:position + 6] == ["+", "SYNTHESIZED", ")"]:
            terminals.append((tokens[position + 1], tokens[position + 2]))
            position += 6
        else:
            design.fail(statement.line, f"unparsed connection of net {name}")
    use, rule = None, None
    if "NONDEFAULTRULE" in tokens and not special:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        if rule not in context.rules:
            design.fail(statement.line, f"net {name} names an unknown rule {rule}")
    wiring = Wiring()
    while tokens[position] == "+":
        word = tokens[position + 1]
        if word == "USE":
            use = tokens[position + 2]
            position += 3
        elif word == "NONDEFAULTRULE" and not special:
            position += 3
        elif word == "SOURCE":
            position += 3
        elif word in ("ROUTED", "FIXED", "COVER"):
            if special:
                position = special_wiring(tokens, position + 2, wiring, design, context, statement, name)
            else:
                position = regular_wiring(tokens, position + 2, wiring, rule, design, context, statement, name)
        else:
            design.fail(statement.line, f"unparsed option + {word} of net {name}")
    if tokens[position] != ";" or position != len(tokens) - 1:
        design.fail(statement.line, f"unparsed text in net {name}: {' '.join(tokens[position:position + 6])}")
    return Net(name, terminals, use, rule, wiring, special, statement.text)


def read_point(tokens, position, previous):
    """( x y [extension] ) with * for a repeated coordinate."""
    x = previous[0] if tokens[position + 1] == "*" else int(tokens[position + 1])
    y = previous[1] if tokens[position + 2] == "*" else int(tokens[position + 2])
    if tokens[position + 3] == ")":
        return (x, y), None, position + 4
    if tokens[position + 4] != ")":
        raise ValueError("point")
    return (x, y), int(tokens[position + 3]), position + 5


def add_segment(wiring, layer, start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        wiring.rects.append((layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 - half + width))
        wiring.length += x2 - x1
    elif x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        wiring.rects.append((layer, x1 - half, y1 - start_extension, x1 - half + width, y2 + end_extension))
        wiring.length += y2 - y1
    else:
        raise ValueError("diagonal segment")


def regular_wiring(tokens, position, wiring, rule, design, context, statement, name):
    try:
        while True:
            layer = tokens[position]
            if layer not in context.library.layers:
                design.fail(statement.line, f"net {name} names an unknown layer {layer}")
            position += 1
            layer_rule = rule
            if tokens[position] == "TAPER":
                layer_rule = None
                position += 1
            elif tokens[position] == "TAPERRULE":
                layer_rule = tokens[position + 1]
                position += 2
            width, extension = context.wire_size(layer, layer_rule)
            ruled = layer_rule is not None and layer_rule == rule
            previous, previous_extension = None, None
            while True:
                token = tokens[position]
                if token == "(":
                    point, own_extension, position = read_point(tokens, position, previous or (0, 0))
                    point_extension = extension if own_extension is None else own_extension
                    if previous is not None:
                        add_segment(wiring, layer, previous, point, width, previous_extension, point_extension)
                        if ruled:
                            wiring.ruled.append(wiring.rects[-1])
                    previous, previous_extension = point, point_extension
                elif token == "RECT":
                    if tokens[position + 1] != "(" or tokens[position + 6] != ")" or previous is None:
                        raise ValueError("RECT")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                    x, y = previous
                    wiring.rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    if ruled:
                        wiring.ruled.append(wiring.rects[-1])
                    position += 7
                elif token == "VIRTUAL":
                    previous, _, position = read_point(tokens, position + 1, previous or (0, 0))
                    previous_extension = extension
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    if token not in context.vias or previous is None:
                        design.fail(statement.line, f"net {name} has an unparsed wiring item {token}")
                    wiring.vias.append((token, previous[0], previous[1]))
                    layers = context.via_layers[token]
                    if layer not in layers:
                        design.fail(statement.line, f"net {name} puts via {token} on {layer}")
                    layer = layers[1] if layers[0] == layer else layers[0]
                    width, extension = context.wire_size(layer, layer_rule)
                    ruled = layer_rule is not None and layer_rule == rule
                    previous_extension = extension
                    position += 1
            if tokens[position] != "NEW":
                return position
            position += 1
    except (ValueError, IndexError):
        design.fail(statement.line, f"unparsed wiring of net {name}")


def special_wiring(tokens, position, wiring, design, context, statement, name):
    try:
        while True:
            layer = tokens[position]
            if layer not in context.library.layers:
                design.fail(statement.line, f"special net {name} names an unknown layer {layer}")
            width = int(tokens[position + 1])
            position += 2
            while tokens[position] == "+" and tokens[position + 1] == "SHAPE":
                position += 3
            previous, previous_extension = None, 0
            while True:
                token = tokens[position]
                if token == "(":
                    point, own_extension, position = read_point(tokens, position, previous or (0, 0))
                    point_extension = own_extension or 0
                    if previous is not None:
                        add_segment(wiring, layer, previous, point, width, previous_extension, point_extension)
                    previous, previous_extension = point, point_extension
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    if token not in context.vias or previous is None:
                        design.fail(statement.line, f"special net {name} has an unparsed wiring item {token}")
                    if tokens[position + 1] == "DO":
                        columns, rows = int(tokens[position + 2]), int(tokens[position + 4])
                        step_x, step_y = int(tokens[position + 6]), int(tokens[position + 7])
                        for row in range(rows):
                            for column in range(columns):
                                wiring.vias.append((token, previous[0] + column * step_x, previous[1] + row * step_y))
                        position += 8
                    else:
                        wiring.vias.append((token, previous[0], previous[1]))
                        position += 1
            if tokens[position] != "NEW":
                return position
            position += 1
    except (ValueError, IndexError):
        design.fail(statement.line, f"unparsed wiring of special net {name}")


class Context:
    def __init__(self, design, library):
        self.library = library
        self.vias = def_vias(design, library)
        self.via_layers = {}
        for name, rects in self.vias.items():
            routing = sorted({layer for layer, *_ in rects
                              if layer in library.layers and library.layers[layer].kind == "ROUTING"},
                             key=lambda layer: library.layers[layer].index)
            self.via_layers[name] = routing
        self.rules = {}
        for statement in design.statements("NONDEFAULTRULES"):
            tokens = statement.tokens()
            widths = {}
            position = 2
            while tokens[position] == "+":
                word = tokens[position + 1]
                if word == "LAYER":
                    layer = tokens[position + 2]
                    position += 3
                    size = {"WIDTH": None, "SPACING": None, "WIREEXT": None}
                    while tokens[position] in size:
                        size[tokens[position]] = int(tokens[position + 1])
                        position += 2
                    if size["WIDTH"] is None:
                        design.fail(statement.line, f"rule {tokens[1]} gives {layer} no width")
                    widths[layer] = (size["WIDTH"], size["WIREEXT"], size["SPACING"])
                elif word == "HARDSPACING":
                    position += 2
                else:
                    design.fail(statement.line, f"unparsed option + {word} of rule {tokens[1]}")
            if tokens[position:] != [";"]:
                design.fail(statement.line, f"unparsed text in rule {tokens[1]}")
            self.rules[tokens[1]] = widths
        self.sizes = {}

    def wire_size(self, layer, rule):
        key = (layer, rule)
        if key not in self.sizes:
            entry = self.library.layers[layer]
            width, extension = entry.width, entry.extension
            if rule is not None:
                if rule not in self.rules or layer not in self.rules[rule]:
                    raise ValueError("rule")
                width, extension, _ = self.rules[rule][layer]
            self.sizes[key] = (width, width // 2 if extension is None else extension)
        return self.sizes[key]

    def via_rects(self, name, x, y):
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in self.vias[name]]


# OTHER SECTIONS
# Components, pins and blockages are read in full, so that a statement with
# an option outside this grammar stops the run, and give the terminals.
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")


def parse_component(statement, design):
    tokens = statement.tokens()
    place = None
    position = 3
    while tokens[position] == "+":
        word = tokens[position + 1]
        if word in ("PLACED", "FIXED", "COVER"):
            if tokens[position + 2] != "(" or tokens[position + 5] != ")" or tokens[position + 6] not in ORIENTATIONS:
                design.fail(statement.line, f"unparsed placement of {tokens[1]}")
            place = (int(tokens[position + 3]), int(tokens[position + 4]), tokens[position + 6])
            position += 7
        elif word == "UNPLACED":
            position += 2
        elif word == "SOURCE":
            position += 3
        else:
            design.fail(statement.line, f"unparsed option + {word} of component {tokens[1]}")
    if tokens[position:] != [";"]:
        design.fail(statement.line, f"unparsed text in component {tokens[1]}")
    return tokens[1], tokens[2], place


def transform(rect, place, macro):
    x, y, orientation = place
    layer, x1, y1, x2, y2 = rect
    width, height = macro.width, macro.height
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise DefError(f"orientation {orientation} is not handled")
    return (layer, x + box[0], y + box[1], x + box[2], y + box[3])


def parse_pin(statement, design):
    tokens = statement.tokens()
    name = tokens[1]
    net = None
    ports = []
    shapes = []
    position = 2
    while tokens[position] == "+":
        word = tokens[position + 1]
        if word == "NET":
            net = tokens[position + 2]
            position += 3
        elif word in ("DIRECTION", "USE"):
            position += 3
        elif word == "SPECIAL":
            position += 2
        elif word == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
            position += 2
        elif word == "LAYER":
            if tokens[position + 3] != "(" or tokens[position + 6:position + 8] != [")", "("] or tokens[position + 10] != ")":
                design.fail(statement.line, f"unparsed pin shape of {name}")
            values = [int(tokens[index]) for index in (position + 4, position + 5, position + 8, position + 9)]
            shapes.append((tokens[position + 2],) + tuple(values))
            position += 11
        elif word in ("FIXED", "PLACED", "COVER"):
            if tokens[position + 2] != "(" or tokens[position + 5] != ")" or tokens[position + 6] != "N":
                design.fail(statement.line, f"unparsed placement of pin {name}")
            ports.append((shapes, (int(tokens[position + 3]), int(tokens[position + 4]))))
            shapes = []
            position += 7
        else:
            design.fail(statement.line, f"unparsed option + {word} of pin {name}")
    if tokens[position:] != [";"]:
        design.fail(statement.line, f"unparsed text in pin {name}")
    placed = []
    for port_shapes, origin in ports:
        if origin is None:
            design.fail(statement.line, f"pin {name} has a port without a placement")
        placed.extend((layer, origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)
                      for layer, x1, y1, x2, y2 in port_shapes)
    return name, net, placed


def check_blockage(statement, design):
    tokens = statement.tokens()
    position = 1
    if tokens[position] == "LAYER":
        position += 2
    elif tokens[position] == "PLACEMENT":
        position += 1
    else:
        design.fail(statement.line, "unparsed blockage")
    while tokens[position] == "+" and tokens[position + 1] in ("SOFT", "PUSHDOWN", "EXCEPTPGNET", "FILLS"):
        position += 2
    while tokens[position] == "+" and tokens[position + 1] in ("PARTIAL", "SPACING", "DESIGNRULEWIDTH", "COMPONENT"):
        position += 3
    while tokens[position] == "RECT":
        if tokens[position + 1] != "(" or tokens[position + 4:position + 6] != [")", "("] or tokens[position + 8] != ")":
            design.fail(statement.line, "unparsed blockage rectangle")
        position += 9
    if tokens[position:] != [";"]:
        design.fail(statement.line, "unparsed text in blockage")


def parse_all(design, library, shared=None):
    # A net whose text equals one of the shared design's, under the same vias
    # and rules, takes over that net's parse.
    context = Context(design, library)
    known = {}
    if shared is not None and same_definitions(design, shared[0]):
        context = shared[1]
        known = {net.text: net for net in shared[2].values()}
    components = {}
    for statement in design.statements("COMPONENTS"):
        name, master, place = parse_component(statement, design)
        if master not in library.macros:
            design.fail(statement.line, f"component {name} has no LEF macro {master}")
        components[name] = (master, place)
    pins = {}
    for statement in design.statements("PINS"):
        name, net, shapes = parse_pin(statement, design)
        pins[name] = shapes
    for statement in design.statements("BLOCKAGES"):
        check_blockage(statement, design)
    nets = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in design.statements(section):
            net = known.get(statement.text) or parse_net(statement, design, context, special)
            if net.name in nets:
                design.fail(statement.line, f"net {net.name} appears twice")
            nets[net.name] = net
    return context, components, pins, nets


def same_definitions(design, other):
    return all([statement.text for statement in design.statements(section)] ==
               [statement.text for statement in other.statements(section)]
               for section in ("VIAS", "NONDEFAULTRULES"))


# COMPARISON
def net_texts(design):
    texts = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in design.statements(section):
            texts[(section, statement.tokens()[1])] = statement.text
    return texts


def section_differences(base, other):
    differences = []
    if [statement.text for statement in base.header] != [statement.text for statement in other.header]:
        differences.append("header, rows, tracks or grid")
    if [item for item in base.order if isinstance(item, str)] != [item for item in other.order if isinstance(item, str)]:
        differences.append("sections or their order")
    for section in SECTIONS:
        if section in ("NETS", "SPECIALNETS"):
            continue
        base_texts = [statement.text for statement in base.statements(section)]
        other_texts = [statement.text for statement in other.statements(section)]
        if base_texts != other_texts:
            changed = len(set(base_texts) ^ set(other_texts))
            differences.append(f"{section} ({changed} statements differ)")
    return differences


def untouched_differences(base_texts, other_texts, touched):
    differences = []
    for key in sorted(set(base_texts) | set(other_texts)):
        if key[1] in touched:
            continue
        if base_texts.get(key) != other_texts.get(key):
            state = "missing" if key not in other_texts else "new" if key not in base_texts else "changed"
            differences.append(f"{key[1]} ({state})")
    return differences


def layer_shapes(nets, context):
    rects = []
    for net in nets.values():
        rects.extend(net.wiring.rects)
        for name, x, y in net.wiring.vias:
            rects.extend([(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in context.vias[name]])
    return collections.Counter(rects)


def changed_layers(base_shapes, out_shapes, library):
    removed = collections.Counter()
    added = collections.Counter()
    if base_shapes != out_shapes:
        for shape, count in base_shapes.items():
            other = out_shapes.get(shape, 0)
            if other < count:
                removed[shape[0]] += count - other
        for shape, count in out_shapes.items():
            other = base_shapes.get(shape, 0)
            if other < count:
                added[shape[0]] += count - other
    layers = sorted(set(removed) | set(added), key=lambda name: library.layers[name].index)
    return [(layer, removed[layer], added[layer]) for layer in layers]


# CONNECTIVITY
# A touched net is whole when its wires, vias and the shapes of all its pins
# form one piece, joined by overlap or abutment on a layer and through vias.
def open_terminals(net, context, components, pins):
    items = []                             # (group, layer, x1, y1, x2, y2)
    groups = 0
    terminal_groups = []
    for component, pin in net.terminals:
        if component == "PIN":
            rects = pins.get(pin, [])
        else:
            master, place = components[component]
            macro = context.library.macros[master]
            rects = [transform(rect, place, macro) for rect in macro.pins.get(pin, [])]
        if not rects:
            return [f"{component}/{pin} (no shape)"]
        items.extend((groups,) + rect for rect in rects)
        terminal_groups.append((f"{component}/{pin}", groups))
        groups += 1
    for rect in net.wiring.rects:
        items.append((groups,) + rect)
        groups += 1
    for name, x, y in net.wiring.vias:
        items.extend((groups,) + rect for rect in context.via_rects(name, x, y))
        groups += 1
    parent = list(range(groups))

    def find(group):
        while parent[group] != group:
            parent[group] = parent[parent[group]]
            group = parent[group]
        return group

    by_layer = collections.defaultdict(list)
    for item in items:
        by_layer[item[1]].append(item)
    for shapes in by_layer.values():
        shapes.sort(key=lambda item: item[2])
        for index, (group, _, x1, y1, x2, y2) in enumerate(shapes):
            for other, _, ox1, oy1, ox2, oy2 in shapes[index + 1:]:
                if ox1 > x2:
                    break
                if oy1 <= y2 and y1 <= oy2:
                    parent[find(group)] = find(other)
    if len(terminal_groups) < 2:
        return []
    main = collections.Counter(find(group) for _, group in terminal_groups).most_common(1)[0][0]
    return [name for name, group in terminal_groups if find(group) != main]


# CLOCK SPACING
# The router checks no non-default spacing, so each wire and via of a touched
# net is measured against the segments that clock nets draw under their rule.
def rule_intrusions(touched_nets, rule_nets, context):
    shapes = collections.defaultdict(list)
    for net in touched_nets:
        for rect in net.wiring.rects:
            shapes[rect[0]].append((net.name, rect))
        for name, x, y in net.wiring.vias:
            for rect in context.via_rects(name, x, y):
                shapes[rect[0]].append((net.name, rect))
    found = []
    for clock in rule_nets:
        for rect in clock.wiring.ruled:
            spacing = context.rules[clock.rule][rect[0]][2]
            if not spacing:
                continue
            for name, other in shapes.get(rect[0], []):
                gap_x = max(other[1] - rect[3], rect[1] - other[3], 0)
                gap_y = max(other[2] - rect[4], rect[2] - other[4], 0)
                if gap_x * gap_x + gap_y * gap_y < spacing * spacing:
                    found.append((name, clock.name, rect[0]))
    return sorted(set(found))


# ROUTER RESULTS
def read_results(path, required):
    results = {}
    antennas = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "antenna":
                antennas[words[2]] = int(words[1])
            elif words[0] == "removed":
                results.setdefault("removed", []).append(words[1])
            else:
                results[words[0]] = [int(word) for word in words[1:]] if len(words) > 2 else int(words[1])
    results["antenna"] = antennas
    for key in required:
        if key not in results:
            raise DefError(f"{path} gives no {key}")
    return results


def read_violations(path):
    violations = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                violations.append({"type": line.split(":", 1)[1].strip(), "nets": [], "obstruction": False})
            elif line.startswith("srcs:"):
                for source in line.split()[1:]:
                    kind, _, name = source.partition(":")
                    if kind == "net":
                        violations[-1]["nets"].append(name)
                    elif kind == "obstruction":
                        violations[-1]["obstruction"] = True
                    else:
                        violations[-1]["nets"].append(source)
    return violations


def read_held(path):
    held = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("net "):
                current = held.setdefault(line[4:].strip(), [])
            elif line.startswith(("rect ", "via ")):
                current.append(line.strip())
            else:
                raise DefError(f"{path}: unparsed line {line.strip()}")
    return held


def held_lines(wiring):
    lines = [f"rect {layer} {x1} {y1} {x2} {y2}" for layer, x1, y1, x2, y2 in wiring.rects]
    lines.extend(f"via {name} {x} {y}" for name, x, y in wiring.vias)
    return sorted(lines)


def read_touched(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise DefError(f"{path} names no net")
    return names


# STEPS
# Before the router runs, the edited DEF against the base.
def prepare(arguments):
    started = time.time()
    touched = read_touched(arguments.touched)
    base = Design(arguments.base)
    edit = Design(arguments.edit)
    library = Library(arguments.lefs.split(), base.dbu)
    failures = []
    base_context, _, _, base_nets = parse_all(base, library)
    _, _, _, edit_nets = parse_all(edit, library, (base, base_context, base_nets))
    for name in touched:
        if name not in edit_nets and name not in base_nets:
            failures.append(f"touched net {name} is in neither DEF")
        elif name in edit_nets and (edit_nets[name].wiring.rects or edit_nets[name].wiring.vias):
            failures.append(f"touched net {name} still has wiring in the edited DEF")
        elif name in edit_nets and edit_nets[name].special:
            failures.append(f"touched net {name} is a special net")
    for difference in untouched_differences(net_texts(base), net_texts(edit), set(touched)):
        failures.append(f"untouched net differs between base and edited DEF: {difference}")
    for difference in section_differences(base, edit):
        failures.append(f"edited DEF differs from the base outside the nets: {difference}")
    print(f"prepare: {len(touched)} touched nets, {len(edit_nets)} nets, {time.time() - started:.1f} s")
    if failures:
        write_report(arguments.report, ["PATCH ROUTE FAIL before routing"] + [f"FAIL {line}" for line in failures[:50]])
        for line in failures[:50]:
            print(f"FAIL {line}")
        return 1
    return 0


# The touched nets of the router's DEF put into the edited DEF.
def splice(arguments):
    touched = read_touched(arguments.touched)
    edit = Design(arguments.edit)
    routed = Design(arguments.routed, keep_sections=("NETS",))
    edit_nets = edit.by_name("NETS")
    routed_nets = routed.by_name("NETS")
    replacements = {}
    for name in touched:
        if name not in edit_nets:
            continue
        if name not in routed_nets:
            raise DefError(f"touched net {name} is missing from the routed DEF")
        old, new = edit_nets[name].tokens(), routed_nets[name].tokens()
        if sorted(connections(old)) != sorted(connections(new)):
            raise DefError(f"touched net {name} has other connections after routing")
        replacements[edit_nets[name].line] = (edit_nets[name], routed_nets[name].text)
    output = []
    skip_until = 0
    for number, line in enumerate(edit.lines, 1):
        if number < skip_until:
            continue
        if number in replacements:
            statement, text = replacements[number]
            output.append(text)
            skip_until = number + statement.text.count("\n") + 1
            continue
        output.append(line)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replacements)} nets routed into {arguments.out}")
    return 0


def connections(tokens):
    found = []
    position = 2
    while tokens[position] == "(":
        end = tokens.index(")", position)
        found.append(tuple(tokens[position + 1:end]))
        position = end + 1
    return found


def check(arguments):
    started = time.time()
    touched = read_touched(arguments.touched)
    top_layer = arguments.top_layer
    base = Design(arguments.base)
    out = Design(arguments.out)
    library = Library(arguments.lefs.split(), base.dbu)
    if top_layer not in library.layers:
        raise DefError(f"top layer {top_layer} is not a LEF layer")
    base_context, _, _, base_nets = parse_all(base, library)
    out_context, components, pins, out_nets = parse_all(out, library, (base, base_context, base_nets))
    router = read_results(arguments.router, ("held_nets", "held_segments", "held_patches", "held_vias",
                                              "clock_spacing_obstructions", "route_seconds", "router_violations"))
    readback = read_results(arguments.readback, ("wiring_faults", "drc_violations"))
    violations = read_violations(arguments.drc)
    held = read_held(arguments.held)
    failures = []
    lines = []

    # NETS OTHER THAN THE TOUCHED
    untouched = untouched_differences(net_texts(base), net_texts(out), set(touched))
    failures.extend(f"untouched net differs from the base: {difference}" for difference in untouched[:50])
    sections = section_differences(base, out)
    failures.extend(f"patched DEF differs from the base outside the nets: {difference}" for difference in sections)

    # HELD SHAPES
    # The router saw the held nets as special boxes; they must equal the
    # base wiring shape for shape, and none may be missing.
    held_mismatch = []
    held_compared = 0
    for name, net in base_nets.items():
        if net.special or name in touched:
            continue
        expected = held_lines(net.wiring)
        if not expected and name not in held:
            continue
        held_compared += 1
        if sorted(held.get(name, [])) != expected:
            held_mismatch.append(name)
    extra = [name for name in held if name not in base_nets or name in touched]
    held_mismatch.extend(extra)
    failures.extend(f"held net {name} was not held as in the base" for name in held_mismatch[:20])

    # TOUCHED NETS
    table = []
    unrouted = []
    for name in touched:
        before = base_nets.get(name)
        after = out_nets.get(name)
        if after is None:
            table.append((name, before, None, "removed"))
            continue
        missing = open_terminals(after, out_context, components, pins)
        if missing:
            unrouted.append(name)
            state = "open: " + " ".join(missing[:4]) + (" ..." if len(missing) > 4 else "")
        elif len(after.terminals) < 2:
            state = "single terminal"
        else:
            state = "connected"
        table.append((name, before, after, state))
    failures.extend(f"touched net {name} is open or partly routed" for name in unrouted)

    # MASKS
    changes = changed_layers(layer_shapes(base_nets, base_context), layer_shapes(out_nets, out_context), library)
    top_index = library.layers[top_layer].index
    above = [layer for layer, *_ in changes if library.layers[layer].index > top_index]
    failures.extend(f"layer {layer} above {top_layer} changed" for layer in above)

    # CLOCK SPACING
    rule_nets = [net for name, net in out_nets.items() if net.rule is not None and name not in touched]
    intrusions = rule_intrusions([out_nets[name] for name in touched if name in out_nets], rule_nets, out_context)
    failures.extend(f"touched net {name} lies within the rule spacing of {clock} on {layer}"
                    for name, clock, layer in intrusions)

    # ROUTER
    # Clock spacing obstructions lie over their own trunks, so the router
    # reports each held clock segment under one; those are no fault of the
    # route and are counted apart. Any other violation counts.
    rule_names = {net.name for net in rule_nets}
    halo = [violation for violation in violations
            if violation["obstruction"] and len(violation["nets"]) == 1 and violation["nets"][0] in rule_names]
    counted = [violation for violation in violations if violation not in halo]
    if len(violations) != router["router_violations"]:
        failures.append(f"the router counted {router['router_violations']} violations and its report holds {len(violations)}")
    if counted:
        failures.append(f"{len(counted)} router violations")
    if readback["drc_violations"]:
        failures.append(f"{readback['drc_violations']} violations in the check of the patched DEF")
    if readback["wiring_faults"]:
        failures.append(f"{readback['wiring_faults']} wiring faults in the patched DEF")
    antenna_failures = {name: count for name, count in readback["antenna"].items() if count}
    failures.extend(f"antenna violation on {name}" for name in antenna_failures)
    missing_antenna = [name for name in touched if name in out_nets and name not in readback["antenna"]]
    failures.extend(f"no antenna check of {name}" for name in missing_antenna)

    # REPORT
    dbu = base.dbu
    lines.append(f"Patch route of {arguments.edit} on {arguments.base}, layers Metal1 to {top_layer}")
    lines.append("")
    lines.append("Touched nets")
    lines.append(f"  {'net':32} {'before um':>10} {'after um':>10} {'vias before':>12} {'vias after':>11}  state")
    for name, before, after, state in table:
        length_before = before.wiring.length / dbu if before else 0.0
        vias_before = len(before.wiring.vias) if before else 0
        length_after = after.wiring.length / dbu if after else 0.0
        vias_after = len(after.wiring.vias) if after else 0
        lines.append(f"  {name:32} {length_before:10.2f} {length_after:10.2f} {vias_before:12d} {vias_after:11d}  {state}")
    lines.append("")
    lines.append("Layers with a shape that differs from the base (shapes removed, added)")
    if changes:
        for layer, removed, added in changes:
            mark = "  above the top layer" if layer in above else ""
            lines.append(f"  {layer:10} {removed:6d} {added:6d}{mark}")
    else:
        lines.append("  none")
    changed_names = [layer for layer, *_ in changes]
    first = library.layers["Metal1"].index if "Metal1" in library.layers else 0
    unchanged = [layer.name for layer in sorted(library.layers.values(), key=lambda layer: layer.index)
                 if layer.kind in ("ROUTING", "CUT") and layer.index >= first and layer.name not in changed_names]
    lines.append(f"  changed: {' '.join(changed_names) or 'none'}")
    lines.append(f"  unchanged: {' '.join(unchanged) or 'none'}")
    lines.append("")
    lines.append("Router")
    lines.append(f"  held nets {router['held_nets']}: {router['held_segments']} segments, {router['held_patches']} patches, "
                 f"{router['held_vias']} vias, {held_compared} compared with the base, {len(held_mismatch)} differ")
    lines.append(f"  clock spacing obstructions {router['clock_spacing_obstructions']}, "
                 f"{sum(len(net.wiring.ruled) for net in rule_nets)} segments of {len(rule_nets)} nets under a rule, "
                 f"{len(intrusions)} places where a touched net comes within that spacing")
    lines.append(f"  route {router['route_seconds']} s, router violations {len(violations)}: "
                 f"{len(counted)} counted, {len(halo)} of held clock segments under their own spacing obstructions")
    lines.append(f"  patched DEF read back: {readback['drc_violations']} violations, "
                 f"{readback['wiring_faults']} wiring faults")
    lines.append("  antenna check: " + ", ".join(f"{name} {count}" for name, count in readback["antenna"].items()))
    lines.append(f"  unrouted touched nets: {' '.join(unrouted) or 'none'}")
    lines.append("")
    lines.append(f"Checked in {time.time() - started:.1f} s")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("PATCH ROUTE FAIL" if failures else "PATCH ROUTE PASS")
    write_report(arguments.report, lines)
    print("\n".join(lines))
    return 1 if failures else 0


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "splice", "check"))
    parser.add_argument("--base", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--top-layer", default="Metal3")
    parser.add_argument("--work")
    parser.add_argument("--out")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.work:
        arguments.routed = f"{arguments.work}/routed.def"
        arguments.router = f"{arguments.work}/router.rpt"
        arguments.readback = f"{arguments.work}/readback.rpt"
        arguments.drc = f"{arguments.work}/router_drc.rpt"
        arguments.held = f"{arguments.work}/held_shapes.txt"
    step = {"prepare": prepare, "splice": splice, "check": check}[arguments.step]
    try:
        return step(arguments)
    except (DefError, OSError, KeyError) as error:
        message = f"PATCH ROUTE FAIL: {error}"
        print(message)
        write_report(arguments.report, [message])
        return 1


if __name__ == "__main__":
    sys.exit(main())
