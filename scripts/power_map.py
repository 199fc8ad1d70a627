#!/usr/bin/env python3
"""Map of a sign-off run's power density over the die, written as a PNG."""

import argparse
import csv
import re
import struct
import zlib
from pathlib import Path

from power_breakdown import existing, fail, load_library

ROTATED = {"E", "W", "FE", "FW"}

# 5 by 7 glyphs, one 5-bit row each from the top
GLYPHS = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08",
    "-": "00 00 00 1F 00 00 00", "_": "00 00 00 00 00 00 1F", "/": "01 01 02 04 08 10 10",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", ":": "00 0C 0C 00 0C 0C 00",
    "%": "18 19 02 04 08 13 03", "=": "00 00 1F 00 1F 00 00", "+": "00 04 04 1F 04 04 00",
    "[": "0E 08 08 08 08 08 0E", "]": "0E 02 02 02 02 02 0E", "*": "00 04 15 0E 15 04 00",
    "?": "0E 11 01 02 04 00 04",
}

# dark blue through teal and yellow to red
COLOURS = [(0.0, (20, 20, 60)), (0.25, (30, 80, 170)), (0.5, (40, 170, 150)), (0.75, (240, 220, 60)),
           (1.0, (220, 40, 30))]


def read_def(path):
    """Die box, database units per micron and placed components (name, master, x, y, orientation)."""
    text = existing(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    section = re.search(r"\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and die and section):
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    box = (min(x for x, y in points) / scale, min(y for x, y in points) / scale,
           max(x for x, y in points) / scale, max(y for x, y in points) / scale)

    placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = placement.match(statement)
        if not match:
            fail(f"{path}: unplaced or unread component: {statement[:80]}")
        name, master, x, y, orientation = match.groups()
        components.append((re.sub(r"\\(.)", r"\1", name), master, int(x) / scale, int(y) / scale, orientation))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read of {section.group(1)}")
    return box, components


def read_power(path):
    power = {}
    with open(existing(path), newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            fail(f"{path}: no instance and total_w columns")
        for number, row in enumerate(reader, 2):
            try:
                power[row["instance"]] = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unread line")
    return power


def place(x, y, width, height, orientation):
    """A point of a master (origin at its lower left) after the DEF orientation, in the placed box."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    fail(f"unknown orientation {orientation}")


def footprints(box, components, power, sizes, blocks, source):
    """Each powered instance as (x0, y0, x1, y1, watts) in the die's coordinates."""
    items = []
    placed = set()
    for name, master, x, y, orientation in components:
        placed.add(name)
        if master in blocks:
            block_box, block_items = blocks[master]
            width, height = block_box[2] - block_box[0], block_box[3] - block_box[1]
            for x0, y0, x1, y1, watts in block_items:
                corners = [place(px - block_box[0], py - block_box[1], width, height, orientation)
                           for px, py in ((x0, y0), (x1, y1))]
                items.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                              x + max(c[0] for c in corners), y + max(c[1] for c in corners), watts))
            continue
        watts = power.get(name, 0.0)
        if watts == 0.0:
            continue
        if master not in sizes:
            fail(f"no size for {master} of {name}")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        items.append((x, y, x + width, y + height, watts))
    missing = [name for name, watts in power.items() if watts > 0 and name not in placed]
    if missing:
        fail(f"{source}: {len(missing)} powered instances are not in the DEF, such as {missing[0]}")
    return items


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return COLOURS[-1][1]


class Image:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = [bytearray(bytes(background) * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        for y in range(max(0, y0), min(self.height, y1)):
            self.pixels[y][3 * x0:3 * x1] = bytes(rgb) * max(0, x1 - x0)

    def outline(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0 + 1, rgb)
        self.fill(x0, y1 - 1, x1, y1, rgb)
        self.fill(x0, y0, x0 + 1, y1, rgb)
        self.fill(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, words, size=2, rgb=(0, 0, 0)):
        for character in words.upper():
            rows = GLYPHS.get(character, GLYPHS["?"]).split()
            for row, bits in enumerate(rows):
                value = int(bits, 16)
                for column in range(5):
                    if value & (16 >> column):
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size
        return x

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("instances", metavar="INSTANCES_TSV")
    parser.add_argument("out", metavar="OUT.png")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF:TSV",
                        help="a hardened block, drawn from its own DEF and instances.tsv at every copy")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a master that the kit lacks")
    parser.add_argument("--bin", type=float, help="bin size in um (20 up to a 2 mm die side, else 40)")
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, help="top of the colour scale in W/cm2, so that maps compare")
    args = parser.parse_args()

    box, components = read_def(args.def_file)
    power = read_power(args.instances)

    # blocks first, in their own coordinates
    blocks = {}
    block_components = {}
    for item in args.block:
        name, _, files = item.partition("=")
        block_def, _, block_tsv = files.partition(":")
        if not (name and block_def and block_tsv):
            fail(f"expected NAME=DEF:TSV, got {item}")
        block_components[name] = (read_def(block_def), read_power(block_tsv), block_tsv)
    masters = {master for _, master, _, _, _ in components}
    for (_, parts), _, _ in block_components.values():
        masters |= {master for _, master, _, _, _ in parts}
    masters -= set(block_components)
    library = load_library(masters, args.lef)
    sizes = {master: library[master]["size"] for master in masters if library[master]["size"]}
    for name, ((block_box, parts), block_power, source) in block_components.items():
        blocks[name] = (block_box, footprints(block_box, parts, block_power, sizes, {}, source))

    # the top's row for a block is replaced by the block's own instances
    for name, master, _, _, _ in components:
        if master in blocks and power.get(name, 0.0) > 0:
            print(f"{name}: its row in {args.instances} ({power[name] * 1e3:.3f} mW) is left out for its own instances")
    items = footprints(box, components, power, sizes, blocks, args.instances)
    unblocked = sorted({master for _, master, _, _, _ in components if library.get(master, {}).get("class") == "BLOCK"
                        and not master.startswith("RM_") and master not in blocks})
    if unblocked:
        fail(f"blocks without --block: {', '.join(unblocked)}")

    # bins
    width, height = box[2] - box[0], box[3] - box[1]
    step = args.bin or (20.0 if max(width, height) <= 2000 else 40.0)
    columns, rows = int(-(-width // step)), int(-(-height // step))
    grid = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, watts in items:
        x0, x1 = x0 - box[0], x1 - box[0]
        y0, y1 = y0 - box[1], y1 - box[1]
        if x1 - x0 <= step and y1 - y0 <= step:
            column = min(columns - 1, max(0, int((x0 + x1) / 2 // step)))
            row = min(rows - 1, max(0, int((y0 + y1) / 2 // step)))
            grid[row][column] += watts
            continue
        # a macro's power is spread over its area
        area = (x1 - x0) * (y1 - y0)
        for row in range(max(0, int(y0 // step)), min(rows, int(-(-y1 // step)))):
            for column in range(max(0, int(x0 // step)), min(columns, int(-(-x1 // step)))):
                overlap = (min(x1, (column + 1) * step) - max(x0, column * step)) * (min(y1, (row + 1) * step) - max(y0, row * step))
                if overlap > 0:
                    grid[row][column] += watts * overlap / area
    density = [[watts / (step * step * 1e-8) for watts in line] for line in grid]
    highest = max(max(line) for line in density)
    peak = highest
    if args.scale:
        if args.scale < highest:
            fail(f"--scale {args.scale} is under the map's peak of {highest:.3g} W/cm2")
        peak = args.scale
    total = sum(sum(line) for line in grid)
    if peak <= 0:
        fail("no power on the die")

    # picture
    pixel = max(2, int(900 // max(columns, rows)))
    margin = 20
    title_height = 50
    legend = 150
    image = Image(columns * pixel + 2 * margin + legend, rows * pixel + 2 * margin + title_height)
    left, top = margin, margin + title_height
    for row in range(rows):
        for column in range(columns):
            y = top + (rows - 1 - row) * pixel
            image.fill(left + column * pixel, y, left + (column + 1) * pixel, y + pixel, colour(density[row][column] / peak))

    def to_pixel(x, y):
        return left + round((x - box[0]) / step * pixel), top + round((box[3] - y) / step * pixel)

    for name, master, x, y, orientation in components:
        if master in blocks or (library.get(master, {}).get("class") == "BLOCK" and master in sizes):
            size = (blocks[master][0][2] - blocks[master][0][0], blocks[master][0][3] - blocks[master][0][1]) \
                if master in blocks else sizes[master]
            if orientation in ROTATED:
                size = size[::-1]
            x0, y1 = to_pixel(x, y)
            x1, y0 = to_pixel(x + size[0], y + size[1])
            image.outline(x0, y0, x1 + 1, y1 + 1, (200, 200, 200) if master in blocks else (120, 120, 120))
    image.outline(left - 1, top - 1, left + columns * pixel + 1, top + rows * pixel + 1, (0, 0, 0))
    image.text(margin, margin, args.title or Path(args.def_file).stem)
    image.text(margin, margin + 22, f"{total:.4g} W, {step:g} UM BINS, DIE {width:g} X {height:g} UM", size=1)

    # legend bar
    bar_left = left + columns * pixel + 30
    bar_height = min(rows * pixel, 400)
    for offset in range(bar_height):
        image.fill(bar_left, top + offset, bar_left + 24, top + offset + 1, colour(1 - offset / (bar_height - 1)))
    image.outline(bar_left - 1, top - 1, bar_left + 25, top + bar_height + 1, (0, 0, 0))
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = top + round((1 - share) * (bar_height - 1))
        image.fill(bar_left + 24, y, bar_left + 30, y + 1, (0, 0, 0))
        image.text(bar_left + 33, y - 3, f"{peak * share:.3g}", size=1)
    image.text(bar_left - 4, top + bar_height + 10, "W/CM2", size=1)
    image.write(args.out)
    print(f"{args.out}: {columns} x {rows} bins of {step:g} um, {total * 1e3:.3f} mW, peak {highest:.3g} W/cm2")


if __name__ == "__main__":
    main()
