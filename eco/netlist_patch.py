import argparse
import fnmatch
import hashlib
import itertools
import json
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
SCAN_PINS = {"SCD", "SCE"}
INVERTER = "sky130_fd_sc_hd__inv_1"


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"name": match.group(1), "pins": {}, "sequential": False}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) \
                        or "clock_gating_integrated_cell" in text:
                    cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
    for cell in cells.values():
        outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
        if any(p["function"] is None for p in outputs):
            cell["sequential"] = True
        cell["evaluate"] = None if cell["sequential"] else {
            name: compile_function(p["function"]) for name, p in cell["pins"].items()
            if p["direction"] == "output"}
    return cells


def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^()*+']|\S", function)
    expression = []
    for token in tokens:
        if token in ("&", "*"):
            expression.append("&")
        elif token in ("|", "+"):
            expression.append("|")
        elif token == "!":
            expression.append("~")
        elif token in ("^", "(", ")"):
            expression.append(token)
        elif token == "1":
            expression.append("MASK")
        elif token == "0":
            expression.append("0")
        elif re.match(r"[A-Za-z_]", token):
            expression.append("v[%r]" % token)
        else:
            raise ValueError("liberty function not understood: " + function)
    return eval("lambda v: (" + " ".join(expression) + ") & MASK", {"MASK": MASK})


# NETLISTS
def plain(name):
    return name.replace("\\", "")


# Registers keep their names, but the cell type that Yosys appends may differ between revisions
def register(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", plain(name))


# A quarter of the vectors draws each input with a probability of one half, the others of 1/8, 7/8 and
# 1/32, so that a wide AND or OR is seen at both values and is not mistaken for a constant
def leaf_value(key):
    words = [int.from_bytes(hashlib.blake2b(("%d:%s" % (i, key)).encode(), digest_size=WIDTH // 32).digest(), "little")
             for i in range(5)]
    quarter = WIDTH // 4
    half = words[0]
    rare = words[0] & words[1] & words[2]
    common = words[0] | words[1] | words[2]
    rarest = rare & words[3] & words[4]
    return half | (rare << quarter) | (common << 2 * quarter) | (rarest << 3 * quarter)


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.net_names = {}

    def index(self, library, salt=""):
        self.library = library
        self.salt = salt
        self.drivers = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if direction == "input" and net is not None:
                self.drivers[net] = ("port", name)
        for name, (master, pins, directions) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions[pin] == "output":
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {"const0": 0, "const1": MASK}
        self.supports = {}

    def combinational(self, master):
        cell = self.library.get(master)
        return cell is not None and not cell["sequential"]

    def leaf(self, key):
        return leaf_value(self.salt + key)

    def value(self, net, forced=None, values=None):
        """Bit-parallel value of a net; forced maps (cell, pin) to a value read in place of the pin's net."""
        values = self.values if values is None else values
        forced = forced or {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                values[current] = self.leaf("undriven:" + str(current))
            elif driver[0] == "port":
                values[current] = self.leaf("port:" + plain(driver[1]))
            elif not self.combinational(self.cells[driver[1]][0]):
                values[current] = self.leaf("cell:%s/%s" % (register(driver[1]), driver[2]))
            else:
                _, name, pin = driver
                master, pins, directions = self.cells[name]
                inputs = [(p, n) for p, n in pins.items() if directions[p] == "input" and n is not None]
                missing = [n for p, n in inputs if (name, p) not in forced and n not in values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 2 * len(self.drivers) + 10:
                        raise RuntimeError("combinational loop through " + name)
                    continue
                arguments = {p: forced[(name, p)] if (name, p) in forced else values[n] for p, n in inputs}
                values[current] = self.library[master]["evaluate"][pin](arguments)
            stack.pop()
        return values[net]

    def support(self, net):
        """Names of the registers, ports and macro pins that a net depends on."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.supports[current] = frozenset() if current in ("const0", "const1") \
                    else frozenset(["undriven:" + str(current)])
            elif driver[0] == "port":
                self.supports[current] = frozenset(["port:" + plain(driver[1])])
            elif not self.combinational(self.cells[driver[1]][0]):
                self.supports[current] = frozenset(["cell:%s/%s" % (register(driver[1]), driver[2])])
            else:
                master, pins, directions = self.cells[driver[1]]
                inputs = [n for p, n in pins.items() if directions[p] == "input" and n is not None]
                missing = [n for n in inputs if n not in self.supports]
                if missing:
                    stack.extend(missing)
                    continue
                self.supports[current] = frozenset().union(*[self.supports[n] for n in inputs])
            stack.pop()
        return self.supports[net]

    def fan_in(self, nets):
        """Combinational cells in the fan-in of the nets."""
        seen = set()
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell" or not self.combinational(self.cells[driver[1]][0]):
                continue
            cells.add(driver[1])
            master, pins, directions = self.cells[driver[1]]
            stack.extend(n for p, n in pins.items() if directions[p] == "input" and n is not None)
        return cells

    def sinks(self, skipped_ports):
        """Data inputs of registers, latches, clock gates and macros, and output ports."""
        found = {}
        for name, (master, pins, directions) in self.cells.items():
            if self.combinational(master):
                continue
            for pin, net in pins.items():
                if directions[pin] != "input" or net is None or pin in SCAN_PINS or pin.upper().startswith("CLK"):
                    continue
                found["%s/%s" % (register(name), pin)] = (name, pin, net)
        for name, (direction, net) in self.ports.items():
            if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in skipped_ports):
                continue
            if direction == "output" and net is not None:
                found["port:" + plain(name)] = (None, name, net)
        return found


def read_base(path):
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                netlist.ports[name] = (direction.lower(), None if net == "-" else net)
            elif fields[0] == "inst":
                pins, directions = {}, {}
                for i in range(3, len(fields), 3):
                    pins[fields[i]] = fields[i + 2]
                    directions[fields[i]] = fields[i + 1].lower()
                netlist.cells[fields[1]] = (fields[2], pins, directions)
    return netlist


def read_synthesis(path, top):
    module = json.load(open(path))["modules"][top]
    netlist = Netlist()

    def net_of(bit):
        if bit in ("0", "1"):
            return "const" + bit
        if bit in ("x", "z"):
            return None
        return bit

    for name, port in module["ports"].items():
        bits = port["bits"]
        offset = port.get("offset", 0)
        for i, bit in enumerate(bits):
            label = name if len(bits) == 1 else "%s[%d]" % (name, i + offset)
            netlist.ports[label] = (port["direction"], net_of(bit))
    for name, cell in module["cells"].items():
        pins, directions = {}, {}
        for pin, bits in cell["connections"].items():
            for i, bit in enumerate(bits):
                label = pin if len(bits) == 1 else "%s[%d]" % (pin, i)
                pins[label] = net_of(bit)
                directions[label] = cell["port_directions"][pin]
        netlist.cells[name] = (cell["type"], pins, directions)
    for name, entry in module["netnames"].items():
        for i, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(entry["bits"]) == 1 else "%s[%d]" % (name, i + entry.get("offset", 0))
            if not entry.get("hide_name") or bit not in netlist.net_names:
                netlist.net_names[bit] = label
    return netlist



# PATCH
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    """New gates and nets that give the base the patched netlist's functions, copied from its cones."""

    def __init__(self, base, patched, new_registers, by_value):
        self.base = base
        self.patched = patched
        self.new_registers = new_registers
        self.by_value = by_value
        self.base_names = {plain(net): net for net in base.drivers}
        self.resolved = {}
        self.nets = []
        self.gates = []

    def new_net(self, patched_net):
        label = self.patched.net_names.get(patched_net, "")
        if label and not label.startswith("$") and plain(escaped(label)) not in self.base_names:
            name = escaped(label)
        else:
            name = "eco_net_%d" % (len(self.nets) + 1)
        self.base_names[plain(name)] = name
        self.nets.append(name)
        return name

    def pick(self, patched_net, candidates):
        label = self.patched.net_names.get(patched_net)
        for net in candidates:
            if label and plain(net) == label:
                return net
        for net in candidates:
            driver = self.base.drivers[net]
            if driver[0] == "cell" and not re.search(r"__(clk)?buf_|__dlygate", self.base.cells[driver[1]][0]):
                return net
        return candidates[0]

    def resolve(self, patched_net):
        stack = [patched_net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            value = self.patched.value(current)
            driver = self.patched.drivers.get(current)
            if driver is not None and driver[0] == "cell" and driver[1] in self.new_registers:
                self.resolved[current] = self.new_net(current)
                stack.pop()
                continue
            matches = [net for net in self.by_value.get(value, [])
                       if self.base.support(net) == self.patched.support(current)]
            if matches:
                self.resolved[current] = self.pick(current, matches)
                stack.pop()
                continue
            if driver is None or driver[0] != "cell" or not self.patched.combinational(self.patched.cells[driver[1]][0]):
                sys.exit("netlist_patch: the base has no net for %s" % self.patched.net_names.get(current, current))
            master, pins, directions = self.patched.cells[driver[1]]
            missing = [n for p, n in pins.items() if directions[p] == "input" and n is not None and n not in self.resolved]
            if missing:
                stack.extend(missing)
                continue
            output = self.new_net(current)
            self.resolved[current] = output
            connections = [(p, self.resolved[n] if directions[p] == "input" else output)
                           for p, n in sorted(pins.items()) if n is not None]
            self.gates.append(("eco_cell_%d" % (len(self.gates) + 1), master, connections))
            stack.pop()
        return self.resolved[patched_net]

    def resolve_choice(self, choice):
        """A candidate net, or its complement through a new inverter."""
        patched_net, inverted = choice
        net = self.resolve(patched_net)
        if not inverted:
            return net
        value = ~self.patched.value(patched_net) & MASK
        matches = [net for net in self.by_value.get(value, [])
                   if self.base.support(net) == self.patched.support(patched_net)]
        if matches:
            return self.pick(None, matches)
        if (net, "inverted") not in self.resolved:
            output = self.new_net(None)
            self.gates.append(("eco_cell_%d" % (len(self.gates) + 1), INVERTER, [("A", net), ("Y", output)]))
            self.resolved[(net, "inverted")] = output
        return self.resolved[(net, "inverted")]


def choice_value(patched, choice):
    patched_net, inverted = choice
    return patched.value(patched_net) ^ (MASK if inverted else 0)


def point_loads(base, point_value, cone):
    """Inputs in the cone that read the point's function, through any repair buffers."""
    loads = []
    for net, value in base.values.items():
        if value != point_value or net not in base.drivers:
            continue
        for cell, pin in base.loads.get(net, []):
            if cell not in cone:
                continue
            master, pins, directions = base.cells[cell]
            outputs = [n for p, n in pins.items() if directions[p] == "output" and n is not None]
            if all(base.value(n) == point_value for n in outputs):
                continue
            loads.append((cell, pin))
    return loads


def rectify(base, patched, changed, points, candidates):
    """Patched nets which, read at the points' loads in the changed cone, give every changed input
    its patched function. Each choice of constants at the points is simulated once, which gives
    the vectors on which that choice is allowed; a set of nets is then checked bit for bit."""
    sink_nets = [base_net for _, base_net, _ in changed]
    cone = base.fan_in(sink_nets)
    loads = [point_loads(base, value, cone) for value in points]
    if not all(loads):
        return None, loads
    allowed = {}
    for choice in itertools.product((0, MASK), repeat=len(points)):
        forced = {load: constant for constant, group in zip(choice, loads) for load in group}
        values = {"const0": 0, "const1": MASK}
        agree = MASK
        for _, base_net, patched_net in changed:
            agree &= ~(base.value(base_net, forced, values) ^ patched.value(patched_net)) & MASK
        allowed[choice] = agree
    viable = []
    for i in range(len(points)):
        ones = zeros = 0
        for choice, agree in allowed.items():
            if choice[i]:
                ones |= agree
            else:
                zeros |= agree
        viable.append([choice for choice in candidates
                       if ((choice_value(patched, choice) & ones) | (~choice_value(patched, choice) & zeros)) & MASK == MASK])
    found = []
    for nets in itertools.product(*viable):
        covered = 0
        for choice, agree in allowed.items():
            match = agree
            for constant, net in zip(choice, nets):
                match &= choice_value(patched, net) if constant else ~choice_value(patched, net)
            covered |= match
        if covered & MASK == MASK:
            found.append(nets)
    return found, loads


def apply_patch(base, patch, registers, reconnects):
    edited = Netlist()
    edited.ports = dict(base.ports)
    edited.cells = dict(base.cells)
    for name, master, connections in patch.gates + registers:
        pins = base.library[master]["pins"]
        edited.cells[name] = (master, dict(connections), {p: pins[p]["direction"] for p, _ in connections})
    for cell, pin, net in reconnects:
        master, pins, directions = edited.cells[cell]
        pins = dict(pins)
        pins[pin] = net
        edited.cells[cell] = (master, pins, directions)
    return edited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist dump of the routed database")
    parser.add_argument("--patched", required=True, help="yosys JSON of the patched synthesis")
    parser.add_argument("--points", required=True, help="report.json of the patch point search")
    parser.add_argument("--top", default="pcc")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out_*"],
                        help="outputs that scan insertion rewired, left out of the comparison")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = read_base(arguments.base)
    patched = read_synthesis(arguments.patched, arguments.top)
    base.index(library)
    patched.index(library)
    lines = []

    # CHANGED AND NEW INPUTS
    base_sinks = base.sinks(arguments.scan_ports)
    patched_sinks = patched.sinks(arguments.scan_ports)
    base_cells = {register(name): name for name in base.cells}
    changed = []
    new_registers = set()
    for key, (cell, pin, net) in sorted(patched_sinks.items()):
        if key in base_sinks:
            if base.value(base_sinks[key][2]) != patched.value(net):
                changed.append((key, base_sinks[key][2], net))
        elif cell is not None and register(cell) not in base_cells:
            new_registers.add(cell)
        else:
            sys.exit("netlist_patch: %s has no counterpart in the base" % key)
    for cell in new_registers:
        master = patched.cells[cell][0]
        if not library.get(master, {}).get("sequential"):
            sys.exit("netlist_patch: new cell %s (%s) is not a register" % (cell, master))
    for key, base_net, _ in changed:
        if key.startswith("port:"):
            sys.exit("netlist_patch: output %s changed function" % key)
    lines.append("changed register inputs: %d" % len(changed))
    lines += ["  " + key for key, _, _ in changed]
    lines.append("new registers: %d" % len(new_registers))
    lines += ["  " + cell for cell in sorted(new_registers)]

    # Every base net is indexed by its function, and a patched net whose function the base already
    # computes, over the same registers and ports, is taken from there
    by_value = {}
    for net in list(base.drivers):
        by_value.setdefault(base.value(net), []).append(net)

    def new_patch():
        patch = Patch(base, patched, new_registers, by_value)
        for cell in sorted(new_registers):
            master, pins, directions = patched.cells[cell]
            for pin, net in sorted(pins.items()):
                if net is not None and not pin.upper().startswith("CLK"):
                    patch.resolve(net)
        return patch

    # PATCH POINTS
    # The points come as registers of the patched synthesis; their outputs carry the same function in
    # the base. A changed register input is reached through new gates at the points' loads only.
    points = []
    for group in json.load(open(arguments.points))["patch_points"][:1]:
        for description in group:
            match = re.match(r"register or port (\S+)$", description)
            if not match or match.group(1) not in base_cells:
                sys.exit("netlist_patch: patch point '%s' is not a register of the base" % description)
            points.append((match.group(1), base.value(base.cells[base_cells[match.group(1)]][1]["Q"])))
    patched_cone = patched.fan_in([net for _, _, net in changed])
    candidates = [(net, inverted) for net in sorted({net for cell in patched_cone
                                                     for pin, net in patched.cells[cell][1].items()
                                                     if patched.cells[cell][2][pin] == "output" and net is not None}, key=str)
                  for inverted in (False, True)]
    found, loads = rectify(base, patched, changed, [value for _, value in points], candidates) \
        if points else (None, [])
    reconnects = []
    if found:
        costs = []
        for nets in found:
            trial = new_patch()
            for choice in nets:
                trial.resolve_choice(choice)
            costs.append((len(trial.gates), [str(choice) for choice in nets], nets))
        cost, _, nets = min(costs)
        patch = new_patch()
        lines.append("patch points: %d, %d sets of patched nets serve them, the smallest needs %d gates"
                     % (len(points), len(found), cost))
        for (name, _), choice, group in zip(points, nets, loads):
            replacement = patch.resolve_choice(choice)
            lines.append("  %s: %d loads in the changed cone read %s (%s%s)"
                         % (name, len(group), replacement, "inverse of " if choice[1] else "",
                            patched.net_names.get(choice[0], choice[0])))
            reconnects += [(cell, pin, replacement) for cell, pin in group]
    else:
        lines.append("patch points: none serve (%s); the changed inputs' cones are copied whole"
                     % ", ".join(name for name, _ in points))
        patch = new_patch()
        for key, base_net, patched_net in changed:
            cell, pin, _ = base_sinks[key]
            reconnects.append((cell, pin, patch.resolve(patched_net)))

    # NEW REGISTERS
    registers = []
    for cell in sorted(new_registers):
        master, pins, directions = patched.cells[cell]
        connections = [(pin, patch.resolve(net)) for pin, net in sorted(pins.items())
                       if net is not None and not pin.upper().startswith("CLK")]
        registers.append((escaped(cell), master, connections))

    # CHECK
    # The edited base is simulated again on other vectors, and every register, macro and port input
    # must take its patched function
    edited = apply_patch(base, patch, registers, reconnects)
    edited.index(library, salt="check:")
    patched.index(library, salt="check:")
    edited_sinks = edited.sinks(arguments.scan_ports)
    differing = [key for key, (_, _, net) in patched_sinks.items()
                 if key not in edited_sinks or edited.value(edited_sinks[key][2]) != patched.value(net)]
    lines.append("new gates: %d, new registers: %d, new nets: %d" % (len(patch.gates), len(registers), len(patch.nets)))
    lines.append("inputs checked on %d further vectors: %d, differing: %d"
                 % (WIDTH, len(patched_sinks), len(differing)))
    lines += ["  differs: " + key for key in differing]

    with open(arguments.edits, "w") as handle:
        for net in patch.nets:
            handle.write("eco_add_net {%s}\n" % net)
        for name, master, connections in patch.gates:
            handle.write("eco_add_cell %s %s {%s}\n" % (name, master, " ".join("%s {%s}" % c for c in connections)))
        for name, master, connections in registers:
            handle.write("eco_add_register {%s} %s {%s}\n" % (name, master, " ".join("%s {%s}" % c for c in connections)))
        for cell, pin, net in reconnects:
            handle.write("eco_reconnect {%s} %s {%s}\n" % (cell, pin, net))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if differing:
        sys.exit("netlist_patch: %d inputs differ from the patched netlist after the edits" % len(differing))


if __name__ == "__main__":
    main()
