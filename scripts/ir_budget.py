#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times full load"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at ")
LANE_POWER_NOTE = re.compile(r"each fit_lane counts with the ([0-9.]+) mW of its own run")
PASS_CURRENT = re.compile(r"pass_through: pass-through ([0-9.]+) mA \(south lane ([0-9.]+) mW, ([0-9.]+) of spine "
                          r"([0-9.]+) mW\), lane's own ([0-9.]+) mA")
PASS_HEADER = re.compile(r"^rail\s+straps\s+R \(mohm\)\s+pass \(mV\)\s+\(%\)\s+own \(mV\)\s+\(%\)", re.MULTILINE)


class InputError(Exception):
    pass


def say(message):
    print(f"ir_budget: {message}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Add the lane's and the top's static IR drop at 1.25 times "
                                                 "full-load power and compare the sum with the limit")
    parser.add_argument("--lane-report", default=os.environ.get("IR_LANE_REPORT", "build/signoff/fit_lane/report.json"))
    parser.add_argument("--top-report", default=os.environ.get("IR_TOP_REPORT", "build/signoff/karlo_tfm/report.json"))
    parser.add_argument("--lane-config", default=os.environ.get("IR_LANE_CONFIG", "signoff/fit_lane.toml"))
    parser.add_argument("--top-config", default=os.environ.get("IR_TOP_CONFIG", "signoff/karlo_tfm.toml"))
    parser.add_argument("--top-name", help="name that the top's sign-off report must carry, default: the name that "
                                            "its configuration gives")
    parser.add_argument("--lane-db", default=os.environ.get("PASS_LANE_ODB", "build/fit_lane/6_final.odb"),
                        help="lane database for the pass-through estimate")
    parser.add_argument("--lane-full-mw", type=float, help="full-load power of the lane, default: its sign-off power")
    parser.add_argument("--top-full-mw", type=float, help="full-load power of the top, default: its sign-off power")
    parser.add_argument("--load", type=float, default=1.25, help="multiple of full-load power")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit on the sum, percent of the supply")
    parser.add_argument("--out", default="build/own/ir_budget")
    return parser.parse_args()


def read_json(path):
    if not path.exists():
        raise InputError(f"missing {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}") from error


def read_power_settings(config_path):
    if not config_path.exists():
        raise InputError(f"missing {config_path}")
    with open(config_path, "rb") as handle:
        return tomllib.load(handle).get("power", {})


def report_name(config_path):
    # Sign-off names a report after its configuration's name key, or else its file
    if not config_path.exists():
        raise InputError(f"missing {config_path}")
    with open(config_path, "rb") as handle:
        return tomllib.load(handle).get("name", config_path.stem)


def clock_period(config_path):
    # Core period of the design description that a configuration names
    if not config_path.exists():
        raise InputError(f"missing {config_path}")
    with open(config_path, "rb") as handle:
        design_path = ROOT / tomllib.load(handle).get("design", "")
    if not design_path.is_file():
        raise InputError(f"{config_path} names no design description")
    periods = [clock.get("period_ns") for clock in read_json(design_path).get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise InputError(f"{design_path} gives no clk period")
    return float(periods[0])


def read_window(config_path):
    power = read_power_settings(config_path)
    start, end = power.get("from_ns"), power.get("to_ns")
    if not all(isinstance(value, (int, float)) for value in (start, end)):
        raise InputError(f"{config_path} gives no sustained window in ns ([power] from_ns and to_ns)")
    return float(start), float(end)


def read_level(name, report_path, config_path, full_mw, load):
    report = read_json(report_path)
    if report.get("name") != name:
        raise InputError(f"{report_path} is the report of {report.get('name')}, not {name}")
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    for check in ("power", "ir"):
        if checks.get(check, {}).get("status") not in ("pass", "fail"):
            raise InputError(f"{report_path} has no result of the {check} check")
    for figure in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(figure), (int, float)):
            raise InputError(f"{report_path} has no figure {figure}")
    power_mw = figures["power_mw"]
    if power_mw <= 0:
        raise InputError(f"{report_path} gives a power of {power_mw} mW")

    # Read each rail's drop
    items = {item.get("name"): item.get("text", "") for item in checks["ir"].get("items", [])}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            raise InputError(f"{report_path} has no ir item drop/{rail}")
        match = DROP.match(text)
        if not match:
            raise InputError(f"{report_path} drop/{rail} cannot be read: {text!r}")
        drops[rail] = float(match.group(1))

    # Take full load
    # Use sign-off's power as full load only when it was counted over the
    # sustained window of the workload run. A report made over another window
    # needs the full-load figure given.
    if full_mw is None:
        start, end = read_window(config_path)
        if abs(figures["workload_ns"] - (end - start)) > clock_period(config_path):
            raise InputError(f"{report_path} counts power over {figures['workload_ns']:.2f} ns, not over the "
                             f"sustained window of {config_path} ({start} to {end} ns): run its power and ir "
                             f"checks again, or give the full-load power")
        full_mw = power_mw
        source = f"sign-off power over {start / 1000:.3f} to {end / 1000:.3f} us of the workload run"
    else:
        source = "given"
    factor = load * full_mw / power_mw
    say(f"{name}: drop at {power_mw:.2f} mW from {report_path}, full load {full_mw:.2f} mW ({source}), "
        f"scale {load:.2f} x {full_mw:.2f} / {power_mw:.2f} = {factor:.3f}")
    return {"report": report, "power_mw": power_mw, "drops": drops, "factor": factor}


def lane_power_in_top(top, top_report, top_config):
    notes = " ".join(top["report"]["checks"]["power"].get("notes", []))
    match = LANE_POWER_NOTE.search(notes)
    if match:
        return float(match.group(1)), top_report
    macro_mw = read_power_settings(top_config).get("macro_mw", {}).get("fit_lane")
    if isinstance(macro_mw, (int, float)):
        return float(macro_mw), f"power.macro_mw in {top_config}"
    raise InputError(f"{top_report} does not say which lane power its power check used")


def read_pass_through(lane_db, lane_report, top_report, log):
    openroad = os.environ.get("OPENROAD", "openroad")
    environment = dict(os.environ, PASS_LANE_ODB=str(lane_db), PASS_LANE_REPORT=str(lane_report),
                       PASS_TOP_REPORT=str(top_report))
    command = [openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/pass_through.tcl")]
    say(f"running the pass-through estimate on {lane_db}, log {log}")
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=900)
    except FileNotFoundError as error:
        raise InputError(f"no {openroad} for the pass-through estimate") from error
    except subprocess.TimeoutExpired as error:
        raise InputError("the pass-through estimate took over 900 s") from error
    log.write_text(result.stdout)

    # Read the currents and the table
    current = PASS_CURRENT.search(result.stdout)
    if not current or not PASS_HEADER.search(result.stdout):
        raise InputError(f"the pass-through estimate printed no currents or no table (exit code "
                         f"{result.returncode}), see {log}")
    rows = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in RAILS:
            if len(fields) != 8:
                raise InputError(f"pass-through line cannot be read: {line!r}")
            rows[fields[0]] = {"pass": float(fields[4]), "own": float(fields[6])}
    missing = [rail for rail in RAILS if rail not in rows]
    if missing:
        raise InputError(f"the pass-through estimate has no row for {', '.join(missing)}, see {log}")
    if result.returncode != 0:
        say(f"the pass-through estimate exceeds its own limit (exit code {result.returncode}), its figures are "
            f"used here all the same")
    south_mw, share, spine_mw = (float(current.group(index)) for index in (2, 3, 4))
    say(f"pass-through {current.group(1)} mA from a south lane of {south_mw:.2f} mW and {share:.2f} of a spine "
        f"of {spine_mw:.2f} mW, lane's own {current.group(5)} mA")
    return rows, south_mw, share * spine_mw


def main():
    options = arguments()
    out = ROOT / options.out
    out.mkdir(parents=True, exist_ok=True)
    say(f"limit {options.limit_pct:.2f}% per rail at {options.load:.2f} times full-load power")
    try:
        lane = read_level(report_name(ROOT / options.lane_config), ROOT / options.lane_report, ROOT / options.lane_config,
                          options.lane_full_mw, options.load)
        top_name = options.top_name or report_name(ROOT / options.top_config)
        top = read_level(top_name, ROOT / options.top_report, ROOT / options.top_config,
                         options.top_full_mw, options.load)

        # Check that the top counted this lane run
        counted_mw, source = lane_power_in_top(top, options.top_report, ROOT / options.top_config)
        if abs(counted_mw - lane["power_mw"]) > 0.006:
            raise InputError(f"the top counts each lane at {counted_mw:.2f} mW ({source}), but "
                             f"{options.lane_report} gives {lane['power_mw']:.2f} mW, so the reports are from "
                             f"different lane runs")
        say(f"karlo_tfm counts each lane at {counted_mw:.2f} mW ({source}), as the lane report gives")

        # Estimate the drop along the lane straps
        # Add it for the pass-through and the lane's own current, because
        # neither sign-off figure holds it. Sign-off joins a lane's pins inside
        # the lane at both levels, so the lane is fed along its whole TopMetal1
        # pins and the top passes current from north to south edge pins without
        # resistance.
        lane_db = ROOT / options.lane_db
        if not lane_db.exists():
            raise InputError(f"missing {lane_db}")
        straps, south_mw, spine_part_mw = read_pass_through(lane_db, ROOT / options.lane_report,
                                                            ROOT / options.top_report, out / "pass_through.log")
        if abs(south_mw - lane["power_mw"]) > 0.006:
            raise InputError(f"the pass-through estimate takes a south lane of {south_mw:.2f} mW, but "
                             f"{options.lane_report} gives {lane['power_mw']:.2f} mW")
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL {error}")
        return 1

    # Scale and add the levels
    # The pass-through current is the south lane's and part of the spine's,
    # so each part scales with its own level.
    pass_factor = (south_mw * lane["factor"] + spine_part_mw * top["factor"]) / (south_mw + spine_part_mw)
    print(f"{'rail':4s} {'lane (%)':>9s} {'straps (%)':>10s} {'pass (%)':>9s} {'top (%)':>9s} {'lane x':>7s} "
          f"{'pass x':>7s} {'top x':>7s} {'total (%)':>10s} {'limit (%)':>10s}", flush=True)
    failures = []
    for rail in RAILS:
        lane_drop = lane["drops"][rail]
        own_drop = straps[rail]["own"]
        pass_drop = straps[rail]["pass"]
        top_drop = top["drops"][rail]
        total = ((lane_drop + own_drop) * lane["factor"] + pass_drop * pass_factor + top_drop * top["factor"])
        print(f"{rail:4s} {lane_drop:9.4f} {own_drop:10.3f} {pass_drop:9.3f} {top_drop:9.4f} {lane['factor']:7.3f} "
              f"{pass_factor:7.3f} {top['factor']:7.3f} {total:10.3f} {options.limit_pct:10.2f}", flush=True)
        if total > options.limit_pct:
            failures.append(f"{rail} {total:.3f}% over {options.limit_pct:.2f}%")
    say("lane, straps, pass and top are at the power of the reports, total is the scaled sum")
    if failures:
        say(f"FAIL {'; '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
