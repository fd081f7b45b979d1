import argparse
import csv
import sys

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# blue through green and yellow to red, low drop to high
ANCHORS = [(0.0, (0x30, 0x40, 0xb0)), (0.35, (0x30, 0xb0, 0xb0)), (0.6, (0x70, 0xc0, 0x40)),
           (0.8, (0xf0, 0xd0, 0x30)), (1.0, (0xd0, 0x20, 0x20))]
LEVELS = 32


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path):
    nets = set()
    points = []
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {','.join(COLUMNS)}")
        for row in reader:
            if len(row) != len(COLUMNS):
                fail(f"{path}:{reader.line_num}: {len(row)} fields instead of {len(COLUMNS)}")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{reader.line_num}: cannot read {row[3:]}")
            nets.add(row[1])
    if not points:
        fail(f"{path}: no nodes")
    if len(nets) != 1:
        fail(f"{path}: terminals of several nets {sorted(nets)}")
    return nets.pop(), np.array(points)


def colour(level):
    position = level / (LEVELS - 1)
    for (low, low_rgb), (high, high_rgb) in zip(ANCHORS, ANCHORS[1:]):
        if position <= high:
            weight = (position - low) / (high - low)
            rgb = [round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0


def main():
    parser = argparse.ArgumentParser(description="static IR drop map from a node voltage CSV")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of a power net")
    parser.add_argument("--bin", type=float, default=2.16, help="map cell size in um")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--run", default="", help="name of the run that made the CSV")
    options = parser.parse_args()

    net, points = read_voltages(options.voltages)
    ground = net.upper().startswith(("VSS", "GND"))
    reference = 0.0 if ground else options.supply
    drop = np.abs(points[:, 2] - reference) * 1000.0

    if options.die:
        left, bottom, right, top = options.die
    else:
        left, bottom = 0.0, 0.0
        right = np.ceil(points[:, 0].max() / options.bin) * options.bin
        top = np.ceil(points[:, 1].max() / options.bin) * options.bin
    columns = max(1, int(np.ceil((right - left) / options.bin)))
    rows = max(1, int(np.ceil((top - bottom) / options.bin)))
    column = np.clip(((points[:, 0] - left) / options.bin).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - bottom) / options.bin).astype(int), 0, rows - 1)
    worst_map = np.full((columns, rows), -1.0)
    np.maximum.at(worst_map, (column, row), drop)

    worst = int(np.argmax(drop))
    worst_x, worst_y, worst_drop = points[worst, 0], points[worst, 1], drop[worst]
    scale = worst_drop if worst_drop > 0 else 1.0
    percent = 100.0 * worst_drop / 1000.0 / options.supply
    print(f"{net}: {len(drop)} nodes, worst {worst_drop:.1f} mV ({percent:.2f}%) at {worst_x:.2f} {worst_y:.2f}, "
          f"mean {drop.mean():.1f} mV")

    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#202020")
    properties = []

    def layer(rgb, fill=True, width=1):
        number = len(properties) + 1
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.frame_color = rgb
        node.fill_color = rgb
        node.dither_pattern = 0 if fill else 1
        node.width = width
        properties.append(node)
        return cell.shapes(layout.layer(number, 0))

    def text(shapes, string, x, y, size, halign, valign):
        label = kdb.DText(string, kdb.DTrans(x, y))
        label.size = size
        label.halign = halign
        label.valign = valign
        shapes.insert(label)

    # texts are drawn in the view's text colour, and their layer is white
    # because KLayout marks every text origin in the layer's colour
    level_shapes = [layer(colour(level)) for level in range(LEVELS)]
    empty = layer(0xeeeeee)
    outline = layer(0x404040, fill=False, width=2)
    marker = layer(0x000000, fill=False, width=3)
    labels = layer(0xffffff, fill=False)

    for i in range(columns):
        for j in range(rows):
            x0 = left + i * options.bin
            y0 = bottom + j * options.bin
            box = kdb.DBox(x0, y0, x0 + options.bin, y0 + options.bin)
            if worst_map[i, j] < 0:
                empty.insert(box)
            else:
                level = min(LEVELS - 1, int(worst_map[i, j] / scale * LEVELS))
                level_shapes[level].insert(box)
    outline.insert(kdb.DBox(left, bottom, right, top))

    height = top - bottom
    size = height / 60.0
    ring = size * 1.2
    marker.insert(kdb.DBox(worst_x - ring, worst_y - ring, worst_x + ring, worst_y + ring))
    marker.insert(kdb.DBox(worst_x - 2 * ring, worst_y - 2 * ring, worst_x + 2 * ring, worst_y + 2 * ring))
    anchor = 2 if worst_x > (left + right) / 2 else 0
    offset = -2.5 * ring if anchor == 2 else 2.5 * ring
    text(labels, f"{worst_drop:.1f} mV", worst_x + offset, worst_y, size, anchor, 1)

    # colour scale beside the die
    bar_left = right + 0.08 * (right - left)
    bar_width = 0.06 * (right - left)
    step = height * 0.8 / LEVELS
    for level in range(LEVELS):
        y0 = bottom + level * step
        level_shapes[level].insert(kdb.DBox(bar_left, y0, bar_left + bar_width, y0 + step))
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = bottom + fraction * step * LEVELS
        text(labels, f"{fraction * scale:.1f}", bar_left + bar_width * 1.3, y, size, 0, 1)
    text(labels, "mV", bar_left, bottom + step * LEVELS + 2 * size, size, 0, 1)

    title = f"{net} static IR drop"
    if options.run:
        title += f", {options.run}"
    text(labels, title, left, top + 4.5 * size, size * 1.2, 0, 1)
    text(labels, f"worst {worst_drop:.1f} mV ({percent:.2f}% of {options.supply:g} V) at "
         f"{worst_x:.2f}, {worst_y:.2f} um", left, top + 2 * size, size, 0, 1)

    view.show_layout(layout, False)
    view.clear_layers()
    for node in properties:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    width = right - left
    view.zoom_box(kdb.DBox(left - 0.05 * width, bottom - 0.05 * height, right + 0.35 * width, top + 0.12 * height))
    view.save_image(options.png, 800, 1000)


if __name__ == "__main__":
    main()
