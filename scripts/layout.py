# ==========================================================================
# layout.py: LEF and DEF geometry for the layout checks
# ==========================================================================

import re

from netlist import CannotRead


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def gap(first, second):
    """Euclidean distance between two rectangles, 0 where they touch."""
    across = max(0.0, second[0] - first[2], first[0] - second[2])
    along = max(0.0, second[1] - first[3], first[1] - second[3])
    return (across * across + along * along) ** 0.5


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.sites = {}
        self.macros = {}
        for path in paths:
            try:
                text = open(path).read()
            except OSError as error:
                raise CannotRead(f"LEF {path}: {error.strerror}")
            self._read(re.sub(r"#[^\n]*", "", text).splitlines())

    def _read(self, lines):
        block = name = None
        macro = pin = layer = None
        spacing_table = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ("LAYER", "VIA", "SITE", "MACRO") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "LAYER":
                        self.layers[name] = {"type": None, "width": None, "spacing": None}
                        self.order.append(name)
                        spacing_table = False
                    elif key == "VIA":
                        self.vias[name] = []
                    elif key == "MACRO":
                        macro = self.macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "obs": []}
                        pin = layer = None
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = "SKIP", key
                elif key in ("VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = "SKIP", words[1]
                continue
            if key == "END" and len(words) > 1 and words[1] == name:
                block = name = None
                continue
            if block == "LAYER":
                entry = self.layers[name]
                if key == "TYPE":
                    entry["type"] = words[1].upper()
                elif key == "WIDTH" and entry["width"] is None and not spacing_table:
                    entry["width"] = float(words[1])
                elif key == "SPACING" and len(words) >= 3 and words[2] == ";":
                    value = float(words[1])
                    entry["spacing"] = value if entry["spacing"] is None else min(entry["spacing"], value)
                elif key == "SPACINGTABLE":
                    spacing_table = True
                elif spacing_table and key == "WIDTH" and len(words) > 2:
                    # The first row of a parallel-run table holds the minimum
                    value = float(words[2])
                    entry["spacing"] = value if entry["spacing"] is None else min(entry["spacing"], value)
                    spacing_table = words[-1] != ";"
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    self.vias[name].append((layer, tuple(float(value) for value in words[1:5])))
            elif block == "SITE" and key == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
            elif block == "MACRO":
                if key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";").upper()
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = macro["pins"][words[1]] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    layer = None
                elif key == "OBS":
                    pin = None
                    layer = None
                elif key == "END" and pin is not None:
                    pin = None
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1].upper()
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1].upper()
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON") and layer:
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    shape = (layer, (min(xs), min(ys), max(xs), max(ys)))
                    (pin["shapes"] if pin is not None else macro["obs"]).append(shape)

    def routing_layers(self):
        return [name for name in self.order if self.layers[name]["type"] == "ROUTING"]


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
def place(rect, x, y, orient, size):
    """A macro-relative rectangle placed at (x, y) in the orientation."""
    width, height = size
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def turn(rect, orient):
    """A pin-relative rectangle turned about the pin's origin."""
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (px, py), "S": (-px, -py), "FN": (-px, py), "FS": (px, -py),
            "W": (-py, px), "E": (py, -px), "FW": (-py, -px), "FE": (py, px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Def:
    """Placement, pins, rules and wiring of a DEF, in microns."""

    def __init__(self, path, lef):
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRead(f"DEF {path}: {error.strerror}")
        self.lef = lef
        self.scale = 1000.0
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.fills = []
        self.design = None
        tokens = re.sub(r"#[^\n]*", "", text).split()
        self.tokens = tokens
        self.position = 0
        self._read()

    def _next(self):
        if self.position >= len(self.tokens):
            raise CannotRead("DEF ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _statement(self):
        """Tokens up to the next ';'."""
        words = []
        while True:
            token = self._next()
            if token == ";":
                return words
            words.append(token)

    def _number(self, token, last):
        return last if token == "*" else int(token) / self.scale

    def _read(self):
        while self.position < len(self.tokens):
            key = self._next()
            if key == "UNITS":
                words = self._statement()
                self.scale = float(words[-1])
            elif key == "DESIGN":
                self.design = self._statement()[0]
            elif key == "ROW":
                words = self._statement()
                self.rows.append((words[1], int(words[2]) / self.scale, int(words[3]) / self.scale,
                                  int(words[6]), int(words[8]), int(words[10]) / self.scale, int(words[11]) / self.scale))
            elif key == "DIEAREA":
                words = [word for word in self._statement() if word not in "()"]
                numbers = [int(word) / self.scale for word in words]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif key in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS"):
                self._statement()
                section = key
                while True:
                    token = self._next()
                    if token == "END":
                        if self._next() != section:
                            raise CannotRead(f"DEF section {section} is not closed")
                        break
                    if token != "-":
                        raise CannotRead(f"DEF: '{token}' in {section}")
                    getattr(self, f"_{section.lower()}")(self._statement())
            elif key == "END":
                self._next()
            elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "PROPERTYDEFINITIONS",
                         "TECHNOLOGY", "HISTORY", "BLOCKAGES", "REGIONS", "GROUPS"):
                if key in ("PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS"):
                    while not (self._next() == "END" and self.tokens[self.position] == key):
                        pass
                    self.position += 1
                else:
                    self._statement()
            else:
                raise CannotRead(f"DEF: unknown statement {key}")

    # sections
    def _vias(self, words):
        name = words[0]
        shapes = []
        options = {}
        index = 1
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                if key in ("RECT", "POLYGON"):
                    numbers = [int(word) / self.scale for word in values[1:] if word not in "()"]
                    shapes.append((values[0], (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
                else:
                    options[key] = values
            else:
                index += 1
        if "LAYERS" in options:
            bottom, cut, top = options["LAYERS"]
            cut_x, cut_y = (int(value) / self.scale for value in options["CUTSIZE"])
            space_x, space_y = (int(value) / self.scale for value in options["CUTSPACING"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            enclosure = [int(value) / self.scale for value in options["ENCLOSURE"]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes = [(bottom, (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])),
                      (cut, (-half_x, -half_y, half_x, half_y)),
                      (top, (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]))]
        self.vias[name] = shapes

    def _nondefaultrules(self, words):
        rule = self.rules[words[0]] = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                width = spacing = 0.0
                for key_index in range(index + 2, min(index + 8, len(words) - 1)):
                    if words[key_index] == "WIDTH":
                        width = int(words[key_index + 1]) / self.scale
                    elif words[key_index] == "SPACING":
                        spacing = int(words[key_index + 1]) / self.scale
                    elif words[key_index] == "LAYER":
                        break
                rule[layer] = (width, spacing)

    def _components(self, words):
        name, master = words[0], words[1]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                self.components[name] = (master, int(words[index + 2]) / self.scale,
                                         int(words[index + 3]) / self.scale, words[index + 5], status)
                return
        self.components[name] = (master, None, None, None, "UNPLACED")

    def _pins(self, words):
        name = words[0]
        pin = self.pins[name] = {"net": None, "use": "SIGNAL", "shapes": []}
        pending = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                self._place_pin(pin, pending)
                pending = []
            elif word == "LAYER":
                numbers = [int(value) / self.scale for value in words[index + 2:index + 10] if value not in "()"][:4]
                pending.append((words[index + 1], tuple(numbers)))
            elif word in ("PLACED", "FIXED", "COVER"):
                pending.append(("@", (int(words[index + 2]) / self.scale, int(words[index + 3]) / self.scale, words[index + 5])))
            index += 1
        self._place_pin(pin, pending)

    def _place_pin(self, pin, pending):
        where = [value for layer, value in pending if layer == "@"]
        if not where:
            return
        x, y, orient = where[0]
        for layer, rect in pending:
            if layer != "@":
                local = turn(rect, orient)
                pin["shapes"].append((layer, (x + local[0], y + local[1], x + local[2], y + local[3])))

    def _nets(self, words):
        name = words[0]
        net = self.nets[name] = {"connections": [], "use": "SIGNAL", "rule": None, "wires": []}
        index = 1
        while index < len(words) and words[index] == "(":
            net["connections"].append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "USE":
                net["use"] = words[index + 2]
            elif word == "+" and words[index + 1] == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self._routing(words, index + 2, net["wires"])
                continue
            index += 1

    def _routing(self, words, index, wires):
        """Wires, vias and patches of one routing statement, up to the next '+'."""
        while index < len(words) and words[index] != "+":
            layer = words[index]
            index += 1
            taper = False
            while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE"):
                taper |= words[index].startswith("TAPER")
                index += 2 if words[index] != "TAPER" else 1
            x = y = None
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    x = self._number(words[index + 1], x)
                    y = self._number(words[index + 2], y)
                    extension = None
                    if words[index + 3] != ")":
                        extension = int(words[index + 3]) / self.scale
                        index += 1
                    index += 4
                    if previous is not None:
                        wires.append(("wire", layer, taper, previous, (x, y, extension)))
                    previous = (x, y, extension)
                elif word == "RECT":
                    offsets = [int(value) / self.scale for value in words[index + 2:index + 6]]
                    wires.append(("rect", layer, taper, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
                    index += 7
                elif word in ("MASK", "VIAMASK"):
                    index += 2
                elif word == "VIRTUAL":
                    index += 5
                else:
                    wires.append(("via", word, (x, y)))
                    index += 1
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
            if index < len(words) and words[index] == "NEW":
                index += 1
        return index

    def _specialnets(self, words):
        name = words[0]
        index = 1
        routing = False
        layer = width = previous = None
        x = y = None
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if following == "SHIELD" else 2
                routing = True
                layer, width = words[index], int(words[index + 1]) / self.scale
                previous = None
                index += 2
            elif word == "+" and following in ("RECT", "POLYGON"):
                routing = False
                layer = words[index + 2]
                index += 3
                numbers = []
                while index < len(words) and words[index] != "+":
                    if words[index] not in "()":
                        numbers.append(int(words[index]) / self.scale)
                    index += 1
                self.special.append((name, layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
            elif not routing:
                index += 1
            elif word == "NEW":
                layer, width = words[index + 1], int(words[index + 2]) / self.scale
                previous = None
                index += 3
            elif word == "+" and following in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "+":
                routing = False
            elif word == "(":
                x = self._number(words[index + 1], x)
                y = self._number(words[index + 2], y)
                index += 4 if words[index + 3] == ")" else 5
                # Special wire ends are flush with their points, as the
                # database and the GDS read them; only the width is added.
                if previous is not None and width > 0:
                    half = width / 2
                    grow_x = half if previous[0] == x else 0.0
                    grow_y = half if previous[1] == y else 0.0
                    self.special.append((name, layer, (min(previous[0], x) - grow_x, min(previous[1], y) - grow_y,
                                                       max(previous[0], x) + grow_x, max(previous[1], y) + grow_y)))
                previous = (x, y)
            elif word in ("MASK", "VIAMASK"):
                index += 2
            elif word == "DO":
                index += 7
            else:
                for via_layer, rect in self.via_shapes(word):
                    self.special.append((name, via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                index += 1

    def _fills(self, words):
        if words[0] != "LAYER":
            return
        layer = words[1]
        numbers = [int(word) / self.scale for word in words if re.fullmatch(r"-?\d+", word)]
        for start in range(0, len(numbers) - 3, 4):
            rect = numbers[start:start + 4]
            self.fills.append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))))

    # geometry
    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        raise CannotRead(f"DEF uses the via {name}, which neither the DEF nor the LEF defines")

    def instance_shapes(self, name, pin=None):
        """Pin shapes of one instance (or its obstructions, for pin None), placed."""
        master, x, y, orient, _ = self.components[name]
        macro = self.lef.macros.get(master)
        if macro is None:
            raise CannotRead(f"no LEF macro {master}")
        if x is None:
            return []
        shapes = macro["pins"][pin]["shapes"] if pin is not None else macro["obs"]
        return [(layer, place(rect, x, y, orient, macro["size"])) for layer, rect in shapes]

    def core(self):
        """The rows' bounding box, which is the core area."""
        if not self.rows:
            raise CannotRead("DEF has no rows")
        boxes = []
        for site, x, y, columns, rows, step_x, step_y in self.rows:
            width, height = self.lef.sites.get(site, (None, None))
            if width is None:
                raise CannotRead(f"no LEF site {site}")
            boxes.append((x, y, x + max(columns - 1, 0) * step_x + width, y + max(rows - 1, 0) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
