#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate netlist and check what comes out."""
import argparse
import os
import random
import re
import subprocess
import sys

BUFFERS = re.compile(r'sg13g2_(buf|dlygate4sd\d)_\d+$')
INVERTERS = re.compile(r'sg13g2_inv_\d+$')
SCAN_FLOPS = re.compile(r'sg13g2_sdf\w+$')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'Z', 'GCLK', 'L_HI', 'L_LO'}
EXTRA_CYCLES = 200

CLOCK_GATE_MODEL = '''
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
'''


class Netlist:
    """Ports, instances and pin connections of the top module of a flat netlist."""

    def __init__(self, path, top):
        text = open(path).read()
        match = re.search(r'\bmodule\s+%s\b(.*?)\bendmodule\b' % re.escape(top), text, re.S)
        if not match:
            raise ValueError(f'{path}: no module {top}')
        body = match.group(1)
        self.ports = []
        for direction, width, names in re.findall(r'\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
            for name in names.split(','):
                self.ports.append((direction, width, name.strip()))
        self.instances = {}
        statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
        for cell, name, pins in statement.findall(body):
            if cell in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
                continue
            connections = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', pins):
                connections[pin] = net.strip()
            self.instances[name.strip()] = (cell, connections)
        self.assigns = {}
        for left, right in re.findall(r'\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;', body):
            self.assigns[right.strip()] = self.assigns.get(right.strip(), []) + [left.strip()]
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS and net:
                    self.loads.setdefault(net, []).append((name, pin))

    def next_stops(self, net, end):
        """Scan inputs and the end net reached from a net through buffers and inverters."""
        stops = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                stops.append((None, inverted))
                continue
            for name, pin in self.loads.get(net, []):
                cell, connections = self.instances[name]
                if SCAN_FLOPS.match(cell) and pin == 'SCD':
                    stops.append((name, inverted))
                elif BUFFERS.match(cell) and pin == 'A' and connections.get('X'):
                    queue.append((connections['X'], inverted))
                elif INVERTERS.match(cell) and pin == 'A' and connections.get('Y'):
                    queue.append((connections['Y'], not inverted))
            for target in self.assigns.get(net, []):
                queue.append((target, inverted))
        return stops

    def trace(self, start, end):
        """Scan flops met from the net start to the net end, and whether the chain inverts."""
        flops = []
        net = start
        inverted = False
        while True:
            stops = self.next_stops(net, end)
            if not stops:
                raise ValueError(f'the chain from {start} ends at net {net} after {len(flops)} flops')
            if len(stops) > 1:
                raise ValueError(f'the chain from {start} branches at net {net} into {len(stops)} scan paths')
            name, inverts = stops[0]
            inverted ^= inverts
            if name is None:
                return flops, inverted
            if name in flops:
                raise ValueError(f'the chain from {start} loops at {name}')
            flops.append(name)
            net = self.instances[name][1].get('Q')
            if not net:
                raise ValueError(f'scan flop {name} has no Q net')


def sram_stubs(lefs):
    """Modules with the macros' pins, whose outputs stay low."""
    stubs = []
    for path in lefs:
        name = None
        pins = {}
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin:
                pins[pin] = words[1].rstrip(';')
            elif words[0] == 'USE' and pin and words[1].rstrip(';') in ('POWER', 'GROUND'):
                pins.pop(pin, None)
                pin = None
        buses = {}
        for pin, direction in pins.items():
            match = re.match(r'(\w+)\[(\d+)\]$', pin)
            base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
            low, high, _ = buses.get(base, (index, index, direction))
            if index is not None:
                low, high = min(low, index), max(high, index)
            buses[base] = (low, high, direction)
        declarations = []
        for base, (low, high, direction) in sorted(buses.items()):
            width = f'[{high}:{low}] ' if low is not None else ''
            keyword = 'output' if direction == 'OUTPUT' else 'input'
            declarations.append(f'  {keyword} {width}{base};')
            if keyword == 'output':
                declarations.append(f'  assign {base} = 0;')
        stubs.append(f'module {name} ({", ".join(sorted(buses))});\n' + '\n'.join(declarations) + '\nendmodule\n')
    return '\n'.join(stubs)


def testbench(netlist, top, chains, cycles):
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;']
    connections = []
    for direction, width, name in netlist.ports:
        if direction == 'input':
            lines.append(f'  reg {width} {name} = 0;')
        else:
            lines.append(f'  wire {width} {name};')
        connections.append(f'.{name}({name})')
    lines.append(f'  {top} dut ({", ".join(connections)});')
    lines.append(f'  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];')
    lines.append('  integer cycle;')
    lines.append('  integer out;')
    lines.append('  initial begin')
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append('    out = $fopen("scan_out.txt", "w");')
    lines.append('    scan_en = 1;')
    lines.append('    test_mode = 1;')
    lines.append('    rst_core_n = 1;')
    lines.append('    rst_fabric_n = 1;')
    lines.append('    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin' % cycles)
    lines.append('      scan_in = pattern[cycle];')
    lines.append('      #20;')
    lines.append('      clk_core = 1;')
    lines.append('      clk_fabric = 1;')
    lines.append('      #10;')
    lines.append('      $fdisplay(out, "%b", scan_out);')
    lines.append('      #10;')
    lines.append('      clk_core = 0;')
    lines.append('      clk_fabric = 0;')
    lines.append('    end')
    lines.append('    $fclose(out);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--top', default='care_area_decompressor')
    parser.add_argument('--cells', required=True, help='Verilog models of the standard cells')
    parser.add_argument('--lef', action='append', default=[], help='LEF of a macro, for its stub')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--work', required=True, help='folder for the build and the run')
    parser.add_argument('--stitch-log', help='log of the stitching step, whose lengths every chain must keep')
    parser.add_argument('--spares', help='name prefix of spare flops, which stay off the chains')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f'scan_shift: FAIL, {error}')
        return 1

    # Chains by structure
    faults = []
    lengths = []
    polarity = []
    members = set()
    for chain in range(args.chains):
        try:
            flops, inverted = netlist.trace(f'scan_in[{chain}]', f'scan_out[{chain}]')
        except ValueError as error:
            faults.append(f'chain {chain}: {error}')
            flops, inverted = [], False
        lengths.append(len(flops))
        polarity.append(inverted)
        members.update(flops)
        print(f'chain {chain}: {len(flops)} flops{", inverted" if inverted else ""}')
    # Lengths as stitched
    # A chain that the trace could not follow is still shifted, at the length
    # it was stitched with, so that the simulation shows the cut too.
    if args.stitch_log:
        stitched = {int(chain): int(length) for chain, length in
                    re.findall(r'^scan chain (\d+): \w+, (\d+) flops', open(args.stitch_log).read(), re.M)}
        if sorted(stitched) != list(range(args.chains)):
            faults.append(f'{args.stitch_log} gives lengths for chains {sorted(stitched)}')
        for chain, length in stitched.items():
            if chain < args.chains and lengths[chain] != length:
                faults.append(f'chain {chain}: {lengths[chain]} flops traced, {length} stitched')
                lengths[chain] = length
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOPS.match(cell)}
    spares = {name for name in scan_flops if args.spares and name.lstrip('\\').startswith(args.spares)}
    outside = scan_flops - members - spares
    if spares & members:
        faults.append(f'spare flop {sorted(spares & members)[0]} is on a chain')
    if outside:
        faults.append(f'{len(outside)} of {len(scan_flops)} scan flops are on no chain, such as {sorted(outside)[0]}')
    print(f'scan flops: {len(scan_flops)}, on chains: {len(members)}, spares off the chains: {len(spares)}')

    # Simulation
    os.makedirs(args.work, exist_ok=True)
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
    with open(os.path.join(args.work, 'pattern.txt'), 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(str(patterns[chain][cycle]) for chain in reversed(range(args.chains))) + '\n')
    with open(os.path.join(args.work, 'stubs.v'), 'w') as handle:
        handle.write(CLOCK_GATE_MODEL + '\n' + sram_stubs(args.lef))
    with open(os.path.join(args.work, 'scan_shift_tb.v'), 'w') as handle:
        handle.write(testbench(netlist, args.top, lengths, cycles))
    command = ['verilator', '--binary', '--timing', '-j', str(args.jobs), '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'scan_shift_tb', '-Mdir', 'obj', 'scan_shift_tb.v', 'stubs.v',
               os.path.abspath(args.cells), os.path.abspath(args.netlist)]
    build = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    with open(os.path.join(args.work, 'verilator.log'), 'w') as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode:
        print(f'scan_shift: FAIL, the simulator could not build the netlist (see {args.work}/verilator.log)')
        return 1
    run = subprocess.run(['obj/Vscan_shift_tb', f'+verilator+seed+{args.seed}', '+verilator+rand+reset+2'],
                         cwd=args.work, capture_output=True, text=True)
    if run.returncode:
        print(f'scan_shift: FAIL, the simulation ended with {run.returncode}: {run.stderr.strip()[-300:]}')
        return 1
    outputs = [line.strip() for line in open(os.path.join(args.work, 'scan_out.txt'))]
    if len(outputs) != cycles or any(len(line) != args.chains for line in outputs):
        print(f'scan_shift: FAIL, {len(outputs)} output lines of {cycles} expected')
        return 1

    # What leaves each chain is what went in its length earlier
    for chain in range(args.chains):
        length = lengths[chain]
        if length == 0:
            continue
        wrong = 0
        for cycle in range(length - 1, cycles):
            seen = outputs[cycle][args.chains - 1 - chain]
            expected = patterns[chain][cycle - length + 1] ^ polarity[chain]
            if seen != str(expected):
                wrong += 1
        checked = cycles - length + 1
        print(f'chain {chain}: {checked} bits shifted through {length} flops, {wrong} wrong')
        if wrong:
            faults.append(f'chain {chain}: {wrong} of {checked} bits came out wrong')
    if faults:
        for fault in faults:
            print(f'scan_shift: FAIL, {fault}')
        return 1
    print('scan_shift: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
