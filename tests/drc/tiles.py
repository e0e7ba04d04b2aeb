"""The kit's DRC decks on a large GDS, in overlapping tiles.

Runs the kit's run_drc.py, its main deck (ihp-sg13g2.drc) and its extra rules (sg13g2_maximal.drc), on tiles cut
out of a GDS, several tiles at a time, and fails on any marker that the cut did not make. At the chip, sign-off's
drc takes the partition as a black box, judged by the partition's own sign-off, so it does not see the chip's fill
where it meets the partition's; and the partition's release run, of over 10,000 cells, leaves out the extra rules,
which hold, among others, the filler width and spacing rules (MnFil.a1 and MnFil.b). The density rules, which judge 800 um
windows and the whole die, are left to sign-off's drc, and the antenna rules to tests/antenna.

Tiles. The die is cut into TILES x TILES regions of equal size. A tile is its region grown by BAND um on each side
that faces another region, so that next to every cut lies BAND um of layout that the tile does not judge: a marker
counts only where it touches the tile's own region. A cut can make markers of its own, such as a shape cut narrow,
an area cut small or a device cut off from its tie, but only within a rule's reach of the cut, and BAND (50 um) is
more than any rule's reach outside the density rules. Each marker of the die then lies in the region of at least
one tile, and is counted there. A marker in a cell under the tile's top counts at every place of that cell. A
marker inside a cell of the kit's SRAM or I/O libraries or of the platform's bond pad, which sign-off takes as
black boxes, is listed in a note and not counted, and so is Seal.n, which judges the whole seal ring.

Rules that bound a shape's size from above by more than BAND (the 400 um GatPoly:nofill area, the largest MIM) can
miss a shape that a cut shortens. The chip's GDS draws neither GatPoly:nofill nor MIM.

Usage: $PYTHON_EXE tests/drc/tiles.py GDS TOPCELL OUT [--tiles N] [--band UM] [--jobs J]
Prints one line for each tile and each rule with markers, then 'DRC TILES PASS' or 'DRC TILES FAIL: ...'. Exits 0
only on a pass: a tile whose run stopped, that wrote no report, or whose report holds a value or cell that this
script cannot place fails.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2")
DECKS = os.path.join(KIT, "libs.tech/klayout/tech/drc")
# Sign-off takes the kit's SRAMs and pads and the platform's bond pad as black boxes. A marker inside one of their
# cells is theirs, and is listed as a note, not counted; one that involves our shapes lies in a cell of ours and counts.
BLACK_BOXES = [os.path.join(KIT, "libs.ref/sg13g2_sram/gds"), os.path.join(KIT, "libs.ref/sg13g2_io/gds"),
               os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/ihp-sg13g2/gds/bondpad_70x70.gds")]
# Seal.n wants the seal ring inside an unbroken Passiv ring, which every tile cuts; its markers are listed as a
# note, and sign-off's main deck judges the rule on the whole die.
WHOLE_DIE = {"Seal.n"}
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
KINDS = ("polygon", "edge-pair", "edge", "box", "path", "text")


class Failure(Exception):
    pass


def cut_tiles(gds, top_name, out, tiles, band):
    """Writes one GDS for each tile; returns (name, path, region box in um) for each."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"no cell {top_name} in {gds}")
    die = top.bbox()
    if die.empty():
        raise Failure(f"{top_name} in {gds} is empty")
    dbu = layout.dbu
    grow = int(round(band / dbu))
    result = []
    for row in range(tiles):
        for column in range(tiles):
            left = die.left + die.width() * column // tiles
            right = die.left + die.width() * (column + 1) // tiles
            bottom = die.bottom + die.height() * row // tiles
            top_edge = die.bottom + die.height() * (row + 1) // tiles
            region = db.Box(left, bottom, right, top_edge)
            cut = db.Box(left - grow if column > 0 else left, bottom - grow if row > 0 else bottom,
                         right + grow if column < tiles - 1 else right,
                         top_edge + grow if row < tiles - 1 else top_edge)
            name = f"tile_{row}_{column}"
            index = layout.clip(top.cell_index(), cut)
            layout.cell(index).name = name
            path = os.path.join(out, name, f"{name}.gds")
            os.makedirs(os.path.dirname(path), exist_ok=True)
            options = db.SaveLayoutOptions()
            options.select_cell(index)
            layout.write(path, options)
            # Regions facing the die's edge reach past it, so that a marker on the edge is in a region.
            far = 10 ** 9
            judged = db.Box(left if column > 0 else -far, bottom if row > 0 else -far,
                            right if column < tiles - 1 else far, top_edge if row < tiles - 1 else far)
            result.append((name, path, judged.to_dtype(dbu), region.to_dtype(dbu)))
    return result


def run_tile(name, path, out):
    """Runs both decks on one tile; returns the report's path, or raises Failure."""
    run_dir = os.path.join(out, name, "run")
    os.makedirs(run_dir, exist_ok=True)
    command = [sys.executable, os.path.join(DECKS, "run_drc.py"), f"--path={path}", f"--topcell={name}",
               f"--run_dir={run_dir}", "--mp=1", "--no_density"]
    started = time.time()
    with open(os.path.join(out, name, "drc.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - started) / 60
    report = os.path.join(run_dir, f"{name}_{name}_full.lyrdb")
    if not os.path.isfile(report):
        raise Failure(f"{name}: run_drc.py exited {status} after {minutes:.1f} min and wrote no {report}")
    with open(os.path.join(out, name, "drc.log")) as log:
        text = log.read()
    decks = [deck for deck in ("main", "sg13g2_maximal") if os.path.isfile(os.path.join(run_dir, f"{name}_{name}_{deck}.log"))]
    if len(decks) != 2:
        raise Failure(f"{name}: the logs of both decks are not in {run_dir} (found {decks})")
    # run_drc.py exits 1 on violations as well; anything else, or an error line other than the verdict, is a crash.
    if status not in (0, 1) or "Traceback" in text or "exception" in text:
        raise Failure(f"{name}: run_drc.py exited {status}, see {out}/{name}/drc.log")
    return report, minutes


def value_box(text):
    """The bounding box, in um, of one marker value of a report."""
    kind, _, body = text.partition(":")
    if kind.strip() not in KINDS:
        raise Failure(f"a marker value of unknown kind: {text[:80]}")
    points = POINT.findall(body)
    if not points:
        raise Failure(f"a marker value without points: {text[:80]}")
    box = db.DBox()
    for x, y in points:
        box += db.DPoint(float(x), float(y))
    return box


def kit_cells():
    """The names of every cell in the kit's SRAM and I/O libraries."""
    names = set()
    for place in BLACK_BOXES:
        if os.path.isdir(place):
            files = [os.path.join(place, file) for file in sorted(os.listdir(place)) if file.endswith(".gds")]
        else:
            files = [place] if os.path.isfile(place) else []
        if not files:
            raise Failure(f"no GDS in {place}")
        for file in files:
            layout = db.Layout()
            layout.read(file)
            names.update(cell.name for cell in layout.each_cell())
    return names


def judge(name, path, report, judged, black_box):
    """Returns ({rule: count} of the report's markers that touch the tile's own region, the same for markers
    inside the kit's SRAM and pad cells)."""
    tree = ElementTree.parse(report)
    root = tree.getroot()
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        raise Failure(f"{name}: no top cell in {path}")
    dbu = layout.dbu
    places = {name: [db.DCplxTrans()]}

    def placements(cell_name):
        if cell_name not in places:
            cell = layout.cell(cell_name)
            if cell is None and ":" in cell_name:
                # The deck also names a cell's own context NAME:org.
                cell = layout.cell(cell_name.rsplit(":", 1)[0])
            if cell is None:
                raise Failure(f"{name}: a marker in cell {cell_name}, which {path} does not hold")
            found = []
            iterator = top.begin_instances_rec()
            iterator.targets = [cell.cell_index()]
            while not iterator.at_end():
                if iterator.inst_cell().cell_index() == cell.cell_index():
                    found.append((iterator.trans() * iterator.inst_trans()).to_itrans(dbu))
                iterator.next()
            if not found:
                raise Failure(f"{name}: a marker in cell {cell_name}, which is not placed under {name}")
            places[cell_name] = found
        return places[cell_name]

    layout_names = {}
    for cell in root.iter("cell"):
        if cell.find("references") is None:
            continue
        # The deck's cell variants (NAME:VARIANT in the items) hold NAME's shapes for placements of one orientation.
        # The marker is placed at every placement of NAME, which can only count more markers, never fewer.
        cell_name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        layout_names[f"{cell_name}:{variant}" if variant else cell_name] = cell_name
    counts = {}
    notes = {}
    items = root.find("items")
    if items is None:
        raise Failure(f"{name}: {report} has no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell_name = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.iter("value")]
        if not rule or not cell_name or not values:
            raise Failure(f"{name}: a marker without rule, cell or value in {report}")
        box = db.DBox()
        for value in values:
            box += value_box(value)
        if cell_name not in layout_names:
            raise Failure(f"{name}: a marker in cell {cell_name}, which {report} does not list")
        inside = any((trans * box).touches(judged) for trans in placements(layout_names[cell_name]))
        if inside:
            # A cell that the cut made from a kit cell is named NAME$N.
            base = re.sub(r"\$\d+$", "", layout_names[cell_name].rsplit(":", 1)[0])
            if base in black_box:
                notes[f"{rule} inside {base}"] = notes.get(f"{rule} inside {base}", 0) + 1
            elif rule in WHOLE_DIE:
                notes[f"{rule} (whole die only)"] = notes.get(f"{rule} (whole die only)", 0) + 1
            else:
                counts[rule] = counts.get(rule, 0) + 1
    return counts, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--band", type=float, default=50.0)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    try:
        if not os.path.isfile(os.path.join(DECKS, "run_drc.py")):
            raise Failure(f"no run_drc.py in {DECKS}")
        if not os.path.isfile(args.gds):
            raise Failure(f"no {args.gds}")
        os.makedirs(args.out, exist_ok=True)
        black_box = kit_cells()
        tiles = cut_tiles(args.gds, args.top, args.out, args.tiles, args.band)
        print(f"{len(tiles)} tiles of {args.gds} ({args.top}), band {args.band} um, {args.jobs} at a time", flush=True)
        total = {}
        noted = {}
        failures = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = {pool.submit(run_tile, name, path, args.out): (name, path, judged, region)
                    for name, path, judged, region in tiles}
            for future in concurrent.futures.as_completed(runs):
                name, path, judged, region = runs[future]
                try:
                    report, minutes = future.result()
                    counts, notes = judge(name, path, report, judged, black_box)
                except (Failure, OSError, ElementTree.ParseError) as failure:
                    failures.append(str(failure))
                    print(f"{name}: {failure}", flush=True)
                    continue
                markers = sum(counts.values())
                print(f"{name} region ({region.left:.1f}, {region.bottom:.1f}; {region.right:.1f}, {region.top:.1f}) um:"
                      f" {markers} markers, {minutes:.1f} min", flush=True)
                for rule in sorted(counts):
                    print(f"  {rule}: {counts[rule]}", flush=True)
                    total[rule] = total.get(rule, 0) + counts[rule]
                for rule in sorted(notes):
                    print(f"  note: {rule}: {notes[rule]}, not counted", flush=True)
                    noted[rule] = noted.get(rule, 0) + notes[rule]
        if noted:
            listed = ", ".join(f"{rule} {noted[rule]}" for rule in sorted(noted))
            print(f"note: {sum(noted.values())} markers not counted: {listed}")
        if failures:
            raise Failure(f"{len(failures)} tiles did not run or could not be judged")
        if total:
            listed = ", ".join(f"{rule} {total[rule]}" for rule in sorted(total))
            raise Failure(f"{sum(total.values())} markers: {listed}")
    except Failure as failure:
        print(f"DRC TILES FAIL: {failure}")
        return 1
    except Exception as error:
        print(f"DRC TILES FAIL: the script stopped: {error!r}")
        raise
    print(f"DRC TILES PASS: {len(tiles)} tiles, main deck and extra rules, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
