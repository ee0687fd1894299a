import argparse
import ast
import pathlib
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument('--settings', required=True)
parser.add_argument('--scan-db', required=True)
parser.add_argument('--db', required=True)
parser.add_argument('--report', required=True)
args = parser.parse_args()

failures = []


def verdict(ok, what):
    print(('PASS ' if ok else 'FAIL ') + what)
    if not ok:
        failures.append(what)


def stop(reason):
    print(f'FAIL {reason}')
    sys.exit(f'check_utilization: FAIL ({reason})')


# TARGET
# The floorplan check holds the same figures; they are read from it, so that both checks judge the same numbers
def floorplan_constants(names):
    source = pathlib.Path(__file__).with_name('check_floorplan.py').read_text()
    found = {}
    for node in ast.parse(source).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in names:
                found[node.targets[0].id] = ast.literal_eval(node.value)
    missing = [name for name in names if name not in found]
    if missing:
        stop(f'check_floorplan.py defines no {", ".join(missing)}')
    return found


constants = floorplan_constants(['FREEZE_UTILIZATION', 'UTILIZATION_TOLERANCE'])
freeze_target = constants['FREEZE_UTILIZATION']
tolerance = constants['UTILIZATION_TOLERANCE']

for path in (args.settings, args.scan_db, args.db, args.report):
    if not pathlib.Path(path).is_file():
        stop(f'no file {path}')
tech = Tech()
design = Design(tech)


def tcl(script):
    # An uncaught Tcl error crashes openroad, so every script runs under catch
    failed = design.evalTclString(f'catch {{{script}}} check_result') != '0'
    result = design.evalTclString('set check_result')
    if failed:
        stop(f'{args.settings}: {result}')
    return result


tcl(f'source {args.settings}')
try:
    freeze_setting = float(tcl('set freeze_utilization'))
except ValueError:
    stop(f'{args.settings} sets freeze_utilization to "{tcl("set freeze_utilization")}", not a number')
fill_cells = set(tcl('set fill_cells').split())

reported = {}
for line in pathlib.Path(args.report).read_text().splitlines():
    key, _, value = line.partition(' ')
    if key in ('placeable_area_um2', 'utilization_pct', 'freeze_utilization_pct'):
        try:
            reported[key] = float(value)
        except ValueError:
            stop(f'{args.report}: cannot read "{line}"')
for key in ('placeable_area_um2', 'utilization_pct', 'freeze_utilization_pct'):
    if key not in reported:
        stop(f'{args.report} has no {key}')


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f'no design in {path}')
    return db.getChip().getBlock()


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and box[2] >= x1 and box[1] <= y0 and box[3] >= y1 for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def placeable(block):
    # Row area, and the part of it under hard blockages and macros
    units = block.getDbUnitsPerMicron()
    rows = [corners(row.getBBox()) for row in block.getRows()]
    blocking = [corners(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    blocking += [corners(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked = 0
    for row in rows:
        clipped = [(max(row[0], b[0]), max(row[1], b[1]), min(row[2], b[2]), min(row[3], b[3])) for b in blocking
                   if b[0] < row[2] and row[0] < b[2] and b[1] < row[3] and row[1] < b[3]]
        blocked += union_area(clipped)
    area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows)
    return sorted(rows), area / units ** 2, blocked / units ** 2


def cell_area(block, keep):
    units = block.getDbUnitsPerMicron()
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if keep(inst.getMaster())) / units ** 2


# FREEZE
# Standard cells after scan replacement, before taps and repair, over the first floorplan's placeable area
verdict(abs(freeze_setting - freeze_target) < 1e-9 and abs(reported['freeze_utilization_pct'] - freeze_target) < 1e-9,
        f'freeze utilization {freeze_target:.2f}% in {args.settings} ({freeze_setting:.2f}) and {args.report} '
        f'({reported["freeze_utilization_pct"]:.2f})')

# PLACEABLE AREA
# Row area of this floorplan, with rows cut under the macros and their halos
scan_block = load(args.scan_db)
scan_rows, row_area, blocked = placeable(scan_block)
if not scan_rows:
    stop(f'no rows in {args.scan_db}')
verdict(blocked == 0,
        f'placeable area: rows of {args.scan_db} cover {blocked:.0f} um2 of hard blockages and macros')
verdict(abs(row_area - reported['placeable_area_um2']) <= 1.0,
        f'placeable area: {row_area:.0f} um2 of rows in {args.scan_db}, '
        f'{reported["placeable_area_um2"]:.0f} um2 in {args.report}')

# STARTING
# After scan replacement, before taps and repair: every standard cell counts
start_area = cell_area(scan_block, lambda master: not master.isBlock())
start = 100 * start_area / row_area
verdict(abs(start - reported['utilization_pct']) <= tolerance,
        f'starting utilization {start:.2f}% of {args.scan_db} within {tolerance:.2f} points of the floorplan\'s '
        f'{reported["utilization_pct"]:.2f}%')

# PLACED
# Taps and fill are left out; buffers, clock tree, tie cells and antenna diodes count
placed_block = load(args.db)
placed_rows, placed_row_area, placed_blocked = placeable(placed_block)
if not placed_rows:
    stop(f'no rows in {args.db}')
same_core = corners(placed_block.getCoreArea()) == corners(scan_block.getCoreArea())
verdict(same_core and placed_rows == scan_rows and placed_blocked == 0,
        f'placeable area: {args.db} has the core and the {placed_row_area:.0f} um2 of rows of {args.scan_db}, '
        f'{placed_blocked:.0f} um2 of them blocked')


def placed_logic(master):
    return not master.isBlock() and master.getType() not in ('CORE_WELLTAP', 'CORE_SPACER') \
        and master.getName() not in fill_cells


placed_area = cell_area(placed_block, placed_logic)
placed = 100 * placed_area / placed_row_area

print(f'{"figure":<9} {"utilization":>11} {"cell um2":>9} {"area um2":>9}  definition')
print(f'{"freeze":<9} {freeze_target:>10.2f}% {"":>9} {"":>9}  standard cells after scan replacement, before taps and '
      f'repair, over the first floorplan\'s placeable area; fixed at RTL freeze')
print(f'{"starting":<9} {start:>10.2f}% {start_area:>9.0f} {row_area:>9.0f}  standard cells after scan replacement, '
      f'before taps and repair, over the row area of this floorplan ({args.scan_db})')
print(f'{"placed":<9} {placed:>10.2f}% {placed_area:>9.0f} {placed_row_area:>9.0f}  standard cells less taps and fill '
      f'over the row area of this floorplan ({args.db})')

print(f'check_utilization: {"FAIL" if failures else "PASS"} ({len(failures)} failed)')
sys.exit(1 if failures else 0)
