#!/usr/bin/env python3
"""Manufacturability rules and utilization of a routed DEF of ite."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

from check_floorplan import tcl_settings, tcl_list

RULES = ("trunk", "padding", "tracks", "utilization")
ORIENTATIONS = ("N", "S", "FN", "FS")


class DefError(Exception):
    pass


# LEF: sites, masters with class, size and pins, fixed vias

def read_lefs(paths):
    layers = {}
    sites = {}
    masters = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"TYPE (\w+)", body)
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            direction = re.search(r"DIRECTION (\w+)", body)
            layers[name] = {"type": kind.group(1) if kind else None, "width": float(width.group(1)) if width else None,
                            "direction": direction.group(1) if direction else None}
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if not size or not kind:
                raise DefError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin_body)
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                shapes = []
                for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", pin_body):
                    for rect in re.findall(r"RECT ([^;]+);", rects):
                        shapes.append((layer, tuple(float(v) for v in rect.split())))
                pins[pin] = {"use": use.group(1) if use else "SIGNAL",
                             "direction": direction.group(1) if direction else "INPUT", "shapes": shapes}
            masters[name] = {"class": kind.group(1).strip(), "size": tuple(float(v) for v in size.groups()),
                             "pins": pins}
        for name, body in re.findall(r"^VIA (\S+) (?:DEFAULT|Default)?(.*?)^END \1", text, re.S | re.M):
            shapes = []
            for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", body):
                for rect in re.findall(r"RECT ([^;]+);", rects):
                    shapes.append((layer, tuple(float(v) for v in rect.split())))
            vias[name] = shapes
    return layers, sites, masters, vias


def signal_pins(master):
    return [name for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")]


def is_filler(master):
    return master["class"] == "CORE SPACER"


def is_tap(master):
    return master["class"] in ("CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST", "CORE ENDCAP")


def is_clock_gate(master):
    return "GCLK" in master["pins"]


def is_buffer(name, master):
    inputs = [p for p in signal_pins(master) if master["pins"][p]["direction"] == "INPUT"]
    outputs = [p for p in signal_pins(master) if master["pins"][p]["direction"] == "OUTPUT"]
    return bool(re.match(r"(BUF|INV|CKINV|HB)", name)) and len(inputs) == 1 and len(outputs) == 1


# DEF, streamed statement by statement

def points(text):
    return re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)", text)


def statements(handle, end):
    """Statements of one section up to its END line, each joined to one string."""
    parts = []
    for line in handle:
        stripped = line.strip()
        if not parts and stripped.startswith("END " + end):
            return
        if not stripped:
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise DefError(f"section {end} has no END")


def oriented(rect, orient, size):
    """A master's rectangle, in microns from the instance's origin, as placed."""
    width, height = size
    lx, ly, ux, uy = rect
    if orient == "N":
        return (lx, ly, ux, uy)
    if orient == "S":
        return (width - ux, height - uy, width - lx, height - ly)
    if orient == "FN":
        return (width - ux, ly, width - lx, uy)
    return (lx, height - uy, ux, height - ly)


class Design:
    def __init__(self, masters, lef_vias, layers, sites):
        self.masters = masters
        self.lef_vias = lef_vias
        self.layers = layers
        self.sites = sites
        self.dbu = None
        self.die = []
        self.rows = []
        self.tracks = defaultdict(list)
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.net_pins = {}
        self.sections = set()

    # generated vias of the DEF: metal rectangles of each layer around the via's origin
    def read_via(self, text):
        name = text.split()[1]
        shapes = []
        if "+ VIARULE" in text:
            def numbers(key, count):
                match = re.search(r"\+ %s%s" % (key, r"\s+(-?\d+)" * count), text)
                return [int(v) for v in match.groups()] if match else None
            cut = numbers("CUTSIZE", 2)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            if not (cut and layers and spacing and enclosure):
                raise DefError(f"via {name} not read: {text[:120]}")
            rows, columns = numbers("ROWCOL", 2) or (1, 1)
            origin = numbers("ORIGIN", 2) or (0, 0)
            offset = numbers("OFFSET", 4) or (0, 0, 0, 0)
            if "+ PATTERN" in text:
                raise DefError(f"via {name} has a cut pattern, which is not read")
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            bottom, cut_layer, top = layers.groups()
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4]),
                                              (cut_layer, (0, 0), (0, 0))):
                cx, cy = origin[0] + ox, origin[1] + oy
                shapes.append((layer, (cx - width // 2 - ex, cy - height // 2 - ey, cx + width - width // 2 + ex,
                                       cy + height - height // 2 + ey)))
        else:
            if "+ POLYGON" in text:
                raise DefError(f"via {name} has polygons, which are not read")
            for layer, *box in re.findall(r"\+ RECT (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                box = [int(v) for v in box]
                shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
            if not shapes:
                raise DefError(f"via {name} not read: {text[:120]}")
        self.vias[name] = shapes

    def level(self, layer):
        """Height of a metal or cut layer in the stack, M1 = 1, V1 = 1.5."""
        match = re.fullmatch(r"([MV])(\d+)", layer)
        if not match:
            return None
        return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0)

    def default_width(self, layer):
        width = self.layers[layer]["width"]
        if width is None:
            raise DefError(f"layer {layer} has no width")
        return int(round(width * self.dbu))

    def via_layers(self, name):
        return {layer for layer, _ in self.via_shapes(name)}

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef_vias:
            shapes = [(layer, tuple(int(round(v * self.dbu)) for v in rect)) for layer, rect in self.lef_vias[name]]
            self.vias[name] = shapes
            return shapes
        raise DefError(f"unknown via {name}")

    def read_rule(self, text):
        name = text.split()[1]
        widths = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        self.rules[name] = widths

    def read_component(self, text):
        match = re.match(r"- (\S+) (\S+)\s.*?\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", text)
        if not match:
            raise DefError(f"component not read: {text[:120]}")
        name, master, status, x, y, orient = match.groups()
        if master not in self.masters:
            raise DefError(f"component {name}: master {master} has no LEF view")
        if status == "UNPLACED":
            raise DefError(f"component {name} is not placed")
        if orient not in ORIENTATIONS:
            raise DefError(f"component {name} is rotated ({orient}), which is not read")
        self.components[name] = (master, (int(x), int(y)), orient)

    def read_pin(self, text):
        name = text.split()[1]
        net = re.search(r"\+ NET (\S+)", text)
        shapes = []
        if re.search(r"\+ (POLYGON|VIA)\b", text):
            raise DefError(f"pin {name}: polygons and vias in pins are not read")
        # each PORT has its own layers and placement
        for port in re.split(r"\+ PORT\b", text)[1:] if "+ PORT" in text else [text]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?:\s+\+ \w+ \S+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                lx, ly, ux, uy = (int(v) for v in box)
                if orient == "N":
                    rect = (x + lx, y + ly, x + ux, y + uy)
                elif orient == "S":
                    rect = (x - ux, y - uy, x - lx, y - ly)
                elif orient == "FN":
                    rect = (x - ux, y + ly, x - lx, y + uy)
                elif orient == "FS":
                    rect = (x + lx, y - uy, x + ux, y - ly)
                else:
                    raise DefError(f"pin {name}: orientation {orient} not handled")
                shapes.append((layer, rect))
        self.pins[name] = (net.group(1) if net else name, shapes)

    def instance_pin_shapes(self, instance, pin):
        master_name, place, orient = self.components[instance]
        master = self.masters[master_name]
        shapes = []
        x, y = place
        for layer, rect in master["pins"][pin]["shapes"]:
            box = oriented(rect, orient, master["size"])
            shapes.append((layer, tuple(int(round(v * self.dbu)) + o for v, o in zip(box, (x, y, x, y)))))
        return shapes

    def box(self, instance):
        master_name, (x, y), orient = self.components[instance]
        width, height = self.masters[master_name]["size"]
        return (x, y, x + int(round(width * self.dbu)), y + int(round(height * self.dbu)))


def route_shapes(text, design, rule_widths, special, wanted=None):
    """Metal and cut rectangles of a net's routing as (layer, box, kind, element).
    With wanted, a set of layers, only elements that may reach one are read."""
    shapes = []
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
    if len(body) < 2:
        return shapes
    routing = re.sub(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", " NEW ", body[1])
    routing = re.split(r"\s\+ (?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET|ORIGINAL|PATTERN|ESTCAP)\b", routing)[0]
    for element in routing.split(" NEW "):
        element = element.strip().rstrip(";").strip()
        if not element:
            continue
        words = element.split()
        layer = words[0]
        if layer not in design.layers:
            raise DefError(f"unknown layer {layer} in: {element[:120]}")
        last = words[-1] if words[-1] not in ORIENTATIONS else words[-2]
        via = last if not last.endswith(")") else None
        if wanted is not None and layer not in wanted and (via is None or not design.via_layers(via) & wanted):
            continue
        if special:
            width = int(words[1])
        elif words[1] in ("TAPER", "TAPERRULE"):
            width = design.default_width(layer)
        else:
            width = rule_widths.get(layer, design.default_width(layer))
        geometry = element.split("RECT")[0].split("VIRTUAL")[0]
        coordinates = []
        for x, y, extension in points(geometry):
            px = coordinates[-1][0] if x == "*" else int(x)
            py = coordinates[-1][1] if y == "*" else int(y)
            coordinates.append((px, py, int(extension) if extension else None))
        if not coordinates:
            raise DefError(f"routing element not read: {element[:120]}")
        if "RECT" in words:
            patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
            if not patch:
                raise DefError(f"patch not read: {element[:120]}")
            dx1, dy1, dx2, dy2 = (int(v) for v in patch.groups())
            x, y = coordinates[0][:2]
            shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch", element))
            continue
        half = width // 2
        default_extension = 0 if special else half
        for (x1, y1, e1), (x2, y2, e2) in zip(coordinates, coordinates[1:]):
            e1 = default_extension if e1 is None else e1
            e2 = default_extension if e2 is None else e2
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                box = (low, y1 - half, high, y1 + half)
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                box = (x1 - half, low, x1 + half, high)
            else:
                raise DefError(f"diagonal wire: {element[:120]}")
            shapes.append((layer, box, "wire", element))
        if via:
            if words[-1] in ORIENTATIONS and words[-1] != "N":
                raise DefError(f"rotated via not handled: {element[:120]}")
            x, y = coordinates[-1][:2]
            for via_layer, rect in design.via_shapes(via):
                shapes.append((via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), "via", element))
    return shapes


def read_def(path, design, on_net):
    """One pass over the DEF; on_net(name, text, widths, special) sees every net."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design.dbu = int(words[3])
            elif key == "DIEAREA":
                design.die = [(int(x), int(y)) for x, y, _ in points(line)]
            elif key == "ROW":
                design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif key == "TRACKS":
                for layer in line.split("LAYER")[1].replace(";", "").split():
                    design.tracks[(layer, words[1])].append((int(words[2]), int(words[4]), int(words[6])))
            elif key in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                design.sections.add(key)
                for text in statements(handle, key):
                    if key == "VIAS":
                        design.read_via(text)
                    elif key == "NONDEFAULTRULES":
                        design.read_rule(text)
                    elif key == "COMPONENTS":
                        design.read_component(text)
                    elif key == "PINS":
                        design.read_pin(text)
                    elif key in ("SPECIALNETS", "NETS"):
                        special = key == "SPECIALNETS"
                        head = text.split(" + ")[0]
                        name = head.split()[1]
                        if re.search(r"\+ (RECT|POLYGON|VIA|SUBNET|VPIN)\b", text):
                            raise DefError(f"net {name}: shapes outside its routing, which are not read")
                        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                        if rule and rule.group(1) not in design.rules:
                            raise DefError(f"net {name}: unknown rule {rule.group(1)}")
                        if not special:
                            design.net_pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                        on_net(name, text, design.rules[rule.group(1)] if rule else {}, special)
    missing = [key for key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") if key not in design.sections]
    if design.dbu is None or not design.die or not design.rows or missing:
        raise DefError("DEF lacks " + ", ".join(missing + ["UNITS"] * (design.dbu is None) + ["DIEAREA"] * (not design.die)
                                                 + ["ROW"] * (not design.rows)))


def read_net_texts(path, names):
    """The statements of the named regular nets, read again from the DEF."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        collecting = None
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1]
                collecting = [stripped] if name in names else None
            elif collecting is not None:
                collecting.append(stripped)
            if collecting is not None and stripped.endswith(";"):
                found[name] = " ".join(collecting)
                collecting = None
    return found


class Report:
    def __init__(self, path, show):
        self.handle = open(path, "w") if path else None
        self.show = show
        self.failed = []
        self.done = []

    def line(self, text):
        print(text)
        if self.handle:
            self.handle.write(text + "\n")

    def violations(self, rule, items):
        for index, text in enumerate(items):
            if index < self.show:
                print("  %s: %s" % (rule, text))
            if self.handle:
                self.handle.write("  %s: %s\n" % (rule, text))
        if len(items) > self.show:
            print("  %s: ... %d more%s" % (rule, len(items) - self.show, " in the report" if self.handle else ""))

    def summary(self, rule, ok, text):
        self.line("%s: %s  %s" % (rule, "PASS" if ok else "FAIL", text))
        self.done.append(rule)
        if not ok:
            self.failed.append(rule)


def microns(value, design):
    return "%.3f" % (value / design.dbu)


def where(box, design):
    return "(%s, %s)-(%s, %s)" % tuple(microns(v, design) for v in box)


# clock trunk on M6 and M7

def check_trunk(args, design, report):
    ports = args.clock_ports.split(",")
    margin = int(round(args.landing * design.dbu))
    report.line("trunk rule: every net from %s through buffers and inverters to the clock gates' CLK pins has its wires, "
                "patches and vias on M6, V6 and M7. A shape on a lower layer, and a via below V6, is accepted only inside "
                "the landing window of one of the net's own pins: the pin's shapes grown by %s um on each side. Nothing "
                "above M7 is accepted." % (", ".join(ports), args.landing))
    outputs = {}
    for net, connections in design.net_pins.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design.masters[design.components[instance][0]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                outputs.setdefault(instance, net)

    trunk = []
    gates = 0
    other = []
    problems = []
    frontier = []
    for port in ports:
        if port not in design.pins:
            problems.append("no port %s" % port)
            continue
        frontier.append(design.pins[port][0])
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in design.net_pins:
            problems.append("net %s not in NETS" % net)
            continue
        trunk.append(net)
        for instance, pin in design.net_pins[net]:
            if instance == "PIN":
                continue
            master_name = design.components[instance][0]
            master = design.masters[master_name]
            direction = master["pins"][pin]["direction"]
            if direction == "OUTPUT":
                continue
            if is_buffer(master_name, master):
                if instance not in outputs:
                    problems.append("buffer %s drives no net" % instance)
                else:
                    frontier.append(outputs[instance])
            elif is_clock_gate(master) and pin == "CLK":
                gates += 1
            else:
                other.append("%s/%s (%s)" % (instance, pin, master_name))
    if not trunk or not gates:
        problems.append("%d trunk nets and %d clock gates found" % (len(trunk), gates))

    texts = read_net_texts(args.def_file, set(trunk))
    lost = [net for net in trunk if net not in texts]
    if lost:
        problems.append("no statement for trunk nets %s" % ", ".join(lost[:5]))
    lowest, highest = (design.level(layer) for layer in args.trunk_layers.split(","))
    violations = []
    shapes_read = 0
    unrouted = []
    for net in trunk:
        if net not in texts:
            continue
        text = texts[net]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        shapes = route_shapes(text, design, design.rules[rule.group(1)] if rule else {}, False)
        if not shapes:
            unrouted.append(net)
            continue
        shapes_read += len(shapes)
        windows = []
        for instance, pin in design.net_pins[net]:
            pin_shapes = design.pins[pin][1] if instance == "PIN" else design.instance_pin_shapes(instance, pin)
            for _, (lx, ly, ux, uy) in pin_shapes:
                windows.append((lx - margin, ly - margin, ux + margin, uy + margin))
        bad_elements = {}
        for layer, box, kind, element in shapes:
            level = design.level(layer)
            if level is not None and lowest <= level <= highest:
                continue
            if level is None or level > highest:
                bad_elements.setdefault(element, (layer, box, "above the trunk layers"))
                continue
            if not any(w[0] <= box[0] and w[1] <= box[1] and box[2] <= w[2] and box[3] <= w[3] for w in windows):
                bad_elements.setdefault(element, (layer, box, "away from every pin of the net"))
        for element, (layer, box, reason) in bad_elements.items():
            violations.append("net %s: %s %s at %s, %s: %s" % (net, "via" if layer.startswith("V") else "shape", layer,
                                                                where(box, design), reason, element[:90]))
    if unrouted:
        problems.append("%d trunk nets without routing: %s" % (len(unrouted), ", ".join(unrouted[:5])))
    if other:
        report.line("trunk: note, %d trunk sinks are not clock gates: %s" % (len(other), ", ".join(other[:5])))
    report.violations("trunk", problems + violations)
    report.summary("trunk", not problems and not violations,
                   "%d trunk nets to %d clock gates, %d shapes read, %d routing elements off M6/M7 outside pin windows%s"
                   % (len(trunk), gates, shapes_read, len(violations), "; " + "; ".join(problems) if problems else ""))


# padding beside cells with many pins

def check_padding(args, design, settings, report):
    pins_needed = int(settings["padding_signal_pins"])
    sites_needed = int(settings["padding_sites"])
    site_names = {row[0] for row in design.rows}
    if len(site_names) != 1:
        raise DefError("rows of several sites: " + ", ".join(sorted(site_names)))
    site_width, row_height = (int(round(v * design.dbu)) for v in design.sites[site_names.pop()])
    gap_needed = sites_needed * site_width
    report.line("padding rule: a CORE cell with %d or more LEF pins other than supply needs %d site (%s um) free of "
                "other cells on its left and its right in its row. Filler and decap (CORE SPACER) may stand there, "
                "taps, end caps, macros and every other cell may not." % (pins_needed, sites_needed, microns(gap_needed, design)))
    padded_masters = {name for name, master in design.masters.items()
                      if master["class"] == "CORE" and len(signal_pins(master)) >= pins_needed}
    by_row = defaultdict(list)
    bottom = min(row[2] for row in design.rows)
    for name, (master_name, place, orient) in design.components.items():
        master = design.masters[master_name]
        if is_filler(master):
            continue
        lx, ly, ux, uy = design.box(name)
        first = (ly - bottom) // row_height
        last = -(-(uy - bottom) // row_height)
        for row in range(first, last):
            by_row[row].append((lx, ux, name, master_name in padded_masters))
    violations = []
    padded = 0
    for row, cells in by_row.items():
        cells.sort()
        right_most = -10 ** 12
        lefts = [None] * len(cells)
        neighbour = None
        for index, (lx, ux, name, is_padded) in enumerate(cells):
            lefts[index] = (right_most, neighbour)
            if ux > right_most:
                right_most, neighbour = ux, name
        left_most = 10 ** 12
        neighbour = None
        for index in range(len(cells) - 1, -1, -1):
            lx, ux, name, is_padded = cells[index]
            if is_padded:
                padded += 1
                left_edge, left_name = lefts[index]
                if lx - left_edge < gap_needed:
                    violations.append("%s (%s) at x %s, row %d: %s um to %s (%s) on its left" % (
                        name, design.components[name][0], microns(lx, design), row, microns(lx - left_edge, design),
                        left_name, design.components[left_name][0]))
                if left_most - ux < gap_needed:
                    violations.append("%s (%s) at x %s, row %d: %s um to %s (%s) on its right" % (
                        name, design.components[name][0], microns(lx, design), row, microns(left_most - ux, design),
                        neighbour, design.components[neighbour][0]))
            if lx < left_most:
                left_most, neighbour = lx, name
    kinds = defaultdict(int)
    for text in violations:
        kinds[re.search(r"\((\S+)\) on its", text).group(1).split("_ASAP7")[0]] += 1
    report.violations("padding", violations)
    report.summary("padding", padded > 0 and not violations,
                   "%d padded cells of %d masters, %d sides short of %d site%s" % (
                       padded, len(padded_masters), len(violations), sites_needed,
                       (", neighbours by master: " + ", ".join("%s %d" % item for item in sorted(kinds.items(), key=lambda i: -i[1])[:8]))
                       if violations else ""))


# reserved M6 and M7 tracks

class Tracks:
    def __init__(self, design, settings, core):
        self.period = int(settings["reserved_track_period"])
        self.index = int(settings["reserved_track_index"])
        self.layers = {}
        self.design = design
        for layer in tcl_list(settings["reserved_track_layers"]):
            direction = design.layers[layer]["direction"]
            axis = "Y" if direction == "HORIZONTAL" else "X"
            grids = design.tracks.get((layer, axis))
            if not grids:
                raise DefError(f"no {axis} tracks of {layer}")
            origin, count, step = grids[0]
            core_origin = core[1] if axis == "Y" else core[0]
            first = -(-(core_origin - origin) // step)
            self.layers[layer] = (axis, origin, count, step, first)
        self.hits = []
        self.checked = 0

    def describe(self):
        parts = []
        for layer, (axis, origin, count, step, first) in self.layers.items():
            reserved = [k for k in range(count) if (k - first) % self.period == self.index]
            parts.append("%s %s = %s + k x %s um, k - %d = %d mod %d (%d tracks, first at %s um)" % (
                layer, "y" if axis == "Y" else "x", microns(origin, self.design), microns(step, self.design), first,
                self.index, self.period, len(reserved), microns(origin + reserved[0] * step, self.design)))
        return "; ".join(parts)

    def centre_lines(self, layer, low, high):
        """Reserved centre lines strictly inside (low, high)."""
        axis, origin, count, step, first = self.layers[layer]
        k = (low - origin) // step + 1
        while True:
            centre = origin + k * step
            if centre >= high or k >= count:
                return
            if k >= 0 and (k - first) % self.period == self.index:
                yield centre
            k += 1

    def check(self, net, layer, box, what):
        if layer not in self.layers:
            return
        self.checked += 1
        axis = self.layers[layer][0]
        design = self.design
        low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
        for centre in self.centre_lines(layer, low, high):
            # the track's centre line within the L
            if axis == "Y":
                end = design.notch[0] if centre > design.notch[1] else design.width
                crosses = box[0] < end and box[2] > 0
            else:
                end = design.notch[1] if centre > design.notch[0] else design.height
                crosses = box[1] < end and box[3] > 0
            if crosses:
                self.hits.append("net %s: %s %s at %s on the track at %s %s um" % (
                    net, what, layer, where(box, design), "y" if axis == "Y" else "x", microns(centre, design)))


def outline(design):
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    inner = [(x, y) for x, y in design.die if 0 < x < xs[-1] and 0 < y < ys[-1]]
    if len(design.die) != 6 or len(inner) != 1 or xs[0] != 0 or ys[0] != 0:
        raise DefError("DIEAREA is not an L with its origin at (0, 0): %s" % design.die)
    design.width, design.height = xs[-1], ys[-1]
    design.notch = inner[0]
    lx = min(row[1] for row in design.rows)
    ly = min(row[2] for row in design.rows)
    ux = max(row[1] + row[3] * row[4] for row in design.rows)
    row_height = int(round(design.sites[design.rows[0][0]][1] * design.dbu))
    uy = max(row[2] for row in design.rows) + row_height
    # The core is the L drawn in by the core margins on every side.
    notch_x, notch_y = design.notch[0] - lx, design.notch[1] - ly
    late_rows = [row for row in design.rows if row[2] + row_height > notch_y and row[1] + row[3] * row[4] > notch_x]
    if late_rows:
        raise DefError("rows reach into the notch of the core, first at y %s" % microns(late_rows[0][2], design))
    return (lx, ly, ux, uy, notch_x, notch_y)


# utilization over the L

def check_utilization(args, design, core, report):
    lx, ly, ux, uy, notch_x, notch_y = core
    scale = design.dbu ** 2
    core_area = ((ux - lx) * (notch_y - ly) + (notch_x - lx) * (uy - notch_y)) / scale
    areas = defaultdict(float)
    counts = defaultdict(int)
    for name, (master_name, place, orient) in design.components.items():
        master = design.masters[master_name]
        width, height = master["size"]
        kind = ("filler" if is_filler(master) else "tap" if is_tap(master)
                else "macro" if master["class"].startswith("BLOCK") else "cell")
        areas[kind] += width * height
        counts[kind] += 1
    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilization = 100.0 * used / core_area
    report.line("utilization: standard cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2), filler and "
                "decap %d left out; core of the L %.1f um2" % (counts["cell"], areas["cell"], counts["tap"], areas["tap"],
                                                             counts["macro"], areas["macro"], counts["filler"], core_area))
    problems = []
    if not args.floorplan_report:
        problems.append("no floorplan report to compare with")
        floorplan = {}
    else:
        floorplan = {}
        with open(args.floorplan_report) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    floorplan[words[0]] = float(words[1])
        for key in ("core_area_um2", "utilization_pct", "cell_area_um2"):
            if key not in floorplan:
                problems.append("floorplan report lacks %s" % key)
    if not problems:
        if abs(floorplan["core_area_um2"] - core_area) > 1e-4 * core_area:
            problems.append("core of the L is %.1f um2 here and %.1f um2 at the floorplan" % (core_area, floorplan["core_area_um2"]))
        report.line("utilization: %.2f %% here against %.2f %% at the floorplan (%+.2f points); standard cells %.1f um2 "
                    "against %.1f um2 (%+.1f %%)" % (utilization, floorplan["utilization_pct"],
                                                     utilization - floorplan["utilization_pct"], areas["cell"],
                                                     floorplan["cell_area_um2"],
                                                     100.0 * (areas["cell"] / floorplan["cell_area_um2"] - 1)))
    report.violations("utilization", problems)
    report.summary("utilization", not problems, "%.2f %% of the core of the L (%.1f of %.1f um2)" % (utilization, used, core_area))


def run(args, rules, report):
    settings = tcl_settings(args.settings, ["reserved_track_layers", "reserved_track_period", "reserved_track_index",
                                            "padding_signal_pins", "padding_sites", "clock_trunk_layers"])
    layers, sites, masters, lef_vias = read_lefs(args.lef)
    if not masters or not layers:
        raise DefError("no LEF masters or layers read")
    design = Design(masters, lef_vias, layers, sites)
    args.trunk_layers = settings["clock_trunk_layers"].replace("-", ",")
    low, high = settings["clock_trunk_layers"].split("-")
    if (design.level(low), design.level(high)) != (design.level(low), design.level(low) + 1):
        raise DefError("trunk layers %s are not two adjacent metals" % settings["clock_trunk_layers"])

    tracks = []
    reserved_layers = set(tcl_list(settings["reserved_track_layers"]))

    def on_net(name, text, widths, special):
        if "tracks" not in rules:
            return
        if not tracks:
            # tracks need the rows and die, which precede every net
            tracks.append(Tracks(design, settings, outline(design)))
        for layer, box, kind, element in route_shapes(text, design, widths, special, reserved_layers):
            tracks[0].check(name, layer, box, kind)

    read_def(args.def_file, design, on_net)
    core = outline(design)
    report.line("read %s: %d components, %d nets, %d rows, die %s x %s um with the notch corner at (%s, %s)" % (
        args.def_file, len(design.components), len(design.net_pins), len(design.rows), microns(design.width, design),
        microns(design.height, design), microns(design.notch[0], design), microns(design.notch[1], design)))

    if "trunk" in rules:
        check_trunk(args, design, report)
    if "padding" in rules:
        check_padding(args, design, settings, report)
    if "tracks" in rules:
        if not tracks:
            tracks.append(Tracks(design, settings, core))
        checker = tracks[0]
        # port shapes are shapes of their nets too
        for pin, (net, shapes) in design.pins.items():
            for layer, box in shapes:
                checker.check(net, layer, box, "pin")
        report.line("tracks rule: no wire, patch, via enclosure or pin of any net, signal or supply, may overlap the "
                    "centre line of a reserved track inside the L. Reserved: " + checker.describe())
        report.violations("tracks", checker.hits)
        report.summary("tracks", checker.checked > 0 and not checker.hits,
                       "%d shapes on %s checked, %d on reserved tracks" % (checker.checked, "/".join(sorted(checker.layers)),
                                                                            len(checker.hits)))
    if "utilization" in rules:
        check_utilization(args, design, core, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rules", default=",".join(RULES), help="comma-separated subset of " + ", ".join(RULES))
    parser.add_argument("--clock-ports", default="clk,reg_clk")
    parser.add_argument("--landing", type=float, required=True,
                        help="um around a pin's shapes in which a trunk net may use the layers below the trunk")
    parser.add_argument("--floorplan-report", help="outline.txt of the floorplan stage")
    parser.add_argument("--report", help="file for every violation")
    parser.add_argument("--show", type=int, default=20, help="violations printed per rule")
    args = parser.parse_args()
    rules = args.rules.split(",")
    unknown = [rule for rule in rules if rule not in RULES]
    if unknown:
        parser.error("unknown rules: " + ", ".join(unknown))
    report = Report(args.report, args.show)
    try:
        run(args, rules, report)
    except (DefError, OSError, KeyError, ValueError, IndexError, subprocess.CalledProcessError) as error:
        report.line("error: %s: %s" % (type(error).__name__, error))
        for rule in rules:
            if rule not in report.done:
                report.summary(rule, False, "not checked, the input could not be read")
        return 2
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
