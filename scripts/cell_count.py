#!/usr/bin/env python3
"""Cell counts of a flat ASAP7 netlist, with buffers, ties, macros and SLVT apart."""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = ("input", "output", "inout", "wire", "assign")
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
MACROS = ("fakeram", "fakeregfile")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_cells(path, top, units=None, unit_cells=None):
    """Cell type of every instance in module top, the count a unit when units is a Counter,
    and the cell types a unit when unit_cells is a dict."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise NetlistError(f"{path}: no module")
    bodies = {name: body for name, body in modules}
    if top not in bodies:
        raise NetlistError(f"{path}: no module {top}")
    if len(bodies) > 1:
        raise NetlistError(f"{path}: not flat, holds {', '.join(sorted(bodies))}")
    cells = Counter()
    for statement in bodies[top].split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not read: {statement[:120]}")
        cells[match.group(1)] += 1
        if units is not None:
            units[unit_of(match.group(2))] += 1
        if unit_cells is not None:
            unit_cells.setdefault(unit_of(match.group(2)), Counter())[match.group(1)] += 1
    if not cells:
        raise NetlistError(f"{path}: module {top} has no cells")
    return cells


def unit_of(instance):
    """First level of a flattened instance name; the lanes count together."""
    name = instance.lstrip("\\")
    if "." not in name:
        return "(no unit)"
    unit = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[i]", unit)


def classify(cell):
    if cell.startswith(MACROS):
        return "macro"
    base = cell.split("_ASAP7_")[0]
    if not cell.count("_ASAP7_"):
        raise NetlistError(f"cell {cell} is neither an ASAP7 cell nor a known macro")
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("DFF", "SDF")):
        return "register"
    if base.startswith("ICG"):
        return "clock_gate"
    return "logic"


def flavour(cell):
    suffix = cell.rsplit("_", 1)[-1]
    return {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}.get(suffix, "other")


def read_sizes(paths):
    """Area of every macro in the LEF files, in um2."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        raise NetlistError("no cell sizes in " + ", ".join(paths))
    return sizes


def standard_area(cells, sizes):
    """Standard-cell area of a cell count, macros left out."""
    missing = sorted(cell for cell in cells if classify(cell) != "macro" and cell not in sizes)
    if missing:
        raise NetlistError("no LEF size for " + ", ".join(missing[:5]))
    return sum(sizes[cell] * count for cell, count in cells.items() if classify(cell) != "macro")


def figures(cells):
    kinds = Counter()
    flavours = Counter()
    for cell, count in cells.items():
        kind = classify(cell)
        kinds[kind] += count
        if kind != "macro":
            flavours[flavour(cell)] += count
    standard = sum(flavours.values())
    return {
        "cells": sum(cells.values()),
        "standard": standard,
        "logic_cells": sum(cells.values()) - kinds["buffer"] - kinds["tie"],
        "buffers": kinds["buffer"],
        "ties": kinds["tie"],
        "registers": kinds["register"],
        "clock_gates": kinds["clock_gate"],
        "macros": kinds["macro"],
        "slvt": flavours["SLVT"],
        "slvt_pct": 100.0 * flavours["SLVT"] / standard if standard else 0.0,
        "other_flavours": flavours["RVT"] + flavours["SRAM"] + flavours["other"],
    }


COLUMNS = ("cells", "logic_cells", "buffers", "ties", "registers", "clock_gates", "macros", "slvt_pct")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist, or LABEL=netlist with --table")
    parser.add_argument("--top", default="ite")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of SLVT standard cells")
    parser.add_argument("--table", action="store_true", help="one row a netlist, as a reStructuredText table")
    parser.add_argument("--units", action="store_true", help="also count cells by the first level of their instance names")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF; with it the standard-cell area is given too, by unit with --units")
    args = parser.parse_args()

    rows = []
    unit_counts = []
    try:
        sizes = read_sizes(args.lef) if args.lef else None
        for item in args.netlists:
            label, _, path = item.rpartition("=") if "=" in item else ("", "", item)
            units = Counter()
            unit_cells = {}
            cells = read_cells(path, args.top, units, unit_cells)
            row = figures(cells)
            areas = {}
            if sizes is not None:
                row["standard_um2"] = round(standard_area(cells, sizes), 1)
                areas = {unit: standard_area(types, sizes) for unit, types in unit_cells.items()}
            rows.append((label or path, row))
            registers = {unit: sum(n for cell, n in types.items() if classify(cell) == "register")
                         for unit, types in unit_cells.items()}
            unit_counts.append((label or path, units, registers, areas))
    except (OSError, NetlistError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 2

    if args.table:
        widths = [max(len(label) for label, _ in rows + [("netlist", None)])] + [max(len(c), 10) for c in COLUMNS]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(name.ljust(width) for name, width in zip(("netlist",) + COLUMNS, widths)))
        print(rule)
        for label, row in rows:
            values = [label] + [f"{row[c]:.1f}" if c == "slvt_pct" else str(row[c]) for c in COLUMNS]
            print(" ".join(value.ljust(width) for value, width in zip(values, widths)))
        print(rule)
    else:
        for label, row in rows:
            print(label)
            for name, value in row.items():
                print(f"  {name:15} {value:.1f}" if isinstance(value, float) else f"  {name:15} {value}")

    if args.units:
        for label, units, registers, areas in unit_counts:
            print(f"{label}: cells by unit" + (", registers and standard-cell um2" if areas else ""))
            for unit, count in sorted(units.items(), key=lambda item: -item[1]):
                if areas:
                    print(f"  {unit:15} {count:7} {registers[unit]:7} {areas[unit]:10.1f}")
                else:
                    print(f"  {unit:15} {count}")

    failed = False
    for label, row in rows:
        if row["other_flavours"]:
            print(f"cell_count: {label}: {row['other_flavours']} cells outside LVT and SLVT", file=sys.stderr)
            failed = True
        if args.max_slvt_pct is not None and row["slvt_pct"] > args.max_slvt_pct:
            print(f"cell_count: {label}: SLVT is {row['slvt_pct']:.1f}% of cells, over {args.max_slvt_pct}%", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
