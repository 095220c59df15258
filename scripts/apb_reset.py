#!/usr/bin/env python3
# APB reset against the core's copy of an access

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import Failure, run, say

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "apb_reset" / "apb_reset_tb.sv"
MODULES = ["bit_sync.sv", "reset_sync.sv", "apb_interface.sv", "core_registers.sv"]

# Reset length (Interface, section Resets)
RESET_NS = 100.0
SUMMARY = re.compile(r"apb_reset_tb: (\d+) trials, (\d+) whole, (\d+) dropped, (\d+) copies, (\d+) failures")


def design(name):
    path = ROOT / "designs" / f"{name}.json"
    if not path.exists():
        raise Failure(f"no design description {path}")
    return json.loads(path.read_text())


def sources(description, name):
    # Take the four modules of the crossing from the design's file list
    files = {}
    for entry in description["files"]:
        if Path(entry).name in MODULES:
            files[Path(entry).name] = ROOT / entry
    missing = [module for module in MODULES if module not in files or not files[module].exists()]
    if missing:
        raise Failure(f"designs/{name}.json gives no readable {', '.join(missing)}")
    return [files[module] for module in MODULES]


def clock_period(description, name):
    periods = [clock["period_ns"] for clock in description["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise Failure(f"designs/{name}.json gives no period for clk")
    return float(periods[0])


def simulate(files, clock_ns, offsets, draws, seed, out):
    out.mkdir(parents=True, exist_ok=True)
    say(f"apb_reset: compiling {len(files)} files, clk {clock_ns:.3f} ns")
    command = ["iverilog", "-g2012", "-o", str(out / "apb_reset.vvp"), "-s", "apb_reset_tb",
               f"-Papb_reset_tb.CLK_NS={clock_ns}", f"-Papb_reset_tb.RESET_NS={RESET_NS}",
               f"-Papb_reset_tb.OFFSETS={offsets}", f"-Papb_reset_tb.DRAWS={draws}", f"-Papb_reset_tb.SEED={seed}",
               str(BENCH)] + [str(file) for file in files]
    run(command, out / "compile.log", timeout=600)

    # Refuse a port that the bench leaves open, since the core would then see an unknown input
    dangling = [line for line in (out / "compile.log").read_text(errors="replace").splitlines()
                if "dangling input port" in line]
    if dangling:
        raise Failure("the bench leaves core inputs open:\n  " + "\n  ".join(dangling))

    say(f"apb_reset: simulating {offsets * draws} trials")
    seconds = run(["vvp", "-n", str(out / "apb_reset.vvp")], out / "sim.log", cwd=out, timeout=1800)
    log = (out / "sim.log").read_text(errors="replace")
    for line in log.splitlines():
        if line.startswith("apb_reset_tb:"):
            say(f"apb_reset: {line[len('apb_reset_tb: '):]}")
    say(f"apb_reset: simulated in {seconds:.0f} s")
    return log


def judge(log, offsets, draws):
    failures = []
    summary = SUMMARY.search(log)
    if not summary:
        return ["the simulation ended without its summary line"]
    trials, whole, dropped, copies, failed = map(int, summary.groups())
    if failed:
        failures.append(f"{failed} failures in {trials} trials")
    if trials != offsets * draws:
        failures.append(f"{trials} trials ran, not {offsets * draws}")
    if whole + dropped + failed < trials:
        failures.append(f"{trials - whole - dropped} trials were judged neither whole nor dropped")

    # Require both outcomes, or the sweep missed the core's copy edge
    if whole == 0 or dropped == 0:
        failures.append(f"the sweep saw {whole} whole and {dropped} dropped accesses, so it missed the copy edge")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Reset the APB side around the core's copy of a held access, with each path into the core "
                    "delayed on its own, and check that the core performs the whole access or none of it.")
    parser.add_argument("--design", default="karlo_tfm", help="design description in designs/")
    parser.add_argument("--offsets", type=int, default=64, help="reset offsets over four core periods")
    parser.add_argument("--draws", type=int, default=16, help="draws of the path delays at each offset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/own/apb_reset")
    args = parser.parse_args()

    os.chdir(ROOT)
    start = time.time()
    try:
        description = design(args.design)
        files = sources(description, args.design)
        clock_ns = clock_period(description, args.design)
        log = simulate(files, clock_ns, args.offsets, args.draws, args.seed, Path(args.out).resolve())
        failures = judge(log, args.offsets, args.draws)
    except (Failure, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        failures = [str(error)]

    say(f"apb_reset: took {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            say(f"apb_reset: failed: {failure}")
        say("apb_reset: FAIL")
        return 1
    say("apb_reset: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
