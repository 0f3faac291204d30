#!/usr/bin/env python3
"""Writes a copy of a gate netlist with the output of one cell held at a constant.

Usage: netlist_stuck.py NETLIST INSTANCE[@NET,NET..] PIN VALUE [...] > OUT.v

Each pin's net is cut from its cell and tied to VALUE (0 or 1); the cell's pin then
drives a new net of its own. The checks that compare a netlist with the RTL take such
a copy as a netlist with a known fault, to show that they fail on it. With @NET,NET..
the cell must read exactly those nets on its other pins, so that a new synthesis,
which names its cells afresh, stops the copy instead of holding some other cell.
"""

import re
import sys


def hold(text, path, instance, pin, value):
    instance, _, reads = instance.partition("@")
    name = re.escape(instance)
    # an instance: CELL NAME ( .PIN(net), ... ); the name may be escaped with a trailing space
    pattern = re.compile(r"(\n\s*\w+\s+%s\s*\()(.*?)(\);)" % (name if not instance.startswith("\\") else name + r"\s"), re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit("%s: instance %s found %d times" % (path, instance, len(matches)))
    match = matches[0]
    ports = match.group(2)
    pin_match = re.search(r"\.%s\s*\(\s*([^()]+?)\s*\)" % re.escape(pin), ports)
    if not pin_match:
        raise SystemExit("%s: instance %s has no pin %s" % (path, instance, pin))
    net = pin_match.group(1)
    if reads:
        inputs = sorted(n.strip() for p, n in re.findall(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", ports) if p != pin)
        if inputs != sorted(reads.split(",")):
            raise SystemExit("%s: instance %s reads %s, not %s" % (path, instance, ", ".join(inputs), reads))
    cut = "stuck_cut_%d" % match.start()
    new_ports = ports[:pin_match.start(1)] + cut + ports[pin_match.end(1):]
    declare = "\n  // %s.%s held at %s by scripts/netlist_stuck.py\n  wire %s;" % (instance, pin, value, cut)
    body = text[:match.start()] + declare + text[match.start():match.start(2)] + new_ports + text[match.end(2):]
    end = body.find("endmodule", match.start())
    if end < 0:
        raise SystemExit("%s: no endmodule after instance %s" % (path, instance))
    tie = "  assign %s = 1'b%s;  // %s.%s held by scripts/netlist_stuck.py\n" % (net, value, instance, pin)
    sys.stderr.write("netlist_stuck: %s.%s (net %s) held at %s\n" % (instance, pin, net, value))
    return body[:end] + tie + body[end:]


def main():
    words = sys.argv[2:]
    if len(sys.argv) < 5 or len(words) % 3 or any(v not in ("0", "1") for v in words[2::3]):
        raise SystemExit(__doc__)
    path = sys.argv[1]
    text = open(path).read()
    for index in range(0, len(words), 3):
        text = hold(text, path, *words[index:index + 3])
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
