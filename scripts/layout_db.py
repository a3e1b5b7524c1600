"""Reading of LEF and routed DEF for the layout checks."""

import collections
import math
import os
import re


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.shapes = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


class Library:
    """Layers, vias and cell masters of a set of LEF files."""

    def __init__(self):
        self.masters = {}
        self.widths = {}
        self.vias = {}
        self.cut_layers = set()

    def read(self, path):
        if not os.path.isfile(path):
            raise Failure("no LEF %s" % path)
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) == 2:
                index = self._macro(lines, index, words[1])

    def _layer(self, lines, index, name):
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:2] == ["TYPE", "CUT"]:
                self.cut_layers.add(name)
            if words and words[0] == "WIDTH" and name not in self.widths:
                self.widths[name] = float(words[1])
        return index

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        self.vias[name] = shapes
        return index

    def _macro(self, lines, index, name):
        master = Master(name)
        pin = None
        layer = None
        in_port = False
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            if words[0] == "CLASS":
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ["", ""]
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                master.pins[pin][1] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_port and pin:
                master.shapes.setdefault(pin, []).append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "END" and pin and words[1] == pin:
                master.pins[pin] = tuple(master.pins[pin])
                pin = None
            elif words[0] == "OBS":
                pin = None
        self.masters[name] = master
        return index


def level_library(level, say, tile_lef="build/mde_tile/mde_tile.lef"):
    """Read the kit's LEF files, and at the top the SRAMs' and the tile's abstract."""
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    if level == "mde_top":
        lefs += [os.path.join(platform, "lef/%s.lef" % sram) for sram in ("fakeram7_256x32", "fakeram_256x128")]
        lefs.append(tile_lef)
    library = Library()
    for lef in lefs:
        say("reading %s" % lef)
        library.read(lef)
    return library


def place_box(box, width, height, orient):
    """Move a box of a cell's own frame to the frame of its placement, at the origin."""
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x1, y1, x2, y2)
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    raise Failure("orientation %s is not handled" % orient)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Layout:
    """Components, ports, nets, blockages and the wires near chosen boxes of a DEF.

    Coordinates are in um. Names lose the DEF's escapes. With routes, every
    net also keeps its routing as text, one segment a string, and its wire
    length.
    """

    def __init__(self, library, path, say, wanted=None, routes=False):
        self.library = library
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.blockages = []
        self.vias = {}
        self.wires = []
        self.wanted = wanted
        self.keep_routes = routes
        self.segments = {}
        self.lengths = {}
        self.sections = set()
        self.say = say
        self._read()

    def box(self, component):
        master = self.library.masters[component.master]
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def centre(self, component):
        x1, y1, x2, y2 = self.box(component)
        return ((x1 + x2) / 2, (y1 + y2) / 2)

    def pin_boxes(self, component, pin, layer):
        master = self.library.masters[component.master]
        boxes = []
        for shape_layer, box in master.shapes.get(pin, []):
            if shape_layer != layer:
                continue
            x1, y1, x2, y2 = place_box(box, master.width, master.height, component.orient)
            boxes.append((x1 + component.x, y1 + component.y, x2 + component.x, y2 + component.y))
        return boxes

    def _read(self):
        if not os.path.isfile(self.path):
            raise Failure("no DEF %s" % self.path)
        section = None
        statement = []
        ended = False
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        values = [float(value) for value in words if re.match(r"^-?\d+$", value)]
                        self.die = tuple(value / self.units for value in values[:4])
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section = words[0]
                        self.sections.add(section)
                        self.say("reading %s of %s" % (section.lower(), self.path))
                        if section == "NETS":
                            self._prepare_wires()
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    if statement:
                        raise Failure("%s:%d: %s ends inside a statement" % (self.path, number, section))
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    if statement[0] != "-":
                        raise Failure("%s:%d: unread statement in %s" % (self.path, number, section))
                    self._statement(section, statement)
                    statement = []
        if self.units is None or self.die is None:
            raise Failure("%s has no units or die area" % self.path)
        if not ended:
            raise Failure("%s ends before END DESIGN" % self.path)
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in self.sections:
                raise Failure("%s has no %s section" % (self.path, needed))

    def _statement(self, section, words):
        if section == "COMPONENTS":
            self._component(words)
        elif section == "PINS":
            self._port(words)
        elif section == "NETS":
            self._net(words)
        elif section == "BLOCKAGES":
            self._blockage(words)
        elif section == "VIAS":
            self._via(words)

    def _um(self, value):
        return float(value) / self.units

    def _component(self, words):
        name, master = plain(words[1]), words[2]
        if master not in self.library.masters:
            raise Failure("%s: component %s has master %s, which no LEF defines" % (self.path, name, master))
        x = y = None
        orient = "N"
        status = "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x, y = self._um(words[index + 2]), self._um(words[index + 3])
                orient = words[index + 5]
        self.components[name] = Component(name, master, x, y, orient, status)

    def _port(self, words):
        name = plain(words[1])
        direction = ""
        net = name
        for index, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "NET":
                net = plain(words[index + 1])
        self.ports[name] = (direction, net)

    def _net(self, words):
        name = plain(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            owner, pin = words[index + 1], words[index + 2]
            if owner == "PIN":
                pins.append((None, plain(pin)))
            else:
                pins.append((plain(owner), pin))
                self.pin_net[(plain(owner), pin)] = name
            index = close + 1
        self.nets[name] = pins
        if self.wanted or self.keep_routes:
            self._routes(name, words, index)

    def _blockage(self, words):
        if words[1] != "LAYER":
            return
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "RECT":
                values = [self._um(words[index + offset]) for offset in (2, 3, 6, 7)]
                self.blockages.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
                index += 9
            elif words[index] == "POLYGON":
                raise Failure("%s: polygon blockage on %s is not handled" % (self.path, layer))
            else:
                index += 1

    def _via(self, words):
        name = words[1]
        shapes = []
        rule = {}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "RECT":
                values = [self._um(words[index + offset]) for offset in (3, 4, 7, 8)]
                shapes.append((words[index + 1], tuple(values)))
                index += 10
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[word] = [float(value) for value in words[index + 1:index + 3]]
                index += 3
            elif word == "ENCLOSURE":
                rule[word] = [float(value) for value in words[index + 1:index + 5]]
                index += 5
            elif word == "LAYERS":
                rule[word] = words[index + 1:index + 4]
                index += 4
            else:
                index += 1
        if rule:
            shapes = self._via_rule(name, rule)
        self.vias[name] = shapes

    def _via_rule(self, name, rule):
        if "OFFSET" in rule or "PATTERN" in rule:
            raise Failure("%s: via %s uses offsets or a pattern, which are not handled" % (self.path, name))
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        rows, columns = rule.get("ROWCOL", [1, 1])
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
        bottom, cut, top = rule["LAYERS"]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = []
        for layer, grow_x, grow_y in ((bottom, bottom_x, bottom_y), (cut, 0, 0), (top, top_x, top_y)):
            box = (origin_x - half_x - grow_x, origin_y - half_y - grow_y,
                   origin_x + half_x + grow_x, origin_y + half_y + grow_y)
            shapes.append((layer, tuple(value / self.units for value in box)))
        return shapes

    def _prepare_wires(self):
        if self.wanted:
            self.near = [(x1 - 1.0, y1 - 1.0, x2 + 1.0, y2 + 1.0) for x1, y1, x2, y2 in self.wanted]

    def _keep(self, net, layer, box):
        if not self.wanted:
            return
        for near in self.near:
            if overlaps(box, near):
                self.wires.append((net, layer, box))
                return

    def _routes(self, net, words, index):
        """Read a net's routing, keeping the shapes near a wanted box and, with routes, its segments and length."""
        layer = None
        width = 0.0
        point = None
        virtual = False
        segments = []
        start = None
        length = 0.0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                if start is not None:
                    segments.append(segment_text(words, start, index))
                start = index + 1
                layer = words[index + 1]
                width = self.library.widths.get(layer, 0.0)
                point = None
                index += 2
                if index < len(words) and re.match(r"^\d+$", words[index]):
                    width = self._um(words[index])
                    index += 1
            elif word == "(" and layer:
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else self._um(values[0])
                y = point[1] if values[1] == "*" else self._um(values[1])
                if point is not None and not virtual:
                    length += math.hypot(x - point[0], y - point[1])
                    half = width / 2
                    self._keep(net, layer, (min(point[0], x) - half, min(point[1], y) - half,
                                            max(point[0], x) + half, max(point[1], y) + half))
                point = (x, y)
                virtual = False
                index = close + 1
            elif word == "RECT" and point is not None:
                dx1, dy1, dx2, dy2 = (self._um(value) for value in words[index + 2:index + 6])
                self._keep(net, layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif word in ("MASK", "STYLE", "SHAPE", "TAPERRULE"):
                index += 2
            elif word in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                          "FIXEDBUMP", "FREQUENCY"):
                if start is not None:
                    segments.append(segment_text(words, start, index))
                    start = None
                index += 2
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word in ("+", ";", "TAPER"):
                index += 1
            elif point is not None and (word in self.vias or word in self.library.vias):
                shapes = self.vias.get(word, self.library.vias.get(word))
                for via_layer, (x1, y1, x2, y2) in shapes:
                    self._keep(net, via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                metals = [via_layer for via_layer, _ in shapes if via_layer not in self.library.cut_layers]
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                    width = self.library.widths.get(layer, 0.0)
                index += 1
            elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            else:
                raise Failure("%s: unread word '%s' in the routing of net %s" % (self.path, word, net))
        if start is not None:
            segments.append(segment_text(words, start, len(words)))
        if self.keep_routes:
            self.segments[net] = segments
            self.lengths[net] = length


def segment_text(words, start, end):
    return " ".join(word for word in words[start:end] if word not in ("+", ";"))


def placement(layout, name):
    component = layout.components.get(name)
    if component is None:
        return None
    return (component.master, component.x, component.y, component.orient, component.status)


def pin_list(layout, net):
    return sorted(("PIN" if owner is None else owner, pin) for owner, pin in layout.nets.get(net, []))


class Changes:
    """Cells, connections and routing that differ between two readings of a level, both read with routes."""

    def __init__(self, before, after):
        self.before = before
        self.after = after
        names = set(before.components) | set(after.components)
        self.cells = sorted(name for name in names if placement(before, name) != placement(after, name))
        self.rewired = []
        self.rerouted = []
        self.removed = 0
        self.added = 0
        for name in sorted(set(before.nets) | set(after.nets)):
            if pin_list(before, name) != pin_list(after, name):
                self.rewired.append(name)
            old = collections.Counter(before.segments.get(name, []))
            new = collections.Counter(after.segments.get(name, []))
            if old != new:
                self.rerouted.append(name)
                self.removed += sum((old - new).values())
                self.added += sum((new - old).values())

    def moved_pins(self, net):
        """Give the pins that a net lost and those it gained, as INSTANCE/PIN or PIN/PORT."""
        old = set(pin_list(self.before, net))
        new = set(pin_list(self.after, net))
        return (["%s/%s" % pin for pin in sorted(old - new)], ["%s/%s" % pin for pin in sorted(new - old)])
