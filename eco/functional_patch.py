import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, __import__('os').path.dirname(__file__))
from netlist import Netlist, liberty_cells

FLOP = re.compile(r'^DFFHQNx\d_ASAP7_75t_\w+$')
MACRO = re.compile(r'^fakeram')


def db_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def net_name(name):
    return re.sub(r'[^A-Za-z0-9_.]', '_', name)


class Simulation:
    """bit-parallel random simulation of a netlist's logic between registers,
    ports and macros, which are its leaves"""

    def __init__(self, netlist, directions, functions, leaves):
        self.netlist = netlist
        self.directions = directions
        self.leaves = leaves
        self.driver = {}
        for name, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name, None)
        for name, cell in netlist.cells.items():
            pins = directions[cell['master']]
            for pin, net in cell['pins'].items():
                if pins.get(pin) == 'output':
                    self.driver[net] = ('cell', name, pin)
        self.functions = {}
        for master, pins in functions.items():
            for pin, text in pins.items():
                expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
                expression = re.sub(r'\b([A-Za-z]\w*)\b', r'v["\1"]', expression)
                self.functions[(master, pin)] = eval(f'lambda v: {expression}')
        self.values = {}
        self.new_leaves = set()
        self.reaches_new = {}

    def kind(self, cell):
        master = self.netlist.cells[cell]['master']
        if FLOP.match(master):
            return 'register'
        if MACRO.match(master):
            return 'macro'
        return 'logic'

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random_vector()
        return self.leaves[key]

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = 0
                self.reaches_new[top] = False
                stack.pop()
                continue
            if source[0] == 'port':
                self.values[top] = self.leaf(f'port {source[1]}')
                self.reaches_new[top] = False
                stack.pop()
                continue
            _, cell, pin = source
            if self.kind(cell) != 'logic':
                self.values[top] = self.leaf(f'{cell} {pin}')
                self.reaches_new[top] = cell in self.new_leaves
                stack.pop()
                continue
            master = self.netlist.cells[cell]['master']
            inputs = {p: n for p, n in self.netlist.cells[cell]['pins'].items()
                      if self.directions[master].get(p) == 'input'}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            if master.startswith('ICG'):
                value = values['CLK'] & (values['ENA'] | values['SE'])
            else:
                value = self.functions[(master, pin)](values) & MASK
            self.values[top] = value
            self.reaches_new[top] = any(self.reaches_new.get(n, False) for n in inputs.values())
            stack.pop()
        return self.values[net]


WIDTH = 16384
MASK = (1 << WIDTH) - 1
GENERATOR = random.Random(20261226)


def random_vector():
    # eight slices with ones at 1/2, 1/2, 1/2, 1/2, 1/4, 3/4, 1/8 and 7/8, so that
    # wide decodes are exercised too
    part = WIDTH // 8
    bits = lambda: GENERATOR.getrandbits(part)
    slices = [bits(), bits(), bits(), bits(), bits() & bits(), bits() | bits(),
              bits() & bits() & bits(), bits() | bits() | bits()]
    value = 0
    for index, piece in enumerate(slices):
        value |= piece << (index * part)
    return value


def informative(value):
    ones = bin(value).count('1')
    return 8 <= ones <= WIDTH - 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--fill', nargs='+', required=True)
    parser.add_argument('--scan-master', default='SDFHx1_ASAP7_75t_L')
    parser.add_argument('--sink-limit', type=int, default=24)
    parser.add_argument('--output', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--nets', required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(1000000)

    directions, functions = liberty_cells(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    leaves = {}
    old_simulation = Simulation(old, directions, functions, leaves)
    new_simulation = Simulation(new, directions, functions, leaves)

    # registers whose next state or clock differ in random simulation, and
    # registers that are new. The final netlist's equivalence with the new
    # synthesis is proved by the sign-off run, so a miss here shows there.
    old_registers = {name for name in old.cells if old_simulation.kind(name) == 'register'}
    new_registers = {name for name in new.cells if new_simulation.kind(name) == 'register'}
    missing = sorted(old_registers - new_registers)
    if missing:
        raise SystemExit(f'registers of release 1.0 missing from the new netlist: {missing[:10]}')
    added = sorted(new_registers - old_registers)
    for name in added:
        new_simulation.leaf(f'{name} QN')
        new_simulation.new_leaves.add(name)

    def differs(name, pin):
        return new_simulation.of(new.cells[name]['pins'][pin]) != old_simulation.of(old.cells[name]['pins'][pin])

    # a register that reads a new one has changed, however rarely it shows
    def reads_new(name):
        net = new.cells[name]['pins']['D']
        new_simulation.of(net)
        return new_simulation.reaches_new[net]

    changed = sorted(name for name in new_registers & old_registers if differs(name, 'D') or reads_new(name))
    clock_changed = sorted(name for name in new_registers & old_registers if differs(name, 'CLK'))
    if clock_changed:
        raise SystemExit(f'registers whose clock changed: {clock_changed[:10]}')

    # outputs and macro inputs must keep their logic
    for port, direction in new.ports.items():
        if direction == 'output' and new_simulation.of(port) != old_simulation.of(port):
            raise SystemExit(f'output {port} changed its logic, which this patch does not handle')
    for name in new.cells:
        if new_simulation.kind(name) != 'macro':
            continue
        for pin, net in new.cells[name]['pins'].items():
            if directions[new.cells[name]['master']].get(pin) == 'input' and \
               new_simulation.of(net) != old_simulation.of(old.cells[name]['pins'][pin]):
                raise SystemExit(f'macro input {name}/{pin} changed its logic')

    # one existing logic net of release 1.0 for each simulated function; nets
    # that are nearly constant in simulation are never taken for another
    old_by_value = {}
    for net, source in old_simulation.driver.items():
        if source[0] == 'cell' and old_simulation.kind(source[1]) == 'logic':
            value = old_simulation.of(net)
            if informative(value):
                old_by_value.setdefault(value, source)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.start)
    block = db.getChip().getBlock()
    touched = set()
    created_cells = []
    created_nets = []
    removed_cells = []

    def find_master(name):
        master = db.findMaster(name)
        if master is None:
            raise SystemExit(f'no master {name}')
        return master

    def output_net(inst, pin):
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        if net is None:
            net = odb.dbNet_create(block, 'eco_' + net_name(inst.getName()) + '_' + pin)
            created_nets.append(net.getName())
            iterm.connect(net)
        return net

    def connect(iterm, net):
        old_net = iterm.getNet()
        if old_net is not None:
            touched.add(old_net.getName())
            iterm.disconnect()
        iterm.connect(net)
        touched.add(net.getName())

    # fill is placed again after routing
    fill_masters = set(args.fill)
    fill = [inst for inst in block.getInsts() if inst.getMaster().getName() in fill_masters]
    for inst in fill:
        odb.dbInst_destroy(inst)

    # new registers first, so that cones may read them
    for name in added:
        cell = new.cells[name]
        drive = re.match(r'DFFHQNx(\d)_ASAP7_75t_(\w+)', cell['master'])
        master = find_master(f'SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}')
        inst = odb.dbInst_create(block, master, db_name(name))
        created_cells.append(inst.getName())

    resolved = {}
    reused = []

    def db_pin_net(kind, cell, pin):
        inst = block.findInst(db_name(cell))
        if inst is None:
            return None
        return output_net(inst, pin)

    def resolve(net):
        if net in resolved:
            return resolved[net]
        source = new_simulation.driver.get(net)
        if source is None:
            raise SystemExit(f'net {net} of the new netlist has no driver')
        if source[0] == 'port':
            port = block.findBTerm(source[1])
            result = port.getNet()
            loads = [iterm for iterm in result.getITerms() if iterm.isInputSignal()]
            if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith('BUF'):
                result = output_net(loads[0].getInst(), 'Y')
            resolved[net] = result
            return result
        _, cell, pin = source
        if new_simulation.kind(cell) != 'logic':
            result = db_pin_net('cell', cell, pin)
            if result is None:
                raise SystemExit(f'register or macro {cell} is not in the database')
            resolved[net] = result
            return result
        value = new_simulation.of(net)
        if value in old_by_value:
            _, old_cell, old_pin = old_by_value[value]
            inst = block.findInst(db_name(old_cell))
            if inst is not None and inst.findITerm(old_pin) is not None:
                result = output_net(inst, old_pin)
                reused.append((net, old_cell, old_pin))
                resolved[net] = result
                return result
        master = new.cells[cell]['master']
        inst = odb.dbInst_create(block, find_master(master), db_name(f'eco_{cell}'))
        created_cells.append(inst.getName())
        result = odb.dbNet_create(block, 'eco_' + net_name(net))
        created_nets.append(result.getName())
        resolved[net] = result
        for cell_pin, cell_net in new.cells[cell]['pins'].items():
            direction = directions[master].get(cell_pin)
            if direction == 'output':
                if cell_pin == pin:
                    inst.findITerm(cell_pin).connect(result)
            elif direction == 'input':
                connect(inst.findITerm(cell_pin), resolve(cell_net))
        return result

    # next-state logic of new and changed registers
    old_inputs = {}
    for name in added + changed:
        inst = block.findInst(db_name(name))
        if inst is None:
            raise SystemExit(f'register {name} is not in the database')
        d = inst.findITerm('D')
        if d.getNet() is not None:
            old_inputs[name] = d.getNet()
        connect(d, resolve(new.cells[name]['pins']['D']))

    # the gates that fed only the replaced inputs
    pending = [net for net in old_inputs.values()]
    while pending:
        net = pending.pop()
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if sinks or net.getBTerms():
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        for iterm in drivers:
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if FLOP.match(master) or master.startswith(('SDFH', 'ICG', 'fakeram', 'TAP')):
                continue
            outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
            if any(i.getNet().getName() != net.getName() and
                   [s for s in i.getNet().getITerms() if s.isInputSignal()] for i in outputs):
                continue
            inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
            removed_cells.append((inst.getName(), master))
            for i in inst.getITerms():
                if i.getNet() is not None:
                    touched.add(i.getNet().getName())
            odb.dbInst_destroy(inst)
            pending.extend(inputs)
        if not net.getITerms() and not net.getBTerms():
            touched.discard(net.getName())
            odb.dbNet_destroy(net)

    # new cells start at the middle of the placed pins that they connect to, and
    # the legalizer then finds them free sites nearby
    created = [block.findInst(name) for name in created_cells]
    assert all(inst is not None for inst in created)
    position = {}
    for _ in range(8):
        for inst in created:
            xs, ys = [], []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getMTerm().getName() in ('CLK', 'SE', 'SI'):
                    continue
                if net is None or net.isSpecial() or net.getSigType() in ('POWER', 'GROUND', 'CLOCK'):
                    continue
                if len(net.getITerms()) > 64:
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getName() == inst.getName():
                        continue
                    if other_inst.getName() in position:
                        x, y = position[other_inst.getName()]
                    elif other_inst.isPlaced():
                        box = other_inst.getBBox()
                        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                    else:
                        continue
                    xs.append(x)
                    ys.append(y)
                for port in net.getBTerms():
                    box = port.getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
            if xs:
                position[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))
    core = block.getCoreArea()
    for inst in created:
        x, y = position.get(inst.getName(), ((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2))
        inst.setLocation(max(core.xMin(), min(x, core.xMax() - 2000)), max(core.yMin(), min(y, core.yMax() - 2000)))
        inst.setPlacementStatus('PLACED')

    report = {
        'added_registers': added,
        'changed_registers': changed,
        'created_cells': created_cells,
        'created_nets': created_nets,
        'removed_cells': removed_cells,
        'reused_nets': len(reused),
        'fill_removed': len(fill),
    }

    # new flops: clock and scan are hooked up after placement, from the candidates
    # of their clock, the existing registers that share it in the new netlist
    by_clock = defaultdict(list)
    for name in new_registers & old_registers:
        by_clock[new_simulation.of(new.cells[name]['pins']['CLK'])].append(name)
    report['clock_candidates'] = {}
    for name in added:
        key = new_simulation.of(new.cells[name]['pins']['CLK'])
        if not by_clock[key]:
            raise SystemExit(f'new register {name} has a clock that no existing register has')
        nets = set()
        for sibling in by_clock[key]:
            inst = block.findInst(db_name(sibling))
            if inst is not None and inst.findITerm('CLK').getNet() is not None:
                nets.add(inst.findITerm('CLK').getNet().getName())
        report['clock_candidates'][name] = sorted(nets)

    odb.write_db(db, args.output)
    live = {net for net in touched if block.findNet(net) is not None}
    with open(args.nets, 'w') as handle:
        for net in sorted(live | set(created_nets)):
            found = block.findNet(net)
            if found is not None and not found.isSpecial() and found.getSigType() not in ('POWER', 'GROUND'):
                handle.write(net + '\n')
    with open(args.report, 'w') as handle:
        json.dump(report, handle, indent=1)
    print(f'registers added {len(added)}, changed {len(changed)}; cells created {len(created_cells)}, '
          f'removed {len(removed_cells)}; nets reused {len(reused)}; fill removed {len(fill)}')


if __name__ == '__main__':
    main()
