"""Instances, pins and nets of a flat gate-level netlist, and the pin
directions of its cell models."""

import re

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
PORTS = re.compile(r"\b(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                   r"((?:[A-Za-z_]\w*\s*,?\s*)+?)(?=[;)]|\b(?:input|output|inout)\b)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "endmodule"}
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


def cell_type(cell):
    """The kit cell without its threshold voltage suffix (AND2x2_ASAP7_75t_SL is AND2x2)."""
    return KIT_SUFFIX.sub("", cell)


def bare(name):
    """An instance or net name without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """A name as it is written in a hierarchical reference: escaped names end with a space."""
    return name + " " if name.startswith("\\") else name


def read_expression(text, position):
    """The connection between '(' at position and its ')', and the position after it."""
    depth = 0
    index = position
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
            if depth == 0:
                return text[position + 1:index].strip(), index + 1
        index += 1
    raise NetlistError("connection without its ')'")


def split_concatenation(expression):
    """Elements of {a, b, ...}, most significant first; a single net as one element."""
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression]
    inner = expression[1:-1]
    elements = []
    current = ""
    index = 0
    while index < len(inner):
        character = inner[index]
        if character == "\\":
            end = index
            while end < len(inner) and not inner[end].isspace():
                end += 1
            current += inner[index:end] + " "
            index = end
            continue
        if character == ",":
            elements.append(current.strip())
            current = ""
        elif character in "{}":
            raise NetlistError(f"nested concatenation in {expression[:60]}")
        else:
            current += character
        index += 1
    elements.append(current.strip())
    return elements


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.order = []
        self.drivers = None
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2)
            if cell in KEYWORDS:
                continue
            start = match.end() - 1
            pins = {}
            index = start + 1
            while True:
                while index < len(self.text) and self.text[index] in " \t\r\n,":
                    index += 1
                if self.text[index] == ")":
                    end = index + 1
                    break
                if self.text[index] != ".":
                    raise NetlistError(f"instance {name}: cannot read its pins at {self.text[index:index + 30]!r}")
                pin_match = re.compile(r"\.(\w+)\s*").match(self.text, index)
                expression, index = read_expression(self.text, pin_match.end())
                pins[pin_match.group(1)] = (expression, pin_match.end(), index)
            self.instances[bare(name)] = {"cell": cell, "name": name, "pins": pins, "start": match.start(), "end": end}
            self.order.append(bare(name))
        if not self.instances:
            raise NetlistError(f"no instances in {path}")

    def net(self, instance, pin, width=1):
        """The net of one pin or bus bit (pin 'raddr_in[3]'), None where nothing is connected."""
        base, bit = pin, None
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            base, bit = match.group(1), int(match.group(2))
        connection = self.instances[instance]["pins"].get(base)
        if connection is None or connection[0] == "":
            return None
        elements = split_concatenation(connection[0])
        if bit is None:
            if len(elements) != 1:
                raise NetlistError(f"{instance} pin {pin} is a bus")
            return elements[0]
        if len(elements) != width:
            raise NetlistError(f"{instance} pin {base} has {len(elements)} nets, its model {width} bits")
        return elements[width - 1 - bit]


def cell_ports(path):
    """Cell name to {port: (direction, width)} from the simulation models."""
    cells = {}
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for match in MODULE.finditer(text):
        body = match.group(2)
        specify = body.find("specify")
        if specify >= 0:
            body = body[:specify]
        ports = {}
        for port in PORTS.finditer(body):
            width = 1
            if port.group(2) is not None:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1
            for name in re.findall(r"[A-Za-z_]\w*", port.group(4)):
                ports[name] = (port.group(1), width)
        cells[match.group(1)] = ports
    return cells
