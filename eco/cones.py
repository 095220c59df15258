#!/usr/bin/env python3
"""Functional patch between two syntheses of the top."""

import argparse
import collections
import hashlib
import random
import re
import sys

sys.setrecursionlimit(100000)

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BLOCK = 4096


# Read pin directions from the LEF files
def read_lef_pins(paths):
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = fields[1].rstrip(";").lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return pins


# Read the logic function of each standard-cell output
def read_liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                if re.search(r"[^\w\s~&|^()]", text):
                    raise SystemExit(f"cones: function of {cell}/{pin} not understood: {found.group(1)}")
                functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    """One flat module of a Yosys netlist."""

    def __init__(self, path, lef_pins):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.parse(path, lef_pins)

    # Split a connection into its bits, most significant first
    @staticmethod
    def bits(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            return [name for name in re.findall(r"\\\S+|[^\s,]+", inner)]
        return [expression]

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def parse(self, path, lef_pins):
        text = open(path).read()
        body = text[text.index("module "):]
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = self.clean(name.strip())
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        pin_pattern = re.compile(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)")
        source = ""
        self.sources = {}
        for statement in re.finditer(r"(\(\*.*?\*\))|^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if statement.group(1):
                found = re.search(r'src = "([^"]*)"', statement.group(1))
                source = found.group(1) if found else ""
                continue
            master, name, connections = statement.group(2, 3, 4)
            if master in ("module", "input", "output", "wire", "assign"):
                source = ""
                continue
            if master not in lef_pins:
                raise SystemExit(f"cones: no LEF for {master} ({name}) in {path}")
            name = self.clean(name)
            self.sources[name] = source.split("/")[-1].split(":")[0]
            source = ""
            pins = {}
            for pin, expression in pin_pattern.findall(connections):
                bits = self.bits(expression)
                if len(bits) == 1 and pin in lef_pins[master]:
                    pins[pin] = self.clean(bits[0])
                    continue
                for index, bit in enumerate(reversed(bits)):
                    key = f"{pin}[{index}]"
                    if key not in lef_pins[master]:
                        raise SystemExit(f"cones: {master} has no pin {key}")
                    pins[key] = self.clean(bit)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = lef_pins[master][pin]
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"cones: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # Name the registers
        # Most registers are named by their output net. Synthesis leaves a
        # few state bits with a numbered net whose number moves with any
        # change, so these are named by their source file and their order
        # among such registers of that file, which a patch leaves alone.
        self.registers = {}
        count = collections.Counter()
        for name, (master, pins) in self.cells.items():
            if not FLOP.match(master):
                continue
            output = pins["Q"]
            if re.fullmatch(r"_\d+_", output):
                origin = self.sources[name] or "unknown"
                self.registers[name] = f"{origin}#{count[origin]}"
                count[origin] += 1
            else:
                self.registers[name] = output
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def master(self, cell):
        return self.cells[cell][0]

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if FLOP.match(master)]

    def gates(self):
        return [name for name, (master, _) in self.cells.items() if GATE.match(master)]

    # Register name of a flop, the name of its output net
    def register(self, cell):
        return self.registers[cell]

    def clocked_registers(self, gate):
        net = self.cells[gate][1]["GCLK"]
        loads = set()
        for cell, pin in self.loads[net]:
            if cell and FLOP.match(self.master(cell)):
                loads.add(self.register(cell))
            else:
                loads.add(f"{cell}/{pin}")
        return frozenset(loads)


class Simulator:
    """Bit-parallel random simulation of each net's fan-in.

    Every leaf (register, port, macro output, clock gate) takes a random
    word seeded by its name, so the same leaf has the same value in both
    netlists, and a sink whose words differ has changed."""

    def __init__(self, netlist, gate_keys, functions, width, seed):
        self.seed = seed
        self.netlist = netlist
        self.gate_keys = gate_keys
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, net):
        cell, pin = self.netlist.driver.get(net, (None, None))
        if pin is None:
            return ("undriven", net)
        if cell is None:
            return ("port", net)
        master = self.netlist.master(cell)
        if FLOP.match(master):
            return ("register", self.netlist.register(cell))
        if GATE.match(master):
            return ("gate", self.gate_keys[cell])
        if master in TIE:
            return ("tie", TIE[master])
        if not master.startswith("sg13g2_"):
            return ("macro", cell, pin)
        return None

    # Draw a leaf's word in blocks of skewed patterns
    # Decodes of a wide field are rarely hit by even patterns, so each block
    # of patterns gives every leaf its own chance of a one, between 1/32
    # and 31/32.
    def leaf_word(self, leaf):
        generator = random.Random(int(hashlib.sha1(repr((self.seed, leaf)).encode()).hexdigest(), 16))
        value = 0
        for block in range(self.width // BLOCK):
            depth = generator.choice((1, 1, 3, 3, 5))
            word = generator.getrandbits(BLOCK)
            ones = generator.random() < 0.5
            for _ in range(depth - 1):
                word = word | generator.getrandbits(BLOCK) if ones else word & generator.getrandbits(BLOCK)
            value |= word << (block * BLOCK)
        return value

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "tie":
                    value = self.mask if leaf[1] == "1" else 0
                else:
                    value = self.leaf_word(leaf)
                self.memo[current] = value
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = {name: other for name, other in pins.items() if name != pin}
            missing = [other for other in inputs.values() if other not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in self.functions:
                raise SystemExit(f"cones: no function for {master}/{pin}")
            values = {name: self.memo[other] for name, other in inputs.items()}
            self.memo[current] = eval(self.functions[(master, pin)], {}, values) & self.mask
            stack.pop()
        return self.memo[net]


class Hasher:
    """Structural hash of each net's fan-in, ending where the simulator's leaves are.

    Two sinks with the same hash are equal without a proof."""

    def __init__(self, simulator):
        self.simulator = simulator
        self.netlist = simulator.netlist
        self.memo = {}

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.simulator.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = sorted((name, other) for name, other in pins.items() if name != pin)
            missing = [other for _, other in inputs if other not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            parts = [master, pin] + [f"{name}={self.memo[other]}" for name, other in inputs]
            self.memo[current] = hashlib.sha1(";".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


# Write the cones of some sinks as one combinational module
def write_sinks_module(netlist, simulator, sinks, module, path, lef_pins):
    def name(text):
        return "\\" + text + " "

    cells = set()
    inputs = {}
    stack = [net for _, net in sinks]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = simulator.leaf(net)
        if leaf is not None and leaf[0] != "tie":
            inputs[net] = "L:" + ":".join(str(part) for part in leaf)
            continue
        cell, _ = netlist.driver[net]
        cells.add(cell)
        for pin, other in netlist.cells[cell][1].items():
            if lef_pins[netlist.master(cell)][pin] != "output":
                stack.append(other)

    def wire(net):
        return name(inputs[net]) if net in inputs else name(f"{module}:{net}")

    outputs = {"S:" + ":".join(key): net for key, net in sinks}
    with open(path, "w") as out:
        ports = [name(text) for text in sorted(set(inputs.values()))] + [name(text) for text in sorted(outputs)]
        out.write(f"module {module} (" + ", ".join(ports) + ");\n")
        for text in sorted(set(inputs.values())):
            out.write(f"  input {name(text)};\n")
        for text in sorted(outputs):
            out.write(f"  output {name(text)};\n")
        wires = sorted({net for cell in cells for net in netlist.cells[cell][1].values() if net not in inputs})
        for net in wires:
            out.write(f"  wire {wire(net)};\n")
        for index, cell in enumerate(sorted(cells)):
            master, pins = netlist.cells[cell]
            connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
            out.write(f"  {master} {module}_cell{index} ({connections});\n")
        for text, net in sorted(outputs.items()):
            out.write(f"  assign {name(text)} = {wire(net)};\n")
        out.write("endmodule\n")


# Prove the sinks that simulation could not tell apart
# Both netlists' cones are written as combinational modules over the same
# leaves, and Yosys's equivalence engine proves each sink on its own.
def prove_sinks(old, new, old_simulator, new_simulator, old_sinks, new_sinks, keys, liberty, lef_pins, folder, jobs):
    import os
    import subprocess

    os.makedirs(folder, exist_ok=True)
    groups = [keys[index::jobs] for index in range(jobs) if keys[index::jobs]]
    runs = []
    for index, group in enumerate(groups):
        gold = f"{folder}/gold{index}.v"
        gate = f"{folder}/gate{index}.v"
        log = f"{folder}/prove{index}.log"
        write_sinks_module(old, old_simulator, [(key, old_sinks[key][2]) for key in group], "gold", gold, lef_pins)
        write_sinks_module(new, new_simulator, [(key, new_sinks[key][2]) for key in group], "gate", gate, lef_pins)
        script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {gold}; read_verilog {gate}; "
                  "equiv_make gold gate equiv; hierarchy -top equiv; flatten; opt_clean; equiv_simple; equiv_status")
        runs.append((log, len(group), subprocess.Popen(["yosys", "-q", "-p", script, "-l", log],
                                                      stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)))
    total = proven = 0
    unproven_names = set()
    for log, size, process in runs:
        if process.wait() != 0:
            raise SystemExit(f"cones: the proof did not run, see {log}")
        text = open(log).read()
        found = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven", text, re.S)
        if not found:
            raise SystemExit(f"cones: no equivalence summary in {log}")
        cells, good, bad = (int(value) for value in found.groups())
        names = set(re.findall(r"Unproven \$equiv \S+: \\(S:\S+)_gold ", text))
        if len(names) != bad or cells < size:
            raise SystemExit(f"cones: {bad} unproven cells but {len(names)} named, {cells} of {size} sinks compared in {log}")
        total += cells
        proven += good
        unproven_names |= names
    return total, proven, unproven_names


# Pair the clock gates of both netlists by the registers they clock
def match_gates(old, new):
    old_sets = {gate: old.clocked_registers(gate) for gate in old.gates()}
    pairs = {}
    for gate in new.gates():
        registers = new.clocked_registers(gate)
        best, overlap = None, 0
        for candidate, candidate_registers in old_sets.items():
            common = len(registers & candidate_registers)
            if common > overlap:
                best, overlap = candidate, common
        pairs[gate] = best
    taken = collections.Counter(value for value in pairs.values() if value)
    for gate, value in pairs.items():
        if value and taken[value] > 1:
            raise SystemExit(f"cones: old clock gate {value} matches several new ones")
    return pairs


def tcl_list(items):
    out = []
    for item in items:
        text = str(item)
        if re.search(r"[\s{}\[\]$\"\\;]", text) or not text:
            text = "{" + text + "}"
        out.append(text)
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist of the synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell functions")
    parser.add_argument("--patterns", type=int, default=262144, help="random patterns a sink")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8, help="proofs run side by side")
    parser.add_argument("--proof", required=True, help="folder of the equivalence proof")
    parser.add_argument("--out", required=True, help="Tcl description of the patch")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)
    print(f"cones: {args.old}: {len(old.cells)} cells, {args.new}: {len(new.cells)} cells")

    # Name the clock gates
    # A gate is named in both netlists by the old gate that it pairs with,
    # and a gate without a pair by the first register that it clocks.
    pairs = match_gates(old, new)
    old_keys = {gate: f"gate:{gate}" for gate in old.gates()}
    new_keys = {}
    for gate, partner in pairs.items():
        if partner:
            new_keys[gate] = old_keys[partner]
        else:
            new_keys[gate] = "new_gate:" + min(new.clocked_registers(gate))
    functions = read_liberty_functions(args.liberty)
    old_hash = Simulator(old, old_keys, functions, args.patterns, args.seed)
    new_hash = Simulator(new, new_keys, functions, args.patterns, args.seed)

    # List the sinks of each netlist
    # A sink is a pin where a cone ends: a register's data, reset and clock,
    # a clock gate's enable and clock, a macro input and an output port.
    def sinks(netlist, keys):
        found = {}
        for cell, (master, pins) in netlist.cells.items():
            if FLOP.match(master):
                register = netlist.register(cell)
                for pin in ("D", "RESET_B", "SET_B", "CLK"):
                    if pin in pins:
                        found[("register", register, pin)] = (cell, pin, pins[pin])
            elif GATE.match(master):
                for pin in ("GATE", "CLK"):
                    found[("gate", keys[cell], pin)] = (cell, pin, pins[pin])
            elif not master.startswith("sg13g2_"):
                for pin, net in pins.items():
                    if lef_pins[master][pin] != "output":
                        found[("macro", cell, pin)] = (cell, pin, net)
        for port, direction in netlist.ports.items():
            if direction == "output":
                found[("port", port, "")] = (None, port, port)
        return found

    old_sinks = sinks(old, old_keys)
    new_sinks = sinks(new, new_keys)
    removed = sorted(set(old_sinks) - set(new_sinks))
    if removed:
        raise SystemExit(f"cones: the patch removes sinks, which this ECO does not handle: {removed[:5]}")

    # Sort the sinks
    # A sink is unchanged where both cones have the same structure, changed
    # where simulation tells them apart, and proved either way otherwise.
    old_structure = Hasher(old_hash)
    new_structure = Hasher(new_hash)
    changed = []
    undecided = []
    same = 0
    for key, (cell, pin, net) in sorted(new_sinks.items()):
        if key not in old_sinks:
            changed.append((key, "new"))
        elif new_structure(net) == old_structure(old_sinks[key][2]):
            same += 1
        elif new_hash(net) != old_hash(old_sinks[key][2]):
            changed.append((key, "changed"))
        elif pin != "CLK":
            undecided.append(key)
        else:
            raise SystemExit(f"cones: clock of {key[1]} moved to another source")
    print(f"cones: {same} sinks have the same structure in both netlists")
    total, proven, unproven = prove_sinks(old, new, old_hash, new_hash, old_sinks, new_sinks, undecided,
                                          args.liberty, lef_pins, args.proof, args.jobs)
    print(f"cones: {len(changed)} sinks differ in simulation, {proven} of the other {len(undecided)} proven equal")
    # Every unproven name must be one of the undecided sinks. Run eco_patch
    # read the names with the prover's "_gold" suffix, matched none, and
    # took 11 changed APB read data bits as unchanged.
    undecided_names = {"S:" + ":".join(key): key for key in undecided}
    unmatched = sorted(unproven - set(undecided_names))
    if unmatched:
        raise SystemExit(f"cones: unproven points that are no sink: {unmatched[:5]}")
    for name in sorted(unproven):
        changed.append((undecided_names[name], "changed"))
    changed.sort()
    kinds = collections.Counter((key[0], key[2], state) for key, state in changed)
    for (kind, pin, state), count in sorted(kinds.items()):
        print(f"cones: {count} {state} {kind} {pin or 'output'} sinks")

    new_registers = sorted({key[1] for key, state in changed if key[0] == "register" and state == "new"})
    new_gates = sorted({key[1] for key, state in changed if key[0] == "gate" and state == "new"})
    register_cells = {new.register(cell): cell for cell in new.flops()}
    gate_cells = {new_keys[cell]: cell for cell in new.gates()}

    # Collect the cones of the changed data sinks
    # Clock pins are joined by the ECO to the clock tree and are not cones.
    # A new register's output is a patch net, not a leaf. A named net with
    # the same structure in both netlists, such as the core reset, is taken
    # from the release and not copied.
    cone = set()
    leaves = {}
    stack = [new_sinks[key][2] for key, _ in changed if key[2] != "CLK"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = new_hash.leaf(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] in new_registers:
            continue
        if leaf is not None and leaf[0] != "tie":
            leaves[net] = leaf
            continue
        if leaf is None and not re.fullmatch(r"_\d+_", net) and net in old.driver \
                and old_structure(net) == new_structure(net):
            leaves[net] = ("net", net)
            continue
        cell, pin = new.driver[net]
        cone.add(cell)
        for name, other in new.cells[cell][1].items():
            if lef_pins[new.master(cell)][name] != "output":
                stack.append(other)

    print(f"cones: {len(cone)} cone cells, {len(leaves)} leaves, {len(new_registers)} new registers, "
          f"{len(new_gates)} new clock gates")

    # Write the patch in the release netlist's names
    # Leaves name the release cell that drives them: a register by its
    # instance, a macro by its instance and pin, a port by its name. The
    # clock pins of new registers name the clock gate that drives them.
    old_register_cells = {old.register(cell): cell for cell in old.flops()}
    old_gate_cells = {key: cell for cell, key in old_keys.items()}

    def leaf_reference(leaf):
        if leaf[0] == "register":
            return ["register", old_register_cells[leaf[1]]]
        if leaf[0] == "gate":
            return ["gate", old_gate_cells[leaf[1]]] if leaf[1] in old_gate_cells else ["new_gate", gate_cells[leaf[1]]]
        if leaf[0] in ("port", "macro", "net"):
            return list(leaf)
        raise SystemExit(f"cones: leaf {leaf} can't be named in the release netlist")

    def pins_list(pins):
        return tcl_list([item for pair in sorted(pins.items()) for item in pair])

    with open(args.out, "w") as out:
        out.write(f"# Functional patch of {args.new} against {args.old}, written by eco/cones.py\n")
        out.write("set patch_cells {\n")
        for cell in sorted(cone):
            master, pins = new.cells[cell]
            out.write(f"  {{{tcl_list(['logic', cell, master])} {{{pins_list(pins)}}}}}\n")
        for register in new_registers:
            cell = register_cells[register]
            master, pins = new.cells[cell]
            out.write(f"  {{{tcl_list(['register', cell, master])} {{{pins_list(pins)}}}}}\n")
        for key in new_gates:
            cell = gate_cells[key]
            master, pins = new.cells[cell]
            out.write(f"  {{{tcl_list(['gate', cell, master])} {{{pins_list(pins)}}}}}\n")
        out.write("}\n")
        out.write("set patch_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            out.write(f"  {{{tcl_list([net])} {{{tcl_list(leaf_reference(leaf))}}}}}\n")
        for register in new_registers:
            net = new.cells[register_cells[register]][1]["CLK"]
            out.write(f"  {{{tcl_list([net])} {{{tcl_list(leaf_reference(new_hash.leaf(net)))}}}}}\n")
        out.write("}\n")
        out.write("set patch_sinks {\n")
        for key, state in changed:
            if state == "new":
                continue
            if key[0] == "register":
                old_cell = old_register_cells[key[1]]
            elif key[0] == "gate":
                old_cell = old_gate_cells[key[1]]
            else:
                raise SystemExit(f"cones: changed sink {key} is neither a register nor a clock gate")
            out.write(f"  {{{tcl_list([old_cell, key[2], new_sinks[key][2]])}}}\n")
        out.write("}\n")
    print(f"cones: wrote {args.out}")


if __name__ == "__main__":
    main()
