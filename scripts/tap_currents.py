#!/usr/bin/env python3
"""Supply tap currents"""

import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"tap_currents: {message}", file=sys.stderr)
    sys.exit(1)


def read_taps(path, layer):
    taps = {}
    pin = None
    use = None
    shape_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin, use = words[1], None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                shape_layer = words[1]
            elif pin and words[0] == "RECT" and use in ("POWER", "GROUND") and shape_layer == layer:
                taps.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif pin and words == ["END", pin]:
                pin = None
    return taps


def tap_currents(rows, rectangles):
    # Sum the branches that cross each tap's edge
    def inside(rectangle, x, y):
        return rectangle[0] <= x <= rectangle[2] and rectangle[1] <= y <= rectangle[3]

    currents = [0.0] * len(rectangles)
    for row in rows:
        x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
        for index, rectangle in enumerate(rectangles):
            if inside(rectangle, x0, y0) != inside(rectangle, x1, y1):
                currents[index] += abs(current)
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ir", required=True, help="sign-off ir folder with NET.current.csv")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--taps", type=int, default=5, help="taps expected on each rail")
    arguments = parser.parse_args()

    # Read the taps
    taps = read_taps(arguments.lef, arguments.layer)
    if not taps:
        fail(f"no supply pin on {arguments.layer} in {arguments.lef}")

    # Print the current of each tap
    print("rail   tap  x_um       y_um      current_mA")
    for rail, rectangles in sorted(taps.items()):
        if len(rectangles) != arguments.taps:
            fail(f"{rail} has {len(rectangles)} taps on {arguments.layer}, expected {arguments.taps}")
        path = Path(arguments.ir) / f"{rail}.current.csv"
        if not path.exists():
            fail(f"no {path}")
        with open(path) as source:
            rows = list(csv.reader(source))
        if len(rows) < 2 or rows[0][-1] != "Current":
            fail(f"{path} has no current table")
        currents = tap_currents(rows[1:], rectangles)
        order = sorted(range(len(rectangles)), key=lambda index: rectangles[index][0])
        for number, index in enumerate(order):
            rectangle = rectangles[index]
            if currents[index] <= 0.0:
                fail(f"{rail} tap at x = {rectangle[0]:.3f} um carries no current")
            print(f"{rail:<6} {number:>3}  {(rectangle[0] + rectangle[2]) / 2:9.3f}  {(rectangle[1] + rectangle[3]) / 2:9.3f}"
                  f"  {currents[index] * 1e3:10.2f}")
        print(f"{rail:<6} all  {'':9}  {'':9}  {sum(currents) * 1e3:10.2f}")


if __name__ == "__main__":
    main()
