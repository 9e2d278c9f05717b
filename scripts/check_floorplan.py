#!/usr/bin/env python3
"""Holds a placed lpc database to the floorplan and scan targets. Runs under openroad -python."""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# outline and utilization
ASPECT = (1.98, 2.02)
# The outline gives 52% once the tree and repair are in, so a placed design sits a few points lower.
# The compact outline of C0 gives about 63%.
UTILIZATION_PCT = {"full": (47.0, 53.0), "compact": (58.0, 64.0)}

# keep-out at the south-west corner of the die
KEEPOUT_UM = 150.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# macros
BANK_MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CLUTTER_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BANKS = 4
MIN_GAP_UM = 40.0
MANUFACTURING_GRID_UM = 0.005

# scan and spares
CHAINS = 8
SPARE_PREFIX = "spare_"
SPARE_AREA_PCT = 4.0
SPARE_TILE_UM = 100.0

# layers
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

FLOW_LEFS = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{BANK_MACRO}.lef",
    f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{CLUTTER_MACRO}.lef",
]


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in FLOW_LEFS:
            odb.read_lef(db, os.path.expandvars(lef))
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: no design in {args.odb or args.def_file}")
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, rect):
    return tuple(um(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def wire_shapes(net):
    """Layer and box of each routed shape of a net."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield (shape.layer.getName() if shape.layer else None), shape.shape


def is_logic(inst):
    master = inst.getMaster()
    return master.getType() == "CORE" and not master.isFiller()


def is_flop(inst):
    """Flip-flops by their pins, which a DEF read without Liberty also shows (clock gates have no Q)."""
    pins = {m.getName() for m in inst.getMaster().getMTerms()}
    return {"CLK", "Q"} <= pins


def config_value(name):
    text = (ROOT / "flow" / "config.mk").read_text()
    found = re.findall(rf"^export {name}\s*\??=\s*(\S+)", text, re.M)
    return found[-1] if found else None


def check_outline(block, report, outline):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("outline", ASPECT[0] <= aspect <= ASPECT[1] and covers(die, core),
                 f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, core {core}")
    cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                for i in block.getInsts() if is_logic(i) or i.getMaster().isBlock())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * um(block, um(block, cells)) / core_area
    band = UTILIZATION_PCT[outline]
    report.check("utilization", band[0] <= utilization <= band[1],
                 f"{utilization:.1f}% of the core (cells and macros), target band {band}")


def check_keepout(block, report, outline):
    die = box_um(block, block.getDieArea())
    keepout = (die[0], die[1], die[0] + KEEPOUT_UM, die[1] + KEEPOUT_UM)
    inside = [i.getName() for i in block.getInsts() if i.isPlaced() and overlaps(box_um(block, i.getBBox()), keepout)]
    report.check("keep-out cells", not inside, f"{len(inside)} instances inside {keepout} {inside[:3]}")
    blocked = any(not b.isSoft() and covers(box_um(block, b.getBBox()), keepout) for b in block.getBlockages())
    report.check("keep-out placement blockage", blocked, "hard blockage over the keep-out" if blocked else "none")
    layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if covers(box_um(block, o.getBBox()), keepout)}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    report.check("keep-out routing blockage", not missing, f"obstructions on {sorted(layers)}, missing {missing}")
    rows = [r.getName() for r in block.getRows() if overlaps(box_um(block, r.getBBox()), keepout)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows inside")
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += [net.getName() for box in swire.getWires() if overlaps(box_um(block, box), keepout)]
        shapes += [net.getName() for _, box in wire_shapes(net) if overlaps(box_um(block, box), keepout)]
    report.check("keep-out wires and grid", not shapes, f"{len(shapes)} shapes inside {sorted(set(shapes))[:3]}")


def signal_edge(block, inst):
    """The edge of a placed macro that its signal pins touch, or a list of edges."""
    box = box_um(block, inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box_um(block, iterm.getBBox())
        distances = {"south": pin[1] - box[1], "north": box[3] - pin[3],
                     "west": pin[0] - box[0], "east": box[2] - pin[2]}
        edges.add(min(distances, key=distances.get))
    return edges.pop() if len(edges) == 1 else sorted(edges)


def bank_macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == BANK_MACRO:
            name = inst.getName()
            bank = re.search(r"bank\D*(\d+)", name)
            part = "real" if "real" in name else "imag" if "imag" in name else "?"
            found[(int(bank.group(1)) if bank else -1, part)] = inst
    return found


def check_macros(block, report, outline):
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    grid = round(MANUFACTURING_GRID_UM * block.getDbUnitsPerMicron())
    problems = []
    for inst in macros:
        box = box_um(block, inst.getBBox())
        if inst.getPlacementStatus() not in ("LOCKED", "FIRM"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if not covers(core, box):
            problems.append(f"{inst.getName()} leaves the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"{inst.getName()} is off the manufacturing grid")
    for n, first in enumerate(macros):
        for second in macros[n + 1:]:
            if overlaps(box_um(block, first.getBBox()), box_um(block, second.getBBox())):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report.check("macros legal", not problems and len(macros) == 2 * BANKS + 1,
                 f"{len(macros)} macros, {problems[:3]}")

    banks = bank_macros(block)
    expected = {(b, p) for b in range(BANKS) for p in ("real", "imag")}
    if set(banks) != expected:
        report.check("bank macros", False, f"found {sorted(banks)}")
        return
    problems = []
    for b in range(BANKS):
        real = box_um(block, banks[(b, "real")].getBBox())
        imag = box_um(block, banks[(b, "imag")].getBBox())
        if abs(real[3] - core[3]) > 0.01 or signal_edge(block, banks[(b, "real")]) != "south":
            problems.append(f"bank {b} real: not flush north with pins south")
        if abs(imag[1] - core[1]) > 0.01 or signal_edge(block, banks[(b, "imag")]) != "north":
            problems.append(f"bank {b} imaginary: not flush south with pins north")
        if abs(real[0] - imag[0]) > 0.01:
            problems.append(f"bank {b}: real and imaginary at different x")
        if b > 0:
            gap = real[0] - box_um(block, banks[(b - 1, "real")].getBBox())[2]
            if gap < MIN_GAP_UM:
                problems.append(f"gap {gap:.1f} um west of bank {b}")
    first_south = box_um(block, banks[(0, "imag")].getBBox())
    if first_south[0] < die[0] + KEEPOUT_UM + MIN_GAP_UM:
        problems.append("south row starts inside the keep-out's clearance")
    report.check("bank macros", not problems, "two rows, pins to the channel, banks 0 to 3 west to east"
                 if not problems else "; ".join(problems))

    clutter = [i for i in macros if i.getMaster().getName() == CLUTTER_MACRO]
    if len(clutter) != 1:
        report.check("clutter store", False, f"{len(clutter)} instances of {CLUTTER_MACRO}")
        return
    box = box_um(block, clutter[0].getBBox())
    channel = (box_um(block, banks[(0, "imag")].getBBox())[3], box_um(block, banks[(0, "real")].getBBox())[1])
    east_end = max(box_um(block, inst.getBBox())[2] for inst in banks.values())
    edge = signal_edge(block, clutter[0])
    inside = channel[0] + MIN_GAP_UM <= box[1] and box[3] <= channel[1] - MIN_GAP_UM
    if outline == "compact":
        # flat at the east end of the channel, pins south, about centred between the rows
        strips = (box[1] - channel[0], channel[1] - box[3])
        ok = edge == "south" and inside and box[2] > east_end and abs(strips[0] - strips[1]) < 2 * 3.78
    else:
        ok = edge == "west" and inside and box[0] >= east_end
    report.check("clutter store", ok, f"pins {edge}, at {box[0]:.1f} {box[1]:.1f} to {box[2]:.1f} {box[3]:.1f} um, "
                 f"channel {channel[0]:.1f} to {channel[1]:.1f}")


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    pin = box_um(block, bterm.getBBox())
    distances = {"south": pin[1] - die[1], "north": die[3] - pin[3], "west": pin[0] - die[0], "east": die[2] - pin[2]}
    side = min(distances, key=distances.get)
    return side, pin


def check_pins(block, report, outline):
    banks = bank_macros(block)
    north = sorted(box_um(block, inst.getBBox()) for (b, part), inst in banks.items() if part == "real")
    if len(north) != BANKS:
        report.check("pin sides", False, "the north row is incomplete, so the gaps are unknown")
        return
    gaps = [(north[b][2], north[b + 1][0]) for b in range(BANKS - 1)]
    channel = (box_um(block, banks[(0, "imag")].getBBox())[3], north[0][1])
    clutter = [box_um(block, i.getBBox()) for i in block.getInsts() if i.getMaster().getName() == CLUTTER_MACRO]
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getFirstPinPlacementStatus() == "NONE" or not bterm.getBPins():
            problems.append(f"{name} unplaced")
            continue
        side, pin = pin_side(block, bterm)
        x = (pin[0] + pin[2]) / 2
        if name.startswith(("s_loc_", "s_rem_")) or name == "rst_n":
            ok = side == "west"
        elif name.startswith("m_dump_"):
            ok = side == "east"
            if outline == "compact":
                # within the channel's height, and none in front of the flat clutter store
                y = (pin[1] + pin[3]) / 2
                ok = ok and channel[0] <= y <= channel[1] and not any(c[1] <= y <= c[3] for c in clutter)
        elif name.startswith("s_axil_"):
            ok = side == "north" and x < north[0][0]
        elif name == "clk":
            ok = side == "north" and gaps[1][0] < x < gaps[1][1]
        elif name == "axil_clk_en" or name.startswith("scan_"):
            ok = side == "north" and any(g[0] < x < g[1] for g in gaps)
        else:
            ok = False
        if not ok:
            problems.append(f"{name} on the {side} edge at x {x:.1f}")
    report.check("pin sides", not problems, f"{len(problems)} misplaced {problems[:4]}")


def scan_in_pin(master):
    for mterm in master.getMTerms():
        if mterm.getName() == "SCD":
            return mterm.getName()
    return None


def follow(net, seen):
    """Scan-in pins and scan outputs reached from a net through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or (iterm.getInst().getId(), iterm.getMTerm().getName()) in seen:
            continue
        seen.add((iterm.getInst().getId(), iterm.getMTerm().getName()))
        inst = iterm.getInst()
        if scan_in_pin(inst.getMaster()) == iterm.getMTerm().getName():
            found.append(inst)
        elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            outputs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
            for out in outputs:
                found += follow(out, seen)
    found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    return found


def check_chains(block, report, outline):
    flops = [i for i in block.getInsts() if is_flop(i)]
    plain = [i.getName() for i in flops if scan_in_pin(i.getMaster()) is None]
    report.check("scan flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")
    lengths = []
    chained = set()
    problems = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] missing or open")
            continue
        net = port.getNet()
        length = 0
        end = None
        seen = set()
        while net is not None:
            reached = follow(net, seen)
            if len(reached) != 1:
                problems.append(f"chain {index} forks or ends after {length} flops")
                break
            step = reached[0]
            if isinstance(step, odb.dbBTerm):
                end = step.getName()
                break
            chained.add(step.getName())
            length += 1
            q = [t.getNet() for t in step.getITerms() if t.getMTerm().getName() == "Q"]
            net = q[0] if q else None
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        lengths.append(length)
    unchained = [i.getName() for i in flops if i.getName() not in chained]
    equal = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.check("scan chains", len(lengths) == CHAINS and equal and not problems and not unchained,
                 f"lengths {lengths}, {len(unchained)} flops outside a chain, {problems[:3]}")


NO_FUNCTION = ("sg13g2_tie", "sg13g2_buf", "sg13g2_dlygate", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_fill",
               "sg13g2_decap", "sg13g2_antenna")


def clock_only(inst):
    nets = [t.getNet() for t in inst.getITerms() if t.getSigType() not in ("POWER", "GROUND") and t.getNet()]
    return bool(nets) and all(net.getSigType() == "CLOCK" for net in nets)


def check_spares(block, report, outline):
    cells = [i for i in block.getInsts() if is_logic(i)]
    spares = [i for i in cells if i.getName().startswith(SPARE_PREFIX)]
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells)
    spare_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in spares)
    share = 100.0 * spare_area / area if area else 0.0
    report.check("spare area", share >= SPARE_AREA_PCT, f"{len(spares)} spare cells, {share:.2f}% of the cell area")

    # A regular grid of one group per square leaves every cell within one square's width of a
    # spare flop in x and in y. Cells that the back end adds and that carry no function (buffers,
    # hold delays, clock gates that the tree builder moves, its dummy clock loads) need none.
    def centre(inst):
        box = box_um(block, inst.getBBox())
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    spare_flops = [centre(i) for i in spares if is_flop(i)]
    far = []
    for inst in cells:
        master = inst.getMaster().getName()
        if inst.getName().startswith(SPARE_PREFIX) or master.startswith(NO_FUNCTION) or clock_only(inst):
            continue
        x, y = centre(inst)
        if not any(abs(x - sx) <= SPARE_TILE_UM and abs(y - sy) <= SPARE_TILE_UM for sx, sy in spare_flops):
            far.append(inst.getName())
    report.check("spare groups", spare_flops and not far, f"{len(spare_flops)} groups, {len(far)} cells farther than "
                 f"{SPARE_TILE_UM:.0f} um from a spare flop {far[:3]}")
    untied = []
    for inst in spares:
        if is_flop(inst):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            drivers = [t.getInst().getMaster().getName() for t in net.getITerms() if t.isOutputSignal()] if net else []
            if not drivers or not drivers[0].startswith("sg13g2_tie"):
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("spare inputs tied", spares and not untied, f"{len(untied)} open inputs {untied[:3]}")


def check_layers(block, report, outline):
    top = config_value("MAX_ROUTING_LAYER")
    bottom = config_value("MIN_ROUTING_LAYER")
    report.check("routing layer settings", top == TOP_SIGNAL_LAYER and bottom in SIGNAL_LAYERS,
                 f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
    grid_text = (ROOT / "flow" / "pdn.tcl").read_text()
    report.check("grid layer settings", CHIP_LAYER not in grid_text, f"{CHIP_LAYER} named in flow/pdn.tcl"
                 if CHIP_LAYER in grid_text else f"no {CHIP_LAYER} in flow/pdn.tcl")
    allowed = set(SIGNAL_LAYERS)
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        high |= {layer for layer, _ in wire_shapes(net) if layer is not None and layer not in allowed}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            high |= {box.getTechLayer().getName() for box in bpin.getBoxes() if box.getTechLayer().getName() not in allowed}
    report.check("signal layers", not high, f"signal shapes on {sorted(high)}" if high else "Metal1 to Metal5 only")
    chip_shapes = sum(1 for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
                      if box.getTechLayer() is not None and box.getTechLayer().getName() == CHIP_LAYER)
    report.check("chip layer free", chip_shapes == 0, f"{chip_shapes} grid shapes on {CHIP_LAYER}")
    supply = {}
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        supply[name] = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}) \
            if bterm else []
    report.check("supply pins", all(layers == [SUPPLY_PIN_LAYER] for layers in supply.values()), f"{supply}")


def check_supplies(block, report, outline):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                wanted = "VDD" if kind == "POWER" else "VSS"
                if net is None or net.getName() != wanted:
                    open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supplies connected", not open_pins, f"{len(open_pins)} supply pins off VDD and VSS {open_pins[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--outline", choices=["full", "compact"], default="full",
                        help="A0's outline (A0, A1, B0) or C0's compact one")
    args = parser.parse_args()

    block = load(args)
    report = Report()
    for check in (check_outline, check_keepout, check_macros, check_pins, check_chains, check_spares,
                  check_layers, check_supplies):
        try:
            check(block, report, args.outline)
        except Exception as error:  # a check that cannot run fails
            report.check(check.__name__, False, f"could not run: {error!r}")
    if report.failed:
        print(f"FLOORPLAN CHECK FAIL: {', '.join(report.failed)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
