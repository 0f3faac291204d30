#!/usr/bin/env python3
"""Drop map of one corner's grid check: a PNG with a panel for each rail."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

# 5 by 7 glyphs, one string of five bits a row
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "V": ["10001", "10001", "10001", "01010", "01010", "00100", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "v": ["00000", "00000", "10001", "10001", "10001", "01010", "00100"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (225, 225, 225)
OVER = (200, 0, 200)

# blue, cyan, green, yellow, red
STOPS = [(0.0, (40, 40, 200)), (0.25, (0, 190, 220)), (0.5, (40, 190, 40)), (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(0.0, fraction)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def frame(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.dot(x, y0, rgb)
            self.dot(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.dot(x0, y, rgb)
            self.dot(x1, y, rgb)

    def text(self, x, y, words, rgb=BLACK, scale=2):
        for char in words:
            for row, bits in enumerate(GLYPHS.get(char, GLYPHS[" "])):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale, rgb)
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_shapes(path):
    found = {"macro": [], "bump": [], "voltage": {}}
    with open(path) as stream:
        for row in csv.reader(stream):
            kind = row[0]
            if kind in ("corner",):
                found[kind] = row[1]
            elif kind in ("supply", "budget_pct"):
                found[kind] = float(row[1])
            elif kind == "outline":
                found[kind] = [float(value) for value in row[1:5]]
            elif kind in ("macro", "bump"):
                found[kind].append((row[1], *[float(value) for value in row[2:6]]))
            elif kind == "voltage":
                found[kind][row[1]] = Path(path).parent / row[2]
            else:
                raise ValueError(f"{path}: unknown row {row}")
    for key in ("corner", "supply", "budget_pct", "outline"):
        if key not in found:
            raise ValueError(f"{path}: no {key} row")
    if not found["voltage"]:
        raise ValueError(f"{path}: no voltage files")
    return found


def read_drops(path, volts):
    """(x, y, drop in V, instance) of every pin in a voltage file."""
    drops = []
    with open(path) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            drops.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - volts), row["Instance"]))
    if not drops:
        raise ValueError(f"{path}: no pin voltages")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", help="ir_CORNER_shapes.csv of the grid check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="square of the map in um, each at its worst pin")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--title", help="first line, in place of the corner, supply and budget")
    args = parser.parse_args()

    shapes = read_shapes(args.shapes)
    width, height, notch_x, notch_y = shapes["outline"]
    supply, budget_pct = shapes["supply"], shapes["budget_pct"]
    budget = supply * budget_pct / 100
    scale, margin, top = args.scale, 20, 70
    panel_w, panel_h = math.ceil(width * scale), math.ceil(height * scale)
    legend_h = 80
    canvas = Canvas(margin + len(shapes["voltage"]) * (panel_w + margin), top + panel_h + legend_h)
    title = args.title or f"{shapes['corner']} corner, {supply:.2f} V, budget {budget_pct:g} % ({1e3 * budget:.2f} mV)"
    canvas.text(margin, 12, title, scale=3)

    def inside(x, y):
        return 0 <= x <= width and 0 <= y <= height and not (x > notch_x and y > notch_y)

    for index, (net, path) in enumerate(shapes["voltage"].items()):
        left = margin + index * (panel_w + margin)
        drops = read_drops(path, supply if net.upper().startswith("VDD") else 0.0)
        cells = {}
        for x, y, drop, _ in drops:
            key = (int(x // args.bin), int(y // args.bin))
            cells[key] = max(cells.get(key, 0.0), drop)
        worst = max(drops, key=lambda entry: entry[2])

        def pixel(x, y):
            return left + round(x * scale), top + panel_h - round(y * scale)

        for py in range(panel_h):
            for px in range(panel_w):
                x, y = (px + 0.5) / scale, (panel_h - py - 0.5) / scale
                if inside(x, y):
                    drop = cells.get((int(x // args.bin), int(y // args.bin)))
                    canvas.dot(left + px, top + py, EMPTY if drop is None else colour(drop / budget))
        for _, lx, ly, ux, uy in shapes["bump"]:
            x0, y1 = pixel(lx, ly)
            x1, y0 = pixel(ux, uy)
            canvas.frame(x0, y0, x1, y1, (110, 110, 110))
        for _, lx, ly, ux, uy in shapes["macro"]:
            x0, y1 = pixel(lx, ly)
            x1, y0 = pixel(ux, uy)
            canvas.frame(x0, y0, x1, y1, BLACK)
        corners = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height), (0, 0)]
        for (ax, ay), (bx, by) in zip(corners, corners[1:]):
            steps = max(1, round(max(abs(bx - ax), abs(by - ay)) * scale))
            for step in range(steps + 1):
                canvas.dot(*pixel(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps), BLACK)
        wx, wy = pixel(worst[0], worst[1])
        for offset in range(-6, 7):
            canvas.fill(wx + offset - 1, wy + offset - 1, wx + offset + 1, wy + offset + 1, BLACK)
            canvas.fill(wx + offset - 1, wy - offset - 1, wx + offset + 1, wy - offset + 1, BLACK)
        label = f"{net} worst {1e3 * worst[2]:.2f} mV, {100 * worst[2] / supply:.2f} %"
        canvas.text(left, top - 24, label, scale=2)

    # colour bar from 0 to the budget, and the colour above it
    bar_y, bar_w = top + panel_h + 20, min(canvas.width - 2 * margin - 140, 600)
    for px in range(bar_w):
        canvas.fill(margin + px, bar_y, margin + px + 1, bar_y + 18, colour(px / (bar_w - 1)))
    canvas.fill(margin + bar_w + 10, bar_y, margin + bar_w + 40, bar_y + 18, OVER)
    canvas.text(margin, bar_y + 26, "0", scale=2)
    for fraction in (0.5, 1.0):
        canvas.text(margin + round(fraction * (bar_w - 1)) - 30, bar_y + 26, f"{1e3 * budget * fraction:.2f} mV", scale=2)
    canvas.text(margin + bar_w + 46, bar_y + 4, "> budget", scale=2)
    canvas.save(args.out)
    print(f"ir map: {args.out}, {len(shapes['voltage'])} rails, {canvas.width} by {canvas.height} pixels")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"ir map: {error}")
