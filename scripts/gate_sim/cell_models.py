import gzip
import os
import re

VT_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*\"?([^\")]*)\"?")
ATTRIBUTE = re.compile(r"^\s*(direction|function|state_function)\s*:\s*\"?([^\";]*)\"?\s*;")
OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}


class ModelError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                group = GROUP.match(line)
                if group and "{" in line:
                    kind, name = group[1], group[2].strip()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    stack.append((kind, name))
                elif "{" in line:
                    stack.append(("", ""))
                elif cell is not None and stack and stack[-1][0] == "pin":
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        pin = stack[-1][1]
                        if attribute[1] == "direction":
                            cell.pins[pin] = attribute[2].strip()
                        else:
                            cell.functions[pin] = attribute[2].strip()
                for _ in range(line.count("}")):
                    if not stack:
                        raise ModelError(f"{path}: unbalanced braces")
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def expression(function, inputs):
    if function in ("0", "1"):
        return f"1'b{function}"
    parts = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", function):
        if token in OPERATORS:
            parts.append(OPERATORS[token])
        elif token in inputs:
            parts.append(token)
        else:
            raise ModelError(f"cannot translate '{token}' in function \"{function}\"")
    return " ".join(parts).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def combinational(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines.append("")
    for pin in outputs:
        if pin not in cell.functions:
            raise ModelError(f"{cell.name} output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin], inputs)};")
    lines.append("endmodule")
    return "\n".join(lines)


def read_sequential(path):
    with open(path) as handle:
        text = handle.read()
    models = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);.*?^endmodule", text, re.M | re.S):
        ports = {port.strip() for port in match[2].split(",") if port.strip()}
        models[match[1]] = (match[0], ports)
    if not models:
        raise ModelError(f"no module in {path}")
    return models


def write_models(cells, sequential, used, path):
    blocks = ["`timescale 1ps/1ps", ""]
    for master in sorted(used):
        if not used[master]:
            blocks.append(f"module {master};\nendmodule\n")
            continue
        match = VT_SUFFIX.match(master)
        cell = cells.get(master)
        if match and match[1] in sequential:
            text, ports = sequential[match[1]]
            pins = {pin for pin, direction in cell.pins.items() if direction in ("input", "output")} if cell else ports
            if ports != pins:
                raise ModelError(f"model of {match[1]} has ports {sorted(ports)}, the Liberty cell {master} {sorted(pins)}")
            blocks.append(re.sub(r"^module\s+\w+", f"module {master}", text, count=1) + "\n")
        elif cell is None:
            raise ModelError(f"no Liberty cell and no model for {master}")
        elif cell.sequential:
            raise ModelError(f"{master} is sequential and has no model")
        else:
            blocks.append(combinational(cell) + "\n")
    with open(path, "w") as handle:
        handle.write("\n".join(blocks))


# masters that need a model, each with whether any instance has pins
# (macros with their own model are left out)
def needed(module, macros):
    used = {}
    for name, master in module.masters.items():
        if master in macros:
            continue
        used[master] = used.get(master, False) or bool(module.instances[name])
    return used


def build(module, liberty, sequential_path, macro_models, out):
    if not liberty:
        raise ModelError("no Liberty file given")
    for path in liberty + [sequential_path] + macro_models:
        if not os.path.isfile(path):
            raise ModelError(f"missing file {path}")
    macros = {os.path.splitext(os.path.basename(path))[0] for path in macro_models}
    cells = read_liberty(liberty)
    used = needed(module, macros)
    write_models(cells, read_sequential(sequential_path), used, out)
    return cells
