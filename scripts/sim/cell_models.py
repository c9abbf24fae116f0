#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, type=pathlib.Path)
parser.add_argument("--output", required=True, type=pathlib.Path)
args = parser.parse_args()

block = re.compile(r"^(module|primitive)\s+(\w+).*?^end(?:module|primitive)\b", re.S | re.M)

primitives = {}
modules = {}
for path in sorted(args.kit.glob("asap7sc7p5t_*.v")):
    for match in block.finditer(path.read_text()):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        else:
            modules.setdefault(name, match.group(0))

# Flop outputs get 10 ps, so that a flop behind a clock gate or a deeper branch of the tree,
# whose clock edge comes some delta cycles after its neighbour's, still takes the old value.
output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
for name, text in modules.items():
    if "altos_dff " in text:
        modules[name] = output_buffer.sub(r"\1buf #0.01 (\2, \3);", text)

# The kit models RVT only. LVT and SLVT cells have the same function under their own suffix.
lines = ["`timescale 1ns/10ps", ""]
lines += [text + "\n" for text in primitives.values()]
for name, text in modules.items():
    if not name.endswith("_ASAP7_75t_R"):
        continue
    for flavour in ("R", "L", "SL"):
        renamed = text.replace(name, name[:-1] + flavour, 1)
        lines += ["`celldefine", renamed, "`endcelldefine", ""]
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(lines))
print(f"{len(modules)} cells in 3 flavours, {len(primitives)} primitives")
