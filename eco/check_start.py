#!/usr/bin/env python3
"""Check that the ECO starts from the released top."""

import argparse
import csv
import hashlib
import struct
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Digest of a GDS stream without its dates
# KLayout writes the time of writing into the library's and each cell's
# header (BGNLIB, BGNSTR), so a GDS streamed again from the same database
# differs from the released one in those dates only. They are zeroed here.
def undated_gds_digest(path):
    hasher = hashlib.sha256()
    data = open(path, "rb").read()
    index = 0
    while index < len(data):
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            sys.exit(f"check_start: {path} is not a GDS stream at byte {index}")
        record = bytearray(data[index:index + length])
        if kind in (0x0102, 0x0502):
            record[4:28] = bytes(24)
        hasher.update(record)
        index += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"check_start: {path} ends without ENDLIB")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", default="views/manifest.csv", help="release 1.0 hand-off manifest")
    parser.add_argument("--level", default="karlo_tfm")
    parser.add_argument("--database", default="build/karlo_tfm/6_final.odb")
    parser.add_argument("--gds", default="build/karlo_tfm/6_final.gds")
    parser.add_argument("--views", default="build/karlo_tfm/views")
    parser.add_argument("--gds-undated", default="eco/release_1_0_gds.txt",
                        help="undated digest of the released GDS")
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
    # The GDS is compared without its dates, against the undated digest of
    # the file that the manifest names.
    undated = None
    for line in open(args.gds_undated):
        fields = line.split()
        if fields and fields[0] == "undated_sha256":
            undated = fields[1]
    if undated is None:
        sys.exit(f"check_start: no undated_sha256 line in {args.gds_undated}")
    for row in rows:
        if row["view"] not in built:
            continue
        path = built[row["view"]]
        if row["view"] == "gds":
            found = undated_gds_digest(path)
            compared += 1
            if found != undated:
                print(f"check_start: FAIL {path} {found[:16]} differs from the released GDS {undated[:16]} without dates")
                failures += 1
            else:
                print(f"check_start: {path} matches the released GDS without dates")
            continue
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
