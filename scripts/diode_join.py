"""Macro inputs whose Metal2 wiring reaches no diode and no driver below Metal3.

A diode or a driver protects a gate on a layer only once the metal up to that layer joins it to the
gate. For each signal input of a macro this script follows the routed wire of its net from the pin
over Metal1, Via1 and Metal2 alone, sums the Metal2 area so reached, and looks for the A pin of an
sg13g2_antennanp or the output pin of a cell on that part of the wire. A pin whose part holds
neither lists its net when the macro's own ratio (ANTENNAMAXAREACAR in its LEF) and that Metal2
over the pin's gate area exceed --ratio, since the route's Metal2 then adds to the macro's own wire
on the gate, as the kit's deck in its strict reading counts it. Written for C0's
antenna pass (flow/c0/c0.mk), which routes the listed nets again on Metal4 and Metal5.

usage: openroad -python -no_init -exit scripts/diode_join.py --odb X.odb --out NETS [--ratio 190]
"""
import argparse
import sys

import odb

LOW = ("Metal1", "Metal2")
# The estimate below met the strict deck's figure within 2 on the three nets compared (267, 218 and
# 214 on C0's and A0's first layouts with the diodes), so a net is listed 10 below the limit of 200.
RATIO = 190.0


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel() if iterm.getMTerm().hasDefaultAntennaModel() else None
    areas = [area for area, layer in model.getGateArea()] if model else []
    return max(areas) if areas else 0.0


def own_ratio(iterm):
    """The macro's own ratio of its pin's metal to its gate, from the LEF (ANTENNAMAXAREACAR)."""
    model = iterm.getMTerm().getDefaultAntennaModel() if iterm.getMTerm().hasDefaultAntennaModel() else None
    ratios = [ratio for ratio, layer in model.getMaxAreaCAR()] if model else []
    return max(ratios) if ratios else 0.0


def pin_boxes(iterm, layer_name):
    """The bounding box of an instance pin, in the block's coordinates (layer_name names the
    layer that the caller matches wire points on: Metal2 for a macro pin, Metal1 for a cell's)."""
    box = iterm.getBBox()
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def inside(point, box, slack=0):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def wire_graph(wire):
    """Nodes (layer, x, y), Metal1/Metal2 segments with their rectangles, and Via1 cuts."""
    edges = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        layer = path.layer.getName() if path.layer else None
        point = (path.point.getX(), path.point.getY())
        while itr.getNextShape(shape):
            to_layer = shape.layer.getName() if shape.layer else None
            to_point = (shape.point.getX(), shape.point.getY())
            box = shape.shape
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                edges.append(("via", (layer, point), (to_layer, to_point), rect))
            else:
                edges.append(("seg", (layer, point), (to_layer, to_point), rect))
            layer, point = to_layer, to_point
    return edges


def bodies(edge):
    """(layer, rectangle) of a segment, or of a via on both its layers"""
    if edge[0] == "seg":
        return [(edge[1][0], edge[3])]
    return [(edge[1][0], edge[3]), (edge[2][0], edge[3])]


def joined(edge, other):
    """whether an end of one lies on the other on the same layer"""
    for a, b in ((edge, other), (other, edge)):
        for layer, point in (a[1], a[2]):
            if any(layer == body_layer and inside(point, rect) for body_layer, rect in bodies(b)):
                return True
    return False


def low_part(edges, start_boxes):
    """Metal1/Metal2 segments and Via1 cuts joined to the pin's boxes on Metal2 below Metal3."""
    low = [e for e in edges if (e[0] == "seg" and e[1][0] in LOW)
           or (e[0] == "via" and {e[1][0], e[2][0]} == set(LOW))]
    frontier = [e for e in low if e[0] == "seg" and e[1][0] == "Metal2"
                and any(inside(e[1][1], b, 100) or inside(e[2][1], b, 100) for b in start_boxes)]
    seen = set()
    reached = []
    while frontier:
        edge = frontier.pop()
        if id(edge) in seen:
            continue
        seen.add(id(edge))
        reached.append(edge)
        frontier.extend(other for other in low if id(other) not in seen and joined(edge, other))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ratio", type=float, default=RATIO)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if block is None:
        print(f"DIODE JOIN FAIL: no block in {args.odb}")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()
    listed = []
    pins = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getIoType() != "INPUT":
                continue
            wire = net.getWire()
            if wire is None:
                print(f"DIODE JOIN FAIL: net {net.getName()} has no wire")
                sys.exit(1)
            pins += 1
            edges = wire_graph(wire)
            part = low_part(edges, pin_boxes(iterm, "Metal2"))
            area = sum((e[3][2] - e[3][0]) * (e[3][3] - e[3][1]) for e in part
                       if e[0] == "seg" and e[1][0] == "Metal2") / dbu / dbu
            points = [e[1] for e in part] + [e[2] for e in part]
            guards = []
            for other in net.getITerms():
                cell = other.getInst()
                if cell.getMaster().isBlock():
                    continue
                if cell.getMaster().getName() == "sg13g2_antennanp" or other.getIoType() == "OUTPUT":
                    guards.extend(pin_boxes(other, "Metal1"))
            protected = any(p[0] == "Metal1" and any(inside(p[1], b) for b in guards) for p in points)
            ratio = own_ratio(iterm) + area / gate_area(iterm) if gate_area(iterm) else float("inf")
            if not protected and ratio > args.ratio:
                listed.append((net.getName(), f"{inst.getName()}/{iterm.getMTerm().getName()}", area, ratio))
    with open(args.out, "w", encoding="utf-8") as out:
        for name, pin, area, ratio in listed:
            out.write(f"{name}\n")
    print(f"diode join: {pins} macro inputs, {len(listed)} whose Metal2 joined below Metal3, with no diode or "
          f"driver on it, gives an estimated ratio over {args.ratio:.0f}")
    for name, pin, area, ratio in listed:
        print(f"  {pin} (net {name}): {area:.1f} um2 of Metal2, estimated ratio {ratio:.1f}")


if __name__ == "__main__":
    main()
