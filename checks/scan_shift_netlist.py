import functools
import glob
import gzip
import itertools
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.v")))
CLOCK_GATE_MODEL = os.path.join(ROOT, "sim", "ICGx2_ASAP7_75t_L.v")


class CheckError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.state = None
        self.state_kind = None
        self.state_attributes = {}
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def liberty_files(flavors):
    files = []
    for flavor in sorted(flavors):
        for group in LIBERTY_GROUPS:
            pattern = os.path.join(PLATFORM, "lib", "NLDM",
                                   f"asap7sc7p5t_{group}_{VT_FLAVORS[flavor]}_SS_nldm_2*.lib*")
            found = sorted(glob.glob(pattern))
            if not found:
                raise CheckError(f"no Liberty file matches {pattern}")
            files.append(found[0])
    return files


GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            for line in stream:
                if "{" in line:
                    match = GROUP_OPEN.match(line)
                    kind, argument = (match.group(1), match.group(2)) if match else ("", "")
                    if kind == "cell":
                        cell = Cell(argument.strip())
                        cells[cell.name] = cell
                    elif kind in ("ff", "latch") and cell is not None:
                        cell.state = [name.strip() for name in argument.split(",")]
                        cell.state_kind = kind
                    stack.append((kind, argument.strip()))
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line:
                    if stack:
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
                    continue
                if ":" not in line or cell is None or not stack:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                kind, argument = stack[-1]
                if kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif kind == "pin" and key == "direction":
                    cell.directions[argument] = value
                elif kind == "pin" and key == "function":
                    cell.functions[argument] = value
                elif kind == "pin" and key == "clock" and value == "true":
                    cell.clock_pins.append(argument)
                elif kind in ("ff", "latch"):
                    cell.state_attributes[key] = value
    return cells


def evaluate(expression, values):
    """Value of a Liberty boolean expression for the given pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = not factor()
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = value != factor()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    return disjunction()


class Role:
    """What a master does on a scan or clock path."""

    def __init__(self, kind, input_pin=None, inverting=False):
        self.kind = kind
        self.input_pin = input_pin
        self.inverting = inverting


@functools.lru_cache(maxsize=None)
def cell_role(cell, output_pin):
    if cell.clock_gate:
        return Role("clock_gate", cell.clock_pins[0] if cell.clock_pins else "CLK")
    function = cell.functions.get(output_pin)
    if function is None:
        return Role("other")
    if cell.state_kind is None:
        inputs = cell.inputs()
        if len(inputs) != 1:
            return Role("other")
        low = evaluate(function, {inputs[0]: False})
        high = evaluate(function, {inputs[0]: True})
        if low == high:
            return Role("other")
        return Role("repeater", inputs[0], inverting=low)
    state, state_inverse = cell.state[0], cell.state[1]

    def output_for(state_value):
        return evaluate(function, {state: state_value, state_inverse: not state_value})

    if cell.state_kind == "ff":
        if "SI" not in cell.directions or "SE" not in cell.directions:
            return Role("flop")
        next_state = cell.state_attributes.get("next_state", "")
        images = set()
        for data, scan_in in itertools.product((False, True), repeat=2):
            pins = {pin: False for pin in cell.inputs()}
            pins.update({state: False, state_inverse: True, "D": data, "SE": True, "SI": scan_in})
            images.add((scan_in, output_for(evaluate(next_state, pins))))
        if len(images) != 2 or {image[0] for image in images} != {False, True}:
            return Role("flop")
        inverting = dict(images)[False]
        return Role("scan_flop", "SI", inverting)
    data_in = cell.state_attributes.get("data_in", "D")
    if data_in not in cell.directions:
        return Role("other")
    return Role("latch", data_in, inverting=output_for(False))


# verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self._parse(open(path).read())
        self.drivers = {}
        self.loads = {}

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)

        def statement_end(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return end

        def expression(first, last):
            """Bit nets of tokens[first:last], most significant first."""
            items = tokens[first:last]
            if not items:
                return []
            if items[0] == "{":
                result = []
                depth = 0
                start = 1
                for index, token in enumerate(items):
                    if token == "{":
                        depth += 1
                    elif token == "}":
                        depth -= 1
                    if (token == "," and depth == 1) or (token == "}" and depth == 0):
                        result.extend(expression(first + start, first + index))
                        start = index + 1
                return result
            name = items[0]
            if "'" in name:
                width = name.partition("'")[0]
                return [f"const:{name}"] * int(width or 1)
            if len(items) == 1:
                return self.bits(name)
            if items[1] == "[" and items[3] == "]":
                return [f"{name}[{items[2]}]"]
            if items[1] == "[" and items[3] == ":":
                msb, lsb = int(items[2]), int(items[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            raise CheckError(f"cannot read the connection {' '.join(items)}")

        while position < count:
            token = tokens[position]
            if token == "module":
                self.top = tokens[position + 1]
                position = statement_end(position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = statement_end(position)
                items = tokens[position + 1:end]
                msb = lsb = None
                if items and items[0] == "[":
                    msb, lsb = int(items[1]), int(items[3])
                    items = items[5:]
                for name in items:
                    if name == ",":
                        continue
                    if msb is not None:
                        self.vectors[name] = (msb, lsb)
                    if token != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = token
                position = end + 1
            elif token == "assign":
                end = statement_end(position)
                equal = tokens.index("=", position)
                self.assigns.append((expression(position + 1, equal), expression(equal + 1, end)))
                position = end + 1
            elif token in ("endmodule",):
                position += 1
            else:
                master, name = token, tokens[position + 1]
                end = statement_end(position)
                pins = {}
                index = position + 3
                while index < end - 1:
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        depth = 0
                        start = index + 3
                        scan = index + 2
                        while True:
                            if tokens[scan] == "(":
                                depth += 1
                            elif tokens[scan] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            scan += 1
                        pins[pin] = expression(start, scan)
                        index = scan + 1
                    else:
                        index += 1
                self.instances[name] = (master, pins)
                position = end + 1

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def connect(self, directions):
        """Index drivers and loads; directions maps master -> {pin: direction}."""
        drivers = {}
        loads = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                drivers.setdefault(bit, []).append(("port", bit, None))
            else:
                loads.setdefault(bit, []).append(("port", bit, None))
        for name, (master, pins) in self.instances.items():
            pin_directions = directions.get(master, {})
            for pin, nets in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} in its model ({name})")
                for net in nets:
                    table = drivers if direction == "output" else loads
                    table.setdefault(net, []).append(("instance", name, pin))
        for left, right in self.assigns:
            for target, source in zip(left, right):
                drivers.setdefault(target, []).append(("assign", source, None))
                loads.setdefault(source, []).append(("assign", target, None))
        self.drivers = drivers
        self.loads = loads


def verilog_port_directions(path):
    text = open(path).read()
    directions = {}
    for module, body in re.findall(r"module\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S):
        ports = {}
        for direction, name in re.findall(r"(input|output|inout)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body):
            ports[name] = direction
        directions[module] = ports
    return directions


def flavors_of(masters):
    flavors = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match:
            if match.group(1) not in VT_FLAVORS:
                raise CheckError(f"unknown cell flavor in {master}")
            flavors.add(match.group(1))
    return flavors


def load_design(netlist_path):
    """Netlist with its drivers indexed, and the Liberty cells of its masters."""
    netlist = Netlist(netlist_path)
    masters = netlist.masters()
    cells = read_liberty(liberty_files(flavors_of(masters)))
    directions = {name: cell.directions for name, cell in cells.items()}
    for model in MACRO_MODELS:
        directions.update(verilog_port_directions(model))
    missing = sorted(master for master in masters if master not in directions)
    for master in missing:
        if any(netlist.instances[name][1] for name, (other, _) in netlist.instances.items() if other == master):
            raise CheckError(f"no Liberty cell or model for {master}")
        directions[master] = {}
    netlist.connect(directions)
    return netlist, cells


def build_cell_models(netlist, cells, build):
    """Simulation models of every master of the netlist, from the kit's Liberty."""
    os.makedirs(build, exist_ok=True)
    masters = netlist.masters()
    flavors = flavors_of(masters)
    script = os.path.join(build, "cells.ys")
    everything = os.path.join(build, "cells_all.v")
    with open(script, "w") as stream:
        for path in liberty_files(flavors):
            stream.write(f"read_liberty -ignore_miss_func {path}\n")
        stream.write(f"write_verilog -noattr {everything}\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "cells.log"), script],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise CheckError(f"yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
    modules = {}
    for match in re.finditer(r"^module\s+(\\?\S+?)\s*\(.*?^endmodule\s*$", open(everything).read(), flags=re.S | re.M):
        modules[match.group(1)] = match.group(0)
    macros = {os.path.basename(path)[:-2] for path in MACRO_MODELS}
    gate_model = open(CLOCK_GATE_MODEL).read()
    gate_model = gate_model[gate_model.index("module"):]
    output = ["// generated by checks/scan_shift_netlist.py from the ASAP7 Liberty files (yosys read_liberty)\n"]
    for master in sorted(masters):
        if master in macros:
            continue
        cell = cells.get(master)
        if cell is not None and cell.clock_gate:
            if set(cell.inputs() + cell.outputs()) != {"GCLK", "ENA", "SE", "CLK"}:
                raise CheckError(f"clock gate {master} has pins the model does not know")
            output.append(gate_model.replace("ICGx2_ASAP7_75t_L", master))
        elif master in modules:
            output.append(modules[master] + "\n")
        elif cell is None:
            output.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"yosys wrote no model of {master}")
    path = os.path.join(build, "cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(output))
    return path


def net_text(net):
    if net.startswith("const:"):
        return net[6:]
    return f"{net} " if net.startswith("\\") else net


def rewrite_pin(text, instance, pin, net):
    """The netlist text with one pin of one instance moved to another net."""
    match = re.search(re.escape(instance) + r"\s+\(", text)
    if match is None:
        raise CheckError(f"no instance {instance} in the netlist text")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
    if connection is None:
        raise CheckError(f"{instance} has no pin {pin}")
    start = match.end() + connection.start(1)
    return text[:start] + net_text(net) + text[match.end() + connection.end(1):]
