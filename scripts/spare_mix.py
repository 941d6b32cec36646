#!/usr/bin/env python3
"""Counts the logic of the control units' register input cones by function class, for the spare cell mix."""
import argparse
import collections
import csv
import glob
import gzip
import os
import re
import sys

UNITS = [
    ("pass_controller", ("u_pass_controller.",)),
    ("bridge", ("u_ahb_slave.", "u_registers.")),
    ("dispatch", ("u_dispatch.",)),
    ("spill_arbiter", ("u_spill_arbiter.",)),
    ("result_packer", ("u_result_packer.",)),
]

CLASSES = ["inverter", "buffer", "NAND", "NOR", "AND", "OR", "AOI", "OAI", "AO/OA", "XOR/XNOR",
           "multiplexer", "majority/adder", "other"]

# first match wins, so the inverting and-or forms come before AO and OA
CLASS_PATTERNS = [
    (re.compile(r"MUX"), "multiplexer"),
    (re.compile(r"^(INV|CKINV)"), "inverter"),
    (re.compile(r"^(BUF|HB\d)"), "buffer"),
    (re.compile(r"^NAND\d"), "NAND"),
    (re.compile(r"^NOR\d"), "NOR"),
    (re.compile(r"^AND\d"), "AND"),
    (re.compile(r"^OR\d"), "OR"),
    (re.compile(r"^AOI\d"), "AOI"),
    (re.compile(r"^OAI\d"), "OAI"),
    (re.compile(r"^(AO|OA)\d"), "AO/OA"),
    (re.compile(r"^X(N)?OR\d"), "XOR/XNOR"),
    (re.compile(r"^(MAJ|FA|HA)"), "majority/adder"),
]

DEFAULT_LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
SCAN_PINS = {"SI", "SE"}


class Failure(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^(){};]*)\)\s*\{"
    r"|(\})"
    r"|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\"\n]*?)\s*;")

WATCHED = {"direction", "clock", "function", "clock_gating_integrated_cell", "clock_gate_enable_pin",
           "clock_gate_clock_pin", "clock_gate_test_pin", "clock_gate_out_pin", "clocked_on",
           "next_state", "clear", "preset", "enable", "data_in"}


def new_cell(name, path, macro):
    return {"name": name, "file": path, "macro": macro, "pins": {}, "ff": None, "latch": None, "gate": False}


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            target = None
            parent = stack[-1] if stack else None
            if group == "cell" and parent and parent[0] == "library":
                target = new_cell(name, path, macro)
                if name not in cells:
                    cells[name] = target
            elif group in ("pin", "bus") and parent and parent[0] == "cell":
                target = {"direction": None, "clock": False, "function": None, "role": None}
                parent[1]["pins"][name] = target
            elif group in ("ff", "latch") and parent and parent[0] == "cell":
                target = {}
                parent[1][group] = target
            stack.append((group, target))
        elif close:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
        elif attribute in WATCHED and stack and stack[-1][1] is not None:
            kind, target = stack[-1]
            value = value.strip().strip('"')
            if kind == "cell" and attribute == "clock_gating_integrated_cell":
                target["gate"] = True
            elif kind in ("pin", "bus"):
                if attribute == "direction":
                    target["direction"] = value
                elif attribute == "clock":
                    target["clock"] = value == "true"
                elif attribute == "function":
                    target["function"] = value
                elif attribute.startswith("clock_gate_") and value == "true":
                    target["role"] = attribute
            elif kind in ("ff", "latch"):
                target[attribute] = value
    if stack:
        raise Failure(f"{path}: unbalanced braces")


def read_libraries(folder):
    standard = []
    for vt in ("LVT", "SLVT"):
        standard += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_TT_*.lib*")))
    if not standard:
        raise Failure(f"no LVT or SLVT library of the TT corner in {folder}")
    # The macros have a single typical view, outside the standard cell
    # libraries' naming.
    macros = sorted(path for path in glob.glob(os.path.join(folder, "*.lib"))
                    if not os.path.basename(path).startswith("asap7sc7p5t_"))
    cells = {}
    for path in standard:
        read_liberty(path, cells, False)
    for path in macros:
        read_liberty(path, cells, True)
    return cells, len(standard), len(macros)


def identifiers(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def cell_kind(cell):
    if cell["macro"]:
        return "macro"
    if cell["gate"]:
        return "gate"
    if cell["ff"] is not None:
        return "register"
    if cell["latch"] is not None:
        return "latch"
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    inputs = [pin for pin in cell["pins"].values() if pin["direction"] == "input"]
    if outputs and all(pin["function"] in ("0", "1") for pin in outputs) and not inputs:
        return "tie"
    if outputs and all(pin["function"] for pin in outputs):
        return "logic"
    raise Failure(f"cell {cell['name']} ({cell['file']}) is neither logic nor a register, latch, clock gate, tie or macro")


def pin_roles(cell):
    """Role of every input pin of a register or clock gate: data, scan, clock or async."""
    roles = {}
    if cell["gate"]:
        for name, pin in cell["pins"].items():
            if pin["direction"] != "input":
                continue
            roles[name] = {"clock_gate_enable_pin": "data", "clock_gate_test_pin": "scan",
                           "clock_gate_clock_pin": "clock"}.get(pin["role"])
        return roles
    state = cell["ff"]
    clocks = identifiers(state.get("clocked_on"))
    asynchronous = identifiers(state.get("clear")) | identifiers(state.get("preset"))
    data = identifiers(state.get("next_state"))
    for name, pin in cell["pins"].items():
        if pin["direction"] != "input":
            continue
        if name in clocks or pin["clock"]:
            roles[name] = "clock"
        elif name in asynchronous:
            roles[name] = "async"
        elif name in SCAN_PINS:
            roles[name] = "scan"
        elif name in data:
            roles[name] = "data"
        else:
            roles[name] = None
    return roles


# verilog

VERILOG_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}:;,.=])"
    r"|(.)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.aliases = {}
        with open(path) as handle:
            self.text = handle.read()
        self.parse()

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, token, message):
        raise Failure(f"{self.path}:{self.line(token[2])}: {message}")

    def tokens(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            blank, escaped, name, number, punctuation, other = match.groups()
            if blank is not None:
                continue
            if escaped is not None:
                yield ("id", escaped, match.start())
            elif name is not None:
                yield ("id", name, match.start())
            elif number is not None:
                yield ("number", number, match.start())
            elif punctuation is not None:
                yield ("punct", punctuation, match.start())
            else:
                yield ("other", other, match.start())

    def parse(self):
        statement = []
        ended = False
        for token in self.tokens():
            if ended:
                self.fail(token, f"unread statement after endmodule ({token[1]})")
            if not statement and token[0] == "id" and token[1] == "endmodule":
                ended = True
                continue
            if token[0] == "punct" and token[1] == ";":
                if not statement:
                    self.fail(token, "empty statement")
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            self.fail(statement[0], "statement without its semicolon")
        if not ended:
            raise Failure(f"{self.path}: no endmodule")
        if self.module is None:
            raise Failure(f"{self.path}: no module")

    def statement(self, tokens):
        head = tokens[0]
        keyword = head[1] if head[0] == "id" else None
        if keyword == "module":
            if self.module is not None:
                self.fail(head, "a second module: the netlist must be flat")
            if len(tokens) < 2 or tokens[1][0] != "id":
                self.fail(head, "module without a name")
            self.module = tokens[1][1]
        elif self.module is None:
            self.fail(head, f"unread statement before the module ({head[1]})")
        elif keyword in ("input", "output", "inout", "wire"):
            self.declaration(tokens)
        elif keyword == "assign":
            self.assignment(tokens)
        elif head[0] == "id" and len(tokens) > 2 and tokens[1][0] == "id" and tokens[2][1] == "(":
            self.instance(tokens)
        else:
            self.fail(head, f"unread statement ({' '.join(token[1] for token in tokens[:4])} ...)")

    def declaration(self, tokens):
        position = 1
        width = None
        if position < len(tokens) and tokens[position][1] == "[":
            if (len(tokens) < position + 5 or tokens[position + 1][0] != "number" or tokens[position + 2][1] != ":"
                    or tokens[position + 3][0] != "number" or tokens[position + 4][1] != "]"):
                self.fail(tokens[0], "unread range in a declaration")
            width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            position += 5
        names = tokens[position:]
        if not names or len(names) % 2 != 1:
            self.fail(tokens[0], "unread declaration")
        for index, token in enumerate(names):
            if index % 2 == 0 and token[0] != "id" or index % 2 == 1 and token[1] != ",":
                self.fail(token, f"unread declaration near {token[1]}")
            if index % 2 == 0:
                if width is not None:
                    self.widths[token[1]] = width
                if tokens[0][1] != "wire":
                    self.ports[token[1]] = tokens[0][1]

    def expression(self, tokens, position):
        """Bits of the expression starting at position, most significant first, and the next position."""
        token = tokens[position]
        if token[1] == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position][1] == ",":
                    position += 1
                elif tokens[position][1] == "}":
                    return bits, position + 1
                else:
                    self.fail(tokens[position], f"unread concatenation near {tokens[position][1]}")
        if token[0] == "number":
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", token[1])
            if not match:
                self.fail(token, f"unread constant {token[1]}")
            digits = match.group(3).replace("_", "")
            size = int(match.group(1) or len(digits))
            digits = digits.rjust(size, "0")[-size:]
            return [("const", digit) for digit in digits], position + 1
        if token[0] != "id":
            self.fail(token, f"unread connection near {token[1]}")
        name = token[1]
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            if tokens[position + 1][0] != "number":
                self.fail(token, f"unread bit select of {name}")
            high = int(tokens[position + 1][1])
            if tokens[position + 2][1] == "]":
                return [f"{name}[{high}]"], position + 3
            if tokens[position + 2][1] == ":" and tokens[position + 3][0] == "number" and tokens[position + 4][1] == "]":
                low = int(tokens[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            self.fail(token, f"unread bit select of {name}")
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def assignment(self, tokens):
        position = 1
        while True:
            target, position = self.expression(tokens, position)
            if position >= len(tokens) or tokens[position][1] != "=":
                self.fail(tokens[0], "unread assign")
            source, position = self.expression(tokens, position + 1)
            if len(target) != len(source):
                self.fail(tokens[0], "assign of unequal widths")
            for left, right in zip(target, source):
                if isinstance(left, tuple):
                    self.fail(tokens[0], "assign to a constant")
                if left in self.aliases:
                    self.fail(tokens[0], f"{left} assigned twice")
                self.aliases[left] = right
            if position == len(tokens):
                return
            if tokens[position][1] != ",":
                self.fail(tokens[position], "unread assign")
            position += 1

    def instance(self, tokens):
        cell, name = tokens[0][1], tokens[1][1]
        if tokens[-1][1] != ")":
            self.fail(tokens[0], f"unread instance {name}")
        connections = {}
        position = 3
        end = len(tokens) - 1
        while position < end:
            if tokens[position][1] != "." or tokens[position + 1][0] != "id" or tokens[position + 2][1] != "(":
                self.fail(tokens[position], f"unread connection of {name} (only named connections are read)")
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position][1] == ")":
                bits = []
                position += 1
            else:
                bits, position = self.expression(tokens, position)
                if tokens[position][1] != ")":
                    self.fail(tokens[position], f"unread connection {pin} of {name}")
                position += 1
            if pin in connections:
                self.fail(tokens[0], f"pin {pin} of {name} connected twice")
            connections[pin] = bits
            if position < end:
                if tokens[position][1] != ",":
                    self.fail(tokens[position], f"unread connection list of {name}")
                position += 1
        self.instances.append((cell, name, connections, tokens[0][2]))


# cones

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kinds = []
        self.drivers = {}
        self.inputs = []
        for index, (cell_name, name, connections, position) in enumerate(netlist.instances):
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"{netlist.path}:{netlist.line(position)}: cell {cell_name} of {name} "
                              f"is in none of the Liberty files read")
            kind = cell_kind(cell)
            self.kinds.append(kind)
            inputs = []
            for pin, bits in connections.items():
                library_pin = cell["pins"].get(pin)
                if library_pin is None:
                    raise Failure(f"{netlist.path}:{netlist.line(position)}: {name} connects pin {pin}, "
                                  f"which {cell_name} does not have")
                direction = library_pin["direction"]
                if direction == "output":
                    for bit in bits:
                        if isinstance(bit, tuple):
                            raise Failure(f"{netlist.path}:{netlist.line(position)}: output {pin} of {name} is tied to a constant")
                        self.drive(bit, (index, pin))
                elif direction == "input":
                    inputs.append((pin, bits))
                else:
                    raise Failure(f"{netlist.path}:{netlist.line(position)}: pin {pin} of {cell_name} has "
                                  f"direction {direction}, neither input nor output")
            self.inputs.append(inputs)
        for port, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for bit in netlist.expression([("id", port, 0)], 0)[0]:
                    self.drive(bit, ("port", port))

    def drive(self, bit, driver):
        if bit in self.drivers:
            raise Failure(f"{self.netlist.path}: net {bit} has two drivers")
        self.drivers[bit] = driver

    def source(self, bit, sink):
        """Driver of a net, through assigns; None for a constant."""
        seen = set()
        while not isinstance(bit, tuple) and bit not in self.drivers and bit in self.netlist.aliases:
            if bit in seen:
                raise Failure(f"{self.netlist.path}: assigns loop through {bit}")
            seen.add(bit)
            bit = self.netlist.aliases[bit]
        if isinstance(bit, tuple):
            return None
        if bit not in self.drivers:
            raise Failure(f"{self.netlist.path}: net {bit} in the input cone of {sink} has no driver")
        return self.drivers[bit]

    def cone(self, roots):
        """Logic instances in the fan-in of the given (net, sink) pairs, up to registers, latches, gates, macros, ports and ties."""
        reached = set()
        stack = list(roots)
        seen = set()
        while stack:
            bit, sink = stack.pop()
            if isinstance(bit, tuple) or bit in seen:
                continue
            seen.add(bit)
            driver = self.source(bit, sink)
            if driver is None or driver[0] == "port":
                continue
            index = driver[0]
            if self.kinds[index] != "logic" or index in reached:
                continue
            reached.add(index)
            name = self.netlist.instances[index][1]
            for pin, bits in self.inputs[index]:
                for input_bit in bits:
                    stack.append((input_bit, name))
        return reached


def split_cell(name):
    """Function, drive strength and threshold flavour of an ASAP7 cell name."""
    match = re.fullmatch(r"(.+?)_ASAP7_75t_(\w+)", name)
    base, flavour = (match.group(1), match.group(2)) if match else (name, "")
    match = re.fullmatch(r"(.*?)(x(?:p\d+|\d+(?:p\d+)?)\w*)", base)
    if not match or not match.group(1):
        return base, "", flavour
    return match.group(1), match.group(2), flavour


def function_class(function):
    for pattern, name in CLASS_PATTERNS:
        if pattern.search(function):
            return name
    return "other"


def drive_order(drive):
    match = re.match(r"x(p?)(\d+)(?:p(\d+))?", drive)
    if not match:
        return (1e9, drive)
    value = float(f"0.{match.group(2)}") if match.group(1) else float(match.group(2) + "." + (match.group(3) or "0"))
    return (value, drive)


class Tally:
    def __init__(self, name):
        self.name = name
        self.registers = collections.Counter()
        self.gates = collections.Counter()
        self.classes = collections.Counter()
        self.drives = collections.defaultdict(collections.Counter)
        self.functions = collections.defaultdict(collections.Counter)
        self.slvt = collections.Counter()
        self.reached = 0
        self.shared = 0

    def add_logic(self, cell_name):
        function, drive, flavour = split_cell(cell_name)
        kind = function_class(function)
        self.classes[kind] += 1
        self.drives[kind][drive or "none"] += 1
        self.functions[kind][function] += 1
        if flavour == "SL":
            self.slvt[kind] += 1

    @property
    def logic(self):
        return sum(self.classes.values())


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def analyse(netlist, cells):
    design = Design(netlist, cells)
    tallies = []
    owner = {}
    reached_by = collections.Counter()
    for unit, prefixes in UNITS:
        tally = Tally(unit)
        roots = []
        for index, (cell_name, name, connections, position) in enumerate(netlist.instances):
            if not name.startswith(prefixes) or design.kinds[index] not in ("register", "gate"):
                continue
            cell = cells[cell_name]
            roles = pin_roles(cell)
            for pin in connections:
                if cell["pins"][pin]["direction"] == "input" and roles.get(pin) is None:
                    raise Failure(f"{netlist.path}:{netlist.line(position)}: cannot tell whether pin {pin} "
                                  f"of {cell_name} ({name}) is data, scan, clock or asynchronous")
            data = [pin for pin, role in roles.items() if role == "data"]
            if not data:
                raise Failure(f"{cell_name} ({name}) has no data pin")
            for pin in data:
                bits = connections.get(pin)
                if not bits:
                    raise Failure(f"{netlist.path}:{netlist.line(position)}: data pin {pin} of {name} is not connected")
                roots += [(bit, f"{name}/{pin}") for bit in bits]
            if design.kinds[index] == "gate":
                tally.gates[cell_name] += 1
            else:
                tally.registers[cell_name] += 1
        if not tally.registers:
            raise Failure(f"{netlist.path}: unit {unit} ({', '.join(p + '*' for p in prefixes)}) has no registers")
        reached = design.cone(roots)
        tally.reached = len(reached)
        for index in reached:
            reached_by[index] += 1
            if index in owner:
                tally.shared += 1
                continue
            owner[index] = unit
            tally.add_logic(netlist.instances[index][0])
        tallies.append(tally)

    total = Tally("all five")
    for tally in tallies:
        total.registers.update(tally.registers)
        total.gates.update(tally.gates)
    for index in owner:
        total.add_logic(netlist.instances[index][0])
    total.reached = len(owner)
    total.shared = sum(1 for count in reached_by.values() if count > 1)
    return tallies, total


# reports

def format_counter(counter, whole=None, order=None):
    keys = sorted(counter, key=order) if order else sorted(counter, key=lambda key: (-counter[key], key))
    if whole:
        return ", ".join(f"{key} {counter[key]} ({percent(counter[key], whole):.0f}%)" for key in keys)
    return ", ".join(f"{key} {counter[key]}" for key in keys)


def write_text(tallies, total, out):
    grand = total.logic
    for tally in tallies + [total]:
        registers = sum(tally.registers.values())
        gates = sum(tally.gates.values())
        out.write(f"\n{tally.name}\n")
        if tally is total:
            out.write(f"  {registers} registers, {gates} clock gates, {tally.logic} logic cells, "
                      f"{tally.shared} of them reached by more than one unit\n")
        else:
            out.write(f"  {registers} registers, {gates} clock gates, {tally.reached} logic cells reached, "
                      f"{tally.shared} of them counted in an earlier unit, {tally.logic} counted here "
                      f"({percent(tally.logic, grand):.1f}% of the five)\n")
        out.write(f"  registers:   {format_counter(tally.registers)}\n")
        out.write(f"  clock gates: {format_counter(tally.gates) or 'none'}\n")
        out.write(f"  {'class':<15} {'cells':>6} {'share':>6} {'SLVT':>5}  drive strengths\n")
        for kind in CLASSES:
            count = tally.classes[kind]
            if not count:
                out.write(f"  {kind:<15} {0:>6} {0.0:>5.1f}%\n")
                continue
            out.write(f"  {kind:<15} {count:>6} {percent(count, tally.logic):>5.1f}% {tally.slvt[kind]:>5}  "
                      f"{format_counter(tally.drives[kind], count, drive_order)}\n")
        out.write(f"  {'total':<15} {tally.logic:>6} {100.0 if tally.logic else 0.0:>5.1f}% {sum(tally.slvt.values()):>5}\n")
        for kind in CLASSES:
            if tally.functions[kind] and (kind == "other" or len(tally.functions[kind]) > 1):
                out.write(f"  {kind} cells: {format_counter(tally.functions[kind])}\n")


def write_csv(tallies, total, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "kind", "class", "name", "count", "percent"])
        for tally in tallies + [total]:
            registers = sum(tally.registers.values())
            gates = sum(tally.gates.values())
            for cell, count in sorted(tally.registers.items()):
                writer.writerow([tally.name, "register", "", cell, count, f"{percent(count, registers):.1f}"])
            for cell, count in sorted(tally.gates.items()):
                writer.writerow([tally.name, "clock_gate", "", cell, count, f"{percent(count, gates):.1f}"])
            for kind in CLASSES:
                count = tally.classes[kind]
                writer.writerow([tally.name, "logic", kind, "", count, f"{percent(count, tally.logic):.1f}"])
                for drive in sorted(tally.drives[kind], key=drive_order):
                    writer.writerow([tally.name, "drive", kind, drive, tally.drives[kind][drive],
                                     f"{percent(tally.drives[kind][drive], count):.1f}"])
                for function in sorted(tally.functions[kind]):
                    writer.writerow([tally.name, "function", kind, function, tally.functions[kind][function],
                                     f"{percent(tally.functions[kind][function], count):.1f}"])
                if tally.slvt[kind]:
                    writer.writerow([tally.name, "slvt", kind, "", tally.slvt[kind],
                                     f"{percent(tally.slvt[kind], count):.1f}"])
            writer.writerow([tally.name, "logic_total", "", "", tally.logic, "100.0" if tally.logic else "0.0"])
            writer.writerow([tally.name, "shared", "", "", tally.shared, f"{percent(tally.shared, tally.reached):.1f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty-dir", default=DEFAULT_LIBERTY_DIR)
    parser.add_argument("--csv", metavar="PATH")
    arguments = parser.parse_args()
    try:
        cells, standard, macros = read_libraries(arguments.liberty_dir)
        netlist = Netlist(arguments.netlist)
        tallies, total = analyse(netlist, cells)
        sys.stdout.write(f"{arguments.netlist}: {len(netlist.instances)} instances, cells from {standard} "
                         f"standard cell and {macros} macro libraries in {arguments.liberty_dir}\n")
        sys.stdout.write("Each logic cell is counted in the first unit, in the order below, whose register or "
                         "clock gate input cones reach it.\n")
        write_text(tallies, total, sys.stdout)
        if arguments.csv:
            write_csv(tallies, total, arguments.csv)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"spare_mix: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
