#!/usr/bin/env python3
"""Copy of a placed DEF with the places of two cipher pins swapped, for the floorplan check's notch pin table."""

import re
import sys


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    start, end = text.index("\nPINS "), text.index("\nEND PINS")
    pins = text[start:end]
    places = {}
    for name in (first, second):
        match = re.search(r"^\s*- %s \+ NET .*?(\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+)" % re.escape(name), pins, re.S | re.M)
        if not match:
            raise SystemExit("%s: no placed pin %s" % (source, name))
        places[name] = match
    one, two = sorted(places.values(), key=lambda match: match.start(1))
    pins = pins[:one.start(1)] + two.group(1) + pins[one.end(1):two.start(1)] + one.group(1) + pins[two.end(1):]
    with open(target, "w") as handle:
        handle.write(text[:start] + pins + text[end:])
    print("case: %s and %s swapped" % (first, second))


if __name__ == "__main__":
    main()
