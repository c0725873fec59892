#!/usr/bin/env python3
"""Write a mode's constraints at one corner with the port budgets and core period resolved and nothing sourced."""
import argparse
import re
import sys

HELPER_SOURCE = re.compile(r'^\s*source\s+\S*/sdc\.tcl\s*$')
EDGE_SETTING = re.compile(r'^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$')
TREE_DEFAULT = re.compile(r'if \{!\[info exists ::clock_tree_built\]\} \{\s*set ::clock_tree_built 0\s*\}\n*')
TREE_PROPAGATED = re.compile(r'if \{\$::clock_tree_built\} \{\s*(set_propagated_clock \[all_clocks\])\s*\}')
EDGE_FORMS = [
    re.compile(r'^-clock (\S+) -reference_pin \{(.+)\}$'),
    re.compile(r'^-clock (\S+) -reference_pin (\S+)$'),
]
PERIOD_DEFAULT = re.compile(r'^[ \t]*if \{!\[info exists ::core_period\]\} \{\s*set ::core_period (\S+)\s*\}[ \t]*\n*', re.M)
PERIOD_SETTING = re.compile(r'^set\s+::core_period\s+(.*?)\s*$')
PERIOD_SHARE = re.compile(r'^set\s+(\w+)\s+\[expr \{\s*([\d.]+)\s*\*\s*\$::core_period\s*\}\]\s*$')
PERIOD_USE = re.compile(r'\$::core_period(?!\w)')
NUMBER = re.compile(r'^\d+(\.\d+)?$')
LEFTOVERS = ['at_mean_arrival', 'mean_clock_arrival', 'clock_tree_built', 'source ', 'core_period', 'core_scan_budget']


def fail(message):
    print(f'handoff_sdc: FAIL, {message}')
    sys.exit(1)


def read_edges(path):
    """Clock edges that the project's constraints resolved in the session that timed them."""
    edges = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'edge':
                continue
            if len(fields) != 3:
                fail(f'{path}: unreadable edge line "{line.strip()}"')
            variable, value = fields[1], fields[2].strip()
            for form in EDGE_FORMS:
                match = form.match(value)
                if match:
                    clock, pin = match.groups()
                    edges[variable] = (clock, f'-clock {clock} -reference_pin [get_pins {{{pin}}}]')
                    break
            else:
                fail(f'{path}: the edge of {variable} has no reference pin ("{value}"), so the clock tree was not seen')
    if not edges:
        fail(f'{path} names no clock edge')
    return edges


def check_signoff(path, edges):
    """The sign-off run's own reading of the project's constraints must name the same reference pins."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'no constraints of the sign-off run to compare with: {error}')
    for variable, (clock, form) in edges.items():
        clock_form = r'-clock (?:\[get_clocks \{?' + re.escape(clock) + r'\}?\]|\{?' + re.escape(clock) + r'\}?) '
        found = set(re.findall(clock_form + r'.*?-reference_pin \[get_pins \{([^}]+)\}\]', text))
        pin = re.search(r'\{(.+)\}\]$', form).group(1)
        if not found:
            fail(f'{path} sets no budget against a reference pin of {clock}')
        if found != {pin}:
            fail(f'{variable}: the sign-off run counted {clock} budgets from {", ".join(sorted(found))}, this session from {pin}')


def number(value):
    text = f'{value:.6f}'.rstrip('0')
    return text + '0' if text.endswith('.') else text


def drop_comments(lines):
    """A dropped period setting takes the comment lines just above it along."""
    while lines and lines[-1].lstrip().startswith('#'):
        lines.pop()


def resolve(path, edges, values):
    """One file's constraints with edges and period resolved; values carries the period to later files."""
    text = open(path).read()
    text = TREE_DEFAULT.sub('', text)
    text = TREE_PROPAGATED.sub(r'\1', text)
    parts = PERIOD_DEFAULT.split(text)
    lines = []
    for index, part in enumerate(parts):
        if index % 2:
            if not NUMBER.match(part):
                fail(f'{path}: the default core period "{part}" is not a plain number')
            values.setdefault('::core_period', part)
            drop_comments(lines)
            continue
        part_lines = part.split('\n')
        if part.endswith('\n'):
            part_lines.pop()
        for line in part_lines:
            if HELPER_SOURCE.match(line):
                continue
            setting = EDGE_SETTING.match(line)
            if setting:
                variable, clock = setting.groups()
                if variable not in edges:
                    fail(f'{path}: {variable} is set from at_mean_arrival but the session gave no edge for it')
                if edges[variable][0] != clock:
                    fail(f'{path}: {variable} is on {clock} but the session resolved it on {edges[variable][0]}')
                continue
            period = PERIOD_SETTING.match(line)
            if period:
                if not NUMBER.match(period.group(1)):
                    fail(f'{path}: the core period is set to "{period.group(1)}", which is not a plain number')
                values['::core_period'] = period.group(1)
                drop_comments(lines)
                continue
            if PERIOD_USE.search(line) or PERIOD_SHARE.match(line):
                if '::core_period' not in values:
                    fail(f'{path}: the core period is read before it is set: "{line.strip()}"')
                share = PERIOD_SHARE.match(line)
                if share:
                    values[share.group(1)] = number(float(share.group(2)) * float(values['::core_period']))
                    continue
                line = PERIOD_USE.sub(values['::core_period'], line)
            for variable, value in values.items():
                if not variable.startswith('::'):
                    line = re.sub(r'\$' + variable + r'(?!\w)', value, line)
            for variable, (clock, form) in edges.items():
                line = line.replace('{*}$' + variable, form)
            lines.append(line)
    return '\n'.join(lines).rstrip('\n') + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdc', nargs='+', help="the mode's constraint files, in reading order")
    parser.add_argument('--edges', required=True, help='port slack table of the session that read them')
    parser.add_argument('--title', required=True)
    parser.add_argument('--signoff-sdc', help="the sign-off run's effective constraints of the same mode and corner")
    args = parser.parse_args()

    edges = read_edges(args.edges)
    if args.signoff_sdc:
        check_signoff(args.signoff_sdc, edges)
    values = {}
    body = '\n'.join(resolve(path, edges, values) for path in args.sdc)
    for word in LEFTOVERS:
        if word in body:
            fail(f'"{word.strip()}" is still in the resolved constraints')
    for variable in edges:
        if '$' + variable in body:
            fail(f'${variable} is still in the resolved constraints')
    print(f'# {args.title}')
    print('# Generated by scripts/handoff_sdc.py from ' + ', '.join(args.sdc) + '.')
    print('# Port budgets count from the clock arrival at the named register clock pin,')
    print("# the one nearest the mean arrival of the block's registers at this corner.")
    print()
    sys.stdout.write(body)


if __name__ == '__main__':
    main()
