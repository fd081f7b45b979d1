import re
import sys


def statements(path):
    # header and pins only, since the nets after them are most of the file
    text = []
    inside = False
    ended = False
    declared = None
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "PINS":
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                ended = True
                break
            elif inside:
                text.extend(words)
    if units is None or die is None or len(die) != 4:
        sys.exit("%s: no UNITS or no rectangular DIEAREA" % path)
    if not ended:
        sys.exit("%s: no complete PINS section" % path)
    pins = []
    current = []
    for word in text:
        if word == ";":
            pins.append(current)
            current = []
        else:
            current.append(word)
    if current or len(pins) != declared:
        sys.exit("%s: %d pins declared, %d read" % (path, declared, len(pins)))
    return units, die, pins


def number(word, units):
    return int(word) / units


def parse_pin(words, units):
    name = words[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            if ports[-1]:
                ports.append([])
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            x0, y0, x1, y1 = (number(words[start + offset], units) for offset in (1, 2, 5, 6))
            ports[-1].append([layer, x0, y0, x1, y1])
            index = start + 7
            continue
        elif word in ("POLYGON", "VIA"):
            sys.exit("pin %s: %s shapes are not handled" % (name, word))
        elif word in ("FIXED", "PLACED", "COVER"):
            x = number(words[index + 2], units)
            y = number(words[index + 3], units)
            orient = words[index + 5]
            if orient != "N":
                sys.exit("pin %s: orientation %s is not handled" % (name, orient))
            for layer, x0, y0, x1, y1 in ports[-1]:
                pin["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
            index += 6
            continue
        index += 1
    if not pin["shapes"]:
        sys.exit("pin %s: no placed shape" % name)
    return pin


def edge_of(shape, die, units):
    layer, x0, y0, x1, y1 = shape
    left, bottom, right, top = (value / units for value in die)
    edges = []
    if abs(x0 - left) < 1e-6:
        edges.append(("west", (y0 + y1) / 2))
    if abs(x1 - right) < 1e-6:
        edges.append(("east", (y0 + y1) / 2))
    if abs(y1 - top) < 1e-6:
        edges.append(("north", (x0 + x1) / 2))
    if abs(y0 - bottom) < 1e-6:
        edges.append(("south", (x0 + x1) / 2))
    return edges


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs_along(pins):
    # consecutive bits of one bus next to each other on the edge form one row
    rows = []
    for pin in pins:
        bus, bit = split_bus(pin["name"])
        last = rows[-1] if rows else None
        if last and bit is not None and last["bus"] == bus and last["direction"] == pin["direction"]:
            step = bit - last["bits"][-1]
            if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2]):
                last["bits"].append(bit)
                last["positions"].append(pin["position"])
                continue
        rows.append({
            "bus": bus,
            "bits": [bit] if bit is not None else [],
            "direction": pin["direction"],
            "layer": pin["layer"],
            "positions": [pin["position"]],
        })
    return rows


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def gaps_of(positions):
    return sorted(round(abs(b - a), 3) for a, b in zip(positions, positions[1:]))


def pitch_text(positions):
    gaps = gaps_of(positions)
    if not gaps:
        return ""
    if gaps[0] == gaps[-1]:
        return "%.3f" % gaps[0]
    return "%.3f to %.3f" % (gaps[0], gaps[-1])


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: python3 pin_table.py FINAL.def")
    path = sys.argv[1]
    units, die, pin_statements = statements(path)
    pins = [parse_pin(words, units) for words in pin_statements]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    # signal pins by edge
    signals = {}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            sys.exit("pin %s: %d shapes, one expected" % (pin["name"], len(pin["shapes"])))
        shape = pin["shapes"][0]
        edges = edge_of(shape, die, units)
        if len(edges) != 1:
            sys.exit("pin %s: on %d die edges, one expected" % (pin["name"], len(edges)))
        side, position = edges[0]
        pin.update(edge=side, position=round(position, 3), layer=shape[0],
                   size=(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)))
        signals.setdefault(side, []).append(pin)
    if not supplies:
        sys.exit("%s: no supply pin" % path)

    print("die %.3f x %.3f um, %d signal pins (%s), %d supply pins" % (
        width, height, sum(len(group) for group in signals.values()),
        ", ".join("%d %s" % (len(signals[side]), side) for side in sorted(signals)), len(supplies)))
    print()

    # one row per edge
    lines = []
    for side in ("west", "north", "east", "south"):
        if side not in signals:
            continue
        group = sorted(signals[side], key=lambda pin: pin["position"])
        positions = [pin["position"] for pin in group]
        sizes = sorted({"%.3f x %.3f" % pin["size"] for pin in group})
        layers = sorted({pin["layer"] for pin in group})
        lines.append([side, " ".join(layers), str(len(group)), ", ".join(sizes),
                      "%.3f to %.3f" % (positions[0], positions[-1]), pitch_text(positions).split(" ")[0]])
    print(table(["Edge", "Layer", "Pins", "Shape (um)", "Span (um)", "Least pitch (um)"], lines))
    print()

    # ports in order along each edge
    lines = []
    for side in ("west", "north", "east", "south"):
        if side not in signals:
            continue
        group = sorted(signals[side], key=lambda pin: pin["position"])
        for row in runs_along(group):
            direction = row["direction"].lower().replace("input", "in").replace("output", "out")
            if len(row["bits"]) > 1:
                high, low = max(row["bits"]), min(row["bits"])
                port = "%s[%d:%d]" % (row["bus"], high, low)
                position = "%.3f [%d] to %.3f [%d]" % (row["positions"][0], row["bits"][0],
                                                       row["positions"][-1], row["bits"][-1])
            else:
                port = row["bus"] if not row["bits"] else "%s[%d]" % (row["bus"], row["bits"][0])
                position = "%.3f" % row["positions"][0]
            lines.append([port, direction, side, row["layer"], position, pitch_text(row["positions"])])
    print(table(["Port", "Dir", "Edge", "Layer", "Position (um)", "Pitch (um)"], lines))
    print()

    # supply straps, each a pin over its whole length
    lines = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        by_layer = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer in sorted(by_layer):
            boxes = by_layer[layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            if vertical:
                centres = sorted(round((x0 + x1) / 2, 3) for x0, y0, x1, y1 in boxes)
                widths = sorted({round(x1 - x0, 3) for x0, y0, x1, y1 in boxes})
                extent = "y %.3f to %.3f" % (min(box[1] for box in boxes), max(box[3] for box in boxes))
                axis = "x"
            else:
                centres = sorted(round((y0 + y1) / 2, 3) for x0, y0, x1, y1 in boxes)
                widths = sorted({round(y1 - y0, 3) for x0, y0, x1, y1 in boxes})
                extent = "x %.3f to %.3f" % (min(box[0] for box in boxes), max(box[2] for box in boxes))
                axis = "y"
            lines.append([pin["name"], layer, "vertical" if vertical else "horizontal", str(len(boxes)),
                          ", ".join("%.3f" % value for value in widths),
                          "%s %s" % (axis, ", ".join("%.3f" % value for value in centres)), extent])
    print(table(["Net", "Layer", "Straps", "Count", "Width (um)", "Centres (um)", "Extent (um)"], lines))


if __name__ == "__main__":
    main()
