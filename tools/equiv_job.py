#!/usr/bin/env python3
"""Prepare an eqcheck job: netlist copies, scan outputs removed where asked, and the job file."""
import argparse
import pathlib
import re


def drop_output_port(text, port):
    header_end = text.index(');')
    header = re.sub(r',\s*' + re.escape(port) + r'\b', '', text[:header_end])
    body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;',
                  lambda match: 'wire ' + (match.group(1) or '') + port + ';',
                  text[header_end:], count=1)
    if body == text[header_end:]:
        raise SystemExit(f'equiv_job: no output port {port} in the netlist')
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--golden', help='netlist to compare with in place of the reference from RTL; copied to in/golden.v')
    parser.add_argument('--paired', action='store_true',
                        help='registers paired by name, one to one, in place of free registers in mode replace')
    parser.add_argument('--folder', required=True, help='job folder; inputs go to its in/ subfolder')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--remove-port', action='append', default=[], help='output made internal, in the golden too')
    parser.add_argument('--constant', action='append', default=[], help='NAME=VALUE')
    parser.add_argument('--hints')
    parser.add_argument('--threads', default='4')
    parser.add_argument('--budget', default='1800')
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    text = pathlib.Path(arguments.netlist).read_text()
    for port in arguments.remove_port:
        text = drop_output_port(text, port)
    (folder / 'in').mkdir(parents=True, exist_ok=True)
    (folder / 'in' / 'net.v').write_text(text)
    if arguments.golden:
        golden = pathlib.Path(arguments.golden).read_text()
        for port in arguments.remove_port:
            golden = drop_output_port(golden, port)
        (folder / 'in' / 'golden.v').write_text(golden)
        inputs = ["  - ['in/golden.v']", "  - ['in/net.v']"]
    else:
        inputs = ["  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/net.v', 'in/ref.v.boxes']"]
    constants = ', '.join(item.replace('=', ': ') for item in arguments.constant)
    if arguments.paired:
        claim = ['registers: paired']
    else:
        claim = ['mode: replace', 'golden_x: free', 'coarse_cells: true']

    lines = [
        'input_paths:',
        *inputs,
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        'liberty_files: [' + ', '.join(f"'{path}'" for path in arguments.liberty) + ']',
        *claim,
        'clock: [' + ', '.join(f"'{clock}'" for clock in arguments.clock) + ']',
        'control_rule: off',
        *([f'constants: {{{constants}}}'] if constants else []),
        f'threads: {arguments.threads}',
        f'budget_wall_s: {arguments.budget}',
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if arguments.hints:
        lines.append("hints: ['in/stages']")
    (folder / 'job.yaml').write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
