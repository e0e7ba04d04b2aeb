import re
import sys

stat_path, liberty_path = sys.argv[1], sys.argv[2]

areas = {}
name = None
for line in open(liberty_path):
    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        name = match.group(1)
        continue
    match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
    if match and name and name not in areas:
        areas[name] = float(match.group(1))

text = open(stat_path).read()
if '=== design hierarchy ===' in text:
    text = text.split('=== design hierarchy ===')[1]
counts = {}
for count, cell in re.findall(r'^\s+(\d+)\s+\S+\s+(\w+)\s*$', text, re.M):
    counts[cell] = counts.get(cell, 0) + int(count)

cells = {c: n for c, n in counts.items() if c.startswith('sg13g2_')}
missing = [c for c in cells if c not in areas]
if missing:
    sys.exit(f'no area in {liberty_path} for {" ".join(missing)}')
buffers = {c: n for c, n in cells.items() if re.match(r'sg13g2_buf_\d+$', c)}
flops = {c: n for c, n in cells.items() if re.match(r'sg13g2_s?df', c)}
macros = {c: n for c, n in counts.items() if c.startswith('RM_')}

def total(group):
    return sum(group.values()), sum(n * areas[c] for c, n in group.items())

cell_count, cell_area = total(cells)
buffer_count, buffer_area = total(buffers)
flop_count, flop_area = total(flops)
print('| figure | cells | area (um2) |')
print('|---|---|---|')
print(f'| standard cells | {cell_count} | {cell_area:.0f} |')
print(f'| of which buffers (ABC and pass-through) | {buffer_count} | {buffer_area:.0f} |')
print(f'| standard cells without buffers | {cell_count - buffer_count} | {cell_area - buffer_area:.0f} |')
print(f'| flip-flops | {flop_count} | {flop_area:.0f} |')
print(f'| macros | {sum(macros.values())} | ' + ', '.join(f'{n} x {c}' for c, n in sorted(macros.items())) + ' |')
