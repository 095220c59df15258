#!/usr/bin/env python3
"""Write the except list of the ECO top's [frozen] table.

The list names the new cells by their prefix and the release cells that
the patch removed, as the patch session reports them (removed_cells in
reports/9_thin_patch.txt). Removed antenna diodes, which the release's
router named ANTENNA_*, are no change to frozen and are left out. The
list in the configuration is replaced in place; with --check the script
only tells whether it is current, and fails if it is not."""

import argparse
import re
import sys


def removed_cells(report):
    for line in open(report):
        fields = line.split()
        if fields and fields[0] == "removed_cells":
            return [name for name in fields[1:] if not name.startswith("ANTENNA_")]
    sys.exit(f"frozen_except: no removed_cells line in {report}")


def except_block(names, prefix):
    lines = ["except = [", f'  "{prefix}*",']
    for first in range(0, len(names), 8):
        lines.append("  " + " ".join(f'"{name}",' for name in names[first:first + 8]))
    lines[-1] = lines[-1].rstrip(",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the patch session's report")
    parser.add_argument("--config", required=True, help="the ECO top's sign-off configuration")
    parser.add_argument("--prefix", default="eco_thin_")
    parser.add_argument("--check", action="store_true", help="fail if the list is not current")
    args = parser.parse_args()

    names = sorted(removed_cells(args.report))
    text = open(args.config).read()
    pattern = re.compile(r"^except = \[\n.*?^\]", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"frozen_except: {args.config} has {len(found)} except lists, not one")
    block = except_block(names, args.prefix)
    if args.check:
        if found[0] != block:
            sys.exit(f"frozen_except: the except list of {args.config} does not name the {len(names)} removed cells")
        print(f"frozen_except: {args.config} names the {len(names)} removed cells")
        return
    with open(args.config, "w") as out:
        out.write(pattern.sub(lambda match: block, text))
    print(f"frozen_except: {args.config} names {len(names)} removed cells")


if __name__ == "__main__":
    main()
