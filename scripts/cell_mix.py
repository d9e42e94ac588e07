#!/usr/bin/env python3
# Run as: openroad -python -exit -no_splash scripts/cell_mix.py LEVEL DATABASE.odb TARGETS.toml REPORT.txt
import re
import sys
import tomllib
from pathlib import Path

import odb

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER")
FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"), ("SRAM", "_SRAM"))

level, odb_path, targets_path, report_path = sys.argv[1:5]
with open(targets_path, "rb") as handle:
    targets = tomllib.load(handle)[level]
if not Path(odb_path).is_file():
    sys.exit(f"cell_mix: no database {odb_path}")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
if block.getName() != level:
    sys.exit(f"cell_mix: {odb_path} holds {block.getName()}, not {level}")
dbu = block.getDbUnitsPerMicron()

# COUNT BY FLAVOUR
counts = {name: 0 for name, _ in FLAVOURS}
areas = {name: 0.0 for name, _ in FLAVOURS}
unknown = []
physical = 0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        continue
    if master.getType() in PHYSICAL:
        physical += 1
        continue
    flavour = next((name for name, suffix in FLAVOURS if re.search(rf"{suffix}$", master.getName())), None)
    if flavour is None:
        unknown.append(master.getName())
        continue
    counts[flavour] += 1
    areas[flavour] += area

cells = sum(counts.values())
cell_area = sum(areas.values())

# CORE AREA
# The top's core is an L, so its area comes from the polygon rather than the bounding box.
polygon = block.getCoreAreaPolygon()
points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2 / dbu / dbu

# REPORT
lines = [f"{level} cell mix, {odb_path}", ""]
lines.append(f"{'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
for name, _ in FLAVOURS:
    cell_share = 100 * counts[name] / cells if cells else 0.0
    area_share = 100 * areas[name] / cell_area if cell_area else 0.0
    lines.append(f"{name:<8} {counts[name]:>8,} {cell_share:>6.1f}% {areas[name]:>10,.1f} {area_share:>6.1f}%")
lines.append(f"{'total':<8} {cells:>8,} {'':>7} {cell_area:>10,.1f}")
lines.append(f"Taps, fill and decap ({physical:,} cells) and macros ({macro_area:,.1f} um2) are not counted as cells.")
lines.append("")

failures = []
if unknown:
    failures.append("flavour")
    lines.append(f"FAIL {len(unknown)} cells of no known flavour, such as {sorted(set(unknown))[:4]}")
if cells == 0 or core_area <= 0:
    failures.append("empty")
    lines.append(f"FAIL no standard cells or no core area in {odb_path}")
else:
    slvt = 100 * counts["SLVT"] / cells
    ok = slvt <= targets["slvt_pct"]
    if not ok:
        failures.append("slvt")
    lines.append(f"{'PASS' if ok else 'FAIL'} SLVT share of cells {slvt:.1f}%, limit {targets['slvt_pct']:.1f}%")
    utilization = 100 * (cell_area + macro_area) / core_area
    lines.append(f"INFO utilization {utilization:.1f}% (standard cells and macros over {core_area:,.1f} um2 of core)")

lines.append(f"{len(failures)} cell mix figures missed")
text = "\n".join(lines) + "\n"
Path(report_path).parent.mkdir(parents=True, exist_ok=True)
Path(report_path).write_text(text)
print(text, end="")
sys.exit(1 if failures else 0)
