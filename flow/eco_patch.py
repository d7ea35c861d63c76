#!/usr/bin/env python3
"""Odb commands that wire the critical-first patch into the routed event queue."""

import argparse
import collections
import gzip
import re
import sys
import zlib

import numpy

WIDTH = 1024
MASK = (1 << WIDTH) - 1
BANKS = 16
POINTER_BITS = 4
QUEUE = 'u_event_queue.'
FLOP_MASTER = 'SDFHx1_ASAP7_75t_R'
INVERTER_MASTER = 'INVx1_ASAP7_75t_R'
READY_MASTERS = {'ready': 'NAND2x1_ASAP7_75t_R', 'ready_n': 'AND2x2_ASAP7_75t_R'}
PREFIX = 'eco_'


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            groups = list(re.finditer(r'\n\s*(pin|bus|ff|latch|statetable)\s*\(\s*"?([\w,]*)"?\s*\)\s*\{', body))
            pins = {}
            for position, group in enumerate(groups):
                if group.group(1) not in ('pin', 'bus'):
                    continue
                stop = groups[position + 1].start() if position + 1 < len(groups) else len(body)
                segment = body[group.end():stop]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', segment)
                pins[group.group(2)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def python_expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r"(\w+)'", r'(~\1)', text)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


# Netlists
class Netlist:
    """A flat gate netlist as write_verilog or synthesis gives it."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.find(');') + 2:]
        for match in re.finditer(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', body, re.M):
            for name in match.group(5).split(','):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports['%s[%d]' % (name, bit)] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$', re.M | re.S)
        for match in statement.finditer(body):
            master, name, connections = match.groups()
            if master in ('input', 'output', 'inout', 'wire', 'module', 'assign'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', connections):
                value = pin.group(2).strip()
                if value.startswith('{'):
                    pins[pin.group(1)] = [unescape(net) for net in value[1:-1].split(',')]
                elif value:
                    pins[pin.group(1)] = unescape(value)
            self.instances[unescape(name)] = [master, pins]
        self.driver = {}
        self.loads = collections.defaultdict(set)
        for name in self.instances:
            self.attach(name)

    def direction(self, master, pin):
        return self.cells.get(master, {}).get(pin.split('[')[0], (None, None))[0]

    def functions(self, master):
        return {pin: function for pin, (direction, function) in self.cells.get(master, {}).items()
                if direction == 'output' and function and not re.search(r'\bIQ', function)}

    def sequential(self, master):
        outputs = [pin for pin, (direction, _) in self.cells.get(master, {}).items() if direction == 'output']
        return master not in self.cells or any(pin not in self.functions(master) for pin in outputs)

    def pin_nets(self, name):
        """Pins and nets of an instance, a bus pin bit by bit (the first net is the top bit)."""
        master, pins = self.instances[name]
        for pin, nets in pins.items():
            if isinstance(nets, list):
                for position, net in enumerate(nets):
                    yield master, '%s[%d]' % (pin, len(nets) - 1 - position), net
            else:
                yield master, pin, nets

    def attach(self, name):
        for master, pin, net in self.pin_nets(name):
            if self.direction(master, pin) == 'output':
                self.driver[net] = (name, pin)
            else:
                self.loads[net].add((name, pin))

    def detach(self, name):
        for master, pin, net in self.pin_nets(name):
            if self.driver.get(net) == (name, pin):
                del self.driver[net]
            self.loads[net].discard((name, pin))

    def add(self, name, master, pins):
        self.instances[name] = [master, dict(pins)]
        self.attach(name)

    def remove(self, name):
        self.detach(name)
        del self.instances[name]

    def connect(self, name, pin, net):
        self.detach(name)
        self.instances[name][1][pin] = net
        self.attach(name)


# Simulation
def set_vectors(count):
    """Random states of each simulation. A net that matches a function over too few states can
    differ from it in a rare one, so a patch that moves loads by such matches needs many."""
    global WIDTH, MASK
    WIDTH = count
    MASK = (1 << WIDTH) - 1


class Simulator:
    """Bit-parallel values of the combinational gates over random register states.

    Sources (flop, clock gate and macro outputs, input ports) get values keyed by instance
    and pin or by port, so that two netlists with the same registers see the same states.
    Each vector has its own density of ones, so that rare states such as all FIFOs empty
    occur too.
    """

    def __init__(self, netlist, seed, fixed=None):
        self.netlist = netlist
        self.seed = seed
        self.fixed = fixed or {}
        self.density = numpy.random.default_rng(seed).choice([0.02, 0.1, 0.25, 0.5, 0.75, 0.9, 0.98], WIDTH)
        self.compiled = {}
        self.values = {}

    def source(self, net):
        if net in self.netlist.ports:
            key = net
        elif net in self.netlist.driver:
            key = '/'.join(self.netlist.driver[net])
        else:
            key = 'undriven ' + net
        generator = numpy.random.default_rng([self.seed, zlib.crc32(key.encode())])
        bits = generator.random(WIDTH) < self.density
        return int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')

    def gate(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[1] not in self.netlist.functions(self.netlist.instances[driver[0]][0]):
            return None
        return driver

    def code(self, master, pin):
        if (master, pin) not in self.compiled:
            expression = python_expression(self.netlist.functions(master)[pin])
            self.compiled[master, pin] = compile(expression, master + '/' + pin, 'eval')
        return self.compiled[master, pin]

    def value(self, net):
        values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
            elif current in self.fixed:
                values[current] = self.fixed[current]
            elif self.gate(current) is None:
                values[current] = self.source(current)
            else:
                name, pin = self.gate(current)
                master, pins = self.netlist.instances[name]
                code = self.code(master, pin)
                missing = [pins[input] for input in code.co_names if input in pins and pins[input] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {input: values[pins[input]] if input in pins else 0 for input in code.co_names}
                values[current] = eval(code, {}, scope) & MASK
        return values[net]

    def flop_q(self, name):
        return ~self.value(self.netlist.instances[name][1]['QN']) & MASK


# Nets at the cut
def reference_functions(simulator):
    """Winner, take and core reset of the base arbiter, from the simulated register values."""
    q = simulator.flop_q
    ready = [q(QUEUE + 'g_fifo[%d].count[0]$_DFF_P_' % bank) | q(QUEUE + 'g_fifo[%d].count[1]$_DFF_P_' % bank)
             for bank in range(BANKS)]
    pointer = [q(QUEUE + 'pointer[%d]$_DFFE_PP_' % bit) for bit in range(POINTER_BITS)]
    winner = [0] * BANKS
    for vector in range(WIDTH):
        start = sum(((pointer[bit] >> vector) & 1) << bit for bit in range(POINTER_BITS))
        for offset in range(BANKS):
            bank = (start + offset) % BANKS
            if (ready[bank] >> vector) & 1:
                winner[bank] |= 1 << vector
                break
    any_ready = 0
    for bank in range(BANKS):
        any_ready |= ready[bank]
    valid = q(QUEUE + 'ev_valid$_DFFE_PP_')
    take = (~valid | simulator.value('ev_ready')) & any_ready & MASK
    test_mode = simulator.value('test_mode')
    synchronized = q('u_core_reset.g_delay.delay_line[7]$_DFF_P_')
    reset = ((test_mode & simulator.value('rst_n')) | (~test_mode & synchronized)) & MASK
    return winner, take, reset


def logic_depth(netlist, net, limit=8):
    """Gates between a net and the nearest register or port behind it."""
    depth = 0
    frontier = {net}
    while depth < limit:
        following = set()
        for current in frontier:
            driver = netlist.driver.get(current)
            if driver is None or netlist.sequential(netlist.instances[driver[0]][0]):
                return depth
            master, pins = netlist.instances[driver[0]]
            following.update(input for pin, input in pins.items() if netlist.direction(master, pin) == 'input')
        frontier = following
        depth += 1
    return depth


def drive(master):
    """Drive strength in the cell name: INVx4 gives 4, HB1xp67 gives 0."""
    match = re.search(r'x(\d+)(?!p)', master)
    return int(match.group(1)) if match else 0


def fifo_taps(netlist, simulator, reset, matches, strong=False):
    """Each bank FIFO's push, the critical bit of the pushed event, its ready flag in both
    polarities, and the pointers' flops.

    The push is the net in the write pointer's next-state cone that flips the pointer out of
    reset, or its complement, found by random simulation. The slots' data input of bit 12
    carries the pushed event's critical bit, and the patch relies on reset clearing it. Each
    polarity of the ready flag comes from a base net of that function, or of its complement,
    which then needs an inverter. A bank with no such net near its flops gets None,
    and a gate on the flops then makes the function.
    """
    taps = []
    for bank in range(BANKS):
        fifo = QUEUE + 'g_fifo[%d].' % bank
        read_flop = fifo + 'read_pointer$_DFF_P_'
        write_flop = fifo + 'write_pointer$_DFF_P_'
        write_d = netlist.instances[write_flop][1]['D']
        target = (simulator.value(write_d) ^ simulator.flop_q(write_flop)) & reset
        cone = [net for net in sorted(fan_in(netlist, [write_d], 4)) if net != write_d and simulator.gate(net)]
        found = [(net, True) for net in cone if simulator.value(net) & reset == target]
        found += [(net, False) for net in cone if ~simulator.value(net) & reset == target]
        if not found:
            raise SystemExit('no net of the base carries push[%d]' % bank)
        if strong:
            # A spare that takes the push may sit far off, so the strongest driver of the
            # function wins, then the one with the fewest loads.
            found.sort(key=lambda item: (not item[1], -drive(netlist.instances[netlist.driver[item[0]][0]][0]),
                                         len(netlist.loads[item[0]])))
        push_critical = netlist.instances[fifo + 'g_slot[0].stored[12]$_DFF_P_'][1]['D']
        if simulator.value(push_critical) & ~reset & MASK:
            raise SystemExit('the critical bit into bank %d FIFO is not cleared in reset' % bank)
        count = [simulator.flop_q(fifo + 'count[%d]$_DFF_P_' % bit) for bit in range(2)]
        ready = count[0] | count[1]
        states = {}
        for label, function in (('ready', ready), ('ready_n', ~ready & MASK)):
            # Repair's buffer chains carry copies far from the flops, so the nearest net wins,
            # an inverter of our own counts as one more level, and beyond two levels a gate
            # on the flops does better.
            positive, negative = matches(function)
            candidates = [(logic_depth(netlist, net), 0, net, True) for net in positive]
            candidates += [(logic_depth(netlist, net) + 1, 1, net, False) for net in negative]
            states[label] = min(candidates)[2:] if candidates and min(candidates)[0] <= 2 else None
        taps.append({
            'ready': states['ready'],
            'ready_n': states['ready_n'],
            'push': found[0][0],
            'push_positive': found[0][1],
            'push_critical': push_critical,
            'read_flop': read_flop,
            'write_flop': write_flop,
        })
    return taps


def fan_in(netlist, nets, depth):
    found = set(nets)
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if driver is None or netlist.sequential(netlist.instances[driver[0]][0]):
                continue
            master, pins = netlist.instances[driver[0]]
            for pin, input in pins.items():
                if netlist.direction(master, pin) == 'input' and input not in found:
                    found.add(input)
                    following.append(input)
        frontier = following
    return found


def buffered_scan_inputs(netlist, net):
    """SI pins that a net reaches through repair's buffers and inverter pairs, in its own polarity."""
    found = []
    frontier = [(net, True)]
    seen = set()
    while frontier:
        current, same = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[name]
            if master.startswith('SDFH') and pin == 'SI':
                if same:
                    found.append((name, pin))
            elif pin == 'A' and re.match(r'(BUF|HB|INV)', master) and 'Y' in pins:
                frontier.append((pins['Y'], same != master.startswith('INV')))
    return found


def chain_successor(netlist, net):
    """The scan input that follows the flop driving net: an SI pin, or a scan_out buffer."""
    found = []
    for name, pin in netlist.loads.get(net, []):
        master, pins = netlist.instances[name]
        if master.startswith('SDFH') and pin == 'SI':
            found.append((name, pin))
        elif master.startswith('BUF') and pin == 'A' and str(pins.get('Y', '')).startswith('scan_out['):
            found.append((name, pin))
    if not found:
        found = buffered_scan_inputs(netlist, net)
    if len(found) != 1:
        raise SystemExit('%s feeds %d scan inputs, not one' % (net, len(found)))
    return found[0]


# Edits
class Edits:
    """Changes to the netlist, made in the model at once and written out as odb commands."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.added = []
        self.moves = []
        self.removed = []
        self.inverters = {}
        self.new_nets = set()

    def net(self, name):
        if name not in self.netlist.driver and not self.netlist.loads.get(name) and name not in self.netlist.ports:
            self.new_nets.add(name)
        return name

    def add(self, name, master, connections):
        if name in self.netlist.instances:
            raise SystemExit('instance %s exists already' % name)
        for net in connections.values():
            self.net(net)
        self.netlist.add(name, master, connections)
        self.added.append(name)

    def inverted(self, net, label):
        if net not in self.inverters:
            output = PREFIX + 'inverted_' + label
            self.add(PREFIX + 'inverter_' + label, INVERTER_MASTER, {'A': net, 'Y': output})
            self.inverters[net] = output
        return self.inverters[net]

    def move(self, load, net):
        name, pin = load
        self.net(net)
        self.netlist.connect(name, pin, net)
        self.moves.append((name, pin, net))

    def sweep(self):
        """Removes the gates that drive nothing, until none is left. Spare cells stay."""
        netlist = self.netlist
        while True:
            dead = []
            for name, (master, pins) in netlist.instances.items():
                if netlist.sequential(master) or not netlist.functions(master) or name.startswith('spare_'):
                    continue
                outputs = [net for pin, net in pins.items() if netlist.direction(master, pin) == 'output']
                if all(not netlist.loads.get(net) and net not in netlist.ports for net in outputs):
                    dead.append(name)
            if not dead:
                return
            for name in dead:
                if name in self.added:
                    raise SystemExit('new cell %s drives nothing' % name)
                netlist.remove(name)
                self.removed.append(name)

    def write(self, path):
        with open(path, 'w') as stream:
            stream.write('# Critical-first patch of the event queue, from flow/eco_patch.py\n')
            stream.write('\nset block [ord::get_db_block]\n')
            stream.write('\n# Nets\n')
            for net in sorted(self.new_nets):
                stream.write('odb::dbNet_create $block {%s}\n' % net)
            stream.write('\n# Cells removed\n')
            for name in self.removed:
                stream.write('eco_remove {%s}\n' % name)
            stream.write('\n# Cells added\n')
            # The database keeps the brackets of instance names escaped, as the base's own
            # registers have them, so the new flops' names match the netlist's in parasitics.
            for name in self.added:
                master, pins = self.netlist.instances[name]
                connections = ' '.join('%s {%s}' % (pin, net) for pin, net in sorted(pins.items()))
                db_name = name.replace('[', '\\[').replace(']', '\\]')
                stream.write('eco_add {%s} %s {%s}\n' % (db_name, master, connections))
            stream.write('\n# Loads moved\n')
            for name, pin, net in self.moves:
                if name in self.netlist.instances:
                    stream.write('eco_connect {%s} %s {%s}\n' % (name, pin, net))


# Check against the ECO netlist
def compare(patched, reference, seed):
    """Data and enable pins of registers and clock gates, macro inputs and output ports.

    scan_en and test_mode are held at 0, because the reference has no scan.
    """
    fixed = {'scan_en': 0, 'test_mode': 0}
    left = Simulator(patched, seed, fixed)
    right = Simulator(reference, seed, fixed)
    mismatches = []
    for name, (master, pins) in reference.instances.items():
        if not reference.sequential(master):
            continue
        if name not in patched.instances:
            mismatches.append('%s is missing' % name)
            continue
        macro = '_ASAP7_' not in master
        ours = {pin: net for _, pin, net in patched.pin_nets(name)}
        for _, pin, net in reference.pin_nets(name):
            if pin in ('D', 'ENA') or (macro and reference.direction(master, pin) == 'input' and pin != 'clk'):
                if pin not in ours or left.value(ours[pin]) != right.value(net):
                    mismatches.append('%s/%s' % (name, pin))
    for port, direction in reference.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            if left.value(port) != right.value(port):
                mismatches.append(port)
    return mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='routed base netlist')
    parser.add_argument('--patch', required=True, help='synthesized patch module')
    parser.add_argument('--reference', required=True, help='synthesized netlist of the ECO RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='odb commands to write')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--vectors', type=int, default=WIDTH, help='random states of each simulation')
    parser.add_argument('--strong-taps', action='store_true', help='take each push from its strongest driver')
    arguments = parser.parse_args()
    set_vectors(arguments.vectors)

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.netlist, cells)
    patch = Netlist(arguments.patch, cells)
    report = open(arguments.report, 'w')

    def note(text):
        report.write(text + '\n')
        print(text)

    # Signatures
    # Every net of the base gets its value over the random states, and a cut net is one
    # whose value, or its complement, equals the reference function.
    simulator = Simulator(base, arguments.seed)
    winner, take, reset = reference_functions(simulator)
    by_value = collections.defaultdict(list)
    for net in base.driver:
        if simulator.gate(net):
            by_value[simulator.value(net)].append(net)

    def matches(function):
        return by_value.get(function, []), by_value.get(~function & MASK, [])

    # Base winner nets
    # A winner net whose driver reads another net of the same bank is a copy (a buffer or an
    # inverter) and follows its source. Only the sources, the roots, get their loads moved.
    winner_nets = []
    for bank in range(BANKS):
        positive, negative = matches(winner[bank])
        if not positive and not negative:
            raise SystemExit('no net of the base carries winner[%d]' % bank)
        family = set(positive) | set(negative)
        nets = {}
        for net in positive + negative:
            master, pins = base.instances[base.driver[net][0]]
            sources = [input for pin, input in pins.items()
                       if base.direction(master, pin) == 'input' and input in family]
            nets[net] = (net in positive, sources[0] if sources else None)
        winner_nets.append(nets)
        note('winner[%d]: %s' % (bank, ' '.join((net if polarity else '~' + net) + (' < ' + source if source else '')
                                               for net, (polarity, source) in sorted(nets.items()))))

    # Take and reset, from the cone of the pointer's next state
    pointer_flops = [QUEUE + 'pointer[%d]$_DFFE_PP_' % bit for bit in range(POINTER_BITS)]
    pointer_d = [base.instances[flop][1]['D'] for flop in pointer_flops]
    cone = fan_in(base, pointer_d, 12)

    def pick(function, label):
        positive, negative = matches(function)
        for nets, polarity in ((positive, True), (negative, False)):
            inside = [net for net in nets if net in cone]
            if inside:
                note('%s: %s%s' % (label, '' if polarity else '~', inside[0]))
                return inside[0], polarity
        raise SystemExit('no net of the pointer update carries %s' % label)

    edits = Edits(base)
    inputs = {}
    for label, function in (('take', take), ('rst_n', reset)):
        net, polarity = pick(function, label)
        inputs[label] = net if polarity else edits.inverted(net, label)

    # Patch inputs from flops
    critical_flops = [QUEUE + 'critical_pointer[%d]$_DFFE_PP_' % bit for bit in range(POINTER_BITS)]
    critical_qn = [PREFIX + 'critical_pointer_qn_%d' % bit for bit in range(POINTER_BITS)]

    def flop_qn(name):
        return base.instances[name][1]['QN']

    for bank in range(BANKS):
        fifo = QUEUE + 'g_fifo[%d].' % bank
        inputs['read_pointer_n[%d]' % bank] = flop_qn(fifo + 'read_pointer$_DFF_P_')
        inputs['slot0_critical_n[%d]' % bank] = flop_qn(fifo + 'g_slot[0].stored[12]$_DFF_P_')
        inputs['slot1_critical_n[%d]' % bank] = flop_qn(fifo + 'g_slot[1].stored[12]$_DFF_P_')
    taps = fifo_taps(base, simulator, reset, matches, arguments.strong_taps)
    for bank, tap in enumerate(taps):
        inputs['push[%d]' % bank] = tap['push'] if tap['push_positive'] else edits.inverted(tap['push'], 'push_%d' % bank)
        fifo = QUEUE + 'g_fifo[%d].' % bank
        for label in ('ready', 'ready_n'):
            if tap[label] is None:
                inputs['%s[%d]' % (label, bank)] = PREFIX + '%s_%d' % (label, bank)
                edits.add(PREFIX + '%s_gate_%d' % (label, bank), READY_MASTERS[label], {
                    'A': flop_qn(fifo + 'count[0]$_DFF_P_'), 'B': flop_qn(fifo + 'count[1]$_DFF_P_'),
                    'Y': PREFIX + '%s_%d' % (label, bank)})
                continue
            net, positive = tap[label]
            inputs['%s[%d]' % (label, bank)] = net if positive else edits.inverted(net, '%s_%d' % (label, bank))
        inputs['push_critical[%d]' % bank] = tap['push_critical']
        inputs['base_read_pointer_d[%d]' % bank] = base.instances[tap['read_flop']][1]['D']
        inputs['base_write_pointer_d[%d]' % bank] = base.instances[tap['write_flop']][1]['D']
        note('fifo %d: push %s, push_critical %s' % (bank, tap['push'], tap['push_critical']))
    for bit in range(POINTER_BITS):
        inputs['pointer_n[%d]' % bit] = flop_qn(pointer_flops[bit])
        inputs['critical_pointer_n[%d]' % bit] = critical_qn[bit]
        inputs['base_pointer_d[%d]' % bit] = pointer_d[bit]

    # Base winner as patch input
    # The loads of a positive root take the new winner, and those of a negative root its
    # complement, winner_n, which the patch makes from that root itself, so no inverter goes
    # into the path. A copy of a root is one of its loads and follows it.
    moved_nets = []
    used_outputs = set()
    for bank in range(BANKS):
        nets = winner_nets[bank]
        roots = [net for net, (_, source) in sorted(nets.items()) if source is None]
        for label, polarity in (('winner', True), ('winner_n', False)):
            same = [net for net in roots if nets[net][0] == polarity]
            if same:
                inputs['base_%s[%d]' % (label, bank)] = same[0]
                used_outputs.add('%s[%d]' % (label, bank))
        moved_nets.append((bank, roots))

    outputs = {}
    for bank in range(BANKS):
        for label in ('winner', 'winner_n'):
            if '%s[%d]' % (label, bank) in used_outputs:
                outputs['%s[%d]' % (label, bank)] = PREFIX + '%s_%d' % (label, bank)
        outputs['read_pointer_d[%d]' % bank] = PREFIX + 'read_pointer_d_%d' % bank
        outputs['write_pointer_d[%d]' % bank] = PREFIX + 'write_pointer_d_%d' % bank
    for bit in range(POINTER_BITS):
        outputs['pointer_d[%d]' % bit] = PREFIX + 'pointer_d_%d' % bit
        outputs['critical_pointer_d[%d]' % bit] = PREFIX + 'critical_pointer_d_%d' % bit

    # Patch cells
    # Only the cells behind the outputs in use go in: a bank's winner of the polarity that
    # none of its roots has is left out.
    needed = set()
    seen = set()
    stack = [port for port in outputs]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = patch.driver.get(net)
        if driver is None:
            continue
        needed.add(driver[0])
        master, pins = patch.instances[driver[0]]
        stack.extend(input for pin, input in pins.items() if patch.direction(master, pin) == 'input')
    missing = [port for port in patch.ports if port not in outputs and patch.ports[port] == 'output'
               and port.split('[')[0] not in ('winner', 'winner_n')]
    unknown = [port for port in patch.ports if patch.ports[port] == 'input' and port in seen and port not in inputs]
    if missing or unknown:
        raise SystemExit('patch ports without a net of the base: %s' % ' '.join(missing + unknown))
    for name, (master, pins) in patch.instances.items():
        if name not in needed:
            continue
        connections = {pin: inputs.get(net, outputs.get(net, PREFIX + net)) for pin, net in pins.items()}
        edits.add(PREFIX + name, master, connections)
    for port, net in outputs.items():
        if net not in base.driver:
            raise SystemExit('patch output %s is driven by no cell' % port)

    # Winner loads
    for bank, nets in moved_nets:
        for net in nets:
            label = 'winner' if winner_nets[bank][net][0] else 'winner_n'
            for load in sorted(base.loads.get(net, [])):
                if load[0] in edits.added:
                    continue
                edits.move(load, outputs['%s[%d]' % (label, bank)])

    # Pointer next states
    for bit in range(POINTER_BITS):
        edits.move((pointer_flops[bit], 'D'), outputs['pointer_d[%d]' % bit])
    for bank, tap in enumerate(taps):
        edits.move((tap['read_flop'], 'D'), outputs['read_pointer_d[%d]' % bank])
        edits.move((tap['write_flop'], 'D'), outputs['write_pointer_d[%d]' % bank])

    # New flops, on the pointer's clock leaf and right after it in its scan chain
    template = base.instances[pointer_flops[-1]][1]
    successor = chain_successor(base, template['QN'])
    previous = template['QN']
    for bit in range(POINTER_BITS):
        edits.add(critical_flops[bit], FLOP_MASTER, {
            'CLK': template['CLK'], 'SE': template['SE'], 'SI': previous,
            'D': outputs['critical_pointer_d[%d]' % bit], 'QN': critical_qn[bit]})
        previous = critical_qn[bit]
    edits.move(successor, previous)
    note('scan chain: %s, then %s to %s, then %s/%s' % (pointer_flops[-1], critical_flops[0], critical_flops[-1],
                                                        successor[0], successor[1]))

    edits.sweep()
    note('cells added: %d (patch %d of %d, inverters %d, ready gates %d, flops %d), cells removed: %d, pins moved: %d' % (
        len(edits.added), len(needed), len(patch.instances), len(edits.inverters),
        sum((tap['ready'] is None) + (tap['ready_n'] is None) for tap in taps), POINTER_BITS, len(edits.removed),
        len(edits.moves)))

    # Check
    # The patched netlist must equal the ECO RTL's own netlist at every register input,
    # before anything goes into the database.
    mismatches = compare(base, Netlist(arguments.reference, cells), arguments.seed + 1)
    for line in mismatches[:20]:
        note('mismatch: ' + line)
    if mismatches:
        raise SystemExit('%d register inputs or ports differ from the ECO netlist' % len(mismatches))
    note('register inputs and ports equal to the ECO netlist in %d random states' % WIDTH)

    edits.write(arguments.tcl)


if __name__ == '__main__':
    sys.exit(main())
