#!/usr/bin/env python3
"""Checks the hand-off folder of ite: every listed file there and not empty,
SDCs that stand alone, an abstract that leaves the notch and the reserved
tracks open, and a manifest that matches the files."""

import argparse
import hashlib
import os
import re
import sys

from abstract_lef import DBU, blockages, die_outline, l_rects, lef_pins
from check_floorplan import tcl_settings

# What a hand-off SDC must not hold: the sign-off helper or its procs, a
# source, a Tcl variable or expression, a path from the root, or a library
# named on a driving cell.
SDC_FAULTS = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"\[\s*expr\b"), "holds an expression"),
    (re.compile(r"(^|[\s\"{\[])/[A-Za-z]"), "names a path"),
    (re.compile(r"-library\b"), "names a library"),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print("%s  %s%s" % ("PASS" if ok else "FAIL", what, (": " + detail) if detail else ""))


def sdc_faults(path):
    faults = []
    text = open(path).read()
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in SDC_FAULTS:
            if pattern.search(line):
                faults.append("line %d %s" % (number, what))
        # A $ inside braces is part of a name, as in the registers' names.
        if "$" in re.sub(r"\{[^{}]*\}", "", line):
            faults.append("line %d holds a variable" % number)
    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if not re.search(r"^%s\b" % needed, text, re.M):
            faults.append("no %s" % needed)
    return faults


def obstructions(lef_text):
    """[(layer, box)] of the obstruction block in database units."""
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", lef_text, re.S | re.M)
    found = []
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(round(float(v) * DBU) for v in words[1:5])))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(report, lef_path, def_path, reserved_layers, setback):
    lef_text = open(lef_path).read()
    def_text = open(def_path).read()
    (width, height, notch_x, notch_y), _ = l_rects(die_outline(def_text))
    notch = (notch_x, notch_y, width, height)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef_text)
    report.check(size and (round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU)) == (width, height),
                 "abstract size is the bounding box of the L", size.group(0) if size else "no SIZE")

    pins = lef_pins(lef_text)
    obs = obstructions(lef_text)
    report.check(bool(obs), "abstract has obstructions", "%d rectangles" % len(obs))
    in_notch = ["OBS %s %s" % (layer, box) for layer, box in obs if overlaps(box, notch)]
    in_notch += ["pin %s" % name for name, shapes in pins.items() for _, box in shapes if overlaps(box, notch)]
    report.check(not in_notch, "nothing of the abstract inside the notch", ", ".join(in_notch[:3]))

    reserved = blockages(def_text, reserved_layers)
    for layer in reserved_layers:
        tracks = reserved[layer]
        layer_obs = sorted(box for name, box in obs if name == layer)
        covered = [box for box in tracks if any(overlaps(box, other) for other in layer_obs)]
        report.check(tracks and not covered, "reserved %s tracks open in the abstract" % layer,
                     "%d tracks, %d under an obstruction" % (len(tracks), len(covered)))

    # From each pin set back from a notch edge to that edge, the pin's own
    # layer is free of obstruction.
    shut = []
    gaps = 0
    for name, shapes in pins.items():
        for layer, (x1, y1, x2, y2) in shapes:
            if x1 >= notch_x and notch_y - y2 == setback:
                gap = (x1, y2, x2, notch_y)
            elif y1 >= notch_y and notch_x - x2 == setback:
                gap = (x2, y1, notch_x, y2)
            else:
                continue
            gaps += 1
            if any(other == layer and (overlaps(box, gap) or overlaps(box, (x1, y1, x2, y2))) for other, box in obs):
                shut.append(name)
    report.check(gaps and not shut, "cipher pins and their gaps to the notch edge free of obstruction",
                 ", ".join(shut[:4]) if shut else "%d pins %.3f um from the edge" % (gaps, setback / DBU))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(report, folder, manifest, files):
    path = os.path.join(folder, manifest)
    if not os.path.isfile(path):
        report.check(False, "manifest %s" % manifest, "missing")
        return
    listed = {}
    for line in open(path):
        match = re.match(r"([0-9a-f]{64}|missing)\s+(\d+)\s+(\S+)$", line.strip())
        if match:
            listed[match.group(3)] = (match.group(1), int(match.group(2)))
    wrong = []
    for name in files:
        file_path = os.path.join(folder, name)
        if name not in listed:
            wrong.append("%s not listed" % name)
        elif listed[name][0] == "missing":
            wrong.append("%s missing when it was written" % name)
        elif os.path.isfile(file_path) and listed[name] != (sha256(file_path), os.path.getsize(file_path)):
            wrong.append("%s differs" % name)
    report.check(not wrong, "manifest lists every file with its sha256", ", ".join(wrong[:4]) or "%d files" % len(listed))
    text = open(path).read()
    build = re.search(r"^build: (\S.*)$", text, re.M)
    run = re.search(r"^sign-off run: (\S.*)$", text, re.M)
    report.check(build is not None and run is not None, "manifest names the build and its sign-off run",
                 run.group(1) if run else "no build or sign-off run line")


def check_layout_reports(report, folder, clock_reports, rules_report):
    """The layout checks' own verdicts: each clock report ends with a passed
    check, and the rules report has a PASS line and no FAIL for each rule."""
    for name in clock_reports:
        lines = open(os.path.join(folder, name)).read().strip().splitlines()
        last = lines[-1] if lines else ""
        faults = [line[len("check: "):] for line in lines if line.startswith("check: ")]
        report.check(re.match(r"clock check \w+ \w+ passed:", last) is not None and not faults,
                     "%s: clock check passed" % name, "; ".join(faults[:2]) or last[:100])
    if rules_report:
        text = open(os.path.join(folder, rules_report)).read()
        for rule in ("trunk", "padding", "tracks", "utilization"):
            verdicts = re.findall(r"^%s: (PASS|FAIL)\b(.*)$" % rule, text, re.M)
            failed = [detail for verdict, detail in verdicts if verdict == "FAIL"]
            report.check(verdicts and not failed, "%s: %s rule passed" % (rules_report, rule),
                         failed[0].strip()[:100] if failed else ("" if verdicts else "no verdict line"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--file", action="append", default=[], help="a file the folder must hold, not empty")
    parser.add_argument("--sdc", action="append", default=[], help="a listed SDC that must stand alone")
    parser.add_argument("--lef", help="the listed abstract")
    parser.add_argument("--def", dest="def_file", help="the DEF whose outline and reserved tracks the abstract must keep")
    parser.add_argument("--settings", help="layout settings, for the reserved track layers and the cipher pins' set-back")
    parser.add_argument("--manifest", help="the listed manifest")
    parser.add_argument("--clock-report", action="append", default=[], help="a listed clock check report that must pass")
    parser.add_argument("--rules-report", help="the listed report of the three rules and utilization, which must pass")
    args = parser.parse_args()
    report = Report()

    present = []
    for name in args.file:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            report.check(False, name, "missing")
        elif os.path.getsize(path) == 0:
            report.check(False, name, "empty")
        else:
            report.check(True, name, "%d bytes" % os.path.getsize(path))
            present.append(name)

    for name in args.sdc:
        if name in present:
            faults = sdc_faults(os.path.join(args.folder, name))
            report.check(not faults, "%s stands alone" % name, ", ".join(faults[:4]))

    if args.lef and args.lef in present:
        if not args.def_file or not os.path.isfile(args.def_file) or not args.settings:
            report.check(False, "abstract against the DEF and the settings", "no DEF %s or no settings" % args.def_file)
        else:
            settings = tcl_settings(args.settings, ["reserved_track_layers", "notch_pin_setback"])
            check_abstract(report, os.path.join(args.folder, args.lef), args.def_file,
                           settings["reserved_track_layers"].split("\x1f"), round(float(settings["notch_pin_setback"]) * DBU))

    check_layout_reports(report, args.folder, [name for name in args.clock_report if name in present],
                         args.rules_report if args.rules_report in present else None)

    if args.manifest:
        check_manifest(report, args.folder, args.manifest, [name for name in args.file if name != args.manifest])

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
