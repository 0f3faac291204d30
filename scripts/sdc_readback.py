#!/usr/bin/env python3
"""Compares the worst slacks of the written SDCs, read back in a clean timing
session, with the flow's own timing of the same mode and corner."""

import argparse
import re
import sys

LINE = re.compile(r"^(\w+)\s+setup WNS\s+(\S+) ps\s+TNS\s+(\S+) ps\s+hold WNS\s+(\S+) ps\s+TNS\s+(\S+) ps\s*$")
UNCONSTRAINED = re.compile(r"^unconstrained endpoints (\d+)$")
FIGURES = ("setup WNS", "setup TNS", "hold WNS", "hold TNS")


def read(path):
    """Mode, {corner: figures} and the count of unconstrained endpoints of a
    summary; any line that is not read is an error."""
    lines = open(path).read().splitlines()
    mode = re.search(r"\bmode (\w+)", lines[0] if lines else "")
    if not mode:
        raise ValueError("%s: no mode on the first line" % path)
    found = {}
    unconstrained = None
    for line in lines[1:]:
        count = UNCONSTRAINED.match(line)
        if count:
            unconstrained = int(count.group(1))
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError("%s: line not read: %s" % (path, line))
        try:
            found[match.group(1)] = tuple(float(v) for v in match.groups()[1:])
        except ValueError:
            raise ValueError("%s: figure not read: %s" % (path, line))
    if not found or unconstrained is None:
        raise ValueError("%s: no figures or no count of unconstrained endpoints" % path)
    return mode.group(1), found, unconstrained


def shown(value):
    """A slack the timer gives as infinite means that no path was timed."""
    return "%9s" % "none" if abs(value) >= 1e30 else "%9.1f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", action="append", required=True, help="the flow's summary of one mode")
    parser.add_argument("--readback", action="append", required=True, help="a read-back summary of one mode and corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    args = parser.parse_args()

    try:
        flow = {mode: (corners, count) for mode, corners, count in (read(path) for path in args.flow)}
        readbacks = [read(path) for path in args.readback]
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        return 1

    print("SDC read-back against the flow's timing, in ps; tolerance %.1f ps, and the same count of unconstrained"
          " endpoints" % args.tolerance)
    print("%-6s %-6s %-24s %9s %9s %7s" % ("mode", "corner", "figure", "flow", "readback", "diff"))
    failed = 0
    figures = 0
    for mode, corners, count in readbacks:
        for corner, values in corners.items():
            if mode not in flow or corner not in flow[mode][0]:
                print("FAIL  no flow figures for mode %s at %s" % (mode, corner))
                failed += 1
                continue
            for name, ours, theirs in zip(FIGURES, flow[mode][0][corner], values):
                diff = theirs - ours
                over = not abs(diff) <= args.tolerance
                figures += 1
                failed += over
                print("%-6s %-6s %-24s %s %s %s%s" % (mode, corner, name, shown(ours), shown(theirs),
                                                      "%+7.1f" % diff if abs(diff) < 1e30 else "       ", "  FAIL" if over else ""))
            ours = flow[mode][1]
            figures += 1
            failed += count != ours
            print("%-6s %-6s %-24s %9d %9d %+7d%s" % (mode, corner, "unconstrained endpoints", ours, count, count - ours,
                                                     "  FAIL" if count != ours else ""))
    print("%d figures, %d off" % (figures, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
