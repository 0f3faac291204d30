"""Stream a routed DEF to GDS with the cells' own layouts, and check the result."""

import argparse
import os
import re
import sys

import klayout.db as kdb

ROUTE_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "DO", "BY", "STEP"}


def def_via_count(def_path):
    """Count via placements in the wiring of NETS and SPECIALNETS.

    A via is the name that follows a point of a route, with DO m BY n
    counting m times n.
    """
    count = 0
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            head = line.lstrip()
            if head.startswith(("NETS ", "SPECIALNETS ")):
                in_nets = True
                continue
            if head.startswith(("END NETS", "END SPECIALNETS")):
                in_nets = False
                continue
            if not in_nets or "(" not in line:
                continue
            tokens = line.replace(";", " ; ").split()
            for index, token in enumerate(tokens[:-1]):
                if token != ")":
                    continue
                name_index = index + 1
                if tokens[name_index] == "MASK":
                    name_index += 2
                if name_index >= len(tokens):
                    continue
                name = tokens[name_index]
                if name in ROUTE_KEYWORDS or name in ("(", ";", "+") or name.startswith(("(", "+")):
                    continue
                # connection lists are "( INST PIN )", not route points
                if index >= 3 and tokens[index - 3] == "(" and not _is_number(tokens[index - 2]):
                    continue
                repeat = 1
                rest = tokens[name_index + 1:name_index + 8]
                if "DO" in rest:
                    start = rest.index("DO")
                    repeat = int(rest[start + 1]) * int(rest[start + 3])
                count += repeat
    return count


def _is_number(token):
    return token == "*" or re.fullmatch(r"-?\d+", token) is not None


def def_masters(def_path):
    """Masters of the COMPONENTS section, each with its count."""
    masters = {}
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            head = line.lstrip()
            if head.startswith("COMPONENTS "):
                in_components = True
                continue
            if head.startswith("END COMPONENTS"):
                break
            if in_components and head.startswith("- "):
                master = head.split()[2]
                masters[master] = masters.get(master, 0) + 1
    return masters


def gds_via_count(top):
    count = 0
    layout = top.layout()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("VIA"):
            count += instance.cell_inst.size()
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="masters, as a regular expression, that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.def_path, args.lyt] + args.lef + args.gds if not os.path.isfile(path)]
    for path in missing:
        print(f"gds: FAIL no file {path}")
    if missing:
        return 1

    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The reader looks for a relative LEF path from the DEF's folder, and
    # skips a LEF that it can't find with no more than a warning for each
    # via that it then drops. The LEFs are therefore passed with full paths,
    # and no other LEF beside the DEF (such as the block's own abstract) is
    # read with it.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL no cell {args.top} in {args.def_path}")
        return 1

    # cells: drop the LEF views and take the layouts of the GDS files
    masters = def_masters(args.def_path)
    for name in masters:
        cell = layout.cell(name)
        if cell is not None:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    faults = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty_allowed = []
    for name, count in sorted(masters.items()):
        cell = merged.cell(name)
        if cell is not None and not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(name):
            empty_allowed.append(f"{name} ({count})")
            continue
        faults.append(f"cell {name} ({count} placed) has no layout")

    def_vias = def_via_count(args.def_path)
    gds_vias = gds_via_count(merged_top)
    print(f"gds: {len(masters)} masters, {sum(masters.values())} instances")
    if empty_allowed:
        print(f"gds: empty by choice: {', '.join(empty_allowed)}")
    print(f"gds: vias placed in the DEF {def_vias}, in the GDS {gds_vias}")
    if def_vias == 0:
        faults.append("the DEF places no vias")
    elif gds_vias < def_vias:
        faults.append(f"the GDS holds {gds_vias} of the DEF's {def_vias} vias")

    for fault in faults:
        print(f"gds: FAIL {fault}")
    if faults:
        return 1

    merged.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
