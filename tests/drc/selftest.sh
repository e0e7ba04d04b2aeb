#!/usr/bin/env bash
# The tiled DRC run (tests/drc/tiles.py) on two small layouts that it writes itself: one as the chip's fill had
# been, a partition cell with its own metal fill under a top whose fill overlaps it, and one with the two fills
# 1 um apart. The first must fail with the filler rules M1Fil.a2 (merged shapes over 5 um) and M1Fil.b (spacing),
# the second must pass.
set -euo pipefail
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
out=build/drc_tiles/selftest
rm -rf "$out" && mkdir -p "$out"
"$python" - "$out" <<'PY'
import sys
import klayout.db as db
for name, gap in (("bad", -1000), ("good", 1000)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    partition = layout.create_cell("partition")
    metal1_fill = layout.layer(8, 22)
    # The partition's fill: 5 x 2 um shapes at 0.6 um spacing, as flow/metal_fill.tcl draws them on Metal1.
    for row in range(6):
        for column in range(4):
            x, y = 5600 * column, 2600 * row
            partition.shapes(metal1_fill).insert(db.Box(x, y, x + 5000, y + 2000))
    top.insert(db.CellInstArray(partition.cell_index(), db.Trans(db.Point(20000, 20000))))
    # The top's fill: 3.5 um squares on a 5 um pitch, starting gap nm right of the partition's fill.
    start = 20000 + 5600 * 3 + 5000 + gap
    for row in range(3):
        for column in range(3):
            x, y = start + 5000 * column, 20000 + 5000 * row
            top.shapes(metal1_fill).insert(db.Box(x, y, x + 3500, y + 3500))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PY
failed=0
if "$python" tests/drc/tiles.py "$out/bad.gds" top "$out/bad" --tiles 2 --band 5 --jobs 4 > "$out/bad.log" 2>&1; then
    echo "SELFTEST FAIL: the overlapping fills passed"; failed=1
fi
for rule in M1Fil.a2 M1Fil.b; do
    grep -q "^  $rule: " "$out/bad.log" || { echo "SELFTEST FAIL: no $rule marker on the overlapping fills"; failed=1; }
done
tail -1 "$out/bad.log"
"$python" tests/drc/tiles.py "$out/good.gds" top "$out/good" --tiles 2 --band 5 --jobs 4 > "$out/good.log" 2>&1 ||
    { cat "$out/good.log"; echo "SELFTEST FAIL: the separate fills failed"; failed=1; }
tail -1 "$out/good.log"
[ "$failed" -eq 0 ] && echo "SELFTEST PASS"
