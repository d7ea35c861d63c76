#!/usr/bin/env python3
"""Trial of the critical-first patch on the spare cells of the 1 GHz speed grade."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

QUEUE = eco_patch.QUEUE
BANKS = eco_patch.BANKS
POINTER_BITS = eco_patch.POINTER_BITS
SPARE = re.compile(r'^spare_(\w+?)_([A-Z][A-Za-z0-9]*x\w+?)_(\d+)$')
MASTER = re.compile(r'^([A-Z][A-Z0-9]*?)x(p?\d\w*)_ASAP7_75t_(R|L|SL)$')
LARGE_NET = 16
# The patch's cells go to a slower spare only where no faster one of the function is within
# this many microns more (Manhattan) of its start place.
SLOW_SPARE_PENALTY = {'L': 10.0, 'R': 40.0}


# Wider spares that can take a gate, with the spare's extra pins tied to the gate's own:
# an AO22 on an AO32 with A3 on A2's net, for example. The mapper prefers a spare of the
# gate's own function and takes these where those run out.
WIDER = {
    'AND2': [('AND3', {'C': 'B'})],
    'AND3': [('AND4', {'D': 'C'}), ('AND5', {'D': 'C', 'E': 'C'})],
    'AND4': [('AND5', {'E': 'D'})],
    'OR2': [('OR3', {'C': 'B'})],
    'OR3': [('OR4', {'D': 'C'}), ('OR5', {'D': 'C', 'E': 'C'})],
    'OR4': [('OR5', {'E': 'D'})],
    'AO21': [('AO32', {'A3': 'A2', 'B1': 'B', 'B2': 'B'}), ('AO221', {'B1': 'A1', 'B2': 'A2', 'C': 'B'})],
    'AO22': [('AO32', {'A3': 'A2'}), ('AO222', {'C1': 'A1', 'C2': 'A2'})],
}
WIDER_PENALTY = 10.0


def extra_pins(function, spare_function):
    """The spare's pins beyond the gate's, each with the gate pin whose net it takes, or None
    where the spare is not of the gate's function or a wider one that can take it."""
    if function == spare_function:
        return {}
    return dict(WIDER.get(function, [])).get(spare_function)


def function_of(master):
    """AO32x1_ASAP7_75t_L gives AO32, BUFx6f gives BUF, HB1xp67 gives HB1."""
    match = MASTER.match(master)
    if not match:
        raise SystemExit('cell %s has no drive and threshold suffix' % master)
    return match.group(1)


def threshold_of(master):
    return MASTER.match(master).group(3)


def tcl_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def write_rows(path, header, rows):
    with open(path, 'w') as stream:
        stream.write('\t'.join(header) + '\n')
        for row in rows:
            stream.write('\t'.join(str(value) for value in row) + '\n')


def read_rows(path):
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        return [dict(zip(header, line.rstrip('\n').split('\t'))) for line in stream if line.strip()]


# Cut nets of the base
def cut_nets(base, seed):
    """Winner roots of each bank, and the take and reset nets, picked as flow/eco_patch.py picks them."""
    simulator = eco_patch.Simulator(base, seed)
    winner, take, reset = eco_patch.reference_functions(simulator)
    by_value = collections.defaultdict(list)
    for net in base.driver:
        if simulator.gate(net):
            by_value[simulator.value(net)].append(net)

    def matches(function):
        return by_value.get(function, []), by_value.get(~function & eco_patch.MASK, [])

    roots = []
    for bank in range(BANKS):
        positive, negative = matches(winner[bank])
        family = set(positive) | set(negative)
        if not family:
            raise SystemExit('no net of the base carries winner[%d]' % bank)
        bank_roots = []
        for net in sorted(family):
            master, pins = base.instances[base.driver[net][0]]
            if not any(base.direction(master, pin) == 'input' and input in family for pin, input in pins.items()):
                bank_roots.append(net)
        roots.append(bank_roots)

    pointer_flops = [QUEUE + 'pointer[%d]$_DFFE_PP_' % bit for bit in range(POINTER_BITS)]
    cone = eco_patch.fan_in(base, [base.instances[flop][1]['D'] for flop in pointer_flops], 12)
    picked = {}
    for label, function in (('take', take), ('rst_n', reset)):
        positive, negative = matches(function)
        inside = [net for net in positive + negative if net in cone]
        if not inside:
            raise SystemExit('no net of the pointer update carries %s' % label)
        picked[label] = inside[0]
    taps = eco_patch.fifo_taps(base, simulator, reset, matches, strong=True)
    return roots, picked, pointer_flops, taps


def command_cuts(arguments):
    cells = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.netlist, cells)
    roots, picked, pointer_flops, taps = cut_nets(base, arguments.seed)

    def driver_pin(net):
        name, pin = base.driver[net]
        return '%s/%s' % (name, pin)

    rows = []
    for bank in range(BANKS):
        fifo = QUEUE + 'g_fifo[%d].' % bank
        for port, flop in (('read_pointer_n', 'read_pointer$_DFF_P_'),
                           ('slot0_critical_n', 'g_slot[0].stored[12]$_DFF_P_'),
                           ('slot1_critical_n', 'g_slot[1].stored[12]$_DFF_P_')):
            rows.append(('flop', '%s[%d]' % (port, bank), fifo + flop + '/QN'))
        for net in roots[bank]:
            rows.append(('base_winner', 'base_winner[%d]' % bank, driver_pin(net)))
            rows.append(('winner', 'winner[%d]' % bank, driver_pin(net)))
        tap = taps[bank]
        rows.append(('push', 'push[%d]' % bank, driver_pin(tap['push'])))
        for label in ('ready', 'ready_n'):
            if tap[label] is None:
                rows.append(('flop', '%s_flop[%d]' % (label, bank), fifo + 'count[1]$_DFF_P_/QN'))
            else:
                rows.append(('state', '%s[%d]' % (label, bank), driver_pin(tap[label][0])))
        rows.append(('push_critical', 'push_critical[%d]' % bank, driver_pin(tap['push_critical'])))
        for port, flop in (('read_pointer_d', tap['read_flop']), ('write_pointer_d', tap['write_flop'])):
            rows.append(('base_fifo_pointer_d', 'base_%s[%d]' % (port, bank), flop + '/D'))
            rows.append(('fifo_pointer_d', '%s[%d]' % (port, bank), flop + '/D'))
    for bit in range(POINTER_BITS):
        rows.append(('flop', 'pointer_n[%d]' % bit, pointer_flops[bit] + '/QN'))
        rows.append(('base_pointer_d', 'base_pointer_d[%d]' % bit, pointer_flops[bit] + '/D'))
        rows.append(('pointer_d', 'pointer_d[%d]' % bit, pointer_flops[bit] + '/D'))
    for label, net in sorted(picked.items()):
        rows.append((label, label, driver_pin(net)))
    write_rows(arguments.output, ('group', 'port', 'pin'), rows)
    print('cut pins: %d, winner roots: %d, take %s, rst_n %s' % (
        len(rows), sum(len(bank) for bank in roots), picked['take'], picked['rst_n']))


# Budgets
def command_budgets(arguments):
    rows = read_rows(arguments.timing)
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row['group']].append(row)

    def latest(group):
        return max(float(row['arrival']) for row in groups[group])

    def earliest_required(group):
        return min(float(row['required']) for row in groups[group])

    period = arguments.period
    uncertainty = arguments.uncertainty
    margin = arguments.wire_margin

    def output_delay(required):
        return period - uncertainty - required

    # Winner times by bank
    # At 1 GHz the latest base winner comes after the earliest required one, so one budget
    # for the whole bus, as at 850 MHz, would leave the patch no time at all.
    banks = collections.defaultdict(lambda: {'arrival': -1e9, 'required': 1e9, 'load': 0.0})
    for row in groups['base_winner']:
        bank = banks[row['port'][len('base_'):]]
        bank['arrival'] = max(bank['arrival'], float(row['arrival']))
    for row in groups['winner']:
        bank = banks[row['port']]
        bank['required'] = min(bank['required'], float(row['required']))
        bank['load'] = max(bank['load'], float(row['load']))
    order = sorted(banks, key=lambda port: int(re.search(r'\d+', port).group()))
    spans = {port: banks[port]['required'] - margin - banks[port]['arrival'] for port in order}
    tightest = min(order, key=lambda port: spans[port])
    wires = "the flow's extracted routes" if arguments.parasitics == 'extracted' else arguments.parasitics

    lines = [
        '# Budgets of the critical-first patch in the routed 1 GHz speed grade (ps)',
        '',
        '# Times are those of the routed speed grade at the slow corner (%s), counted from' % wires,
        "# the flops' clock pins, so the clock network delay drops out on both sides.",
        'create_clock -name clk -period %g' % period,
        'set_clock_uncertainty -setup %g [get_clocks clk]' % uncertainty,
        '',
        '# Flop outputs, and the late nets of the base',
        'set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -pin QN [all_inputs]',
        'set_input_delay %.0f -clock clk [all_inputs]' % math.ceil(latest('flop')),
        'set_input_delay %.0f -clock clk [get_ports rst_n]' % math.ceil(latest('rst_n')),
        'set_input_delay %.0f -clock clk [get_ports take]' % math.ceil(latest('take')),
        'set_input_delay %.0f -clock clk [get_ports {base_pointer_d[*]}]' % math.ceil(latest('base_pointer_d')),
        'set_input_delay %.0f -clock clk [get_ports {ready[*] ready_n[*]}]' % math.ceil(latest('state')),
        'set_input_delay %.0f -clock clk [get_ports {push[*]}]' % math.ceil(latest('push')),
        'set_input_delay %.0f -clock clk [get_ports {push_critical[*]}]' % math.ceil(latest('push_critical')),
        'set_input_delay %.0f -clock clk [get_ports {base_read_pointer_d[*] base_write_pointer_d[*]}]' % math.ceil(
            latest('base_fifo_pointer_d')),
        '',
        '# Winner by bank',
        '# Each new winner must arrive %.0f ps before its base net is needed, for the wires from' % margin,
        '# the spares. The tightest bank, %s, leaves %.0f ps between its base winner and that.' % (
            tightest, spans[tightest]),
    ]
    for port in order:
        lines.append('set_input_delay %.0f -clock clk [get_ports {base_%s base_%s}]' % (
            math.ceil(banks[port]['arrival']), port, port.replace('winner', 'winner_n')))
    for port in order:
        lines.append('set_output_delay %.0f -clock clk [get_ports {%s %s}]' % (
            math.ceil(output_delay(banks[port]['required'] - margin)), port, port.replace('winner', 'winner_n')))
    lines += [
        'set_load %.1f [get_ports {winner[*] winner_n[*]}]' % max(bank['load'] for bank in banks.values()),
        '',
        '# Pointer updates',
        '# The new flops are spares on leaves near pointer, so they take its required time.',
        'set_output_delay %.0f -clock clk [get_ports {pointer_d[*] critical_pointer_d[*]}]' % math.ceil(
            output_delay(earliest_required('pointer_d'))),
        'set_output_delay %.0f -clock clk [get_ports {read_pointer_d[*] write_pointer_d[*]}]' % math.ceil(
            output_delay(earliest_required('fifo_pointer_d'))),
    ]
    with open(arguments.sdc, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('flop outputs %.0f, take %.0f, rst_n %.0f, base pointer %.0f ps, pointer needed at %.0f ps' % (
        latest('flop'), latest('take'), latest('rst_n'), latest('base_pointer_d'), earliest_required('pointer_d')))
    print('ready %.0f, push %.0f, push_critical %.0f, base FIFO pointers %.0f ps, FIFO pointers needed at %.0f ps' % (
        latest('state'), latest('push'), latest('push_critical'), latest('base_fifo_pointer_d'), earliest_required('fifo_pointer_d')))
    for port in order:
        print('%-11s base arrives %.0f, needed at %.0f, left for the patch %.0f ps' % (
            port, banks[port]['arrival'], banks[port]['required'], spans[port]))


# Placement and spares
def read_placement(path):
    """Cell origins in microns from the DEF's COMPONENTS, with the cells' masters."""
    places = {}
    units = 1000.0
    inside = False
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = float(line.split()[3])
                elif line.startswith('COMPONENTS'):
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            match = component.match(line)
            if match:
                name = re.sub(r'\\(.)', r'\1', match.group(1))
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def tie_nets(base):
    return {net for net, (name, _) in base.driver.items() if base.instances[name][0].startswith('TIELO')}


def free_spares(base, places):
    """Spare gates whose inputs are all tied low and whose outputs are open, and spare flops with D tied."""
    ties = tie_nets(base)
    spares = {}
    for name, (master, pins) in base.instances.items():
        match = SPARE.match(name)
        if not match or master.startswith('TIE'):
            continue
        cluster = match.group(1)
        inputs = {pin: net for pin, net in pins.items() if base.direction(master, pin) == 'input'}
        outputs = {pin: net for pin, net in pins.items() if base.direction(master, pin) == 'output'}
        if master.startswith('SDFH'):
            free = inputs.get('D') in ties
        else:
            free = all(net in ties for net in inputs.values()) and not any(
                base.loads.get(net) for net in outputs.values())
        if free:
            x, y = places[name][1:]
            spares[name] = {'master': master, 'function': function_of(master), 'cluster': cluster, 'x': x, 'y': y}
    return spares


# The patch as flow/eco_patch.py writes it
def read_patch(path):
    added, moves, removed = [], [], []
    for line in open(path):
        line = line.strip()
        if line.startswith('eco_add '):
            match = re.match(r'eco_add \{(.*?)\} (\S+) \{(.*)\}$', line)
            name = match.group(1).replace('\\[', '[').replace('\\]', ']')
            pairs = re.findall(r'(\w+) \{([^}]*)\}', match.group(3))
            added.append((name, match.group(2), dict(pairs)))
        elif line.startswith('eco_connect '):
            match = re.match(r'eco_connect \{(.*?)\} (\w+) \{(.*)\}$', line)
            moves.append(match.groups())
        elif line.startswith('eco_remove '):
            removed.append(re.match(r'eco_remove \{(.*)\}$', line).group(1))
    # flow/eco_patch.py sweeps every gate that drives nothing, and so every free spare. Those
    # stay, and only base logic that the patch leaves without loads is taken out.
    spares = [name for name in removed if name.startswith('spare_')]
    if spares:
        print('%d spare gates that flow/eco_patch.py would remove are kept' % len(spares))
    return added, moves, [name for name in removed if not name.startswith('spare_')]


def start_places(base, places, added):
    """Each patch cell at the mean of the placed cells it shares a small net with, ten rounds."""
    loads = collections.defaultdict(list)
    for name, master, pins in added:
        for net in pins.values():
            loads[net].append(name)
    spots = {}
    for _ in range(10):
        for name, master, pins in added:
            points = []
            for net in pins.values():
                others = [owner for owner, _ in base.loads.get(net, ())]
                if net in base.driver:
                    others.append(base.driver[net][0])
                others += [other for other in loads[net] if other != name]
                if len(set(others)) > LARGE_NET:
                    continue
                for other in set(others):
                    if other == name:
                        continue
                    if other in spots:
                        points.append(spots[other])
                    elif other in places:
                        points.append(places[other][1:])
            if points:
                spots[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return spots


def command_map(arguments):
    cells = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.netlist, cells)
    places = read_placement(arguments.placement)
    added, _, _ = read_patch(arguments.patch_tcl)
    spares = free_spares(base, places)
    spots = start_places(base, places, added)

    # Closest pairs first over each function, so that no gate takes a far spare that a
    # later gate needed close by.
    pairs = []
    for name, master, pins in added:
        if name not in spots:
            raise SystemExit('%s has no placed neighbour' % name)
        x, y = spots[name]
        function = function_of(master)
        for spare, record in spares.items():
            extra = extra_pins(function, record['function'])
            if extra is not None:
                distance = abs(record['x'] - x) + abs(record['y'] - y)
                pairs.append((distance + SLOW_SPARE_PENALTY.get(threshold_of(record['master']), 0)
                              + (WIDER_PENALTY if extra else 0), name, spare, distance))
    pairs.sort()
    chosen, taken = {}, set()
    for _, name, spare, distance in pairs:
        if name in chosen or spare in taken:
            continue
        chosen[name] = (spare, distance)
        taken.add(spare)

    rows = []
    for name, master, pins in added:
        x, y = spots[name]
        if name in chosen:
            spare, distance = chosen[name]
            record = spares[spare]
            rows.append((name, master, function_of(master), spare, record['master'], record['cluster'],
                         '%.2f' % x, '%.2f' % y, '%.2f' % distance))
        else:
            rows.append((name, master, function_of(master), '-', '-', '-', '%.2f' % x, '%.2f' % y, '-'))
    write_rows(arguments.mapping, ('cell', 'master', 'function', 'spare', 'spare_master', 'cluster', 'x', 'y',
                                   'distance'), rows)

    # Spare use against the free spares, by function and threshold
    used = collections.Counter()
    free = collections.Counter()
    wanted = collections.Counter()
    for spare, record in spares.items():
        free[record['cluster'] == 'arbiter', record['function'], threshold_of(record['master'])] += 1
    for row in rows:
        wanted[row[2], threshold_of(row[1])] += 1
        if row[3] != '-':
            used[row[5] == 'arbiter', row[2], threshold_of(row[4])] += 1
    functions = sorted({key[1] for key in free} | {row[2] for row in rows})
    table = []
    for function in functions:
        table.append((function,
                      ' '.join('%s:%d' % (vt, wanted[function, vt]) for vt in ('L', 'R', 'SL') if wanted[function, vt])
                      or '-',
                      sum(used[True, function, vt] for vt in ('L', 'R', 'SL')),
                      sum(free[True, function, vt] for vt in ('L', 'R', 'SL')),
                      sum(used[False, function, vt] for vt in ('L', 'R', 'SL')),
                      sum(free[False, function, vt] for vt in ('L', 'R', 'SL')),
                      sum(1 for row in rows if row[2] == function and row[3] == '-')))
    write_rows(arguments.usage, ('function', 'synthesized by threshold', 'used in arbiter', 'free in arbiter',
                                 'used elsewhere', 'free elsewhere', 'unmapped'), table)
    unmapped = [row for row in rows if row[3] == '-']
    print('patch cells: %d, mapped to spares: %d, unmapped: %d' % (len(rows), len(rows) - len(unmapped),
                                                                   len(unmapped)))
    for row in unmapped:
        print('unmapped: %s %s' % (row[0], row[1]))
    distances = sorted((float(row[8]), row[0], row[3]) for row in rows if row[8] != '-')
    print('spare distance from the start place: mean %.1f um, %d over 10 um, %d over 20 um' % (
        sum(distance for distance, _, _ in distances) / len(distances),
        sum(distance > 10 for distance, _, _ in distances), sum(distance > 20 for distance, _, _ in distances)))
    for distance, name, spare in distances[-3:]:
        print('far: %s on %s, %.1f um' % (name, spare, distance))


# Mapped netlist and its check
def mapped_edits(base, mapping, added, moves):
    """Connections of the mapped patch: pins of spares, new cells where no spare was free, moved loads.

    Spare flops keep their clock, scan enable and chain, so the patch reads their own QN net
    and the chain move of flow/eco_patch.py is left out.
    """
    by_cell = {row['cell']: row for row in mapping}
    rename = {}
    for name, master, pins in added:
        spare = by_cell[name]['spare']
        if master.startswith('SDFH') and spare != '-':
            rename[pins['QN']] = base.instances[spare][1]['QN']
    connects, new_cells = [], []
    for name, master, pins in added:
        spare = by_cell[name]['spare']
        if spare == '-':
            new_cells.append((name, master, {pin: rename.get(net, net) for pin, net in pins.items()}))
        elif master.startswith('SDFH'):
            connects.append((spare, 'D', pins['D']))
        else:
            connections = dict(pins)
            extra = extra_pins(function_of(master), function_of(base.instances[spare][0]))
            for pin, source in extra.items():
                connections[pin] = pins[source]
            for pin, net in sorted(connections.items()):
                connects.append((spare, pin, rename.get(net, net)))
    kept_moves = [(name, pin, net) for name, pin, net in moves if net not in rename]
    return connects, new_cells, kept_moves, rename


def command_check(arguments):
    """The mapping uses each free spare once, of the patch cell's own function and pins or a
    wider one that takes it, and the mapped netlist equals the ECO RTL's netlist at every
    register over random states."""
    cells = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.netlist, cells)
    places = read_placement(arguments.placement)
    added, moves, removed = read_patch(arguments.patch_tcl)
    mapping = read_rows(arguments.mapping)
    spares = free_spares(base, places)
    faults = []

    by_cell = {row['cell']: row for row in mapping}
    seen = collections.Counter(row['spare'] for row in mapping if row['spare'] != '-')
    for spare, count in seen.items():
        if count > 1:
            faults.append('spare %s is used %d times' % (spare, count))
    for name, master, pins in added:
        row = by_cell.get(name)
        if row is None:
            faults.append('patch cell %s is not in the mapping' % name)
            continue
        if row['spare'] == '-':
            continue
        if row['spare'] not in spares:
            faults.append('%s is on %s, which is no free spare' % (name, row['spare']))
            continue
        spare_master = base.instances[row['spare']][0]
        if extra_pins(function_of(master), function_of(spare_master)) is None:
            faults.append('%s (%s) is on %s of another function (%s)' % (name, master, row['spare'], spare_master))
        elif set(cells[spare_master]) < set(pins):
            faults.append('%s has pins that %s lacks' % (name, spare_master))
    if faults:
        for fault in faults:
            print('mapping fault: ' + fault)
        raise SystemExit('%d faults in %s' % (len(faults), arguments.mapping))

    connects, new_cells, kept_moves, rename = mapped_edits(base, mapping, added, moves)
    for spare, pin, net in connects:
        base.connect(spare, pin, net)
    for name, master, pins in new_cells:
        base.add(name, master, pins)
    for name, pin, net in kept_moves:
        base.connect(name, pin, net)
    for name in removed:
        base.remove(name)

    # The reference names the new registers critical_pointer[*]; the mapped netlist has them
    # under their spares' names.
    for name, master, pins in added:
        spare = by_cell[name]['spare']
        if master.startswith('SDFH') and spare != '-':
            base.detach(spare)
            base.instances[name] = base.instances.pop(spare)
            base.attach(name)
    mismatches = eco_patch.compare(base, eco_patch.Netlist(arguments.reference, cells), arguments.seed + 1)
    for line in mismatches[:20]:
        print('mismatch: ' + line)
    if mismatches:
        raise SystemExit('%d register inputs or ports of the mapped netlist differ from the ECO netlist'
                         % len(mismatches))
    print('mapping of %d cells on %d spares checked: functions and pins match, and register inputs and ports '
          'equal the ECO netlist in %d random states' % (len(mapping), len(seen), eco_patch.WIDTH))

    if arguments.tcl:
        write_edits(arguments.tcl, connects, new_cells, kept_moves, removed, by_cell, rename)

    # The same patch with every gate a new cell at its start place, and the spare flops kept,
    # to part the cost of the spares' places from that of their masters
    if arguments.placed_tcl:
        flop_connects = [(spare, pin, net) for spare, pin, net in connects if pin == 'D'
                         and base.instances.get(spare, [''])[0].startswith('SDFH')]
        gates = [(name, master, {pin: rename.get(net, net) for pin, net in pins.items()})
                 for name, master, pins in added if not master.startswith('SDFH')]
        write_edits(arguments.placed_tcl, flop_connects, gates, kept_moves, removed, by_cell, rename)


def write_edits(path, connects, new_cells, moves, removed, by_cell, rename):
    with open(path, 'w') as stream:
        stream.write('# Spare mapping of the critical-first patch, from flow/spare_trial.py\n')
        stream.write('\n# Spare pins\n')
        for spare, pin, net in connects:
            stream.write('spare_connect {%s} %s {%s}\n' % (spare, pin, net))
        stream.write('\n# Cells with no free spare of their function\n')
        for name, master, pins in new_cells:
            row = by_cell[name]
            connections = ' '.join('%s {%s}' % (pin, net) for pin, net in sorted(pins.items()))
            stream.write('spare_add {%s} %s %s %s {%s}\n' % (tcl_name(name), master, row['x'], row['y'], connections))
        stream.write('\n# Loads moved\n')
        for name, pin, net in moves:
            stream.write('spare_connect {%s} %s {%s}\n' % (name, pin, net))
        stream.write('\n# Cells left without loads\n')
        for name in removed:
            stream.write('spare_disconnect {%s}\n' % name)
        stream.write('\n# Spare flops that hold critical_pointer\n')
        for old, new in sorted(rename.items()):
            stream.write('# %s is %s\n' % (old, new))


def command_masters(arguments):
    """Other masters for the used spare gates: the synthesized ones, the spares' own at SLVT, or
    those at SLVT with the winner drivers at x2."""
    rows = [row for row in read_rows(arguments.mapping) if row['spare'] != '-' and not row['master'].startswith('SDFH')]
    winner_drivers = set()
    if arguments.kind == 'strong':
        added, _, _ = read_patch(arguments.patch_tcl)
        winner_drivers = {name for name, master, pins in added if re.match(r'eco_winner_\d+$', pins.get('Y', ''))}
        available = set(eco_patch.read_liberty(arguments.liberty))
    with open(arguments.output, 'w') as stream:
        for row in rows:
            if arguments.kind == 'synthesized':
                master = row['master']
            else:
                master = re.sub(r'_(R|L|SL)$', '_SL', row['spare_master'])
            if row['cell'] in winner_drivers:
                stronger = re.sub(r'x1_', 'x2_', master)
                if stronger in available:
                    master = stronger
            if master != row['spare_master']:
                stream.write('%s %s\n' % (row['spare'], master))


def command_dont_use(arguments):
    """Library cells of a function that no free spare has, one a line, for the patch's synthesis."""
    cells = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.netlist, cells)
    functions = {record['function'] for record in free_spares(base, read_placement(arguments.placement)).values()}
    barred = []
    for name in sorted(cells):
        if not name.endswith(('_R', '_L', '_SL')) or not MASTER.match(name):
            continue
        if function_of(name) not in functions:
            barred.append(name)
    with open(arguments.output, 'w') as stream:
        stream.write(''.join(name + '\n' for name in barred))
    print('spare functions: %s; %d library cells barred from the patch' % (' '.join(sorted(functions)), len(barred)))


def command_overflow(arguments):
    """The barred cells of dont-use, and those of every function that the synthesized patch
    needs more often than the free spares of that function and the wider ones left over hold,
    counting only the clusters near the queue. A spare far away costs more wire than the gates
    that a barred function takes to rebuild."""
    cells = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.netlist, cells)
    patch = eco_patch.Netlist(arguments.patch, cells)
    free = collections.Counter(record['function'] for record in
                               free_spares(base, read_placement(arguments.placement)).values()
                               if record['cluster'].startswith(tuple(arguments.near)))
    need = collections.Counter(function_of(master) for master, _ in patch.instances.values())
    left = {function: free[function] - need[function] for function in set(free) | set(need)}
    short = []
    for function in sorted(need):
        for wider, _ in WIDER.get(function, []):
            if left[function] >= 0:
                break
            taken = min(-left[function], max(left.get(wider, 0), 0))
            left[function] += taken
            left[wider] -= taken
        if left[function] < 0:
            short.append(function)
    barred = [line.strip() for line in open(arguments.dont_use) if line.strip()]
    for name in sorted(cells):
        if name.endswith(('_R', '_L', '_SL')) and MASTER.match(name) and function_of(name) in short \
                and name not in barred:
            barred.append(name)
    with open(arguments.output, 'w') as stream:
        stream.write(''.join(name + '\n' for name in barred))
    print('functions short of free spares: %s' % (' '.join('%s (%d of %d)' % (function, need[function], free[function])
                                                          for function in short) or 'none'))


def command_calibrate(arguments):
    """The trial's estimated slack of each endpoint that the patch changes, against the routed
    and extracted ECO's, and the offset that brings the estimate onto the extraction."""
    estimated = {row['endpoint']: row for row in read_rows(arguments.estimated)}
    routed = {row['endpoint']: float(row['slack']) for row in read_rows(arguments.routed)}
    pairs = []
    for pin, row in estimated.items():
        if pin not in routed or (row['change'] != '-' and abs(float(row['change'])) < 0.5):
            continue
        if float(row['patched']) > arguments.window:
            continue
        pairs.append((float(row['patched']), routed[pin], pin))
    if not pairs:
        raise SystemExit('no changed endpoint under %.0f ps in %s' % (arguments.window, arguments.estimated))
    differences = sorted(extracted - estimate for estimate, extracted, _ in pairs)
    offset = differences[0]
    worst_estimate = min(pairs)
    worst_routed = min(pairs, key=lambda pair: pair[1])
    lines = [
        'endpoints that the patch changes, with an estimated slack under %+.0f ps: %d' % (arguments.window, len(pairs)),
        'extracted minus estimated slack, ps: least %+.1f, median %+.1f, most %+.1f' % (
            differences[0], differences[len(differences) // 2], differences[-1]),
        'worst estimated: %+.1f at %s, extracted there %+.1f' % (worst_estimate[0], worst_estimate[2],
                                                                  worst_estimate[1]),
        'worst extracted: %+.1f at %s, estimated there %+.1f' % (worst_routed[1], worst_routed[2], worst_routed[0]),
        'calibration: the trial adds %+.1f ps, the least difference, to an estimated slack' % offset,
    ]
    with open(arguments.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


def command_spoil(arguments):
    """A copy of the mapping with its first mapped gate moved to a free spare of another function."""
    cells = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.netlist, cells)
    spares = free_spares(base, read_placement(arguments.placement))
    mapping = read_rows(arguments.mapping)
    used = {row['spare'] for row in mapping}
    for row in mapping:
        if row['spare'] == '-' or row['master'].startswith('SDFH'):
            continue
        other = sorted(spare for spare, record in spares.items()
                       if spare not in used and extra_pins(row['function'], record['function']) is None
                       and not record['master'].startswith('SDFH'))[0]
        print('spoiled: %s moved from %s to %s' % (row['cell'], row['spare'], other))
        row['spare'], row['spare_master'] = other, spares[other]['master']
        break
    header = list(mapping[0].keys())
    write_rows(arguments.output, header, [[row[key] for key in header] for row in mapping])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--vectors', type=int, default=eco_patch.WIDTH, help='random states of each simulation')
    commands = parser.add_subparsers(dest='command', required=True)

    cuts = commands.add_parser('cuts', help='pins whose times set the patch budgets')
    cuts.add_argument('--netlist', required=True)
    cuts.add_argument('--liberty', nargs='+', required=True)
    cuts.add_argument('--seed', type=int, default=1)
    cuts.add_argument('--output', required=True)

    budgets = commands.add_parser('budgets', help='patch SDC from the times of the cut pins')
    budgets.add_argument('--timing', required=True)
    budgets.add_argument('--period', type=float, required=True)
    budgets.add_argument('--uncertainty', type=float, default=35)
    budgets.add_argument('--wire-margin', type=float, default=45)
    budgets.add_argument('--parasitics', default='extracted', help='extracted, or the SPEF that was read')
    budgets.add_argument('--sdc', required=True)

    for name in ('map', 'check', 'spoil'):
        sub = commands.add_parser(name)
        sub.add_argument('--netlist', required=True, help='routed netlist with its spares')
        sub.add_argument('--placement', required=True, help='DEF of the same layout')
        sub.add_argument('--liberty', nargs='+', required=True)
        sub.add_argument('--patch-tcl', required=name != 'spoil', help='edits written by flow/eco_patch.py')
        sub.add_argument('--mapping', required=True)
        sub.add_argument('--seed', type=int, default=1)
    commands.choices['map'].add_argument('--usage', required=True)
    commands.choices['check'].add_argument('--reference', required=True)
    commands.choices['check'].add_argument('--tcl')
    commands.choices['check'].add_argument('--placed-tcl')
    commands.choices['spoil'].add_argument('--output', required=True)

    calibrate = commands.add_parser('calibrate', help='estimated patch slack against the routed ECO')
    calibrate.add_argument('--estimated', required=True, help='endpoints.tsv of the trial at SS')
    calibrate.add_argument('--routed', required=True, help='endpoints.tsv of the routed ECO at SS')
    calibrate.add_argument('--window', type=float, default=100.0)
    calibrate.add_argument('--output', required=True)

    dont_use = commands.add_parser('dont-use', help='cells of functions that no free spare has')
    dont_use.add_argument('--netlist', required=True)
    dont_use.add_argument('--placement', required=True)
    dont_use.add_argument('--liberty', nargs='+', required=True)
    dont_use.add_argument('--output', required=True)

    overflow = commands.add_parser('overflow', help='dont-use with the functions that the patch runs short of')
    overflow.add_argument('--netlist', required=True)
    overflow.add_argument('--placement', required=True)
    overflow.add_argument('--liberty', nargs='+', required=True)
    overflow.add_argument('--patch', required=True, help='synthesized patch')
    overflow.add_argument('--dont-use', required=True)
    overflow.add_argument('--near', nargs='+', default=['arbiter', 'queue'], help='clusters whose spares count')
    overflow.add_argument('--output', required=True)

    masters = commands.add_parser('masters', help='what-if masters of the used spares')
    masters.add_argument('--mapping', required=True)
    masters.add_argument('--kind', choices=('synthesized', 'slvt', 'strong'), required=True)
    masters.add_argument('--patch-tcl')
    masters.add_argument('--liberty', nargs='+')
    masters.add_argument('--output', required=True)

    arguments = parser.parse_args()
    eco_patch.set_vectors(arguments.vectors)
    {'cuts': command_cuts, 'budgets': command_budgets, 'map': command_map, 'check': command_check,
     'masters': command_masters, 'spoil': command_spoil, 'dont-use': command_dont_use,
     'overflow': command_overflow, 'calibrate': command_calibrate}[arguments.command](arguments)


if __name__ == '__main__':
    sys.exit(main())
