#!/usr/bin/env python3
import argparse
import re
from collections import Counter

from layout import ReadError, Report, block_rows, bus_index, open_layout, option, read_limits, scan_inputs, spine, tcl_commands, trace_chain

CHAINS = {"xsm_part": 8, "xsm_top": 10}
UTILIZATION = (63.0, 60.0, 66.0)
UPRIGHT = {"N", "FN"}
PARTITION_ORDER = ["u_part0", "u_part1", "u_part2", "u_part5", "u_part4", "u_part3"]


def utilization(report, layout):
    design = layout.design
    x0, y0, x1, y1 = design.core(layout.library)
    core = design.microns(x1 - x0) * design.microns(y1 - y0)
    used = sum(layout.area(name) for kind in ("cells", "taps", "blocks") for name in layout.instances(kind))
    percent = 100.0 * used / core
    target, low, high = UTILIZATION
    report.line("utilization", f"{percent:.1f}% of a {design.microns(x1 - x0):.2f} x {design.microns(y1 - y0):.2f} um core "
                f"(target {target:.0f}%, {low:.0f} to {high:.0f}%)", low <= percent <= high)


def flow_halo(commands):
    found = set()
    for path, words in commands:
        if words[0] == "tapcell":
            halo_x, halo_y = option(words, "-halo_width_x"), option(words, "-halo_width_y")
            if halo_x is None or halo_y is None:
                raise ReadError(f"{path}: tapcell sets no halo")
            found.add((float(halo_x), float(halo_y)))
    if len(found) != 1:
        raise ReadError(f"the flow sets {len(found)} different macro halos")
    return found.pop()


def keepouts(report, layout, commands):
    halo_x, halo_y = flow_halo(commands)
    dbu = layout.design.dbu
    zones = []
    for name in layout.instances("blocks"):
        x0, y0, x1, y1 = layout.box(name)
        zones.append((x0 - round(halo_x * dbu), y0 - round(halo_y * dbu), x1 + round(halo_x * dbu), y1 + round(halo_y * dbu), name))
    inside = []
    for kind in ("cells", "taps", "spacers"):
        for name in layout.instances(kind):
            if layout.design.components[name].status == "UNPLACED":
                raise ReadError(f"{name} is not placed")
            cx0, cy0, cx1, cy1 = layout.box(name)
            for x0, y0, x1, y1, block in zones:
                if cx0 < x1 and cx1 > x0 and cy0 < y1 and cy1 > y0:
                    inside.append((name, block))
    report.line("keep-outs", f"{len(inside)} cells inside a macro halo ({len(zones)} macros, halo {halo_x:g} x {halo_y:g} um)", not inside)
    for name, block in inside[:5]:
        report.detail(f"{name} is in the halo of {block}")


def edge_of(layout, pin):
    box = pin.box()
    if box is None:
        return None
    x0, y0, x1, y1 = layout.design.die
    edges = []
    if box[0] == x0:
        edges.append("west")
    if box[2] == x1:
        edges.append("east")
    if box[1] == y0:
        edges.append("south")
    if box[3] == y1:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def pin_group(report, layout, label, names, edge, layer=None, span=None, columns=None):
    wrong = []
    for name in names:
        pin = layout.design.pins[name]
        box = pin.box()
        placed = edge_of(layout, pin) == edge
        if placed and layer is not None:
            placed = {shape[0] for shape in pin.shapes} == {layer}
        if placed and span is not None:
            middle = (box[1] + box[3]) / 2
            placed = span[0] <= middle <= span[1]
        if placed and columns is not None:
            middle = (box[0] + box[2]) / 2
            placed = columns[0] <= middle <= columns[1]
        if not placed:
            wrong.append(name)
    where = f"the {edge} edge" + (f" on {layer}" if layer else "") + (" within the spine" if span else "") \
        + (" over the middle column" if columns else "")
    report.line(f"pin sides, {label}", f"{len(names) - len(wrong)} of {len(names)} on {where}", names and not wrong)
    for name in wrong[:5]:
        pin = layout.design.pins[name]
        layers = " ".join(sorted({shape[0] for shape in pin.shapes}))
        report.detail(f"{name} at {pin.box()} on {layers or 'no layer'}")


def pin_sides(report, layout):
    signals = sorted(name for name, pin in layout.design.pins.items() if not pin.is_supply)
    if layout.level == "xsm_part":
        pin_group(report, layout, "signal pins", signals, "north")
        return
    pin_group(report, layout, "tap_*", [n for n in signals if n.startswith("tap_")], "south", layer="M7")
    pin_group(report, layout, "control_* and context_*", [n for n in signals if n.startswith(("control_", "context_"))], "east")
    pin_group(report, layout, "scan_*", [n for n in signals if n.startswith("scan_")], "west", span=spine(layout))
    south, north = block_rows(layout)
    middle = sorted(south, key=lambda name: layout.box(name)[0])[1]
    low, _, high, _ = layout.box(middle)
    clocks = [name for name in ("core_clk", "sample_clk") if name in layout.design.pins]
    pin_group(report, layout, "clocks", clocks, "north", columns=(low, high))


def orientation(report, layout):
    blocks = layout.instances("blocks")
    partitions = [name for name in blocks if layout.master(name).name == "xsm_part"]
    macros = [name for name in blocks if name not in partitions]
    counts = Counter(layout.design.components[name].orient for name in macros)
    wrong = [name for name in macros if layout.design.components[name].orient not in UPRIGHT]
    if layout.level == "xsm_part" or macros:
        figure = ", ".join(f"{orient} {count}" for orient, count in sorted(counts.items()))
        report.line("macro orientation", f"{len(macros)} macros ({figure or 'none'}), R0 or MY only", macros and not wrong)
        for name in wrong[:5]:
            report.detail(f"{name} is {layout.design.components[name].orient}")
    if layout.level == "xsm_top":
        south, north = block_rows(layout)
        wrong = [name for name in south if layout.design.components[name].orient != "N"]
        wrong += [name for name in north if layout.design.components[name].orient != "FS"]
        report.line("partition orientation", f"south row {' '.join(south)} R0, north row {' '.join(north)} MX, "
                    f"{len(wrong)} otherwise", len(partitions) == 6 and not wrong)
        for name in wrong:
            report.detail(f"{name} is {layout.design.components[name].orient}")


def scan_chains(report, layout):
    expected = CHAINS[layout.level]
    ports = scan_inputs(layout)
    chains = [trace_chain(layout, port) for port in ports]
    stitched = sum(len(chain.flops) for chain in chains)
    flops = [name for name in layout.instances("cells") if layout.is_scan_flop(name)]
    report.line("scan chains", f"{len(chains)} of {expected}, {stitched:,} of {len(flops):,} scan flops stitched",
                len(chains) == expected and stitched == len(flops))

    broken = []
    for chain in chains:
        if chain.fault:
            broken.append(f"{chain.port} {chain.fault}")
        elif bus_index(chain.end) != bus_index(chain.port):
            broken.append(f"{chain.port} ends at {chain.end}")
        else:
            for block, pin in chain.blocks:
                if bus_index(pin) != bus_index(chain.port):
                    broken.append(f"{chain.port} enters {block} at {pin}")
    longest = max((len(chain.flops) for chain in chains), default=0)
    buffers = sum(chain.buffers for chain in chains)
    report.line("scan chain paths", f"{len(chains) - len(broken)} of {len(chains)} reach their own scan_out through scan flops only "
                f"(longest {longest:,} flops, {buffers:,} buffers on the way)", chains and not broken)
    for text in broken[:8]:
        report.detail(text)

    roots = layout.clock_roots()
    mixed = []
    by_clock = {}
    for chain in chains:
        clocks = {layout.flop_clock(name)[0] for name in chain.flops}
        for block, pin in chain.blocks:
            clocks |= layout.block_clocks(block, roots)
        by_clock.setdefault(" and ".join(sorted(clocks)) or "no clock", []).append(str(bus_index(chain.port)))
        if len(clocks) != 1:
            mixed.append(f"{chain.port}: {', '.join(sorted(clocks)) or 'no clock'}")
    summary = "; ".join(f"{name} {' '.join(indices)}" for name, indices in by_clock.items())
    report.line("scan chain clocks", f"{len(mixed)} chains mix clocks (chains on {summary})", chains and not mixed)
    for text in mixed:
        report.detail(text)

    ends = [f"{chain.port} ends on {chain.last}" for chain in chains if chain.last in chain.flops and "first_stage" in chain.last]
    report.line("scan chain ends", f"{len(ends)} chains end on a synchronizer's first stage", chains and not ends)
    for text in ends:
        report.detail(text)

    if layout.level == "xsm_top":
        wrong = []
        for chain in chains[:8]:
            order = [block for block, pin in chain.blocks]
            if order != PARTITION_ORDER:
                wrong.append(f"{chain.port} passes {' '.join(order) or 'no partition'}")
        right = min(len(chains), 8) - len(wrong)
        report.line("scan chain order", f"{right} of 8 chains pass {', '.join(PARTITION_ORDER)}", right == 8)
        for text in wrong[:8]:
            report.detail(text)


def layer_names(text):
    return re.findall(r"M\d+", text or "")


def routing_layers(report, layout, commands, limits):
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    if top is None or supply is None:
        raise ReadError("the limits give no [routing] top_layer and top_supply_layer")
    library = layout.library
    ceiling = library.layer_index(top)

    supply_layers = set()
    wrong = []
    for pin in layout.design.pins.values():
        if pin.is_supply:
            layers = {shape[0] for shape in pin.shapes}
            supply_layers.update(layers)
            if layers != {supply}:
                wrong.append(f"{pin.name} on {' '.join(sorted(layers)) or 'no layer'}")
    report.line("routing layers, supply pins", f"on {' '.join(sorted(supply_layers)) or 'no layer'} ({supply} only)",
                supply_layers and not wrong)
    for text in wrong[:5]:
        report.detail(text)

    pin_layers, grid_layers, router_layers = set(), set(), set()
    router_settings = []
    for path, words in commands:
        if words[0] == "place_pins":
            pin_layers.update(layer_names(option(words, "-hor_layers")) + layer_names(option(words, "-ver_layers")))
        elif words[0] == "define_pdn_grid" and "-pins" in words:
            grid_layers.update(layer_names(option(words, "-pins")))
        elif words[0] == "set_routing_layers":
            for name in ("-signal", "-clock"):
                value = option(words, name)
                if value is not None:
                    router_layers.update(layer_names(value))
                    router_settings.append(f"set_routing_layers {name} {value}")
        if "-top_routing_layer" in words:
            value = layer_names(option(words, "-top_routing_layer"))
            router_layers.update(value)
            router_settings.append(f"{words[0]} -top_routing_layer {' '.join(value)}")
    passed = (pin_layers and router_layers and grid_layers == {supply}
              and all(library.layer_index(layer) <= ceiling for layer in pin_layers | router_layers))

    def listed(layers):
        return " ".join(sorted(layers)) if layers else "not set"
    settings = ", ".join(dict.fromkeys(router_settings)) or "no set_routing_layers"
    report.line("routing layers, flow", f"place_pins {listed(pin_layers)}, grid pins {listed(grid_layers)}, router {settings} "
                f"(signals up to {top}, supply pins on {supply})", passed)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed or routed level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", required=True, help="the level's flow scripts")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    layout = open_layout(args.def_path, args.lef, "floorplan")
    report = Report(layout.level)
    if layout.level not in CHAINS:
        report.error("floorplan", f"unknown level {layout.level}")
        report.finish()

    try:
        commands = tcl_commands(args.flow)
    except ReadError as error:
        commands = None
        report.error("flow settings", error)

    if layout.level == "xsm_part":
        report.run("utilization", lambda: utilization(report, layout))
    if commands is not None:
        report.run("keep-outs", lambda: keepouts(report, layout, commands))
    report.run("pin sides", lambda: pin_sides(report, layout))
    report.run("macro orientation", lambda: orientation(report, layout))
    report.run("scan chains", lambda: scan_chains(report, layout))
    if commands is not None:
        report.run("routing layers", lambda: routing_layers(report, layout, commands, read_limits(args.limits)))
    report.finish()


if __name__ == "__main__":
    main()
