"""Draws the die of a placed DEF and the DRC windows that sign-off runs checked.

usage: $PYTHON_EXE scripts/drc_windows.py DEF OUT.png WINDOW_UM LABEL=DRC_FOLDER ...

Each DRC folder holds the window*.gds files of one run. A window in the notch, which holds only its nearest tap, is counted
apart and not drawn. The die's bounding box is cut into
the fewest columns and rows of at most WINDOW_UM, as sign-off cuts it, and a window is the
grid cell that holds the middle of the span of the small shapes in its GDS. The
counts of windows, and of windows that two runs share, are printed.
"""
import glob
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = [0xE04040, 0x40A0E0, 0x40C040, 0xE0A020]


def die_points(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def window_cell(path, step_x, step_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < step_x and box.height() < step_y:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    # A window with no layout of its own, in the notch, holds only the tap nearest to it.
    if len(xs) < 100:
        return None
    xs.sort()
    ys.sort()
    low, high = len(xs) // 50, len(xs) - 1 - len(xs) // 50
    return int((xs[low] + xs[high]) / 2 // step_x), int((ys[low] + ys[high]) / 2 // step_y)


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_path, picture, size = sys.argv[1], sys.argv[2], float(sys.argv[3])
    runs = [argument.split("=", 1) for argument in sys.argv[4:]]

    points = die_points(def_path)
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    columns = math.ceil(width / size)
    rows = math.ceil(height / size)
    step_x, step_y = width / columns, height / rows

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("windows")
    outline = layout.layer(0, 0)
    top.shapes(outline).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    cells = {}
    for number, (label, folder) in enumerate(runs, start=1):
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no window GDS")
        places = [window_cell(path, step_x, step_y) for path in files]
        empty = places.count(None)
        cells[label] = {place for place in places if place is not None}
        if len(cells[label]) != len(files) - empty:
            raise SystemExit(f"{folder}: {len(files) - empty} windows fall on {len(cells[label])} grid cells")
        layer = layout.layer(number, 0)
        inset = 0.12 * number * step_x / len(runs)
        for column, row in cells[label]:
            top.shapes(layer).insert(db.DBox(column * step_x + inset, row * step_y + inset,
                                             (column + 1) * step_x - inset, (row + 1) * step_y - inset))
        print(f"{label}: {len(files)} windows of {columns * rows}, {empty} of them without layout (notch)")
    labels = list(cells)
    for first in range(len(labels)):
        for second in range(first + 1, len(labels)):
            shared = cells[labels[first]] & cells[labels[second]]
            print(f"{labels[first]} and {labels[second]} share {len(shared)} windows")
    union = set().union(*cells.values())
    print(f"all runs together: {len(union)} windows of {columns * rows}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout_object(layout) if hasattr(view, "load_layout_object") else None
    if index is None:
        view.show_layout(layout, False)
    view.max_hier()
    for number in range(len(runs) + 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        color = 0x000000 if number == 0 else COLORS[(number - 1) % len(COLORS)]
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 1 if number == 0 else 0
        properties.width = 2 if number == 0 else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(picture, 960, 620)


if __name__ == "__main__":
    main()
