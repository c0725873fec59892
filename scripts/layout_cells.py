"""Cells, rows and outline of a DEF, with cell sizes from LEF."""
import os
import re

FILL_PREFIXES = ('sg13g2_fill_', 'sg13g2_decap_')


def kit_lefs(run_list_master='RM_IHPSG13_1P_256x32_c2_bm_bist',
             code_buffer_master='RM_IHPSG13_2P_256x32_c2_bm_bist'):
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2')
    sram = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lef')
    return [os.path.join(platform, 'lef', 'sg13g2_stdcell.lef'),
            os.path.join(sram, run_list_master + '.lef'),
            os.path.join(sram, code_buffer_master + '.lef')]


def lef_sizes(paths):
    """Width, height and class of every macro, in um."""
    sizes = {}
    for path in paths:
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                kind = None
            elif name and words[0] == 'CLASS' and kind is None:
                kind = words[1].rstrip(';')
            elif name and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]), kind)
    return sizes


def read_def(path):
    """Units, die box, row box and the (name, master) of every component."""
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    pending = ''
    with open(path) as handle:
        for line in handle:
            if in_components:
                pending += line
                if ';' not in line:
                    continue
                item = pending.strip()
                pending = ''
                if item.startswith('END COMPONENTS'):
                    break
                match = re.match(r'-\s+(\S+)\s+(\S+)', item)
                if match:
                    components.append((match.group(1), match.group(2)))
                continue
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                die = [int(value) for value in re.findall(r'-?\d+', line)]
            elif line.startswith('ROW '):
                match = re.match(r'ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', line)
                if match:
                    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                    rows.append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))
            elif line.startswith('COMPONENTS '):
                in_components = True
    if units is None or die is None or not rows or not components:
        raise ValueError(f'{path}: units, die area, rows or components missing')
    return units, die, rows, components


def core_box(units, rows, row_height):
    """The core spans the rows; a row's own height is one standard row."""
    height = row_height * units
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)
