#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# outline and text layers of the map, which are no mask
NO_MASK = {"BOUNDARY", "TEXT"}
SHOWN = 5


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = False

    def line(self, target, figure, passed):
        if not passed:
            self.failed = True
        print(f"{self.level} {target}: {figure} {'PASS' if passed else 'FAIL'}", flush=True)

    def detail(self, text):
        print(f"  {text}", flush=True)

    def finish(self):
        sys.exit(1 if self.failed else 0)


def metal_stack(tech_lef):
    layers = re.findall(r"^LAYER\s+(\S+)\s.*?^\s*TYPE\s+(\w+)", Path(tech_lef).read_text(), re.M | re.S)
    stack = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    return stack[stack.index("M1"):] if "M1" in stack else []


def layer_map(properties):
    entries = {}
    for item in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", item.findtext("source") or "")
        if not source:
            continue
        words = (item.findtext("name") or "").split()
        named = len(words) >= 5 and words[1] == "/"
        entries[(int(source.group(1)), int(source.group(2)))] = (" ".join(words[3:-1]), words[-1]) if named else ("", "")
    return entries


def below_m1(entries, stack):
    return sorted(key for key, (name, purpose) in entries.items()
                  if purpose == "drawing" and name not in stack and name not in NO_MASK)


def label(entries, key):
    name = entries.get(key, ("", ""))[0]
    return f"{name} {key[0]}/{key[1]}".strip()


def flat_counts(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.cell_inst.size()
    return counts


def flat_shapes(layout, counts, key):
    index = layout.find_layer(*key)
    if index is None:
        return 0
    return sum(layout.cell(cell).shapes(index).size() * times for cell, times in counts.items())


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files on every drawn layer below M1, flattened")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("revised", help="GDS of the revision")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers from M1 up")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    args = parser.parse_args()

    start = time.time()
    report = Report(Path(args.base).stem)

    # inputs
    missing = [path for path in (args.base, args.revised, args.layers, args.tech_lef) if not Path(path).is_file()]
    report.line("files", f"missing {', '.join(missing)}" if missing else f"{args.base} against {args.revised}", not missing)
    if missing:
        report.finish()

    try:
        entries = layer_map(args.layers)
        stack = metal_stack(args.tech_lef)
    except (OSError, ElementTree.ParseError) as error:
        report.line("layer map", f"cannot read ({error})", False)
        report.finish()
    compared = below_m1(entries, stack) if stack else []
    report.line("layer map", f"{len(compared)} drawn layers below M1 in {Path(args.layers).name}, "
                f"{len(stack)} layers from M1 up in {Path(args.tech_lef).name}", bool(compared) and bool(stack))
    if not compared or not stack:
        report.finish()
    report.detail("compared: " + ", ".join(label(entries, key) for key in compared))

    layouts = []
    for path in (args.base, args.revised):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            report.line("read", f"cannot read {path} ({error})", False)
            report.finish()
        layouts.append(layout)
    base, revised = layouts
    report.detail(f"read in {time.time() - start:.0f} s")

    tops = [[cell.name for cell in layout.top_cells()] for layout in layouts]
    same_top = len(tops[0]) == 1 and tops[0] == tops[1]
    report.line("top cells", f"{' '.join(tops[0])} against {' '.join(tops[1])}", same_top)
    if not same_top:
        report.finish()
    top_base, top_revised = base.cell(tops[0][0]), revised.cell(tops[1][0])
    report.level = top_base.name

    # layers of either file outside the list, metal and pins above all, must be known to the map
    present = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    unmapped = sorted(present - set(entries))
    report.line("layers in the map", "every layer of both files" if not unmapped else
                "not in the map: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unmapped), not unmapped)
    others = sorted(present - set(compared) - set(unmapped))
    report.detail("present, not compared: " + ", ".join(f"{label(entries, key)} {entries[key][1]}".strip() for key in others))

    # shapes of each layer, flattened
    counts = [flat_counts(base, top_base), flat_counts(revised, top_revised)]
    shapes = {key: [flat_shapes(layout, count, key) for layout, count in zip(layouts, counts)] for key in compared}
    if not any(sum(pair) for pair in shapes.values()):
        report.line("layers below M1", "no shape on any compared layer in either file", False)
        report.finish()

    # tiled flat XOR, every layer in one pass
    processor = db.TilingProcessor()
    processor.dbu = min(base.dbu, revised.dbu)
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = {}
    script = []
    for number, key in enumerate(compared):
        for name, layout, top in (("a", base, top_base), ("b", revised, top_revised)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            processor.input(f"{name}{number}", layout, top.cell_index(), index)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.queue("; ".join(script))
    processor.execute("xor below M1")

    # one line per layer
    for key in compared:
        differences = results[key].merged()
        count = differences.count()
        base_shapes, revised_shapes = shapes[key]
        report.line(f"xor {label(entries, key)}", f"{count} difference{'' if count == 1 else 's'}, "
                    f"{base_shapes:,} and {revised_shapes:,} shapes", count == 0)
        boxes = sorted((polygon.bbox() for polygon in differences.each()), key=lambda box: (box.left, box.bottom))
        for box in boxes[:SHOWN]:
            box = box.to_dtype(processor.dbu)
            report.detail(f"at {box.center().x:.3f}, {box.center().y:.3f} um, {box.width():.3f} x {box.height():.3f} um")

    report.detail(f"run time {time.time() - start:.0f} s, {args.threads} threads, tiles {args.tile:g} um")
    report.finish()


if __name__ == "__main__":
    main()
