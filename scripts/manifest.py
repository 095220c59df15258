#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# View, file name, log folder (flow or hand-off) and log name of every view
VIEWS = [
    ("gds", "{level}.gds", "flow", "10_finish.log"),
    ("lef", "{level}.lef", "flow", "views_lef.log"),
    ("lef_summary", "{level}_lef.txt", "handoff", "handoff_lef.log"),
    ("lib_slow", "{level}_slow.lib", "flow", "views_slow.log"),
    ("lib_typ", "{level}_typ.lib", "flow", "views_typ.log"),
    ("lib_fast", "{level}_fast.lib", "flow", "views_fast.log"),
    ("netlist", "{level}.v", "flow", "views_netlist.log"),
    ("pins", "{level}_pins.csv", "flow", "views_netlist.log"),
    ("spef_rcmax", "{level}_rcmax.spef", "handoff", "handoff_spef.log"),
    ("spef_rcnom", "{level}_rcnom.spef", "handoff", "handoff_spef.log"),
    ("spef_rcmin", "{level}_rcmin.spef", "handoff", "handoff_spef.log"),
    ("sdc_func", "{level}_func.sdc", "flow", "views_sdc.log"),
    ("sdc_mbist", "{level}_mbist.sdc", "handoff", "handoff_sdc_mbist.log"),
    ("sdc_shift", "{level}_shift.sdc", "handoff", "handoff_sdc_shift.log"),
]

# Lines by which each log names the database it read
DATABASE_LINES = [
    re.compile(r"^views: \S+ \S+ view from (\S+)"),
    re.compile(r"^handoff: \S+ parasitics from (\S+)"),
    re.compile(r"^flow: wrote (\S+\.odb)"),
]
LEF_LINE = re.compile(r"^lef_summary: reading (\S+)")

NOTES = [
    "The SPEF views are extracted by flow/scripts/handoff.tcl at nominal with the kit's",
    "IHP_rcx_patterns.rules and the cut resistances of the technology LEF. The rcmax and",
    "rcmin views carry 1.12 and 0.88 times the nominal capacitance with nominal resistance,",
    "for the slow and fast corners, as sign-off scales them.",
    "Every SDC view is written as the tree leaves the constraints, with clock_tree_built set.",
]


def fail(message):
    print(f"manifest: {message}", file=sys.stderr)
    sys.exit(1)


digests = {}


def sha256(path):
    real = os.path.realpath(path)
    if real not in digests:
        digest = hashlib.sha256()
        with open(real, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        digests[real] = digest.hexdigest()
    return digests[real]


def logged_source(log, patterns):
    with open(log) as lines:
        for line in lines:
            for pattern in patterns:
                match = pattern.match(line)
                if match:
                    return match.group(1)
    return None


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def signoff_verdict(signoff_root, level, database_digest):
    report = Path(signoff_root) / level / "report.json"
    if not report.is_file():
        return f"no sign-off report at {report}"
    with open(report) as data:
        result = json.load(data)
    judged = [name for name, digest in result.get("inputs", {}).items()
              if name.endswith(".odb") and digest == database_digest]
    if not judged:
        return f"the sign-off run at {report.parent} judged another database"
    return f"the sign-off run at {report.parent} judged this database: SIGNOFF {result.get('verdict', 'unknown')}"


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views of every level.")
    parser.add_argument("--out", required=True, help="folder for manifest.csv and manifest.txt")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "HANDOFF", "DATABASE", "FLOW_LOGS", "HANDOFF_LOGS"))
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--design", nargs=2, action="append", default=[], metavar=("NAME", "DESIGN"),
                        help="module of a level whose views are named after it rather than the level")
    arguments = parser.parse_args()
    designs = dict(arguments.design)

    # Remove the last manifest, so that a failed run leaves none
    for name in ("manifest.csv", "manifest.txt"):
        stale = Path(arguments.out) / name
        if stale.exists():
            stale.unlink()

    # Record the commit and the work tree
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"modified ({len(changed)} files)"
    print(f"manifest: commit {commit}, tree {tree}")

    # Check every view against its database
    rows = []
    problems = []
    levels = []
    for name, handoff, database, flow_logs, handoff_logs in arguments.level:
        print(f"manifest: {name} from {database}")
        if not os.path.isfile(database):
            fail(f"{name}: database {database} is missing")
        database_digest = sha256(database)
        levels.append((name, database, database_digest, signoff_verdict(arguments.signoff, name, database_digest)))
        design = designs.get(name, name)
        lef_copy = os.path.join(handoff, f"{design}.lef")
        for view, pattern, folder, log_name in VIEWS:
            path = os.path.join(handoff, pattern.format(level=design))
            log = os.path.join(flow_logs if folder == "flow" else handoff_logs, log_name)
            if not os.path.isfile(path):
                problems.append(f"{name} {view}: {path} is missing")
                continue
            if os.path.getsize(path) == 0:
                problems.append(f"{name} {view}: {path} is empty")
                continue
            if not os.path.isfile(log):
                problems.append(f"{name} {view}: its log {log} is missing")
                continue
            if view == "lef_summary":
                source = logged_source(log, [LEF_LINE])
                if source is None or os.path.realpath(source) != os.path.realpath(lef_copy):
                    problems.append(f"{name} {view}: {log} does not name {lef_copy}")
                    continue
            else:
                source = logged_source(log, DATABASE_LINES)
                if source is None:
                    problems.append(f"{name} {view}: {log} names no database")
                    continue
                if not os.path.isfile(source) or sha256(source) != database_digest:
                    problems.append(f"{name} {view}: written from {source}, which is not {database}")
                    continue
            rows.append({"level": name, "view": view, "file": path, "bytes": os.path.getsize(path),
                         "sha256": sha256(path), "database": database, "database_sha256": database_digest,
                         "run": log, "commit": commit, "tree": tree})
            print(f"manifest: {name} {view} {path}")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        fail(f"{len(problems)} views missing, empty or of another database; no manifest written")

    # Write the table
    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, "manifest.csv")
    with open(table, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: wrote {table}")

    # Write the text version
    lines = ["Hand-off manifest",
             "Generated by scripts/manifest.py, with each view's full SHA-256 in manifest.csv.",
             "",
             f"Commit {commit}, work tree {tree}, when the manifest was written."]
    lines += [f"  {path}" for path in changed]
    for name, database, database_digest, verdict in levels:
        lines += ["", f"{name}: database {database}", f"  SHA-256 {database_digest}", f"  {verdict}", ""]
        lines.append(f"  {'view':<13}{'file':<24}{'bytes':>11}  {'SHA-256':<18}run")
        for row in rows:
            if row["level"] == name:
                lines.append(f"  {row['view']:<13}{os.path.basename(row['file']):<24}{row['bytes']:>11}  "
                             f"{row['sha256'][:16]:<18}{row['run']}")
    lines += [""] + NOTES
    text = os.path.join(arguments.out, "manifest.txt")
    with open(text, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {text}")
    print(f"manifest: {len(rows)} views of {len(levels)} levels")


if __name__ == "__main__":
    main()
