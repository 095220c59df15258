#!/usr/bin/env python3
# Memory BIST on the final netlists

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import Failure, run, write_netlist
from reset_x import SRAM_MODELS, SRAMS, clock_period, delayed_cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH_FOLDER = ROOT / "scripts" / "mbist"
LANE = "fit_lane"
TOP = "karlo_tfm"
LANES = [f"u_lane{index}" for index in range(4)]
TOP_SRAMS = 3
LANE_SRAMS = 2
WORDS = 256

# March C- elements (Specification, section Memories)
MARCH = ["w0", "r0 w1", "r1 w0", "r0 w1", "r1 w0", "r0"]
MARCH_WRITES = WORDS * sum(element.count("w") for element in MARCH)
MARCH_READS = WORDS * sum(element.count("r") for element in MARCH)

# BIST_FAIL bits of the top's SRAMs (Interface, section Registers), and of
# lane i's buffers 0 and 1 at 3 + 2i and 4 + 2i
TOP_FAIL_BITS = {"window": 0, "cosine": 1, "previous": 2}
BUFFER = re.compile(r"g_ram\[(\d)\]")

CYCLE_LIMIT = 6000
STATUS_DONE = 1 << 2
STATUS_PASSED = 1 << 3
STATUS_RUNNING = 1 << 1

PRINT_LOCK = threading.Lock()

SRAM_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+ |[A-Za-z_]\w*)\s*\(", re.M)
LANE_INSTANCE = re.compile(rf"^\s*{LANE}\s+(\w+)\s*\(", re.M)
MONITOR_LINE = re.compile(r"mbist_tb: monitor (\S+) writes (\d+) reads (\d+) written (\d+) read (\d+) words (\d+) "
                          r"unknown (\d+) first (-?\d+) last (-?\d+)$")
TOP_LINE = re.compile(r"mbist_tb: STATUS (\S+) BIST_FAIL (\S+) error (\S) done (-?\d+)$")
LANE_LINE = re.compile(r"mbist_tb: lane (\w+) bist_done (\S) bist_fail (\S\S) done (-?\d+)$")


def say(message):
    # Print whole lines, since both runs report at once
    with PRINT_LOCK:
        sys.stdout.write(message + "\n")
        sys.stdout.flush()


def sram_instances(netlist, level):
    # List the SRAM macros that a netlist places, by master and instance name
    text = netlist.read_text()
    found = [(master, name.strip().lstrip("\\")) for master, name in SRAM_INSTANCE.findall(text)]
    expected = TOP_SRAMS if level == TOP else LANE_SRAMS
    if len(found) != expected:
        raise Failure(f"{netlist.name} places {len(found)} SRAMs, not {expected}")
    for master, name in found:
        if master not in SRAMS:
            raise Failure(f"{netlist.name}: {name} is a {master}, which has no model here")
    if level == TOP:
        if re.search(rf"^module\s+{LANE}\b", text, re.M):
            raise Failure(f"{netlist.name} defines {LANE} itself")
        placed = sorted(LANE_INSTANCE.findall(text))
        if placed != LANES:
            raise Failure(f"{netlist.name} places lanes {placed}, not {LANES}")
    return found


def escape(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def fail_bit(level, name, lane=None):
    # Find the status bit that the design gives for one SRAM
    if level == LANE:
        match = BUFFER.search(name)
        if not match:
            raise Failure(f"cannot tell which buffer {name} is")
        buffer = int(match.group(1))
        if lane is None:
            return f"bist_fail[{buffer}]", buffer
        return f"BIST_FAIL[{3 + 2 * lane + buffer}]", 3 + 2 * lane + buffer
    bits = [bit for unit, bit in TOP_FAIL_BITS.items() if unit in name]
    if len(bits) != 1:
        raise Failure(f"cannot tell which BIST_FAIL bit belongs to {name}")
    return f"BIST_FAIL[{bits[0]}]", bits[0]


def plan_run(run_level, lane_srams, top_srams):
    # Give every SRAM of one run its path, master, level and fail bit
    srams = []
    if run_level == LANE:
        for master, name in lane_srams:
            label, bit = fail_bit(LANE, name)
            srams.append({"path": f"{LANE}/{name}", "reference": f"dut.{escape(name)}", "master": master,
                          "level": LANE, "bit_name": label, "bit": bit, "lane": None})
        return srams
    for master, name in top_srams:
        label, bit = fail_bit(TOP, name)
        srams.append({"path": f"{TOP}/{name}", "reference": f"dut.{escape(name)}", "master": master,
                      "level": TOP, "bit_name": label, "bit": bit, "lane": None})
    for index, lane in enumerate(LANES):
        for master, name in lane_srams:
            label, bit = fail_bit(LANE, name, index)
            srams.append({"path": f"{TOP}/{lane}/{name}", "reference": f"dut.{lane}.{escape(name)}",
                          "master": master, "level": LANE, "bit_name": label, "bit": bit, "lane": lane})
    return srams


def write_monitors(srams, path):
    lines = ["// SRAM monitors", ""]
    for index, sram in enumerate(srams):
        port = sram["reference"]
        lines += [f"  sram_monitor #(.WORDS({WORDS})) monitor_{index} (",
                  f"    .clk           ({port}.A_BIST_CLK),",
                  f"    .bist_enable   ({port}.A_BIST_EN),",
                  f"    .memory_enable ({port}.A_BIST_MEN),",
                  f"    .write         ({port}.A_BIST_WEN),",
                  f"    .read          ({port}.A_BIST_REN),",
                  f"    .address       ({port}.A_BIST_ADDR),",
                  "    .cycle         (cycle)",
                  "  );", ""]
    lines.append("  task automatic report_monitors();")
    lines += [f'    monitor_{index}.report("{sram["path"]}");' for index, sram in enumerate(srams)]
    lines += ["  endtask", ""]
    path.write_text("\n".join(lines))


def stuck_bit_model(master, bit, build):
    # Wrap the kit's model of one master and hold one data output bit at 0
    source = SRAM_MODELS / f"{master}.v"
    if not source.exists():
        raise Failure(f"no model of {master} in {SRAM_MODELS}")
    text = source.read_text()
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M)
    width = next((width for direction, width, name in ports if name == "A_DOUT"), None)
    if not width:
        raise Failure(f"{source.name} has no A_DOUT bus")
    msb = int(re.match(r"\[(\d+):", width).group(1))
    if not 0 <= bit <= msb:
        raise Failure(f"{master} has no data bit {bit}")
    stuck = f"{master}_stuck_bit"
    lines = [f"// {master} with data bit {bit} stuck at 0", "",
             f"module {stuck} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines += [f"  wire {width}healthy_dout;", "",
              f"  {master} healthy ("]
    connections = [f"    .{name}({'healthy_dout' if name == 'A_DOUT' else name})" for _, _, name in ports]
    lines += [",\n".join(connections), "  );", "",
              f"  assign A_DOUT = healthy_dout & ~({msb + 1}'d1 << {bit});", "", "endmodule", ""]
    path = build / f"{stuck}.v"
    path.write_text("\n".join(lines))
    return stuck, path


def replace_master(text, master, name, replacement, netlist):
    pattern = re.compile(rf"^(\s*){master}(\s+{re.escape(escape(name))}\s*\()", re.M)
    text, count = pattern.subn(rf"\g<1>{replacement}\g<2>", text)
    if count != 1:
        raise Failure(f"{netlist.name}: found {count} instances {name} of {master}")
    return text


def inject_stuck_bit(target, bit, netlists, lane_srams, top_srams, build):
    # Put the stuck-bit model on one SRAM instance in copies of the netlists
    build.mkdir(parents=True, exist_ok=True)
    level, _, name = target.partition("/")
    in_lane = re.fullmatch(rf"{TOP}/(u_lane\d)/(.+)", target)
    lane_masters = {name: master for master, name in lane_srams}
    top_masters = {name: master for master, name in top_srams}
    sources = {}
    if level == LANE and name in lane_masters:
        master = lane_masters[name]
        stuck, model = stuck_bit_model(master, bit, build)
        copy = build / f"{LANE}_stuck_bit.v"
        copy.write_text(replace_master(netlists[LANE].read_text(), master, name, stuck, netlists[LANE]))
        sources[LANE] = [copy, model]
    elif in_lane and in_lane.group(1) in LANES and in_lane.group(2) in lane_masters:
        # Give the one lane its own copy of the lane module, since all four
        # lanes share the lane netlist
        lane, name = in_lane.groups()
        master = lane_masters[name]
        stuck, model = stuck_bit_model(master, bit, build)
        lane_text = replace_master(netlists[LANE].read_text(), master, name, stuck, netlists[LANE])
        lane_text, count = re.subn(rf"^module\s+{LANE}\b", f"module {LANE}_stuck_bit", lane_text, flags=re.M)
        if count != 1:
            raise Failure(f"{netlists[LANE].name} defines {LANE} {count} times")
        lane_copy = build / f"{LANE}_stuck_bit.v"
        lane_copy.write_text(lane_text)
        top_text, count = re.subn(rf"^(\s*){LANE}(\s+{lane}\s*\()", rf"\g<1>{LANE}_stuck_bit\g<2>",
                                  netlists[TOP].read_text(), flags=re.M)
        if count != 1:
            raise Failure(f"{netlists[TOP].name} places {lane} {count} times")
        top_copy = build / f"{TOP}_stuck_bit.v"
        top_copy.write_text(top_text)
        sources[TOP] = [top_copy, netlists[LANE], lane_copy, model]
    elif level == TOP and name in top_masters:
        master = top_masters[name]
        stuck, model = stuck_bit_model(master, bit, build)
        copy = build / f"{TOP}_stuck_bit.v"
        copy.write_text(replace_master(netlists[TOP].read_text(), master, name, stuck, netlists[TOP]))
        sources[TOP] = [copy, netlists[LANE], model]
    else:
        raise Failure(f"--stuck-bit {target} names no SRAM instance (give a path from the table)")
    say(f"mbist_netlist: bad input: data bit {bit} of {target} ({master}) stuck at 0 in a copy of the netlist")
    return sources


def simulate(run_level, sources, srams, build, models, timeout, clock_ns):
    build.mkdir(parents=True, exist_ok=True)
    write_monitors(srams, build / "monitors.svh")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(build / "mbist.vvp"), "-s", "mbist_tb",
               f"-Pmbist_tb.CYCLE_LIMIT={CYCLE_LIMIT}", f"-Pmbist_tb.CLK_NS={clock_ns}", "-I", str(build)]
    if run_level == TOP:
        command.append("-DTOP_LEVEL")
    command += [str(BENCH_FOLDER / "mbist_tb.sv"), str(BENCH_FOLDER / "sram_monitor.sv")]
    command += [str(source) for source in sources + models]
    say(f"mbist_netlist: {run_level}: compiling {len(sources)} netlists and {len(models)} models")
    try:
        seconds = run(command, build / "compile.log", timeout=timeout)
        say(f"mbist_netlist: {run_level}: compiled in {seconds:.0f} s, simulating")
        seconds = run(["vvp", "-n", str(build / "mbist.vvp")], build / "sim.log", cwd=build, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        raise Failure(f"{run_level}: {Path(error.cmd[0]).name} timed out after {timeout} s")
    say(f"mbist_netlist: {run_level}: simulated in {seconds:.0f} s")
    return (build / "sim.log").read_text(errors="replace").splitlines()


def read_results(run_level, lines, srams):
    # Match every testbench line to the SRAMs of the run
    failures = []
    monitors = {}
    design = None
    lanes = {}
    ended = False
    for line in lines:
        if not line.startswith("mbist_tb:"):
            continue
        if match := MONITOR_LINE.match(line):
            monitors[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif match := TOP_LINE.match(line):
            design = match.groups()
        elif match := LANE_LINE.match(line):
            lanes[match.group(1)] = match.groups()[1:]
        elif line.startswith("mbist_tb: end"):
            ended = True
        elif not re.match(r"mbist_tb: (resets? released|STATUS before|bist_done before|BIST started)", line):
            raise Failure(f"{run_level}: cannot read '{line}'")
        else:
            say(f"mbist_netlist: {run_level}: {line[len('mbist_tb: '):]}")
    if not ended:
        raise Failure(f"{run_level}: the testbench did not reach its end")

    # Read the design's verdict
    if run_level == TOP:
        if design is None:
            raise Failure(f"{run_level}: no STATUS line")
        status_text, fail_text, error, done = design
        if not re.fullmatch(r"[0-9a-f]{16}", status_text + fail_text):
            raise Failure(f"{run_level}: STATUS {status_text} or BIST_FAIL {fail_text} has unknown bits")
        status, fail, done = int(status_text, 16), int(fail_text, 16), int(done)
        say(f"mbist_netlist: {run_level}: STATUS 0x{status:08x}, BIST_FAIL 0x{fail:08x}, done in cycle {done}")
        if error != "0":
            failures.append(f"{run_level}: the BIST_FAIL read ended with an APB error")
        if not status & STATUS_DONE or done < 0:
            failures.append(f"{run_level}: STATUS never showed BIST done within {CYCLE_LIMIT} cycles")
        if status & STATUS_RUNNING:
            failures.append(f"{run_level}: STATUS shows BIST running after it finished")
        if bool(status & STATUS_PASSED) != (fail == 0):
            failures.append(f"{run_level}: STATUS passed bit {bool(status & STATUS_PASSED):d} disagrees with "
                            f"BIST_FAIL 0x{fail:08x}")
        if fail >> (TOP_SRAMS + LANE_SRAMS * len(LANES)):
            failures.append(f"{run_level}: BIST_FAIL 0x{fail:08x} sets bits that name no SRAM")
        for lane in LANES:
            if lane not in lanes:
                raise Failure(f"{run_level}: no line for {lane}")
    else:
        if "dut" not in lanes:
            raise Failure(f"{run_level}: no bist_done line")

    # Make one row for each SRAM
    rows = []
    for sram in srams:
        counts = monitors.get(sram["path"])
        if counts is None:
            raise Failure(f"{run_level}: no monitor line for {sram['path']}")
        writes, reads, written, read, words, unknown, _, last = counts
        if run_level == TOP and sram["lane"] is None:
            bit_value, finished = str((fail >> sram["bit"]) & 1), done
        elif run_level == TOP:
            lane_done, lane_fail, lane_cycle = lanes[sram["lane"]]
            bit_value, finished = str((fail >> sram["bit"]) & 1), int(lane_cycle)
            buffer = int(BUFFER.search(sram["path"]).group(1))
            port_value = lane_fail[1 - buffer]
            if port_value != bit_value:
                failures.append(f"{sram['path']}: {sram['lane']}.bist_fail[{buffer}] is {port_value} but "
                                f"{sram['bit_name']} is {bit_value}")
            if lane_done != "1" or finished < 0:
                failures.append(f"{sram['path']}: {sram['lane']} never raised bist_done")
        else:
            lane_done, lane_fail, lane_cycle = lanes["dut"]
            bit_value, finished = lane_fail[1 - sram["bit"]], int(lane_cycle)
            if lane_done != "1" or finished < 0:
                failures.append(f"{sram['path']}: bist_done never rose within {CYCLE_LIMIT} cycles")
        result = {"0": "pass", "1": "fail"}.get(bit_value, "unknown")
        covered = (writes == MARCH_WRITES and reads == MARCH_READS and written == WORDS and read == WORDS
                   and words == WORDS and unknown == 0)
        if result != "pass":
            failures.append(f"{sram['path']}: {sram['bit_name']} is {bit_value}, BIST {result}")
        if not covered:
            failures.append(f"{sram['path']}: the model saw {writes} writes and {reads} reads over {written} and "
                            f"{read} of {WORDS} words, {unknown} unknown, not {MARCH_WRITES} and {MARCH_READS} "
                            f"over every word")
        rows.append([sram["path"], sram["master"], sram["level"], sram["bit_name"], result,
                     f"{written}/{read}", f"{writes}/{reads}", "ok" if covered else "short",
                     str(last), str(finished) if finished >= 0 else "never"])
    return rows, failures


def print_table(rows):
    header = ["instance", "master", "level", "status bit", "result", "words w/r", "accesses w/r", "model",
              "last access", "done cycle"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        say("mbist_netlist: " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST on the final netlists and report every SRAM.")
    parser.add_argument("--lane", default="build/fit_lane/6_final.odb", help="database or netlist of fit_lane")
    parser.add_argument("--top", default="build/karlo_tfm/6_final.odb", help="database or netlist of karlo_tfm")
    parser.add_argument("--design", default="karlo_tfm",
                        help="design description in designs/ whose clk period the testbench takes")
    parser.add_argument("--out", default="build/own/mbist")
    parser.add_argument("--stuck-bit", metavar="PATH", help="hold a data bit of one SRAM instance at 0, in a copy")
    parser.add_argument("--bit", type=int, default=9, help="data bit that --stuck-bit holds")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2], help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each compile and each simulation")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failures = []
    rows = {}
    try:
        clock_ns = clock_period(args.design)
        say(f"mbist_netlist: clk {clock_ns:.3f} ns from designs/{args.design}.json")

        # Write both netlists
        build = out / "netlists"
        build.mkdir(exist_ok=True)
        netlists = {}
        for level, database in ((LANE, args.lane), (TOP, args.top)):
            (build / f"{level}.v").unlink(missing_ok=True)
            netlists[level] = write_netlist(database, build / f"{level}.v", "mbist_netlist")
            if not netlists[level].exists():
                raise Failure(f"no {level} netlist written from {database}")

        # Find the SRAMs
        lane_srams = sram_instances(netlists[LANE], LANE)
        top_srams = sram_instances(netlists[TOP], TOP)
        runs = {LANE: plan_run(LANE, lane_srams, top_srams), TOP: plan_run(TOP, lane_srams, top_srams)}
        total = len(runs[TOP])
        say(f"mbist_netlist: {total} SRAMs in {TOP} with its four lanes, {len(runs[LANE])} in {LANE} alone")
        sources = {LANE: [netlists[LANE]], TOP: [netlists[TOP], netlists[LANE]]}
        if args.stuck_bit:
            sources.update(inject_stuck_bit(args.stuck_bit, args.bit, netlists, lane_srams, top_srams,
                                            out / "stuck_bit"))
        models = delayed_cell_models(build) + [SRAM_MODELS / f"{sram}.v" for sram in SRAMS]
        models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

        # Simulate the lane alone and the top with four lanes
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {level: pool.submit(simulate, level, sources[level], runs[level], out / level, models,
                                       args.timeout, clock_ns) for level in (LANE, TOP)}
            for level, job in jobs.items():
                try:
                    rows[level], found = read_results(level, job.result(), runs[level])
                    failures += found
                except (Failure, subprocess.TimeoutExpired, OSError) as error:
                    failures.append(str(error))
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        failures.append(str(error))

    # Report every SRAM
    table = rows.get(LANE, []) + rows.get(TOP, [])
    if table:
        print_table(table)
    top_rows = len(rows.get(TOP, []))
    if top_rows != TOP_SRAMS + LANE_SRAMS * len(LANES):
        failures.append(f"{top_rows} SRAM results from {TOP}, not {TOP_SRAMS + LANE_SRAMS * len(LANES)}")
    if len(rows.get(LANE, [])) != LANE_SRAMS:
        failures.append(f"{len(rows.get(LANE, []))} SRAM results from {LANE} alone, not {LANE_SRAMS}")
    passed = sum(row[4] == "pass" and row[7] == "ok" for row in rows.get(TOP, []))
    say(f"mbist_netlist: {passed} of {top_rows} SRAMs passed in {TOP}, "
        f"{sum(row[4] == 'pass' and row[7] == 'ok' for row in rows.get(LANE, []))} of {len(rows.get(LANE, []))} "
        f"in {LANE} alone")
    say(f"mbist_netlist: took {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            say(f"mbist_netlist: failed: {failure}")
        say("mbist_netlist: FAIL")
        return 1
    say("mbist_netlist: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
