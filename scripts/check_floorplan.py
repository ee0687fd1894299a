import argparse
import math
import pathlib
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# SPECIFICATION
DIE_AREA_MAX = 3847948.0                   # um2, fixed at RTL freeze
CORE_SIZE = (2467.44, 1542.24)             # um
FREEZE_UTILIZATION = 46.10                 # percent of the first floorplan's placeable area
UTILIZATION_TOLERANCE = 0.01               # percentage points, the floorplan report's rounding
MACRO_ROWS = {
    'north': ['u_sram_r', 'u_sram_m0', 'u_sram_m1'],
    'middle': ['u_sram_w0', 'u_sram_w1'],
    'south': ['u_sram_v0', 'u_sram_v1', 'u_sram_w2'],
}
MIDDLE_ROW_ALIGN = 'at 406.87 1788.67'        # macro centres, um
MACRO_ORIENT = 'R0'
MACRO_GAP = 60.0                           # between facing short edges, and beside an outer used one
MIN_STREET = 110.0                         # about 124 um each, halos included
MIN_CHANNEL = 45.0
CHANNEL_ROWS = 3                           # placement rows beside the south row's write ports (floorplan note)
MAX_HALO = 5.0                             # leaves two bands of about 25 um in a 60 um gap
MIN_BAND = 20.0                            # open row beside the halo at a used pin's height
PIN_SIDES = {
    'west': ['clk_core', 'rst_core_n', 'rx_data[*]', 'rx_valid', 'ref_data[*]', 'ref_tag', 'ref_valid',
             'ref_ready', 'scan_en', 'test_mode', 'scan_in_core[*]', 'scan_out_core[*]'],
    'east': ['out_data[*]', 'out_tag', 'out_valid'],
    'north': ['clk_dec', 'rst_dec_n', 'pt_in_valid', 'pt_in_data[*]', 'pt_credit_out[*]', 'scan_in_dec',
              'scan_out_dec'],
    'south': ['pt_out_valid', 'pt_out_data[*]', 'pt_credit_in[*]'],
}
ROUTING_LAYERS = ('met1', 'met5')
POWER_LAYERS = {'met4', 'met5'}
SCAN_CHAINS = {'scan_in_core': ('clk_core', 16), 'scan_in_dec': ('clk_dec', 1)}

parser = argparse.ArgumentParser()
parser.add_argument('--settings', required=True)
parser.add_argument('--scan-db', required=True)
parser.add_argument('--db', required=True)
parser.add_argument('--report', required=True)
parser.add_argument('--signoff', required=True)
parser.add_argument('--sources', required=True)
args = parser.parse_args()

failures = []


def verdict(ok, what):
    print(('PASS ' if ok else 'FAIL ') + what)
    if not ok:
        failures.append(what)


def stop(reason):
    print(f'FAIL {reason}')
    sys.exit(f'check_floorplan: FAIL ({reason})')


def port_base(pattern):
    return pattern[:-3] if pattern.endswith('[*]') else pattern


def side_of(name):
    base = re.sub(r'\[\d+\]$', '', name)
    for side, patterns in PIN_SIDES.items():
        if base in map(port_base, patterns):
            return side
    return None


# SETTINGS
for path in (args.settings, args.scan_db, args.db, args.report, args.signoff, args.sources):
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


def setting(name):
    return tcl(f'set {name}')


def setting_number(name):
    try:
        return float(setting(name))
    except ValueError:
        stop(f'{args.settings} sets {name} to "{setting(name)}", not a number')


def setting_words(script):
    return tcl(f'join [concat {{*}}{script}] " "').split()


tcl(f'source {args.settings}')
try:
    core_size = tuple(float(value) for value in setting('core_size').split())
except ValueError:
    stop(f'{args.settings} sets core_size to "{setting("core_size")}", not two numbers')
freeze = setting_number('freeze_utilization')
verdict(core_size == CORE_SIZE and abs(freeze - FREEZE_UTILIZATION) < 1e-9,
        f'settings: core {core_size[0]:.2f} x {core_size[1]:.2f} um, {freeze:.2f}% utilization at freeze')
rows_set = {row: [name.split('.')[0] for name in setting_words(f'[dict get $macro_rows {row}]')]
            for row in setting_words('[dict keys $macro_rows]')}
verdict(rows_set == MACRO_ROWS,
        f'settings: macro rows {"; ".join(row + " " + " ".join(names) for row, names in rows_set.items())}')
verdict(setting('middle_row_align') == MIDDLE_ROW_ALIGN, f'settings: middle row aligned {setting("middle_row_align")}')
macro_gap = setting_number('macro_gap')
channel = setting_number('south_channel')
halo_um = setting_number('macro_halo')
verdict(macro_gap >= MACRO_GAP and channel >= MIN_CHANNEL and 0 < halo_um <= MAX_HALO,
        f'settings: gap {macro_gap} um, channel {channel} um, halo {halo_um} um')
channel_rows = setting_number('channel_rows')
verdict(channel_rows == CHANNEL_ROWS,
        f'settings: {channel_rows:g} channel rows open to placement')
channel_rows = int(channel_rows)
for side, patterns in PIN_SIDES.items():
    listed = setting_words(f'[dict get $pin_sides {side}]')
    verdict(sorted(listed) == sorted(patterns), f'settings: {side} pins {" ".join(listed)}')
layers = (setting('min_routing_layer'), setting('max_routing_layer'))
verdict(layers == ROUTING_LAYERS, f'settings: routing layers {layers[0]} to {layers[1]}')
verdict(set(setting('power_layers').split()) == POWER_LAYERS, f'settings: power on {setting("power_layers")}')
chains = {'scan_in_core': setting_number('scan_core_chains'), 'scan_in_dec': setting_number('scan_dec_chains')}
verdict(chains == {prefix: count for prefix, (_, count) in SCAN_CHAINS.items()},
        f'settings: {chains["scan_in_core"]:.0f} core scan chains, {chains["scan_in_dec"]:.0f} decoder scan chain')
corridor_width = setting_number('corridor_width')
band_reach = setting_number('band_reach')


# DATABASES
def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f'no design in {path}')
    return db


db = load(args.db)
block = db.getChip().getBlock()
tech_db = db.getTech()
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def dbu(value):
    return int(round(value * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


core = corners(block.getCoreArea())
die = corners(block.getDieArea())
rows = [corners(row.getBBox()) for row in block.getRows()]
if not rows:
    stop(f'no rows in {args.db}')
row_height = min(row[3] - row[1] for row in rows)
hard = [corners(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
soft = [corners(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
halo = dbu(halo_um)
tolerance = dbu(0.5)

# OUTLINE
die_area = microns(die[2] - die[0]) * microns(die[3] - die[1])
verdict(die_area <= DIE_AREA_MAX,
        f'outline: die {microns(die[2] - die[0]):.2f} x {microns(die[3] - die[1]):.2f} um, {die_area:.0f} um2 '
        f'(at most {DIE_AREA_MAX:.0f})')
verdict((core[2] - core[0], core[3] - core[1]) == tuple(dbu(size) for size in CORE_SIZE),
        f'outline: core {microns(core[2] - core[0]):.2f} x {microns(core[3] - core[1]):.2f} um')

# MACROS
macros = {inst.getName().split('.')[0]: inst for inst in block.getInsts() if inst.getMaster().isBlock()}
expected = sorted(name for names in MACRO_ROWS.values() for name in names)
verdict(sorted(macros) == expected, f'macros: {" ".join(sorted(macros))}')
if sorted(macros) != expected:
    stop('the macro list differs, so the arrangement cannot be checked')
boxes = {name: corners(inst.getBBox()) for name, inst in macros.items()}
for name in expected:
    inst, box = macros[name], boxes[name]
    inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
    verdict(inst.getOrient() == MACRO_ORIENT and inst.getPlacementStatus() in ('FIRM', 'LOCKED') and inside,
            f'macro: {name} {inst.getOrient()} {inst.getPlacementStatus()} at '
            f'({microns(box[0]):.2f} {microns(box[1]):.2f}){"" if inside else " outside the core"}')

# ROWS OF MACROS
# Macros whose heights overlap form a row; rows run north to south, members west to east
found = []
for name in sorted(macros, key=lambda name: -boxes[name][1]):
    if found and boxes[name][3] > boxes[found[-1][-1]][1]:
        found[-1].append(name)
    else:
        found.append([name])
found = [sorted(members, key=lambda name: boxes[name][0]) for members in found]
verdict(len(found) == len(MACRO_ROWS), f'rows: {len(found)} rows of macros')
for (row, names), members in zip(MACRO_ROWS.items(), found):
    verdict(members == names, f'rows: {row} row at y {microns(boxes[members[0]][1]):.2f} um holds {" ".join(members)}')
north, middle, south = (MACRO_ROWS[row] for row in ('north', 'middle', 'south'))
north_edge = max(core[3] - boxes[name][3] for name in north)
verdict(0 <= north_edge < row_height, f'rows: north row {microns(north_edge):.2f} um under the core\'s north edge')
south_street = min(boxes[name][1] for name in middle) - max(boxes[name][3] for name in south)
north_street = min(boxes[name][1] for name in north) - max(boxes[name][3] for name in middle)
verdict(min(south_street, north_street) >= dbu(MIN_STREET),
        f'streets: south {microns(south_street):.2f} um, north {microns(north_street):.2f} um '
        f'(at least {MIN_STREET:.0f})')


# GAPS
def tied(net):
    return any(iterm.isOutputSignal() and 'conb' in iterm.getInst().getMaster().getName() for iterm in net.getITerms())


def used_pins(name, side):
    # Heights of the driven signal pins on one short edge
    box = boxes[name]
    heights = []
    for iterm in macros[name].getITerms():
        net = iterm.getNet()
        if iterm.getSigType() not in ('SIGNAL', 'CLOCK') or net is None or tied(net):
            continue
        pin = corners(iterm.getBBox())
        if (side == 'west' and pin[0] == box[0]) or (side == 'east' and pin[2] == box[2]):
            heights.append((pin[1] + pin[3]) // 2)
    return sorted(heights)


used = {(name, side): used_pins(name, side) for name in expected for side in ('west', 'east')}
corridor_x0 = core[2] - dbu(corridor_width)
# A space narrower than two gaps beside a short edge is a gap; wider ones are the opening and the row ends
gaps = []
for row, names in MACRO_ROWS.items():
    west_sides = [(None, core[0])] + [(name, boxes[name][2]) for name in names]
    east_sides = [(name, boxes[name][0]) for name in names] + [(None, core[2])]
    for (west_name, west_x), (east_name, east_x) in zip(west_sides, east_sides):
        width = east_x - west_x
        if west_name and east_name:
            verdict(width >= dbu(MACRO_GAP), f'gap: {west_name} east to {east_name} west {microns(width):.2f} um')
        else:
            name, side = (east_name, 'west') if east_name else (west_name, 'east')
            if used[(name, side)]:
                verdict(width >= dbu(MACRO_GAP),
                        f'gap: {name} {side} edge (used) {microns(width):.2f} um to the core edge')
        if width < dbu(2 * MACRO_GAP):
            gaps.append((west_name, west_x, east_name, east_x))
# The opening lies between the middle row's first and last macros. The first stands at the row's west end,
# and the last leaves engine 1 a strip of up to four gaps before the corridor.
opening = boxes[middle[-1]][0] - boxes[middle[0]][2]
west_end = boxes[middle[0]][0] - core[0]
east_end = corridor_x0 - boxes[middle[-1]][2]
verdict(opening > max(west_end, east_end, dbu(2 * MACRO_GAP)) and west_end < dbu(2 * MACRO_GAP)
        and east_end <= dbu(4 * MACRO_GAP),
        f'rows: middle row opening {microns(opening):.2f} um between its macros, {microns(west_end):.2f} um free '
        f'in the west and {microns(east_end):.2f} um before the corridor')
intruders = [name for name, box in boxes.items() if box[2] > corridor_x0]
verdict(not intruders, f'corridor: {microns(corridor_x0):.2f} to {microns(core[2]):.2f} um holds '
        f'{" ".join(intruders) if intruders else "no macro"}')

# HALOS
for name in expected:
    box = boxes[name]
    kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    covered = any(b[0] <= kept[0] and b[1] <= kept[1] and b[2] >= kept[2] and b[3] >= kept[3] for b in hard)
    under = [row for row in rows if overlap(row, kept)]
    verdict(covered and not under, f'halo: {name} under a {halo_um} um hard blockage, {len(under)} rows beneath')


# GAP BANDS
def row_at(x0, x1, y):
    return [row for row in rows if row[1] <= y < row[3] and row[0] <= x0 + tolerance and row[2] >= x1 - tolerance]


unused = [name for name in expected if not used[(name, 'west')] and not used[(name, 'east')]]
verdict(not unused, f'band: every macro has used pins on a short edge{": not " + " ".join(unused) if unused else ""}')
for name in expected:
    box = boxes[name]
    for side in ('west', 'east'):
        heights = used[(name, side)]
        if not heights:
            continue
        x0, x1 = ((box[0] - halo - dbu(MIN_BAND), box[0] - halo) if side == 'west'
                  else (box[2] + halo, box[2] + halo + dbu(MIN_BAND)))
        closed = []
        for y in heights:
            pin_rows = row_at(x0, x1, y)
            if not pin_rows or any(overlap((x0, row[1], x1, row[3]), b) for row in pin_rows for b in hard + soft):
                closed.append(f'{microns(y):.2f}')
        verdict(not closed, f'band: {name} {side} edge, {len(heights)} used pins from {microns(heights[0]):.2f} to '
                f'{microns(heights[-1]):.2f} um on rows open for {MIN_BAND:.0f} um'
                f'{" except at " + " ".join(closed) if closed else ""}')


# SOFT BLOCKAGES
# A gap between two macros is split at its middle between their edges, and an outer gap belongs to its one
# edge. Every row of a side farther than band_reach from that edge's used pins must lie under a soft blockage.
def covered(x0, x1, y):
    spans = sorted((max(b[0], x0), min(b[2], x1)) for b in soft if b[1] <= y < b[3] and b[0] < x1 and b[2] > x0)
    reach = x0
    for start, end in spans:
        if start > reach + tolerance:
            return False
        reach = max(reach, end)
    return reach >= x1 - tolerance


verdict(gaps, f'soft blockage: {len(gaps)} gaps narrower than {2 * MACRO_GAP:.0f} um beside short edges')
for west_name, west_x, east_name, east_x in gaps:
    x0 = west_x + (halo if west_name else 0)
    x1 = east_x - (halo if east_name else 0)
    middle_x = (x0 + x1) // 2
    sides = []
    if west_name:
        sides.append((west_name, 'east', x0, middle_x if east_name else x1))
    if east_name:
        sides.append((east_name, 'west', middle_x if west_name else x0, x1))
    for name, side, side_x0, side_x1 in sides:
        box = boxes[name]
        heights = used[(name, side)]
        spare = [row for row in rows if row[0] < side_x1 and row[2] > side_x0 and row[1] >= box[1] and row[3] <= box[3]
                 and all(row[3] < y - dbu(band_reach) or row[1] > y + dbu(band_reach) for y in heights)]
        bare = [row for row in spare
                if not covered(max(row[0], side_x0), min(row[2], side_x1), (row[1] + row[3]) // 2)]
        verdict(not bare, f'soft blockage: {name} {side} side of the gap, {len(spare) - len(bare)} of {len(spare)} '
                f'rows outside the bands covered')

# CHANNEL
south_y = min(boxes[name][1] for name in south)
verdict(south_y - core[1] >= dbu(MIN_CHANNEL), f'channel: {microns(south_y - core[1]):.2f} um under the south row')
for name in south:
    box = boxes[name]
    slots = math.floor((box[1] - halo - core[1]) / row_height)
    under = sorted({row[1] for row in rows if row[0] <= box[0] and row[2] >= box[2] and row[3] <= box[1] - halo})
    top = under[-channel_rows:]
    free = [y for y in top if not any(overlap((box[0], y, box[2], y + row_height), b) for b in hard + soft)]
    verdict(len(under) == slots and len(free) == channel_rows,
            f'channel: {len(under)} rows of {slots} under {name}, {len(free)} of {channel_rows} beside the halo open '
            f'to placement')

# PINS
misplaced = []
outside = []
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ('POWER', 'GROUND')]
for bterm in ports:
    side = side_of(bterm.getName())
    pins = bterm.getBPins()
    if side is None or not pins:
        misplaced.append(f'{bterm.getName()} (no side or unplaced)')
        continue
    box = corners(pins[0].getBBox())
    edge = {'west': box[0] == die[0], 'east': box[2] == die[2], 'north': box[3] == die[3], 'south': box[1] == die[1]}
    if not edge[side]:
        misplaced.append(f'{bterm.getName()} (wants {side})')
    if side in ('north', 'south') and not (corridor_x0 <= box[0] and box[2] <= core[2]):
        outside.append(bterm.getName())
verdict(ports and not misplaced,
        f'pins: each of {len(ports)} ports on its edge{": " + ", ".join(misplaced[:8]) if misplaced else ""}')
verdict(not outside, f'pins: north and south pins over the corridor{": " + ", ".join(outside[:8]) if outside else ""}')

# LAYERS
routing = [layer.getName() for layer in tech_db.getLayers() if layer.getType() == 'ROUTING']
verdict(routing[:6] == ['li1', 'met1', 'met2', 'met3', 'met4', 'met5'], f'layers: routing stack {" ".join(routing)}')
stripes = {}
for net_name in ('VDD', 'VSS'):
    net = block.findNet(net_name)
    for swire in net.getSWires() if net else []:
        for wire in swire.getWires():
            if not wire.isVia() and wire.getWireShapeType() == 'STRIPE':
                stripes.setdefault(wire.getTechLayer().getName(), []).append((net_name, corners(wire)))
verdict(set(stripes) == POWER_LAYERS, f'power: straps on {" ".join(sorted(stripes))}')


def straps_in(x0, y0, x1, y1):
    return {net for net, wire in stripes.get('met4', [])
            if wire[0] >= x0 and wire[2] <= x1 and wire[1] < y1 and wire[3] > y0}


bare = [name for name in south
        if straps_in(boxes[name][0], core[1], boxes[name][2], boxes[name][1] - halo) != {'VDD', 'VSS'}]
for west_name, west_x, east_name, east_x in gaps:
    name = west_name or east_name
    if straps_in(west_x, boxes[name][1], east_x, boxes[name][3]) != {'VDD', 'VSS'}:
        bare.append(f'gap {west_name or "core"}-{east_name or "core"}')
verdict(not bare, f'power: met4 VDD and VSS straps in the channel under every south macro and in every gap'
        f'{": missing at " + ", ".join(bare) if bare else ""}')

# POWER ENTRY
try:
    with open(args.signoff, 'rb') as handle:
        configured = tomllib.load(handle).get('power', {}).get('sources', {})
    with open(args.sources, 'rb') as handle:
        written = tomllib.load(handle)['sources']
except (tomllib.TOMLDecodeError, KeyError) as error:
    stop(f'power sources unreadable: {error}')
for net in ('VDD', 'VSS'):
    points = [[layer, round(x, 2), round(y, 2)] for layer, x, y in configured.get(net, [])]
    expected_points = [[layer, round(x, 2), round(y, 2)] for layer, x, y in written.get(net, [])]
    verdict(points and sorted(points) == sorted(expected_points),
            f'power: {len(points)} {net} sources in {args.signoff} match the {len(expected_points)} strap ends '
            f'of this layout')


# SCAN CHAINS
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


def clock_root(inst):
    # Clock port of a flop, traced back through clock gates, buffers and inverters
    net = inst.findITerm('CLK').getNet()
    for _ in range(100):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        gate = drivers[0].getInst()
        master = gate.getMaster().getName()
        if 'dlclkp' in master:
            net = gate.findITerm('CLK').getNet()
        elif re.search(r'__(clk)?(buf|inv)', master):
            net = gate.findITerm('A').getNet()
        else:
            return None
    return None


on_chain = set()
for prefix, (clock, count) in SCAN_CHAINS.items():
    ins = [b for b in block.getBTerms() if re.fullmatch(re.escape(prefix) + r'(\[\d+\])?', b.getName())]
    lengths = []
    strays = set()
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
                if clock_root(inst) != clock:
                    strays.add(inst.getName())
                length = max(length, 0) + 1
        lengths.append(length)
    complete = bool(lengths) and all(length > 0 for length in lengths)
    balanced = complete and max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths))
    verdict(len(ins) == count and complete, f'scan: {prefix} starts {len(ins)} of {count} chains, lengths {lengths}')
    verdict(balanced, f'scan: {prefix} chains balanced')
    verdict(not strays, f'scan: every flop on the {prefix} chains is clocked by {clock}'
            f'{": not " + ", ".join(sorted(strays)[:8]) if strays else ""}')
flops = [inst.getName() for inst in block.getInsts() if re.search(r'__(sdf|sedf)', inst.getMaster().getName())
         and inst.findITerm('SCD') is not None]
unchained = [name for name in flops if name not in on_chain]
verdict(flops and not unchained, f'scan: {len(flops)} scan flops, {len(unchained)} off every chain')

# UTILIZATION
# Standard-cell area after scan replacement over the row area, as the floorplan reports it
report = {}
for line in pathlib.Path(args.report).read_text().splitlines():
    key, _, value = line.partition(' ')
    if key in ('utilization_pct', 'freeze_utilization_pct'):
        try:
            report[key] = float(value)
        except ValueError:
            stop(f'{args.report}: cannot read "{line}"')
for key in ('utilization_pct', 'freeze_utilization_pct'):
    if key not in report:
        stop(f'{args.report} has no {key}')
scan_block = load(args.scan_db).getChip().getBlock()
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in scan_block.getInsts() if not inst.getMaster().isBlock())
scan_rows = [corners(row.getBBox()) for row in scan_block.getRows()]
if not scan_rows:
    stop(f'no rows in {args.scan_db}')
row_area = sum(microns(row[2] - row[0]) * microns(row[3] - row[1]) for row in scan_rows)
own = 100 * cell_area / row_area
verdict(abs(own - report['utilization_pct']) <= UTILIZATION_TOLERANCE
        and abs(report['freeze_utilization_pct'] - FREEZE_UTILIZATION) < 1e-9,
        f'utilization: {own:.2f}% ({cell_area:.0f} um2 over {row_area:.0f} um2 of rows), the floorplan reports '
        f'{report["utilization_pct"]:.2f}%; {report["freeze_utilization_pct"]:.2f}% of the first floorplan at freeze')

print(f'check_floorplan: {"FAIL" if failures else "PASS"} ({len(failures)} failed)')
sys.exit(1 if failures else 0)
