#!/usr/bin/env python3
"""Patch a routed netlist towards a newly synthesized one, register by register.

The registers that the new netlist adds, and those named as changed, get the
fan-in cones of the new netlist. A cone is copied gate by gate until it reaches
a register, a port, a macro or a net of the routed netlist with the same
structure, buffers and inverter pairs aside. Gates of the routed netlist that
then drive nothing are swept. The result is written as a netlist, for the
equivalence check, and as a Tcl script of database edits.
"""
import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys

from scan_netlist import Library, Netlist, parse_function

SEQUENTIAL = ('flop', 'macro', 'clock_gate', 'latch')
SYMMETRIC = re.compile(r'sg13g2_(x?n?and|x?n?or)\d')
SCAN_TWINS = {'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
              'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1', 'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2'}
PREFIX = 'eco_c_'
WIDTH = 512
FANOUT_LIMIT = 8
MASK = (1 << WIDTH) - 1


def base_cell(name):
    return re.sub(r'_\d+$', '', name)


class Shapes:
    """Structural names of nets, with buffers and inverter pairs looked through."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.memo = {}
        self.clocks = clocks

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        return drivers[0] if drivers else None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            missing = [source for source in self.inputs(current) if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def inputs(self, net):
        found = self.driver(net)
        if net.startswith("1'b") or not found or found[0] == 'port':
            return []
        instance, pin = found
        cell = self.netlist.cell(instance)
        if cell.kind in SEQUENTIAL:
            return []
        pins = self.netlist.instances[instance][1]
        return [pins[name] for name in cell.inputs if name in pins]

    def compute(self, net):
        if net.startswith("1'b"):
            return net
        found = self.driver(net)
        if not found:
            return 'undriven:' + net
        instance, pin = found
        if instance == 'port':
            return 'port:' + pin
        cell = self.netlist.cell(instance)
        if cell.kind in SEQUENTIAL:
            return f'seq:{plain(instance)}:{pin}'
        cell_name, pins = self.netlist.instances[instance]
        if cell.kind == 'buffer':
            return self.memo[pins[cell.inputs[0]]]
        if cell.kind == 'inverter':
            inner = self.memo[pins[cell.inputs[0]]]
            return inner[1:] if inner.startswith('~') else '~' + inner
        if cell.kind in ('tie0', 'tie1'):
            return "1'b" + cell.kind[3]
        words = [self.memo[pins[name]] if name in pins else 'open' for name in cell.inputs]
        if SYMMETRIC.match(cell_name):
            words = sorted(words)
        text = '|'.join([base_cell(cell_name), pin] + words)
        return hashlib.sha1(text.encode()).hexdigest()[:20]


class Values:
    """Simulation signatures of nets: one random word per leaf, the same in both netlists."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    @staticmethod
    def leaf(name):
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'big')
        return random.Random(seed).getrandbits(WIDTH)

    def word(self, tree, values):
        kind = tree[0]
        if kind == 'pin':
            return values[tree[1]]
        if kind == 'const':
            return MASK if tree[1] else 0
        if kind == 'not':
            return MASK ^ self.word(tree[1], values)
        left = self.word(tree[1], values)
        right = self.word(tree[2], values)
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            found, inputs = leaf_or_gate(self.netlist, current)
            if found is not None:
                self.memo[current] = 0 if found == "1'b0" else MASK if found == "1'b1" else self.leaf(found)
                stack.pop()
                continue
            instance, pin, pins = inputs
            missing = [pins[name] for name in self.netlist.cell(instance).inputs
                       if name in pins and pins[name] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            cell = self.netlist.cell(instance)
            values = {name: self.memo[pins[name]] if name in pins else 0 for name in cell.inputs}
            self.memo[current] = self.word(cell.functions[pin], values)
            stack.pop()
        return self.memo[net]


def leaf_or_gate(netlist, net):
    """A leaf name (or constant) for a net, or the gate that drives it."""
    if net.startswith("1'b"):
        return net, None
    drivers = netlist.drivers.get(net, [])
    if not drivers:
        return 'undriven:' + plain(net), None
    instance, pin = drivers[0]
    if instance == 'port':
        return 'port:' + pin, None
    cell = netlist.cell(instance)
    if cell.kind in SEQUENTIAL or pin not in cell.functions:
        return f'seq:{plain(instance)}:{pin}', None
    return None, (instance, pin, netlist.instances[instance][1])


class Prover:
    """Equality of two nets' functions over their common leaves, decided by an SMT solver."""

    def __init__(self, base, new, solver):
        self.netlists = {'b': base, 'c': new}
        self.solver = solver
        self.cache = {}
        self.calls = 0
        self.undecided = 0
        self.limit = 2000000

    def smt(self, side, net, lines, seen, leaves):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in seen:
                stack.pop()
                continue
            found, gate = leaf_or_gate(netlist, current)
            if found is not None:
                seen[(side, current)] = ('true' if found == "1'b1" else 'false' if found == "1'b0"
                                         else leaves.setdefault(found, f'l{len(leaves)}'))
                stack.pop()
                continue
            instance, pin, pins = gate
            cell = netlist.cell(instance)
            missing = [pins[name] for name in cell.inputs if name in pins and (side, pins[name]) not in seen]
            if missing:
                stack.extend(missing)
                continue
            names = {name: seen[(side, pins[name])] if name in pins else 'false' for name in cell.inputs}
            label = f'{side}{len(lines)}'
            lines.append(f'(define-fun {label} () Bool {self.term(cell.functions[pin], names)})')
            seen[(side, current)] = label
            stack.pop()
        return seen[(side, net)]

    def term(self, tree, names):
        kind = tree[0]
        if kind == 'pin':
            return names[tree[1]]
        if kind == 'const':
            return 'true' if tree[1] else 'false'
        if kind == 'not':
            return f'(not {self.term(tree[1], names)})'
        operator = {'and': 'and', 'or': 'or', 'xor': 'xor'}[kind]
        return f'({operator} {self.term(tree[1], names)} {self.term(tree[2], names)})'

    def equal(self, new_net, base_net, inverted):
        key = (new_net, base_net, inverted)
        if key in self.cache:
            return self.cache[key]
        lines = []
        seen = {}
        leaves = {}
        left = self.smt('c', new_net, lines, seen, leaves)
        right = self.smt('b', base_net, lines, seen, leaves)
        if inverted:
            right = f'(not {right})'
        text = ''.join(f'(declare-const {label} Bool)\n' for label in leaves.values())
        text += '\n'.join(lines) + f'\n(assert (distinct {left} {right}))\n(check-sat)\n'
        self.calls += 1
        # The effort is bounded by the solver's resource count, not by time, so
        # that every run decides alike.
        text = f'(set-option :rlimit {self.limit})\n' + text
        result = subprocess.run([self.solver, '-in', '-smt2', '-T:300'], input=text, capture_output=True, text=True)
        answer = result.stdout.strip().split('\n')[-1] if result.stdout.strip() else ''
        if answer not in ('sat', 'unsat', 'unknown'):
            raise SystemExit(f'eco_patch: FAIL, the solver failed on {new_net} against {base_net}: '
                             f'{answer or result.stderr.strip()[:200]}')
        # Without a proof the net is not reused; its cone is copied instead.
        if answer == 'unknown':
            self.undecided += 1
        self.cache[key] = answer == 'unsat'
        return self.cache[key]


def positions(def_path):
    """Placed location of every component of a DEF, in database units."""
    found = {}
    with open(def_path) as layout:
        inside = False
        for line in layout:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    found[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    return found


def plain(name):
    return name.replace('\\', '')


class Patch:
    def __init__(self, base, new, base_shapes, new_shapes, places, prover):
        self.base = base
        self.new = new
        self.prover = prover
        self.base_values = Values(base)
        self.new_values = Values(new)
        self.by_value = {}
        self.inverters = 0
        self.extra = {}
        self.base_shapes = base_shapes
        self.new_shapes = new_shapes
        self.places = places
        self.instances = {}
        self.nets = set()
        self.connections = []
        self.mapped = {}
        self.counter = 0
        self.base_names = {plain(name): name for name in base.instances}
        self.by_shape = {}
        for net in base.drivers:
            if net in base_shapes.clocks:
                continue
            shape = base_shapes.of(net)
            self.by_shape.setdefault(shape, []).append(net)
            self.by_value.setdefault(self.base_values.of(net), []).append(net)

    def fresh(self, kind):
        self.counter += 1
        return f'{PREFIX}{kind}{self.counter}'

    def nearest(self, nets, anchor):
        """The nearest of equal nets, first among those with room for another load under the fanout limit."""
        def rank(net):
            full = len(self.base.loads.get(net, [])) + self.extra.get(net, 0) >= FANOUT_LIMIT
            return (full, self.distance(net, anchor), net)
        chosen = min(nets, key=rank)
        self.extra[chosen] = self.extra.get(chosen, 0) + 1
        return chosen

    def map_net(self, net, anchor, new_registers):
        """The routed netlist's net for a net of the new netlist, made where none exists."""
        if net in self.mapped:
            return self.mapped[net]
        if net.startswith("1'b"):
            tie = self.fresh('tie')
            cell = 'sg13g2_tiehi' if net.endswith('1') else 'sg13g2_tielo'
            out = self.fresh('net')
            self.nets.add(out)
            self.instances[tie] = (cell, {'L_HI' if net.endswith('1') else 'L_LO': out}, anchor)
            self.mapped[net] = out
            return out
        found = self.new_shapes.driver(net)
        if found is None:
            raise SystemExit(f'eco_patch: FAIL, net {net} of the new netlist has no driver')
        instance, pin = found
        if instance == 'port':
            # A port feeds logic only through its input buffer.
            port_net = self.base.find(pin)
            buffered = [other for other in self.by_shape.get('port:' + pin, []) if other != port_net]
            result = self.nearest(buffered, anchor) if buffered else port_net
        else:
            cell = self.new.cell(instance)
            if cell.kind in SEQUENTIAL:
                if instance in new_registers:
                    result = new_registers[instance]['q'][pin]
                elif plain(instance) in self.base_names:
                    result = self.base.net(self.base_names[plain(instance)], pin)
                    if result is None:
                        raise SystemExit(f'eco_patch: FAIL, {instance} pin {pin} is open in the routed netlist')
                else:
                    raise SystemExit(f'eco_patch: FAIL, {instance} of the new netlist is not in the routed one')
            elif cell.kind == 'buffer':
                result = self.map_net(self.new.instances[instance][1][cell.inputs[0]], anchor, new_registers)
            else:
                result = self.equal_net(net, anchor)
                if result is None:
                    result = self.copy(instance, anchor, new_registers)
        self.mapped[net] = result
        return result

    def equal_net(self, net, anchor):
        """A net of the routed netlist with the same function, or its complement behind a new inverter."""
        shape = self.new_shapes.of(net)
        if shape in self.by_shape:
            return self.nearest(self.by_shape[shape], anchor)
        value = self.new_values.of(net)
        for inverted, key in ((False, value), (True, MASK ^ value)):
            ranked = sorted(self.by_value.get(key, []), key=lambda other: (self.distance(other, anchor), other))[:3]
            proven = [candidate for candidate in ranked if self.prover.equal(net, candidate, inverted)]
            if proven:
                candidate = self.nearest(proven, anchor)
                if not inverted:
                    return candidate
                name = self.fresh('cell')
                out = self.fresh('net')
                self.nets.add(out)
                self.instances[name] = ('sg13g2_inv_1', {'Y': out, 'A': candidate}, anchor)
                self.inverters += 1
                return out
        return None

    def distance(self, net, anchor):
        found = self.base.drivers.get(net, [])
        if not found or found[0][0] == 'port' or anchor is None:
            return 0
        where = self.places.get(plain(found[0][0]))
        if where is None:
            return 1 << 40
        return abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])

    def copy(self, instance, anchor, new_registers):
        cell_name, pins = self.new.instances[instance]
        cell = self.new.cell(instance)
        name = self.fresh('cell')
        wiring = {}
        for pin in cell.outputs:
            if pin in pins:
                out = self.fresh('net')
                self.nets.add(out)
                wiring[pin] = out
                # Later users of this output find the copy
                self.mapped[pins[pin]] = out
        self.instances[name] = (cell_name, wiring, anchor)
        for pin in cell.inputs:
            if pin in pins:
                wiring[pin] = self.map_net(pins[pin], anchor, new_registers)
        return wiring[[pin for pin in cell.outputs if pin in pins][0]]


def unit_anchor(name, places, near=()):
    """Mean place of the routed instances that share the longest name prefix, or of those named by a rule."""
    for pattern, prefix in near:
        match = re.match(pattern, plain(name))
        if match:
            unit = match.expand(prefix)
            points = [where for other, where in places.items() if other.startswith(unit)]
            if not points:
                raise SystemExit(f'eco_patch: FAIL, no placed instance starts with {unit}, named for {name}')
            return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))
    parts = plain(name).split('.')
    for depth in range(len(parts) - 1, 0, -1):
        prefix = '.'.join(parts[:depth]) + '.'
        points = [where for other, where in places.items() if other.startswith(prefix)]
        if len(points) >= 4:
            return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))
    raise SystemExit(f'eco_patch: FAIL, no placed neighbour for {name}')


def clock_nets(netlist, ports):
    """Nets of the clock trees: from the clock ports through buffers, inverters and gate outputs."""
    found = set()
    stack = [netlist.find(port) for port in ports]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == 'port':
                continue
            cell = netlist.cell(instance)
            if cell.kind in ('buffer', 'inverter') or (cell.clock_gate and pin == cell.clock_gate['clock']):
                stack.extend(netlist.net(instance, out) for out in cell.outputs if netlist.net(instance, out))
    return found


def sweep(netlist, removed, reconnected, used):
    """Combinational gates of the routed netlist that drive nothing once the targets are rewired."""
    loads = {net: [load for load in users if load not in reconnected] for net, users in netlist.loads.items()}
    for net in used:
        loads.setdefault(net, []).append(('patch', net))
    dead = set()
    stack = list({net for (instance, pin), net in removed.items()})
    while stack:
        net = stack.pop()
        if loads.get(net):
            continue
        for instance, pin in netlist.drivers.get(net, []):
            if instance == 'port' or instance in dead:
                continue
            cell = netlist.cell(instance)
            if cell.kind in SEQUENTIAL:
                continue
            outputs = [netlist.net(instance, out) for out in cell.outputs if netlist.net(instance, out)]
            if any(loads.get(out) for out in outputs):
                continue
            dead.add(instance)
            for name in cell.inputs:
                source = netlist.net(instance, name)
                if source is None:
                    continue
                loads[source] = [load for load in loads.get(source, []) if load[0] != instance]
                stack.append(source)
    return dead


def tcl_name(name):
    return '{' + plain(name) + '}'


def net_ref(net, base, new_nets):
    """A net as the database script finds it: new by name, a port, or the net on its driver's pin."""
    if net in new_nets:
        return '{new ' + plain(net) + '}'
    if net in base.ports:
        return '{port ' + net + '}'
    found = base.drivers.get(net, [])
    if not found:
        raise SystemExit(f'eco_patch: FAIL, net {net} of the routed netlist has no driver to find it by')
    instance, pin = found[0]
    if instance == 'port':
        return '{port ' + pin + '}'
    return '{pin ' + tcl_name(instance) + ' ' + pin + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='routed netlist')
    parser.add_argument('--base-def', required=True, help="routed DEF, for the instances' places")
    parser.add_argument('--new', required=True, help='newly synthesized netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--changed', help='file naming registers whose cones change, one a line')
    parser.add_argument('--top', default='care_area_decompressor')
    parser.add_argument('--solver', default='z3', help='an SMT-LIB solver that reads its input with -in')
    parser.add_argument('--near', action='append', default=[], metavar='REGEX=PREFIX',
                        help='new registers that match REGEX go to the mean place of the instances named PREFIX, '
                             'which may refer to its groups as \\1')
    parser.add_argument('--cache', help="the solver's answers, kept between rounds of the same two netlists")
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    base = Netlist(args.base, args.top, library)
    new = Netlist(args.new, args.top, library)
    places = positions(args.base_def)
    base_shapes = Shapes(base, clock_nets(base, ['clk_core', 'clk_fabric']))
    new_shapes = Shapes(new, clock_nets(new, ['clk_core', 'clk_fabric']))

    base_names = {plain(name): name for name in base.instances}
    registers = [name for name in new.instances if new.cell(name).kind == 'flop']
    added = sorted(name for name in registers if plain(name) not in base_names)
    changed = []
    if args.changed:
        for line in open(args.changed):
            name = line.split('#')[0].strip()
            if not name:
                continue
            new_name = {plain(other): other for other in registers}.get(plain(name))
            if new_name is None or plain(name) not in base_names:
                raise SystemExit(f'eco_patch: FAIL, changed register {name} is not in both netlists')
            changed.append(new_name)
    for name in new.instances:
        if plain(name) not in base_names and new.cell(name).kind != 'flop' and new.cell(name).kind in SEQUENTIAL:
            raise SystemExit(f'eco_patch: FAIL, the new netlist adds {name} ({new.instances[name][0]}), which no patch here makes')

    prover = Prover(base, new, args.solver)
    if args.cache and os.path.exists(args.cache):
        for entry in json.load(open(args.cache)):
            prover.cache[tuple(entry[:3])] = entry[3]
    near = [tuple(rule.split('=', 1)) for rule in args.near]
    patch = Patch(base, new, base_shapes, new_shapes, places, prover)

    # New registers, as scan flops
    new_registers = {}
    for name in added:
        cell_name, pins = new.instances[name]
        if cell_name not in SCAN_TWINS:
            raise SystemExit(f'eco_patch: FAIL, {name} is a {cell_name}, which has no scan twin')
        anchor = unit_anchor(name, places, near)
        outputs = {}
        for pin in new.cell(name).outputs:
            if pin in pins:
                out = f'{PREFIX}q_' + re.sub(r'\W', '_', plain(name)) + f'_{pin}'
                patch.nets.add(out)
                outputs[pin] = out
        new_registers[name] = {'cell': SCAN_TWINS[cell_name], 'q': outputs, 'anchor': anchor}

    # Cones
    rewired = {}
    for name in added + changed:
        cell = new.cell(name)
        pins = new.instances[name][1]
        anchor = new_registers[name]['anchor'] if name in new_registers else places.get(plain(name))
        for pin in cell.inputs:
            if pin in cell.clock_pins or pin not in pins:
                continue
            target = patch.map_net(pins[pin], anchor, new_registers)
            if name in new_registers:
                rewired[(name, pin)] = target
            elif base.net(base_names[plain(name)], pin) != target:
                rewired[(base_names[plain(name)], pin)] = target

    if args.cache:
        json.dump([list(key) + [value] for key, value in prover.cache.items()], open(args.cache, 'w'))

    # Dead gates
    removed = {(name, pin): base.net(name, pin) for (name, pin) in rewired if name in base.instances}
    used = {net for net in rewired.values()}
    for cell_name, wiring, anchor in patch.instances.values():
        used.update(wiring.values())
    dead = sweep(base, removed, set(removed), used)

    # Netlist for the equivalence check
    instances = {}
    for name, (cell_name, pins) in base.instances.items():
        if name in dead:
            continue
        pins = dict(pins)
        for (target, pin), net in rewired.items():
            if target == name:
                pins[pin] = net
        instances[name] = (cell_name, pins)
    for name, entry in new_registers.items():
        pins = {'CLK': base.find('clk_core'), 'SCE': "1'b0", 'SCD': "1'b0"}
        pins.update(entry['q'])
        for (target, pin), net in rewired.items():
            if target == name:
                pins[pin] = net
        instances[name] = (entry['cell'], pins)
    for name, (cell_name, wiring, anchor) in patch.instances.items():
        instances[name] = (cell_name, wiring)
    write_netlist(args.netlist, args.top, base, instances)

    # Places of the new cells
    # Each starts at its anchor and moves to the mean place of the cells it
    # connects, the routed ones held where they are.
    drivers = {}
    for name, (cell_name, wiring, anchor) in patch.instances.items():
        cell = library.cell(cell_name)
        for pin in cell.outputs:
            if pin in wiring:
                drivers[wiring[pin]] = name
    for name, entry in new_registers.items():
        for net in entry['q'].values():
            drivers[net] = name
    where = {name: entry[2] for name, entry in patch.instances.items()}
    where.update({name: entry['anchor'] for name, entry in new_registers.items()})
    neighbours = {name: [] for name in where}
    for name, (cell_name, wiring, anchor) in patch.instances.items():
        cell = library.cell(cell_name)
        for pin, net in wiring.items():
            if pin in cell.outputs:
                continue
            if net in drivers:
                neighbours[name].append(drivers[net])
                neighbours[drivers[net]].append(name)
            else:
                found = base.drivers.get(net, [])
                if found and found[0][0] != 'port' and plain(found[0][0]) in places:
                    neighbours[name].append(places[plain(found[0][0])])
    for (target, pin), net in rewired.items():
        fixed = places.get(plain(target))
        if net in drivers:
            neighbours[drivers[net]].append(target if target in where else fixed)
    for sweep_round in range(40):
        moved = {}
        for name, points in neighbours.items():
            coordinates = [where[point] if isinstance(point, str) else point for point in points if point is not None]
            if name in patch.instances and coordinates:
                moved[name] = (sum(x for x, y in coordinates) // len(coordinates),
                               sum(y for x, y in coordinates) // len(coordinates))
        where.update(moved)
    for name in patch.instances:
        cell_name, wiring, anchor = patch.instances[name]
        patch.instances[name] = (cell_name, wiring, where[name])
    for name in new_registers:
        new_registers[name]['anchor'] = where[name]

    # Database edits
    with open(args.tcl, 'w') as script:
        script.write('# Generated by scripts/eco_patch.py: database edits of the functional patch\n')
        script.write(f'# base {args.base}, new {args.new}\n')
        for net in sorted(patch.nets):
            script.write(f'patch_net {tcl_name(net)}\n')
        for name, entry in sorted(new_registers.items()):
            x, y = entry['anchor']
            script.write(f'patch_register {tcl_name(name)} {entry["cell"]} {x} {y}\n')
            for pin, net in entry['q'].items():
                script.write(f'patch_connect {tcl_name(name)} {pin} {net_ref(net, base, patch.nets)}\n')
        for name, (cell_name, wiring, anchor) in sorted(patch.instances.items()):
            x, y = anchor
            script.write(f'patch_cell {tcl_name(name)} {cell_name} {x} {y}\n')
            for pin, net in sorted(wiring.items()):
                script.write(f'patch_connect {tcl_name(name)} {pin} {net_ref(net, base, patch.nets)}\n')
        for (name, pin), net in sorted(rewired.items()):
            script.write(f'patch_connect {tcl_name(name)} {pin} {net_ref(net, base, patch.nets)}\n')
        for name in sorted(dead):
            script.write(f'patch_remove {tcl_name(name)}\n')

    with open(args.report, 'w') as report:
        report.write(f'base {args.base}\nnew {args.new}\n')
        report.write(f'registers added: {len(added)}\n')
        report.write(f'registers changed: {len(changed)}\n')
        report.write(f'cells copied from the new netlist: {len(patch.instances)}\n')
        report.write(f'cells of the routed netlist swept: {len(dead)}\n')
        report.write(f'pins rewired: {len(rewired)}\n')
        report.write(f'inverters added for complemented nets: {patch.inverters}\n')
        report.write(f'equalities put to the solver: {patch.prover.calls}, '
                     f'{patch.prover.undecided} undecided within {patch.prover.limit} resource units and copied\n')
        for name in added:
            report.write(f'added {plain(name)}\n')
        for name in changed:
            report.write(f'changed {plain(name)}\n')
    print(open(args.report).read().split('\nadded')[0])


def write_netlist(path, top, base, instances):
    ports = base.ports
    vectors = {}
    for name in ports:
        match = re.match(r'(.+)\[(\d+)\]$', name)
        if match:
            vectors.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            vectors.setdefault(name, [])
    nets = set()
    for cell_name, pins in instances.values():
        for net in pins.values():
            if not net.startswith("1'b") and net not in ports:
                nets.add(net)

    def ref(net):
        if net.startswith("1'b"):
            return net
        if net.startswith('\\'):
            return net + ' '
        match = re.match(r'(.+)\[(\d+)\]$', net)
        if net in ports or match:
            return net
        return net

    with open(path, 'w') as out:
        out.write('// Generated by scripts/eco_patch.py: the routed netlist with the functional patch\n')
        out.write(f'module {top}({", ".join(sorted(vectors))});\n')
        for name in sorted(vectors):
            bits = vectors[name]
            sample = f'{name}[{bits[0]}]' if bits else name
            direction = ports[sample]
            width = f'[{max(bits)}:{min(bits)}] ' if bits else ''
            out.write(f'  {direction} {width}{name};\n')
        for net in sorted(nets):
            if net.startswith('\\'):
                out.write(f'  wire {net} ;\n')
            elif re.match(r'.+\[\d+\]$', net):
                out.write(f'  wire \\{net} ;\n')
            else:
                out.write(f'  wire {net};\n')
        # Output ports that the routed netlist joined to another net
        for name, direction in ports.items():
            root = base.find(name)
            if direction == 'output' and root != name:
                target = root if root.startswith("1'b") else wire_ref(root, ports)
                out.write(f'  assign {name} = {target};\n')
        spare = [0]
        for name, (cell_name, pins) in sorted(instances.items()):
            label = name if name.startswith('\\') else name
            buses = {}
            for pin, net in pins.items():
                match = re.match(r'(\w+)\[(\d+)\]$', pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            parts = [f'.{pin}({wire_ref(net, ports)})' for pin, net in sorted(pins.items()) if not re.match(r'\w+\[\d+\]$', pin)]
            for bus, bits in sorted(buses.items()):
                width = max(int(key[len(bus) + 1:-1]) for key in base.library.cell(cell_name).directions
                            if key.startswith(bus + '[')) + 1
                words = []
                for bit in range(width - 1, -1, -1):
                    if bit in bits:
                        words.append(wire_ref(bits[bit], ports))
                    else:
                        spare[0] += 1
                        words.append(f'{PREFIX}open{spare[0]}')
                parts.append(f'.{bus}({{{", ".join(words)}}})')
            connections = ', '.join(parts)
            out.write(f'  {cell_name} {label} {" " if label.startswith(chr(92)) else ""}({connections});\n')
        out.write('endmodule\n')


def wire_ref(net, ports):
    if net.startswith("1'b"):
        return net
    if net in ports:
        return net
    if net.startswith('\\'):
        return net + ' '
    if re.match(r'.+\[\d+\]$', net):
        return '\\' + net + ' '
    return net


if __name__ == '__main__':
    sys.exit(main())
