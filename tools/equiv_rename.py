#!/usr/bin/env python3
"""Give the spare flops that a metal-only change wired in the names of the registers they stand for.

eqcheck pairs registers by name. The change's log names the spare that each
new register took ('spare request_synced: spare_registers_sdfrbpq_1_1 ...'),
and the golden netlist the register's cell; the copy of the netlist gets that
cell's name in place of the spare's, so that the pairing is claimed and then
proved like any other.
"""
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--golden', required=True)
    parser.add_argument('--patch-log', required=True)
    parser.add_argument('--register', action='append', required=True, metavar='CELL=REGISTER',
                        help="a new cell of the change's log and the RTL register it stands for")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        spares = dict(re.findall(r'^spare (\S+): (\S+) ', open(args.patch_log).read(), re.M))
        golden = open(args.golden).read()
        text = open(args.netlist).read()
        for item in args.register:
            cell, _, register = item.partition('=')
            if cell not in spares:
                raise ValueError(f'{args.patch_log} names no spare for {cell}')
            names = sorted(set(re.findall(r'\\(' + re.escape(register) + r'\$\S+) ', golden)))
            if len(names) != 1:
                raise ValueError(f'{args.golden} has {len(names)} cells of register {register}')
            text, count = re.subn(r'(\s)' + re.escape(spares[cell]) + r'(\s*\()', r'\g<1>' + escaped(names[0]).replace('\\', r'\\') + r'\2', text)
            if count != 1:
                raise ValueError(f'{args.netlist} has {count} instances {spares[cell]}')
            print(f'equiv_rename: {spares[cell]} stands for {names[0]}')
    except (OSError, ValueError) as error:
        print(f'equiv_rename: FAIL, {error}')
        return 1
    open(args.out, 'w').write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
