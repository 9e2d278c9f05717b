#!/usr/bin/env python3
"""Traces the eight scan chains of a routed lpc netlist and shifts patterns through them in Verilator."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
# cell functions from the standard-cell library of the typical corner's list
CELL_LIBERTY = next((Path(library) for library in os.environ.get("LPC_LIBERTY_TYP", "").split()
                     if Path(library).name.startswith("sg13g2_stdcell_")), None)
SRAM_VERILOG = KIT / "sg13g2_sram/verilog"
SRAM_MODELS = [
    SRAM_VERILOG / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    SRAM_VERILOG / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    SRAM_VERILOG / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CLOCK_GATE_MODEL = ROOT / "tb/sg13g2_slgcp_1.sv"
BENCH = ROOT / "tb/lpc_scan_tb.sv"

# cells that pass a scan bit on unchanged or inverted
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
INVERTING_CELL = re.compile(r"sg13g2_inv_\d+$")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def name(text):
    return text[1:] if text.startswith("\\") else text


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(Path(log).read_text()[-3000:])
        sys.exit(f"SCAN SHIFT FAIL: {command[0]} stopped with exit code {result.returncode}, see {log}")


def cell_models(work):
    """Writes the kit cells' functions from Liberty and returns each cell's pin directions."""
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"],
        work / "cells.log")
    cells = {}
    flops = set()
    for body in re.findall(r"^module (.*?)^endmodule", models.read_text(), re.M | re.S):
        cell = body.split("(", 1)[0].strip()
        cells[cell] = dict((pin, kind) for kind, pin in re.findall(r"^\s*(input|output)\s+(\w+);", body, re.M))
        if re.search(r"always @\(posedge", body):
            flops.add(cell)
    return models, cells, flops


def read_netlist(path):
    instances = {}
    loads = {}
    for cell, instance, body in INSTANCE.findall(path.read_text()):
        pins = {pin: name(net) for pin, net in CONNECTION.findall(body) if net}
        instances[name(instance)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name(instance), pin))
    return instances, loads


def successors(net, instances, loads, cells):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        for instance, pin in loads.get(net, []):
            cell, pins = instances[instance]
            if cells.get(cell, {}).get(pin) != "input":
                continue
            if pin == "SCD":
                found.append(("flop", instance, inversions))
            elif PASS_CELL.match(cell):
                output = [p for p, kind in cells[cell].items() if kind == "output"][0]
                if output in pins:
                    pending.append((pins[output], inversions + bool(INVERTING_CELL.match(cell))))
    return found


def trace(chain, instances, loads, cells):
    """Returns the chain's flops in shift order and the fault that ended the trace, if any."""
    order = []
    visited = set()
    net = f"scan_in[{chain}]"
    while True:
        found = successors(net, instances, loads, cells)
        if len(found) != 1:
            where = f"after {order[-1]}" if order else f"from scan_in[{chain}]"
            return order, f"{len(found)} scan successors {where}"
        kind, target, inversions = found[0]
        if inversions % 2:
            return order, f"an odd number of inverters ahead of {target}"
        if kind == "port":
            return order, None if target == chain else f"ends at scan_out[{target}]"
        if target in visited:
            return order, f"loops back to {target}"
        visited.add(target)
        order.append(target)
        net = instances[target][1].get("Q")
        if net is None:
            return order, f"{target} has no Q connection"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    failed = []

    # netlist and cells
    if CELL_LIBERTY is None:
        sys.exit("SCAN SHIFT FAIL: no standard-cell library in LPC_LIBERTY_TYP (flow/libraries.mk)")
    models, cells, flop_cells = cell_models(args.work)
    instances, loads = read_netlist(args.netlist)
    used = {cell for cell, _ in instances.values()}
    missing = sorted(used - set(cells) - {"sg13g2_slgcp_1"} - {p.stem for p in SRAM_MODELS})
    if missing:
        sys.exit(f"SCAN SHIFT FAIL: no model for {', '.join(missing)}")
    scan_flops = {i for i, (cell, _) in instances.items() if "SCD" in cells.get(cell, {})}
    plain_flops = sorted(i for i, (cell, _) in instances.items() if cell in flop_cells and i not in scan_flops)
    print(f"{len(instances)} instances, {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    if plain_flops:
        print(f"  flops without scan: {', '.join(plain_flops[:5])}")
        failed.append("flops without scan")

    # structural trace
    traced = {}
    chained = set()
    for chain in range(CHAINS):
        order, fault = trace(chain, instances, loads, cells)
        traced[chain] = len(order)
        chained.update(order)
        if fault:
            print(f"chain {chain}: trace stops after {len(order)} flops, {fault}")
            failed.append(f"chain {chain} trace")
    unchained = sorted(scan_flops - chained)
    if unchained:
        print(f"{len(unchained)} scan flops on no chain, such as {', '.join(unchained[:5])}")
        failed.append("unchained flops")

    # simulation
    flush = -(-len(scan_flops) // CHAINS) + 32
    binary = args.work / "obj" / "lpc_scan_sim"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "-j", args.jobs, "-CFLAGS", "-O1",
         "--top-module", "lpc_scan_tb", "+define+FUNCTIONAL", "--Mdir", args.work / "obj", "-o", binary.name,
         BENCH, CLOCK_GATE_MODEL, models, args.netlist, *SRAM_MODELS], args.work / "build.log")
    log = args.work / "scan.log"
    run([binary, f"+flush={flush}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("chain", "SCAN", "shifted")):
            print(line)
    simulated = {int(c): int(n) for c, n in re.findall(r"^chain (\d+): length (\d+)", text, re.M)}
    for chain in sorted(set(re.findall(r"^SCAN FAIL chain (\d+)", text, re.M)), key=int):
        failed.append(f"chain {chain} shift")
    if not re.search(r"^SCAN PASS$", text, re.M) and not any(f.endswith("shift") for f in failed):
        failed.append("simulation")

    # lengths
    print(f"\n{'chain':>5} {'traced':>7} {'shifted':>8}")
    for chain in range(CHAINS):
        print(f"{chain:>5} {traced[chain]:>7} {simulated.get(chain, '-'):>8}")
        if chain in simulated and simulated[chain] != traced[chain]:
            failed.append(f"chain {chain} length")
    lengths = [simulated[c] for c in simulated]
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > 1:
        failed.append("unequal chains")

    if failed:
        print(f"SCAN SHIFT FAIL: {', '.join(failed)}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
