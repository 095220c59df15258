#!/usr/bin/env python3
"""Timing rounds of the thin-wall count patch."""

import argparse
import ast
import re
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
    for key in ("setup_wns", "hold_wns", "slew", "capacitance", "fanout", "antennas"):
        if key not in figures:
            sys.exit(f"eco: {path} has no {key}")
    return figures


# Fanout misses that the release 1.0 top ends with
# OpenSTA counts antenna diodes as loads, and the release top's ECO ended
# with 10 such misses (run release_1_0e), which sign-off's electrical check
# passed. The patch may not add to them.
RELEASE_FANOUT = 10


def timing_clean(figures):
    return (figures["setup_wns"] >= 0.0 and figures["hold_wns"] >= 0.0 and figures["slew"] == 0
            and figures["capacitance"] == 0 and figures["fanout"] <= RELEASE_FANOUT)


def route_clean(figures):
    return figures["markers"] == 0 and figures["antennas"] == 0 and figures["opens"] == 0


# Nets whose extracted resistor network leaves a pin apart
# A routed net's *RES entries join its pins and inner nodes; a net whose
# pins fall into more than one group is open. The detailed router can cut
# a net that a round did not change and report no marker: the release ECO
# met that on the lane clock trunk net u_lane1_trunk_net10234.
def spef_open_nets(path):
    names = {}
    opens = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                net, section, pins, parent = fields[1], None, [], {}
                continue
            if key in ("*NAME_MAP", "*CONN", "*CAP", "*RES"):
                section = key
                continue
            if section == "*NAME_MAP" and len(fields) == 2:
                names[key] = fields[1]
            elif net and section == "*CONN" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif net and section == "*RES" and len(fields) >= 4:
                roots = []
                for node in fields[1:3]:
                    while parent.get(node, node) != node:
                        node = parent[node]
                    parent.setdefault(node, node)
                    roots.append(node)
                parent[roots[0]] = roots[1]
            elif key == "*END" and net:
                groups = set()
                for pin in pins:
                    node = pin
                    while parent.get(node, node) != node:
                        node = parent[node]
                    groups.add(node)
                if len(groups) > 1:
                    opens.append(names.get(net, net).replace("\\", ""))
                net = None
    if not names:
        sys.exit(f"eco: {path} has no name map")
    return opens


# Markers and antenna pins that the session which wrote a database left
def read_markers(build, stage):
    path = f"{build}/reports/{stage}.markers"
    text = open(path).read()
    found = re.search(r"^markers (\d+)$", text, re.M)
    if not found:
        sys.exit(f"eco: no marker count in {path}")
    return int(found.group(1))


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
    best = None
    chosen = None
    for round_number in range(1, args.rounds + 2):
        stage = "9_thin_routed" if round_number == 1 else f"9_thin_round{round_number - 1}"
        source = f"{stage}.odb"
        if not run_session("measure", round_number, args, f"{logs}/9_thin_round{round_number}_measure.log"):
            sys.exit(f"eco: the measure session of round {round_number} failed, see {logs}")
        figures = read_figures(args.build, round_number)
        opens = spef_open_nets(f"{args.build}/9_thin_round{round_number}.spef")
        with open(f"{args.build}/reports/9_thin_round{round_number}.opens", "w") as out:
            out.write("".join(f"{name}\n" for name in opens))
        figures["opens"] = len(opens)
        figures["markers"] = read_markers(args.build, stage)
        print(f"eco: {source} has {len(opens)} open nets{' (' + ' '.join(opens) + ')' if opens else ''}, "
              f"{figures['markers']:.0f} routing violations and {figures['antennas']:.0f} antenna pins", flush=True)
        rows.append((source, figures))

        # Only a database without open nets, markers and antenna pins may
        # stand, and among those a round that gains nothing ends the loop.
        if route_clean(figures):
            if timing_clean(figures):
                print(f"eco: {source} meets timing with no electrical misses", flush=True)
                chosen = source
                break
            if best is not None and not gains(best[1], figures):
                print(f"eco: {source} gains nothing on {best[0]}, which stands", flush=True)
                chosen = best[0]
                break
            best = (source, figures)
        if round_number > args.rounds:
            if best is None:
                sys.exit(f"eco: {args.rounds} rounds left no database without open nets, markers and antenna pins")
            print(f"eco: {args.rounds} rounds ran, {best[0]} stands", flush=True)
            chosen = best[0]
            break
        if not run_session("repair", round_number, args, f"{logs}/9_thin_round{round_number}_repair.log"):
            sys.exit(f"eco: the repair session of round {round_number} failed, see {logs}")

    shutil.copyfile(f"{args.build}/{chosen}", f"{args.build}/9_thin.odb")
    table = [f"{'database':24} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
             f"{'slew':>5} {'cap':>5} {'fanout':>6} {'opens':>5} {'markers':>7} {'antenna':>7}"]
    for source, figures in rows:
        table.append(f"{source:24} {figures['setup_wns']:10.3f} {figures['setup_tns']:10.3f} {figures['hold_wns']:10.3f} "
                     f"{figures['hold_tns']:10.3f} {figures['slew']:5.0f} {figures['capacitance']:5.0f} {figures['fanout']:6.0f} "
                     f"{figures['opens']:5.0f} {figures['markers']:7.0f} {figures['antennas']:7.0f}")
    table.append(f"result: {chosen}")
    with open(f"{args.build}/reports/9_thin_rounds.rpt", "w") as report:
        report.write("\n".join(table) + "\n")
    for line in table:
        print(f"eco: {line}")


if __name__ == "__main__":
    main()
