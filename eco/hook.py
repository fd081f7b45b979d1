import argparse
import json

import odb


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--input', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--sink-limit', type=int, required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    with open(args.patch) as handle:
        patch = json.load(handle)
    touched = set(line.strip() for line in open(args.nets) if line.strip())
    lines = []

    def sinks(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def reconnect(iterm, net):
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
            iterm.disconnect()
        iterm.connect(net)
        touched.add(net.getName())

    for name, candidates in sorted(patch['clock_candidates'].items()):
        flop = block.findInst(name.replace('[', '\\[').replace(']', '\\]'))
        here = centre(flop)

        # the nearest leaf of the same gated branch that has room for one more sink
        choices = []
        for candidate in candidates:
            net = block.findNet(candidate)
            source = driver(net)
            if source is None or len(sinks(net)) >= args.sink_limit:
                continue
            reach = min(distance(here, centre(iterm.getInst())) for iterm in sinks(net) + [source.findITerm('Y') or sinks(net)[0]])
            choices.append((reach, candidate))
        if not choices:
            raise SystemExit(f'no clock leaf with room for {name}')
        _, leaf = min(choices)
        clock = block.findNet(leaf)
        reconnect(flop.findITerm('CLK'), clock)

        # into the chain just ahead of the nearest scan flop on the same leaf, so
        # that the shift link stays within one leaf; whatever drove that flop's
        # scan input (the previous flop or a hold buffer) now drives the new one
        neighbours = [iterm.getInst() for iterm in sinks(clock)
                      if iterm.getMTerm().getName() == 'CLK' and iterm.getInst().getName() != flop.getName()
                      and iterm.getInst().getMaster().getName().startswith('SDFH')
                      and iterm.getInst().findITerm('SI').getNet() is not None]
        if not neighbours:
            raise SystemExit(f'no scan flop on leaf {leaf} for {name}')
        following = min(neighbours, key=lambda inst: distance(here, centre(inst)))
        link = following.findITerm('SI').getNet()
        reconnect(flop.findITerm('SE'), following.findITerm('SE').getNet())
        reconnect(flop.findITerm('SI'), link)
        reconnect(following.findITerm('SI'), flop.findITerm('QN').getNet())
        lines.append(f'{name} clock {leaf} ({len(sinks(clock))} sinks, nearest '
                     f'{min(choices)[0] / 1000:.1f} um away) '
                     f'ahead of {following.getName()}')

    odb.write_db(db, args.output)
    with open(args.nets, 'w') as handle:
        for net in sorted(touched):
            found = block.findNet(net)
            if found is not None and not found.isSpecial() and found.getSigType() not in ('POWER', 'GROUND'):
                handle.write(net + '\n')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
