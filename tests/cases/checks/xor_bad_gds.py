#!/usr/bin/env python3
# Writes the bad input of scripts/checks/xor.py: a copy of a routed GDS in which one standard
# cell is moved and another takes a different master of the same footprint.
import argparse
import sys

import klayout.db as db


def first_instance(top, master):
    found = [instance for instance in top.each_inst() if instance.cell.name == master]
    if not found:
        sys.exit(f"no instance of {master} in {top.name}")
    return min(found, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))


def where(layout, instance):
    origin = instance.trans.disp.to_dtype(layout.dbu)
    return f"{origin.x:.3f}, {origin.y:.3f} um"


def main():
    parser = argparse.ArgumentParser(description="move one cell and swap the master of another in a GDS")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--move", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--shift", type=float, default=0.216, help="um east")
    parser.add_argument("--swap", default="NAND2x1_ASAP7_75t_R")
    parser.add_argument("--to", default="NAND2x1_ASAP7_75t_L")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    twin = layout.cell(args.to)
    if twin is None:
        sys.exit(f"{args.to} is not in {args.source}")
    if twin.bbox() != layout.cell(args.swap).bbox():
        sys.exit(f"{args.to} and {args.swap} differ in size")

    moved = first_instance(top, args.move)
    before = where(layout, moved)
    moved.transform(db.Trans(db.Vector(round(args.shift / layout.dbu), 0)))
    print(f"moved {args.move} from {before} to {where(layout, moved)}")

    swapped = first_instance(top, args.swap)
    swapped.cell_index = twin.cell_index()
    print(f"swapped {args.swap} at {where(layout, swapped)} for {args.to}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
