#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import Failure, run, say, write_netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH_FOLDER = ROOT / "scripts" / "reset_x"
PDK_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = PDK_REF / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = PDK_REF / "sg13g2_sram" / "verilog"
SRAMS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Reset length and clocks (Interface, section Resets)
# The core period comes from the top's design description.
RESET_NS = 100.0
PCLK_NS = 20.0
CYCLE_LIMIT = 20000

# Outputs that must be known after reset
# Give the top's outputs 4 clk cycles, or 3 pclk cycles on the APB side,
# because they wait for both two-stage synchronizers and the lane reset register.
# Skip scan_out, which is shift data. A chain may end on a data register without
# reset (the previous-line SRAM's read capture) that stays unknown until the
# first read.
TOP_CONTROL = ["wave_ready", "thk_valid", "apb_pready", "apb_pslverr"]
TOP_DATA = {"thk_data": "thk_valid", "apb_prdata": "apb_pready"}
LANE_LATENCY = 1
LANE_CONTROL = ["gate_release", "cos_req_valid", "res_valid", "lane_busy", "bist_done", "bist_fail"]
LANE_DATA = {"cos_req_addr": "cos_req_valid", "res_data": "res_valid"}

# Lane outputs at their boundaries inside the top, in the top's window
LANES = [f"u_lane{index}" for index in range(4)]
for lane in LANES:
    TOP_CONTROL += [f"{lane}.{output}" for output in LANE_CONTROL]
    TOP_DATA.update({f"{lane}.{output}": f"{lane}.{qualifier}" for output, qualifier in LANE_DATA.items()})

INSTANCE = re.compile(r"\n (\w+) (\\\S+ |[A-Za-z_]\w*)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$")


def design_files(level):
    return [ROOT / name for name in json.loads((ROOT / "designs" / f"{level}.json").read_text())["files"]]


def clock_period(level, port="clk"):
    # Period of one clock in a design description
    clocks = json.loads((ROOT / "designs" / f"{level}.json").read_text())["clocks"]
    periods = [clock["period_ns"] for clock in clocks if clock["port"] == port]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise Failure(f"designs/{level}.json gives no period for {port}")
    return float(periods[0])


def top_latency(clock_ns):
    return math.ceil(max(4 * clock_ns, 3 * PCLK_NS) / clock_ns)


def mutate(spec, build):
    # Drop one register's reset from a copy of an RTL file
    path, signal = spec.rsplit(":", 1)
    text = (ROOT / path).read_text()
    for block in re.finditer(r"if \(!\w+\) begin\n(.*?)\n\s*end", text, re.S):
        lines = block.group(1).split("\n")
        kept = [line for line in lines if not re.match(rf"\s*{re.escape(signal)}\s*<=", line)]
        if len(kept) != len(lines):
            copy = build / "mutant" / Path(path).name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text[:block.start(1)] + "\n".join(kept) + text[block.end(1):])
            say(f"reset_x: mutant: reset of {signal} removed from a copy of {path}")
            return (ROOT / path).resolve(), copy
    raise Failure(f"no reset of {signal} found in {path}")


def tie_reset(netlist, port, build):
    # Follow the port back through buffers to its register, and tie that
    # register's reset pin inactive in a copy of the netlist
    text = netlist.read_text()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins, match)
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    net = port
    for _ in range(50):
        if net not in drivers:
            raise Failure(f"{netlist.name}: no cell drives {net}")
        cell, pins, match = cells[drivers[net]]
        if PASS_CELL.match(cell):
            net = pins["A"]
            continue
        if "RESET_B" not in pins:
            raise Failure(f"{netlist.name}: {port} comes from {cell} {drivers[net]}, which has no reset pin")
        break
    else:
        raise Failure(f"{netlist.name}: no register found within 50 cells of {port}")
    body = PIN.sub(lambda pin: ".RESET_B(1'b1)" if pin.group(1) == "RESET_B" else pin.group(0), match.group(3))
    copy = build / f"{netlist.stem}_no_reset.v"
    copy.write_text(text[:match.start(3)] + body + text[match.end(3):])
    say(f"reset_x: bad input: RESET_B of {drivers[net]} ({cell}, from {pins['RESET_B']}), which drives {port}, "
        f"tied high in {copy.name}")
    return copy


def check_lanes(netlist):
    # Check that the top places every lane and leaves fit_lane to its own netlist
    text = netlist.read_text()
    if re.search(r"^module\s+fit_lane\b", text, re.M):
        raise Failure(f"{netlist.name} defines fit_lane itself")
    placed = sorted(re.findall(r"^\s*fit_lane\s+(\w+)\s*\(", text, re.M))
    if placed != LANES:
        raise Failure(f"{netlist.name} places lanes {placed}, not {LANES}")
    say(f"reset_x: {netlist.name} places {', '.join(placed)}")


def delayed_cell_models(build):
    # Give every flop and latch output 10 ps, so that flops behind a later
    # clock-tree leaf don't take the new value of an earlier one.
    copy = build / "sg13g2_stdcell_delayed.v"
    text = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #0.01 (\1, ", text)
    if count == 0:
        raise Failure("no flop outputs found in the cell models")
    copy.write_text(text)
    return [copy, CELL_MODELS / "sg13g2_udp.v"]


def read_trace(path):
    lines = path.read_text().splitlines()
    names = lines[0].split()[1:]
    release = None
    values = {name: [] for name in names}
    cycles = []
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "release":
            release = int(fields[1])
            continue
        if len(fields) != len(names) + 1:
            raise Failure(f"{path}: odd line '{line}'")
        cycles.append(int(fields[0]))
        for name, value in zip(names, fields[1:]):
            values[name].append(value)
    if release is None:
        raise Failure(f"{path}: the reset was never released")
    return cycles, values, release


def known(value):
    return set(value) <= {"0", "1"}


def unknown_bits(output, samples):
    # Name the bits of a bus that were unknown in any sample
    width = len(samples[0])
    bits = sorted({width - 1 - position for value in samples for position, bit in enumerate(value) if bit not in "01"},
                  reverse=True)
    if width == 1:
        return output
    return ", ".join(f"{output}[{bit}]" for bit in bits)


def first_known(cycles, samples):
    # First cycle from which the output stays 0 or 1
    first = None
    for cycle, value in zip(cycles, samples):
        if not known(value):
            first = None
        elif first is None:
            first = cycle
    return first


def read_assertions(log, release_ns):
    # Icarus reports a failed immediate assertion as ERROR with its time in ps
    failures = []
    lines = log.read_text(errors="replace").splitlines()
    for index, line in enumerate(lines):
        if line.startswith("ERROR:"):
            detail = lines[index + 1] if index + 1 < len(lines) else ""
            match = re.search(r"Time:\s*(\d+)\s+Scope:\s*(\S+)", detail)
            if not match:
                raise Failure(f"{log}: cannot read the time of '{line}'")
            failures.append((int(match.group(1)) / 1000.0, line.split(":", 1)[1].strip(), match.group(2)))
    before = [failure for failure in failures if failure[0] <= release_ns]
    after = [failure for failure in failures if failure[0] > release_ns]
    return before, after


def simulate(name, top_level, sources, build, control, data, latency, clock_ns, read_thin=False):
    build.mkdir(parents=True, exist_ok=True)
    say(f"reset_x: {name}: compiling {len(sources)} files, clk {clock_ns:.3f} ns")
    command = ["iverilog", "-g2012", "-o", str(build / "reset.vvp"), "-s", "reset_tb",
               f"-Preset_tb.RESET_NS={RESET_NS}", f"-Preset_tb.CYCLE_LIMIT={CYCLE_LIMIT}",
               f"-Preset_tb.CLK_NS={clock_ns}", "-DFUNCTIONAL"]
    if top_level:
        command.append("-DTOP_LEVEL")
    if top_level and read_thin:
        command.append("-Preset_tb.READ_THIN=1")
    command += [str(BENCH_FOLDER / "reset_tb.sv")] + [str(source) for source in sources]
    seconds = run(command, build / "compile.log", timeout=1800)
    say(f"reset_x: {name}: compiled in {seconds:.0f} s, simulating")
    seconds = run(["vvp", "-n", str(build / "reset.vvp")], build / "sim.log", cwd=build, timeout=1800)
    say(f"reset_x: {name}: simulated in {seconds:.0f} s")
    log = (build / "sim.log").read_text(errors="replace")
    for line in log.splitlines():
        if line.startswith("reset_tb:"):
            say(f"reset_x: {name}: {line[len('reset_tb: '):]}")

    failures = []
    if "BIST done" not in log:
        say(f"reset_x: {name}: the BIST did not finish, checking the outputs all the same")
        failures.append(f"{name}: the BIST did not finish within {CYCLE_LIMIT} clk cycles")

    # Check that the release 1.1 registers answered
    # A read that ends with apb_pslverr is answered locally, so it shows nothing of the register's reset.
    if top_level and read_thin:
        for address, register in (("038", "THIN_LIMIT"), ("03c", "THIN_COUNT")):
            answer = re.search(rf"read 0x{address} gave \S+, pready (\S), pslverr (\S)", log)
            if not answer:
                failures.append(f"{name}: no read of {register} in the log")
            elif answer.groups() != ("1", "0"):
                failures.append(f"{name}: {register} read with pready {answer.group(1)} and pslverr "
                                f"{answer.group(2)}, so its reset value was not read")
    cycles, values, release = read_trace(build / "outputs.txt")
    missing = [output for output in control + list(data) + list(data.values()) if output not in values]
    if missing:
        raise Failure(f"{name}: the trace has no column for {', '.join(missing)}")
    released = re.search(r"released at ([\d.]+) ns", log)
    if not released:
        raise Failure(f"{name}: the simulation log does not give the release time")
    release_ns = float(released.group(1))
    window = release + latency
    if cycles[-1] < window + 100:
        raise Failure(f"{name}: the run ended in cycle {cycles[-1]}, too soon after the release in cycle {release}")
    say(f"reset_x: {name}: reset released in cycle {release}, outputs checked from cycle {window} to {cycles[-1]}")

    # Check the control outputs through the window
    for output in control:
        samples = values[output]
        first = first_known(cycles, samples)
        unknown = [(cycle, value) for cycle, value in zip(cycles, samples) if cycle >= window and not known(value)]
        where = "never" if first is None else f"from cycle {first} ({first - release:+d} from the release)"
        verdict = "ok"
        if unknown:
            bits = unknown_bits(output, [value for _, value in unknown])
            verdict = (f"FAIL, {bits} unknown in {len(unknown)} cycles, from cycle {unknown[0][0]} "
                       f"to cycle {unknown[-1][0]}")
            failures.append(f"{name}: {bits} unknown in cycle {unknown[0][0]}, {unknown[0][0] - release} "
                            f"after the release, last in cycle {unknown[-1][0]}")
        say(f"reset_x: {name}: {output} known {where}: {verdict}")

    # Check the data outputs while their qualifier is high
    for output, qualifier in data.items():
        samples = values[output]
        first = first_known(cycles, samples)
        qualified = [cycle for cycle, value, valid in zip(cycles, samples, values[qualifier])
                     if cycle >= window and valid == "1" and not known(value)]
        where = "never" if first is None else f"from cycle {first} ({first - release:+d} from the release)"
        verdict = "ok" if not qualified else f"FAIL, unknown with {qualifier} high in cycle {qualified[0]}"
        say(f"reset_x: {name}: {output} (data, read with {qualifier}) known {where}: {verdict}")
        if qualified:
            failures.append(f"{name}: {output} unknown with {qualifier} high in cycle {qualified[0]}")

    # Count the assertion failures
    before, after = read_assertions(build / "sim.log", release_ns)
    if before:
        say(f"reset_x: {name}: note: {len(before)} assertion failures before the release, first at "
            f"{before[0][0]:.2f} ns ({before[0][1]}, {before[0][2]}); state is undefined there, so they are not counted")
    for when, where, scope in after[:5]:
        say(f"reset_x: {name}: assertion failed at {when:.2f} ns, after the release ({where}, {scope})")
    if after:
        failures.append(f"{name}: {len(after)} assertion failures after the release")
    if not before and not after:
        say(f"reset_x: {name}: no assertion failed")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset, in four-state simulation.")
    parser.add_argument("--level", choices=["rtl", "netlist", "all"], default="all",
                        help="the RTL of both levels, the final netlists of both levels, or all four")
    parser.add_argument("--lane-netlist", default="build/fit_lane/6_final.odb", help="database or netlist of fit_lane")
    parser.add_argument("--top-netlist", default="build/karlo_tfm/6_final.odb", help="database or netlist of karlo_tfm")
    parser.add_argument("--top-design", default="karlo_tfm",
                        help="design description in designs/ of the top's RTL, whose clk period every run takes")
    parser.add_argument("--lane-design", default="fit_lane", help="design description in designs/ of the lane's RTL")
    parser.add_argument("--read-thin", action="store_true",
                        help="read THIN_LIMIT and THIN_COUNT after the top's reset, for release 1.1")
    parser.add_argument("--out", default="build/own/reset")
    parser.add_argument("--mutate", nargs="?", const="rtl/lane/lane_sequencer.sv:res_valid", metavar="FILE:SIGNAL",
                        help="remove the reset of one register from a copy of an RTL file")
    parser.add_argument("--tie-reset", nargs="?", const="karlo_tfm:apb_pslverr", metavar="LEVEL:PORT",
                        help="tie off the reset of the register behind one output port in a copy of a netlist")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sram_files = [SRAM_MODELS / f"{sram}.v" for sram in SRAMS] + [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    cell_files = [CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v"]
    failures = []
    start = time.time()
    try:
        if args.mutate and args.level == "netlist":
            raise Failure("--mutate changes the RTL, which --level netlist does not simulate")
        if args.tie_reset and args.level == "rtl":
            raise Failure("--tie-reset changes a netlist, which --level rtl does not simulate")
        if args.tie_reset and args.tie_reset.split(":")[0] not in ("fit_lane", "karlo_tfm"):
            raise Failure(f"--tie-reset {args.tie_reset} names no level")
        replaced = mutate(args.mutate, out) if args.mutate else None
        clock_ns = clock_period(args.top_design)
        say(f"reset_x: clk {clock_ns:.3f} ns from designs/{args.top_design}.json, pclk {PCLK_NS:.1f} ns")

        def rtl(level):
            files = design_files(level)
            if replaced:
                files = [replaced[1] if file.resolve() == replaced[0] else file for file in files]
            return files

        # Simulate the RTL of both levels
        runs = []
        if args.level in ("rtl", "all"):
            runs.append(("karlo_tfm RTL", True, rtl(args.top_design) + sram_files + cell_files, TOP_CONTROL, TOP_DATA,
                         top_latency(clock_ns)))
            runs.append(("fit_lane RTL", False, rtl(args.lane_design) + sram_files + cell_files, LANE_CONTROL, LANE_DATA,
                         LANE_LATENCY))
        for name, top_level, sources, control, data, latency in runs:
            try:
                failures += simulate(name, top_level, sources, out / name.replace(" ", "_"), control, data, latency,
                                     clock_ns, args.read_thin)
            except (Failure, subprocess.TimeoutExpired, OSError) as error:
                failures.append(str(error))

        # Simulate both final netlists, the lane alone and the top with four lanes
        if args.level in ("netlist", "all"):
            build = out / "netlists"
            build.mkdir(parents=True, exist_ok=True)
            netlists = {}
            for level, database in (("fit_lane", args.lane_netlist), ("karlo_tfm", args.top_netlist)):
                try:
                    netlists[level] = write_netlist(database, build / f"{level}.v", "reset_x")
                    if not netlists[level].exists():
                        raise Failure(f"no netlist written from {database}")
                except (Failure, subprocess.TimeoutExpired, OSError) as error:
                    failures.append(str(error))
            models = delayed_cell_models(build) + sram_files
            try:
                if args.tie_reset:
                    level, port = args.tie_reset.split(":", 1)
                    if level not in netlists:
                        raise Failure(f"no {level} netlist to tie off")
                    netlists[level] = tie_reset(netlists[level], port, build)
            except (Failure, OSError) as error:
                failures.append(str(error))
                netlists = {}
            runs = []
            if "fit_lane" in netlists:
                runs.append(("fit_lane netlist", False, [netlists["fit_lane"]], LANE_CONTROL, LANE_DATA, LANE_LATENCY))
            if "fit_lane" in netlists and "karlo_tfm" in netlists:
                runs.append(("karlo_tfm netlist", True, [netlists["karlo_tfm"], netlists["fit_lane"]], TOP_CONTROL,
                             TOP_DATA, top_latency(clock_ns)))
            for name, top_level, sources, control, data, latency in runs:
                try:
                    if top_level:
                        check_lanes(sources[0])
                    failures += simulate(name, top_level, sources + models, out / name.replace(" ", "_"), control,
                                         data, latency, clock_ns, args.read_thin)
                except (Failure, subprocess.TimeoutExpired, OSError) as error:
                    failures.append(str(error))
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        failures.append(str(error))

    say(f"reset_x: took {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            say(f"reset_x: failed: {failure}")
        say("reset_x: FAIL")
        return 1
    say("reset_x: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
