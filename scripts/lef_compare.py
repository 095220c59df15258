#!/usr/bin/env python3
"""Compare the outline and pins of two abstract views."""

import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"lef_compare: {path} holds {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef_compare: {path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer,) + tuple(round(float(value) * 1000) for value in found.groups()))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        sys.exit(f"lef_compare: {path} holds no pins")
    return macros[0], (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="abstract of the released block")
    parser.add_argument("built", help="abstract of the new build")
    args = parser.parse_args()

    released_name, released_size, released_pins = read_abstract(args.released)
    built_name, built_size, built_pins = read_abstract(args.built)
    failures = 0

    # Compare name and outline
    for what, old, new in (("macro", released_name, built_name), ("outline", released_size, built_size)):
        same = old == new
        failures += not same
        print(f"lef_compare: {'pass' if same else 'FAIL'}  {what} {' x '.join(new) if what == 'outline' else new}, "
              f"released {' x '.join(old) if what == 'outline' else old}")

    # Compare every pin
    missing = sorted(set(released_pins) - set(built_pins))
    extra = sorted(set(built_pins) - set(released_pins))
    changed = sorted(name for name in set(released_pins) & set(built_pins) if released_pins[name] != built_pins[name])
    for label, names in (("released pins missing", missing), ("pins added", extra),
                         ("pins with another direction, use, layer or shape", changed)):
        failures += bool(names)
        listed = f": {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}" if names else ""
        print(f"lef_compare: {'FAIL' if names else 'pass'}  {len(names)} {label}{listed}")
    supply = sum(1 for pin in built_pins.values() if pin[1] in ("POWER", "GROUND"))
    print(f"lef_compare: {len(built_pins)} pins compared, {supply} of them supply pins")

    if failures:
        print(f"lef_compare: {args.built} differs from {args.released} in {failures} items")
        sys.exit(1)
    print(f"lef_compare: {args.built} has the outline and pins of {args.released}")


if __name__ == "__main__":
    main()
