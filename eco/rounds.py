#!/usr/bin/env python3
"""Timing rounds of the thin-wall count patch."""

import argparse
import ast
import os
import shutil
import subprocess
import sys


def run_session(step, round_number, args, log):
    environment = dict(os.environ, FLOW_LEVEL="karlo_tfm", FLOW_BUILD=args.build, FLOW_THREADS=str(args.threads),
                       ECO_ROUND=str(round_number), ECO_STEP=step)
    with open(log, "w") as output:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 "eco/thin_round.tcl"], env=environment, stdout=output, stderr=subprocess.STDOUT)
    for line in open(log):
        if line.startswith("eco:"):
            print(line.rstrip(), flush=True)
    return result.returncode == 0


# Read the figures that a measure session wrote
def read_figures(build, round_number):
    path = f"{build}/reports/9_thin_round{round_number}.figures"
    text = open(path).read().split()
    figures = {text[index]: float(text[index + 1]) for index in range(0, len(text), 2)}
    figures["electrical"] = figures["slew"] + figures["capacitance"] + figures["fanout"]
    return figures


def clean(figures):
    return figures["setup_wns"] >= 0.0 and figures["hold_wns"] >= 0.0 and figures["electrical"] == 0


# Tell whether a round improved on the one before
# The worse of setup and hold counts first, then the negative sums, then
# the electrical misses, as in the release ECO.
def gains(before, after):
    worst_before = min(before["setup_wns"], before["hold_wns"])
    worst_after = min(after["setup_wns"], after["hold_wns"])
    if worst_after > worst_before + 0.001:
        return True
    if worst_after < worst_before - 0.001:
        return False
    for key in ("setup_tns", "hold_tns"):
        if after[key] > before[key] + 0.001:
            return True
    return after["electrical"] < before["electrical"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/karlo_tfm_eco")
    parser.add_argument("--rounds", type=int, default=4, help="repair rounds at the most")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    logs = f"{args.build}/logs"
    rows = []
    previous = None
    chosen = None
    for round_number in range(1, args.rounds + 2):
        source = "9_thin_patch.odb" if round_number == 1 else f"9_thin_round{round_number - 1}.odb"
        if not run_session("measure", round_number, args, f"{logs}/9_thin_round{round_number}_measure.log"):
            sys.exit(f"eco: the measure session of round {round_number} failed, see {logs}")
        figures = read_figures(args.build, round_number)
        rows.append((source, figures))
        if previous is not None and not gains(previous, figures):
            print(f"eco: round {round_number - 1} gains nothing, so its input stands", flush=True)
            chosen = rows[-2][0]
            break
        if clean(figures):
            print(f"eco: {source} meets timing with no electrical misses", flush=True)
            chosen = source
            break
        if round_number > args.rounds:
            print(f"eco: {args.rounds} rounds ran, the last result stands", flush=True)
            chosen = source
            break
        if not run_session("repair", round_number, args, f"{logs}/9_thin_round{round_number}_repair.log"):
            sys.exit(f"eco: the repair session of round {round_number} failed, see {logs}")
        previous = figures

    shutil.copyfile(f"{args.build}/{chosen}", f"{args.build}/9_thin.odb")
    table = [f"{'database':24} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
             f"{'slew':>5} {'cap':>5} {'fanout':>6}"]
    for source, figures in rows:
        table.append(f"{source:24} {figures['setup_wns']:10.3f} {figures['setup_tns']:10.3f} {figures['hold_wns']:10.3f} "
                     f"{figures['hold_tns']:10.3f} {figures['slew']:5.0f} {figures['capacitance']:5.0f} {figures['fanout']:6.0f}")
    table.append(f"result: {chosen}")
    with open(f"{args.build}/reports/9_thin_rounds.rpt", "w") as report:
        report.write("\n".join(table) + "\n")
    for line in table:
        print(f"eco: {line}")


if __name__ == "__main__":
    main()
