#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FOLDER = ROOT / "scripts" / "scan_shift"
PDK_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = PDK_REF / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK_REF / "sg13g2_sram" / "verilog"

LANE = "fit_lane"
TOP = "karlo_tfm"
LANE_CHAINS = 2
TOP_CHAINS = 12
PATTERN_BITS = 256

BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
# An escaped name may carry a bit select after its closing space, as
# OpenROAD writes the bits of a net named like a bus; the bit is part of
# the net's name. Without it, the release 1.1 top's 16 THIN_COUNT bits read
# as one net and its scan chain as a fork.
TOKEN = re.compile(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][\w]+|\[\d+:\d+\]|[(){},;.]")


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def run(command, log, cwd=None, timeout=3600):
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return time.time() - start


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_netlist(path):
    tokens = TOKEN.findall(Path(path).read_text())
    tokens = [re.sub(r"\s+", "", token[1:]) if token.startswith("\\") else token for token in tokens]
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise Failure(f"{path}: expected '{token}' near token {position}, found '{tokens[position]}'")
        position += 1

    while position < len(tokens):
        if tokens[position] != "module":
            raise Failure(f"{path}: unexpected '{tokens[position]}' outside a module")
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout"):
                position += 1
                msb = lsb = None
                if tokens[position].startswith("["):
                    msb, lsb = (int(value) for value in tokens[position][1:-1].split(":"))
                    position += 1
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        module.ports[tokens[position]] = (keyword, msb, lsb)
                    position += 1
                position += 1
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                position = tokens.index(";", position) + 1
            elif keyword == "assign":
                raise Failure(f"{path}: assign statements are not expected in a placed netlist")
            else:
                cell, name = tokens[position], tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    nets = []
                    if tokens[position] == "{":
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] != ",":
                                nets.append(tokens[position])
                            position += 1
                        position += 1
                    elif tokens[position] != ")":
                        nets.append(tokens[position])
                        position += 1
                    expect(")")
                    pins[pin] = nets
                expect(")")
                expect(";")
                module.instances[name] = (cell, pins)
        position += 1
    return modules


def expand_pins(module, masters):
    # Name each bit of a bus pin as the master names it, MSB first
    unknown = {cell for cell, _ in module.instances.values()} - set(masters)
    unknown = {cell for cell in unknown if not cell.startswith("RM_IHPSG13")}
    if unknown:
        raise Failure(f"{module.name}: no model of {', '.join(sorted(unknown))}")
    module.bits = {}
    for name, (cell, pins) in module.instances.items():
        bits = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and not (cell in masters and masters[cell].get(pin, 1) > 1):
                bits[pin] = nets[0]
                continue
            width = masters[cell][pin] if cell in masters else len(nets)
            if len(nets) == 1:
                nets = [f"{nets[0]}[{bit}]" for bit in range(width - 1, -1, -1)]
            if len(nets) != width:
                raise Failure(f"{module.name}: pin {pin} of {name} has {len(nets)} nets for {width} bits")
            for index, net in enumerate(nets):
                bits[f"{pin}[{width - 1 - index}]"] = net
        module.bits[name] = bits
        for pin, net in bits.items():
            if "'" not in net:
                module.loads.setdefault(net, []).append((name, pin))


# Cell library

def read_cell_library(build):
    models = build / "cells.v"
    if not models.exists() or models.stat().st_mtime < LIBERTY.stat().st_mtime:
        say(f"scan_shift: making cell models from {LIBERTY.name}")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; write_verilog -noattr {models}"],
            build / "cells.log")
    cell_pins = {}
    for path in (models, BENCH_FOLDER / "clock_gate_model.v"):
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", path.read_text(), re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\b\s+(?:reg\s+|wire\s+)?([\w\s,]+?)[;,)\n]", match.group(2)):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        pins[pin] = direction
            cell_pins[match.group(1)] = pins

    # Sort the cells by the state they hold
    scan_flops, other_state = set(), set()
    for chunk in re.split(r"\n\s*cell\s*\(", LIBERTY.read_text())[1:]:
        name = chunk.split(")", 1)[0].strip().strip('"')
        if re.search(r"\bff\s*\(", chunk) and re.search(r"pin\s*\(\s*\"?SCD\b", chunk):
            scan_flops.add(name)
        elif re.search(r"\b(ff|latch)\s*\(", chunk):
            other_state.add(name)
    return models, cell_pins, scan_flops, other_state


def sram_stubs(build, cells):
    # Stub the SRAMs with their ports only, since shift never reads them
    path = build / "sram_stubs.v"
    lines = ["// SRAM port stubs", ""]
    for cell in sorted(cells):
        source = SRAM_MODELS / f"{cell}.v"
        if not source.exists():
            raise Failure(f"no model of {cell} in {SRAM_MODELS}")
        text = source.read_text()
        header = re.search(rf"module\s+{cell}\s*\((.*?)\);", text, re.S)
        ports = re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text)
        lines.append(f"module {cell} ({header.group(1).strip()});")
        for direction, width, name in ports:
            lines.append(f"  {direction} {width or ''}{name};")
            if direction == "output":
                lines.append(f"  assign {name} = '0;")
        lines += ["endmodule", ""]
    path.write_text("\n".join(lines))
    return path


# Chain tracing

def next_links(module, net, scan_flops, lanes):
    # Follow a net through buffers and inverters to the scan pins it reaches
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and net.split("[")[0] in module.ports:
            found.append(("port", net, None, parity))
        for instance, pin in module.loads.get(net, []):
            cell = module.instances[instance][0]
            if BUFFER_CELL.match(cell) and pin == "A":
                stack.append((module.bits[instance].get("X"), parity))
            elif INVERTER_CELL.match(cell) and pin == "A":
                stack.append((module.bits[instance].get("Y"), parity ^ 1))
            elif cell in scan_flops and pin == "SCD":
                found.append(("flop", instance, None, parity))
            elif cell in lanes and pin.startswith("scan_in["):
                found.append(("lane", instance, int(pin[8:-1]), parity))
    return [link for link in found if link[1] is not None]


def trace_chain(module, chain, scan_flops, lanes, lane_chains):
    members = []
    on_chain = set()
    length = 0
    parity = 0
    net = f"scan_in[{chain}]"
    while True:
        links = next_links(module, net, scan_flops, lanes)
        if not links:
            return members, length, parity, f"ends after {length} flops at net {net}, which reaches no scan pin"
        if len(links) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in links[:4])
            return members, length, parity, f"forks after {length} flops at net {net} ({names})"
        kind, name, index, link_parity = links[0]
        parity ^= link_parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return members, length, parity, f"ends at port {name} instead of scan_out[{chain}]"
            return members, length, parity, None
        if (name, index) in on_chain:
            return members, length, parity, f"loops back to {name} after {length} flops"
        on_chain.add((name, index))
        members.append((name, index))
        if kind == "flop":
            length += 1
            net = module.bits[name].get("Q")
            if net is None:
                return members, length, parity, f"flop {name} has no net on Q"
        else:
            if index not in lane_chains:
                return members, length, parity, f"enters {name}.scan_in[{index}], whose chain is broken"
            lane_length, lane_parity, lane_end = lane_chains[index]
            length += lane_length
            parity ^= lane_parity
            net = module.bits[name].get(f"scan_out[{lane_end}]")
            if net is None:
                return members, length, parity, f"{name} has no net on scan_out[{lane_end}]"


def check_structure(module, chains, scan_flops, other_state, lanes, lane_chains):
    say(f"scan_shift: {module.name}: tracing {chains} chains")
    failures = []
    results = {}
    owners = {}
    for chain in range(chains):
        members, length, parity, problem = trace_chain(module, chain, scan_flops, lanes, lane_chains)
        for member in members:
            owners.setdefault(member, []).append(chain)
        results[chain] = (length, parity, problem, members)
        lane_note = ""
        lane_members = [member for member in members if member[1] is not None]
        if lane_members:
            lane_note = " through " + ", ".join(f"{name}.scan_in[{index}]" for name, index in lane_members)
        if problem:
            say(f"scan_shift: {module.name}: chain {chain} broken: {problem}")
            failures.append(f"{module.name} chain {chain} {problem}")
        else:
            say(f"scan_shift: {module.name}: chain {chain} traced, {length} scan flops{lane_note}"
                + (", inverting" if parity else ""))

    # Check that every scan flop is on one chain
    flops = [name for name, (cell, _) in module.instances.items() if cell in scan_flops]
    on_chains = {name for name, index in owners if index is None}
    missing = [name for name in flops if name not in on_chains]
    repeated = [name for (name, index), owner in owners.items() if len(owner) > 1]
    stateful = sorted(name for name, (cell, _) in module.instances.items() if cell in other_state)
    say(f"scan_shift: {module.name}: {len(flops)} scan flops, {len(on_chains)} on chains, "
        f"{len(missing)} on none, {len(repeated)} on more than one")
    if missing:
        failures.append(f"{module.name} has {len(missing)} scan flops on no chain (first {missing[0]})")
    if repeated:
        failures.append(f"{module.name} has {len(repeated)} scan flops on several chains (first {repeated[0]})")
    if stateful:
        say(f"scan_shift: {module.name}: {len(stateful)} flops or latches without scan, first {stateful[0]}")
        failures.append(f"{module.name} has {len(stateful)} flops or latches without scan")
    for lane in sorted(name for name, (cell, _) in module.instances.items() if cell in lanes):
        entered = sorted(index for (name, index) in owners if name == lane)
        if entered != list(range(LANE_CHAINS)):
            failures.append(f"{module.name}: {lane} chains {entered} are stitched, not 0 to {LANE_CHAINS - 1}")
    return results, failures


# Deliberate faults

def break_netlist(path, module, results, mode):
    # Cut one chain link, or tie one clock gate's test enable low
    text = Path(path).read_text()
    members = [name for name, index in results[0][3] if index is None]
    if mode == "link":
        target = members[len(members) // 2]
        pin = "SCD"
    else:
        on_chain = set(members)
        gates = []
        for name, (cell, _) in sorted(module.instances.items()):
            if cell != "sg13g2_slgcp_1":
                continue
            stack, clocked = [module.bits[name].get("GCLK")], 0
            while stack:
                for load, load_pin in module.loads.get(stack.pop(), []):
                    load_cell = module.instances[load][0]
                    if load_pin == "A" and (BUFFER_CELL.match(load_cell) or INVERTER_CELL.match(load_cell)):
                        stack.append(module.bits[load].get("X", module.bits[load].get("Y")))
                    elif load_pin == "CLK" and load in on_chain:
                        clocked += 1
            if clocked:
                gates.append(name)
        if not gates:
            raise Failure("no clock gate drives a flop of chain 0")
        target = gates[len(gates) // 2]
        pin = "SCE"
    escaped = re.escape(target if re.fullmatch(r"[A-Za-z_]\w*", target) else "\\" + target + " ")
    match = re.search(rf"\n (\w+) {escaped}\s*\((.*?)\);", text, re.S)
    if not match:
        raise Failure(f"cannot find instance {target} to break")
    body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", match.group(2))
    broken = Path(path).with_name(Path(path).stem + f"_broken_{mode}.v")
    broken.write_text(text[:match.start(2)] + body + text[match.end(2):])
    say(f"scan_shift: broke {module.name}: {pin} of {target} tied low, written to {broken.name}")
    return broken


# Comparison with an earlier top

def compare_chains(database, build, masters, results, top_flops, scan_flops, lane_chains):
    # Trace the earlier top's chains and print each length beside this one's
    netlist = write_netlist(database, build / f"{TOP}_earlier.v")
    earlier = parse_netlist(netlist)[TOP]
    expand_pins(earlier, masters)
    earlier_flops = sum(cell in scan_flops for cell, _ in earlier.instances.values())
    say(f"scan_shift: {TOP}: comparing the chains with {database}")
    for chain, (length, _, problem, _) in results.items():
        _, earlier_length, _, earlier_problem = trace_chain(earlier, chain, scan_flops, {LANE}, lane_chains)
        if earlier_problem:
            raise Failure(f"chain {chain} of {database} is broken: {earlier_problem}")
        if problem:
            say(f"scan_shift: {TOP}: chain {chain}: broken, {earlier_length} flops before")
        else:
            say(f"scan_shift: {TOP}: chain {chain}: {length} flops, {earlier_length} before ({length - earlier_length:+d})")
    say(f"scan_shift: {TOP}: {top_flops} scan flops in the top, {earlier_flops} before ({top_flops - earlier_flops:+d})")


# Shift simulation

def prbs(seed, count):
    # Make a 15-bit maximal-length sequence
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(count):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


def simulate(level, build, sources, chains, lengths, parities, threads, seed):
    cycles = max(lengths.get(chain, 0) for chain in range(chains)) + PATTERN_BITS
    streams = []
    for chain in range(chains):
        edges = [0, 0, 1, 1] * 4
        streams.append(edges + prbs(0x1D2B + 977 * chain, cycles - len(edges)))
    with open(build / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    setup = [f"localparam int CHAINS = {chains};", f"localparam int CYCLES = {cycles};"]
    if level == TOP:
        setup.append("`define TOP_LEVEL")
    (build / "shift_setup.svh").write_text("\n".join(setup) + "\n")

    # Build with Verilator
    say(f"scan_shift: {level}: building the simulation ({len(sources)} files)")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "shift_tb",
               "--Mdir", str(build / "obj"), "-I" + str(build), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
               str(BENCH_FOLDER / "shift_tb.sv")] + [str(source) for source in sources]
    seconds = run(command, build / "verilator.log", timeout=3 * 3600)
    say(f"scan_shift: {level}: built in {seconds:.0f} s")

    # Shift from a random start
    say(f"scan_shift: {level}: shifting {cycles} clocks")
    seconds = run([str(build / "obj" / "Vshift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                  build / "shift.log", cwd=build)
    say(f"scan_shift: {level}: shifted in {seconds:.0f} s")
    lines = (build / "response.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != chains or set(line) - set("01") for line in lines):
        bad = next((line for line in lines if len(line) != chains or set(line) - set("01")), "")
        raise Failure(f"{level}: response has {len(lines)} lines for {cycles} clocks (first odd line '{bad}')")

    # Compare each chain's output with its input
    failures = []
    for chain in range(chains):
        response = [int(line[chains - 1 - chain]) for line in lines]
        stream = streams[chain]
        length = lengths.get(chain)
        window = 64
        arrival = next((delay for delay in range(cycles - window + 1)
                        if all(response[delay + bit] == stream[bit] ^ parities.get(chain, 0) for bit in range(window))),
                       None)
        if length is None:
            arrival_text = "never" if arrival is None else f"after {arrival} clocks"
            say(f"scan_shift: {level}: chain {chain}: no traced length, pattern arrived {arrival_text}: FAIL")
            failures.append(f"{level} chain {chain} has no traced length")
            continue
        errors = sum(response[cycle] != stream[cycle - length] ^ parities.get(chain, 0) for cycle in range(length, cycles))
        compared = cycles - length
        verdict = "ok" if errors == 0 and arrival == length else "FAIL"
        arrival_text = "never" if arrival is None else f"after {arrival} clocks"
        say(f"scan_shift: {level}: chain {chain}: length {length}, pattern arrived {arrival_text}, "
            f"{compared - errors} of {compared} bits unchanged: {verdict}")
        if verdict != "ok":
            failures.append(f"{level} chain {chain} shift ({errors} of {compared} bits wrong, arrival {arrival_text})")
    return failures


# Levels

def write_netlist(database, netlist, tag="scan_shift"):
    # Take a netlist as it is, or write one from a database
    database = Path(database)
    if not database.exists():
        raise Failure(f"{database} does not exist")
    if database.suffix == ".v":
        return database
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database.resolve()}\nwrite_verilog {netlist}\n")
    say(f"{tag}: writing the netlist of {database}")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], netlist.with_suffix(".log"))
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed or final netlist.")
    parser.add_argument("--lane", default="build/fit_lane/6_final.odb", help="database or netlist of fit_lane")
    parser.add_argument("--top", default="build/karlo_tfm/6_final.odb", help="database or netlist of karlo_tfm")
    parser.add_argument("--level", choices=["fit_lane", "karlo_tfm", "both"], default="both")
    parser.add_argument("--out", default="build/own/scan")
    parser.add_argument("--break", dest="fault", choices=["link", "gate"],
                        help="cut the middle link of the lane's chain 0, or tie the test enable of a clock gate on it low")
    parser.add_argument("--compare-top", metavar="DATABASE",
                        help="database or netlist of an earlier karlo_tfm, whose chain lengths are printed beside")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    levels = [LANE, TOP] if args.level == "both" else [args.level]
    failures = []
    start = time.time()
    try:
        cells, cell_pins, scan_flops, other_state = read_cell_library(out)
        masters = {cell: {pin: 1 for pin in pins} for cell, pins in cell_pins.items()}

        # Trace the lane, which both levels need
        lane_build = out / LANE
        lane_build.mkdir(exist_ok=True)
        lane_netlist = write_netlist(args.lane, lane_build / f"{LANE}.v")
        lane = parse_netlist(lane_netlist)[LANE]
        expand_pins(lane, masters)
        lane_results, lane_failures = check_structure(lane, LANE_CHAINS, scan_flops, other_state, set(), {})
        if args.fault:
            lane_netlist = break_netlist(lane_netlist, lane, lane_results, args.fault)
            lane = parse_netlist(lane_netlist)[LANE]
            expand_pins(lane, masters)
            lane_results, lane_failures = check_structure(lane, LANE_CHAINS, scan_flops, other_state, set(), {})
        lane_chains = {}
        for chain, (length, parity, problem, members) in lane_results.items():
            if problem is None:
                lane_chains[chain] = (length, parity, chain)

        # Check each level
        for level in levels:
            build = out / level
            build.mkdir(exist_ok=True)
            if level == LANE:
                module, results, level_failures = lane, lane_results, list(lane_failures)
                netlists = [lane_netlist]
                chains = LANE_CHAINS
            else:
                top_netlist = write_netlist(args.top, build / f"{TOP}.v")
                module = parse_netlist(top_netlist)[TOP]
                lane_masters = dict(masters)
                lane_masters[LANE] = {}
                for port in lane.ports:
                    bits = lane.port_bits(port)
                    lane_masters[LANE][port] = len(bits)
                expand_pins(module, lane_masters)
                chains = TOP_CHAINS
                results, level_failures = check_structure(module, chains, scan_flops, other_state, {LANE}, lane_chains)
                if LANE not in levels:
                    level_failures += [f"inside {LANE}: {failure}" for failure in lane_failures]
                # Check that top chains 0 to 7 each pass one lane chain
                for chain in range(8):
                    expected = (f"u_lane{chain // 2}", chain % 2)
                    entered = [member for member in results[chain][3] if member[1] is not None]
                    if results[chain][2] is None and entered != [expected]:
                        level_failures.append(f"{TOP} chain {chain} passes {entered}, not {expected[0]}.scan_in[{expected[1]}]")
                netlists = [lane_netlist, top_netlist]
                lanes = sum(cell == LANE for cell, _ in module.instances.values())
                top_flops = sum(cell in scan_flops for cell, _ in module.instances.values())
                lane_flops = sum(cell in scan_flops for cell, _ in lane.instances.values())
                say(f"scan_shift: {TOP}: {top_flops + lanes * lane_flops} scan flops flat ({top_flops} and {lanes} lanes "
                    f"of {lane_flops}), {sum(result[0] for result in results.values())} on traced chains")
                if args.compare_top:
                    try:
                        compare_chains(args.compare_top, build, lane_masters, results, top_flops, scan_flops,
                                       lane_chains)
                    except (Failure, subprocess.TimeoutExpired, OSError) as error:
                        level_failures.append(f"comparison with {args.compare_top}: {error}")
            failures += level_failures

            # Simulate whatever was traced, complete or not
            srams = {cell for name, (cell, _) in module.instances.items() if cell.startswith("RM_IHPSG13")}
            srams |= {cell for name, (cell, _) in lane.instances.items() if cell.startswith("RM_IHPSG13")}
            sources = [cells, BENCH_FOLDER / "clock_gate_model.v", sram_stubs(build, srams)] + netlists
            lengths = {chain: result[0] for chain, result in results.items() if result[2] is None}
            parities = {chain: result[1] for chain, result in results.items() if result[2] is None}
            failures += simulate(level, build, sources, chains, lengths, parities, args.threads, args.seed)
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        failures.append(str(error))

    say(f"scan_shift: took {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            say(f"scan_shift: failed: {failure}")
        say(f"scan_shift: FAIL (problems: {len(failures)})")
        return 1
    say("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
