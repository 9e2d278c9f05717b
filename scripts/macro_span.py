#!/usr/bin/env python3
"""Print the y span of one instance of a database, in um. Runs under openroad -python."""

import argparse
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--inst", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
inst = block.findInst(args.inst)
if inst is None:
    sys.exit(f"macro_span: no instance {args.inst} in {args.odb}")
box = inst.getBBox()
dbu = block.getDbUnitsPerMicron()
print(f"{box.yMin() / dbu:.3f} {box.yMax() / dbu:.3f}")
