#!/usr/bin/env python3
"""Standard-cell power of the three workloads"""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "activity"))
import bench  # noqa: E402
import saif  # noqa: E402

ROOT = bench.ROOT
SCOPE = "activity_harness/bench/dut"
WORKLOADS = {
    "full": "+test=workload",
    "partial": "+test=partial",
    "idle": "+test=idle",
}


def arguments():
    parser = argparse.ArgumentParser(description="Standard-cell power of the full, partial and idle workloads")
    parser.add_argument("--lane-db", default="build/fit_lane/6_final.odb")
    parser.add_argument("--top-db", default="build/karlo_tfm/6_final.odb")
    parser.add_argument("--lane-spef", default="build/fit_lane/6_final.spef")
    parser.add_argument("--top-spef", default="build/karlo_tfm/6_final.spef")
    parser.add_argument("--no-spef", action="store_true", help="use pin capacitance only")
    parser.add_argument("--idle-max", type=float, default=15.0, help="idle power limit, percent of full load")
    parser.add_argument("--partial-max", type=float, default=40.0, help="partial power limit, percent of full load")
    parser.add_argument("--out", default="build/own/power/workload")
    parser.add_argument("--gate-build", default="build/own/power/gate", help="gate-level harness folder")
    parser.add_argument("--threads", type=int, default=3)
    return parser.parse_args()


def window(name, rtl):
    """Activity window of a workload from its RTL run"""
    half = bench.PERIOD_NS / 2
    if name == "idle":
        start, end = (float(value) for value in rtl.activity["quiet_ns"])
        return start, end
    first_beat = float(rtl.activity["beats_ns"][0])
    last_result = float(rtl.activity["results_ns"][1])
    if first_beat < 0 or last_result < 0:
        raise RuntimeError(f"run {rtl.name} has no input beat or no result")
    return first_beat - half, last_result + half


def same_as_rtl(name, rtl, gate, start, end):
    """Return what differs between the gate-level run and the RTL run inside the window"""
    problems = []
    if gate.returncode != 0:
        problems.append(f"exit code {gate.returncode}")
    if "ERROR" in gate.log.read_text():
        problems.append("the testbench reports errors")
    if gate.activity.get("trace_to_ns") is None:
        problems.append("the trace did not reach the window end")
    if name == "idle":
        quiet_from, quiet_to = (float(value) for value in gate.activity["quiet_ns"])
        if abs(quiet_from - start) > 0.001 or quiet_to < end - bench.PERIOD_NS:
            problems.append(f"quiet from {quiet_from:.3f} to {quiet_to:.3f} ns, RTL {start:.3f} to {end:.3f} ns")
    else:
        for key in ("beats", "results"):
            rtl_count = rtl.activity["ports"][rtl.activity["ports"].index(key) + 1]
            gate_count = gate.activity["ports"][gate.activity["ports"].index(key) + 1]
            if rtl_count != gate_count:
                problems.append(f"{gate_count} {key}, RTL {rtl_count}")
        for key in ("beats_ns", "results_ns"):
            if gate.activity[key] != rtl.activity[key]:
                problems.append(f"{key} {' '.join(gate.activity[key])}, RTL {' '.join(rtl.activity[key])}")
    return problems


def run_power(out, name, netlists, spefs, activity_file):
    report = out / f"{name}.power.json"
    log = out / f"{name}.power.log"
    environment = dict(os.environ, POWER_TOP_NETLIST=str(netlists[0]), POWER_LANE_NETLIST=str(netlists[1]),
                       POWER_TOP_SPEF=spefs[0], POWER_LANE_SPEF=spefs[1],
                       POWER_ACTIVITY=str(activity_file), POWER_REPORT=str(report))
    report.unlink(missing_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(ROOT / "scripts/activity/power.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    coverage = [line.split()[-1] for line in text.splitlines() if line.startswith("power: coverage")]
    missing = [line.split()[4] for line in text.splitlines() if line.startswith("power: parasitics missing")]
    if result.returncode != 0 or not report.exists() or not coverage:
        raise RuntimeError(f"power of {name} failed, see {log}")
    if spefs[0] and not missing:
        raise RuntimeError(f"power of {name} did not check its parasitics, see {log}")
    with open(report) as handle:
        groups = json.load(handle)
    return groups, float(coverage[0]), int(missing[0]) if missing else 0


def main():
    options = arguments()
    out = (ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    bench.say("workload_power: corner typical (sg13g2 typ 1.20 V 25 C, SRAM typ), "
              f"clk {bench.PERIOD_NS} ns, pclk 20 ns")

    # Check the inputs
    databases = [ROOT / options.top_db, ROOT / options.lane_db]
    spefs = ["", ""] if options.no_spef else [str(ROOT / options.top_spef), str(ROOT / options.lane_spef)]
    for path in databases + [Path(spef) for spef in spefs if spef]:
        if not path.exists():
            bench.say(f"workload_power: FAIL missing {path}")
            return 1
    if options.no_spef:
        bench.say("workload_power: no SPEF given, so wires count with pin capacitance only and "
                  "the figures are estimates")

    # Find each window in RTL runs
    bench.say("workload_power: building the RTL harness")
    rtl_dir = out / "rtl"
    rtl_binary = bench.rtl_harness(rtl_dir, options.threads)
    windows = {}
    rtl_runs = {}
    for name, plusargs in WORKLOADS.items():
        rtl = bench.run(rtl_binary, plusargs, rtl_dir / f"{name}.log")
        if not rtl.passed:
            bench.say(f"workload_power: FAIL RTL run {plusargs} does not pass, see {rtl.log}")
            return 1

        # Check the period that the testbench ran at
        clock = bench.bench_clock(rtl.log.read_text())
        if clock is None or abs(clock - bench.PERIOD_NS) > 0.0005:
            bench.say(f"workload_power: FAIL RTL run {plusargs} reports clk {clock} ns, not {bench.PERIOD_NS} ns, "
                      f"see {rtl.log}")
            return 1
        bench.say(f"workload_power: {name:7s} testbench at clk {clock:.3f} ns")
        rtl_runs[name] = rtl
        windows[name] = window(name, rtl)
        start, end = windows[name]
        bench.say(f"workload_power: {name:7s} window {start / 1000:8.3f} to {end / 1000:8.3f} us "
                  f"({(end - start) / bench.PERIOD_NS:.0f} clk cycles, {plusargs})")

    # Simulate the netlist in each window
    bench.say("workload_power: building the gate-level harness")
    gate_build = time.time()
    gate, netlists = bench.gate_harness((ROOT / options.gate_build).resolve(), databases[0], databases[1],
                                        options.threads)
    bench.say(f"workload_power: gate-level harness ready after {time.time() - gate_build:.0f} s")

    def simulate(name):
        start, end = windows[name]
        trace = out / f"{name}.saif"
        trace.unlink(missing_ok=True)
        extra = [f"+saif={trace}", f"+trace_from_ns={start:.3f}", f"+trace_to_ns={end:.3f}"]
        return bench.run(gate, WORKLOADS[name], out / f"{name}.gate.log", extra=extra)

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        gate_runs = dict(zip(WORKLOADS, pool.map(simulate, WORKLOADS)))
    for name, run in gate_runs.items():
        start, end = windows[name]
        problems = same_as_rtl(name, rtl_runs[name], run, start, end)
        if problems:
            bench.say(f"workload_power: FAIL gate-level {name} run differs from RTL: {'; '.join(problems)}")
            failures.append(f"{name} gate-level run")
        else:
            bench.say(f"workload_power: gate-level {name} run follows RTL in its window, {run.seconds:.0f} s")
    if failures:
        bench.say("workload_power: FAIL")
        return 1

    # Turn the traces into pin activity
    activity_files = {}
    for name in WORKLOADS:
        start, end = windows[name]
        activity_files[name] = out / f"{name}.activity.tsv"
        length, count = saif.activities(out / f"{name}.saif", SCOPE, start, activity_files[name])
        if abs(length - (end - start)) > bench.PERIOD_NS:
            bench.say(f"workload_power: FAIL {name} trace covers {length:.0f} ns, window {end - start:.0f} ns")
            return 1
        bench.say(f"workload_power: {name} activity of {count} signals over {length / 1000:.3f} us")

    # Compute power in each workload
    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = dict(zip(WORKLOADS, pool.map(
            lambda name: run_power(out, name, netlists, spefs, activity_files[name]), WORKLOADS)))

    # Report the figures
    bench.say("")
    bench.say(f"{'workload':9s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'cells':>10s} "
              f"{'macros':>10s} {'pins':>8s}   (mW, cells without macros)")
    cells = {}
    for name, (groups, coverage, missing) in results.items():
        macro = groups["Macro"]
        total = groups["Total"]
        parts = {key: (total[key] - macro[key]) * 1e3 for key in ("internal", "switching", "leakage", "total")}
        cells[name] = parts["total"]
        bench.say(f"{name:9s} {parts['internal']:10.3f} {parts['switching']:10.3f} {parts['leakage']:10.4f} "
                  f"{parts['total']:10.3f} {macro['total'] * 1e3:10.3f} {coverage:7.2f}%")
        if coverage < 95.0:
            failures.append(f"{name} activity covers {coverage:.2f}% of cell pins, under 95%")
        if missing:
            failures.append(f"{name} has {missing} loaded drivers without parasitics, see {out / name}.power.log")
    bench.say("")

    # Compare idle and partial with full load
    if cells["full"] <= 0:
        failures.append("full-load power is not positive")
    else:
        for name, limit in (("idle", options.idle_max), ("partial", options.partial_max)):
            ratio = 100.0 * cells[name] / cells["full"]
            verdict = "pass" if ratio <= limit else "FAIL"
            bench.say(f"workload_power: {verdict} {name} {ratio:.1f}% of full load, at most {limit:.1f}%")
            if ratio > limit:
                failures.append(f"{name} at {ratio:.1f}% of full load")

    if failures:
        bench.say(f"workload_power: FAIL ({'; '.join(failures)})")
        return 1
    bench.say("workload_power: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, subprocess.SubprocessError) as error:
        bench.say(f"workload_power: FAIL {error}")
        sys.exit(1)
