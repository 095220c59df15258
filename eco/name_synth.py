#!/usr/bin/env python3
"""Patched synthesis with the release netlist's register and gate names."""

import argparse
import re

import cones


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist of the synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_thin_", help="name prefix of the ECO's new cells")
    args = parser.parse_args()

    lef_pins = cones.read_lef_pins(args.lef)
    old = cones.Netlist(args.old, lef_pins)
    new = cones.Netlist(args.new, lef_pins)

    # Pair the registers and clock gates
    # Synthesis numbers its cells and unnamed nets, and the numbers move with
    # any change, so a register of the patched netlist takes the name of its
    # release partner, as the layout keeps it, and a new one the name that
    # the ECO gives it. Other numbered names get a letter, so that none of
    # them meets a release name with another meaning.
    old_registers = {old.register(cell): cell for cell in old.flops()}
    cells = {}
    nets = {}
    for cell in new.flops():
        register = new.register(cell)
        if register in old_registers:
            partner = old_registers[register]
            cells[cell] = partner
            if new.cells[cell][1]["Q"] != old.cells[partner][1]["Q"]:
                nets[new.cells[cell][1]["Q"]] = old.cells[partner][1]["Q"]
        else:
            cells[cell] = args.prefix + cell.strip("_")
    for gate, partner in cones.match_gates(old, new).items():
        cells[gate] = partner if partner else args.prefix + gate.strip("_")

    def rename(found):
        name = found.group(0)
        return cells.get(name) or nets.get(name) or "s" + name

    text = open(args.new).read()
    text = re.sub(r"(?<![\w\\$.])_\d+_(?!\w)", rename, text)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"name_synth: {len(cells)} registers and gates named, {len(nets)} register nets renamed, wrote {args.out}")


if __name__ == "__main__":
    main()
