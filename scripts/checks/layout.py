import re
import sys
import tomllib
from pathlib import Path


class ReadError(Exception):
    pass


# lef

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "MANUFACTURINGGRID_TABLE"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_spacer(self):
        return self.kind == "CORE SPACER"

    @property
    def is_tap(self):
        return self.kind == "CORE WELLTAP" or self.kind.startswith("ENDCAP") or self.name.startswith("TAPCELL")

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]


class Library:
    def __init__(self, paths):
        self.masters = {}
        self.routing_layers = []
        self.sites = {}
        for path in paths:
            try:
                self.read(path)
            except (IndexError, ValueError) as error:
                raise ReadError(f"{path}: cannot parse ({error})")

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise ReadError(f"{name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        words = [word for word in LEF_TOKEN.findall(text) if not word.startswith("#")]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == "LIBRARY":
                return
            if word in NAMED_BLOCKS:
                name = words[index + 1]
                end = self.block_end(words, index + 2, name)
                if word == "MACRO":
                    self.read_macro(words[index + 2:end], name)
                elif word == "LAYER":
                    body = words[index + 2:end]
                    if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                        self.routing_layers.append(name)
                elif word == "SITE":
                    body = words[index + 2:end]
                    if "SIZE" in body:
                        at = body.index("SIZE")
                        self.sites[name] = (float(body[at + 1]), float(body[at + 3]))
                index = end + 2
            elif word in PLAIN_BLOCKS:
                index = self.block_end(words, index + 1, word) + 2
            else:
                index = words.index(";", index) + 1

    @staticmethod
    def block_end(words, start, name):
        index = start
        while not (words[index] == "END" and words[index + 1] == name):
            index += 1
        return index

    def read_macro(self, words, name):
        master = Master(name)
        index = 0
        while index < len(words):
            word = words[index]
            if word == "CLASS":
                end = words.index(";", index)
                master.kind = " ".join(words[index + 1:end])
                index = end + 1
            elif word == "SIZE":
                master.width = float(words[index + 1])
                master.height = float(words[index + 3])
                index = words.index(";", index) + 1
            elif word == "PIN":
                pin_name = words[index + 1]
                end = self.block_end(words, index + 2, pin_name)
                body = words[index + 2:end]
                pin = {"direction": "INPUT", "use": "SIGNAL", "layers": set()}
                for at, item in enumerate(body):
                    if item == "DIRECTION":
                        pin["direction"] = body[at + 1]
                    elif item == "USE":
                        pin["use"] = body[at + 1]
                    elif item == "LAYER":
                        pin["layers"].add(body[at + 1])
                master.pins[pin_name] = pin
                index = end + 2
            elif word == "OBS":
                index = words.index("END", index) + 1
            else:
                index = words.index(";", index) + 1
        self.masters[name] = master


# def

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
TURNED = {"W", "E", "FW", "FE"}
SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED = {"VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES",
           "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "SLOTS", "BEGINEXT"}


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    __slots__ = ("name", "net", "direction", "use", "shapes")

    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")

    def box(self):
        if not self.shapes:
            return None
        return (min(s[1] for s in self.shapes), min(s[2] for s in self.shapes),
                max(s[3] for s in self.shapes), max(s[4] for s in self.shapes))


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.terminals = {}
        self.read()

    def read(self):
        section = None
        statement = []
        connections_done = False
        seen = set()
        try:
            handle = open(self.path)
        except OSError as error:
            raise ReadError(f"{self.path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if section is None:
                        key = words[0]
                        if key in SECTIONS or key in SKIPPED:
                            section = key
                            seen.add(key)
                        elif key == "DESIGN":
                            self.name = words[1]
                        elif key == "UNITS":
                            self.dbu = int(words[3])
                        elif key == "DIEAREA":
                            values = [int(w) for w in words if w.lstrip("-").isdigit()]
                            xs, ys = values[0::2], values[1::2]
                            self.die = (min(xs), min(ys), max(xs), max(ys))
                        elif key == "ROW":
                            count_x, count_y = (int(words[7]), int(words[9])) if words[6] == "DO" else (1, 1)
                            self.rows.append((words[2], int(words[3]), int(words[4]), count_x, count_y))
                        elif key == "END" and words[1] == "DESIGN":
                            break
                        continue
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        if statement:
                            raise ReadError("statement without its closing semicolon")
                        section = None
                        continue
                    if section in SKIPPED:
                        continue
                    if ";" in words[:-1]:
                        raise ReadError("two statements on one line")
                    if not connections_done:
                        statement.extend(words)
                        if section == "NETS" and "+" in words:
                            connections_done = True
                    if words[-1] != ";":
                        continue
                    if statement[0] != "-":
                        raise ReadError(f"unexpected '{statement[0]}'")
                    if section == "COMPONENTS":
                        self.read_component(statement)
                    elif section == "PINS":
                        self.read_pin(statement)
                    else:
                        self.read_net(statement)
                    statement = []
                    connections_done = False
                except (IndexError, ValueError, ReadError) as error:
                    raise ReadError(f"{self.path}:{number}: cannot parse ({error})")
        missing = [key for key, value in (("DESIGN", self.name), ("UNITS", self.dbu), ("DIEAREA", self.die)) if value is None]
        missing += sorted(SECTIONS - seen)
        if missing:
            raise ReadError(f"{self.path}: no {', '.join(missing)}")

    def read_component(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                status = word
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        if orient not in ORIENT:
            raise ReadError(f"orientation {orient}")
        self.components[name] = Component(name, master, status, x, y, orient)

    def read_pin(self, words):
        pin = Pin(words[1])
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                at = words.index("(", index)
                rect = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                pending.append((layer, rect))
                index = at + 7
                continue
            elif word in ("POLYGON", "VIA"):
                raise ReadError(f"pin {pin.name} has a {word.lower()} shape")
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                px, py, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                turn = ORIENT[orient]
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = turn(x0, y0)
                    bx, by = turn(x1, y1)
                    pin.shapes.append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
                pending = []
            index += 1
        self.pins[pin.name] = pin

    def read_net(self, words):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            inst, pin = words[index + 1], words[index + 2]
            end = words.index(")", index)
            if inst == "*":
                raise ReadError(f"net {name} connects by wildcard")
            members.append((inst, pin))
            self.terminals[(inst, pin)] = name
            index = end + 1
        if index < len(words) and words[index] not in ("+", ";"):
            raise ReadError(f"net {name}: unexpected '{words[index]}'")
        self.nets[name] = members

    def microns(self, value):
        return value / self.dbu

    def core(self, library):
        if not self.rows:
            raise ReadError(f"{self.path}: no rows, so no core area")
        boxes = []
        for site, x, y, count_x, count_y in self.rows:
            if site not in library.sites:
                raise ReadError(f"site {site} is in no LEF")
            width, height = library.sites[site]
            boxes.append((x, y, x + round(count_x * width * self.dbu), y + round(count_y * height * self.dbu)))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


class Layout:
    def __init__(self, def_path, lef_paths):
        self.library = Library(lef_paths)
        self.design = Design(def_path)
        unknown = sorted({c.master for c in self.design.components.values()} - set(self.library.masters))
        if unknown:
            raise ReadError(f"masters in no LEF: {', '.join(unknown[:5])}")
        self.clock_cache = {}

    @property
    def level(self):
        return self.design.name

    def master(self, inst):
        return self.library.masters[self.design.components[inst].master]

    def box(self, inst):
        component = self.design.components[inst]
        master = self.library.masters[component.master]
        width = round(master.width * self.design.dbu)
        height = round(master.height * self.design.dbu)
        if component.orient in TURNED:
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def area(self, inst):
        master = self.master(inst)
        return master.width * master.height

    def instances(self, kind):
        found = []
        for name, component in self.design.components.items():
            master = self.library.masters[component.master]
            if master.is_block:
                group = "blocks"
            elif master.is_spacer:
                group = "spacers"
            elif master.is_tap:
                group = "taps"
            else:
                group = "cells"
            if group == kind:
                found.append(name)
        return found

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            if port is None:
                raise ReadError(f"net names port {pin}, which is not in PINS")
            return "OUTPUT" if port.direction == "INPUT" else "INPUT"
        master = self.master(inst)
        if pin not in master.pins:
            raise ReadError(f"{master.name} has no pin {pin}")
        return master.pins[pin]["direction"]

    def is_buffer(self, inst):
        master = self.master(inst)
        return (re.match(r"(BUF|HB|INV|CKINV|CLKBUF)", master.name) is not None
                and len(master.inputs()) == 1 and len(master.outputs()) == 1)

    def is_clock_gate(self, inst):
        return self.master(inst).name.startswith("ICG")

    def is_scan_flop(self, inst):
        return self.master(inst).name.startswith("SDFH")

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.design.nets[net] if self.direction(inst, pin) == "OUTPUT"]
        if len(drivers) != 1:
            raise ReadError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    # the port at the root of a clock net, and the clock gates on the way
    def clock_source(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        inst, pin = self.driver(net)
        if inst == "PIN":
            result = (pin, ())
        elif self.is_buffer(inst):
            source = self.master(inst).inputs()[0]
            result = self.clock_source(self.net_of(inst, source))
        elif self.is_clock_gate(inst):
            clocks = [name for name, item in self.master(inst).pins.items() if item["use"] == "CLOCK" and item["direction"] == "INPUT"]
            if len(clocks) != 1:
                raise ReadError(f"clock gate {inst} has no single clock input")
            root, gates = self.clock_source(self.net_of(inst, clocks[0]))
            result = (root, gates + (inst,))
        else:
            raise ReadError(f"clock net {net} is driven by {inst}/{pin} ({self.master(inst).name})")
        self.clock_cache[net] = result
        return result

    def net_of(self, inst, pin):
        net = self.design.terminals.get((inst, pin))
        if net is None:
            raise ReadError(f"{inst}/{pin} is on no net")
        return net

    def flop_clock(self, inst):
        clocks = [name for name, item in self.master(inst).pins.items() if item["use"] == "CLOCK" and item["direction"] == "INPUT"]
        if len(clocks) != 1:
            raise ReadError(f"{inst} has no single clock pin")
        return self.clock_source(self.net_of(inst, clocks[0]))

    def clock_roots(self):
        roots = set()
        for inst in self.instances("cells"):
            if self.is_scan_flop(inst):
                roots.add(self.flop_clock(inst)[0])
        return roots

    def block_clocks(self, inst, roots):
        found = set()
        for pin in self.master(inst).inputs():
            net = self.design.terminals.get((inst, pin))
            if net is None:
                continue
            try:
                root, gates = self.clock_source(net)
            except ReadError:
                continue
            if root in roots:
                found.add(root)
        return found

    # chain elements seen from a net across buffers and inverters, each with the buffers on its way
    def chain_step(self, net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, depth = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in self.design.nets[current]:
                if self.direction(inst, pin) != "INPUT":
                    continue
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((("port", pin), depth))
                elif self.master(inst).is_block:
                    if pin.startswith("scan_in"):
                        found.append((("block", inst, pin), depth))
                elif pin == "SI":
                    found.append((("flop", inst), depth))
                elif self.is_buffer(inst) and depth < 16:
                    output = self.design.terminals.get((inst, self.master(inst).outputs()[0]))
                    if output is not None:
                        pending.append((output, depth + 1))
        return found


class Chain:
    def __init__(self, port):
        self.port = port
        self.flops = []
        self.blocks = []
        self.end = None
        self.last = None
        self.buffers = 0
        self.fault = None


def trace_chain(layout, port):
    chain = Chain(port)
    net = layout.design.pins[port].net
    visited = set()
    while True:
        if net is None:
            chain.fault = "reaches a pin on no net"
            return chain
        found = layout.chain_step(net)
        if len(found) > 1:
            chain.fault = f"net {net} forks to {', '.join(item[1] for item, depth in found[:3])}"
            return chain
        if not found:
            loads = [f"{inst} ({layout.master(inst).name})" for inst, pin in layout.design.nets[net]
                     if inst != "PIN" and layout.direction(inst, pin) == "INPUT"]
            chain.fault = f"net {net} reaches no scan input or scan output, only {', '.join(loads[:3]) or 'nothing'}"
            return chain
        item, depth = found[0]
        chain.buffers += depth
        if item[0] == "port":
            chain.end = item[1]
            return chain
        inst = item[1]
        if inst in visited:
            chain.fault = f"loops back to {inst}"
            return chain
        visited.add(inst)
        if item[0] == "block":
            out_pin = item[2].replace("scan_in", "scan_out")
            chain.blocks.append((inst, item[2]))
            chain.last = inst
            net = layout.design.terminals.get((inst, out_pin))
            continue
        if not layout.is_scan_flop(inst):
            chain.fault = f"passes {inst} ({layout.master(inst).name}), which is no scan flop"
            return chain
        chain.flops.append(inst)
        chain.last = inst
        outputs = layout.master(inst).outputs()
        if len(outputs) != 1:
            chain.fault = f"{inst} has {len(outputs)} outputs"
            return chain
        net = layout.design.terminals.get((inst, outputs[0]))


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def scan_inputs(layout):
    ports = [name for name, pin in layout.design.pins.items() if name.startswith("scan_in") and pin.direction == "INPUT"]
    return sorted(ports, key=lambda name: (bus_index(name) is None, bus_index(name) or 0, name))


# partitions of the top

def block_rows(layout):
    blocks = layout.instances("blocks")
    if not blocks:
        raise ReadError("no hardened blocks")
    heights = sorted({layout.design.components[name].y for name in blocks})
    if len(heights) != 2:
        raise ReadError(f"blocks stand in {len(heights)} rows, not two")
    rows = []
    for height in heights:
        row = [name for name in blocks if layout.design.components[name].y == height]
        rows.append(sorted(row, key=lambda name: layout.design.components[name].x))
    return rows


def spine(layout):
    south, north = block_rows(layout)
    low = max(layout.box(name)[3] for name in south)
    high = min(layout.box(name)[1] for name in north)
    return low, high


# flow settings

# Commands of the flow's scripts as word lists. A $name is replaced where a plain set in the
# same file gives it, which covers the sizes and layers that the checks read.
def tcl_commands(paths):
    commands = []
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        variables = {}
        for line in text.replace("\\\n", " ").splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "set" and len(words) == 3:
                variables[words[1]] = words[2]
            words = [re.sub(r"\$(\w+)", lambda m: variables.get(m.group(1), m.group(0)), word) for word in words]
            commands.append((str(path), words))
    return commands


def option(words, name):
    if name not in words:
        return None
    return words[words.index(name) + 1].strip("{}")


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ReadError(f"{path}: {error}")


# report

class Report:
    def __init__(self, level):
        self.level = level
        self.failed = False

    def line(self, target, figure, passed):
        if not passed:
            self.failed = True
        print(f"{self.level} {target}: {figure} {'PASS' if passed else 'FAIL'}")

    def detail(self, text):
        print(f"  {text}")

    def error(self, target, message):
        self.line(target, f"cannot check ({message})", False)

    def run(self, target, check):
        try:
            check()
        except ReadError as error:
            self.error(target, error)
        except (KeyError, IndexError, ValueError) as error:
            self.error(target, f"{type(error).__name__} {error}")

    def finish(self):
        sys.exit(1 if self.failed else 0)


def open_layout(def_path, lef_paths, target):
    try:
        return Layout(def_path, lef_paths)
    except ReadError as error:
        level = Path(def_path).stem
        print(f"{level} {target}: cannot read ({error}) FAIL")
        sys.exit(1)

