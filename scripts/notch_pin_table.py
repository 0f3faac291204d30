#!/usr/bin/env python3
"""Table of the cipher pins along the notch, laid out as the pin script places them."""

import argparse
import math
import re
import sys

from check_floorplan import tcl_list, tcl_settings

BEGIN = ".. notch pin table begin"
END = ".. notch pin table end"
HEADER = ("pins", "edge", "offset (um)", "pitch (um)", "layer", "direction at ite", "bit order")
EDGES = {"notch_south": "notch south", "notch_west": "notch west"}


def track_grids(path):
    """{(layer, axis): (offset, pitch)} in microns from the platform's track script."""
    grids = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        for axis in "xy":
            grids.setdefault((words[1], axis), (float(options["-%s_offset" % axis]), float(options["-%s_pitch" % axis])))
    return grids


def layer_width(path, layer):
    text = open(path).read()
    body = re.search(r"^LAYER %s\s*$(.*?)^END %s" % (layer, layer), text, re.S | re.M)
    if not body:
        raise SystemExit("%s: no layer %s" % (path, layer))
    return float(re.search(r"^\s*WIDTH ([\d.]+) ;", body.group(1), re.M).group(1))


def port_directions(path):
    directions = {}
    for line in open(path):
        match = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]+\])?\s*(\w+)\s*,?\s*(?://.*)?$", line)
        if match:
            directions[match.group(2)] = match.group(1)
    return directions


def port_directions_of(name, directions):
    return directions[split_bit(name)[0]]


def snap(value, grid):
    """Nearest track, in whole nanometres, rounding halves away from zero as Tcl does."""
    offset, pitch = (round(v * 1000) for v in grid)
    position = round(value * 1000)
    steps = (position - offset) / pitch
    steps = math.floor(steps + 0.5) if steps >= 0 else math.ceil(steps - 0.5)
    return offset + steps * pitch


def place(settings, grids, widths):
    """Each cipher pin's edge, centre offset from the notch corner and box, in nanometres."""
    outline = [float(v) for v in settings["frozen_outline"].split()]
    if len(outline) != 4:
        raise SystemExit("flow/settings.tcl has no frozen outline")
    width, height, notch_x, notch_y = (round(v * 1000) for v in outline)
    avoid = round(float(settings["pin_corner_avoidance"]) * 1000)
    pitch = round(float(settings["notch_pin_pitch"]) * 1000)
    length = round(float(settings["notch_pin_length"]) * 1000)
    setback = round(float(settings["notch_pin_setback"]) * 1000)
    vertical, horizontal = settings["vertical_pin_layer"], settings["horizontal_pin_layer"]
    half = length // 2 + setback
    x, y = notch_x + avoid, notch_y + avoid
    pins = []
    for name in tcl_list(settings["notch_pin_order"]):
        if x <= width - avoid:
            centre = snap(x / 1000, grids[(vertical, "x")])
            w = round(widths[vertical] * 1000)
            box = (centre - w // 2, notch_y - half - length // 2, centre + w // 2, notch_y - half + length // 2)
            pins.append((name, "notch_south", centre - notch_x, vertical, box))
            x += pitch
        elif y <= height - avoid:
            centre = snap(y / 1000, grids[(horizontal, "y")])
            w = round(widths[horizontal] * 1000)
            box = (notch_x - half - length // 2, centre - w // 2, notch_x - half + length // 2, centre + w // 2)
            pins.append((name, "notch_west", centre - notch_y, horizontal, box))
            y += pitch
        else:
            raise SystemExit("notch edges are full at pin %s" % name)
    return pins


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def rows(pins, directions, pitch):
    """Runs of one bus with consecutive bits at the pin pitch on one edge become one row."""
    groups = []
    for name, edge, offset, layer, _ in pins:
        base, bit = split_bit(name)
        last = groups[-1] if groups else None
        if (last and bit is not None and last["base"] == base and last["edge"] == edge and last["layer"] == layer
                and last["bits"][-1] is not None and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][1] - last["bits"][0])
                and offset - last["offsets"][-1] == pitch):
            last["bits"].append(bit)
            last["offsets"].append(offset)
            continue
        if base not in directions:
            raise SystemExit("cipher pin %s is not a port of the RTL top" % name)
        groups.append({"base": base, "edge": edge, "layer": layer, "bits": [bit], "offsets": [offset],
                       "direction": directions[base]})
    table = []
    for group in groups:
        bits, offsets = group["bits"], group["offsets"]
        if bits[0] is None:
            pins_text, order, offset, step = group["base"], "", "%.3f" % (offsets[0] / 1000), ""
        elif len(bits) == 1:
            pins_text, order, offset, step = "%s[%d]" % (group["base"], bits[0]), "", "%.3f" % (offsets[0] / 1000), ""
        else:
            pins_text = "%s[%d:%d]" % (group["base"], max(bits), min(bits))
            order = "bit %d nearest the corner" % bits[0]
            offset = "%.3f to %.3f" % (offsets[0] / 1000, offsets[-1] / 1000)
            step = "%.3f" % (pitch / 1000)
        table.append(("``%s``" % pins_text, EDGES[group["edge"]], offset, step, group["layer"], group["direction"], order))
    return table


def render(table, sources):
    lines = [BEGIN, "", "The table below is generated by ``scripts/notch_pin_table.py`` from", "%s." % sources,
             "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [HEADER] + table:
        lines.append("   * - " + row[0])
        lines.extend(("     - " + cell).rstrip() for cell in row[1:])
    lines += ["", END]
    return "\n".join(lines) + "\n"


def parse(text):
    """Rows of the generated table in a document, as tuples of cell text."""
    match = re.search(r"^%s$(.*?)^%s$" % (re.escape(BEGIN), re.escape(END)), text, re.S | re.M)
    if not match:
        raise ValueError("no notch pin table between '%s' and '%s'" % (BEGIN, END))
    found = []
    for item in re.split(r"^   \* - ", match.group(1), flags=re.M)[1:]:
        cells = [item.split("\n", 1)[0]] + re.findall(r"^     -(?: (.*))?$", item, re.M)
        found.append(tuple(cell.strip() for cell in cells))
    if not found or found[0] != HEADER:
        raise ValueError("notch pin table header is not %s" % (HEADER,))
    return found[1:]


def expand(table):
    """{pin: (edge, offset um, layer, direction)} from the rows of the table."""
    edges = {text: key for key, text in EDGES.items()}
    pins = {}
    for row in table:
        if len(row) != len(HEADER):
            raise ValueError("notch pin table row has %d cells: %s" % (len(row), row))
        name, edge, offset, step, layer, direction, order = row
        name = name.strip("`")
        if edge not in edges or direction not in ("input", "output"):
            raise ValueError("notch pin table row not read: %s" % (row,))
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
        if not bus:
            pins[name] = (edges[edge], float(offset), layer, direction)
            continue
        first, last = (float(v) for v in offset.split(" to "))
        high, low = int(bus.group(2)), int(bus.group(3))
        start = int(re.match(r"bit (\d+) nearest the corner$", order).group(1))
        bits = list(range(low, high + 1)) if start == low else list(range(high, low - 1, -1))
        if abs(first + (len(bits) - 1) * float(step) - last) > 0.0005:
            raise ValueError("notch pin table row %s: %s at a pitch of %s does not end at %s" % (name, first, step, last))
        for index, bit in enumerate(bits):
            pins["%s[%d]" % (bus.group(1), bit)] = (edges[edge], first + index * float(step), layer, direction)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("doc", help="document that holds the table")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tracks", required=True, help="the platform's track script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rtl", required=True, help="the RTL top, for the port directions")
    parser.add_argument("--check", action="store_true", help="fail if the document's table is not the one generated")
    parser.add_argument("--csv", help="write every pin with its box in um to this file instead of the document")
    args = parser.parse_args()

    names = ["frozen_outline", "pin_corner_avoidance", "notch_pin_pitch", "notch_pin_length", "notch_pin_setback",
             "notch_pin_order", "vertical_pin_layer", "horizontal_pin_layer"]
    settings = tcl_settings(args.settings, names)
    widths = {layer: layer_width(args.tech_lef, layer) for layer in (settings["vertical_pin_layer"], settings["horizontal_pin_layer"])}
    pins = place(settings, track_grids(args.tracks), widths)
    directions = port_directions(args.rtl)
    table = rows(pins, directions, round(float(settings["notch_pin_pitch"]) * 1000))
    block = render(table, "``flow/pins/notch_pins.tcl`` and the outline in ``flow/settings.tcl``")

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("pin,edge,offset_um,layer,direction,x1_um,y1_um,x2_um,y2_um\n")
            for name, edge, offset, layer, box in pins:
                handle.write("%s,%s,%.3f,%s,%s,%s\n" % (name, EDGES[edge], offset / 1000, layer,
                                                        port_directions_of(name, directions),
                                                        ",".join("%.3f" % (v / 1000) for v in box)))
        print("notch pins: %d written to %s" % (len(pins), args.csv))
        return 0

    text = open(args.doc).read()
    match = re.search(r"^%s$.*?^%s$\n" % (re.escape(BEGIN), re.escape(END)), text, re.S | re.M)
    if not match:
        print("%s: no notch pin table between '%s' and '%s'" % (args.doc, BEGIN, END))
        return 1
    if args.check:
        if match.group(0) != block:
            print("%s: the notch pin table differs from the pin script; run scripts/notch_pin_table.py" % args.doc)
            return 1
        print("notch pin table: %d rows, %d pins, as the pin script places them" % (len(table), len(pins)))
        return 0
    with open(args.doc, "w") as handle:
        handle.write(text[:match.start()] + block + text[match.end():])
    print("notch pin table: %d rows, %d pins written to %s" % (len(table), len(pins), args.doc))
    return 0


if __name__ == "__main__":
    sys.exit(main())
