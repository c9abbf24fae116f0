#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class Broken(Exception):
    pass


class Module:
    def __init__(self, design, modules):
        self.design = design
        self.modules = modules
        self.alias = {}
        for left, right in design.assigns:
            self.join(left, right)
        self.readers = {}
        for name, (cell, pins) in design.instances.items():
            for pin, bits in pins.items():
                if self.is_output(cell, pin):
                    continue
                for index, bit in enumerate(bits):
                    self.readers.setdefault(self.find(bit), []).append((name, pin, index))
        self.scan_flops = sum(1 for cell, _ in design.instances.values() if SCAN_FLOP.match(cell))
        self.outputs = {}
        for port, direction in design.ports.items():
            if direction == "output":
                for bit in design.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "output"
        return pin in CELL_OUTPUTS

    def pin_bit(self, instance, pin, index=0):
        return self.find(self.design.instances[instance][1][pin][index])

    def next_stop(self, net, start):
        # walk buffers and inverters to the chain's next scan input or port
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, None, inversions))
            for instance, pin, index in self.readers.get(net, []):
                cell = self.design.instances[instance][0]
                if cell in self.modules and pin == "scan_in":
                    found.append(("block", instance, index, inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, None, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin_bit(instance, "Y"), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin_bit(instance, "Y"), inversions + 1))
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            raise Broken(f"{start} reaches {where}")
        return found[0]

    def trace(self, index, chains):
        source = f"scan_in[{index}]"
        net = self.find(source)
        flops = 0
        own = 0
        inversions = 0
        blocks = []
        while True:
            kind, name, position, more = self.next_stop(net, source)
            inversions += more
            if kind == "port":
                return {"end": name, "flops": flops, "own": own, "inversions": inversions, "blocks": blocks}
            if kind == "flop":
                flops += 1
                own += 1
                inversions += 1
                if own > self.scan_flops:
                    raise Broken(f"{source} closes a loop")
                source = name
                net = self.pin_bit(name, "QN")
                continue
            if name in blocks:
                raise Broken(f"{source} enters {name} twice")
            block = self.modules[self.design.instances[name][0]]
            inner = chains(block.name, block_index(block, "scan_in", position))
            flops += inner["flops"]
            inversions += inner["inversions"]
            blocks.append(name)
            out_index = int(re.search(r"\[(\d+)\]$", inner["end"]).group(1))
            source = f"{name}/{inner['end']}"
            net = self.pin_bit(name, "scan_out", block_position(block, "scan_out", out_index))


def block_index(block, port, position):
    high, low = block.ranges[port]
    return high - position if high >= low else low + position


def block_position(block, port, index):
    high, low = block.ranges[port]
    return high - index if high >= low else index - low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--report", required=True)
    parser.add_argument("--args", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = netlist.read(args.netlists)
    views = {}
    cache = {}

    def view(name):
        if name not in views:
            views[name] = Module(modules[name], modules)
        return views[name]

    def chains(name, index):
        if (name, index) not in cache:
            cache[(name, index)] = view(name).trace(index, chains)
        return cache[(name, index)]

    rows = []
    results = []
    for index in range(args.chains):
        try:
            chain = chains(args.top, index)
        except Broken as error:
            rows.append(f"scan_in[{index}]  broken: {error}")
            continue
        if chain["end"] != f"scan_out[{index}]":
            rows.append(f"scan_in[{index}]  ends on {chain['end']}")
            continue
        through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        rows.append(f"scan_in[{index}]  {chain['flops']:6d} flops, {chain['inversions']} inversions{through}")
        results.append(chain)

    # every scan flop of each level must lie on one of its chains
    for name, module in views.items():
        on_chains = sum(chain["own"] for (level, _), chain in cache.items() if level == name)
        rows.append(f"{name}: {module.scan_flops} scan flops, {on_chains} on chains")
        if on_chains != module.scan_flops:
            results.clear()

    with open(args.report, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if len(results) != args.chains:
        sys.exit("scan chains failed the trace")

    with open(args.args, "w") as handle:
        handle.write(f"+chains={args.chains}\n")
        for index, chain in enumerate(results):
            handle.write(f"+length{index}={chain['flops']}\n+invert{index}={chain['inversions'] % 2}\n")


if __name__ == "__main__":
    main()
