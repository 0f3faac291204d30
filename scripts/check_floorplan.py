#!/usr/bin/env python3
"""Holds a placed DEF of ite and the layout settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def tcl_settings(path, names):
    script = "set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : {}}]\n"
    script += "source {%s}\n" % path
    for name in names:
        script += 'puts "%s\\t[join [set %s] \\x1f]"\n' % (name, name)
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit("settings lack " + ", ".join(missing))
    return values


def tcl_list(text):
    return text.split("\x1f")


def read_lefs(paths):
    """Sizes and classes of masters, pin directions, and fixed vias' shapes per layer."""
    masters = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", direction.group(1) if direction else "INPUT")
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).strip() if kind else "CORE",
                "pins": pins,
            }
        for match in re.finditer(r"^VIA (\S+) Default(.*?)^END \1", text, re.S | re.M):
            shapes = defaultdict(list)
            for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)", match.group(2)):
                for rect in re.findall(r"RECT ([^;]+);", rects):
                    shapes[layer].append(tuple(float(v) for v in rect.split()))
            vias[match.group(1)] = shapes
    return masters, vias


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(block):
    for item in block.split(";"):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
        self.die = [(float(x) / self.dbu, float(y) / self.dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x0 = float(x) / self.dbu
            self.rows.append((x0, float(y) / self.dbu, x0 + int(count) * float(step) / self.dbu))
        self.tracks = defaultdict(list)
        for axis, start, count, step, layers in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
            for layer in layers.split():
                self.tracks[(layer, axis)].append((int(start), int(count), int(step)))
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            match = re.match(r"(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                place = (float(x) / self.dbu, float(y) / self.dbu) if x is not None else None
                self.components[name] = (master, status, place, orient)
        self.pins = {}
        self.pin_directions = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[0]
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            if direction:
                self.pin_directions[name] = direction.group(1).lower()
            layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+ (?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
            net = re.search(r"\+ NET (\S+)", item)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(layer.group(i)) for i in range(2, 6)]
                self.pins[name] = (layer.group(1), ((x + box[0]) / self.dbu, (y + box[1]) / self.dbu,
                                                    (x + box[2]) / self.dbu, (y + box[3]) / self.dbu), net.group(1) if net else name)
            else:
                self.pins[name] = (None, None, net.group(1) if net else name)
        self.blockages = defaultdict(list)
        for item in statements(section(text, "BLOCKAGES")):
            match = re.match(r"LAYER (\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
            if match:
                self.blockages[match.group(1)].append(tuple(int(match.group(i)) for i in range(2, 6)))
        self.vias = {}
        for item in statements(section(text, "VIAS")):
            self.vias[item.split()[0]] = item
        self.special = defaultdict(list)
        for item in statements(section(text, "SPECIALNETS")):
            self.special[item.split()[0]].append(item)
        self.nets = {}
        self.net_rules = {}
        for item in statements(section(text, "NETS")):
            name = item.split()[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
            if rule:
                self.net_rules[name] = rule.group(1)


class Report:
    def __init__(self, pending=()):
        self.failed = 0
        self.passed = 0
        self.opened = 0
        self.pending = set(pending)

    def check(self, ok, what, detail="", key=None):
        """A miss whose key stands in the pending list is open, not failed,
        and a pending key whose check passes is a fault of the list."""
        detail = (": " + detail) if detail else ""
        if key in self.pending and ok:
            self.failed += 1
            print("FAIL  %s%s, but signoff/pending still lists %s" % (what, detail, key))
        elif key in self.pending:
            self.opened += 1
            print("OPEN  %s%s (%s in signoff/pending)" % (what, detail, key))
        elif ok:
            self.passed += 1
            print("PASS  %s%s" % (what, detail))
        else:
            self.failed += 1
            print("FAIL  %s%s" % (what, detail))

    def note(self, text):
        print("NOTE  " + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stitched", action="store_true", help="require the scan chains to be stitched")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet: skip the core edge and halo checks on them")
    parser.add_argument("--notch-table", help="document whose notch pin table the cipher pins must match")
    parser.add_argument("--pending", help="pending list whose own keys mark misses as open")
    args = parser.parse_args()

    pending = []
    if args.pending:
        with open(args.pending) as handle:
            pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

    names = ["target_utilization", "width_over_height", "notch_x_fraction", "notch_y_fraction", "core_margin_rows",
             "core_margin_sites", "macro_orientations", "data_macro", "tag_macro", "root_macro", "plq_macro",
             "data_row_west", "data_row_orientations", "macro_halo", "horizontal_pin_layer", "vertical_pin_layer",
             "clock_pin", "ch_in_west", "south_west_split", "notch_pin_order", "notch_pin_setback", "scan_enable_port",
             "scan_chain_count",
             "reserved_track_layers", "reserved_track_period", "reserved_track_index", "signal_layers",
             "clock_trunk_layers", "clock_trunk_rule", "padding_sites", "padding_signal_pins"]
    settings = tcl_settings(args.settings, names)
    masters, lef_vias = read_lefs(args.lef)
    design = Def(args.def_file)
    report = Report(pending)

    # outline
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    width, height = xs[-1], ys[-1]
    inner = [(x, y) for x, y in design.die if 0 < x < width and 0 < y < height]
    report.check(len(design.die) == 6 and len(inner) == 1 and xs[0] == 0 and ys[0] == 0, "die is an L", str(design.die))
    if len(inner) != 1:
        return finish(report)
    notch_x, notch_y = inner[0]
    report.check(abs(width / height - float(settings["width_over_height"])) < 0.01, "W/H", "%.4f" % (width / height))
    report.check(abs(notch_x / width - float(settings["notch_x_fraction"])) < 0.005
                 and abs(notch_y / height - float(settings["notch_y_fraction"])) < 0.005,
                 "notch corner", "(%.3f, %.3f) of %.3f x %.3f" % (notch_x, notch_y, width, height))

    def in_l(x, y):
        return 0 <= x <= width and 0 <= y <= height and not (x > notch_x and y > notch_y)

    # core of the L and utilization over it
    site = 0.054
    row = 0.27
    margin_x = int(settings["core_margin_sites"]) * site
    margin_y = int(settings["core_margin_rows"]) * row
    core_area = (width - 2 * margin_x) * (notch_y - 2 * margin_y) + (notch_x - 2 * margin_x) * (height - notch_y)
    area = 0.0
    unknown = set()
    cells = {}
    for name, (master, status, place, orient) in design.components.items():
        info = masters.get(master)
        if info is None:
            unknown.add(master)
            continue
        w, h = info["size"]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        cells[name] = (master, info, place, orient, w, h)
        if "FILLER" in master or master.startswith("DECAP"):
            continue
        area += w * h
    report.check(not unknown, "every master has a LEF view", ", ".join(sorted(unknown)[:5]))
    utilization = area / core_area
    target = float(settings["target_utilization"])
    report.check(target - 0.01 <= utilization <= target + 0.08, "utilization over the L",
                 "%.2f %% of %.1f um2 (target %.0f %%, up to 8 points for scan and repair)" % (100 * utilization, core_area, 100 * target),
                 key="floorplan_utilization")

    # keep-outs: everything on the L, rows and cells clear of the notch, cells clear of macro halos
    halo = float(settings["macro_halo"])
    macros = {n: c for n, c in cells.items() if c[1]["class"].startswith("BLOCK")}
    # Before legalization a standard cell may still straddle the L's edge, so
    # global placement holds only macros and unplaced cells to the L here.
    outside = [n for n, (m, i, p, o, w, h) in cells.items()
               if (not args.global_placement or i["class"].startswith("BLOCK") or p is None)
               and (p is None or not (in_l(p[0], p[1]) and in_l(p[0] + w, p[1] + h) and in_l(p[0] + w, p[1]) and in_l(p[0], p[1] + h)))]
    report.check(not outside, "every instance placed on the L" if not args.global_placement else "every macro placed on the L",
                 ", ".join(outside[:5]))
    notch_rows = [r for r in design.rows if r[2] > notch_x + 1e-6 and r[1] + row > notch_y + 1e-6]
    report.check(not notch_rows, "no rows in the notch", str(notch_rows[:3]))
    core_out = [n for n, (m, i, p, o, w, h) in cells.items() if not i["class"].startswith("BLOCK") and p is not None and
                (p[0] < margin_x - 1e-6 or p[1] < margin_y - 1e-6 or p[0] + w > width - margin_x + 1e-6 or p[1] + h > height - margin_y + 1e-6
                 or (p[0] + w > notch_x - margin_x + 1e-6 and p[1] + h > notch_y - margin_y + 1e-6))]
    if args.global_placement:
        report.note("global placement: standard cells not held to the core edge and the macro halos before legalization")
    else:
        report.check(not core_out, "standard cells inside the core of the L", ", ".join(core_out[:5]))
    in_halo = []
    for name, (m, i, p, o, w, h) in cells.items():
        if i["class"].startswith("BLOCK") or p is None:
            continue
        for macro, (mm, mi, mp, mo, mw, mh) in macros.items():
            if p[0] < mp[0] + mw + halo - 1e-3 and mp[0] - halo + 1e-3 < p[0] + w and p[1] < mp[1] + mh + halo - 1e-3 and mp[1] - halo + 1e-3 < p[1] + h:
                in_halo.append(name)
                break
    if not args.global_placement:
        report.check(not in_halo, "macro halos free of cells", ", ".join(in_halo[:5]))

    # macros
    allowed = set(tcl_list(settings["macro_orientations"]))
    bad = ["%s %s" % (n, ORIENT.get(c[3], c[3])) for n, c in macros.items() if ORIENT.get(c[3], c[3]) not in allowed]
    report.check(macros and not bad, "macro orientations R0, MX, MY, R180 only", ", ".join(bad))

    def of_kind(spec):
        master, pattern = tcl_list(spec)[:2]
        return sorted((c[2][0], n, c) for n, c in macros.items() if c[0] == master and re.search(pattern, n))

    data = of_kind(settings["data_macro"])
    orients = [ORIENT.get(c[3]) for _, _, c in data]
    report.check(len(data) == 4 and orients == tcl_list(settings["data_row_orientations"]), "data macros as two mirrored pairs",
                 " ".join(map(str, orients)))
    row_ok = all(c[2][0] >= float(settings["data_row_west"]) - 0.1 and c[2][0] + c[4] <= notch_x - margin_x + 1e-6
                 and c[2][1] + c[5] >= height - margin_y - row for _, _, c in data)
    report.check(bool(data) and row_ok, "data row against the north edge, between x = %s and the notch" % settings["data_row_west"])
    strip = of_kind(settings["root_macro"]) + of_kind(settings["tag_macro"])
    report.check(len(strip) == 5 and all(c[2][0] + c[4] <= float(settings["data_row_west"]) and c[2][1] > notch_y - margin_y
                                         for _, _, c in strip), "tags and root on the west strip, north of the notch height")
    plqs = of_kind(settings["plq_macro"])
    report.check(len(plqs) >= 3 and all(c[2][1] + c[5] <= notch_y and c[2][0] >= 40 for _, _, c in plqs),
                 "register files in a row along the south half", "%d found" % len(plqs))

    # pins
    horizontal, vertical = settings["horizontal_pin_layer"], settings["vertical_pin_layer"]

    setback = float(settings["notch_pin_setback"])

    def edge(box):
        lx, ly, ux, uy = box
        if lx <= 1e-3:
            return "west"
        if ux >= width - 1e-3:
            return "east"
        if ly <= 1e-3:
            return "south"
        if uy >= height - 1e-3:
            return "north"
        if abs(uy - notch_y) <= setback + 1e-3 and lx >= notch_x:
            return "notch_south"
        if abs(ux - notch_x) <= setback + 1e-3 and ly >= notch_y:
            return "notch_west"
        return "inside"

    rules = [
        ("fe_*", ("west",), None), ("rst_n", ("west",), None), (settings["clock_pin"], ("west",), None),
        ("ch_in_*", ("south",), lambda b: b[0] >= float(settings["ch_in_west"])),
        ("ch_mreq_*", ("south",), lambda b: b[2] <= float(settings["south_west_split"])),
        ("ch_wb_*", ("south",), lambda b: b[2] <= float(settings["south_west_split"])),
        ("cph_*", ("notch_south", "notch_west"), None),
        ("rp_*", ("north",), lambda b: b[2] <= float(settings["data_row_west"])),
        ("reg_clk", ("north",), None), ("reg_rst_n", ("north",), None),
        ("scan_*", ("east",), lambda b: b[3] <= notch_y),
    ]
    import fnmatch
    unplaced = [n for n, p in design.pins.items() if p[1] is None and n not in ("VDD", "VSS")]
    report.check(not unplaced, "every port has a pin", ", ".join(unplaced[:5]))
    covered = set()
    for pattern, edges, extra in rules:
        found = [n for n in design.pins if fnmatch.fnmatchcase(n, pattern) and design.pins[n][1] is not None]
        wrong = []
        for name in found:
            layer, box, _ = design.pins[name]
            where = edge(box)
            wanted_layer = vertical if where in ("south", "north", "notch_south") else horizontal
            if where not in edges or (extra and not extra(box)) or layer != wanted_layer:
                wrong.append("%s %s %s" % (name, where, layer))
        covered.update(found)
        report.check(found and not wrong, "pins %s on %s" % (pattern, "/".join(edges)), ", ".join(wrong[:4]) or "%d pins" % len(found))
    stray = [n for n in design.pins if n not in covered and n not in ("VDD", "VSS")]
    report.check(not stray, "every signal pin under a side rule", ", ".join(stray[:5]))
    clock = design.pins.get(settings["clock_pin"], (None, None, None))[1]
    report.check(clock is not None and abs((clock[1] + clock[3]) / 2 - height / 2) <= 1.0, "clock pin at mid-height")

    def along(box):
        if edge(box) == "notch_south":
            return (box[0] + box[2]) / 2 - notch_x
        return (width - notch_x) + (box[1] + box[3]) / 2 - notch_y

    order = tcl_list(settings["notch_pin_order"])
    positions = [along(design.pins[n][1]) for n in order if n in design.pins and design.pins[n][1] is not None]
    report.check(len(positions) == len(order) and all(a < b for a, b in zip(positions, positions[1:])),
                 "cipher pins in the written order from the notch corner", "%d of %d" % (len(positions), len(order)))

    if args.notch_table:
        check_notch_table(report, args.notch_table, design, edge, (notch_x, notch_y), setback)

    # scan
    pin_net = {}
    for net, conns in design.nets.items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net
    flops = [n for n, c in cells.items() if re.match(r"(DFF|SDF)", c[0])]
    plain = [n for n in flops if not cells[n][0].startswith("SDF")]
    report.check(flops and not plain, "every flop is a scan flop", "%d flops, %d plain: %s" % (len(flops), len(plain), ", ".join(plain[:3])))
    scan = [n for n in flops if n not in plain]
    driver = {}
    for net, conns in design.nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                if pin in design.pins and design.pins[pin][1] is not None and not design.pins[pin][2] is None:
                    if pin.startswith("scan_in") or pin == settings["scan_enable_port"]:
                        driver[net] = ("PIN", pin)
            elif inst in cells and cells[inst][1]["pins"].get(pin, ("", "INPUT"))[1] == "OUTPUT":
                driver[net] = (inst, pin)

    def source(net):
        """The pin that drives a net, looking back through the buffers and
        inverter pairs that repair added; an odd number of inverters counts
        as no source."""
        inverted = False
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN" or not re.match(r"(BUF|HB|INV|CKINV)", cells[inst][0]):
                return (None, None) if inverted else (inst, pin)
            inverted ^= "INV" in cells[inst][0]
            net = pin_net.get((inst, "A"))
        return (None, None)

    enable = ("PIN", settings["scan_enable_port"])
    off_enable = [n for n in scan if source(pin_net.get((n, "SE"))) != enable]
    report.check(scan and not off_enable, "SE of every scan flop on %s" % settings["scan_enable_port"], ", ".join(off_enable[:3]))
    looped = [n for n in scan if source(pin_net.get((n, "SI"))) == (n, "QN")]
    heads = [n for n in scan if source(pin_net.get((n, "SI")))[0] == "PIN"]
    if not heads and not args.stitched:
        report.note("chains not stitched yet: %d of %d SI pins loop to their own QN, the rest to nets that repair rebuilt"
                    % (len(looped), len(scan)))
    else:
        report.check(not looped and len(heads) == int(settings["scan_chain_count"]), "%s scan chains" % settings["scan_chain_count"],
                     "%d chain heads, %d flops still looped" % (len(heads), len(looped)))

    # routing layers and reserved tracks
    report.check(settings["signal_layers"].split("-")[-1] == "M7", "signals route no higher than M7", settings["signal_layers"])
    report.check(settings["clock_trunk_layers"] == "M6-M7", "clock trunk layers M6-M7", settings["clock_trunk_layers"])
    trunk = [n for n, r in design.net_rules.items() if r == settings["clock_trunk_rule"]]
    clock_nets = [design.pins[p][2] for p in (settings["clock_pin"], "reg_clk") if p in design.pins]
    report.check(all(n in trunk for n in clock_nets), "clock port nets carry the trunk rule", ", ".join(clock_nets))
    period, index = int(settings["reserved_track_period"]), int(settings["reserved_track_index"])
    dbu = design.dbu
    for layer in tcl_list(settings["reserved_track_layers"]):
        axis = "Y" if layer in ("M2", "M4", "M6", "M8") else "X"
        grids = design.tracks.get((layer, axis))
        if not grids:
            report.check(False, "tracks of %s" % layer)
            continue
        start, count, step = grids[0]
        origin = (margin_y if axis == "Y" else margin_x) * dbu
        first = -(-(origin - start) // step)
        reserved = [start + k * step for k in range(count) if (k - first) % period == index]
        spans = defaultdict(list)
        other = 0
        for box in design.blockages.get(layer, []):
            center = (box[1] + box[3]) // 2 if axis == "Y" else (box[0] + box[2]) // 2
            if (center - start) % step or ((center - start) // step - first) % period != index:
                other += 1
                continue
            spans[center].append((box[0], box[2]) if axis == "Y" else (box[1], box[3]))
        missing = []
        for center in reserved:
            c = center / dbu
            end = (notch_x if c > notch_y else width) if axis == "Y" else (notch_y if c > notch_x else height)
            reach = 0
            for low, high in sorted(spans.get(center, [])):
                if low <= reach:
                    reach = max(reach, high)
            if reach < end * dbu - 1:
                missing.append(c)
        report.check(reserved and not missing and not other, "%s tracks 3 mod 4 held by blockages over the L" % layer,
                     "%d tracks, %d not held, %d other blockages" % (len(reserved), len(missing), other))
        # supply shapes on this layer must keep off the reserved tracks
        half = 16 if layer in ("M6", "M7") else 0
        reserved_sorted = sorted(reserved)
        hits = 0
        for net, items in design.special.items():
            for item in items:
                for box in supply_shapes(item, layer, design, lef_vias):
                    low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
                    for center in reserved_sorted:
                        if center + half > low and center - half < high:
                            hits += 1
                            break
                        if center - half >= high:
                            break
        report.check(hits == 0, "supply wires and vias on %s keep off the reserved tracks" % layer, "%d shapes on them" % hits)

    return finish(report)


def check_notch_table(report, path, design, edge, corner, setback):
    """Every cipher pin on the edge, offset, layer and direction of the table, and set back from the notch edge."""
    from notch_pin_table import expand, parse
    what = "cipher pins as the table in %s" % path
    try:
        table = expand(parse(open(path).read()))
    except (OSError, ValueError, AttributeError) as error:
        report.check(False, what, str(error))
        return
    notch_x, notch_y = corner
    wrong = []
    for name in sorted(set(table) | {n for n in design.pins if n.startswith("cph_")}):
        if name not in table:
            wrong.append("%s is not in the table" % name)
            continue
        wanted_edge, wanted_offset, wanted_layer, wanted_direction = table[name]
        layer, box, _ = design.pins.get(name, (None, None, None))
        if box is None:
            wrong.append("%s has no pin" % name)
            continue
        where = edge(box)
        if where == "notch_south":
            offset, gap = (box[0] + box[2]) / 2 - notch_x, notch_y - box[3]
        elif where == "notch_west":
            offset, gap = (box[1] + box[3]) / 2 - notch_y, notch_x - box[2]
        else:
            wrong.append("%s on the %s edge, table %s" % (name, where, wanted_edge))
            continue
        faults = []
        if where != wanted_edge:
            faults.append("edge %s, table %s" % (where, wanted_edge))
        if abs(offset - wanted_offset) > 0.0005:
            faults.append("offset %.3f, table %.3f" % (offset, wanted_offset))
        if layer != wanted_layer:
            faults.append("layer %s, table %s" % (layer, wanted_layer))
        if design.pin_directions.get(name) != wanted_direction:
            faults.append("direction %s, table %s" % (design.pin_directions.get(name), wanted_direction))
        if abs(gap - setback) > 0.0005:
            faults.append("set-back %.3f, not %.3f" % (gap, setback))
        if faults:
            wrong.append("%s %s" % (name, ", ".join(faults)))
    report.check(not wrong, what, "; ".join(wrong[:4]) + (" and %d more" % (len(wrong) - 4) if len(wrong) > 4 else "")
                 if wrong else "%d pins" % len(table))


def supply_shapes(item, layer, design, lef_vias):
    """Boxes in database units of one special net's wires and via metal on a layer."""
    boxes = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", item):
        match = re.match(r"\s*(\S+)\s+(\d+)(.*)", segment, re.S)
        if not match:
            continue
        seg_layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
        via = re.search(r"\)\s*(\w+)\s*$", rest.strip())
        coords = []
        for x, y in points:
            px = coords[-1][0] if x == "*" else int(x)
            py = coords[-1][1] if y == "*" else int(y)
            coords.append((px, py))
        if seg_layer == layer and width and len(coords) >= 2:
            (x1, y1), (x2, y2) = coords[0], coords[1]
            half = width // 2
            if y1 == y2:
                boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        if via and coords:
            x, y = coords[-1]
            for box in via_metal(via.group(1), layer, design, lef_vias):
                boxes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    return boxes


def via_metal(name, layer, design, lef_vias):
    if name in lef_vias:
        return [tuple(int(round(v * design.dbu)) for v in rect) for rect in lef_vias[name].get(layer, [])]
    text = design.vias.get(name)
    if not text:
        return []
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if layers and layer in (layers.group(1), layers.group(3)):
        cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
        spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
        enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = cols * cut[0] + (cols - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        ex, ey = enclosure[0:2] if layer == layers.group(1) else enclosure[2:4]
        return [(-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey)]
    boxes = []
    for match in re.finditer(r"(?:\+ RECT|RECT) (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if match.group(1) == layer:
            boxes.append(tuple(int(match.group(i)) for i in range(2, 6)))
    return boxes


def finish(report):
    print("%d passed, %d open, %d failed" % (report.passed, report.opened, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
