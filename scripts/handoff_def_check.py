#!/usr/bin/env python3
"""Check that a layout's DEF is exactly the one released."""
import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--sha256', required=True, help='the released DEF')
    args = parser.parse_args()

    digest = hashlib.sha256()
    try:
        with open(args.def_file, 'rb') as layout:
            for block in iter(lambda: layout.read(1 << 20), b''):
                digest.update(block)
    except OSError as error:
        print(f'handoff_def_check: FAIL, {error}')
        sys.exit(1)
    found = digest.hexdigest()
    print(f'{args.def_file}')
    print(f'  sha256   {found}')
    print(f'  released {args.sha256}')
    if found != args.sha256.lower():
        print('handoff_def_check: FAIL, the DEF differs from the released layout')
        sys.exit(1)
    print('handoff_def_check: PASS, the DEF is the released layout')


if __name__ == '__main__':
    main()
