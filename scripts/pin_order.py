#!/usr/bin/env python3
"""Writes the pin order of the routed top for its neighbors, from the top's DEF.

Usage: pin_order.py DEF OUTPUT
"""

import re
import sys
import textwrap
from collections import Counter

GENERATOR = "scripts/pin_order.py"
MAKE_TARGET = "make pin-order"

# neighbor of each signal pin, by name
INTERFACES = [
    ("quad_*", "rasterizer"),
    ("setup_*", "setup unit"),
    ("clk", "clock"),
    ("rst_n", "reset"),
    ("scan_*", "scan"),
    ("rf0_*", "register file 0"),
    ("rf1_*", "register file 1"),
    ("rf2_*", "register file 2"),
    ("rf3_*", "register file 3"),
    ("h*", "fabric"),
]

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def interface(name):
    for pattern, label in INTERFACES:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return label
    return "other"


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def read_def(path):
    with open(path) as channel:
        text = channel.read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise SystemExit(f"pin {name} is not placed")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)\s*(?:\+ \w+ \d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                xs = sorted(origin_x + x for x, _ in corners)
                ys = sorted(origin_y + y for _, y in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return units, outline, pins


def name_edges(outline):
    """Names the six edges of an L whose notch takes the northeast corner."""
    if len(outline) != 6:
        raise SystemExit(f"the die has {len(outline)} corners, where an L has 6")
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(xs) != 3 or len(ys) != 3:
        raise SystemExit("the die is not an L")
    west, inner_x, east = xs
    south, inner_y, north = ys
    if (east, north) in outline or (inner_x, inner_y) not in outline:
        raise SystemExit("the die's notch is not at the northeast corner")

    # (name, vertical, fixed coordinate, start, end)
    return [
        ("west", True, west, south, north),
        ("south", False, south, west, east),
        ("east", True, east, south, inner_y),
        ("notch south", False, inner_y, inner_x, east),
        ("notch west", True, inner_x, inner_y, north),
        ("north", False, north, west, inner_x),
    ]


def edge_of(shape, edges):
    _, x0, y0, x1, y1 = shape
    for name, vertical, fixed, start, end in edges:
        if vertical and fixed in (x0, x1) and y0 < end and y1 > start:
            return name
        if not vertical and fixed in (y0, y1) and x0 < end and x1 > start:
            return name
    return None


def microns(value, units):
    return f"{value / units:.3f}"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text)]


def paragraph(text):
    return textwrap.wrap(text, width=92, break_on_hyphens=False) + [""]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip())
    def_path, output = sys.argv[1:]
    units, outline, pins = read_def(def_path)
    edges = name_edges(outline)

    # every signal pin on exactly one edge, and none on the notch or the east edge
    by_edge = {name: [] for name, *_ in edges}
    faults = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, edges)
        if edge is None:
            faults.append(f"{pin['name']} lies on no edge of the die")
            continue
        by_edge[edge].append((pin, shape))
    for edge in ("east", "notch south", "notch west"):
        for pin, _ in by_edge[edge]:
            faults.append(f"{pin['name']} is on the {edge} edge, which must carry no pin")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}", file=sys.stderr)
        raise SystemExit(1)

    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    signal_count = sum(len(placed) for placed in by_edge.values())

    sizes = sorted({(shape[0], shape[3] - shape[1], shape[4] - shape[2])
                    for placed in by_edge.values() for _, shape in placed})
    size_text = " and ".join(f"{microns(dx, units)} x {microns(dy, units)} um on {layer}"
                             for layer, dx, dy in sizes)

    lines = [
        "..",
        f"   Generated by {GENERATOR} ({MAKE_TARGET}) from {def_path}. Do not edit.",
        "",
        "====================",
        "Market-VIU pin order",
        "====================",
        "",
    ]
    lines += paragraph(
        f"This file is generated by ``{GENERATOR}`` (``{MAKE_TARGET}``) from the routed DEF of "
        f"``viu_top`` ({def_path}). It lists the {signal_count} signal pins in order along each "
        "edge, with the layer and the center of the pin shape in um from the die's origin at its "
        f"southwest corner. The pin shapes are {size_text} (width x height).")
    lines += paragraph(
        f"The die is an L in a box of {microns(width, units)} x {microns(height, units)} um, with its "
        "edges as below. The east edge and the two edges of the notch carry no pins, and the "
        "generator fails if a pin lies on one of them.")

    def point(x, y):
        return f"({microns(x, units)}, {microns(y, units)})"

    edge_rows = []
    for name, vertical, fixed, start, end in edges:
        ends = [(fixed, start), (fixed, end)] if vertical else [(start, fixed), (end, fixed)]
        edge_rows.append([name, point(*ends[0]), point(*ends[1]), len(by_edge[name])])
    lines += table(["Edge", "From (um)", "To (um)", "Pins"], edge_rows)
    lines.append("")

    sections = [
        ("west", "Rasterizer and setup unit, west edge",
         "The west edge is listed from south to north. It also carries the core clock, the core "
         "reset and the scan ports."),
        ("south", "Register files, south edge",
         "The south edge is listed from west to east. Port ``rfN_*`` lies beneath cluster ``N``."),
        ("north", "Fabric, north edge",
         "The north edge is listed from west to east, and holds the AHB-Lite slave with its "
         "clock and reset."),
    ]
    for edge, title, text in sections:
        vertical = next(entry[1] for entry in edges if entry[0] == edge)
        placed = sorted(by_edge[edge], key=lambda item: (
            (item[1][2] + item[1][4]) if vertical else (item[1][1] + item[1][3]), bus_key(item[0]["name"])))
        lines += [""] + heading(title, "=") + [""] + paragraph(text)

        # spans of each interface along the edge
        spans = {}
        for pin, shape in placed:
            center = ((shape[2] + shape[4]) if vertical else (shape[1] + shape[3])) / 2
            group = interface(pin["name"])
            low, high, count = spans.get(group, (center, center, 0))
            spans[group] = (min(low, center), max(high, center), count + 1)
        summary = sorted(spans.items(), key=lambda item: (item[1][0], item[0]))
        lines += table(["Interface", "Pins", "First (um)", "Last (um)"],
                       [[group, count, microns(low, units), microns(high, units)]
                        for group, (low, high, count) in summary])
        lines.append("")

        rows = []
        for order, (pin, shape) in enumerate(placed, 1):
            layer = shape[0]
            center = ((shape[2] + shape[4]) if vertical else (shape[1] + shape[3])) / 2
            rows.append([order, f"``{pin['name']}``", pin["direction"], interface(pin["name"]), layer,
                         microns(center, units)])
        lines += table(["Order", "Pin", "Direction", "Interface", "Layer", "Position (um)"], rows)

    # supply pins
    lines += [""] + heading("Supply pins", "=") + [""]
    supply_rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            supply_rows.append((x0 + x1, pin["name"], layer, x0, x1, y0, y1))
    supply_rows.sort()
    counts = Counter(row[1] for row in supply_rows)
    spacings = Counter()
    for net in counts:
        centers = [row[0] for row in supply_rows if row[1] == net]
        spacings.update(high - low for low, high in zip(centers, centers[1:]))
    pitch = spacings.most_common(1)[0][0]
    offsets = {net: Counter(row[0] % pitch for row in supply_rows if row[1] == net).most_common(1)[0][0]
               for net in counts}
    straps = [row for row in supply_rows if row[0] % pitch == offsets[row[1]]]
    strap_widths = sorted({row[4] - row[3] for row in straps})
    nets = sorted(counts)
    lines += paragraph(
        "The supply pins are shapes of the top's mesh, "
        + " and ".join(f"{counts[name]} of ``{name}``" for name in nets)
        + f", listed from west to east. {len(straps)} of them are straps "
        + " or ".join(microns(width, units) for width in strap_widths)
        + f" um wide at a pitch of {microns(pitch / 2, units)} um for each net"
        + (f", the nets {microns(abs(offsets[nets[0]] - offsets[nets[1]]) / 2, units)} um apart"
           if len(nets) == 2 else "")
        + f", and the other {len(supply_rows) - len(straps)} are shorter pieces off that grid.")
    lines += table(["Net", "Layer", "West (um)", "East (um)", "South (um)", "North (um)"],
                   [[f"``{name}``", layer, microns(x0, units), microns(x1, units), microns(y0, units),
                     microns(y1, units)] for _, name, layer, x0, x1, y0, y1 in supply_rows])

    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"{signal_count} signal pins on {sum(1 for placed in by_edge.values() if placed)} edges, "
          f"{len(supply_rows)} supply shapes, none on the notch or the east edge: {output}")


if __name__ == "__main__":
    main()
