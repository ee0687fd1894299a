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
args = parser.parse_args()


# TARGET
# The placement check holds the starting figure at placement; its target and tolerance are read from it,
# so that both checks judge the same numbers
def placement_constants(names):
    source = pathlib.Path(__file__).with_name('check_floorplan.py').read_text()
    found = {}
    for node in ast.parse(source).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in names:
                found[node.targets[0].id] = ast.literal_eval(node.value)
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f'check_utilization: FAIL (check_floorplan.py defines no {", ".join(missing)})')
    return found


constants = placement_constants(['TARGET_UTILIZATION', 'UTILIZATION_TOLERANCE'])
target = constants['TARGET_UTILIZATION']
tolerance = constants['UTILIZATION_TOLERANCE']

tech = Tech()
design = Design(tech)
design.evalTclString(f'source {args.settings}')
fill_cells = set(design.evalTclString('expr {[info exists fill_cells] ? $fill_cells : ""}').split())
failures = []


def verdict(ok, what):
    print(('PASS ' if ok else 'FAIL ') + what)
    if not ok:
        failures.append(what)


def load(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f'check_utilization: FAIL (no database {path})')
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f'check_utilization: FAIL (no design in {path})')
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def cell_area(block, keep):
    return sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in block.getInsts() if keep(inst.getMaster()))


def outline(block):
    core = block.getCoreArea()
    boxes = sorted((b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
                   for b in block.getBlockages()
                   if b.getBBox().yMin() <= core.yMin() and b.getBBox().yMax() >= core.yMax())
    return (core.xMin(), core.yMin(), core.xMax(), core.yMax()), boxes


# PLACEABLE AREA
# Core less the column keep-outs (macros, halos and column gaps), which span the core's height. The
# keep-out in strip E steers placement and is not taken off.
scan_block = load(args.scan_db)
core = scan_block.getCoreArea()
blockages = [blockage.getBBox() for blockage in scan_block.getBlockages()
             if blockage.getBBox().yMin() <= core.yMin() and blockage.getBBox().yMax() >= core.yMax()]
blocked = sum(area(scan_block, box) for box in blockages)
placeable = area(scan_block, core) - blocked
overlaps = [(a, b) for index, a in enumerate(blockages) for b in blockages[index + 1:]
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()]
verdict(not overlaps, f'floorplan: {len(blockages)} blockages without overlap, so their areas add up')

# STARTING
# After scan replacement, before taps and repair: every standard cell counts
start_area = cell_area(scan_block, lambda master: not master.isBlock())
start = start_area / placeable

# FINAL
# Taps and fill are left out; buffers, clock tree, tie cells and antenna diodes count
final_block = load(args.db)
verdict(outline(final_block) == outline(scan_block), f'floorplan: {args.db} has the core and blockages of {args.scan_db}')


def placed_logic(master):
    return not master.isBlock() and master.getType() not in ('CORE_WELLTAP', 'CORE_SPACER') \
        and master.getName() not in fill_cells


final_area = cell_area(final_block, placed_logic)
final = final_area / placeable

print(f'{"figure":<10} {"cell um2":>10} {"placeable um2":>14} {"utilization":>12} {"target":>8}  database')
print(f'{"starting":<10} {start_area:>10.0f} {placeable:>14.0f} {100 * start:>11.2f}% {100 * target:>7.0f}%  {args.scan_db}')
print(f'{"final":<10} {final_area:>10.0f} {placeable:>14.0f} {100 * final:>11.2f}% {"":>8}  {args.db}')
verdict(abs(start - target) <= tolerance,
        f'starting utilization {100 * start:.2f}% within {100 * tolerance:.0f} points of {100 * target:.0f}%')

print(f'check_utilization: {"FAIL" if failures else "PASS"} ({len(failures)} failed)')
sys.exit(1 if failures else 0)
