#!/usr/bin/env python3
"""Check that the ECO starts from the released top."""

import argparse
import csv
import hashlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", default="views/manifest.csv", help="release 1.0 hand-off manifest")
    parser.add_argument("--level", default="karlo_tfm")
    parser.add_argument("--database", default="build/karlo_tfm/6_final.odb")
    parser.add_argument("--gds", default="build/karlo_tfm/6_final.gds")
    parser.add_argument("--views", default="build/karlo_tfm/views")
    args = parser.parse_args()

    # Pair each released file with the one built here
    rows = [row for row in csv.DictReader(open(args.manifest)) if row["level"] == args.level]
    if not rows:
        sys.exit(f"check_start: no {args.level} rows in {args.manifest}")
    built = {
        "gds": args.gds,
        "lef": f"{args.views}/{args.level}.lef",
        "lib_slow": f"{args.views}/{args.level}_slow.lib",
        "lib_typ": f"{args.views}/{args.level}_typ.lib",
        "lib_fast": f"{args.views}/{args.level}_fast.lib",
        "netlist": f"{args.views}/{args.level}.v",
        "pins": f"{args.views}/{args.level}_pins.csv",
        "sdc_func": f"{args.views}/{args.level}.sdc",
    }
    failures = 0
    compared = 0

    # Compare the database
    database = digest(args.database)
    released = {row["database_sha256"] for row in rows}
    if released != {database}:
        print(f"check_start: FAIL {args.database} {database[:16]} is not the released database {sorted(released)}")
        failures += 1
    else:
        print(f"check_start: {args.database} is the released database {database[:16]}")
    compared += 1

    # Compare the views
    for row in rows:
        if row["view"] not in built:
            continue
        path = built[row["view"]]
        found = digest(path)
        compared += 1
        if found != row["sha256"]:
            print(f"check_start: FAIL {path} {found[:16]} differs from the released {row['view']} {row['sha256'][:16]}")
            failures += 1
        else:
            print(f"check_start: {path} matches the released {row['view']}")
    if compared != len(built) + 1:
        print(f"check_start: FAIL {compared - 1} of {len(built)} views found in {args.manifest}")
        failures += 1
    if failures:
        print(f"check_start: FAIL {failures} of {compared} files differ from release 1.0")
        sys.exit(1)
    print(f"check_start: PASS the ECO starts from release 1.0 ({compared} files)")


if __name__ == "__main__":
    main()
