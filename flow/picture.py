import json
import re
import sys
from collections import Counter

# units by instance name, the first match wins
UNITS = [
    ("lane array", 0x4c72b0, r"u_engine\.u_lane_array\."),
    ("rsqrt and broadcast", 0xdd8452, r"u_engine\.(u_rsqrt|u_broadcast|u_row_operands)\."),
    ("solver and adder tree", 0x55a868,
     r"u_engine\.(u_solver|u_adder_tree|u_back_accumulator|u_scaler|u_expander)\."),
    ("correlator and capture", 0xc44e52, r"(u_engine\.u_corr_front|u_capture)\."),
    ("register port and crossings", 0x8172b3,
     r"(u_regs|u_status_cdc|u_\w+_sync|u_\w+_reset_to_\w+)\."),
    ("other", 0x9a9a9a, r"u_"),
]
OTHER = len(UNITS) - 1

# port groups, labelled beside their edge
PORT_GROUPS = [
    ("capture link", r"cap_"),
    ("tap link", r"tap_"),
    ("clk, rst_n", r"(clk|rst_n)$"),
    ("register port and scan", r"(reg_|mgmt_|scan_|test_mode)"),
]

# nets wider than this (resets, scan enable, broadcast trees) would spread one
# unit over the whole block, so they carry no unit
FANOUT_LIMIT = 40


def unit_of(name):
    for index, (label, color, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def collect(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    def box(rect):
        return [round(value * scale, 3) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]

    macros = []
    cells = []
    index = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append({"name": inst.getName().removesuffix(".u_macro"), "box": box(inst.getBBox())})
        elif master.getType() == "CORE":
            index[inst.getId()] = len(cells)
            cells.append(inst)

    # named cells carry their unit; yosys and the repair steps leave the rest
    # unnamed, and they take the unit most of their neighbours have
    units = [unit_of(inst.getName()) for inst in cells]
    neighbours = [[] for inst in cells]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        members = [index[iterm.getInst().getId()] for iterm in net.getITerms()
                   if iterm.getInst().getId() in index]
        if len(members) > FANOUT_LIMIT:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    pending = [cell for cell, unit in enumerate(units) if unit is None]
    while pending:
        found = {}
        for cell in pending:
            votes = Counter(units[other] for other in neighbours[cell] if units[other] is not None)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        for cell, unit in found.items():
            units[cell] = unit
        pending = [cell for cell in pending if units[cell] is None]

    boxes = [[] for unit in UNITS]
    for cell, inst in enumerate(cells):
        unit = OTHER if units[cell] is None else units[cell]
        boxes[unit].append(box(inst.getBBox()))

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            pins.append({"name": bterm.getName(), "box": box(bpin.getBBox())})

    named = Counter(unit_of(inst.getName()) for inst in cells)
    for index, (label, color, pattern) in enumerate(UNITS):
        print(f"{label:28s} {named[index]:6d} named {len(boxes[index]):6d} drawn")
    print(f"{'no unit found':28s} {len(pending):6d}")

    with open(json_path, "w") as output:
        json.dump({"die": box(block.getDieArea()), "macros": macros, "cells": boxes, "pins": pins}, output)


def draw(json_path, png_path):
    import klayout.db as kdb
    import klayout.lay as lay

    data = json.load(open(json_path))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#202020")
    properties = []

    def layer(color, fill=True, width=1):
        number = len(properties) + 1
        target = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0 if fill else 1
        node.width = width
        properties.append(node)
        return top.shapes(target)

    def rectangle(shapes, coordinates):
        shapes.insert(kdb.DBox(*coordinates))

    def text(shapes, string, x, y, size, halign, valign, rotation=0):
        label = kdb.DText(string, kdb.DTrans(rotation, False, x, y))
        label.size = size
        label.halign = halign
        label.valign = valign
        shapes.insert(label)

    left, bottom, right, top_edge = data["die"]
    outline = layer(0x404040, fill=False)
    rectangle(outline, data["die"])

    for (label, color, pattern), boxes in zip(UNITS, data["cells"]):
        shapes = layer(color)
        for coordinates in boxes:
            rectangle(shapes, coordinates)

    # SRAMs named along their long side
    macros = layer(0xd8d8d8)
    macro_frames = layer(0x303030, fill=False, width=2)

    # texts take the view's text colour, and their layer is white because
    # KLayout marks every text origin in the layer's colour
    names = layer(0xffffff, fill=False)
    for macro in data["macros"]:
        x0, y0, x1, y1 = macro["box"]
        rectangle(macros, macro["box"])
        rectangle(macro_frames, macro["box"])
        rotation = 1 if y1 - y0 > x1 - x0 else 0
        text(names, macro["name"], (x0 + x1) / 2, (y0 + y1) / 2, 3.2, 1, 1, rotation)

    # pins enlarged to be seen, and their groups named outside the edge
    pins = layer(0x000000)
    margin = 0.5
    spans = {}
    for pin in data["pins"]:
        x0, y0, x1, y1 = pin["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        rectangle(pins, [x - margin, y - margin, x + margin, y + margin])
        for group, pattern in PORT_GROUPS:
            if re.match(pattern, pin["name"]):
                side = "west" if x - left < top_edge - y else "north"
                spans.setdefault((group, side), []).append(x if side == "north" else y)
                break
    for (group, side), positions in spans.items():
        middle = (min(positions) + max(positions)) / 2
        if side == "west":
            text(names, group, left - 3, middle, 3.2, 2, 1)
        else:
            text(names, group, middle, top_edge + 3, 3.2, 1, 2)

    # legend beside the die
    x = right + 10
    y = top_edge - 10
    entries = [(label, color) for label, color, pattern in UNITS] + [("SRAM", 0xd8d8d8), ("pin", 0x000000)]
    for label, color in entries:
        rectangle(layer(color), [x, y - 2.5, x + 5, y + 2.5])
        text(names, label, x + 8, y, 3.2, 0, 1)
        y -= 9

    view.show_layout(layout, False)
    view.clear_layers()
    for node in properties:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(kdb.DBox(left - 32, bottom - 4, right + 92, top_edge + 10))
    view.save_image(png_path, 1000, 900)


if __name__ == "__main__":
    command, source, target = sys.argv[1:4]
    if command == "collect":
        collect(source, target)
    else:
        draw(source, target)
