import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="list every shape on the signal layers that no obstruction or pin of the abstract covers")
parser.add_argument("lef", help="abstract of the block")
parser.add_argument("layouts", nargs="+", help="GDS or DEF of the same block")
parser.add_argument("--layers", required=True, help="signal layers, for example 'M1 M2 M3'")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="ASAP7 platform folder")
parser.add_argument("--report", help="report file")
parser.add_argument("--listed", type=int, default=20, help="shapes listed per layer and layout")
args = parser.parse_args()
layers = args.layers.split()
lines = []


def say(text=""):
    print(text)
    lines.append(text)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} handoff_strips {text}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


# abstract: size, and the pin and obstruction geometry per layer in um
def read_abstract(path):
    with open(path) as lef:
        words = re.sub(r"#.*", "", lef.read()).replace(";", " ; ").split()
    macros = []
    size = None
    covers = {}
    context = []
    layer = None
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def statement():
        found = []
        while words[position] != ";":
            found.append(take())
        take()
        return found

    while position < len(words):
        word = take()
        inside = context[-1] if context else None
        if word == "MACRO":
            macros.append(take())
            context.append("macro")
        elif inside is None:
            continue
        elif word == "END":
            closed = context.pop()
            if closed in ("pin", "macro"):
                take()
        elif word == "PIN" and inside == "macro":
            take()
            context.append("pin")
        elif word == "PORT" and inside == "pin":
            context.append("geometry")
        elif word == "OBS" and inside == "macro":
            context.append("geometry")
        elif word == "SIZE" and inside == "macro":
            width, _, height = statement()
            size = (float(width), float(height))
        elif word == "ORIGIN" and inside == "macro":
            if any(float(value) != 0 for value in statement()):
                sys.exit(f"error: {path}: an ORIGIN other than 0 0 is not supported")
        elif word == "LAYER" and inside == "geometry":
            layer = statement()[0]
        elif word in ("RECT", "POLYGON") and inside == "geometry":
            values = statement()
            if values[0] == "MASK":
                values = values[2:]
            points = [float(value) for value in values]
            if word == "RECT":
                shape = db.DPolygon(db.DBox(*points))
            else:
                shape = db.DPolygon([db.DPoint(x, y) for x, y in zip(points[0::2], points[1::2])])
            covers.setdefault(layer, []).append(shape)
        elif inside == "geometry":
            sys.exit(f"error: {path}: {word} in pin or obstruction geometry is not supported")
        else:
            statement()
    if len(macros) != 1 or size is None:
        sys.exit(f"error: {path}: expected one MACRO with a SIZE, found {macros}")
    return macros[0], size, covers


# the platform's layer numbers for the GDS, from its KLayout technology
def gds_layer_numbers():
    with open(os.path.join(args.platform, "KLayout", "asap7.lyt")) as technology:
        text = technology.read()
    numbers = {}
    for name, number in re.findall(r"'(\w+) : (\d+)/\d+'", text):
        numbers[name] = int(number)
    return numbers


def read_layout(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        lefdef = options.lefdef_config
        lefdef.lef_files = [
            os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef"),
            *sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))),
            *[os.path.join(args.platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")],
        ]
        lefdef.read_lef_with_def = False
        # every cell and SRAM as its LEF pins and obstructions, since the kit's
        # FOREIGN statements would otherwise leave them as empty cells
        lefdef.macro_resolution_mode = 1
        lefdef.produce_obstructions = True
        lefdef.produce_blockages = True
        lefdef.produce_fills = True
        lefdef.dbu = 0.00025
        lefdef.net_property_name = "net"
        lefdef.instance_property_name = "instance"
    layout.read(path, options)
    chosen = {name: [] for name in layers}
    numbers = gds_layer_numbers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name:
            match = re.match(r"^(\w+?)(\.(\w+))?$", info.name)
            if match and match.group(1) in chosen and match.group(3) != "LABEL":
                chosen[match.group(1)].append(index)
        else:
            for name in chosen:
                if numbers.get(name) == info.layer:
                    chosen[name].append(index)
    return layout, chosen


def um(box):
    return f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g})"


macro, (width, height), covers = read_abstract(args.lef)
outline = db.DBox(0, 0, width, height)
say(f"abstract {args.lef}: {macro}, {width:g} x {height:g} um")
say(f"signal layers: {' '.join(layers)}")
say()

# area of the outline that the abstract leaves open, layer by layer
def open_region(layer, dbu):
    covered = db.Region()
    for shape in covers.get(layer, []):
        covered.insert(shape.to_itype(dbu))
    return db.Region(outline.to_itype(dbu)) - covered


say(f"{'layer':<6} {'open (um2)':>11}  open rectangles")
for layer in layers:
    region = open_region(layer, 0.001)
    pieces = [piece.to_dtype(0.001).bbox() for polygon in region.each_merged()
              for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
    say(f"{layer:<6} {region.area() * 1e-6:>11.3f}  " + ("; ".join(um(piece) for piece in pieces) or "none"))
say()

errors = []
found_total = 0
for path in args.layouts:
    if not os.path.isfile(path):
        errors.append(f"{path} missing")
        continue
    layout, chosen = read_layout(path)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if macro not in tops:
        errors.append(f"{path}: no top cell {macro} (found {', '.join(tops)})")
        continue
    top = layout.cell(macro)
    say(f"layout {path}")
    say(f"{'layer':<6} {'open':>6}  extent of the layer's shapes (um)")
    listed = []
    for layer in layers:
        extent = db.DBox()
        for index in chosen[layer]:
            extent += top.dbbox_per_layer(index)
        if extent.empty():
            errors.append(f"{path}: no {layer} shapes")
            say(f"{layer:<6} {'none':>6}")
            continue

        # open area of the outline, and everything outside it
        outside = db.Region(extent.enlarged(1, 1).to_itype(dbu)) - db.Region(outline.to_itype(dbu))
        search = open_region(layer, dbu) + outside
        found = 0
        iterator = db.RecursiveShapeIterator(layout, top, chosen[layer], search, True)
        while not iterator.at_end():
            shape = iterator.shape()
            polygon = None if shape.is_text() else shape.polygon
            if polygon is not None:
                placed = polygon.transformed(iterator.trans())
                exposed = db.Region(placed) & search
                if not exposed.is_empty():
                    found += 1
                    if found <= args.listed:
                        path_elements = iterator.path()
                        if path_elements:
                            instance = path_elements[0].inst()
                            name = instance.property("instance")
                            owner = f"{layout.cell(instance.cell_index).name}" + (f" {name}" if name else "") + \
                                f" at ({instance.dbbox().left:g}, {instance.dbbox().bottom:g})"
                        else:
                            net = shape.property("net")
                            owner = f"net {net}" if net else "top cell"
                        listed.append(f"{layer:<6} {um(placed.bbox().to_dtype(dbu)):<40} open part {um(exposed.bbox().to_dtype(dbu)):<40} {owner}")
            iterator.next()
        found_total += found
        say(f"{layer:<6} {found:>6}  {um(extent)}")
    if listed:
        say()
        say(f"shapes in the open area or outside the outline (first {args.listed} per layer)")
        for line in listed:
            say(line)
    say()

if errors:
    finish(False, "; ".join(errors))
names = ", ".join(os.path.basename(path) for path in args.layouts)
if found_total:
    finish(False, f"{names}: {found_total} shapes on {layers[0]} to {layers[-1]} lie where {os.path.basename(args.lef)} has no obstruction or pin")
finish(True, f"{names}: every shape on {layers[0]} to {layers[-1]} lies under an obstruction or pin of {os.path.basename(args.lef)}")
