import json
import sys

# new cells over the existing ones, in the windows that hold them
COLORS = {'existing': 0xc8c8c8, 'clk': 0x2060c0, 'mgmt_clk': 0xc03030, 'hold': 0x20a040}
LABELS = {'existing': 'release 1.0 cells', 'clk': 'new, clk', 'mgmt_clk': 'new, mgmt_clk', 'hold': 'hold buffer'}
MARGIN = 4.0


def collect(odb_path, place_report, hold_cells, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()
    domain = {}
    for line in open(place_report):
        words = line.split()
        if len(words) > 3 and words[3] == 'level':
            domain[words[0]] = words[2]
    for line in open(hold_cells):
        if line.strip():
            domain[line.strip()] = 'hold'

    def box(inst):
        rect = inst.getBBox()
        return [round(value * scale, 3) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]

    new = {name: box(block.findInst(name)) for name in domain}
    # one window for the register port and one for the engine, split where
    # the new cells leave a gap of more than twice the margin in x
    xs = sorted(new.values(), key=lambda coordinates: coordinates[0])
    windows = []
    for coordinates in xs:
        if windows and coordinates[0] <= windows[-1][2] + 2 * MARGIN:
            window = windows[-1]
            windows[-1] = [min(window[0], coordinates[0]), min(window[1], coordinates[1]),
                           max(window[2], coordinates[2]), max(window[3], coordinates[3])]
        else:
            windows.append(list(coordinates))
    windows = [[x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN] for x0, y0, x1, y1 in windows]
    cells = {key: [] for key in COLORS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.isBlock() or inst.getName() in domain:
            continue
        coordinates = box(inst)
        if any(coordinates[0] < w[2] and w[0] < coordinates[2] and coordinates[1] < w[3] and w[1] < coordinates[3]
               for w in windows):
            cells['existing'].append(coordinates)
    for name, coordinates in new.items():
        cells[domain[name]].append(coordinates)
    with open(json_path, 'w') as handle:
        json.dump({'windows': windows, 'cells': cells}, handle)


def draw(json_path, png_path):
    import klayout.db as kdb
    import klayout.lay as lay

    data = json.load(open(json_path))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco_area')
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '3')
    view.set_config('apply-text-trans', 'true')
    view.set_config('text-color', '#202020')
    properties = []

    def layer(color, fill=True):
        number = len(properties) + 1
        target = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f'{number}/0'
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0 if fill else 1
        properties.append(node)
        return top.shapes(target)

    frames = layer(0x404040, fill=False)
    for window in data['windows']:
        frames.insert(kdb.DBox(*window))
    for key in ('existing', 'clk', 'mgmt_clk', 'hold'):
        shapes = layer(COLORS[key])
        for coordinates in data['cells'][key]:
            shapes.insert(kdb.DBox(*coordinates))

    # legend right of the windows
    names = layer(0xffffff, fill=False)
    right = max(window[2] for window in data['windows'])
    y = max(window[3] for window in data['windows']) - 2
    for key in ('existing', 'clk', 'mgmt_clk', 'hold'):
        layer(COLORS[key]).insert(kdb.DBox(right + 4, y - 1, right + 6, y + 1))
        label = kdb.DText(LABELS[key], kdb.DTrans(0, False, right + 7, y))
        label.size = 1.6
        label.valign = 1
        names.insert(label)
        y -= 4

    view.show_layout(layout, False)
    view.clear_layers()
    for node in properties:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1400, 1000)


if __name__ == '__main__':
    if sys.argv[1] == 'collect':
        collect(*sys.argv[2:6])
    else:
        draw(*sys.argv[2:4])
