#!/usr/bin/env python3
"""Floorplan of the lpc block: outline, macro sites, keep-out and pin regions."""

import argparse
import math
import re
import sys

# outline
CORE_MARGIN = 10.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# macros
BANK_MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CLUTTER_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BANKS = 4
MACRO_GAP = 50.0
MIN_MACRO_GAP = 40.0
# compact outline: clearance east of the bank rows, and the strips beside a flat clutter store
EAST_CLEARANCE = 15.0
MIN_STRIP = 200.0

# keep-out for the chip's process and temperature monitor, at the south-west corner of the die
KEEPOUT = 150.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# blocked too, since pdngen keeps its straps out of obstructions
GRID_LAYER = "TopMetal1"

# pins
PIN_CLEARANCE = 10.0
VERTICAL_PIN_LAYER = "Metal2"
CLOCK_PIN_SIZE = (0.3, 1.0)


def snap(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def lef_size(path, macro):
    """SIZE of a macro in a LEF file, in um."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if match is None:
        sys.exit(f"floorplan: no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def rows_end(core_x0, bank_width):
    """East end of the bank rows, which start past the keep-out and a macro gap."""
    row_x0 = snap_up(KEEPOUT + MACRO_GAP, SITE_WIDTH, core_x0)
    pitch = snap_up(bank_width + MACRO_GAP, SITE_WIDTH)
    return row_x0 + (BANKS - 1) * pitch + bank_width


def compact_width(bank_lef, clutter_lef):
    """Smallest die width on a 10 um step whose core holds the bank rows and a flat clutter store.

    The core's east edge keeps EAST_CLEARANCE from the rows' end, and the channel between the rows
    keeps MIN_STRIP above and below the clutter store lying flat in it.
    """
    bank_width, bank_height = lef_size(bank_lef, BANK_MACRO)
    clutter_width, clutter_height = lef_size(clutter_lef, CLUTTER_MACRO)
    flat_height = min(clutter_width, clutter_height)
    width = math.ceil((rows_end(CORE_MARGIN, bank_width) + EAST_CLEARANCE + CORE_MARGIN) / 10.0) * 10.0
    while True:
        die, core = outline(width)
        if core[2] - rows_end(core[0], bank_width) >= EAST_CLEARANCE:
            break
        width += 10.0
    channel = core[3] - core[1] - 2 * bank_height
    if channel - flat_height < 2 * MIN_STRIP:
        sys.exit(f"floorplan: a channel of {channel:.2f} um leaves under {MIN_STRIP} um beside the flat clutter store")
    return width


def outline(die_width):
    """Die and core in um: the die is 2:1 and the core holds whole rows, on the row and site grid."""
    die_height = die_width / 2
    core_width = snap(die_width - 2 * CORE_MARGIN, SITE_WIDTH)
    core_height = snap(die_height - 2 * CORE_MARGIN, ROW_HEIGHT)
    core_x = round((die_width - core_width) / 2 / SITE_WIDTH) * SITE_WIDTH
    core_y = round((die_height - core_height) / 2 / ROW_HEIGHT) * ROW_HEIGHT
    if min(core_x, core_y, die_width - core_x - core_width, die_height - core_y - core_height) < CORE_MARGIN / 2:
        sys.exit("floorplan: the core does not fit the die")
    die = (0.0, 0.0, die_width, die_height)
    core = (core_x, core_y, core_x + core_width, core_y + core_height)
    return die, core


# Edge of the signal pins in R0, and where each orientation takes that edge.
ORIENTATIONS = {
    "R0": {"bottom": "bottom", "top": "top", "left": "left", "right": "right"},
    "MX": {"bottom": "top", "top": "bottom", "left": "left", "right": "right"},
    "MY": {"bottom": "bottom", "top": "top", "left": "right", "right": "left"},
    "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    "R90": {"bottom": "right", "right": "top", "top": "left", "left": "bottom"},
    "R270": {"bottom": "left", "left": "top", "top": "right", "right": "bottom"},
}


def pin_edge(master):
    """The edge of the master that all its signal pins touch."""
    width = master.getWidth()
    height = master.getHeight()
    touched = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                distances = {
                    "bottom": box.yMin(),
                    "top": height - box.yMax(),
                    "left": box.xMin(),
                    "right": width - box.xMax(),
                }
                touched.add(min(distances, key=distances.get))
    if len(touched) != 1:
        sys.exit(f"floorplan: {master.getName()} has signal pins on {sorted(touched)}, expected one edge")
    return touched.pop()


def orientation_for(edge, facing):
    for name, moves in ORIENTATIONS.items():
        if moves[edge] == facing:
            return name
    sys.exit(f"floorplan: no orientation turns the {edge} edge to face {facing}")


def bank_macros(block):
    """Real and imaginary macro of each bank, from the instance names."""
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != BANK_MACRO:
            continue
        name = inst.getName()
        bank = re.search(r"bank\D*(\d+)", name)
        part = "real" if "real" in name else "imag" if "imag" in name else None
        if bank is None or part is None:
            sys.exit(f"floorplan: cannot tell the bank and part of {name}")
        found[(int(bank.group(1)), part)] = inst
    expected = {(b, p) for b in range(BANKS) for p in ("real", "imag")}
    if set(found) != expected:
        sys.exit(f"floorplan: bank macros found {sorted(found)}, expected {sorted(expected)}")
    return found


def single_macro(block, master_name):
    insts = [i for i in block.getInsts() if i.getMaster().getName() == master_name]
    if len(insts) != 1:
        sys.exit(f"floorplan: {len(insts)} instances of {master_name}, expected one")
    return insts[0]


def ports(block, prefixes):
    names = [t.getName() for t in block.getBTerms() if any(t.getName().startswith(p) for p in prefixes)]
    return sorted(names, key=bit_order)


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def tcl_list(names):
    return "{" + " ".join("{" + n + "}" for n in names) + "}"


def plan(block, clutter_facing="left"):
    """The floorplan as a list of Tcl commands."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_x1, die_y1 = die.xMax() / dbu, die.yMax() / dbu
    core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
    core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
    lines = []

    # Bank macros: two rows flush with the north and south core edges, pins facing the channel.
    banks = bank_macros(block)
    bank_master = banks[(0, "real")].getMaster()
    bank_width = bank_master.getWidth() / dbu
    bank_height = bank_master.getHeight() / dbu
    bank_edge = pin_edge(bank_master)
    north_orient = orientation_for(bank_edge, "bottom")
    south_orient = orientation_for(bank_edge, "top")
    row_x0 = snap_up(KEEPOUT + MACRO_GAP, SITE_WIDTH, core_x0)
    pitch = snap_up(bank_width + MACRO_GAP, SITE_WIDTH)
    north_y = core_y1 - bank_height
    south_y = core_y0
    lines.append("# bank macros, real in the north row and imaginary in the south row")
    columns = []
    for b in range(BANKS):
        x = row_x0 + b * pitch
        columns.append((x, x + bank_width))
        lines.append(f"place_macro -macro_name {{{banks[(b, 'real')].getName()}}} "
                     f"-location {{{x:.3f} {north_y:.3f}}} -orientation {north_orient} -exact")
        lines.append(f"place_macro -macro_name {{{banks[(b, 'imag')].getName()}}} "
                     f"-location {{{x:.3f} {south_y:.3f}}} -orientation {south_orient} -exact")
    gaps = [(columns[b][1], columns[b + 1][0]) for b in range(BANKS - 1)]
    if min(x1 - x0 for x0, x1 in gaps) < MIN_MACRO_GAP:
        sys.exit("floorplan: macro gap below the minimum")

    # Clutter store at the east end of the channel. Turned, its pins face west to the dump stage.
    # On the compact outline it lies flat between the rows with its pins facing south.
    clutter = single_macro(block, CLUTTER_MACRO)
    clutter_master = clutter.getMaster()
    clutter_orient = orientation_for(pin_edge(clutter_master), clutter_facing)
    turned = clutter_orient in ("R90", "R270")
    clutter_width = (clutter_master.getHeight() if turned else clutter_master.getWidth()) / dbu
    clutter_height = (clutter_master.getWidth() if turned else clutter_master.getHeight()) / dbu
    channel_y0 = south_y + bank_height
    channel_y1 = north_y
    clutter_x = snap(core_x1 - clutter_width, SITE_WIDTH, core_x0)
    clutter_y = snap((channel_y0 + channel_y1 - clutter_height) / 2, ROW_HEIGHT, core_y0)
    beside_rows = clutter_x - columns[-1][1] >= MIN_MACRO_GAP
    between_rows = min(clutter_y - channel_y0, channel_y1 - clutter_y - clutter_height) >= MIN_MACRO_GAP
    if not (beside_rows or between_rows) or clutter_y - channel_y0 < MIN_MACRO_GAP:
        sys.exit("floorplan: the clutter store does not fit at the east end of the channel")
    lines.append("")
    lines.append("# clutter store")
    # place_macro checks a turned macro against its unturned outline, so the database is set directly.
    lines.append(f"set clutter [[ord::get_db_block] findInst {{{clutter.getName()}}}]")
    lines.append(f"$clutter setOrient {clutter_orient}")
    lines.append(f"$clutter setLocation [ord::microns_to_dbu {clutter_x:.3f}] [ord::microns_to_dbu {clutter_y:.3f}]")
    lines.append("$clutter setPlacementStatus LOCKED")

    # keep-out
    lines.append("")
    lines.append("# keep-out for the process and temperature monitor: no cells, wires or grid")
    keepout = f"{{0 0 {KEEPOUT:.3f} {KEEPOUT:.3f}}}"
    lines.append(f"create_blockage -region {keepout}")
    for layer in SIGNAL_LAYERS + [GRID_LAYER]:
        lines.append(f"create_obstruction -region {keepout} -layer {layer}")

    # The placer would fill the gaps between macros and choke their mouths, so only repair
    # buffers may go there.
    lines.append("")
    lines.append("# gaps between macros of a row")
    for x0, x1 in gaps:
        lines.append(f"create_blockage -region {{{x0:.3f} {south_y:.3f} {x1:.3f} {south_y + bank_height:.3f}}} -soft")
        lines.append(f"create_blockage -region {{{x0:.3f} {north_y:.3f} {x1:.3f} {core_y1:.3f}}} -soft")

    # pins
    lines.append("")
    lines.append("# pins: streams and core reset west, dump east, registers north-west, clock and scan in the north gaps")
    west = ports(block, ["s_loc_", "s_rem_", "rst_n"])
    dump = ports(block, ["m_dump_"])
    dump_real = [n for n in dump if not n.startswith("m_dump_tdata") or bit(n) % 64 < 32]
    dump_imag = [n for n in dump if n not in dump_real]
    registers = ports(block, ["s_axil_"])
    scan_in = ports(block, ["scan_in"])
    scan_out = ports(block, ["scan_out"])
    half = len(scan_in) // 2
    gap_west = ports(block, ["axil_clk_en", "scan_en"]) + scan_in[:half] + scan_out[:half]
    gap_east = scan_in[half:] + scan_out[half:]
    clock = ports(block, ["clk"])
    groups = [
        (west, f"left:{KEEPOUT + PIN_CLEARANCE:.3f}-{channel_y1:.3f}"),
        (dump_real, f"right:{clutter_y + clutter_height + PIN_CLEARANCE:.3f}-{core_y1:.3f}"),
        (dump_imag, f"right:{core_y0:.3f}-{clutter_y - PIN_CLEARANCE:.3f}"),
        (registers, f"top:{core_x0:.3f}-{columns[0][0] - PIN_CLEARANCE:.3f}"),
        (gap_west, f"top:{gaps[0][0] + PIN_CLEARANCE:.3f}-{gaps[0][1] - PIN_CLEARANCE:.3f}"),
        (gap_east, f"top:{gaps[2][0] + PIN_CLEARANCE:.3f}-{gaps[2][1] - PIN_CLEARANCE:.3f}"),
    ]
    placed = set(clock)
    for names, region in groups:
        lines.append(f"set_io_pin_constraint -region {region} -pin_names {tcl_list(names)}")
        placed.update(names)
    left_over = {t.getName() for t in block.getBTerms()} - placed
    if left_over or clock != ["clk"]:
        sys.exit(f"floorplan: ports without a side: {sorted(left_over)}")
    clock_x = snap((gaps[1][0] + gaps[1][1]) / 2, SITE_WIDTH)
    width, length = CLOCK_PIN_SIZE
    lines.append(f"place_pin -pin_name clk -layer {VERTICAL_PIN_LAYER} -location {{{clock_x:.3f} {die_y1:.3f}}} "
                 f"-pin_size {{{width} {length}}} -force_to_die_boundary")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    size = sub.add_parser("outline", help="print DIE_AREA and CORE_AREA in um")
    width = size.add_mutually_exclusive_group(required=True)
    width.add_argument("--die-width", type=float)
    width.add_argument("--rows", nargs=2, metavar=("BANK_LEF", "CLUTTER_LEF"),
                       help="the smallest die that holds the bank rows and a flat clutter store")
    place = sub.add_parser("place", help="write the floorplan commands for a database (under openroad -python)")
    place.add_argument("--odb", required=True)
    place.add_argument("--out", required=True)
    place.add_argument("--clutter-facing", choices=["left", "bottom"], default="left",
                       help="the edge that the clutter store's pins face")
    args = parser.parse_args()

    if args.command == "outline":
        width = args.die_width
        if args.rows:
            width = compact_width(*args.rows)
        die, core = outline(width)
        print(" ".join(f"{v:.3f}" for v in die + core))
        return

    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    with open(args.out, "w") as out:
        out.write(f"# floorplan of {block.getName()}, written by floorplan.py\n\n")
        out.write("\n".join(plan(block, args.clutter_facing)) + "\n")


if __name__ == "__main__":
    main()
