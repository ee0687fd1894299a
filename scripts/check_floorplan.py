import argparse
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# PLAN TARGETS
TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.6
MACRO_HALO = 10.0
MIN_COLUMN_GAP = 20.0
COLUMNS = [['u_sram_v0', 'u_sram_v1'], ['u_sram_w0', 'u_sram_w2'],
           ['u_sram_r', 'u_sram_w1'], ['u_sram_m0', 'u_sram_m1']]
PORT0_EAST = {'u_sram_w1'}
PIN_SIDES = {
    'west': ['clk_core', 'rst_core_n', 'rx_data[*]', 'rx_valid', 'ref_data[*]', 'ref_tag', 'ref_valid',
             'ref_ready', 'scan_en', 'test_mode', 'scan_in_core[*]', 'scan_out_core[*]'],
    'east': ['out_data[*]', 'out_tag', 'out_valid'],
    'north': ['clk_dec', 'rst_dec_n', 'pt_in_data[*]', 'pt_in_valid', 'pt_credit_out[*]', 'scan_in_dec',
              'scan_out_dec'],
    'south': ['pt_out_data[*]', 'pt_out_valid', 'pt_credit_in[*]'],
}
ROUTING_LAYERS = ('met1', 'met5')
POWER_LAYERS = {'met4', 'met5'}
SCAN_CHAINS = {'scan_in_core': 16, 'scan_in_dec': 1}

parser = argparse.ArgumentParser()
parser.add_argument('--settings', required=True)
parser.add_argument('--scan-db', required=True)
parser.add_argument('--db', required=True)
parser.add_argument('--signoff', required=True)
parser.add_argument('--sources', required=True)
args = parser.parse_args()

failures = []


def verdict(ok, what):
    print(('PASS ' if ok else 'FAIL ') + what)
    if not ok:
        failures.append(what)


def port_base(pattern):
    return pattern[:-3] if pattern.endswith('[*]') else pattern


def side_of(name):
    base = re.sub(r'\[\d+\]$', '', name)
    for side, patterns in PIN_SIDES.items():
        if base in map(port_base, patterns):
            return side
    return None


# SETTINGS
tech = Tech()
design = Design(tech)
design.evalTclString(f'source {args.settings}')


def setting(name):
    return design.evalTclString(f'set {name}')


def setting_list(script):
    return design.evalTclString(f'join {script} "\\n"').split('\n')


utilization = float(setting('target_utilization'))
verdict(abs(utilization - TARGET_UTILIZATION) < 1e-9,
        f'settings: starting utilization {utilization} against the plan\'s {TARGET_UTILIZATION}')
verdict(abs(float(setting('aspect_ratio')) - ASPECT_RATIO) < 1e-9, f'settings: aspect ratio {setting("aspect_ratio")}')
verdict(abs(float(setting('macro_halo')) - MACRO_HALO) < 1e-9, f'settings: macro halo {setting("macro_halo")} um')
verdict(float(setting('column_end_gap')) >= MIN_COLUMN_GAP, f'settings: column end gap {setting("column_end_gap")} um')
columns = [[name.split('.')[0] for name in column.split()] for column in setting_list('$macro_columns')]
verdict(columns == COLUMNS, f'settings: macro columns {columns}')
east = {name.split('.')[0] for name in setting('port0_east').split()}
verdict(east == PORT0_EAST, f'settings: port 0 faces east on {sorted(east)}')
for side, patterns in PIN_SIDES.items():
    listed = setting_list(f'[dict get $pin_sides {side}]')
    listed = [item for line in listed for item in line.split()]
    verdict(sorted(listed) == sorted(patterns), f'settings: {side} pins {listed}')
layers = (setting('min_routing_layer'), setting('max_routing_layer'))
verdict(layers == ROUTING_LAYERS, f'settings: routing layers {layers[0]} to {layers[1]}')
verdict(set(setting('power_layers').split()) == POWER_LAYERS, f'settings: power on {setting("power_layers")}')
chains = {'scan_in_core': int(setting('scan_core_chains')), 'scan_in_dec': int(setting('scan_dec_chains'))}
verdict(chains == SCAN_CHAINS, f'settings: scan chains {chains}')


# DATABASES
def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


# Starting utilization is measured after scan replacement, before taps and repair
scan_db = load(args.scan_db)
block = scan_db.getChip().getBlock()
cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
core = block.getCoreArea()
# Placeable area is the core less the column keep-outs, which span its height; the keep-out in strip E
# only steers placement
blocked = sum(area(block, blockage.getBBox()) for blockage in block.getBlockages()
              if blockage.getBBox().yMin() <= core.yMin() and blockage.getBBox().yMax() >= core.yMax())
placeable = area(block, core) - blocked
measured = cell_area / placeable
verdict(abs(measured - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
        f'floorplan: starting utilization {100 * measured:.2f}% ({cell_area:.0f} um2 over {placeable:.0f} um2)')
core_ratio = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
verdict(abs(core_ratio - ASPECT_RATIO) < 0.01, f'floorplan: core aspect ratio {core_ratio:.3f}')

db = load(args.db)
block = db.getChip().getBlock()
tech_db = db.getTech()
core = block.getCoreArea()
die = block.getDieArea()
blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
halo = int(round(MACRO_HALO * block.getDbUnitsPerMicron()))
macros = {inst.getName().split('.')[0]: inst for inst in block.getInsts() if inst.getMaster().isBlock()}
verdict(sorted(macros) == sorted(name for column in COLUMNS for name in column), f'macros: {len(macros)} present')

# Keep-outs and columns
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    covered = any(b.xMin() <= box.xMin() - halo and b.xMax() >= box.xMax() + halo and
                  b.yMin() <= core.yMin() and b.yMax() >= core.yMax() for b in blockages)
    verdict(covered, f'keep-out: {name} with its halos and column gaps is under a hard blockage')
    verdict(inst.getPlacementStatus() in ('FIRM', 'LOCKED', 'COVER'), f'macro: {name} is fixed')
previous_x = None
for index, column in enumerate(COLUMNS):
    top, bottom = macros[column[0]], macros[column[1]]
    same_x = top.getBBox().xMin() == bottom.getBBox().xMin()
    ordered = top.getBBox().yMin() > bottom.getBBox().yMax()
    gap = microns(block, top.getBBox().yMin() - bottom.getBBox().yMax())
    south = microns(block, bottom.getBBox().yMin() - core.yMin())
    north = microns(block, core.yMax() - top.getBBox().yMax())
    west_to_east = previous_x is None or top.getBBox().xMin() > previous_x
    previous_x = top.getBBox().xMin()
    verdict(same_x and ordered and west_to_east, f'column {index + 1}: {column[0]} over {column[1]}, west to east')
    verdict(min(gap, south, north) >= MIN_COLUMN_GAP,
            f'column {index + 1}: gaps {south:.1f} / {gap:.1f} / {north:.1f} um')

# Orientation: the long edges face east and west, and port 0 faces the side the plan gives
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    upright = (box.yMax() - box.yMin()) > (box.xMax() - box.xMin())
    pin = inst.findITerm('dout0[0]').getBBox()
    west = (pin.xMin() + pin.xMax()) < (box.xMin() + box.xMax())
    want_west = name not in PORT0_EAST
    verdict(upright and west == want_west,
            f'orientation: {name} {inst.getOrient()}, port 0 faces {"west" if west else "east"}')

# Pins
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ('POWER', 'GROUND'):
        continue
    side = side_of(bterm.getName())
    pins = bterm.getBPins()
    if side is None or not pins:
        misplaced.append(f'{bterm.getName()} (no side or unplaced)')
        continue
    box = pins[0].getBBox()
    found = {'west': box.xMin() == die.xMin(), 'east': box.xMax() == die.xMax(),
             'north': box.yMax() == die.yMax(), 'south': box.yMin() == die.yMin()}
    if not found[side]:
        misplaced.append(f'{bterm.getName()} (wants {side})')
verdict(not misplaced, f'pins: every port on its edge{": " + ", ".join(misplaced[:8]) if misplaced else ""}')

strip_e_x0 = max(b.xMax() for b in blockages if b.yMin() <= core.yMin() and b.yMax() >= core.yMax())
outside = [bterm.getName() for bterm in block.getBTerms()
           if side_of(bterm.getName()) in ('north', 'south') and bterm.getBPins()
           and bterm.getBPins()[0].getBBox().xMin() < strip_e_x0]
verdict(not outside, f'pins: north and south pins lie over strip E{": " + ", ".join(outside[:8]) if outside else ""}')

# Layers
routing = [layer.getName() for layer in tech_db.getLayers() if layer.getType() == 'ROUTING']
verdict(routing[:6] == ['li1', 'met1', 'met2', 'met3', 'met4', 'met5'], f'layers: routing stack {routing}')
supply_layers = set()
for net_name in ('VDD', 'VSS'):
    net = block.findNet(net_name)
    for swire in net.getSWires() if net else []:
        for wire in swire.getWires():
            long_edge = max(wire.xMax() - wire.xMin(), wire.yMax() - wire.yMin())
            if not wire.isVia() and wire.getTechLayer().getName() != 'met1' and long_edge > 100 * halo:
                supply_layers.add(wire.getTechLayer().getName())
verdict(supply_layers == POWER_LAYERS, f'power: straps on {sorted(supply_layers)}')

# Power entry as configured for sign-off
with open(args.signoff, 'rb') as handle:
    configured = tomllib.load(handle).get('power', {}).get('sources', {})
with open(args.sources, 'rb') as handle:
    written = tomllib.load(handle)['sources']
for net in ('VDD', 'VSS'):
    points = [[layer, round(x, 2), round(y, 2)] for layer, x, y in configured.get(net, [])]
    expected = [[layer, round(x, 2), round(y, 2)] for layer, x, y in written.get(net, [])]
    verdict(points and sorted(points) == sorted(expected),
            f'power: {len(points)} {net} sources in {args.signoff} match the strap ends of this layout')


# Scan chains
def is_buffer(inst):
    return re.search(r'__(clk)?buf_\d+$', inst.getMaster().getName()) is not None


def scan_next(net, out_name):
    # Next chain element after a net, looking through buffers; 'out' at the chain's scan output
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(b.getName() == out_name for b in net.getBTerms()):
            return 'out', None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == 'SCD' or (pin == 'D' and 'dlx' in inst.getMaster().getName()):
                return inst, inst.findITerm('Q').getNet()
            if is_buffer(inst):
                output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                pending.append(output.getNet())
    return None, None


on_chain = set()
for prefix, count in SCAN_CHAINS.items():
    ins = [b for b in block.getBTerms() if re.fullmatch(re.escape(prefix) + r'(\[\d+\])?', b.getName())]
    lengths = []
    for bterm in ins:
        out_name = bterm.getName().replace('scan_in', 'scan_out')
        net = bterm.getNet()
        length = -1
        for _ in range(1000000):
            inst, net = scan_next(net, out_name)
            if inst == 'out':
                length = max(length, 0)
                break
            if inst is None:
                length = -1
                break
            if 'dlx' not in inst.getMaster().getName():
                on_chain.add(inst.getName())
                length = max(length, 0) + 1
        lengths.append(length)
    complete = all(length > 0 for length in lengths)
    balanced = complete and max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths))
    verdict(len(ins) == count and complete, f'scan: {len(ins)} chains from {prefix}, lengths {lengths}')
    verdict(balanced, f'scan: {prefix} chains balanced')
flops = [inst.getName() for inst in block.getInsts() if re.search(r'__(sdf|sedf)', inst.getMaster().getName())
         and inst.findITerm('SCD') is not None]
unchained = [name for name in flops if name not in on_chain]
verdict(flops and not unchained, f'scan: {len(flops)} scan flops, {len(unchained)} off every chain')

print(f'check_floorplan: {"FAIL" if failures else "PASS"} ({len(failures)} failed)')
sys.exit(1 if failures else 0)
