import gzip
import re
from pathlib import Path

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\w+)\s*\($')
CONNECTION = re.compile(r'^\s*\.(\w+)\((.*)\),?$')
PORT = re.compile(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$')


def liberty_cells(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions, functions


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        current = None
        with open(path) as handle:
            for line in handle:
                if current is None:
                    match = PORT.match(line)
                    if match:
                        width = match.group(2)
                        name = clean(match.group(3))
                        if width:
                            high, low = [int(value) for value in re.findall(r'\d+', width)]
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f'{name}[{bit}]'] = match.group(1)
                        else:
                            self.ports[name] = match.group(1)
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ('module', 'wire', 'input', 'output', 'assign'):
                        current = clean(match.group(2))
                        self.cells[current] = {'master': match.group(1), 'pins': {}}
                    continue
                if line.strip() == ');':
                    current = None
                    continue
                match = CONNECTION.match(line)
                if match:
                    net = match.group(2).strip()
                    if net:
                        self.cells[current]['pins'][match.group(1)] = clean(net)
