#!/usr/bin/env python3
"""Abstract LEF of ite for the chip: the router's abstract with its obstructions
redrawn over the L only, open over the reserved M6 and M7 tracks and in front
of the cipher pins."""

import argparse
import bisect
import re
import sys

DBU = 1000


def die_outline(def_text):
    points = re.search(r"DIEAREA(.*?);", def_text, re.S).group(1)
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]


def l_rects(points):
    """The die as two rectangles: the full-width south part and the part west of the notch."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    width, height = xs[-1], ys[-1]
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(points) != 6 or len(inner) != 1:
        raise SystemExit("the die is not an L: %s" % points)
    notch_x, notch_y = inner[0]
    return (width, height, notch_x, notch_y), [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]


def blockages(def_text, layers):
    found = {layer: [] for layer in layers}
    body = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.S | re.M)
    if body:
        for layer, *box in re.findall(r"- LAYER (\S+)\s.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      body.group(1)):
            if layer in found:
                found[layer].append(tuple(int(v) for v in box))
    return found


def layer_rules(tech_text):
    """Direction and minimum spacing of each routing layer, in database units."""
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", tech_text, re.S | re.M):
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        rules[name] = (direction, round(float(spacing.group(1)) * DBU) if spacing else 0)
    return rules


def subtract(rects, cut):
    """Rectangles less one cut, split into at most four pieces each."""
    cx1, cy1, cx2, cy2 = cut
    kept = []
    for x1, y1, x2, y2 in rects:
        if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
            kept.append((x1, y1, x2, y2))
            continue
        if y1 < cy1:
            kept.append((x1, y1, x2, cy1))
        if cy2 < y2:
            kept.append((x1, cy2, x2, y2))
        low, high = max(y1, cy1), min(y2, cy2)
        if x1 < cx1:
            kept.append((x1, low, cx1, high))
        if cx2 < x2:
            kept.append((cx2, low, x2, high))
    return kept


def lef_pins(lef_text):
    """{signal pin: [(layer, box)]} in database units."""
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1", lef_text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(v) * DBU) for v in words[1:5])))
        pins[name] = shapes
    return pins


def access_windows(pins, outline, rules):
    """Per layer, the strip between each pin set back from a notch edge and that edge, widened by the layer's spacing."""
    width, height, notch_x, notch_y = outline
    windows = {}
    for name, shapes in pins.items():
        for layer, (x1, y1, x2, y2) in shapes:
            spacing = rules.get(layer, (None, 0))[1]
            if x1 >= notch_x and y2 < notch_y and notch_y - y2 <= 2 * DBU:
                windows.setdefault(layer, []).append((name, (x1 - spacing, y1, x2 + spacing, notch_y)))
            elif y1 >= notch_y and x2 < notch_x and notch_x - x2 <= 2 * DBU:
                windows.setdefault(layer, []).append((name, (x1, y1 - spacing, notch_x, y2 + spacing)))
    return windows


def metal_in_windows(def_path, lef_paths, windows):
    """Routing and pin shapes of the block inside a window opened in the
    obstructions; a pin's own net may lie in the window in front of it."""
    from check_rules import Design, read_def, read_lefs as read_layout_lefs, route_shapes

    layers, sites, masters, lef_vias = read_layout_lefs(lef_paths)
    design = Design(masters, lef_vias, layers, sites)
    index = {}
    for layer, entries in windows.items():
        across = 1 if layers[layer]["direction"] == "HORIZONTAL" else 0
        ordered = sorted(entries, key=lambda entry: entry[1][across])
        widest = max(entry[1][across + 2] - entry[1][across] for entry in ordered)
        index[layer] = (across, [entry[1][across] for entry in ordered], ordered, widest)
    found = []
    counted = [0]

    def test(net, layer, box):
        if layer not in index:
            return
        counted[0] += 1
        across, lows, ordered, widest = index[layer]
        first = bisect.bisect_left(lows, box[across] - widest)
        for owner, window in ordered[first:bisect.bisect_left(lows, box[across + 2])]:
            if owner != net and box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]:
                found.append("%s %s %s in the window %s" % (net, layer, box, window))

    def on_net(name, text, widths, special):
        for layer, box, kind, element in route_shapes(text, design, widths, special, set(index)):
            test(name, layer, box)

    read_def(def_path, design, on_net)
    for pin, (net, shapes) in design.pins.items():
        for layer, box in shapes:
            test(net, layer, box)
    return counted[0], found


def microns(value):
    text = "%.3f" % (value / DBU)
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reserved-layers", default="M6 M7")
    parser.add_argument("--cell-lef", action="append", default=[],
                        help="technology, cell and macro LEFs, to read the DEF's metal against the windows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_text = open(args.lef).read()
    def_text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units or int(units.group(1)) != DBU:
        raise SystemExit("%s: database units are not %d a micron" % (args.def_file, DBU))
    rules = layer_rules(open(args.tech_lef).read())
    outline, l_shape = l_rects(die_outline(def_text))

    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", lef_text, re.S | re.M)
    if not obs:
        raise SystemExit("%s: no obstruction block" % args.lef)
    layers = re.findall(r"^\s*LAYER (\S+) ;", obs.group(1), re.M)

    # Each reserved track's blockage opens, widened across the track by the
    # layer's spacing: the block's own metal keeps that spacing from it.
    reserved = blockages(def_text, args.reserved_layers.split())
    windows = access_windows(lef_pins(lef_text), outline, rules)
    for layer, boxes in reserved.items():
        if not boxes:
            raise SystemExit("%s: no reserved-track blockages on %s" % (args.def_file, layer))
        direction, spacing = rules[layer]
        for x1, y1, x2, y2 in boxes:
            windows.setdefault(layer, []).append((None, (x1, y1 - spacing, x2, y2 + spacing) if direction == "HORIZONTAL"
                                                  else (x1 - spacing, y1, x2 + spacing, y2)))
    del def_text

    # The windows must hold none of the block's own metal, or the chip's
    # router would take them for free room.
    if args.cell_lef:
        shapes, inside = metal_in_windows(args.def_file, args.cell_lef, windows)
        if inside:
            raise SystemExit("%d shapes of the block inside the opened windows, first: %s" % (len(inside), inside[0]))
        print("abstract: %d shapes of the DEF on %s read, none inside a window" % (shapes, "/".join(sorted(windows))))
    cuts = {layer: [box for _, box in entries] for layer, entries in windows.items()}

    lines = ["  OBS"]
    for layer in layers:
        rects = list(l_shape)
        for cut in cuts.get(layer, []):
            rects = subtract(rects, cut)
        lines.append("    LAYER %s ;" % layer)
        for x1, y1, x2, y2 in sorted(rects, key=lambda r: (r[1], r[0])):
            lines.append("     RECT  %s %s %s %s ;" % tuple(microns(v) for v in (x1, y1, x2, y2)))
    lines.append("  END")
    text = lef_text[:obs.start()] + "\n".join(lines) + "\n" + lef_text[obs.end():]
    text = re.sub(r"^# generated-by:.*\n", "", text, flags=re.M)
    text = "# Abstract of ite for chip integration, written by scripts/abstract_lef.py from the routed block\n" + text
    with open(args.out, "w") as handle:
        handle.write(text)
    print("abstract: obstructions over the L on %d layers, %s reserved tracks open, %d pin access windows"
          % (len(layers), " and ".join("%d on %s" % (len(reserved[layer]), layer) for layer in reserved),
             sum(1 for entries in windows.values() for owner, _ in entries if owner is not None)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
