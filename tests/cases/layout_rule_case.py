#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one planted rule violation and prints the
text that the rule check must report for it."""

import argparse
import re
import sys

CASES = ("trunk_low_wire", "padding_abutted", "tracks_signal_wire", "tracks_supply_via", "layer_unknown")

# reserved M6/M7 tracks: index 3 mod 4 from the core origin
PERIOD = 4
INDEX = 3


def master_widths(paths):
    widths = {}
    for path in paths:
        with open(path) as handle:
            for name, width in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY", handle.read(), re.S | re.M):
                widths[name] = float(width)
    return widths


def reserved_centre(tracks, layer, axis, core_origin, near):
    origin, count, step = tracks[(layer, axis)]
    first = -(-(core_origin - origin) // step)
    k = max(0, (near - origin) // step)
    while (k - first) % PERIOD != INDEX:
        k += 1
    return origin + k * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    widths = master_widths(args.lef)

    tracks = {}
    core = [None, None]
    dbu = None
    section = None
    net = None
    done = None
    marker = None
    clock = routed = False
    with open(args.def_file) as source, open(args.out_file, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = int(words[3])
            elif words[:1] == ["TRACKS"]:
                tracks[(words[-2], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[:1] == ["ROW"] and core[0] is None:
                core = [int(words[3]), int(words[4])]
            elif words[:1] and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None

            # a long M6 run of the clock port's net moved to M4
            if args.case == "trunk_low_wire" and section == "NETS" and not done:
                if words[:2] == ["-", "clk"]:
                    net = "clk"
                elif words[:1] == ["-"]:
                    net = None
                match = re.match(r"(\s*NEW )M6( \( -?\d+ -?\d+ \) \( (?:-?\d+|\*) (?:-?\d+|\*) \).*)", line)
                if net == "clk" and match:
                    line = match.group(1) + "M4" + match.group(2) + "\n"
                    done = True
                    marker = "net clk: shape M4"

            # a tap cell against the left side of the first scan flop
            if args.case == "padding_abutted" and section == "COMPONENTS" and not done:
                match = re.match(r"\s*- (\S+) (SDFH\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    tap = "TAPCELL_ASAP7_75t_L"
                    left = int(x) - int(round(widths[tap] * dbu))
                    line += "    - case_abutted %s + SOURCE USER + PLACED ( %d %s ) %s ;\n" % (tap, left, y, orient)
                    done = True
                    marker = "to case_abutted"
            if args.case == "padding_abutted" and words[:1] == ["COMPONENTS"]:
                line = "COMPONENTS %d ;\n" % (int(words[1]) + 1)

            # an M7 wire of a signal net along a reserved track
            if args.case == "tracks_signal_wire" and section == "NETS" and not done:
                if words[:1] == ["-"]:
                    net = words[1]
                    clock = routed = False
                clock = clock or "USE CLOCK" in line
                routed = routed or "ROUTED" in line
                if net and routed and not clock and line.rstrip().endswith(";"):
                    x = reserved_centre(tracks, "M7", "X", core[0], 20000)
                    line = line.rstrip().rstrip(";") + "\n      NEW M7 ( %d 30000 ) ( %d 31000 ) ;\n" % (x, x)
                    done = True
                    marker = "net %s: wire M7" % net

            # a supply via whose M6 enclosure lies on a reserved track
            if args.case == "tracks_supply_via" and section == "SPECIALNETS" and not done:
                if words[:2] == ["-", "VDD"]:
                    net = "VDD"
                if net == "VDD" and line.rstrip().endswith(";"):
                    y = reserved_centre(tracks, "M6", "Y", core[1], 30000)
                    line = line.rstrip().rstrip(";") + "\n      NEW M6 0 ( 20000 %d ) VIA67 ;\n" % y
                    done = True
                    marker = "net VDD: via M6"
            # a routing layer that the technology does not have
            if args.case == "layer_unknown" and section == "NETS" and not done:
                match = re.match(r"(\s*NEW )M2( .*)", line)
                if match:
                    line = match.group(1) + "M12" + match.group(2) + "\n"
                    done = True
                    marker = "unknown layer M12"
            out.write(line)
    if not done:
        print("case %s: nothing to edit in %s" % (args.case, args.def_file), file=sys.stderr)
        return 1
    print(marker)
    return 0


if __name__ == "__main__":
    sys.exit(main())
