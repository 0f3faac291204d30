#!/usr/bin/env python3
"""Write the design.json of a patched RTL copy: every source under rtl/ is taken from the copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("rtl_copy", help="the patched copy of rtl/, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"patched_design: {name} is not under rtl/")
        copy = os.path.join(args.rtl_copy, name[len("rtl/"):])
        if not os.path.isfile(copy):
            sys.exit(f"patched_design: {copy} is missing from the copy")
        files.append(copy)
    design["files"] = files

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"patched_design: {len(files)} sources from {args.rtl_copy}")


if __name__ == "__main__":
    main()
