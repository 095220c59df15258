#!/usr/bin/env python3
"""Testbench runs at several core periods"""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUNS = ["+test=resets +seed=3", "+test=registers"]
PERIODS = [7.35, 6.9, 6.66]


def arguments():
    parser = argparse.ArgumentParser(description="Run testbench runs of a design at several clk periods; each must "
                                                 "print BENCH PASS and no failure")
    parser.add_argument("--design", default="karlo_tfm_150", help="design description in designs/")
    parser.add_argument("--runs", nargs="+", default=RUNS, metavar="PLUSARGS")
    parser.add_argument("--periods", nargs="+", type=float, default=PERIODS, metavar="NS")
    parser.add_argument("--out", default="build/own/grade/periods")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for each run")
    return parser.parse_args()


def say(message):
    print(f"bench_periods: {message}", flush=True)


def build(bench, info, out, threads):
    """Build the testbench on its own, as sign-off's bench check does"""
    obj = out / "obj"
    sources = bench.cell_models(out) + bench.sram_models() + [str(bench.ROOT / path) for path in
                                                             info["files"] + info["bench"]["files"]]
    command = ["verilator", *bench.VERILATOR_FLAGS, "--binary", "-j", str(threads), "--Mdir", str(obj),
               "--top-module", info["bench"]["top"], "-o", "bench", *sources]
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    start = time.time()
    with open(out / "build.log", "w") as handle:
        result = subprocess.run(command, cwd=bench.ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, MAKEFLAGS=""))
    binary = obj / "bench"
    if result.returncode != 0 or not binary.exists():
        tail = "\n".join((out / "build.log").read_text().splitlines()[-15:])
        raise RuntimeError(f"the testbench does not build, see {out / 'build.log'}:\n{tail}")
    say(f"built {binary} in {time.time() - start:.0f} s")
    return binary


def judge(bench, log, returncode, period):
    """List what keeps one run from passing"""
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines()]
    problems = []
    if returncode != 0:
        problems.append(f"exit code {returncode}")
    if lines.count("BENCH PASS") != 1:
        problems.append(f"{lines.count('BENCH PASS')} BENCH PASS lines")
    if "BENCH FAIL" in lines:
        problems.append("BENCH FAIL")
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    if errors:
        problems.append(f"{len(errors)} errors, first: {errors[0][:120]}")
    clock = bench.bench_clock(text)
    if clock is None or abs(clock - period) > 0.0005:
        problems.append(f"the testbench reports clk {clock} ns")
    return clock, problems


def main():
    options = arguments()
    os.environ["ACTIVITY_DESIGN"] = options.design
    sys.path.insert(0, str(HERE / "activity"))
    import bench  # noqa: E402

    out = (bench.ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    info = bench.design()
    testbench = bench.testbench()
    digest = hashlib.sha256(testbench.read_bytes()).hexdigest()[:16]
    say(f"{options.design}: {len(info['files'])} RTL files, testbench {testbench.relative_to(bench.ROOT)} "
        f"(sha256 {digest}...)")
    binary = build(bench, info, out, options.threads)

    # Run every pair of plusargs and period
    pairs = [(plusargs, period) for plusargs in options.runs for period in options.periods]

    def simulate(pair):
        plusargs, period = pair
        log = out / f"{bench.run_name(plusargs)},period_ns={period}.log"
        command = [str(binary), *plusargs.split(), f"+period_ns={period}"]
        Path(str(log) + ".cmd").write_text(f"cd {bench.ROOT} && {shlex.join(command)}\n")
        start = time.time()
        with open(log, "w") as handle:
            try:
                returncode = subprocess.run(command, cwd=bench.ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=options.timeout).returncode
            except subprocess.TimeoutExpired:
                handle.write(f"\nbench_periods: ended after {options.timeout} s\n")
                returncode = f"none, ended after {options.timeout} s"
        clock, problems = judge(bench, log, returncode, period)
        verdict = "PASS" if not problems else f"FAIL ({'; '.join(problems)})"
        say(f"run {plusargs:22s} +period_ns={period:<5} clk {clock} ns, {time.time() - start:6.1f} s: {verdict}")
        return pair, problems, log

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(simulate, pairs))

    failed = [f"{pair[0]} at {pair[1]} ns, see {log}" for pair, problems, log in results if problems]
    for failure in failed:
        say(f"failed: {failure}")
    if failed or len(results) != len(pairs):
        say(f"FAIL, {len(failed)} of {len(pairs)} runs")
        return 1
    say(f"PASS, {len(pairs)} runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, KeyError, json.JSONDecodeError, subprocess.SubprocessError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
