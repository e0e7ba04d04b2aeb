"""Holds the supply currents that sign-off's IR analysis wrote against the technology LEF's DCCURRENTDENSITY."""
import argparse
import collections
import csv
import re
import sys

BUCKET = 20.0
TOLERANCE = 0.02
ROW_HEIGHT = 3.78
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}


def read_limits(lef_path):
    limits = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if match and layer:
                limits[layer] = float(match.group(1))
    if not limits:
        sys.exit(f"no DCCURRENTDENSITY in {lef_path}")
    return limits


class Index:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, key, shape):
        x0, y0, x1, y1 = shape[:4]
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[(key, bx, by)].append(shape)

    def overlapping(self, key, x0, y0, x1, y1):
        found = []
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                for shape in self.buckets.get((key, bx, by), []):
                    sx0, sy0, sx1, sy1 = shape[:4]
                    if sx0 - TOLERANCE <= x1 and x0 <= sx1 + TOLERANCE and sy0 - TOLERANCE <= y1 and y0 <= sy1 + TOLERANCE \
                            and shape not in found:
                        found.append(shape)
        return found

    def containing(self, key, x, y):
        found = []
        for shape in self.buckets.get((key, int(x // BUCKET), int(y // BUCKET)), []):
            x0, y0, x1, y1 = shape[:4]
            if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE:
                found.append(shape)
        return found


def read_grid(grid_path):
    shapes = Index()
    macros = []
    with open(grid_path) as grid:
        for row in csv.DictReader(grid):
            box = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "macro":
                macros.append(box)
            else:
                shapes.add((row["net"], row["layer"]), box + (int(row["cuts"]),))
    return shapes, macros


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def check(current_path, net, shapes, macros, limits, worst, counts):
    with open(current_path) as currents:
        reader = csv.reader(currents)
        header = next(reader)
        if len(header) != 7 or not header[6].startswith("Current"):
            sys.exit(f"{current_path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                sys.exit(f"{current_path}:{number}: unparsed line {row}")
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = (float(v) for v in (row[1], row[2], row[4], row[5]))
            milliamps = abs(float(row[6])) * 1000.0
            if layer0 == layer1:
                layer = layer0
                # Inside a stacked via the metal between two cuts is the via's own enclosure.
                keys = [(net, layer)] + [(net, cut) for pair, cut in CUT_BETWEEN.items() if layer in pair]
                at_start = [s for key in keys for s in shapes.containing(key, x0, y0)]
                at_end = [s for key in keys for s in shapes.containing(key, x1, y1)]
                candidates = [s for s in at_start if s in at_end]
                if not candidates and inside(macros, x0, y0) and inside(macros, x1, y1):
                    counts["inside a macro"] += 1
                    continue
                if not candidates:
                    # A piece that leaves a pad, bond pad or macro is held to the shape on our side.
                    if at_start and inside(macros, x1, y1):
                        candidates = at_start
                    elif at_end and inside(macros, x0, y0):
                        candidates = at_end
                if not candidates:
                    if layer == "Metal1" and abs(x1 - x0) + abs(y1 - y0) < ROW_HEIGHT:
                        counts["inside a cell"] += 1
                        continue
                    sys.exit(f"{current_path}:{number}: no {layer} shape of {net} holds the segment {row[:6]}")
                horizontal = abs(x1 - x0) >= abs(y1 - y0)
                widths = [(s[3] - s[1]) if horizontal else (s[2] - s[0]) for s in candidates]
                widths = [w for w, s in zip(widths, candidates)
                          if (s[2] - s[0] >= s[3] - s[1]) == horizontal or x0 == x1 and y0 == y1] or widths
                width = max(widths)
                density = milliamps / width
                unit = "mA/um"
            else:
                layer = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
                if layer is None:
                    sys.exit(f"{current_path}:{number}: no cut layer between {layer0} and {layer1}")
                candidates = shapes.containing((net, layer), x0, y0) or shapes.containing((net, layer), x1, y1) or \
                    shapes.containing((net, layer), (x0 + x1) / 2, (y0 + y1) / 2)
                if candidates:
                    cuts = max(s[4] for s in candidates)
                else:
                    # The analysis puts a via's two nodes on each layer's own node grid, which can leave both ends
                    # and the middle outside the via (signoff-12: a TopVia1 segment 0.2 um left of and 3.8 um below
                    # its via). Such a segment is held to the vias that its bounding box touches, taking the one
                    # with the fewest cuts.
                    candidates = shapes.overlapping((net, layer), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if not candidates:
                        sys.exit(f"{current_path}:{number}: no {layer} via of {net} at the segment {row[:6]}")
                    cuts = min(s[4] for s in candidates)
                    counts["vias matched by their box"] += 1
                density = milliamps / cuts
                unit = "mA/cut"
            if layer not in limits:
                sys.exit(f"{current_path}:{number}: the LEF gives {layer} no DCCURRENTDENSITY")
            counts["checked"] += 1
            if milliamps > 1e-3:
                counts["carrying"] += 1
            ratio = density / limits[layer]
            if ratio > 1.0:
                counts["over"] += 1
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, unit, f"{net} {row[0]} ({row[1]}, {row[2]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies every current")
    parser.add_argument("currents", nargs="+", help="NET=FILE, sign-off's ir/NET.current.csv")
    args = parser.parse_args()

    limits = read_limits(args.lef)
    shapes, macros = read_grid(args.grid)
    worst = {}
    counts = collections.Counter()
    for item in args.currents:
        net, path = item.split("=", 1)
        check(path, net, shapes, macros, limits, worst, counts)
    if counts["checked"] == 0:
        sys.exit("no segment checked")
    if counts["carrying"] == 0:
        sys.exit("no segment carries more than 1 uA, so the analysis had no load")

    print(f"{'layer':<10} {'worst':>10} {'unit':<7} {'limit':>6} {'use':>7}  where")
    for layer in sorted(worst):
        ratio, density, unit, where = worst[layer]
        print(f"{layer:<10} {density * args.scale:10.4f} {unit:<7} {limits[layer]:6.2f} {ratio * args.scale:6.1%}  {where}")
    over = sum(1 for layer in worst if worst[layer][0] * args.scale > 1.0)
    print(f"{counts['checked']} segments checked ({counts['vias matched by their box']} via segments held to the "
          f"vias that their bounding box touches); not checked: {counts['inside a macro']} inside macros, "
          f"{counts['inside a cell']} short Metal1 pieces inside cells' pins; {over} layers over their limit")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
