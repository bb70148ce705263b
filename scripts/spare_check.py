#!/usr/bin/env python3
"""usage: python3 scripts/spare_check.py [--map FILE] [--lef MACRO_LEF ...] DEF CELL_LEF TECH_LEF LEVEL REACH_FILE

Judges the spare cells of a level's final layout, one line an item, and
exits 1 where an item fails or an input cannot be read. Macros' shapes are
read from the LEFs given with --lef."""

import math
import re
import sys
from collections import defaultdict

# plan's cell and tie level for each input, by spare type
PLAN = {
    "inv": ("sky130_fd_sc_hd__inv_2", {"A": "lo"}),
    "nand2": ("sky130_fd_sc_hd__nand2_1", {"A": "hi", "B": "hi"}),
    "nor2": ("sky130_fd_sc_hd__nor2_1", {"A": "lo", "B": "lo"}),
    "nor2b": ("sky130_fd_sc_hd__nor2b_1", {"A": "lo", "B_N": "hi"}),
    "a21oi": ("sky130_fd_sc_hd__a21oi_1", {"A1": "lo", "A2": "lo", "B1": "lo"}),
    "o21ai": ("sky130_fd_sc_hd__o21ai_1", {"A1": "lo", "A2": "lo", "B1": "hi"}),
    "mux2": ("sky130_fd_sc_hd__mux2_1", {"A0": "lo", "A1": "lo", "S": "lo"}),
    "xor2": ("sky130_fd_sc_hd__xor2_1", {"A": "lo", "B": "lo"}),
    "buf": ("sky130_fd_sc_hd__buf_4", {"A": "lo"}),
    "flop": ("sky130_fd_sc_hd__sdfrtp_1", {"D": "lo", "RESET_B": "hi"}),
    "tie": ("sky130_fd_sc_hd__conb_1", {}),
}
SPARE_NAME = re.compile(r"spare_c(\d+)_(?:(tie)(?:_1)?|(inv|nand2|nor2b|nor2|a21oi|o21ai|mux2|xor2|buf|flop)_\d+)$")
# a flop that stands away from its cluster has a tie cell of its own (_1)
SPARE_NET = re.compile(r"spare_c(\d+)_(lo_1|hi_1|lo|hi|q)$")
FLOP_PINS = ("CLK", "SCE", "SCD")
CLOCK_DRIVER = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufinv)_\d+$")
# Cells that a hold repair may put into a chain joint; they pass the bit unchanged.
JOINT_CELL = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+|clkdlybuf4s\d+)_\d+$")
# and the inverter pairs of repair, which must come in pairs
JOINT_INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
NOT_LOGIC = re.compile(r"__(fill|decap|tap\w*|diode|fakediode|lpflow_decapkapwr)_")

MET1_SPACING_UM = 0.14
REFERENCE_UM = 40.0
BUCKET_UM = 5.0
# shapes this far from a spare's box are kept for the access and li1 items
HALO_UM = 1.5
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# LEF

def lef_tokens(path):
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    tokens = []
    for line in lines:
        if '"' in line:
            line = re.sub(r'"[^"]*"', '""', line)
        tokens.extend(line.split("#", 1)[0].split())
    return tokens


def block_end(tokens, i, name, path):
    while i < len(tokens) - 1:
        if tokens[i] == "END" and tokens[i + 1] == name:
            return i
        i += 1
    raise Unreadable(f"{path}: {name} has no END")


# the statements of a block body, each a list of words without its ';'
def lef_statements(body, path):
    statements = []
    current = []
    for word in body:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise Unreadable(f"{path}: a statement without ';': {' '.join(current[:8])}")
    return statements


def numbers(words, path):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise Unreadable(f"{path}: not a number in {' '.join(words)}") from None


# Rectangles of a generated via, centred on its origin as the DEF and LEF
# VIARULE syntax places them: the cut array, then each metal around it.
def generated_via(params, path):
    try:
        cut_x, cut_y = params["CUTSIZE"]
        space_x, space_y = params["CUTSPACING"]
        bottom, cut, top = params["LAYERS"]
        enc = params["ENCLOSURE"]
        rows, cols = params.get("ROWCOL", (1, 1))
        origin_x, origin_y = params.get("ORIGIN", (0, 0))
        offset = params.get("OFFSET", (0, 0, 0, 0))
    except (KeyError, ValueError, TypeError):
        raise Unreadable(f"{path}: a generated via without its parameters") from None
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, ex, ey, dx, dy in ((bottom, enc[0], enc[1], offset[0], offset[1]),
                                  (cut, 0, 0, 0, 0),
                                  (top, enc[2], enc[3], offset[2], offset[3])):
        shapes.append((layer, origin_x + dx - width / 2 - ex, origin_y + dy - height / 2 - ey,
                       origin_x + dx + width / 2 + ex, origin_y + dy + height / 2 + ey))
    return shapes


def via_parameters(pairs, path):
    params = {}
    for key, values in pairs:
        if key in ("VIARULE", "PATTERN"):
            continue
        if key == "LAYERS":
            params[key] = tuple(values)
        else:
            params[key] = tuple(numbers(values, path))
    return params


def read_tech(path):
    tokens = lef_tokens(path)
    layers = {}
    order = []
    vias = {}
    grid = 0.005
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[i + 1]
            end = block_end(tokens, i + 2, name, path)
            body = tokens[i + 2:end]
            if word == "LAYER":
                kind, width = None, None
                for statement in lef_statements(body, path):
                    if statement[0] == "TYPE":
                        kind = statement[1]
                    elif statement[0] == "WIDTH" and len(statement) == 2:
                        width = numbers(statement[1:], path)[0]
                layers[name] = (kind, width)
                order.append(name)
            elif word == "VIA":
                if body and body[0] == "DEFAULT":
                    body = body[1:]
                vias[name] = lef_via(body, path)
            i = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "BEGINEXT"):
            i = block_end(tokens, i + 1, word, path) + 2
        elif word == "END" and i + 1 < len(tokens) and tokens[i + 1] == "LIBRARY":
            break
        else:
            if word == "MANUFACTURINGGRID":
                grid = numbers(tokens[i + 1:i + 2], path)[0]
            while i < len(tokens) and tokens[i] != ";":
                i += 1
            i += 1
    if "li1" not in layers or "met1" not in layers or not vias:
        raise Unreadable(f"{path}: no li1 or met1 layer, or no via")
    return {"layers": layers, "order": order, "vias": vias, "grid": grid}


def lef_via(body, path):
    shapes = []
    layer = None
    pairs = []
    for statement in lef_statements(body, path):
        key = statement[0]
        if key == "LAYER":
            layer = statement[1]
        elif key == "RECT":
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            x0, y0, x1, y1 = numbers(values, path)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key == "POLYGON":
            raise Unreadable(f"{path}: a via polygon is not read")
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                     "PATTERN"):
            pairs.append((key, statement[1:]))
    if pairs:
        shapes = generated_via(via_parameters(pairs, path), path)
    return shapes


def read_cells(path):
    tokens = lef_tokens(path)
    cells = {}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "MACRO":
            name = tokens[i + 1]
            end = block_end(tokens, i + 2, name, path)
            cells[name] = read_macro(tokens[i + 2:end], name, path)
            i = end + 2
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            i = block_end(tokens, i + 2, tokens[i + 1], path) + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            i = block_end(tokens, i + 1, word, path) + 2
        elif word == "END" and i + 1 < len(tokens) and tokens[i + 1] == "LIBRARY":
            break
        else:
            while i < len(tokens) and tokens[i] != ";":
                i += 1
            i += 1
    if not cells:
        raise Unreadable(f"{path} holds no cell")
    return cells


# shapes of a PORT or OBS body up to its bare END; returns them and the
# index after END
def lef_shapes(tokens, i, where):
    shapes = []
    layer = None
    while i < len(tokens):
        if tokens[i] == "END":
            return shapes, i + 1
        end = tokens.index(";", i)
        statement = tokens[i:end]
        key = statement[0]
        if key == "LAYER":
            layer = statement[1]
        elif key == "RECT":
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            x0, y0, x1, y1 = numbers(values, where)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key in ("POLYGON", "VIA"):
            raise Unreadable(f"{where}: {key} in a pin or obstruction is not read")
        i = end + 1
    raise Unreadable(f"{where}: a PORT or OBS without END")


def read_macro(tokens, name, path):
    where = f"{path}: {name}"
    cell = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "PIN":
            pin = tokens[i + 1]
            end = block_end(tokens, i + 2, pin, where)
            cell["pins"][pin] = read_pin(tokens[i + 2:end], f"{where}/{pin}")
            i = end + 2
        elif word == "OBS":
            shapes, i = lef_shapes(tokens, i + 1, where)
            cell["obs"].extend(shapes)
        else:
            end = tokens.index(";", i)
            if word == "SIZE":
                cell["size"] = tuple(numbers([tokens[i + 1], tokens[i + 3]], where))
            elif word == "ORIGIN":
                cell["origin"] = tuple(numbers(tokens[i + 1:i + 3], where))
            i = end + 1
    if cell["size"] is None:
        raise Unreadable(f"{where} has no SIZE")
    ox, oy = cell["origin"]
    shift = lambda shapes: [(layer, x0 + ox, y0 + oy, x1 + ox, y1 + oy) for layer, x0, y0, x1, y1 in shapes]
    cell["obs"] = shift(cell["obs"])
    for pin in cell["pins"].values():
        pin["shapes"] = shift(pin["shapes"])
    return cell


def read_pin(tokens, where):
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "PORT":
            shapes, i = lef_shapes(tokens, i + 1, where)
            pin["shapes"].extend(shapes)
            continue
        end = tokens.index(";", i)
        if word == "DIRECTION":
            pin["direction"] = tokens[i + 1]
        elif word == "USE":
            pin["use"] = tokens[i + 1]
        i = end + 1
    return pin


# geometry

# a rectangle of a cell of size w x h placed at (x, y) with orient
def place_rect(rect, orient, w, h, x, y):
    x0, y0, x1, y1 = rect
    corners = [place_point(px, py, orient, w, h) for px, py in ((x0, y0), (x1, y1))]
    return (x + min(corners[0][0], corners[1][0]), y + min(corners[0][1], corners[1][1]),
            x + max(corners[0][0], corners[1][0]), y + max(corners[0][1], corners[1][1]))


def place_point(px, py, orient, w, h):
    if orient == "N":
        return px, py
    if orient == "S":
        return w - px, h - py
    if orient == "FN":
        return w - px, py
    if orient == "FS":
        return px, h - py
    if orient == "W":
        return h - py, px
    if orient == "E":
        return py, w - px
    if orient == "FE":
        return py, px
    return h - py, w - px


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# whether rect lies within the union of rects
def covered(rect, rects):
    pieces = [rect]
    for cover in rects:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cover):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            cx0, cy0, cx1, cy1 = cover
            if y0 < cy0:
                remaining.append((x0, y0, x1, cy0))
            if cy1 < y1:
                remaining.append((x0, cy1, x1, y1))
            mid0, mid1 = max(y0, cy0), min(y1, cy1)
            if x0 < cx0:
                remaining.append((x0, mid0, cx0, mid1))
            if cx1 < x1:
                remaining.append((cx1, mid0, x1, mid1))
        pieces = remaining
        if not pieces:
            return True
    return not pieces


# DEF

def def_statements(path):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    pending = []
    number = 0
    with stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not pending and tokens[0] == "END":
                yield number, tokens
                continue
            if tokens[-1] == ";" and ";" not in tokens[:-1]:
                pending.extend(tokens[:-1])
                yield number, pending
                pending = []
                continue
            for token in tokens:
                if token == ";":
                    yield number, pending
                    pending = []
                else:
                    pending.append(token)
    if pending:
        raise Unreadable(f"{path}: ends inside a statement at line {number}")


# the points "( x y )" that follow one another from words[i]
def points(words, i):
    found = []
    while i < len(words) and words[i] == "(":
        if words[i + 3] != ")":
            raise ValueError(f"not a point: {' '.join(words[i:i + 4])}")
        found.append((int(words[i + 1]), int(words[i + 2])))
        i += 4
    if not found:
        raise ValueError("no point")
    return found


# groups of words split at each '+' outside parentheses, but for the
# options inside special wiring
def groups(words, start):
    parts = [[]]
    depth = 0
    for i in range(start, len(words)):
        word = words[i]
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == "+" and depth == 0 and words[i + 1] not in ("SHAPE", "STYLE", "MASK"):
            parts.append([])
            continue
        parts[-1].append(word)
    return parts


NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK",
                  "PROPERTY", "VOLTAGE", "SHIELDNET", "NONDEFAULTRULE"}
COMPONENT_ATTRIBUTES = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT",
                        "GENERATE", "UNPLACED"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "BLOCKAGES", "SLOTS", "STYLES",
                    "PINPROPERTIES", "COMPONENTMASKSHIFT"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


class Layout:
    def __init__(self, path, tech, cells):
        self.path = path
        self.tech = tech
        self.cells = cells
        self.units = None
        self.divider = "/"
        self.design = None
        self.components = {}
        self.spares = {}
        self.bad_names = []
        self.def_vias = {}
        self.rules = {}
        self.nets = {}
        self.pin_net = {}
        self.hot = set()
        self.near = defaultdict(list)
        self.spare_li1 = defaultdict(list)
        self.unknown_near = set()
        self.sections = set()
        self.read()

    def fail(self, line, message):
        raise Unreadable(f"{self.path}:{line}: {message}")

    def read(self):
        section = None
        count = 0
        expected = 0
        for line, words in def_statements(self.path):
            try:
                if section is None:
                    self.header(line, words)
                    if words[0] in READ_SECTIONS or words[0] in SKIPPED_SECTIONS:
                        section = words[0]
                        expected = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                        count = 0
                    continue
                if words[0] == "END":
                    if len(words) != 2 or words[1] != section:
                        self.fail(line, f"'{' '.join(words)}' inside {section}")
                    if expected is not None and section not in SKIPPED_SECTIONS and count != expected:
                        self.fail(line, f"{section} holds {count} statements, its head says {expected}")
                    self.sections.add(section)
                    if section == "COMPONENTS":
                        self.index_spares()
                    section = None
                    continue
                count += 1
                if section in SKIPPED_SECTIONS:
                    continue
                if words[0] != "-":
                    self.fail(line, f"a statement in {section} that does not start with '-'")
                getattr(self, "read_" + section.lower())(line, words)
            except (IndexError, ValueError, KeyError, TypeError) as error:
                self.fail(line, f"cannot read '{' '.join(words[:10])}' ({type(error).__name__}: {error})")
        if section is not None:
            raise Unreadable(f"{self.path}: {section} has no END")
        for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if needed not in self.sections:
                raise Unreadable(f"{self.path} has no {needed} section")
        if self.units is None:
            raise Unreadable(f"{self.path} has no UNITS")

    def header(self, line, words):
        key = words[0]
        if key == "UNITS":
            self.units = int(words[3])
        elif key == "DIVIDERCHAR":
            self.divider = words[1].strip('"')
        elif key == "DESIGN":
            self.design = words[1]
        elif key == "END" and words[1:] == ["DESIGN"]:
            pass
        elif key in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and self.units is None:
            self.fail(line, f"{key} before UNITS")
        elif key in ("SPECIALNETS", "NETS", "FILLS", "PINS") and "COMPONENTS" not in self.sections:
            self.fail(line, f"{key} before COMPONENTS, which this check reads first")
        elif key not in HEADER_STATEMENTS and key not in SKIPPED_SECTIONS and key not in READ_SECTIONS:
            self.fail(line, f"unknown statement {key}")

    def um(self, value):
        return round(value * self.units)

    # vias and rules

    def read_vias(self, line, words):
        name = words[1]
        pairs = []
        shapes = []
        for part in groups(words, 2)[1:]:
            if part[0] == "RECT":
                layer = part[1]
                values = [w for w in part[2:] if w not in "()"]
                if values[0] == "MASK":
                    values = values[2:]
                x0, y0, x1, y1 = (int(v) for v in values)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif part[0] == "POLYGON":
                self.fail(line, f"via {name}: a polygon is not read")
            else:
                pairs.append((part[0], part[1:]))
        if pairs:
            shapes = [(layer, round(x0), round(y0), round(x1), round(y1))
                      for layer, x0, y0, x1, y1 in generated_via(via_parameters(pairs, self.path), self.path)]
        if not shapes:
            self.fail(line, f"via {name} has no shape")
        self.def_vias[name] = shapes

    def read_nondefaultrules(self, line, words):
        widths = {}
        for part in groups(words, 2)[1:]:
            if part[0] == "LAYER" and "WIDTH" in part:
                widths[part[1]] = int(part[part.index("WIDTH") + 1])
        self.rules[words[1]] = widths

    def via(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        shapes = self.tech["vias"].get(name)
        if shapes is None:
            return None
        shapes = [(layer, self.um(x0), self.um(y0), self.um(x1), self.um(y1)) for layer, x0, y0, x1, y1 in shapes]
        self.def_vias[name] = shapes
        return shapes

    # components

    def read_components(self, line, words):
        name, master = words[1], words[2]
        place = None
        for part in groups(words, 3)[1:]:
            if part[0] in ("PLACED", "FIXED", "COVER"):
                if part[1] != "(" or part[4] != ")" or part[5] not in ORIENTS:
                    self.fail(line, f"component {name}: cannot read its place")
                place = (int(part[2]), int(part[3]), part[5])
            elif part[0] not in COMPONENT_ATTRIBUTES:
                self.fail(line, f"component {name}: unknown attribute {part[0]}")
        self.components[name] = (master, place)
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if match:
                self.spares[name] = (int(match.group(1)), match.group(2) or match.group(3))
            else:
                self.bad_names.append(name)

    def box(self, name):
        master, place = self.components[name]
        cell = self.cells.get(master)
        if cell is None or place is None:
            return None
        w, h = cell["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + self.um(w), y + self.um(h))

    def cell_shapes(self, name, shapes):
        master, place = self.components[name]
        w, h = self.cells[master]["size"]
        x, y, orient = place
        placed = []
        for layer, x0, y0, x1, y1 in shapes:
            rect = place_rect((x0, y0, x1, y1), orient, w, h, 0, 0)
            placed.append((layer, x + self.um(rect[0]), y + self.um(rect[1]), x + self.um(rect[2]),
                           y + self.um(rect[3])))
        return placed

    def pin_rects(self, name, pin, layer):
        master = self.components[name][0]
        info = self.cells[master]["pins"].get(pin)
        if info is None:
            return []
        return [shape[1:] for shape in self.cell_shapes(name, info["shapes"]) if shape[0] == layer]

    # Buckets around the spares' boxes; shapes that reach no such bucket
    # are dropped as they are read.
    def index_spares(self):
        self.bucket = self.um(BUCKET_UM)
        halo = self.um(HALO_UM)
        for name in self.spares:
            box = self.box(name)
            if box is None:
                continue
            for key in self.buckets((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                self.hot.add(key)
        if not self.hot:
            return
        for name, (master, place) in self.components.items():
            if place is None:
                continue
            cell = self.cells.get(master)
            if cell is None:
                x, y = place[0], place[1]
                if any(key in self.hot for key in self.buckets((x, y, x + 1, y + 1))):
                    self.unknown_near.add((name, master))
                continue
            box = self.box(name)
            if not any(key in self.hot for key in self.buckets(box)):
                continue
            for pin, info in cell["pins"].items():
                owner = ("power", name, pin) if info["use"] in ("POWER", "GROUND") else ("pin", name, pin)
                for shape in self.cell_shapes(name, info["shapes"]):
                    if shape[0] == "met1":
                        self.keep(owner, shape, "pin", None)
            for shape in self.cell_shapes(name, cell["obs"]):
                if shape[0] == "met1":
                    self.keep(("obs", name), shape, "obs", None)

    def buckets(self, rect):
        size = self.bucket
        return [(bx, by) for bx in range(rect[0] // size, rect[2] // size + 1)
                for by in range(rect[1] // size, rect[3] // size + 1)]

    def keep(self, owner, shape, kind, via):
        if not self.hot:
            return
        size = self.bucket
        record = None
        for bx in range(shape[1] // size, shape[3] // size + 1):
            for by in range(shape[2] // size, shape[4] // size + 1):
                if (bx, by) in self.hot:
                    if record is None:
                        record = (shape[0], shape[1:], owner, kind, via)
                    self.near[(bx, by)].append(record)

    def shapes_near(self, rect, layers):
        found = set()
        for key in self.buckets(rect):
            for record in self.near.get(key, ()):
                if record[0] in layers and overlaps(record[1], rect):
                    found.add(record)
        return found

    # pins, fills, nets

    def read_pins(self, line, words):
        net = None
        shapes = []
        for part in groups(words, 2)[1:]:
            if part[0] == "NET":
                net = part[1]
            elif part[0] == "PORT":
                shapes = []
            elif part[0] == "LAYER":
                (x0, y0), (x1, y1) = points(part, part.index("("))
                shapes.append((part[1], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif part[0] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(part[2]), int(part[3]), part[5]
                for layer, x0, y0, x1, y1 in shapes:
                    rect = place_rect((x0, y0, x1, y1), orient, 0, 0, x, y)
                    if layer in ("li1", "met1"):
                        self.keep(net, (layer,) + rect, "port", None)
                shapes = []

    def read_fills(self, line, words):
        layer = words[2] if words[1] == "LAYER" else None
        for k, word in enumerate(words):
            if word in ("RECT", "POLYGON") and layer in ("li1", "met1"):
                found = points(words, k + 1)
                xs, ys = [x for x, y in found], [y for x, y in found]
                self.keep(("fill",), (layer, min(xs), min(ys), max(xs), max(ys)), "fill", None)

    def read_specialnets(self, line, words):
        self.read_net(line, words, True)

    def read_nets(self, line, words):
        self.read_net(line, words, False)

    def read_net(self, line, words, special):
        name = words[1]
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            end = words.index(")", i)
            connections.append((words[i + 1], words[i + 2]))
            i = end + 1
        use = "SIGNAL"
        rule = {}
        routes = []
        for part in groups(words, i)[1:]:
            key = part[0]
            if key == "USE":
                use = part[1]
            elif key == "NONDEFAULTRULE":
                rule = self.rules.get(part[1])
                if rule is None:
                    self.fail(line, f"net {name}: unknown rule {part[1]}")
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routes.append(part[1:])
            elif key == "SHIELD":
                routes.append(part[2:])
            elif key in ("RECT", "POLYGON", "VIA") and special:
                self.special_shape(line, name, part)
            elif key not in NET_ATTRIBUTES:
                self.fail(line, f"net {name}: unknown attribute {key}")
        if not special:
            self.nets[name] = (connections, use)
            for comp, pin in connections:
                if comp != "PIN":
                    self.pin_net[(comp, pin)] = name
        spare_net = name.startswith("spare_") and not special
        for route in routes:
            for path in self.paths(route):
                self.read_path(line, name, path, special, rule, spare_net)

    # A polygon counts as its bounding box, which can only add to what
    # blocks an access point.
    def special_shape(self, line, name, part):
        found = points(part, part.index("("))
        if part[0] == "VIA":
            shapes = self.via(part[1])
            if shapes is None:
                self.fail(line, f"net {name}: unknown via {part[1]}")
            for x, y in found:
                self.place_via(name, part[1], shapes, x, y, "N", False)
        elif part[1] in ("li1", "met1"):
            xs, ys = [x for x, y in found], [y for x, y in found]
            self.keep(name, (part[1], min(xs), min(ys), max(xs), max(ys)), part[0].lower(), None)

    @staticmethod
    def paths(route):
        path = []
        for word in route:
            if word == "NEW":
                yield path
                path = []
            else:
                path.append(word)
        yield path

    def read_path(self, line, name, path, special, rule, spare_net):
        layer = path[0]
        if layer not in self.tech["layers"]:
            self.fail(line, f"net {name}: unknown layer {layer}")
        i = 1
        default = self.um(self.tech["layers"][layer][1] or 0)
        width = rule.get(layer, default)
        if special:
            width = int(path[1])
            i = 2
        previous = None
        n = len(path)
        while i < n:
            word = path[i]
            if word == "(":
                if path[i + 3] == ")":
                    x, y, ext, i = path[i + 1], path[i + 2], None, i + 4
                elif path[i + 4] == ")":
                    x, y, ext, i = path[i + 1], path[i + 2], int(path[i + 3]), i + 5
                else:
                    self.fail(line, f"net {name}: a point that is not ( x y [ext] )")
                if previous is None and "*" in (x, y):
                    self.fail(line, f"net {name}: '*' in a path's first point")
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                point = (x, y, ext)
                if previous is not None:
                    self.wire(name, layer, width, previous, point, special, spare_net)
                previous = point
            elif word == "RECT":
                if previous is None or path[i + 1] != "(" or path[i + 6] != ")":
                    self.fail(line, f"net {name}: a RECT that cannot be read")
                dx0, dy0, dx1, dy1 = (int(v) for v in path[i + 2:i + 6])
                x, y = previous[0], previous[1]
                shape = (layer, x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1))
                self.route_shape(name, shape, "rect", None, spare_net)
                i += 7
            elif word == "VIRTUAL":
                x, y = path[i + 2], path[i + 3]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y, None)
                i += 5
            elif word in ("MASK", "STYLE"):
                i += 2
            elif word == "TAPER":
                width = default
                i += 1
            elif word == "TAPERRULE":
                width = self.rules.get(path[i + 1], {}).get(layer, default)
                i += 2
            elif word == "+":
                i += 3
            else:
                shapes = self.via(word)
                if shapes is None:
                    self.fail(line, f"net {name}: unknown via or word {word}")
                if previous is None:
                    self.fail(line, f"net {name}: via {word} without a point")
                orient = "N"
                i += 1
                if i < n and path[i] in ORIENTS:
                    orient = path[i]
                    i += 1
                self.place_via(name, word, shapes, previous[0], previous[1], orient, spare_net)
                layer = self.other_layer(shapes, layer)

    def other_layer(self, shapes, layer):
        routing = sorted({shape[0] for shape in shapes if self.tech["layers"].get(shape[0], ("",))[0] == "ROUTING"},
                         key=self.tech["order"].index)
        if len(routing) == 2 and layer in routing:
            return routing[1] if layer == routing[0] else routing[0]
        return layer

    def wire(self, name, layer, width, start, end, special, spare_net):
        if layer not in ("li1", "met1"):
            return
        half = width // 2
        x0, y0, e0 = start
        x1, y1, e1 = end
        e0 = (0 if special else half) if e0 is None else e0
        e1 = (0 if special else half) if e1 is None else e1
        if (x0, y0) > (x1, y1):
            x0, y0, e0, x1, y1, e1 = x1, y1, e1, x0, y0, e0
        if y0 == y1:
            shape = (layer, x0 - e0, y0 - half, x1 + e1, y1 + half)
        elif x0 == x1:
            shape = (layer, x0 - half, y0 - e0, x1 + half, y1 + e1)
        else:
            shape = (layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        self.route_shape(name, shape, "wire", None, spare_net)

    def place_via(self, name, via, shapes, x, y, orient, spare_net):
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in ("li1", "mcon", "met1"):
                continue
            if orient != "N":
                x0, y0, x1, y1 = place_rect((x0, y0, x1, y1), orient, 0, 0, 0, 0)
            self.route_shape(name, (layer, x + x0, y + y0, x + x1, y + y1), "via", via, spare_net)

    def route_shape(self, name, shape, kind, via, spare_net):
        if spare_net and shape[0] == "li1":
            self.spare_li1[name].append((kind, shape[1:], via))
        if shape[0] in ("li1", "mcon", "met1"):
            self.keep(name, shape, kind, via)


# the checks

def um_text(value, layout):
    return f"{value / layout.units:.3f}"


def place_text(name, layout):
    place = layout.components[name][1]
    return f"({um_text(place[0], layout)}, {um_text(place[1], layout)}) um"


def verdict(name, offenders, figure):
    if offenders:
        return f"FAIL {name}: {figure}, {len(offenders)} at fault, first: {offenders[0]}"
    return f"PASS {name}: {figure}"


def pins_of(layout, comp):
    cell = layout.cells.get(layout.components[comp][0])
    if cell is None:
        return []
    return [(pin, info) for pin, info in sorted(cell["pins"].items()) if info["use"] not in ("POWER", "GROUND")]


def check_ties(layout):
    offenders = []
    inputs = outputs = gates = 0
    for name, (k, kind) in sorted(layout.spares.items()):
        if kind in ("tie", "flop"):
            continue
        gates += 1
        table = PLAN[kind][1]
        if layout.components[name][0] not in layout.cells:
            offenders.append(f"{name}: cell {layout.components[name][0]} not in the cell LEF")
            continue
        for pin, info in pins_of(layout, name):
            net = layout.pin_net.get((name, pin))
            if info["direction"] == "INPUT":
                inputs += 1
                level = table.get(pin)
                if level is None:
                    offenders.append(f"{name}/{pin}: an input that the plan does not tie")
                elif net != f"spare_c{k}_{level}":
                    offenders.append(f"{name}/{pin} on {net or 'no net'}, the plan ties it to spare_c{k}_{level}")
            else:
                outputs += 1
                if net is not None:
                    offenders.append(f"{name}/{pin} ({info['direction'].lower()}) on {net}, the plan leaves it open")
    clusters = sorted({k for k, kind in layout.spares.values()})
    for k in clusters:
        for level, pin, tie in (("lo", "LO", "tie"), ("hi", "HI", "tie"), ("lo_1", "LO", "tie_1"), ("hi_1", "HI", "tie_1")):
            net = f"spare_c{k}_{level}"
            if net in layout.nets and layout.pin_net.get((f"spare_c{k}_{tie}", pin)) != net:
                offenders.append(f"{net} is not driven by spare_c{k}_{tie}/{pin}")
    return [verdict("ties", offenders, f"{gates} spare gates, {inputs} inputs, {outputs} outputs")]


def drivers(layout, net):
    found = []
    for comp, pin in layout.nets.get(net, ([], ""))[0]:
        if comp == "PIN":
            found.append((comp, pin, None))
            continue
        cell = layout.cells.get(layout.components.get(comp, ("", None))[0])
        if cell and pin in cell["pins"] and cell["pins"][pin]["direction"] in ("OUTPUT", "INOUT"):
            found.append((comp, pin, layout.components[comp][0]))
    return found


def is_flop(layout, comp):
    cell = layout.cells.get(layout.components.get(comp, ("", None))[0])
    return cell is not None and "Q" in cell["pins"] and "SCD" in cell["pins"] and "CLK" in cell["pins"]


# the flop behind a scan input net, through the cells a hold repair puts
# into a chain joint
def chain_source(layout, net):
    joints = 0
    inverted = False
    for _ in range(16):
        found = drivers(layout, net)
        if len(found) != 1:
            return None, joints, f"{net} has {len(found)} drivers"
        comp, pin, master = found[0]
        if master and (JOINT_CELL.search(master) or JOINT_INVERTER.search(master)) and layout.pin_net.get((comp, "A")):
            joints += 1
            inverted ^= bool(JOINT_INVERTER.search(master))
            net = layout.pin_net[(comp, "A")]
            continue
        if master and pin == "Q" and is_flop(layout, comp):
            if inverted:
                return None, joints, f"{net}: the joint inverts the chain"
            return comp, joints, None
        return None, joints, f"{net} is driven by {comp}/{pin}, not by a scan flop's Q"
    return None, joints, f"{net}: joint cells do not end"


def chain_sink(layout, net, source):
    joints = 0
    inverted = False
    for _ in range(16):
        loads = [(comp, pin) for comp, pin in layout.nets.get(net, ([], ""))[0] if (comp, pin) != source]
        if len(loads) != 1:
            return None, joints, f"{net} has {len(loads)} loads"
        comp, pin = loads[0]
        master = layout.components.get(comp, ("", None))[0]
        output = "Y" if comp != "PIN" and JOINT_INVERTER.search(master) else "X"
        if comp != "PIN" and (JOINT_CELL.search(master) or JOINT_INVERTER.search(master)) and pin == "A" \
                and layout.pin_net.get((comp, output)):
            joints += 1
            inverted ^= output == "Y"
            source = (comp, output)
            net = layout.pin_net[source]
            continue
        if comp != "PIN" and pin == "SCD" and is_flop(layout, comp):
            if inverted:
                return None, joints, f"{net}: the joint inverts the chain"
            return comp, joints, None
        return None, joints, f"{net} goes to {comp}/{pin}, not to a scan flop's SCD"
    return None, joints, f"{net}: joint cells do not end"


def check_flops(layout):
    net = lambda comp, pin: layout.pin_net.get((comp, pin))
    offenders = []
    references = {}
    farthest = 0.0
    joints = 0
    flops = [name for name, (k, kind) in sorted(layout.spares.items()) if kind == "flop"]
    for name in flops:
        k = layout.spares[name][0]
        if net(name, "D") not in (f"spare_c{k}_lo", f"spare_c{k}_lo_1"):
            offenders.append(f"{name}/D on {net(name, 'D') or 'no net'}, not spare_c{k}_lo")
        if net(name, "RESET_B") not in (f"spare_c{k}_hi", f"spare_c{k}_hi_1"):
            offenders.append(f"{name}/RESET_B on {net(name, 'RESET_B') or 'no net'}, not spare_c{k}_hi")
        if net(name, "SCD") is None:
            offenders.append(f"{name}/SCD on no net")
            continue
        reference, count, problem = chain_source(layout, net(name, "SCD"))
        joints += count
        if reference is None:
            offenders.append(f"{name}: no reference, {problem}")
            continue
        if reference in layout.spares:
            offenders.append(f"{name}: its reference {reference} is a spare")
            continue
        if reference in references:
            offenders.append(f"{name}: its reference {reference} already has {references[reference]}")
        references[reference] = name
        clock = net(name, "CLK")
        if clock is None or clock != net(reference, "CLK"):
            offenders.append(f"{name}/CLK on {clock or 'no net'}, its reference {reference}/CLK on "
                             f"{net(reference, 'CLK') or 'no net'}")
        else:
            found = drivers(layout, clock)
            if len(found) != 1 or found[0][2] is None or not CLOCK_DRIVER.search(found[0][2]):
                what = ", ".join(f"{c}/{p} ({m or 'port'})" for c, p, m in found) or "nothing"
                offenders.append(f"{name}: leaf {clock} is driven by {what}, not by a clock buffer or inverter")
        enable = net(name, "SCE")
        if enable is None or enable != net(reference, "SCE"):
            offenders.append(f"{name}/SCE on {enable or 'no net'}, its reference {reference}/SCE on "
                             f"{net(reference, 'SCE') or 'no net'}")
        if net(name, "Q") != f"spare_c{k}_q":
            offenders.append(f"{name}/Q on {net(name, 'Q') or 'no net'}, not spare_c{k}_q")
        else:
            successor, count, problem = chain_sink(layout, f"spare_c{k}_q", (name, "Q"))
            joints += count
            if successor is None:
                offenders.append(f"{name}: {problem}")
        place, other = layout.components[name][1], layout.components[reference][1]
        if place is None or other is None:
            offenders.append(f"{name}: it or its reference is not placed")
            continue
        distance = (abs(place[0] - other[0]) + abs(place[1] - other[1])) / layout.units
        farthest = max(farthest, distance)
        if distance > REFERENCE_UM:
            offenders.append(f"{name} is {distance:.3f} um from its reference {reference} (limit {REFERENCE_UM:g} um)")
    figure = (f"{len(flops)} spare flops, farthest {farthest:.3f} um from its reference (limit {REFERENCE_UM:g} um), "
              f"{joints} joint cells")
    if not flops:
        offenders.append("no spare flop")
    return [verdict("flops", offenders, figure)]


def check_nets(layout):
    offenders = []
    pins = 0
    for name, (k, kind) in sorted(layout.spares.items()):
        for pin, info in pins_of(layout, name):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            pins += 1
            if not net.startswith("spare_") and not (kind == "flop" and pin in FLOP_PINS):
                offenders.append(f"{name}/{pin} on {net}")
    spare_nets = sorted(net for net in layout.nets if net.startswith("spare_"))
    for net in spare_nets:
        match = SPARE_NET.match(net)
        if not match:
            offenders.append(f"{net}: a spare net outside the plan's names")
            continue
        k, kind = int(match.group(1)), match.group(2)
        for comp, pin in layout.nets[net][0]:
            spare = layout.spares.get(comp)
            if kind == "q":
                if pin == "Q" and (spare is None or spare != (k, "flop")):
                    offenders.append(f"{net} is driven by {comp}/{pin}")
            elif spare is None or spare[0] != k:
                offenders.append(f"{net} reaches {comp}/{pin}, not a spare of cluster {k}")
    return [verdict("nets", offenders, f"{pins} spare pins on nets, {len(spare_nets)} spare nets")]


def check_li1(layout):
    offenders = []
    vias = 0
    for net in sorted(layout.spare_li1):
        pins = [rect for comp, pin in layout.nets.get(net, ([], ""))[0]
                if comp in layout.components and layout.components[comp][0] in layout.cells
                for rect in layout.pin_rects(comp, pin, "li1")]
        for kind, rect, via in layout.spare_li1[net]:
            if kind == "via" and covered(rect, pins):
                vias += 1
                continue
            where = f"({um_text(rect[0], layout)}, {um_text(rect[1], layout)}) um"
            what = f"via {via} off its pins" if kind == "via" else f"li1 {kind}"
            offenders.append(f"{net}: {what} at {where}")
    boxes = 0
    for name in sorted(layout.spares):
        box = layout.box(name)
        if box is None:
            continue
        boxes += 1
        for layer, rect, owner, kind, via in sorted(layout.shapes_near(box, ("li1",)), key=str):
            if isinstance(owner, str) and owner.startswith("spare_") or kind in ("pin", "obs"):
                continue
            if kind == "via" and any(layout.pin_net.get((name, pin)) == owner
                                     and covered(rect, layout.pin_rects(name, pin, "li1"))
                                     for pin, info in pins_of(layout, name)):
                continue
            offenders.append(f"{owner}: li1 {kind} over {name} at ({um_text(rect[0], layout)}, "
                             f"{um_text(rect[1], layout)}) um")
    figure = f"{vias} mcon vias of spare nets, each on its pin, {boxes} spare cells"
    return [verdict("li1", offenders, figure)]


def access_vias(layout, layer):
    wanted = {"li1": ("li1", "mcon"), "met1": ("met1", "via")}[layer]
    found = []
    for name, shapes in sorted(layout.tech["vias"].items()):
        layers = {shape[0] for shape in shapes}
        if set(wanted) <= layers and "met1" in layers:
            shapes = layout.via(name)
            cut = next(shape[1:] for shape in shapes if shape[0] == wanted[1])
            metal = next(shape[1:] for shape in shapes if shape[0] == "met1")
            found.append((name, cut, metal))
    return found


def free_access(layout, rects, vias, blockers):
    spacing = layout.um(MET1_SPACING_UM)
    grid = max(1, layout.um(layout.tech["grid"]))
    on_grid = lambda value: math.ceil(value / grid) * grid
    for _, cut, metal in vias:
        for rect in rects:
            # centres that keep the cut on the pin
            ax0, ay0, ax1, ay1 = rect[0] - cut[0], rect[1] - cut[1], rect[2] - cut[2], rect[3] - cut[3]
            y = on_grid(ay0)
            while y <= ay1:
                # Centres closer than the spacing to a blocker, with the
                # spacing measured from corner to corner.
                low, high = y + metal[1], y + metal[3]
                closed = []
                for b in blockers:
                    gap = max(b[1] - high, low - b[3], 0)
                    if gap < spacing:
                        reach = math.sqrt(spacing * spacing - gap * gap)
                        closed.append((b[0] - reach - metal[2], b[2] + reach - metal[0]))
                x = on_grid(ax0)
                moved = True
                while moved and x <= ax1:
                    moved = False
                    for start, end in closed:
                        if start < x < end:
                            x = on_grid(end)
                            moved = True
                if x <= ax1:
                    return True
                y += grid
    return False


def owner_net(layout, owner):
    if isinstance(owner, tuple) and owner[0] == "pin":
        return layout.pin_net.get(owner[1:], owner)
    return owner


def check_access(layout):
    offenders = [f"{comp}: cell {master} near a spare is not in the cell LEF"
                 for comp, master in sorted(layout.unknown_near)]
    pins = connected = free = 0
    vias = {layer: access_vias(layout, layer) for layer in ("li1", "met1")}
    margin = layout.um(MET1_SPACING_UM + 0.5)
    for name in sorted(layout.spares):
        if layout.box(name) is None:
            offenders.append(f"{name}: not placed or not in the cell LEF")
            continue
        for pin, info in pins_of(layout, name):
            pins += 1
            layer = "li1" if any(shape[0] == "li1" for shape in info["shapes"]) else "met1"
            rects = layout.pin_rects(name, pin, layer)
            if not rects:
                offenders.append(f"{name}/{pin}: no li1 or met1 shape in the cell LEF")
                continue
            own = layout.pin_net.get((name, pin)) or ("pin", name, pin)
            area = (min(r[0] for r in rects) - margin, min(r[1] for r in rects) - margin,
                    max(r[2] for r in rects) + margin, max(r[3] for r in rects) + margin)
            shapes = [(layer_of, rect, owner_net(layout, owner), kind)
                      for layer_of, rect, owner, kind, via in layout.shapes_near(area, ("mcon", "met1"))]

            # an mcon of the pin's own net on the pin, or its met1 on a met1 pin
            landing = "mcon" if layer == "li1" else "met1"
            if any(record[0] == landing and record[2] == own and record[3] not in ("pin", "obs")
                   and any(overlaps(record[1], r) for r in rects) for record in shapes):
                connected += 1
                continue
            blockers = [record[1] for record in shapes if record[0] == "met1" and record[2] != own]
            if free_access(layout, rects, vias[layer], blockers):
                free += 1
            else:
                offenders.append(f"{name}/{pin}: no mcon with its met1 fits beside other nets' met1")
    figure = f"{pins} spare pins, {connected} connected, {free} with a free access point"
    return [verdict("access", offenders, figure)]


def unit_of(name, divider):
    match = re.match(r"((?:[^\\" + re.escape(divider) + r"]|\\.)*)" + re.escape(divider), name)
    if match:
        return match.group(1)
    # the quad's netlist is flat: its units are the first part of a dotted name
    match = re.match(r"((?:[^\\.]|\\.)*)\.", name)
    return match.group(1).replace("\\", "") if match else "top"


def read_reach(path, level):
    limits = {}
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise Unreadable(f"{path}:{number}: not 'LEVEL UNIT MAX_UM': {line.strip()}")
        try:
            value = float(words[2])
        except ValueError:
            raise Unreadable(f"{path}:{number}: not a number: {words[2]}") from None
        if words[0] == level:
            if words[1] in limits:
                raise Unreadable(f"{path}:{number}: {words[1]} stands twice for {level}")
            limits[words[1]] = value
    if not limits:
        raise Unreadable(f"{path} has no line for {level}")
    return limits


def clusters_of(layout):
    members = defaultdict(list)
    for name, (k, kind) in layout.spares.items():
        # the flop stands by its reference register, not among the gates
        if kind not in ("tie", "flop") and layout.components[name][1] is not None:
            members[k].append(name)
    centres = {}
    for k, names in members.items():
        xs = [layout.components[name][1][0] for name in names]
        ys = [layout.components[name][1][1] for name in names]
        centres[k] = (sum(xs) / len(xs), sum(ys) / len(ys))
    return centres


def logic_cells(layout):
    clock_nets = {net for net, (connections, use) in layout.nets.items() if use == "CLOCK"}
    clock_cells = {comp for net in clock_nets for comp, pin, master in drivers(layout, net)}
    for name, (master, place) in layout.components.items():
        if (place is None or master not in layout.cells or NOT_LOGIC.search(master) or name in layout.spares
                or name in clock_cells):
            continue
        yield name, place


def check_reach(layout, limits):
    lines = []
    centres = sorted(clusters_of(layout).items())
    farthest = {}
    served = defaultdict(set)
    units = set()
    for name, place in logic_cells(layout):
        unit = unit_of(name, layout.divider)
        units.add(unit)
        limit = limits.get(unit, limits.get("*"))
        nearest = None
        for k, (cx, cy) in centres:
            distance = math.hypot(place[0] - cx, place[1] - cy) / layout.units
            if nearest is None or distance < nearest:
                nearest = distance
            if limit is not None and distance <= limit:
                served[k].add(unit)
        if nearest is not None and (unit not in farthest or nearest > farthest[unit][0]):
            farthest[unit] = (nearest, name)
    for unit in sorted(units | {unit for unit in limits if unit != "*"}):
        limit = limits.get(unit, limits.get("*"))
        if unit not in farthest:
            lines.append(f"FAIL reach {unit}: no logic cell of the unit, or no cluster")
        elif limit is None:
            lines.append(f"FAIL reach {unit}: {farthest[unit][0]:.1f} um, the reach file has no limit for it "
                         f"nor a '*' line")
        elif farthest[unit][0] > limit:
            lines.append(f"FAIL reach {unit}: {farthest[unit][0]:.1f} um of {limit:g} um, farthest cell "
                         f"{farthest[unit][1]} at {place_text(farthest[unit][1], layout)}")
        else:
            lines.append(f"PASS reach {unit}: {farthest[unit][0]:.1f} um of {limit:g} um")
    return lines, served


def check_counts(layout, served):
    offenders = [f"{name}: not a spare name of the plan" for name in sorted(layout.bad_names)]
    kinds = defaultdict(int)
    members = defaultdict(lambda: defaultdict(int))
    for name, (k, kind) in sorted(layout.spares.items()):
        kinds[kind] += 1
        members[k][kind] += 1
        master, place = layout.components[name]
        if master != PLAN[kind][0]:
            offenders.append(f"{name} is a {master}, the plan's {kind} is {PLAN[kind][0]}")
        if place is None:
            offenders.append(f"{name} is not placed")
    for k in sorted(members):
        # the cluster's own, and one beside a flop that stands away from it
        if members[k]["tie"] not in (1, 2):
            offenders.append(f"cluster {k} has {members[k]['tie']} tie cells")
        if sum(members[k].values()) == members[k]["tie"]:
            offenders.append(f"cluster {k} has no spare")
    spares = sum(kinds.values()) - kinds["tie"]
    mix = ", ".join(f"{kind} {kinds[kind]}" for kind in PLAN if kind != "tie")
    lines = [verdict("counts", offenders, f"{len(members)} clusters, {spares} spare cells ({mix}), "
                                          f"{kinds['tie']} tie cells")]
    centres = clusters_of(layout)
    for k in sorted(members):
        size = sum(members[k].values()) - members[k]["tie"]
        centre = centres.get(k)
        where = f"centre ({centre[0] / layout.units:.3f}, {centre[1] / layout.units:.3f}) um" if centre else "no centre"
        lines.append(f"  cluster {k}: {size} spares, {where}, units within reach: "
                     f"{' '.join(sorted(served.get(k, ()))) or 'none'}")
    return lines


def write_map(path, layout, served, source):
    with open(path, "w") as stream:
        stream.write(f"# generated by scripts/spare_check.py from {source}\n")
        for name, (k, kind) in sorted(layout.spares.items(), key=lambda item: (item[1][0], item[0])):
            master, place = layout.components[name]
            if place is None:
                continue
            stream.write("\t".join([name, master, f"{place[0] / layout.units:.3f}", f"{place[1] / layout.units:.3f}",
                                    place[2], str(k), ",".join(sorted(served.get(k, ()))) or "-"]) + "\n")


def main():
    args = sys.argv[1:]
    options = {"--map": [], "--lef": []}
    while args and args[0] in options:
        if len(args) < 2:
            break
        options[args[0]].append(args[1])
        args = args[2:]
    if len(args) != 5 or len(options["--map"]) > 1:
        print(__doc__.strip())
        return 2
    def_path, cell_lef, tech_lef, level, reach_path = args
    try:
        tech = read_tech(tech_lef)
        cells = read_cells(cell_lef)
        for path in options["--lef"]:
            cells.update(read_cells(path))
        limits = read_reach(reach_path, level)
        layout = Layout(def_path, tech, cells)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1
    unread = sorted({master for master, place in layout.components.values() if master not in cells})
    print(f"spare_check: {def_path}, design {layout.design}, level {level}, {len(layout.components)} cells, "
          f"{len(layout.nets)} nets; cells without a LEF, whose shapes are not read: {' '.join(unread) or 'none'}")

    if not layout.spares and not layout.bad_names:
        for item in ("ties", "flops", "nets", "li1", "access", "reach", "counts"):
            print(f"FAIL {item}: no spare cell in {def_path}")
        return 1

    lines = check_ties(layout) + check_flops(layout) + check_nets(layout) + check_li1(layout)
    lines += check_access(layout)
    reach_lines, served = check_reach(layout, limits)
    lines += reach_lines + check_counts(layout, served)
    for line in lines:
        print(line)
    for path in options["--map"]:
        write_map(path, layout, served, def_path)
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
