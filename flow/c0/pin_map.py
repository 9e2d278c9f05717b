#!/usr/bin/env python3
"""Pin map of the compact outline, from A0's abstract.

Every signal pin keeps its edge, layer, shape and order along the edge. North pins keep their x.
West and east pins are spread evenly over the spans given, in A0's order. The east pins of A0 fall
into two groups on either side of its clutter store, and each group takes one span.
"""

import argparse
import re
import sys

TRACK = 0.42


def read_pins(path):
    """Signal pins of a LEF abstract: name -> (layer, x1, y1, x2, y2), and the macro size."""
    pins = {}
    size = None
    pin = None
    use = "SIGNAL"
    shapes = []
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                shapes = []
            elif pin is not None and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                shapes.append((layer, *[float(w) for w in words[1:5]]))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use == "SIGNAL":
                    if len(shapes) != 1:
                        sys.exit(f"pin map: {pin} has {len(shapes)} shapes in {path}, expected one")
                    pins[pin] = shapes[0]
                pin = None
    if size is None or not pins:
        sys.exit(f"pin map: no SIZE or no signal pins in {path}")
    return size, pins


def edge(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    touched = [name for name, hit in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                      ("north", y2 >= height)) if hit]
    if len(touched) != 1:
        sys.exit(f"pin map: a pin at {shape} touches {touched or 'no edge'}")
    return touched[0]


def spread(names, positions, low, high):
    """Evenly spaced track positions over low..high, in the order of the given positions."""
    order = sorted(names, key=lambda n: positions[n])
    first = round(low / TRACK) + 1
    last = round(high / TRACK) - 1
    if last - first < 2 * (len(order) - 1):
        sys.exit(f"pin map: {len(order)} pins do not fit {low:.2f} to {high:.2f} um at two tracks apart")
    places = {}
    for index, name in enumerate(order):
        track = first + round(index * (last - first) / max(len(order) - 1, 1))
        places[name] = track * TRACK
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="A0's abstract")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--west", nargs=2, type=float, required=True, metavar=("Y0", "Y1"))
    parser.add_argument("--east-north", nargs=2, type=float, required=True, metavar=("Y0", "Y1"))
    parser.add_argument("--east-south", nargs=2, type=float, required=True, metavar=("Y0", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size, pins = read_pins(args.reference)
    width, height = args.die
    edges = {name: edge(shape, size) for name, shape in pins.items()}
    if "south" in edges.values():
        sys.exit("pin map: the reference has pins on the south edge")
    centre_y = {name: (shape[2] + shape[4]) / 2 for name, shape in pins.items()}

    # A0's east pins split at the widest gap between neighbours, which its clutter store leaves.
    east = sorted((n for n in pins if edges[n] == "east"), key=lambda n: centre_y[n])
    gaps = [centre_y[east[i + 1]] - centre_y[east[i]] for i in range(len(east) - 1)]
    split = gaps.index(max(gaps)) + 1
    places = {}
    places.update(spread([n for n in pins if edges[n] == "west"], centre_y, *args.west))
    places.update(spread(east[:split], centre_y, *args.east_south))
    places.update(spread(east[split:], centre_y, *args.east_north))

    with open(args.out, "w") as out:
        out.write("# pin map of the compact outline, written by flow/c0/pin_map.py from A0's abstract\n")
        out.write(f"MACRO lpc\n  SIZE {width:.3f} BY {height:.3f} ;\n")
        for name in sorted(pins):
            layer, x1, y1, x2, y2 = pins[name]
            side = edges[name]
            if side == "north":
                y1, y2 = height - (y2 - y1), height
            elif side == "west":
                half = (y2 - y1) / 2
                y1, y2 = places[name] - half, places[name] + half
            else:
                half = (y2 - y1) / 2
                x1, x2 = width - (x2 - x1), width
                y1, y2 = places[name] - half, places[name] + half
            out.write(f"  PIN {name}\n    USE SIGNAL ;\n    PORT\n      LAYER {layer} ;\n")
            out.write(f"        RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n    END\n  END {name}\n")
        out.write("END lpc\n")
    counts = {side: sum(1 for n in edges if edges[n] == side) for side in ("north", "west", "east")}
    print(f"Pin map: {len(pins)} pins, north {counts['north']}, west {counts['west']}, "
          f"east {split} south of the clutter store and {len(east) - split} north of it")


if __name__ == "__main__":
    main()
