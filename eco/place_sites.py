import argparse
import json
import sys
from collections import defaultdict, deque

import odb

HELD_LAYERS = ('M1', 'V1', 'M2')
UNTRACED_PINS = ('CLK', 'SE', 'SI')


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


class Rows:
    """Rows of the core with their occupied sites, and the held wiring over each row."""

    def __init__(self, block, padding):
        self.block = block
        self.padding = padding
        self.rows = []
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite()
            self.rows.append({
                'row': row, 'x': box.xMin(), 'y': box.yMin(), 'top': box.yMax(),
                'sites': row.getSiteCount(), 'width': site.getWidth(), 'orient': row.getOrient(),
                'used': bytearray(row.getSiteCount()), 'new': bytearray(row.getSiteCount()),
            })
        self.height = self.rows[0]['top'] - self.rows[0]['y']
        self.bottom = min(row['y'] for row in self.rows)
        self.by_y = defaultdict(list)
        for row in self.rows:
            self.by_y[row['y']].append(row)
        self.shapes = defaultdict(list)

    def row_at(self, x, y):
        for row in self.by_y.get(y, []):
            if row['x'] <= x < row['x'] + row['sites'] * row['width']:
                return row
        return None

    def mark(self, box, field='used', padding=0):
        bottom = self.bottom
        first = max(0, (box[1] - bottom) // self.height)
        last = (box[3] - 1 - bottom) // self.height
        for band in range(first, last + 1):
            for row in self.by_y.get(bottom + band * self.height, []):
                if row['x'] + row['sites'] * row['width'] <= box[0] - padding * row['width'] or row['x'] >= box[2] + padding * row['width']:
                    continue
                low = (box[0] - row['x']) // row['width'] - padding
                high = -(-(box[2] - row['x']) // row['width']) + padding
                for index in range(max(0, low), min(row['sites'], high)):
                    row[field][index] = 1

    # held shapes by row and by tile of 2 um along the row
    TILE = 2000

    def add_shape(self, layer, box, net):
        first = (box[1] - SPACING - self.bottom) // self.height
        last = (box[3] + SPACING - self.bottom) // self.height
        left = (box[0] - SPACING) // self.TILE
        right = (box[2] + SPACING) // self.TILE
        for band in range(first, last + 1):
            for tile in range(left, right + 1):
                self.shapes[band, tile].append((layer, box, net))

    def shapes_near(self, x1, y, x2):
        band = (y - self.bottom) // self.height
        found = {}
        for tile in range((x1 - SPACING) // self.TILE, (x2 + SPACING) // self.TILE + 1):
            for shape in self.shapes.get((band, tile), []):
                found[id(shape)] = shape
        return list(found.values())


def held_wiring(block, rows, routed):
    """Every M1, V1 and M2 shape of a net that is not routed again. Supply nets
    are special and left out, so their followpin rails are never counted."""
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in routed:
            continue
        iterator.begin(net.getWire())
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        continue
                    x, y = path_shape.point.x(), path_shape.point.y()
                    for box in via.getBoxes():
                        layer = box.getTechLayer().getName()
                        if layer in HELD_LAYERS:
                            rows.add_shape(layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()),
                                           net.getName())
                            count += 1
                else:
                    layer = shape.getTechLayer().getName()
                    if layer in HELD_LAYERS:
                        rows.add_shape(layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net.getName())
                        count += 1
    return count


def pin_boxes(master, x, y, orient):
    """Signal pins and obstructions of a cell at (x, y), the latter named OBS."""
    height = master.getHeight()
    shapes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ('POWER', 'GROUND'):
            continue
        for mpin in mterm.getMPins():
            shapes.extend((mterm.getName(), geometry) for geometry in mpin.getGeometry())
    shapes.extend(('OBS', geometry) for geometry in master.getObstructions())
    boxes = []
    for name, geometry in shapes:
        layer = geometry.getTechLayer()
        if layer is None or layer.getName() not in HELD_LAYERS:
            continue
        x1, x2 = x + geometry.xMin(), x + geometry.xMax()
        if orient == 'MX':
            y1, y2 = y + height - geometry.yMax(), y + height - geometry.yMin()
        else:
            y1, y2 = y + geometry.yMin(), y + geometry.yMax()
        boxes.append((name, layer.getName(), (x1, y1, x2, y2)))
    return boxes


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Flops carry M2 and V1 of their own, in pins and obstructions, which must
# keep a spacing from held M2 and V1; two M2 pitches also cover the corner
# and end-of-line rules that the router's input check reported
SPACING = 72


def covered_pins(rows, master, x, y, orient):
    """Pins of a cell at (x, y) under a held V1 or M2, the cell's own M2 and
    V1 too close to held ones, and held M1 inside the cell."""
    cell = (x, y, x + master.getWidth(), y + master.getHeight())
    pins = pin_boxes(master, x, y, orient)
    covered = []
    for layer, box, net in rows.shapes_near(x, y, x + master.getWidth()):
        if not overlaps(box, grown(cell, SPACING)):
            continue
        if layer == 'M1':
            if overlaps(box, cell):
                covered.append(('cell', layer, net))
            continue
        for pin, pin_layer, pin_box in pins:
            if pin_layer == 'M1' and pin != 'OBS' and overlaps(box, pin_box):
                covered.append((pin, layer, net))
            elif pin_layer in ('M2', 'V1') and overlaps(box, grown(pin_box, SPACING)):
                covered.append((pin, layer, net))
    return covered


def clock_root(net, cache):
    """The port that a clock net is traced back to, through buffers and gates."""
    seen = []
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        seen.append(net.getName())
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            break
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            root = None
            break
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clock = [iterm for iterm in inputs if iterm.getMTerm().getName() in ('CLK', 'A')]
        net = (clock or inputs)[0].getNet() if inputs else None
    else:
        root = None
    for name in seen:
        cache[name] = root
    return root


def domains(block, created, candidates):
    """mgmt_clk or clk for each new cell: a flop by its clock, a gate by the
    flops that its outputs reach. New flops get their clock only in the hook
    stage, so theirs comes from the leaves they may join."""
    cache = {}
    flop_domain = {}
    for inst in block.getInsts():
        clock = inst.findITerm('CLK')
        if clock is not None and clock.getNet() is not None and inst.getMaster().isSequential():
            flop_domain[inst.getName()] = clock_root(clock.getNet(), cache)
    for name, leaves in candidates.items():
        roots = set(clock_root(block.findNet(leaf), cache) for leaf in leaves)
        if len(roots) != 1:
            raise SystemExit(f'place_sites: the clock leaves of {name} reach {sorted(map(str, roots))}')
        flop_domain[name.replace('[', '\\[').replace(']', '\\]')] = roots.pop()
    result = {}
    for name in created:
        inst = block.findInst(name)
        if name in flop_domain:
            result[name] = flop_domain[name]
            continue
        reached = set()
        queue = deque([inst])
        visited = {name}
        while queue:
            current = queue.popleft()
            for iterm in current.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for sink in iterm.getNet().getITerms():
                    other = sink.getInst()
                    if other.getName() in flop_domain:
                        reached.add(flop_domain[other.getName()])
                    elif other.getName() not in visited and len(visited) < 2000:
                        visited.add(other.getName())
                        queue.append(other)
        result[name] = 'mgmt_clk' if reached == {'mgmt_clk'} else 'clk'
    return result


def targets(block, names, created, placed):
    """Middle of the connected pins, with new cells at their position so far."""
    position = {}
    for name in names:
        inst = block.findInst(name)
        xs, ys = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getMTerm().getName() in UNTRACED_PINS or net is None:
                continue
            if net.isSpecial() or net.getSigType() in ('POWER', 'GROUND', 'CLOCK') or len(net.getITerms()) > 64:
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName() == name:
                    continue
                if other_inst.getName() in placed or other_inst.getName() not in created:
                    x, y = centre(other_inst)
                    xs.append(x)
                    ys.append(y)
            for port in net.getBTerms():
                box = port.getBBox()
                xs.append((box.xMin() + box.xMax()) // 2)
                ys.append((box.yMin() + box.yMax()) // 2)
        position[name] = (sum(xs) // len(xs), sum(ys) // len(ys)) if xs else centre(inst)
    return position


def levels(block, created):
    """Data-flow order: a gate after the new gates that drive it, flops first."""
    names = set(created)
    level = {}

    def of(name, stack=()):
        if name in level:
            return level[name]
        inst = block.findInst(name)
        if inst.getMaster().isSequential() or name in stack:
            level[name] = 0
            return 0
        depth = 0
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            for other in iterm.getNet().getITerms():
                if other.isOutputSignal() and other.getInst().getName() in names:
                    depth = max(depth, of(other.getInst().getName(), stack + (name,)) + 1)
        level[name] = depth
        return depth

    for name in created:
        of(name)
    return level


class Density:
    """Cell area in bins of the core, against the block's utilization."""

    def __init__(self, block, rows, size):
        self.size = size
        self.area = defaultdict(int)
        self.capacity = defaultdict(int)
        for row in rows.rows:
            for index in range(row['sites']):
                x = row['x'] + index * row['width']
                self.capacity[self.key(x, row['y'])] += row['width'] * rows.height
        total = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced():
                continue
            x, y = centre(inst)
            area = master.getWidth() * master.getHeight()
            self.area[self.key(x, y)] += area
            total += area
        self.utilization = total / sum(self.capacity.values())

    def key(self, x, y):
        return x // self.size, y // self.size

    def after(self, x, y, area):
        key = self.key(x, y)
        return (self.area[key] + area) / max(1, self.capacity[key])


def place(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    with open(args.patch) as handle:
        patch = json.load(handle)
    created = list(patch['created_cells']) if not args.cells else [line.strip() for line in open(args.cells) if line.strip()]
    routed = set(line.strip() for line in open(args.nets) if line.strip())
    created_set = set(created)

    rows = Rows(block, args.padding)
    for inst in block.getInsts():
        if inst.isPlaced() and inst.getName() not in created_set:
            box = inst.getBBox()
            rows.mark((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    shape_count = held_wiring(block, rows, routed)
    density = Density(block, rows, args.bin * 1000)
    domain = domains(block, created, patch.get('clock_candidates', {}))
    level = levels(block, created)
    start = {name: centre(block.findInst(name)) for name in created}
    # core clock cells first, next to their loads; then the register port's,
    # whose bins then count every new cell
    order = sorted(created, key=lambda name: (domain[name] == 'mgmt_clk', level[name], name))

    placed = {}
    lines = []
    rejected_sites = 0
    search = args.search * 1000
    for name in order:
        inst = block.findInst(name)
        master = inst.getMaster()
        width = master.getWidth()
        target = targets(block, [name], created_set, placed)[name]
        register_port = domain[name] == 'mgmt_clk'
        best = None
        tried = 0
        for y in sorted(rows.by_y, key=lambda y: abs(y - target[1])):
            if abs(y - target[1]) > search:
                break
            if best is not None and abs(y - target[1]) >= best[0]:
                break
            for row in rows.by_y[y]:
                sites = -(-width // row['width'])
                candidates = range(0, row['sites'] - sites + 1)
                centre_index = (target[0] - width // 2 - row['x']) // row['width']
                for index in sorted(candidates, key=lambda i: abs(i - centre_index)):
                    x = row['x'] + index * row['width']
                    cost = abs(x + width // 2 - target[0]) + abs(y - target[1])
                    if cost > search or (best is not None and cost >= best[0]):
                        break
                    low, high = index - args.padding, index + sites + args.padding
                    if low < 0 or high > row['sites']:
                        continue
                    if any(row['used'][low:high]) or any(row['new'][index:index + sites]):
                        continue
                    if register_port:
                        # free rows beside the cluster: a wide free run, and no
                        # more than the block's utilization in the bin
                        run = args.free_run
                        if any(row['used'][max(0, index - run):min(row['sites'], index + sites + run)]):
                            continue
                        if density.after(x + width // 2, y + rows.height // 2, width * rows.height) > density.utilization:
                            continue
                    tried += 1
                    if covered_pins(rows, master, x, y, row['orient']):
                        rejected_sites += 1
                        continue
                    best = (cost, x, y, row)
                    break
        if best is None:
            raise SystemExit(f'place_sites: no free site within {args.search} um for {name} ({master.getName()})')
        cost, x, y, row = best
        inst.setOrient(row['orient'])
        inst.setLocation(x, y)
        inst.setPlacementStatus('PLACED')
        rows.mark((x, y, x + width, y + rows.height), 'new', args.padding)
        density.area[density.key(x + width // 2, y + rows.height // 2)] += width * rows.height
        placed[name] = 1
        moved = abs(x - start[name][0]) + abs(y - start[name][1])
        lines.append(f'{name} {master.getName()} {domain[name] or "none"} level {level[name]} '
                     f'at {x / 1000:.3f} {y / 1000:.3f} um, {cost / 1000:.1f} um from its target, '
                     f'{moved / 1000:.1f} um from its start')

    covered = []
    for name in created:
        inst = block.findInst(name)
        location = inst.getLocation()
        hits = covered_pins(rows, inst.getMaster(), location[0], location[1], inst.getOrient())
        if hits:
            covered.append(name)
    worst_bin = max((density.after(*centre(block.findInst(name)), 0) for name in created if domain[name] == 'mgmt_clk'),
                    default=0.0)
    farthest = {}
    for line in lines:
        words = line.split()
        farthest[words[2]] = max(farthest.get(words[2], 0.0), float(words[words.index('from') - 2]))
    summary = [
        f'held shapes {shape_count} (M1, V1, M2 of nets that are not routed again)',
        f'block utilization {density.utilization:.3f}, bins of {args.bin} um',
        f'new cells {len(created)}: {sum(1 for n in created if domain[n] == "mgmt_clk")} mgmt_clk, '
        f'{sum(1 for n in created if domain[n] != "mgmt_clk")} clk',
        f'sites rejected for a covered pin {rejected_sites}',
        f'new cells with a covered pin {len(covered)}',
        f'worst bin utilization under a mgmt_clk cell {worst_bin:.3f}',
        'farthest from target ' + ', '.join(f'{key} {value:.1f} um' for key, value in sorted(farthest.items())),
    ]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(summary + [''] + lines) + '\n')
    print('\n'.join(summary))
    if covered:
        raise SystemExit(f'place_sites: {len(covered)} new cells have a covered pin')
    odb.write_db(db, args.output)


def check(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    with open(args.patch) as handle:
        created = json.load(handle)['created_cells']
    if args.cells:
        created = created + [line.strip() for line in open(args.cells) if line.strip()]
    routed = set(line.strip() for line in open(args.nets) if line.strip())
    rows = Rows(block, 0)
    held_wiring(block, rows, routed)
    lines = []
    for name in created:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f'place_sites: {name} is not in {args.input}')
        location = inst.getLocation()
        for pin, layer, net in covered_pins(rows, inst.getMaster(), location[0], location[1], inst.getOrient()):
            lines.append(f'{name} pin {pin} under held {layer} of {net}')
    cells = len(set(line.split()[0] for line in lines))
    with open(args.report, 'w') as handle:
        handle.write('\n'.join([f'new cells with a covered pin {cells}', f'covered pins {len(lines)}'] + lines) + '\n')
    print(f'new cells with a covered pin {cells}, covered pins {len(lines)}')
    if lines:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--input', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--cells')
    parser.add_argument('--output')
    parser.add_argument('--report', required=True)
    parser.add_argument('--padding', type=int, default=2)
    parser.add_argument('--free-run', type=int, default=4)
    parser.add_argument('--bin', type=float, default=10.0)
    parser.add_argument('--search', type=float, default=60.0)
    parser.add_argument('--check', action='store_true')
    args = parser.parse_args()
    if args.check:
        check(args)
    else:
        place(args)


if __name__ == '__main__':
    main()
