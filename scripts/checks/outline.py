#!/usr/bin/env python3
import argparse

from layout import Design, ReadError, Report, block_rows, open_layout

GAP_LIMIT = 12.0
DIE_RATIO = 2.4
RATIO_TOLERANCE = 0.005


def channels(report, layout):
    design = layout.design
    gaps = []
    for row in block_rows(layout):
        for west, east in zip(row, row[1:]):
            gaps.append((design.microns(layout.box(east)[0] - layout.box(west)[2]), f"{west} to {east}"))
    if len(gaps) != 4:
        raise ReadError(f"{len(gaps)} channels between partitions, not four")
    widest = max(gaps)
    figure = ", ".join(f"{width:.3f}" for width, name in gaps)
    report.line("channel widths", f"{figure} um (at most {GAP_LIMIT:g} um)",
                all(0.0 < width <= GAP_LIMIT for width, name in gaps))
    if widest[0] > GAP_LIMIT:
        report.detail(f"{widest[1]} is {widest[0]:.3f} um")


def spine_height(report, layout):
    south, north = block_rows(layout)
    low = max(layout.box(name)[3] for name in south)
    high = min(layout.box(name)[1] for name in north)
    height = layout.design.microns(high - low)
    report.line("spine height", f"{height:.3f} um between the rows (at most {GAP_LIMIT:g} um)", 0.0 < height <= GAP_LIMIT)


def die_ratio(report, layout):
    x0, y0, x1, y1 = layout.design.die
    width, height = layout.design.microns(x1 - x0), layout.design.microns(y1 - y0)
    ratio = width / height
    report.line("die ratio", f"{width:.3f} x {height:.3f} um, {ratio:.4f}:1 (target {DIE_RATIO}:1 within {RATIO_TOLERANCE})",
                abs(ratio - DIE_RATIO) <= RATIO_TOLERANCE)


def partition_outline(report, layout, partition_def):
    partition = Design(partition_def)
    x0, y0, x1, y1 = partition.die
    width, height = partition.microns(x1 - x0), partition.microns(y1 - y0)
    masters = {layout.master(name).name for name in layout.instances("blocks")}
    if masters != {partition.name}:
        raise ReadError(f"the top's blocks are {', '.join(sorted(masters))}, the partition DEF is {partition.name}")
    view = layout.library.masters[partition.name]
    same = abs(view.width - width) < 0.001 and abs(view.height - height) < 0.001
    report.line("partition outline", f"view {view.width:.3f} x {view.height:.3f} um, partition DEF {width:.3f} x {height:.3f} um", same)


def main():
    parser = argparse.ArgumentParser(description="channels, spine and die ratio of the top")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the partition's view")
    parser.add_argument("--partition-def", required=True)
    args = parser.parse_args()

    layout = open_layout(args.def_path, args.lef, "outline")
    report = Report(layout.level)
    if layout.level != "xsm_top":
        report.error("outline", f"{layout.level} is not the top")
        report.finish()
    report.run("partition outline", lambda: partition_outline(report, layout, args.partition_def))
    report.run("channel widths", lambda: channels(report, layout))
    report.run("spine height", lambda: spine_height(report, layout))
    report.run("die ratio", lambda: die_ratio(report, layout))
    report.finish()


if __name__ == "__main__":
    main()
