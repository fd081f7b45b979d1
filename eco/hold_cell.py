import argparse

import odb

# The port budgets count from the mean clock arrival at the registers, and the
# new mgmt_clk flops move that mean, so the shift-mode hold of scan_in[7] into
# its chain's first register fell from +1.6 ps (release 1.0) to -1.1 ps at FF.
# One buffer ahead of that register's scan input restores the margin that
# release 1.0 gives the top level.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--input', required=True)
    parser.add_argument('--port', required=True)
    parser.add_argument('--master', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    port = block.findBTerm(args.port)
    if port is None or port.getNet() is None:
        raise SystemExit(f'hold_cell: no port {args.port}')

    # through the port buffer and any hold buffers to the first scan input
    net = port.getNet()
    path = []
    target = None
    while target is None:
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(sinks) != 1:
            raise SystemExit(f'hold_cell: {net.getName()} has {len(sinks)} loads, expected one')
        sink = sinks[0]
        inst = sink.getInst()
        if sink.getMTerm().getName() == 'SI':
            target = sink
            break
        if not inst.getMaster().getName().startswith(('BUF', 'HB')):
            raise SystemExit(f'hold_cell: {inst.getName()} ({inst.getMaster().getName()}) is not a buffer')
        path.append(inst.getName())
        net = inst.findITerm('Y').getNet()

    flop = target.getInst()
    master = db.findMaster(args.master)
    buffer = odb.dbInst_create(block, master, args.name)
    branch = odb.dbNet_create(block, f'{args.name}_net')
    target.disconnect()
    buffer.findITerm('A').connect(net)
    buffer.findITerm('Y').connect(branch)
    target.connect(branch)
    location = flop.getLocation()
    buffer.setLocation(location[0], location[1])
    buffer.setPlacementStatus('PLACED')

    odb.write_db(db, args.output)
    with open(args.cells, 'w') as handle:
        handle.write(args.name + '\n')
    names = [line.strip() for line in open(args.nets) if line.strip()]
    with open(args.nets, 'w') as handle:
        handle.write('\n'.join(sorted(set(names) | {net.getName(), branch.getName()})) + '\n')
    line = (f'{args.name} ({args.master}) ahead of {flop.getName()}/SI, after '
            f'{" ".join(path) or "the port"}; nets {net.getName()} and {branch.getName()}')
    with open(args.report, 'w') as handle:
        handle.write(line + '\n')
    print(line)


if __name__ == '__main__':
    main()
