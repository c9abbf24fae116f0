#!/usr/bin/env python3
import argparse
import math
import re

from layout import ReadError, Report, open_layout, scan_inputs, trace_chain

AREA_SHARE = 2.0
REACH = 25.0
FREE_CLOCK = "core_clk"
GROUP = re.compile(r"spare_(\d+)_")
FLOP = re.compile(r"spare_\d+_flop\d+$")


def centre(layout, name):
    x0, y0, x1, y1 = layout.box(name)
    return layout.design.microns(x0 + x1) / 2, layout.design.microns(y0 + y1) / 2


def spare_groups(layout):
    groups = {}
    for name in layout.instances("cells"):
        match = GROUP.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    if not groups:
        raise ReadError("no spare cells (spare_<group>_*)")
    return groups


def area_share(report, layout, groups):
    cells = layout.instances("cells")
    total = sum(layout.area(name) for name in cells)
    spare = sum(layout.area(name) for members in groups.values() for name in members)
    share = 100.0 * spare / total
    report.line("spare area", f"{spare:.1f} um2 in {len(groups)} groups, {share:.2f}% of {total:.1f} um2 of cells "
                f"(at least {AREA_SHARE:g}%)", share >= AREA_SHARE)


def reach(report, layout, groups):
    points = []
    for members in groups.values():
        centres = [centre(layout, name) for name in members]
        points.append((sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres)))
    bins = {}
    for point in points:
        bins.setdefault((int(point[0] // REACH), int(point[1] // REACH)), []).append(point)

    farthest, where, beyond = 0.0, None, 0
    for name in layout.instances("cells"):
        if GROUP.match(name):
            continue
        x, y = centre(layout, name)
        column, row = int(x // REACH), int(y // REACH)
        near = [p for dx in (-1, 0, 1) for dy in (-1, 0, 1) for p in bins.get((column + dx, row + dy), [])]
        nearest = min((math.hypot(px - x, py - y) for px, py in near), default=REACH + 1)
        if nearest > REACH:
            nearest = min(math.hypot(px - x, py - y) for px, py in points)
            beyond += 1
        if nearest > farthest:
            farthest, where = nearest, name
    report.line("spare reach", f"farthest cell {farthest:.1f} um from a group centre ({where}), {beyond} beyond {REACH:g} um",
                beyond == 0)


def flop_clocks(report, layout, flops):
    wrong = []
    for name in flops:
        root, gates = layout.flop_clock(name)
        if root != FREE_CLOCK or gates:
            wrong.append(f"{name} clocked from {root}" + (f" through {', '.join(gates)}" if gates else ""))
    report.line("spare flop clocks", f"{len(flops) - len(wrong)} of {len(flops)} spare flops on an ungated {FREE_CLOCK} leaf",
                flops and not wrong)
    for text in wrong[:5]:
        report.detail(text)


def stitching(report, layout, flops):
    chains = [trace_chain(layout, port) for port in scan_inputs(layout)]
    stitched = set()
    for chain in chains:
        stitched.update(chain.flops)
    broken = [chain.port for chain in chains if chain.fault or chain.end is None]
    loose = [name for name in flops if name not in stitched]
    report.line("spare flop chains", f"{len(flops) - len(loose)} of {len(flops)} spare flops on a scan chain "
                f"({len(chains)} chains traced, {len(broken)} broken)", flops and not loose and not broken)
    for name in loose[:5]:
        report.detail(f"{name} is on no chain")
    for port in broken[:5]:
        report.detail(f"the chain from {port} does not reach a scan output")


def main():
    parser = argparse.ArgumentParser(description="spare cell targets of a level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    layout = open_layout(args.def_path, args.lef, "spares")
    report = Report(layout.level)
    try:
        groups = spare_groups(layout)
    except ReadError as error:
        report.error("spares", error)
        report.finish()
    flops = sorted(name for members in groups.values() for name in members if FLOP.match(name))
    report.run("spare area", lambda: area_share(report, layout, groups))
    report.run("spare reach", lambda: reach(report, layout, groups))
    report.run("spare flop clocks", lambda: flop_clocks(report, layout, flops))
    report.run("spare flop chains", lambda: stitching(report, layout, flops))
    report.finish()


if __name__ == "__main__":
    main()
