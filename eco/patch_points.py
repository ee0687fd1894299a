import argparse
import collections
import json
import os
import random
import re
import subprocess
import sys

VECTORS = 2048
FAILING_VECTORS = 12
SOLUTIONS = 8
ROUNDS = 10
SEED = 1

# Yosys fine-grained gates over words of simulation vectors, with m all ones
GATES = {
    "$_BUF_": lambda p, m: p["A"],
    "$_NOT_": lambda p, m: ~p["A"] & m,
    "$_AND_": lambda p, m: p["A"] & p["B"],
    "$_NAND_": lambda p, m: ~(p["A"] & p["B"]) & m,
    "$_OR_": lambda p, m: p["A"] | p["B"],
    "$_NOR_": lambda p, m: ~(p["A"] | p["B"]) & m,
    "$_XOR_": lambda p, m: p["A"] ^ p["B"],
    "$_XNOR_": lambda p, m: ~(p["A"] ^ p["B"]) & m,
    "$_ANDNOT_": lambda p, m: p["A"] & ~p["B"] & m,
    "$_ORNOT_": lambda p, m: (p["A"] | ~p["B"]) & m,
    "$_MUX_": lambda p, m: (p["A"] & ~p["S"] | p["B"] & p["S"]) & m,
    "$_NMUX_": lambda p, m: ~(p["A"] & ~p["S"] | p["B"] & p["S"]) & m,
    "$_AOI3_": lambda p, m: ~(p["A"] & p["B"] | p["C"]) & m,
    "$_OAI3_": lambda p, m: ~((p["A"] | p["B"]) & p["C"]) & m,
    "$_AOI4_": lambda p, m: ~(p["A"] & p["B"] | p["C"] & p["D"]) & m,
    "$_OAI4_": lambda p, m: ~((p["A"] | p["B"]) & (p["C"] | p["D"])) & m,
}

# The same gates in SMT-LIB, over Boolean terms
SMT_GATES = {
    "$_BUF_": "{A}",
    "$_NOT_": "(not {A})",
    "$_AND_": "(and {A} {B})",
    "$_NAND_": "(not (and {A} {B}))",
    "$_OR_": "(or {A} {B})",
    "$_NOR_": "(not (or {A} {B}))",
    "$_XOR_": "(xor {A} {B})",
    "$_XNOR_": "(not (xor {A} {B}))",
    "$_ANDNOT_": "(and {A} (not {B}))",
    "$_ORNOT_": "(or {A} (not {B}))",
    "$_MUX_": "(ite {S} {B} {A})",
    "$_NMUX_": "(not (ite {S} {B} {A}))",
    "$_AOI3_": "(not (or (and {A} {B}) {C}))",
    "$_OAI3_": "(not (and (or {A} {B}) {C}))",
    "$_AOI4_": "(not (or (and {A} {B}) (and {C} {D})))",
    "$_OAI4_": "(not (and (or {A} {B}) (or {C} {D})))",
}

CLOCK_PINS = {"C", "CLK", "CLK_N"}
LATCH_ENABLE_PINS = {"E", "GATE", "GATE_N"}


def register_like(cell_type):
    return cell_type.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR")) or \
        re.match(r"sky130_fd_sc_hd__(df|edf|sdf|dl|sdl|sed)", cell_type) is not None


def latch_like(cell_type):
    return cell_type.startswith("$_DLATCH") or cell_type.startswith("sky130_fd_sc_hd__dl")


def register_name(cell_name):
    return cell_name.split("$")[0]


class Netlist:
    """A flat netlist: gates between registers, macros and ports."""

    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"]["pcc"]
        self.leaf = {}
        self.gates = {}
        self.roots = {}
        self.cell_types = collections.Counter()
        self.synthetic = 0
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.leaf[bit] = "%s[%d]" % (name, index)
                else:
                    self.roots["%s[%d]" % (name, index)] = bit
        for name, cell in module["cells"].items():
            cell_type = cell["type"]
            self.cell_types[cell_type] += 1
            directions = cell.get("port_directions", {})
            inputs = {port: bits for port, bits in cell["connections"].items() if directions.get(port) == "input"}
            outputs = {port: bits for port, bits in cell["connections"].items() if directions.get(port) == "output"}
            if cell_type in GATES or (not register_like(cell_type) and not cell_type.startswith("$")
                                      and len(outputs) == 1 and "sram" not in cell_type
                                      and "sdlclkp" not in cell_type):
                bits = next(iter(outputs.values()))
                self.gates[bits[0]] = (name, cell_type, {p: b[0] for p, b in inputs.items()})
                continue
            # Registers, clock gates and macros cut the logic: outputs are leaves, inputs roots
            owner = register_name(name) if register_like(cell_type) else name
            for port, bits in outputs.items():
                for index, bit in enumerate(bits):
                    self.leaf[bit] = owner if register_like(cell_type) else "%s/%s[%d]" % (owner, port, index)
            pins = {port: bits[0] for port, bits in cell["connections"].items()}
            if cell_type.startswith("$_") and register_like(cell_type) and not latch_like(cell_type):
                # Synthesis may split one register's next state between D, an
                # enable and a synchronous reset in either revision, so the
                # next state itself is compared
                self.roots[owner + "/next"] = self.next_state(cell_type, pins)
                if "R" in pins and not cell_type.startswith("$_SDFF"):
                    self.roots[owner + "/reset"] = pins["R"]
                continue
            for port, bits in inputs.items():
                if port in CLOCK_PINS or (port in LATCH_ENABLE_PINS and latch_like(cell_type)):
                    continue
                for index, bit in enumerate(bits):
                    self.roots["%s/%s[%d]" % (owner, port, index)] = bit
        self.registers = {register_name(n) for n, c in module["cells"].items() if register_like(c["type"])}

    def mux(self, low, high, select, active_high=True):
        self.synthetic -= 1
        if not active_high:
            low, high = high, low
        self.gates[self.synthetic] = ("next state", "$_MUX_", {"A": low, "B": high, "S": select})
        return self.synthetic

    def next_state(self, cell_type, pins):
        """Next state of a Yosys register cell as synthetic multiplexers,
        from the polarity letters of its type name."""
        letters = cell_type.strip("$_").split("_")[1]
        state = pins["Q"]
        data = pins["D"]
        if cell_type.startswith("$_DFFE_"):
            return self.mux(state, data, pins["E"], letters[-1] == "P")
        if cell_type.startswith("$_DFF_"):
            return data
        reset_value = "1" if letters[2] == "1" else "0"
        reset_high = letters[1] == "P"
        if cell_type.startswith("$_SDFFE_"):
            enabled = self.mux(state, data, pins["E"], letters[3] == "P")
            return self.mux(enabled, reset_value, pins["R"], reset_high)
        if cell_type.startswith("$_SDFFCE_"):
            reset = self.mux(data, reset_value, pins["R"], reset_high)
            return self.mux(state, reset, pins["E"], letters[3] == "P")
        if cell_type.startswith("$_SDFF_"):
            return self.mux(data, reset_value, pins["R"], reset_high)
        raise ValueError("register type %s is not known" % cell_type)

    def real_gates(self, gates):
        return {bit for bit in gates if bit > 0}

    def cone(self, bits):
        """Gate outputs and leaves in the fan-in of the given bits."""
        gates, leaves = set(), set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in gates or bit in leaves or isinstance(bit, str):
                continue
            if bit in self.gates:
                gates.add(bit)
                stack.extend(self.gates[bit][2].values())
            else:
                leaves.add(bit)
        return gates, leaves

    def order(self, gates):
        """Gate outputs in an order in which every input comes first."""
        done, result = set(), []
        for start in gates:
            stack = [(start, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in done or bit not in gates:
                    continue
                if expanded:
                    done.add(bit)
                    result.append(bit)
                    continue
                stack.append((bit, True))
                for source in self.gates[bit][2].values():
                    if not isinstance(source, str) and source in gates and source not in done:
                        stack.append((source, False))
        return result

    def leaf_name(self, bit):
        return self.leaf.get(bit, "net%d" % bit)


def simulate(netlist, leaf_values, mask, roots):
    bits = [netlist.roots[r] for r in roots]
    gates, leaves = netlist.cone(bits)
    value = {}
    for bit in leaves:
        value[bit] = leaf_values(netlist.leaf_name(bit))

    def read(source):
        if isinstance(source, str):
            return mask if source == "1" else 0
        return value[source]

    for bit in netlist.order(gates):
        _, cell_type, inputs = netlist.gates[bit]
        value[bit] = GATES[cell_type]({p: read(s) for p, s in inputs.items()}, mask)
    return {r: read(netlist.roots[r]) for r in roots}


# PATCH POINT SEARCH

def smt_name(bit, vector):
    return "n%d_%d" % (bit, vector)


def smt_term(source, prefix, vector):
    if isinstance(source, str):
        return "true" if source == "1" else "false"
    return "%s%s" % (prefix, smt_name(source, vector))


def encode_cone(netlist, gates, leaves, vector, leaf_bits, free=(), prefix="b"):
    """SMT-LIB definitions of a cone for one vector. A free net takes the
    select's choice: its own function, or a value of the solver's."""
    lines = []

    def term(source):
        if isinstance(source, str):
            return "true" if source == "1" else "false"
        return "%s%s" % (prefix, smt_name(source, vector))

    for bit in leaves:
        name = "%s%s" % (prefix, smt_name(bit, vector))
        fixed = "true" if leaf_bits[netlist.leaf_name(bit)] else "false"
        if bit in free:
            lines.append("(declare-const %s_free Bool)" % name)
            fixed = "(ite s%d %s_free %s)" % (bit, name, fixed)
        lines.append("(define-fun %s () Bool %s)" % (name, fixed))
    for bit in netlist.order(gates):
        _, cell_type, inputs = netlist.gates[bit]
        name = "%s%s" % (prefix, smt_name(bit, vector))
        body = SMT_GATES[cell_type].format(**{p: term(s) for p, s in inputs.items()})
        if bit in free:
            lines.append("(declare-const %s_free Bool)" % name)
            body = "(ite s%d %s_free %s)" % (bit, name, body)
        lines.append("(define-fun %s () Bool %s)" % (name, body))
    return lines, term


def run_z3(text, path):
    with open(path, "w") as handle:
        handle.write(text)
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 and "sat" not in result.stdout:
        raise RuntimeError("z3 failed on %s: %s" % (path, result.stderr or result.stdout))
    return result.stdout


def minimum_corrections(base, candidates, gates, leaves, vectors, expected, roots, work, excluded):
    """Partial MaxSAT: the test vectors and the patched values are hard, and
    every candidate net keeps its own function unless the solver gives it
    up. The nets given up form a minimum correction set."""
    lines = ["(set-option :produce-models true)"]
    for bit in sorted(candidates):
        lines.append("(declare-const s%d Bool)" % bit)
    for vector, leaf_bits in enumerate(vectors):
        cone_lines, term = encode_cone(base, gates, leaves, vector, leaf_bits, free=candidates)
        lines += cone_lines
        for root in roots:
            want = "true" if expected[vector][root] else "false"
            lines.append("(assert (= %s %s))" % (term(base.roots[root]), want))
    for solution in excluded:
        lines.append("(assert (not (and %s)))" % " ".join("s%d" % b for b in solution))
    for bit in sorted(candidates):
        lines.append("(assert-soft (not s%d))" % bit)
    lines.append("(check-sat)")
    lines.append("(get-value (%s))" % " ".join("s%d" % b for b in sorted(candidates)))
    output = run_z3("\n".join(lines) + "\n", work)
    if not output.startswith("sat"):
        return None
    return sorted(int(b) for b in re.findall(r"\(s(\d+) true\)", output))


def counterexample(base, patched, points, base_cone, patched_cone, roots, work):
    """Inputs for which no choice of values at the points gives the patched
    values, or None when the points always suffice."""
    gates, leaves = base_cone
    patched_gates, patched_leaves = patched_cone
    names = sorted({base.leaf_name(b) for b in leaves} | {patched.leaf_name(b) for b in patched_leaves})
    index = {name: i for i, name in enumerate(names)}
    lines = ["(set-option :produce-models true)"]
    for name in names:
        lines.append("(declare-const x%d Bool)" % index[name])

    def cone_text(netlist, cone_gates, cone_leaves, prefix, fixed):
        text = []
        for bit in cone_leaves:
            value = fixed.get(bit, "x%d" % index[netlist.leaf_name(bit)])
            text.append("(define-fun %s%s () Bool %s)" % (prefix, smt_name(bit, 0), value))
        for bit in netlist.order(cone_gates):
            _, cell_type, inputs = netlist.gates[bit]
            terms = {p: ("true" if s == "1" else "false") if isinstance(s, str) else "%s%s" % (prefix, smt_name(s, 0))
                     for p, s in inputs.items()}
            body = fixed.get(bit, SMT_GATES[cell_type].format(**terms))
            text.append("(define-fun %s%s () Bool %s)" % (prefix, smt_name(bit, 0), body))
        return text

    lines += cone_text(patched, patched_gates, patched_leaves, "p", {})
    for choice in range(1 << len(points)):
        fixed = {bit: ("true" if choice >> k & 1 else "false") for k, bit in enumerate(points)}
        prefix = "c%d" % choice
        lines += cone_text(base, gates, leaves, prefix, fixed)
        differences = ["(not (= %s %s))" % (smt_term(base.roots[r], prefix, 0), smt_term(patched.roots[r], "p", 0))
                       for r in roots]
        lines.append("(assert (or %s))" % " ".join(differences))
    lines.append("(check-sat)")
    lines.append("(get-value (%s))" % " ".join("x%d" % i for i in range(len(names))))
    output = run_z3("\n".join(lines) + "\n", work)
    if output.startswith("unsat"):
        return None
    values = dict(re.findall(r"\(x(\d+) (true|false)\)", output))
    return {name: values.get(str(index[name])) == "true" for name in names}


# REPORT

def bit_ranges(names):
    """Names grouped by bus, with their bits as ranges: entry[12:18]."""
    buses = collections.defaultdict(list)
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    result = []
    for bus, bits in sorted(buses.items()):
        if not bits:
            result.append(bus)
            continue
        bits.sort()
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(str(start) if start == previous else "%d:%d" % (previous, start))
                start = bit
        result.append("%s[%s]" % (bus, ",".join(reversed(runs))))
    return result


def describe(netlist, bit):
    if bit in netlist.gates:
        name, cell_type, inputs = netlist.gates[bit]
        sources = ", ".join("%s=%s" % (p, netlist.leaf_name(s) if not isinstance(s, str) and s not in netlist.gates
                                       else ("const" if isinstance(s, str) else "gate")) for p, s in sorted(inputs.items()))
        return "output of %s %s (%s)" % (cell_type, name, sources)
    return "register or port %s" % netlist.leaf_name(bit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = {}
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    # CHANGED REGISTERS
    base = Netlist(os.path.join(args.base, "gates.json"))
    patched = Netlist(os.path.join(args.patched, "gates.json"))
    mask = (1 << VECTORS) - 1
    generator = random.Random(SEED)
    words = {}

    def leaf_values(name):
        if name not in words:
            words[name] = generator.getrandbits(VECTORS)
        return words[name]

    common = sorted(set(base.roots) & set(patched.roots))
    new_roots = sorted(set(patched.roots) - set(base.roots))
    lost_roots = sorted(set(base.roots) - set(patched.roots))
    base_values = simulate(base, leaf_values, mask, common)
    patched_values = simulate(patched, leaf_values, mask, common)
    changed = [r for r in common if base_values[r] != patched_values[r]]
    changed_registers = sorted({r.split("/")[0] for r in changed})
    new_registers = sorted(patched.registers - base.registers)
    say("registers: %d in the base, %d in the patched netlist, %d new, %d removed"
        % (len(base.registers), len(patched.registers), len(new_registers),
           len(base.registers - patched.registers)))
    say("new registers: %s" % ", ".join(new_registers))
    say("inputs of cells that only the patched netlist has: %d, only the base: %d" % (len(new_roots), len(lost_roots)))
    say("register and macro inputs whose function changed over %d random vectors: %d, in %d registers"
        % (VECTORS, len(changed), len(changed_registers)))
    groups = collections.Counter(re.sub(r"\[\d+\]", "", r.split("/")[0]) for r in changed)
    for name, count in sorted(groups.items()):
        say("  %-60s %d bits" % (name, count))
    report["new_registers"] = new_registers
    report["changed_inputs"] = changed
    report["changed_registers"] = changed_registers

    # FAN-IN CONES
    new_register_roots = [r for r in new_roots if r.split("/")[0] in new_registers]
    base_cone = base.cone([base.roots[r] for r in changed])
    patched_cone = patched.cone([patched.roots[r] for r in changed + new_register_roots])
    say("fan-in of the changed inputs, base: %d gates, %d leaves"
        % (len(base.real_gates(base_cone[0])), len(base_cone[1])))
    say("fan-in of the changed inputs and the new registers, patched: %d gates, %d leaves"
        % (len(patched.real_gates(patched_cone[0])), len(patched_cone[1])))
    new_leaves = sorted({patched.leaf_name(b) for b in patched_cone[1]} - {base.leaf_name(b) for b in base_cone[1]})
    say("leaves that only the patched cone reads: %s" % ", ".join(bit_ranges(new_leaves)))
    report["cone_gates"] = {"base": len(base.real_gates(base_cone[0])),
                            "patched": len(patched.real_gates(patched_cone[0]))}
    report["new_leaves"] = new_leaves

    # SKY130 NETLISTS
    base_cells = Netlist(os.path.join(args.base, "cells.json"))
    patched_cells = Netlist(os.path.join(args.patched, "cells.json"))
    cell_roots = [r for r in base_cells.roots if r.split("/")[0] in changed_registers]
    new_cell_roots = [r for r in patched_cells.roots if r.split("/")[0] in new_registers]
    base_cell_cone = base_cells.cone([base_cells.roots[r] for r in cell_roots])
    patched_cell_cone = patched_cells.cone([patched_cells.roots[r] for r in cell_roots + new_cell_roots])
    new_cone = patched_cells.cone([patched_cells.roots[r] for r in new_cell_roots])
    base_total = sum(base_cells.cell_types.values())
    patched_total = sum(patched_cells.cell_types.values())
    base_flops = sum(c for t, c in base_cells.cell_types.items() if register_like(t) and "sdlclkp" not in t)
    patched_flops = sum(c for t, c in patched_cells.cell_types.items() if register_like(t) and "sdlclkp" not in t)
    say("sky130 netlists: %d and %d cells (%+d), %d and %d flops (%+d)"
        % (base_total, patched_total, patched_total - base_total, base_flops, patched_flops,
           patched_flops - base_flops))
    say("sky130 fan-in cones of the changed inputs: %d cells in the base, %d in the patched netlist (%+d)"
        % (len(base_cell_cone[0]), len(patched_cell_cone[0]), len(patched_cell_cone[0]) - len(base_cell_cone[0])))
    say("sky130 fan-in of the new registers alone: %d cells, most of them shared with ADAPT[11:0]"
        % len(new_cone[0]))
    report["cells"] = {"base": base_total, "patched": patched_total, "base_flops": base_flops,
                       "patched_flops": patched_flops, "base_cone": len(base_cell_cone[0]),
                       "patched_cone": len(patched_cell_cone[0]), "new_register_cone": len(new_cone[0])}

    # PATCH POINTS
    # Every net of the base cone may be given up, for the changed inputs'
    # loads only. Vectors on which the revisions differ are the failing tests.
    gates, leaves = base_cone
    candidates = base.real_gates(gates) | set(leaves)
    failing = [v for v in range(VECTORS) if any((base_values[r] ^ patched_values[r]) >> v & 1 for r in changed)]
    say("random vectors on which the revisions differ: %d of %d" % (len(failing), VECTORS))
    chosen = failing[:FAILING_VECTORS]

    def vector_bits(vector):
        return {name: bool(word >> vector & 1) for name, word in words.items()}

    vectors = [vector_bits(v) for v in chosen]
    expected = [{r: bool(patched_values[r] >> v & 1) for r in changed} for v in chosen]
    points = None
    for round_index in range(ROUNDS):
        points = minimum_corrections(base, candidates, gates, leaves, vectors, expected, changed,
                                     os.path.join(args.out, "corrections.smt2"), [])
        if points is None:
            raise RuntimeError("no correction set exists in the base cone")
        witness = counterexample(base, patched, points, base_cone, patched_cone, changed,
                                 os.path.join(args.out, "sufficiency.smt2"))
        say("round %d: %d failing vectors, minimum correction set of %d nets: %s"
            % (round_index + 1, len(vectors), len(points), ", ".join(base.leaf_name(b) if b not in base.gates
                                                                     else "gate %s" % base.gates[b][0] for b in points)))
        if witness is None:
            say("the set suffices for every input: no assignment of the cone's leaves defeats it")
            break
        for name in words:
            witness.setdefault(name, False)
        patched_witness = simulate(patched, lambda n: 1 if witness.get(n) else 0, 1, changed)
        vectors.append(witness)
        expected.append({r: bool(patched_witness[r]) for r in changed})
    else:
        raise RuntimeError("no sufficient correction set after %d rounds" % ROUNDS)

    # Other sets of the same size
    solutions = [points]
    blocked = [points]
    while len(blocked) < SOLUTIONS:
        other = minimum_corrections(base, candidates, gates, leaves, vectors, expected, changed,
                                    os.path.join(args.out, "alternatives.smt2"), blocked)
        if other is None or len(other) > len(points):
            break
        blocked.append(other)
        if counterexample(base, patched, other, base_cone, patched_cone, changed,
                          os.path.join(args.out, "sufficiency.smt2")) is None:
            solutions.append(other)
        else:
            say("a set of %d nets fits the vectors but not every input: %s"
                % (len(other), ", ".join(describe(base, b) for b in other)))
    say("minimum correction sets that suffice: %d, over %d candidate nets" % (len(solutions), len(candidates)))
    for number, solution in enumerate(solutions, 1):
        for bit in solution:
            loads = [base.gates[b][0] for b in gates if bit in base.gates[b][2].values()]
            say("  set %d: %s, %d loads in the cone" % (number, describe(base, bit), len(loads)))

    # The same points in the sky130 netlist, where the layout patch attaches
    for solution in solutions:
        for bit in solution:
            if bit in base.gates:
                continue
            name = base.leaf_name(bit)
            for cell_bit in [b for b, n in base_cells.leaf.items() if n == name]:
                loads = sorted("%s (%s)" % (base_cells.gates[b][0], base_cells.gates[b][1])
                               for b in base_cell_cone[0] if cell_bit in base_cells.gates[b][2].values())
                say("  sky130 loads of %s in the cone: %s" % (name, ", ".join(loads)))
    report["patch_points"] = [[describe(base, b) for b in s] for s in solutions]

    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    sys.exit(main())
