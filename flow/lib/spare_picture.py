#!/usr/bin/env python3
"""Spare cluster picture."""

import re
import struct
import sys
import zlib

import numpy as np


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    outline = []
    cells = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
            outline = [(int(x) / units, int(y) / units) for x, y in points]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    return outline, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spare_picture.py DEF PNG LEF...")
    def_path, png_path, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_files)
    outline, cells = read_def(def_path)
    print(f"spare-picture: {len(cells)} placed instances from {def_path}")

    # Scale the die to the picture
    die_width = max(x for x, _ in outline)
    die_height = max(y for _, y in outline)
    width = 1600
    scale = width / die_width
    height = int(die_height * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)

    def box(x0, y0, x1, y1, colour):
        column0 = max(0, int(x0 * scale))
        column1 = min(width, max(column0 + 1, int(x1 * scale)))
        row0 = max(0, height - int(y1 * scale))
        row1 = min(height, max(row0 + 1, height - int(y0 * scale)))
        image[row0:row1, column0:column1] = colour

    # Draw the L on a black background
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if len(outline) == 6:
        notch_x = sorted(set(xs))[1]
        notch_y = sorted(set(ys))[1]
        box(0, 0, die_width, notch_y, (28, 28, 28))
        box(0, 0, notch_x, die_height, (28, 28, 28))
    else:
        box(0, 0, die_width, die_height, (28, 28, 28))

    # Draw macros, logic cells, then spares on top
    spares = {}
    logic = 0
    for name, master, x, y, orient in cells:
        width_um, height_um = sizes.get(master, (1.0, 1.0))
        if orient in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        if "sram" in master:
            box(x, y, x + width_um, y + height_um, (70, 110, 70))
        elif name.startswith("spare_"):
            cluster = re.match(r"spare_[a-z0-9]+_(c\d+)_", name)
            if cluster:
                spares.setdefault(cluster.group(1), []).append((x, y, width_um, height_um))
        elif not re.search(r"tap|fill|decap", master):
            logic += 1
            box(x, y, x + width_um, y + height_um, (120, 120, 120))
    for members in spares.values():
        x0 = min(x for x, _, _, _ in members)
        y0 = min(y for _, y, _, _ in members)
        x1 = max(x + w for x, _, w, _ in members)
        y1 = max(y + h for _, y, _, h in members)
        box(x0 - 6, y0 - 6, x1 + 6, y1 + 6, (230, 40, 40))
    write_png(png_path, image)
    print(f"spare-picture: {logic} logic cells, {len(spares)} clusters, written to {png_path}")


if __name__ == "__main__":
    main()
