import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.masters = {}
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and item != expected:
            raise NetlistError(f"expected '{expected}' and found '{item}' at token {self.position}")
        self.position += 1
        return item

    def number(self):
        item = self.take()
        if not item.isdigit():
            raise NetlistError(f"expected a number and found '{item}'")
        return int(item)

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # a net, a bit of a bus, a constant, or a concatenation as a list
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        item = self.take()
        if self.peek() == "[" and not item.startswith("\\"):
            self.take("[")
            bit = self.number()
            if self.peek() == ":":
                raise NetlistError(f"part select of {item} is not supported")
            self.take("]")
            return [f"{item}[{bit}]"]
        return [item]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item != ",":
                module.ports.append(item)
        self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    if item != "wire":
                        module.directions[name] = item
                        module.widths[name] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif item == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)} bits")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, item)

    def instance(self, module, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"instance {name} appears twice")
        module.instances[name] = pins
        module.masters[name] = master


def read(path, top):
    with open(path) as handle:
        items = tokens(handle.read())
    parser = Parser(items)
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"unexpected '{parser.peek()}' outside a module")
        module = parser.module()
        if module.name == top:
            return module
    raise NetlistError(f"no module {top} in {path}")


def port_declarations(module):
    lines = []
    for name in module.ports:
        msb, lsb = module.widths[name]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        if module.directions[name] == "input":
            lines.append(f"logic{width} {name} = '0;")
        else:
            lines.append(f"wire{width} {name};")
    return "\n".join(lines) + "\n"
