#!/usr/bin/env python3
"""Compare the pin map of a LEF abstract of the lpc block with a reference on another outline."""

import argparse
import sys

EDGES = ("north", "east", "west", "south")


class Unreadable(Exception):
    pass


def nanometres(word, where):
    try:
        value = float(word) * 1000
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not a number") from None
    if abs(value - round(value)) > 1e-6:
        raise Unreadable(f"{where}: {word} is finer than 1 nm")
    return round(value)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# Every line must be one of the statements that an abstract of the block contains. Anything else
# stops the comparison, because a pin inside a statement we skipped would silently drop out.
def read_lef(path, macro_name):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None

    macros = {}
    context = ["library"]
    macro = pin = None
    layer = None
    for number, text in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        statement = words[0]
        closed = words[-1] == ";"
        arguments = words[1:-1] if closed else words[1:]
        state = context[-1]

        def unreadable():
            return Unreadable(f"{where}: cannot parse '{text.strip()}'")

        if state == "library":
            if statement in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and closed and arguments:
                continue
            if statement == "UNITS" and len(words) == 1:
                context.append("units")
            elif statement == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}}
                if macro["name"] in macros:
                    raise Unreadable(f"{where}: MACRO {macro['name']} is given twice")
                macros[macro["name"]] = macro
                context.append("macro")
            elif words == ["END", "LIBRARY"]:
                context.append("end")
            else:
                raise unreadable()
        elif state == "units":
            if statement == "DATABASE" and closed and len(arguments) == 2 and arguments[0] == "MICRONS":
                nanometres(arguments[1], where)
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                raise unreadable()
        elif state == "macro":
            if statement in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and closed and arguments:
                continue
            if statement == "SIZE" and closed and len(arguments) == 3 and arguments[1] == "BY":
                macro["size"] = (nanometres(arguments[0], where), nanometres(arguments[2], where))
            elif statement == "ORIGIN" and closed and len(arguments) == 2:
                macro["origin"] = (nanometres(arguments[0], where), nanometres(arguments[1], where))
            elif statement == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise Unreadable(f"{where}: PIN {words[1]} is given twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][pin["name"]] = pin
                context.append("pin")
            elif words == ["OBS"]:
                layer = None
                context.append("obs")
            elif words == ["END", macro["name"]]:
                context.pop()
            else:
                raise unreadable()
        elif state == "pin":
            if statement in ("DIRECTION", "USE") and closed and len(arguments) == 1:
                pin[statement.lower()] = arguments[0]
            elif (statement == "SHAPE" or statement.startswith("ANTENNA")) and closed and arguments:
                continue
            elif words == ["PORT"]:
                layer = None
                context.append("port")
            elif words == ["END", pin["name"]]:
                context.pop()
            else:
                raise unreadable()
        elif state in ("port", "obs"):
            if statement == "LAYER" and closed and len(arguments) == 1:
                layer = arguments[0]
            elif statement == "RECT" and closed and len(arguments) == 4:
                if layer is None:
                    raise Unreadable(f"{where}: RECT before any LAYER")
                x1, y1, x2, y2 = (nanometres(word, where) for word in arguments)
                if x2 <= x1 or y2 <= y1:
                    raise Unreadable(f"{where}: empty rectangle '{text.strip()}'")
                if state == "port":
                    pin["shapes"].append((layer, (x1, y1, x2, y2)))
            elif statement == "CLASS" and state == "port" and closed and arguments:
                continue
            elif words == ["END"]:
                context.pop()
            else:
                raise unreadable()
        else:
            raise unreadable()

    if context[-1] not in ("library", "end"):
        raise Unreadable(f"{path}: ends inside a {context[-1]} statement")
    if macro_name not in macros:
        raise Unreadable(f"{path}: no MACRO {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {macro_name} has no SIZE")
    if macro["origin"] != (0, 0):
        raise Unreadable(f"{path}: MACRO {macro_name} has ORIGIN {macro['origin']}, the edges assume 0 0")
    return macro


def is_signal(pin):
    return pin["use"] not in ("POWER", "GROUND")


def kind(pin):
    return f"{pin['direction'] or 'no direction'} {pin['use']}"


def place_pins(macro, label):
    width, height = macro["size"]
    places = {}
    faults = []
    for name, pin in macro["pins"].items():
        if not is_signal(pin):
            continue
        if not pin["shapes"]:
            faults.append(f"{label}pin {name}: no shape")
            continue
        touching = []
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                faults.append(f"{label}pin {name}: a {layer} shape reaches outside the outline")
            sides = [side for side, hit in (("north", y2 >= height), ("east", x2 >= width),
                                            ("west", x1 <= 0), ("south", y1 <= 0)) if hit]
            if sides:
                touching.append((sides, layer, (x1, y1, x2, y2)))
        edges = sorted({side for sides, _, _ in touching for side in sides}, key=EDGES.index)
        if not edges:
            faults.append(f"{label}pin {name}: no shape touches the outline")
            continue
        if len(edges) > 1:
            faults.append(f"{label}pin {name}: touches the {' and '.join(edges)} edges")
            continue

        boxes = [box for _, _, box in touching]
        x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        places[name] = {
            "edge": edges[0],
            "layer": "+".join(sorted({layer for _, layer, _ in touching})),
            "x": (x1 + x2) / 2,
            "y": (y1 + y2) / 2,
            "span": (x1, x2) if edges[0] in ("north", "south") else (y1, y2),
            "kind": kind(pin),
        }
    return places, faults


def along(place):
    return place["x"] if place["edge"] in ("north", "south") else place["y"]


def compare(reference, macro, blocked):
    reference_places, faults = place_pins(reference, "reference ")
    places, pin_faults = place_pins(macro, "")
    faults += pin_faults

    def signals(lef):
        return {name for name, pin in lef["pins"].items() if is_signal(pin)}

    if not signals(reference):
        faults.append("the reference has no signal pins")
    for name in sorted(signals(reference) - signals(macro)):
        faults.append(f"pin {name} is missing")
    for name in sorted(signals(macro) - signals(reference)):
        faults.append(f"pin {name} is new")

    common = sorted(set(places) & set(reference_places))
    for name in common:
        have, want = places[name], reference_places[name]
        if have["edge"] != want["edge"]:
            faults.append(f"pin {name}: {have['edge']} edge, {want['edge']} in the reference")
            continue
        if have["layer"] != want["layer"]:
            faults.append(f"pin {name}: {have['layer']}, {want['layer']} in the reference")
        if have["kind"] != want["kind"]:
            faults.append(f"pin {name}: {have['kind']}, {want['kind']} in the reference")
        if have["edge"] == "north" and have["x"] != want["x"]:
            faults.append(f"pin {name}: x {microns(have['x'])}, {microns(want['x'])} in the reference")

    # The order along an edge holds exactly when no two neighbours are inverted. Pins that changed
    # edge are left out here, since they are counted above.
    for edge in EDGES:
        axis = "x" if edge in ("north", "south") else "y"
        before, after = ("west of", "east of") if axis == "x" else ("below", "above")
        row = sorted((name for name in common
                      if places[name]["edge"] == edge and reference_places[name]["edge"] == edge),
                     key=lambda name: along(places[name]))
        for first, second in zip(row, row[1:]):
            here = along(places[first]), along(places[second])
            there = along(reference_places[first]), along(reference_places[second])
            if here[0] == here[1]:
                faults.append(f"{edge} edge: {first} and {second} at the same {axis} {microns(here[0])}")
            elif there[0] == there[1]:
                faults.append(f"{edge} edge: {first} and {second} at the same {axis} in the reference")
            elif there[0] > there[1]:
                faults.append(f"{edge} edge order: {first} at {axis} {microns(here[0])} is {before} "
                              f"{second} at {microns(here[1])}, {after} it in the reference")

    for name, place in sorted(places.items()):
        if place["edge"] == "south":
            faults.append(f"pin {name}: on the south edge")
        if blocked and place["edge"] == "east":
            low, high = place["span"]
            if low < blocked[1] and high > blocked[0]:
                faults.append(f"pin {name}: y {microns(low)} to {microns(high)} is in front of the clutter store "
                              f"(y {microns(blocked[0])} to {microns(blocked[1])})")
    return faults, places, reference_places


def write_table(out, macro, places, reference_places):
    def cells(place):
        if place is None:
            return ["-"] * 4
        return [place["edge"], place["layer"], microns(place["x"]), microns(place["y"])]

    names = sorted(set(places) | set(reference_places) | {name for name, pin in macro["pins"].items()
                                                          if is_signal(pin)},
                   key=lambda name: (EDGES.index(places[name]["edge"]), along(places[name]), name)
                   if name in places else (len(EDGES), 0, name))
    rows = [["pin", "edge", "layer", "x", "y", "reference edge", "layer", "x", "y"]]
    rows += [[name] + cells(places.get(name)) + cells(reference_places.get(name)) for name in names]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF whose pin map holds")
    parser.add_argument("--lef", required=True, help="LEF to compare")
    parser.add_argument("--macro", default="lpc")
    parser.add_argument("--table", help="file for the table of pin places, standard output by default")
    parser.add_argument("--blocked-y0", type=float, help="lower y of the clutter store's span on the east edge")
    parser.add_argument("--blocked-y1", type=float, help="upper y of that span")
    args = parser.parse_args()
    if (args.blocked_y0 is None) != (args.blocked_y1 is None):
        parser.error("--blocked-y0 and --blocked-y1 go together")
    blocked = None
    if args.blocked_y0 is not None:
        blocked = (round(args.blocked_y0 * 1000), round(args.blocked_y1 * 1000))
        if blocked[0] >= blocked[1]:
            parser.error("--blocked-y0 must be below --blocked-y1")

    lefs = []
    faults = []
    for path in (args.reference, args.lef):
        try:
            lefs.append(read_lef(path, args.macro))
        except Unreadable as error:
            faults.append(str(error))
    if not faults:
        reference, macro = lefs
        faults, places, reference_places = compare(reference, macro, blocked)
        if args.table:
            with open(args.table, "w") as out:
                write_table(out, macro, places, reference_places)
        else:
            write_table(sys.stdout, macro, places, reference_places)

    for fault in faults:
        print(fault)
    if faults:
        print(f"PIN MAP FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'}")
        return 1
    counts = ", ".join(f"{edge} {count}" for edge in EDGES
                       if (count := sum(place["edge"] == edge for place in places.values())))
    width, height = macro["size"]
    print(f"PIN MAP PASS: {len(places)} signal pins ({counts}) on {microns(width)} x {microns(height)} um "
          f"keep the map of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
