#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG, standard cells coloured by unit."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

UNITS = [
    ("g_lane[0]", (230, 80, 80)),
    ("g_lane[1]", (230, 160, 60)),
    ("g_lane[2]", (210, 210, 70)),
    ("g_lane[3]", (120, 200, 80)),
    ("g_lane[4]", (90, 200, 170)),
    ("u_dispatch", (80, 140, 240)),
    ("u_lookup", (150, 110, 240)),
    ("u_node_cache", (220, 100, 220)),
    ("u_finish", (80, 210, 230)),
    ("u_fill", (240, 140, 180)),
    ("u_writeback", (170, 170, 255)),
    ("u_regs", (255, 255, 255)),
]
OTHER = (130, 130, 130)
MACRO = (70, 70, 90)
OUTLINE = (255, 255, 255)
BACKGROUND = (0, 0, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        sys.exit("layout_picture: no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit("layout_picture: no COMPONENTS section")
    parts = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for match in pattern.finditer(text, start, end):
        name, master, x, y, orient = match.groups()
        parts.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not parts:
        sys.exit("layout_picture: no placed components")
    return points, parts


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.4)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    outline, parts = read_def(args.def_file)
    scale = args.um_per_pixel
    width = int(max(x for x, _ in outline) / scale) + 3
    height = int(max(y for _, y in outline) / scale) + 3
    area = [[None] * width for _ in range(height)]
    macros = []
    missing = set()

    # cell area per pixel and unit
    for name, master, x, y, orient in parts:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w * h > 20.0:
            macros.append((x, y, w, h))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        px = min(width - 1, int((x + w / 2) / scale))
        py = min(height - 1, int((y + h / 2) / scale))
        cell = area[py][px]
        if cell is None:
            cell = area[py][px] = {}
        colour = unit_colour(name)
        cell[colour] = cell.get(colour, 0.0) + w * h
    if missing:
        sys.exit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))

    rows = [[0] * (3 * width) for _ in range(height)]

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            row = rows[height - 1 - py]
            row[3 * px:3 * px + 3] = colour

    # cells, brightness by density
    full = scale * scale
    for py in range(height):
        for px in range(width):
            cell = area[py][px]
            if not cell:
                continue
            colour = max(cell, key=cell.get)
            density = min(1.0, 0.35 + sum(cell.values()) / full)
            put(px, py, tuple(int(c * density) for c in colour))

    # macros, filled and outlined
    for x, y, w, h in macros:
        x0, y0 = int(x / scale), int(y / scale)
        x1, y1 = int((x + w) / scale), int((y + h) / scale)
        for py in range(y0, y1 + 1):
            for px in range(x0, x1 + 1):
                edge = px in (x0, x1) or py in (y0, y1)
                put(px, py, OUTLINE if edge else MACRO)

    # die outline
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        steps = int(max(abs(xb - xa), abs(yb - ya)) / scale) + 1
        for step in range(steps + 1):
            t = step / steps
            put(int((xa + (xb - xa) * t) / scale), int((ya + (yb - ya) * t) / scale), OUTLINE)

    write_png(args.png_file, width, height, rows)
    print(f"layout_picture: {len(parts)} components, {len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
