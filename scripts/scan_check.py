#!/usr/bin/env python3
"""Check a SCANDEF file and its chain table against the scan connections of a netlist."""
import argparse
import hashlib
import re
import sys

from layout_cells import read_def
from scan_description import TABLE_COLUMNS, held_scan_flops, plain
from scan_netlist import Library, Netlist, netlist_name, drop_spares

SCANDEF_TOKEN = re.compile(r'\(|\)|;|[^\s();]+')


def read_scandef(path):
    """Chains in file order: name, start pin, stop pin and the (instance, in pin, out pin) list."""
    text = re.sub(r'#[^\n]*', ' ', open(path).read())
    tokens = SCANDEF_TOKEN.findall(text)
    if 'SCANCHAINS' not in tokens:
        raise ValueError(f'{path} has no SCANCHAINS section')
    index = tokens.index('SCANCHAINS')
    declared = int(tokens[index + 1])
    if tokens[index + 2] != ';':
        raise ValueError(f'{path}: SCANCHAINS {declared} is not followed by ";"')
    index += 3
    chains = []
    while tokens[index] != 'END':
        if tokens[index] != '-':
            raise ValueError(f'{path}: "{tokens[index]}" where a chain should begin')
        chain = {'name': tokens[index + 1], 'start': None, 'stop': None, 'flops': [], 'common': {}}
        index += 2
        while tokens[index] != ';':
            if tokens[index] != '+':
                raise ValueError(f'{path}: {chain["name"]} has "{tokens[index]}" where "+" should be')
            keyword = tokens[index + 1]
            index += 2
            if keyword in ('START', 'STOP'):
                if tokens[index] != 'PIN':
                    raise ValueError(f'{path}: {chain["name"]} {keyword}s at an instance, not a pin')
                chain[keyword.lower()] = tokens[index + 1]
                index += 2
            elif keyword == 'PARTITION':
                index += 1
                if tokens[index] == 'MAXBITS':
                    index += 2
            elif keyword == 'COMMONSCANPINS':
                while tokens[index] == '(':
                    chain['common'][tokens[index + 1]] = tokens[index + 2]
                    index += 4
            elif keyword == 'ORDERED':
                while tokens[index] not in ('+', ';'):
                    name = tokens[index]
                    pins = dict(chain['common'])
                    index += 1
                    while tokens[index] == '(':
                        if tokens[index + 3] != ')':
                            raise ValueError(f'{path}: cannot read the pins of {name}')
                        pins[tokens[index + 1]] = tokens[index + 2]
                        index += 4
                    if 'IN' not in pins or 'OUT' not in pins:
                        raise ValueError(f'{path}: {name} in {chain["name"]} has no IN or OUT pin')
                    chain['flops'].append((name, pins['IN'], pins['OUT']))
            elif keyword == 'FLOATING':
                raise ValueError(f'{path}: {chain["name"]} has FLOATING flops, whose order is free')
            else:
                raise ValueError(f'{path}: {chain["name"]} has the unknown statement {keyword}')
        index += 1
        if not chain['start'] or not chain['stop']:
            raise ValueError(f'{path}: {chain["name"]} has no START or STOP pin')
        chains.append(chain)
    if tokens[index:index + 2] != ['END', 'SCANCHAINS']:
        raise ValueError(f'{path}: the SCANCHAINS section does not end with END SCANCHAINS')
    if len(chains) != declared:
        raise ValueError(f'{path} declares {declared} chains and holds {len(chains)}')
    return chains


def read_table(path):
    rows = {}
    header = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#') or words[0] == 'total':
            continue
        if words[0] == TABLE_COLUMNS[0]:
            header = tuple(words)
            continue
        if header != TABLE_COLUMNS or len(words) != len(TABLE_COLUMNS):
            raise ValueError(f'{path}: cannot read the line "{line.strip()}"')
        rows[words[1]] = dict(zip(TABLE_COLUMNS, words))
    if not rows:
        raise ValueError(f'{path} has no chain rows')
    return rows


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def check_chain(netlist, chain, ends, faults):
    """Walk the netlist from the chain's scan input and compare each step with the file. Returns
    the netlist instances met, the number of inversions, and whether the walk matched."""
    where = chain['name']
    names = netlist.instances
    try:
        net = netlist.port_net(chain['start'])
    except ValueError as error:
        faults.append(f'{where}: {error}')
        return [], 0, False
    met = []
    inversions = 0
    for position, (name, in_pin, out_pin) in enumerate(chain['flops'] + [(None, None, None)], 1):
        stops = netlist.scan_stops(net, ends)
        expected = f'{plain(unescape(name))} ( IN {in_pin} )' if name else f'PIN {chain["stop"]}'
        if len(stops) != 1:
            reached = ', '.join(f'{plain(stop)} {pin}' for stop, pin, _ in stops) or 'nothing'
            faults.append(f'{where} position {position}: the file gives {expected}, '
                          f'the netlist\'s scan path reaches {reached}')
            return met, inversions, False
        stop, pin, inverted = stops[0]
        inversions += inverted
        if stop == 'port':
            if name is None and pin == chain['stop']:
                return met, inversions, True
            if name is None:
                faults.append(f'{where} position {position}: the file stops at PIN {chain["stop"]}, '
                              f'the netlist\'s scan path leaves by {pin}')
            else:
                faults.append(f'{where} position {position}: the file gives {expected}, the netlist\'s scan '
                              f'path leaves by {pin} after {len(met)} flops of the file\'s {len(chain["flops"])}')
            return met, inversions, False
        instance = netlist_name(name, names) if name else None
        if instance != stop or pin != in_pin:
            if name is None:
                faults.append(f'{where} position {position}: the file stops at PIN {chain["stop"]} after '
                              f'{len(met)} flops, the netlist\'s scan path goes on to {plain(stop)} ( IN {pin} )')
            else:
                faults.append(f'{where} position {position}: the file gives {expected}, '
                              f'the netlist\'s scan path reaches {plain(stop)} ( IN {pin} )')
            return met, inversions, False
        met.append(stop)
        cell = netlist.cell(stop)
        if out_pin != cell.scan['out']:
            faults.append(f'{where} position {position}: the file gives OUT {out_pin} for {plain(stop)}, '
                          f'whose scan output is {cell.scan["out"]}')
            return met, inversions, False
        net = netlist.net(stop, out_pin)
        if net is None:
            faults.append(f'{where} position {position}: {plain(stop)} has no {out_pin} net')
            return met, inversions, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('scandef')
    parser.add_argument('netlist', help='the netlist that is handed over with the file')
    parser.add_argument('--table', required=True, help='chain table written with the SCANDEF')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of the cells and macros')
    parser.add_argument('--def', dest='layout', help='DEF of the same layout, whose components the names must be')
    parser.add_argument('--reader-log', help='chain lengths as a DEF reader took the file, "scandef NAME: N flops"')
    parser.add_argument('--top', default='care_area_decompressor')
    parser.add_argument('--spares', help='name prefix of spare cells, which are left out')
    parser.add_argument('--unchained', help='name prefix of scan flops that may stay off the chains, '
                        'each only with its scan enable held low by a tie cell')
    args = parser.parse_args()

    try:
        chains = read_scandef(args.scandef)
        rows = read_table(args.table)
        library = Library(args.liberty)
        netlist = Netlist(args.netlist, args.top, library)
        spares = drop_spares(netlist, args.spares) if args.spares else 0
        if spares:
            print(f'spare cells ({args.spares}*) left out: {spares}')
        components = dict(read_def(args.layout)[3]) if args.layout else None
        read_back = None
        if args.reader_log:
            read_back = {name: int(count) for name, count in
                         re.findall(r'^scandef (\S+): (\d+) flops$', open(args.reader_log).read(), re.M)}
    except (OSError, ValueError, IndexError) as error:
        print(f'scan_check: FAIL, {error}')
        return 1
    print(f'file {args.scandef}, table {args.table}')
    print(f'netlist {args.netlist} (sha256 {hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()[:16]})')

    # Each chain step by step
    faults = []
    stops = {chain['stop'] for chain in chains}
    buses = {stop.split('[')[0] for stop in stops}
    ends = stops | {port for port, direction in netlist.ports.items()
                    if direction == 'output' and port.split('[')[0] in buses}
    described = {}
    for chain in chains:
        for name, _, _ in chain['flops']:
            if name in described:
                faults.append(f'{name} is in chains {described[name]} and {chain["name"]}')
            described[name] = chain['name']
        met, inversions, matched = check_chain(netlist, chain, ends, faults)
        if matched:
            print(f'{chain["name"]}: {len(met)} flops from {chain["start"]} to {chain["stop"]} as in the file')

        # The table's row against the netlist
        row = rows.pop(chain['start'], None)
        if row is None:
            faults.append(f'{chain["name"]}: {args.table} has no row for {chain["start"]}')
            continue
        if not matched:
            continue
        clocks = {netlist.clock_of(name)[:2] for name in met}
        unclocked = [reason for clock, reason in clocks if clock is None]
        if unclocked:
            faults.append(f'{chain["name"]}: a flop has no clock port, because {unclocked[0]}')
            continue
        if len(clocks) != 1:
            faults.append(f'{chain["name"]}: its flops have the clocks {sorted(map(str, clocks))}')
            continue
        (clock, edge), = clocks
        seen = {'scan_out': chain['stop'], 'clock': str(clock), 'edge': edge, 'length': str(len(met)),
                'inverted': 'yes' if inversions % 2 else 'no', 'first_flop': plain(met[0]),
                'last_flop': plain(met[-1])}
        for column, value in seen.items():
            if row[column] != value:
                faults.append(f'{chain["name"]}: the table gives {column} {row[column]}, '
                              f'the netlist {value}')
    for start in sorted(rows):
        faults.append(f'{args.table} has a row for {start}, which the SCANDEF file does not describe')

    # Every scan flop of the netlist once
    listed = {netlist_name(name, netlist.instances) for name in described}
    outside = sorted(set(netlist.scan_cells()) - listed)
    if args.unchained and outside:
        held = set(held_scan_flops(netlist, args.unchained)) & set(outside)
        if held:
            print(f'{len(held)} scan flops off the chains with their scan enable held low: '
                  + ', '.join(sorted(plain(name) for name in held)))
        outside = [name for name in outside if name not in held]
    if outside:
        faults.append(f'{len(outside)} scan flops of the netlist are in no chain of the file, '
                      f'such as {plain(outside[0])}')

    # Names as the layout has them
    if components is not None:
        for name in described:
            instance = netlist_name(name, netlist.instances)
            if name not in components:
                faults.append(f'{name} is not a component of {args.layout}')
                break
            if instance and components[name] != netlist.instances[instance][0]:
                faults.append(f'{name} is a {components[name]} in {args.layout} and a '
                              f'{netlist.instances[instance][0]} in the netlist')
                break

    # Chains as the DEF reader took them
    if read_back is not None:
        for chain in chains:
            if read_back.pop(chain['name'], None) != len(chain['flops']):
                faults.append(f'{args.reader_log} does not give {chain["name"]} with {len(chain["flops"])} flops')
        for name in sorted(read_back):
            faults.append(f'{args.reader_log} gives {name}, which the file does not have')
        if not faults:
            print(f'{args.reader_log}: the DEF reader took every chain with its length')

    for fault in faults:
        print(f'scan_check: FAIL, {fault}')
    if faults:
        return 1
    print(f'scan_check: passed, {len(described)} flops on {len(chains)} chains')
    return 0


if __name__ == '__main__':
    sys.exit(main())
