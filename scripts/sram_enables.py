#!/usr/bin/env python3
"""SRAM cycles enabled without a read or write"""

import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "activity"))
import bench  # noqa: E402

ROOT = bench.ROOT
SRAM_COUNT = 11


def arguments():
    parser = argparse.ArgumentParser(description="Count SRAM cycles enabled without a read or write")
    parser.add_argument("--gate", action="store_true", help="simulate the netlists instead of the RTL")
    parser.add_argument("--lane-db", default="build/fit_lane/6_final.odb")
    parser.add_argument("--top-db", default="build/karlo_tfm/6_final.odb")
    parser.add_argument("--out", default="build/own/power/sram")
    parser.add_argument("--gate-build", default="build/own/power/gate", help="gate-level harness folder")
    parser.add_argument("--threads", type=int, default=3)
    return parser.parse_args()


def main():
    options = arguments()
    out = (ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Build the harness
    if options.gate:
        bench.say(f"sram_enables: gate-level, from {options.top_db} and {options.lane_db}")
        binary, _ = bench.gate_harness((ROOT / options.gate_build).resolve(), ROOT / options.top_db,
                                       ROOT / options.lane_db, options.threads)
    else:
        bench.say("sram_enables: RTL, with the kit's SRAM models")
        binary = bench.rtl_harness(out / "rtl", options.threads)

    # Simulate every run
    plusargs = bench.runs()
    bench.say(f"sram_enables: {len(plusargs)} runs on {options.threads} threads")

    def simulate(entry):
        return bench.run(binary, entry, out / f"{bench.run_name(entry)}.log")

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(simulate, plusargs))

    # Add up the counts of each SRAM
    totals = {}
    for result in results:
        verdict = "passes" if result.passed else "FAILS"
        bench.say(f"sram_enables: run {result.name:20s} {verdict}, {len(result.srams)} SRAMs, "
                  f"{result.seconds:.1f} s")
        if not result.passed:
            failures.append(f"run {result.name} fails, see {result.log}")
        if len(result.srams) != SRAM_COUNT:
            failures.append(f"run {result.name} reports {len(result.srams)} SRAMs, not {SRAM_COUNT}")
        for path, counts in result.srams:
            label = bench.sram_label(path)
            entry = totals.setdefault(label, {"enabled": 0, "reads": 0, "writes": 0, "idle": 0})
            for key in entry:
                entry[key] += counts[key]
            if counts["idle"]:
                failures.append(f"{label} enabled without access in {counts['idle']} cycles of {result.name}")
        for path, time_ns, cycle, bist in result.idle_samples:
            port = "BIST port" if bist else "functional port"
            bench.say(f"sram_enables: run {result.name}, {bench.sram_label(path)} enabled without access "
                      f"at {time_ns:.3f} ns, clk cycle {cycle}, {port}")

    # Print the table
    bench.say("")
    bench.say(f"{'instance':52s} {'enabled':>9s} {'reads':>9s} {'writes':>9s} {'no access':>9s}")
    for label in sorted(totals):
        entry = totals[label]
        bench.say(f"{label:52s} {entry['enabled']:9d} {entry['reads']:9d} {entry['writes']:9d} "
                  f"{entry['idle']:9d}")
    bench.say("")
    if len(totals) != SRAM_COUNT:
        failures.append(f"{len(totals)} SRAM instances seen, not {SRAM_COUNT}")

    for failure in failures:
        bench.say(f"sram_enables: FAIL {failure}")
    if failures:
        bench.say("sram_enables: FAIL")
        return 1
    bench.say(f"sram_enables: PASS, no SRAM enabled without a read or write in {len(results)} runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, subprocess.SubprocessError) as error:
        bench.say(f"sram_enables: FAIL {error}")
        sys.exit(1)
