#!/usr/bin/env python3
"""Power tables of one layout from the sign-off power run's instance table."""
import argparse
import collections
import re
import sys

from netlist_graph import connectivity, read_netlist

CLOCK_PERIOD_NS = 1.111
PHYSICAL = re.compile(r'(FILLER|DECAP|TAPCELL)')
ADDED = re.compile(r'^(hold|rebuffer|load_slew|input|output|remap|clkbuf|clkload|split|wire)\d*|^_\d+_$|^bridge_')


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit(f'power breakdown: unexpected header in {path}: {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit(f'power breakdown: {path}:{number} has {len(fields)} fields')
            name, cell = fields[:2]
            table[name] = (cell, *[float(value) for value in fields[2:]])
    if not table:
        sys.exit(f'power breakdown: {path} is empty')
    return table


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('foreach '):
                break
            match = pattern.match(line.rstrip('\n'))
            if not match:
                sys.exit(f'power breakdown: {path}:{number} is not an activity line')
            name = match.group(1).replace('\\', '')
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f'power breakdown: {path} holds no activity')
    return activity


def read_stages(paths):
    """Stage in which each instance first appears, in the order given."""
    first = {}
    for entry in paths:
        stage, path = entry.split('=', 1)
        count = 0
        with open(path) as handle:
            for line in handle:
                name, master = line.rstrip('\n').split('\t')
                name = name.replace("\\", "")
                if PHYSICAL.match(master):
                    continue
                count += 1
                first.setdefault(name, stage)
        if not count:
            sys.exit(f'power breakdown: {path} lists no cells')
    return first


def unit_of_name(name):
    """Unit of a cell that keeps its RTL hierarchy, else None."""
    parts = name.split('.')
    if len(parts) < 2:
        return None
    top = parts[0]
    bank = re.match(r'u_bank\[(\d+)\]$', top)
    if bank:
        if parts[1] == 'u_ram':
            return f'bank {bank.group(1)} SRAM wrapper'
        if parts[1] == 'u_queue':
            return f'bank {bank.group(1)} queue'
        if len(parts) > 2 and parts[2] == 'u_walker':
            return f'bank {bank.group(1)} walker'
        return f'bank {bank.group(1)} pipeline and update'
    ingress = re.match(r'u_ingress\[(\d+)\]$', top)
    if ingress:
        return f'ingress {ingress.group(1)}'
    names = {
        'u_xbar': 'response crossbar', 'u_tracker': 'tracker', 'u_poison': 'poison queue',
        'u_ring': 'ring node', 'u_ring_cdc': 'ring crossing', 'u_reset_ctrl': 'reset control',
        'u_sync_core': 'reset synchronizers', 'u_sync_ring': 'reset synchronizers',
    }
    return names.get(top, top)


def bank_summary(unit):
    match = re.match(r'bank \d+ (.*)$', unit)
    return f'banks, {match.group(1)}' if match else unit


def cell_class(name, master, clock_cells):
    if master.startswith('fakeram'):
        return 'macros'
    if master.startswith(('SDF', 'DFF', 'DHL', 'DLL')):
        return 'flops and latches'
    if master.startswith('ICG'):
        return 'clock gates'
    if name in clock_cells:
        return 'clock buffers and inverters'
    if name.startswith('hold'):
        return 'hold cells'
    if re.match(r'(rebuffer|load_slew|input|output|remap)\d|bridge_', name):
        return 'repair buffers and resized cells'
    return 'other logic'


def flavour(master):
    if master.startswith('fakeram'):
        return 'macro'
    suffix = master.rsplit('_', 1)[-1]
    return {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}.get(suffix, suffix)


def clock_network(cells, drivers, loads, roots):
    """Buffers and inverters on clock nets, and each clock gate's input net."""
    clock_cells = set()
    sinks_of_gate = collections.defaultdict(list)
    gate_of_flop = {}
    stack = [(net, None) for net in roots]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if (net, gate) in seen:
            continue
        seen.add((net, gate))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if master.startswith('ICG') and pin == 'CLK':
                output = dict(connections).get('GCLK')
                stack.append((output, name))
            elif master.startswith(('BUF', 'INV', 'CKINV', 'HB')) and pin == 'A':
                clock_cells.add(name)
                stack.append((dict(connections).get('Y'), gate))
            elif pin == 'CLK' or master.startswith('fakeram'):
                gate_of_flop[name] = gate
                if gate:
                    sinks_of_gate[gate].append(name)
    return clock_cells, gate_of_flop, sinks_of_gate


def attribute_units(cells, drivers, loads):
    """Unit of every cell: its own hierarchy, else that of the cells it drives."""
    units = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
    pending = [name for name in cells if name not in units]
    for _ in range(40):
        left = []
        for name in pending:
            votes = collections.Counter()
            for pin, net in cells[name][1]:
                if pin not in ('Y', 'GCLK', 'QN', 'Q', 'CON', 'SN'):
                    continue
                for load, _ in loads.get(net, []):
                    if load in units:
                        votes[units[load]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name in pending:
        votes = collections.Counter()
        for pin, net in cells[name][1]:
            driver = drivers.get(net)
            if driver and driver[0] in units:
                votes[units[driver[0]]] += 1
        units[name] = votes.most_common(1)[0][0] if votes else 'ports and top'
    return units


def milliwatts(value):
    return f'{value * 1e3:.3f}'


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [title, '~' * len(title), '', rule]
    lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append('')
    return '\n'.join(lines)


def grouped(power, keys, order=None):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        key = keys(name, cell)
        if key is None:
            continue
        entry = sums[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    names = order if order else sorted(sums, key=lambda key: -sums[key][4])
    rows = []
    for key in names:
        if key not in sums:
            continue
        count, internal, switching, leakage, total = sums[key]
        rows.append([key, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total)])
    totals = [sum(sums[key][index] for key in sums) for index in range(5)]
    rows.append(['total', totals[0], *[milliwatts(value) for value in totals[1:]]])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--stages', nargs='+', required=True, help='stage=cells.tsv, earliest first')
    parser.add_argument('--title', required=True)
    arguments = parser.parse_args()

    power = {name: entry for name, entry in read_instances(arguments.instances).items()
             if not PHYSICAL.match(entry[0])}
    activity = read_activity(arguments.activity)
    cells = read_netlist(arguments.netlist)
    drivers, loads = connectivity(cells)
    first_stage = read_stages(arguments.stages)

    missing = [name for name in power if name not in cells]
    if missing:
        sys.exit(f'power breakdown: {len(missing)} instances of the power table are not in the netlist, {missing[:3]}')

    roots = [net for net in ('clk', 'ring_clk') if net in loads]
    if len(roots) != 2:
        sys.exit('power breakdown: the netlist has no clk or ring_clk loads')
    clock_cells, gate_of_flop, sinks_of_gate = clock_network(cells, drivers, loads, roots)
    units = attribute_units(cells, drivers, loads)
    header = ['group', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW']
    out = [arguments.title, '=' * len(arguments.title), '']

    out.append(table('By unit', header, grouped(power, lambda name, cell: units[name])))
    out.append(table('By unit, banks summed', header, grouped(power, lambda name, cell: bank_summary(units[name]))))
    classes = ['flops and latches', 'clock gates', 'clock buffers and inverters', 'hold cells',
               'repair buffers and resized cells', 'other logic', 'macros']
    out.append(table('By cell class', header,
                     grouped(power, lambda name, cell: cell_class(name, cell, clock_cells), classes)))
    out.append(table('By threshold flavour', header, grouped(power, lambda name, cell: flavour(cell))))
    stage_order = [entry.split('=', 1)[0] for entry in arguments.stages]
    out.append(table('By stage that added the cell', header,
                     grouped(power, lambda name, cell: first_stage.get(name, 'not in any stage'), stage_order + ['not in any stage'])))
    out.append(table('Cells added after synthesis, by stage and class', header,
                     grouped(power, lambda name, cell: None if first_stage.get(name) == stage_order[0]
                             else f'{first_stage.get(name, "none")}, {cell_class(name, cell, clock_cells)}')))

    # hold cells by the pin at the end of their chain
    def source_flop(net, depth=6):
        frontier = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = drivers.get(item)
                if not driver:
                    return 'port'
                name = driver[0]
                if name in seen:
                    continue
                seen.add(name)
                master = cells[name][0]
                if master.startswith('fakeram'):
                    return 'macro'
                if master.startswith('SDF'):
                    return name
                following.extend(net for pin, net in cells[name][1] if pin not in ('Y', 'QN', 'Q', 'CON', 'SN'))
            frontier = following
        return 'unknown'

    hold_rows = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (master, connections) in cells.items():
        if master.startswith('fakeram'):
            pins = [(pin, net) for pin, net in connections if pin not in ('clk', 'rd_out')]
        elif master.startswith('SDF'):
            pins = [(pin, net) for pin, net in connections if pin in ('D', 'SI')]
        else:
            continue
        clock = dict(connections).get('CLK')
        for pin, net in pins:
            chain = []
            driver = drivers.get(net)
            while driver and driver[0].startswith('hold'):
                chain.append(driver[0])
                net = dict(cells[driver[0]][1]).get('A')
                driver = drivers.get(net)
            if not chain:
                continue
            if master.startswith('fakeram'):
                key = 'macro input'
            else:
                source = source_flop(net)
                if source in ('port', 'macro', 'unknown'):
                    origin = {'port': 'from a port', 'macro': 'from a macro', 'unknown': 'source not found'}[source]
                elif dict(cells[source][1]).get('CLK') == clock:
                    origin = 'launch on the same clock net'
                else:
                    origin = 'launch on another clock net'
                key = f'{"scan input" if pin == "SI" else "data input"}, {origin}'
            entry = hold_rows[key]
            entry[0] += 1
            entry[1] += len(chain)
            entry[2] += sum(power[cell][4] for cell in chain if cell in power)
    rows = [[key, count, buffers, milliwatts(total)] for key, (count, buffers, total)
            in sorted(hold_rows.items(), key=lambda item: -item[1][1])]
    out.append(table('Hold cells by the pin they pad', ['pin', 'pins', 'hold cells', 'total mW'], rows))

    # clock gates
    clock_rate = activity['clk'][0]
    rows = []
    groups = collections.defaultdict(list)
    for gate in sorted(g for g in cells if cells[g][0].startswith('ICG')):
        passes = activity.get(f'{gate}.GCLK')
        incoming = activity.get(f'{gate}.CLK')
        if passes is None or incoming is None:
            sys.exit(f'power breakdown: no activity on the clock pins of {gate}')
        share = passes[0] / incoming[0] if incoming[0] else 0.0
        key = re.sub(r'\[\d+\]', '[i]', gate.rsplit('.u_icg', 1)[0])
        groups[key].append((share, len(sinks_of_gate.get(gate, [])), incoming[0] < clock_rate / 2))
    for key, members in sorted(groups.items()):
        shares = [share for share, _, _ in members]
        flops = sum(count for _, count, _ in members)
        rows.append([key, len(members), flops, f'{100 * min(shares):.1f}', f'{100 * sum(shares) / len(shares):.1f}',
                     f'{100 * max(shares):.1f}'])
    out.append(table('Clock gates: share of the input clock edges passed',
                     ['gate', 'gates', 'sinks', 'least %', 'mean %', 'most %'], rows))

    ungated = collections.Counter()
    for flop, gate in gate_of_flop.items():
        if gate is None and not cells[flop][0].startswith('fakeram'):
            ungated[re.sub(r'\[\d+\]', '[i]', re.sub(r'(\$_\w+|\[\d+\]\$_\w+)$', '', flop))] += 1
    rows = [[key, count] for key, count in ungated.most_common()]
    out.append(table('Flops behind no clock gate', ['register', 'flops'], rows))

    rows = []
    for name in sorted(n for n in cells if cells[n][0].startswith('fakeram')):
        clock = activity.get(f'{name}.clk')
        select = activity.get(f'{name}.ce_in')
        write = activity.get(f'{name}.we_in')
        if clock is None or select is None or write is None:
            sys.exit(f'power breakdown: no activity on the clock, select or write pins of {name}')
        rows.append([name, f'{clock[0] / 2 / clock_rate * 2:.3f}', f'{100 * select[1]:.1f}',
                     f'{select[0] / clock_rate:.3f}', f'{100 * write[1]:.1f}'])
    out.append(table('Macros: clock and access activity',
                     ['macro', 'clock edges per core edge', 'select high %', 'select toggles per cycle',
                      'write enable high %'], rows))

    totals = [sum(entry[index] for entry in power.values()) for index in range(1, 5)]
    out.append(f'Instances {len(power)}, internal {milliwatts(totals[0])} mW, switching {milliwatts(totals[1])} mW, '
               f'leakage {milliwatts(totals[2])} mW, total {milliwatts(totals[3])} mW.')
    print('\n'.join(out))


if __name__ == '__main__':
    main()
