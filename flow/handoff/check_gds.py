#!/usr/bin/env python3
# Partitions in the top's GDS

import argparse
import sys
from collections import Counter

import klayout.db as db

PARTITIONS = 4


def say(text):
    print(f"handoff: {text}", flush=True)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Sum up a cell's own shapes by layer and its instances by cell
def fingerprint(layout, cell):
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes[(info.layer, info.datatype)] += count
    children = Counter()
    for inst in cell.each_inst():
        children[inst.cell.name] += inst.size()
    return cell.bbox().to_s(), shapes, children


def main():
    parser = argparse.ArgumentParser(description="Check that the top's GDS holds the handed-off partition")
    parser.add_argument("top", help="the top's GDS with the partitions merged")
    parser.add_argument("part", help="the partition's GDS")
    args = parser.parse_args()

    top = read(args.top)
    part = read(args.part)
    top_cell = top.cell("brt_top")
    merged = top.cell("brt_part")
    if top_cell is None or merged is None:
        print(f"FAIL {args.top} has no cell brt_top or no cell brt_part")
        return 1
    placed = sum(inst.size() for inst in top_cell.each_inst() if inst.cell.name == "brt_part")
    if placed != PARTITIONS:
        print(f"FAIL {args.top} places brt_part {placed} times, not {PARTITIONS}")
        return 1

    # Compare the merged partition with the handed-off one
    bbox, shapes, children = fingerprint(top, merged)
    part_bbox, part_shapes, part_children = fingerprint(part, part.cell("brt_part"))
    say(f"brt_part in {args.top}: {sum(shapes.values())} shapes, {sum(children.values())} instances, box {bbox}")
    say(f"brt_part in {args.part}: {sum(part_shapes.values())} shapes, {sum(part_children.values())} instances, "
        f"box {part_bbox}")
    if (bbox, shapes, children) != (part_bbox, part_shapes, part_children):
        print(f"FAIL the brt_part merged into {args.top} is not the one in {args.part}")
        return 1
    say(f"the top's GDS holds {PARTITIONS} copies of the handed-off brt_part")
    return 0


if __name__ == "__main__":
    sys.exit(main())
