#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--module", required=True)
parser.add_argument("--drop-port", action="append", default=[], help="an output port that becomes a wire")
parser.add_argument("--cut-reader", help="disconnect the first cell input that reads this net")
parser.add_argument("--cut-pin", help="CELL_PATTERN:PIN:N, disconnect PIN of the Nth cell that matches")
parser.add_argument("--invert-reader", help="turn the first buffer or inverter that reads this net into the other")
parser.add_argument("--rename", help="a file of instance renames, one 'old new' pair a line")
parser.add_argument("input")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.input).read()
start = re.search(rf"^module {re.escape(args.module)}\b", text, re.M)
if not start:
    sys.exit(f"no module {args.module} in {args.input}")
end = text.index("endmodule", start.end())
head, body, tail = text[:start.start()], text[start.start():end], text[end:]

for port in args.drop_port:
    opening = body.index("(")
    closing = body.index(");")
    ports = [name.strip() for name in body[opening + 1:closing].split(",")]
    rest, declared = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?{re.escape(port)};)", r"\1wire\2",
                             body[closing:], flags=re.M)
    if port not in ports or declared != 1:
        sys.exit(f"no output port {port} in {args.module}")
    ports.remove(port)
    body = body[:opening + 1] + ",\n    ".join(ports) + rest

changes = 0
if args.cut_reader:
    # the first pin connected to the net alone, not a bit of a bus of the same name
    net = re.escape(args.cut_reader)
    match = re.search(rf"\.(?!Y\(|QN?\(|GCLK\()(\w+)\({net}\)", body)
    if match:
        body = body[:match.start()] + f".{match.group(1)}()" + body[match.end():]
        print(f"cut {args.cut_reader} at pin {match.group(1)}, offset {match.start()}")
        changes += 1

if args.cut_pin:
    pattern, pin, nth = args.cut_pin.split(":")
    instances = list(re.finditer(rf"^\s*({pattern}\w*)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S))
    if len(instances) > int(nth):
        found = instances[int(nth)]
        connections, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", found.group(3))
        if count == 1:
            body = body[:found.start(3)] + connections + body[found.end(3):]
            print(f"cut {found.group(2)}/{pin}")
            changes += 1

if args.invert_reader:
    net = re.escape(args.invert_reader)
    match = re.search(rf"^(\s*)(INV|BUF)x\w*?_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\({net}\))", body, re.M)
    if match:
        other = "BUFx2" if match.group(2) == "INV" else "INVx2"
        body = body[:match.start()] + f"{match.group(1)}{other}_ASAP7_75t_{match.group(3)}{match.group(4)}" + body[match.end():]
        print(f"{match.group(2)} reading {args.invert_reader} made {other}")
        changes += 1

# Spare flops that an ECO wired as registers take the names that synthesis gives those
# registers, so that the equivalence checker pairs them by name.
if args.rename:
    for line in open(args.rename):
        if not line.strip() or line.startswith("#"):
            continue
        old, new = line.split()
        body, count = re.subn(rf"^(\s*\w+\s+){re.escape(old)}(\s*\()", lambda found: f"{found.group(1)}\\{new} {found.group(2)}",
                              body, flags=re.M)
        if count != 1:
            sys.exit(f"{count} instances named {old}")
        print(f"{old} named {new}")
        changes += 1

if (args.cut_reader or args.cut_pin or args.invert_reader or args.rename) and not changes:
    sys.exit("nothing to change")

with open(args.output, "w") as handle:
    handle.write(head + body + tail)
