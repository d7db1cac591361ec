#!/usr/bin/env python3
# Pin tables of the abstract

import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        use = re.search(r"USE (\w+)", body).group(1)
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins.append((name, use, direction, shapes))
    return width, height, pins


# Name the edge that a shape lies on
def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    near = 0.01
    if x0 < near:
        return "west"
    if x1 > width - near:
        return "east"
    if y0 < near:
        return "south"
    if y1 > height - near:
        return "north"
    if abs(x1 - width / 2) < near and y0 >= height / 2 - near:
        return "notch, vertical"
    if abs(y0 - height / 2) < near and x0 >= width / 2 - near:
        return "notch, horizontal"
    return None


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_tables.py ABSTRACT.lef")
    width, height, pins = read_abstract(sys.argv[1])
    half_width, half_height = width / 2, height / 2

    # Sort the signal pins by edge
    edges = {}
    for name, use, direction, shapes in pins:
        if use not in ("SIGNAL", "CLOCK"):
            continue
        if len(shapes) != 1:
            sys.exit(f"pin_tables: {name} has {len(shapes)} shapes, one expected")
        shape = shapes[0]
        edge = edge_of(shape, width, height)
        if edge is None:
            sys.exit(f"pin_tables: {name} lies on no edge of the L")
        layer, x0, y0, x1, y1 = shape
        along = (y0 + y1) / 2 if edge in ("west", "east", "notch, vertical") else (x0 + x1) / 2
        edges.setdefault(edge, []).append((along, name, layer, direction))
    print(f"pin_tables: {sum(len(rows) for rows in edges.values())} signal pins on "
          f"{len(edges)} edges", file=sys.stderr)

    # Print a table per edge, ordered along it
    places = {
        "west": ("x = 0", "y"),
        "south": ("y = 0", "x"),
        "east": (f"x = {width:,.2f} um", "y"),
        "north": (f"y = {height:,.2f} um", "x"),
        "notch, vertical": (f"x = {half_width:,.2f} um, y above {half_height:,.2f} um", "y"),
        "notch, horizontal": (f"y = {half_height:,.2f} um, x beyond {half_width:,.2f} um", "x"),
    }
    for edge in places:
        if edge not in edges:
            continue
        line, axis = places[edge]
        title = f"{edge.capitalize()} edge ({line})"
        print(title)
        print("-" * len(title))
        print()
        rows = [(f"{along:.2f}", f"``{name}``", layer, direction) for along, name, layer, direction in sorted(edges[edge])]
        print(simple_table((f"{axis} (um)", "Pin", "Layer", "Direction"), rows))
        print()

    # Print the power pins by rail and edge
    title = "Power pins (met5)"
    print(title)
    print("-" * len(title))
    print()
    rows = []
    for name, use, direction, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        for edge in ("west", "east"):
            stubs = sorted((y0, y1) for layer, x0, y0, x1, y1 in shapes
                           if (x0 < 0.01 if edge == "west" else x1 > width - 0.01) and x1 - x0 < 10)
            if not stubs:
                continue
            pitch = stubs[1][0] - stubs[0][0] if len(stubs) > 1 else 0.0
            rows.append((f"``{name}``", edge, str(len(stubs)), f"{stubs[0][0]:.2f} to {stubs[-1][1]:.2f}",
                         f"{stubs[0][1] - stubs[0][0]:.2f}", f"{pitch:.2f}"))
    print(simple_table(("Rail", "Edge", "Pins", "y (um)", "Width (um)", "Pitch (um)"), rows))


if __name__ == "__main__":
    main()
