#!/usr/bin/env python3
"""Sign-off power windows from a workload run"""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent


def arguments():
    parser = argparse.ArgumentParser(description="Measure the sustained windows of the workload run that sign-off's "
                                                 "[power] from_ns and to_ns give, for the top and for one lane")
    parser.add_argument("--design", default=os.environ.get("ACTIVITY_DESIGN", "karlo_tfm"),
                        help="design description in designs/ whose sources, testbench and clk period the run takes")
    parser.add_argument("--top-config", help="sign-off configuration whose top window is compared")
    parser.add_argument("--lane-config", help="sign-off configuration whose lane window is compared")
    parser.add_argument("--check", action="store_true", help="fail when a configuration's window differs")
    parser.add_argument("--out", default="build/own/power_window")
    parser.add_argument("--threads", type=int, default=3)
    return parser.parse_args()


def configured(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return power.get("from_ns"), power.get("to_ns")


def main():
    options = arguments()
    os.environ["ACTIVITY_DESIGN"] = options.design
    sys.path.insert(0, str(HERE / "activity"))
    import bench  # noqa: E402

    out = (bench.ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    half = bench.PERIOD_NS / 2
    bench.say(f"power_window: {options.design}, clk {bench.PERIOD_NS:.3f} ns from designs/{options.design}.json")

    # Build the RTL harness with the lane monitor
    sources = (bench.cell_models(out) + bench.sram_models() + bench.rtl_sources()
               + [str(HERE / "activity" / "lane_window.sv")])
    binary = bench.build(out, sources, threads=options.threads)

    # Run the workload at the design's period
    result = bench.run(binary, "+test=workload", out / "workload.log")
    text = result.log.read_text()
    clock = bench.bench_clock(text)
    bench.say(f"power_window: workload run {'passes' if result.passed else 'FAILS'} in {result.seconds:.1f} s, "
              f"testbench at clk {clock} ns, log {result.log}")
    if not result.passed:
        raise RuntimeError(f"the workload run does not pass, see {result.log}")
    if clock is None or abs(clock - bench.PERIOD_NS) > 0.0005:
        raise RuntimeError(f"the testbench reports clk {clock} ns, not {bench.PERIOD_NS} ns")

    # Top: first input beat to last result
    first_beat = float(result.activity["beats_ns"][0])
    last_result = float(result.activity["results_ns"][1])
    if first_beat < 0 or last_result < 0:
        raise RuntimeError("the workload run has no input beat or no result")
    windows = {"top": (first_beat - half, last_result + half)}

    # Lane: its first gate write to the fall of lane_busy after its eighth result
    match = re.search(r"^WINDOW lane first_write_ns (\S+) busy_low_ns (\S+) results (\d+)$", text, re.M)
    if not match:
        raise RuntimeError(f"no lane window line in {result.log}")
    first_write, busy_low = (float(value) for value in match.groups()[:2])
    bench.say(f"power_window: u_lane0 first gate write at {first_write:.3f} ns, lane_busy first seen low after "
              f"its eighth result at {busy_low:.3f} ns, {match.group(3)} results")
    if first_write < 0 or busy_low < 0:
        raise RuntimeError("u_lane0 has no gate write or lane_busy never falls after its eighth result")
    windows["lane"] = (first_write - half, busy_low + half)

    # Print the windows beside the configured ones
    differ = []
    for level, config in (("top", options.top_config), ("lane", options.lane_config)):
        start, end = windows[level]
        line = f"power_window: {level:4s} from_ns = {start:.3f}  to_ns = {end:.3f}  ({(end - start) / 1000:.3f} us)"
        if config:
            old_start, old_end = configured(bench.ROOT / config)
            same = (isinstance(old_start, (int, float)) and isinstance(old_end, (int, float))
                    and abs(old_start - start) < 0.001 and abs(old_end - end) < 0.001)
            line += f", {config} has {old_start} to {old_end}: {'same' if same else 'DIFFERS'}"
            if not same:
                differ.append(config)
        bench.say(line)
    if options.check and differ:
        bench.say(f"power_window: FAIL windows differ in {', '.join(differ)}")
        return 1
    bench.say("power_window: done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"power_window: FAIL {error}", flush=True)
        sys.exit(1)
