#!/usr/bin/env python3
"""Supply grid of the flat clutter store (DR25): vias per Metal4 stripe, Metal5 straps over its
pin-edge band, and the static IR drop at its supply pins from a sign-off IR folder.

The check fails when a stripe of the macro has no Metal4-Metal5 via, when a supply net has fewer
Metal5 straps than --min-straps over the macro's VDD! band at its pin edge, when the macro or its
pins are missing, or when the IR folder gives no voltage for one of its supply terminals.
--make-case writes a copy of the database with one fault put in, to show the check failing.
"""

import argparse
import collections
import csv
import os
import sys

import odb

INSTANCE = "u_dump/u_clutter_store/u_macro"
STRIPE_LAYER = "Metal4"
STRAP_LAYER = "Metal5"
TOP_LAYER = "TopMetal1"
# the macro's supply terminals and the block nets they join
TERMINAL_NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
SUPPLY = {"VDD": 1.2, "VSS": 0.0}


def fail(message):
    print(f"CLUTTER GRID FAIL: {message}")
    sys.exit(1)


def um(value, dbu):
    return value / dbu


def macro_stripes(inst, dbu):
    """Metal4 supply shapes of the macro in block coordinates: (terminal, x0, y0, x1, y1) in dbu."""
    if inst.getOrient() != "R0":
        fail(f"{inst.getName()} is placed {inst.getOrient()}; this report reads R0 only")
    ox, oy = inst.getLocation()
    stripes = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        if mterm.getName() not in TERMINAL_NETS:
            fail(f"supply terminal {mterm.getName()} of {inst.getMaster().getName()} is not known")
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != STRIPE_LAYER:
                    continue
                stripes.append((mterm.getName(), box.xMin() + ox, box.yMin() + oy,
                                box.xMax() + ox, box.yMax() + oy))
    if not stripes:
        fail(f"{inst.getName()} has no {STRIPE_LAYER} supply shapes")
    return sorted(stripes, key=lambda s: (s[1], s[2]))


def via_layers(box):
    via = box.getBlockVia() or box.getTechVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def net_shapes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            yield box


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def pin_band(stripes, macro_box):
    """y span of the VDD! shapes that stop short of the macro's far edge: the supply band at the
    pin edge."""
    short = [s for s in stripes if s[0] == "VDD!" and s[4] < macro_box.yMax()]
    if not short:
        fail("no VDD! band at the macro's pin edge (every VDD! shape spans the macro)")
    return min(s[2] for s in short), max(s[4] for s in short)


def make_case(block, inst, kind, out):
    """Put one fault into the database and write it to out."""
    dbu = block.getDbUnitsPerMicron()
    stripes = macro_stripes(inst, dbu)
    macro_box = inst.getBBox()
    band = pin_band(stripes, macro_box)
    removed = 0
    if kind == "band-straps":
        # the VSS Metal5 straps over the band, and the vias that join them
        for box in list(net_shapes(block, "VSS")):
            layers = via_layers(box) if box.isVia() else (box.getTechLayer().getName(),)
            if STRAP_LAYER in layers and overlaps(box, macro_box.xMin(), band[0], macro_box.xMax(), band[1]) \
                    and box.yMin() >= band[0] and box.yMax() <= band[1]:
                odb.dbSBox.destroy(box)
                removed += 1
    elif kind == "stripe-vias":
        # the Metal4-Metal5 vias on the macro's westmost VSS! stripe
        terminal, x0, y0, x1, y1 = next(s for s in stripes if s[0] == "VSS!")
        for box in list(net_shapes(block, "VSS")):
            if box.isVia() and via_layers(box) == (STRIPE_LAYER, STRAP_LAYER) and overlaps(box, x0, y0, x1, y1):
                odb.dbSBox.destroy(box)
                removed += 1
    else:
        fail(f"unknown case {kind}")
    if removed == 0:
        fail(f"case {kind}: nothing to remove")
    print(f"case {kind}: {removed} shapes removed")
    odb.write_db(block.getDataBase(), out)


def ir_at_pins(ir_dir, instance):
    """Voltage of each supply terminal of the instance in the sign-off IR folder."""
    found = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(ir_dir, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 6:
                    fail(f"{path}:{number}: cannot parse {row}")
                if row[0] != instance:
                    continue
                try:
                    volts = float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: {row[5]} is not a number")
                found[row[1]] = (net, volts, row[2], row[3], row[4])
    missing = sorted(set(TERMINAL_NETS) - set(found))
    if missing:
        fail(f"the IR folder gives no voltage for {', '.join(missing)} of {instance}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--instance", default=INSTANCE)
    parser.add_argument("--ir", help="sign-off IR folder holding VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--min-straps", type=int, default=2)
    parser.add_argument("--make-case", choices=("band-straps", "stripe-vias"))
    parser.add_argument("--case-out")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    inst = block.findInst(args.instance)
    if inst is None:
        fail(f"no instance {args.instance} in {args.odb}")

    if args.make_case:
        if not args.case_out:
            fail("--make-case needs --case-out")
        make_case(block, inst, args.make_case, args.case_out)
        return

    stripes = macro_stripes(inst, dbu)
    macro_box = inst.getBBox()
    band = pin_band(stripes, macro_box)
    print(f"clutter store {args.instance} ({inst.getMaster().getName()}), "
          f"x {um(macro_box.xMin(), dbu):.2f} to {um(macro_box.xMax(), dbu):.2f}, "
          f"y {um(macro_box.yMin(), dbu):.2f} to {um(macro_box.yMax(), dbu):.2f} um, from {args.odb}")

    # vias of each net by layer pair inside the macro, and Metal4-Metal5 vias per stripe
    vias = {net: [b for b in net_shapes(block, net) if b.isVia()] for net in SUPPLY}
    problems = []
    per_terminal = collections.defaultdict(list)
    for terminal, x0, y0, x1, y1 in stripes:
        net = TERMINAL_NETS[terminal]
        count = sum(1 for box in vias[net]
                    if via_layers(box) == (STRIPE_LAYER, STRAP_LAYER) and overlaps(box, x0, y0, x1, y1))
        per_terminal[terminal].append(count)
        if count == 0:
            problems.append(f"{terminal} stripe at x {um(x0, dbu):.2f} to {um(x1, dbu):.2f}, "
                            f"y {um(y0, dbu):.2f} to {um(y1, dbu):.2f}: no {STRIPE_LAYER}-{STRAP_LAYER} via")
    print()
    print(f"{STRIPE_LAYER}-{STRAP_LAYER} vias per {STRIPE_LAYER} stripe")
    print(f"{'terminal':10} {'net':4} {'stripes':>7} {'fewest':>6} {'most':>5} {'total':>6}")
    for terminal in sorted(per_terminal):
        counts = per_terminal[terminal]
        print(f"{terminal:10} {TERMINAL_NETS[terminal]:4} {len(counts):7d} {min(counts):6d} "
              f"{max(counts):5d} {sum(counts):6d}")
    histogram = collections.Counter((t, c) for t, counts in per_terminal.items() for c in counts)
    print("stripes by via count: " + ", ".join(
        f"{t} {c} vias x{n}" for (t, c), n in sorted(histogram.items())))

    print()
    print(f"{STRAP_LAYER} straps over the VDD! band at the pin edge (y {um(band[0], dbu):.2f} to "
          f"{um(band[1], dbu):.2f} um), and {STRAP_LAYER}-{TOP_LAYER} vias over the macro")
    for net in SUPPLY:
        straps = sorted({(box.yMin(), box.yMax()) for box in net_shapes(block, net)
                         if not box.isVia() and box.getTechLayer().getName() == STRAP_LAYER
                         and box.getDX() > box.getDY()
                         and overlaps(box, macro_box.xMin(), band[0], macro_box.xMax(), band[1])
                         and box.yMin() >= band[0] and box.yMax() <= band[1]})
        tops = sum(1 for box in vias[net] if via_layers(box) == (STRAP_LAYER, TOP_LAYER)
                   and overlaps(box, macro_box.xMin(), macro_box.yMin(), macro_box.xMax(), macro_box.yMax()))
        places = ", ".join(f"{um((a + b) / 2, dbu):.2f}" for a, b in straps) or "none"
        print(f"{net}: {len(straps)} straps over the band (centres y {places}), "
              f"{tops} {STRAP_LAYER}-{TOP_LAYER} vias over the macro")
        if len(straps) < args.min_straps:
            problems.append(f"{net} has {len(straps)} {STRAP_LAYER} straps over the pin-edge band, "
                            f"fewer than {args.min_straps}")

    if args.ir:
        print()
        print(f"static IR drop at the supply terminals, from {args.ir}")
        for terminal, (net, volts, layer, x, y) in sorted(ir_at_pins(args.ir, args.instance).items()):
            drop = abs(SUPPLY[net] - volts)
            print(f"{terminal:10} {net}: {volts:.6f} V at ({x}, {y}) on {layer}, drop {drop * 1000:.3f} mV "
                  f"({drop / 1.2 * 100:.4f}% of 1.2 V)")

    print()
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problem{'' if len(problems) == 1 else 's'}")
    print("CLUTTER GRID PASS")


if __name__ == "__main__":
    main()
