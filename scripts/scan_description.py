#!/usr/bin/env python3
"""Scan chains of a netlist as SCANDEF and as a table of one row per chain."""
import argparse
import hashlib
import re
import sys

from scan_netlist import Library, Netlist, def_name, drop_spares

TABLE_COLUMNS = ('chain', 'scan_in', 'scan_out', 'clock', 'edge', 'length', 'inverted', 'first_flop', 'last_flop')


def sha256(path):
    return hashlib.sha256(open(path, 'rb').read()).hexdigest()


def chain_ports(netlist, scan_in, scan_out):
    """Chain numbers with their scan-in and scan-out ports, from the port buses."""
    numbers = sorted(int(match.group(1)) for match in
                     (re.fullmatch(re.escape(scan_in) + r'\[(\d+)\]', name) for name in netlist.ports) if match)
    if not numbers:
        raise ValueError(f'{netlist.path} has no {scan_in} port')
    for number in numbers:
        if f'{scan_out}[{number}]' not in netlist.ports:
            raise ValueError(f'{netlist.path} has {scan_in}[{number}] but no {scan_out}[{number}]')
    return [(number, f'{scan_in}[{number}]', f'{scan_out}[{number}]') for number in numbers]


def trace(netlist, start, stop, ends):
    """Flops from a scan-in port to a scan-out port, as (instance, in pin, out pin), and the
    number of inversions on the way. ends holds every scan-out port."""
    flops = []
    seen = set()
    net = netlist.port_net(start)
    inversions = 0
    while True:
        stops = netlist.scan_stops(net, ends)
        where = f'after {flops[-1][0]}' if flops else f'at {start}'
        if not stops:
            raise ValueError(f'the scan path from {start} ends {where}, {len(flops)} flops down')
        if len(stops) > 1:
            raise ValueError(f'the scan path from {start} branches {where} into '
                             + ', '.join(f'{name} {pin}' for name, pin, _ in stops))
        name, pin, inverted = stops[0]
        inversions += inverted
        if name == 'port':
            if pin != stop:
                raise ValueError(f'the scan path from {start} leaves by {pin}, not {stop}')
            return flops, inversions
        if name in seen:
            raise ValueError(f'the scan path from {start} loops at {name}')
        seen.add(name)
        out_pin = netlist.cell(name).scan['out']
        flops.append((name, pin, out_pin))
        net = netlist.net(name, out_pin)
        if net is None:
            raise ValueError(f'{name} on the scan path from {start} has no {out_pin} net')


def held_scan_flops(netlist, prefix):
    """Scan flops named with prefix whose scan enable a tie cell holds low, as a metal fix leaves
    the spare flops that it wires in."""
    netlist.hold({})
    return sorted(name for name in netlist.scan_cells() if plain(name).startswith(prefix)
                  and netlist.values.get(netlist.net(name, netlist.cell(name).scan['enable'])) == 0)


def describe(netlist, scan_in, scan_out, unchained=()):
    """Every chain with its flops, clock, edge and inversions, all flops of the netlist on one
    but those named in unchained."""
    chains = []
    placed = {}
    ports = chain_ports(netlist, scan_in, scan_out)
    ends = {stop for _, _, stop in ports}
    for number, start, stop in ports:
        flops, inversions = trace(netlist, start, stop, ends)
        if not flops:
            raise ValueError(f'chain {number} has no flops')
        clocks = {}
        for name, _, _ in flops:
            if name in placed:
                raise ValueError(f'{name} is on chains {placed[name]} and {number}')
            placed[name] = number
            clock, edge, _ = netlist.clock_of(name)
            if clock is None:
                raise ValueError(f'chain {number}: {name} has no clock port, because {edge}')
            clocks.setdefault((clock, edge), []).append(name)
        if len(clocks) != 1:
            mixed = ', '.join(f'{len(names)} on {clock} {edge}' for (clock, edge), names in sorted(clocks.items()))
            raise ValueError(f'chain {number} mixes clocks: {mixed}')
        (clock, edge), = clocks
        chains.append({'chain': number, 'scan_in': start, 'scan_out': stop, 'clock': clock, 'edge': edge,
                       'flops': flops, 'inverted': inversions % 2 == 1})
    outside = sorted(set(netlist.scan_cells()) - set(placed) - set(unchained))
    if outside:
        raise ValueError(f'{len(outside)} scan flops are on no chain, such as {outside[0]}')
    return chains


def stitch_lengths(path):
    """Clock and length of each chain as the stitching step logged them."""
    logged = {}
    for number, clock, length in re.findall(r'^scan chain (\d+): (\S+), (\d+) flops', open(path).read(), re.M):
        logged[int(number)] = (clock, int(length))
    if not logged:
        raise ValueError(f'{path} logs no scan chain')
    return logged


def plain(name):
    return name[1:] if name.startswith('\\') else name


def write_scandef(path, chains, design, header):
    lines = [f'# {line}' for line in header]
    lines += ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f'DESIGN {design} ;', '',
              f'SCANCHAINS {len(chains)} ;']
    for chain in chains:
        lines.append(f'- chain_{chain["chain"]}')
        lines.append(f'  # {chain["clock"]}, {chain["edge"]} edge, {len(chain["flops"])} flops')
        lines.append(f'  + PARTITION {chain["clock"]}_{chain["edge"]}')
        lines.append(f'  + START PIN {chain["scan_in"]}')
        lines.append('  + ORDERED')
        for name, in_pin, out_pin in chain['flops']:
            lines.append(f'    {def_name(name)} ( IN {in_pin} ) ( OUT {out_pin} )')
        lines.append(f'  + STOP PIN {chain["scan_out"]} ;')
    lines += ['END SCANCHAINS', '', 'END DESIGN']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def table_rows(chains):
    rows = []
    for chain in chains:
        rows.append((str(chain['chain']), chain['scan_in'], chain['scan_out'], chain['clock'], chain['edge'],
                     str(len(chain['flops'])), 'yes' if chain['inverted'] else 'no',
                     plain(chain['flops'][0][0]), plain(chain['flops'][-1][0])))
    return rows


def write_table(path, chains, header):
    rows = [TABLE_COLUMNS] + table_rows(chains)
    widths = [max(len(row[column]) for row in rows) for column in range(len(TABLE_COLUMNS) - 1)]
    lines = [f'# {line}' for line in header] + ['']
    for row in rows:
        lines.append('  '.join(value.ljust(width) for value, width in zip(row, widths)) + '  ' + row[-1])
    total = sum(len(chain['flops']) for chain in chains)
    lines += ['', f'total {total} scan flops on {len(chains)} chains']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='netlist whose scan connections give the order')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of the cells and macros')
    parser.add_argument('--top', default='care_area_decompressor')
    parser.add_argument('--spares', help='name prefix of spare cells, which are left out')
    parser.add_argument('--scan-in', default='scan_in', help='bus of the chain inputs')
    parser.add_argument('--scan-out', default='scan_out', help='bus of the chain outputs')
    parser.add_argument('--stitch-log', help='log of the stitching step, whose clocks and lengths must agree')
    parser.add_argument('--revision', required=True, help='revision name for the headers')
    parser.add_argument('--scandef', required=True)
    parser.add_argument('--table', required=True)
    args = parser.parse_args()

    try:
        library = Library(args.liberty)
        netlist = Netlist(args.netlist, args.top, library)
        spares = drop_spares(netlist, args.spares) if args.spares else 0
        if spares:
            print(f'spare cells ({args.spares}*) left out: {spares}')
        chains = describe(netlist, args.scan_in, args.scan_out)
        logged = stitch_lengths(args.stitch_log) if args.stitch_log else None
    except (OSError, ValueError, KeyError) as error:
        print(f'scan_description: FAIL, {error}')
        return 1

    # Chains as the stitching step logged them
    if logged is not None:
        traced = {chain['chain']: (chain['clock'], len(chain['flops'])) for chain in chains}
        faults = []
        for number in sorted(set(traced) | set(logged)):
            if traced.get(number) != logged.get(number):
                seen, written = (' with '.join(map(str, entry)) + ' flops' if entry else 'nothing'
                                 for entry in (traced.get(number), logged.get(number)))
                faults.append(f'chain {number}: traced {seen}, logged {written}')
        if faults:
            for fault in faults:
                print(f'scan_description: FAIL, {fault} in {args.stitch_log}')
            return 1

    header = [f'Scan chains of {args.top}, revision {args.revision}',
              f'Generated by scripts/scan_description.py from {args.netlist}',
              f'(sha256 {sha256(args.netlist)[:16]}), whose scan connections give the order.']
    write_scandef(args.scandef, chains, args.top, header)
    write_table(args.table, chains, header)
    for row in table_rows(chains):
        print(f'chain {row[0]}: {row[1]} to {row[2]}, {row[3]} {row[4]}, {row[5]} flops')
    print(f'scan_description: {sum(len(chain["flops"]) for chain in chains)} flops on {len(chains)} chains, '
          f'from {args.netlist}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
