#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS file with one standard cell of its top cell moved.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--master", default="sg13g2_nand2_1", help="the first instance of this cell is moved")
parser.add_argument("--offset", type=float, default=0.48, help="move to the right, in um (one site)")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{args.source}: {len(tops)} top cells")
top = tops[0]

for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == args.master:
        break
else:
    sys.exit(f"{args.source}: no instance of {args.master} in {top.name}")

before = instance.dcplx_trans.disp
instance.transform(db.DTrans(db.DVector(args.offset, 0)))
layout.write(args.output)
print(f"{args.output}: {args.master} at ({before.x:.3f}, {before.y:.3f}) um moved by {args.offset} um in x")
