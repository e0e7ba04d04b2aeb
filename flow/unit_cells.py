import re
import sys
from collections import Counter

TOP = 'asrc_core'
IGNORED = ('+', '|', 'Chip area', 'of which used', 'Area for cell type')


def fail(message):
    sys.exit(f'unit_cells: {message}')


def short_name(module):
    return re.sub(r'^\$paramod\\(\w+)\\.*$', r'\1', module)


def kind(cell):
    if re.match(r'sg13g2_buf_\d+$', cell):
        return 'buffers'
    if re.match(r'sg13g2_inv_\d+$', cell):
        return 'inverters'
    if re.match(r'sg13g2_s?df', cell):
        return 'flops'
    if cell.startswith('sg13g2_'):
        return 'other'
    return None


def own_counts(modules, module):
    counts = Counter()
    for cell, count in modules[module]['cells'].items():
        counts['all'] += count
        if kind(cell):
            counts[kind(cell)] += count
            counts['standard'] += count
    return counts


def total(modules, module):
    if module not in modules:
        fail(f'no section for module {module}')
    counts = own_counts(modules, module)
    for child, instances in modules[module]['submodules'].items():
        for key, value in total(modules, child).items():
            counts[key] += instances * value
    return counts


def parse(path):
    text = open(path).read()
    if '=== design hierarchy ===' not in text:
        fail(f'{path} has no design hierarchy, so it is not a hierarchical report')
    body, hierarchy = text.split('=== design hierarchy ===', 1)
    modules = {}
    module = None
    section = None
    for line in body.splitlines():
        match = re.match(r'^=== (.+) ===$', line)
        if match:
            module = match.group(1)
            modules[module] = {'cells': Counter(), 'submodules': Counter()}
            section = None
            continue
        if module is None or not line.strip() or line.strip().startswith(IGNORED):
            continue
        match = re.match(r'^\s+(\d+)\s+\S+ (  )?(\S.*)$', line)
        if not match:
            fail(f'{path}: unread line in {module}: {line.strip()}')
        count, item, name = int(match.group(1)), match.group(2), match.group(3).strip()
        if not item:
            section = name
        elif section in ('cells', 'submodules'):
            modules[module][section][name] += count
        else:
            fail(f'{path}: {name} in {module} follows no cells or submodules line')
    if TOP not in modules:
        fail(f'{path} has no module {TOP}')

    # Totals must agree with the tool's own count of the whole design.
    match = re.search(r'^\s+(\d+)\s+\S+ cells$', hierarchy, re.M)
    if not match:
        fail(f'{path}: no cell total in the design hierarchy')
    counted = total(modules, TOP)['all']
    if counted != int(match.group(1)):
        fail(f'{path}: counted {counted} cells, the report gives {match.group(1)}')
    return modules


# UNITS
# A unit is a child of asrc_core or of the engine. Cells that sit in either of those two directly form a unit of
# their own.
def units(modules):
    engines = [m for m in modules[TOP]['submodules'] if short_name(m) == 'engine']
    if len(engines) != 1:
        fail(f'{TOP} holds {len(engines)} engines')
    found = {}
    for parent, prefix in ((TOP, ''), (engines[0], 'engine / ')):
        for child, instances in modules[parent]['submodules'].items():
            if child not in engines:
                counts = total(modules, child)
                found[prefix + short_name(child)] = (instances, Counter({k: instances * v for k, v in counts.items()}))
        counts = own_counts(modules, parent)
        if counts['standard']:
            found[prefix + short_name(parent) + ' own cells'] = (0, counts)
    if sum(counts['standard'] for _, counts in found.values()) != total(modules, TOP)['standard']:
        fail('the units do not add up to the whole design')
    return found


def row(label, instances, before, after):
    if before['flops'] == after['flops']:
        flops = f'{after["flops"]:,}'
    else:
        flops = f'{before["flops"]:,} / {after["flops"]:,}'
    return [label, f'{instances}' if instances else '', flops, f'{before["standard"]:,}', f'{after["standard"]:,}',
            f'{after["buffers"]:,}', f'{after["inverters"]:,}', f'{after["standard"] - before["standard"]:+,}']


if len(sys.argv) != 3:
    fail('usage: unit_cells.py PLAIN_STAT FLOW_STAT')
plain, flow = parse(sys.argv[1]), parse(sys.argv[2])
plain_units, flow_units = units(plain), units(flow)

# A unit that one report lacks counts as empty, as the top's own cells do in the plain report.
rows = []
for label in list(flow_units) + [label for label in plain_units if label not in flow_units]:
    instances, before = plain_units.get(label, (0, Counter()))
    instances, after = flow_units.get(label, (instances, Counter()))
    rows.append(row(label, instances, before, after))
rows.sort(key=lambda cells: (cells[0].startswith('engine'), -int(cells[4].replace(',', ''))))
rows.append(row('total', 0, total(plain, TOP), total(flow, TOP)))

# TABLE
header = ['unit', 'instances', 'flip-flops', 'plain Yosys, hierarchical', 'flow', 'flow buffers', 'flow inverters',
          'difference']
print('.. list-table::')
print('   :header-rows: 1')
print()
for cells in [header] + rows:
    print(f'   * - {cells[0]}')
    for cell in cells[1:]:
        print(f'     - {cell}' if cell else '     -')
