#!/usr/bin/env python3
"""A block's LEF pins and outline against a released LEF: names, order, direction, use, layers and shapes."""
import argparse
import re
import sys


def read_macro(path):
    """Outline lines and each pin's direction, use and port shapes, in file order."""
    outline = []
    pins = []
    pin = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            words = line.rstrip(';').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                if in_macro:
                    raise ValueError(f'{path}:{number}: a second MACRO')
                in_macro = True
                continue
            if not in_macro:
                continue
            if pin is None:
                if words[0] in ('CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY', 'FOREIGN'):
                    outline.append(' '.join(words))
                elif words[0] == 'PIN':
                    pin = {'name': words[1], 'direction': None, 'use': None, 'shapes': []}
                elif words[0] == 'OBS':
                    break
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == pin['name']:
                pins.append(pin)
                pin = None
                layer = None
            elif words[0] == 'DIRECTION':
                pin['direction'] = words[1]
            elif words[0] == 'USE':
                pin['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                if layer is None:
                    raise ValueError(f'{path}:{number}: a RECT before any LAYER in pin {pin["name"]}')
                pin['shapes'].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    if not in_macro:
        raise ValueError(f'{path}: no MACRO')
    if pin is not None:
        raise ValueError(f'{path}: pin {pin["name"]} has no END')
    if not pins:
        raise ValueError(f'{path}: no PIN')
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('released')
    parser.add_argument('lef')
    args = parser.parse_args()
    try:
        released_outline, released = read_macro(args.released)
        outline, pins = read_macro(args.lef)
    except (OSError, ValueError) as error:
        print(f'lef_pins: FAIL, {error}')
        return 1

    faults = []
    if outline != released_outline:
        faults.append(f'outline {outline} differs from {released_outline}')
    names = [pin['name'] for pin in pins]
    released_names = [pin['name'] for pin in released]
    if names != released_names:
        missing = sorted(set(released_names) - set(names))
        added = sorted(set(names) - set(released_names))
        faults.append(f'pin order or names differ: {len(missing)} missing {missing[:5]}, {len(added)} added {added[:5]}')
    released_by_name = {pin['name']: pin for pin in released}
    for pin in pins:
        other = released_by_name.get(pin['name'])
        if other is None:
            continue
        for key in ('direction', 'use'):
            if pin[key] != other[key]:
                faults.append(f'pin {pin["name"]}: {key} {pin[key]}, released {other[key]}')
        if sorted(pin['shapes']) != sorted(other['shapes']):
            faults.append(f'pin {pin["name"]}: shapes {sorted(pin["shapes"])[:2]}, released {sorted(other["shapes"])[:2]}')
    shapes = sum(len(pin['shapes']) for pin in pins)
    for fault in faults[:20]:
        print(f'  {fault}')
    if faults:
        print(f'lef_pins: FAIL, {len(faults)} differences from {args.released}')
        return 1
    print(f'lef_pins: passed, {len(pins)} pins with {shapes} shapes and the outline equal to {args.released}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
