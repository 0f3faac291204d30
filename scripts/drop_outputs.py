#!/usr/bin/env python3
"""Copy a flat netlist from stdin to stdout with the named output ports made inner wires."""

import re
import sys


def drop(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise ValueError("no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            raise ValueError(f"{name} is not a port")
        width = r"(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)"
        output = re.compile(r"^(\s*)output" + width + r"[ \t]*\n?", re.M)
        wire = re.compile(r"^\s*wire" + width, re.M)
        if not output.search(text):
            raise ValueError(f"{name} is not declared as an output")
        if wire.search(text):
            text = output.sub("", text, count=1)
        else:
            text = output.sub(r"\1wire\2\n", text, count=1)
    kept = ", ".join(port for port in ports if port not in names)
    return text[:header.start(1)] + kept + text[header.end(1):]


def main():
    if len(sys.argv) < 2:
        print("usage: drop_outputs.py PORT.. < netlist > netlist", file=sys.stderr)
        return 2
    try:
        sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
    except ValueError as error:
        print(f"drop_outputs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
