import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif word:
            yield word
        elif number:
            yield number
        elif symbol:
            yield symbol


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if any(character in "xXzZ" for character in digits):
        return [f"1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.position]
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        item = self.take()
        if "'" in item:
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)


def parse(text):
    reader = Reader(text)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        while reader.take() != ";":
            pass
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                span = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                module.assigns += list(zip(left, right))
            else:
                instance = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[instance] = (word, pins)
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(parse(handle.read()))
    return modules
