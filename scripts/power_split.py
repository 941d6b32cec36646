#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import gzip
import itertools
import json
import os
import re
import sys
from pathlib import Path

MODULES = {
    "u_input": "sie_input",
    "u_hash_lane": "sie_hash_lane",
    "u_stager_lane": "sie_stager_lane",
    "u_spill_arbiter": "sie_spill_arbiter",
    "u_dispatch": "sie_dispatch",
    "u_probe_pipeline": "sie_probe_pipeline",
    "u_result_packer": "sie_result_packer",
    "u_pass_controller": "sie_pass_controller",
    "u_registers": "sie_registers",
    "u_ahb_slave": "sie_ahb_slave",
}
ROW_ORDER = ["sie_input", "sie_hash_lane", "sie_stager_lane", "sie_spill_arbiter", "sie_dispatch",
             "sie_probe_pipeline", "sie_result_packer", "sie_pass_controller", "sie_registers",
             "sie_ahb_slave"]
SPLIT_COPIES = {"sie_stager_lane", "sie_probe_pipeline"}
CLOCK_TREE = "clock tree"
TOP = "top"
CLASSES = ["clock", "registers", "logic", "register_files", "leakage"]
HEADINGS = ["clock", "registers", "logic", "reg files", "leakage", "total"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_PORTS = ["clk_core", "hclk"]
HIERARCHY = re.compile(r"(?:(gen_\w+)\[(\d+)\]\.)?(u_\w+)\.")

parser = argparse.ArgumentParser()
parser.add_argument("--window", action="append", required=True, metavar="LABEL=TSV",
                    help="instances.tsv of a sign-off power run; its report.json is two folders up")
parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/lib/NLDM"))
parser.add_argument("--clock-slew-ps", type=float, default=20.0)
parser.add_argument("--tolerance-mw", type=float, default=0.2)
parser.add_argument("--csv", help="write the tables to this file too")
arguments = parser.parse_args()


def stop(text):
    print(f"power_split: {text}")
    sys.exit(1)


def read_text(path):
    try:
        with (gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# liberty: pin directions and cell kinds of every TT library

LIBERTY_SCAN = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)'
                          r'|\b(ff|latch|clock_gating_integrated_cell|clock_gate_clock_pin)\b\s*[(:]'
                          r'|\bfunction\s*:\s*"([^"]*)"')


def scan_liberty(path, cells, sources):
    text = read_text(path)
    cell = pin = None
    for match in LIBERTY_SCAN.finditer(text):
        if match.group(1) == "cell":
            cell = match.group(2)
            pin = None
            if cell in cells:
                cell = None
                continue
            cells[cell] = {"pins": {}, "kinds": set(), "functions": {}}
            sources[cell] = (path, text)
        elif cell is None:
            continue
        elif match.group(1):
            pin = match.group(2)
        elif match.group(3):
            if pin is not None:
                cells[cell]["pins"].setdefault(pin, match.group(3))
        elif match.group(4) == "clock_gate_clock_pin":
            cells[cell]["gate_clock"] = pin
        elif match.group(4):
            cells[cell]["kinds"].add(match.group(4))
        elif pin is not None:
            cells[cell]["functions"].setdefault(pin, match.group(5).strip())


cells = {}
liberty_sources = {}
libraries = sorted(glob.glob(os.path.join(arguments.liberty_dir, "*_TT_*.lib*")))
if not libraries:
    stop(f"no TT Liberty in {arguments.liberty_dir}")
for library in libraries:
    scan_liberty(library, cells, liberty_sources)


# liberty groups, for the clock pin tables of the registers

class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, name):
        return [group for group in self.groups if group.name == name]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]|\\')


def parse_group(text, start):
    following = text.find("\n  cell (", start + 1)
    text = text[start:following if following > 0 else len(text)]
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\"]
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            if tokens[position + 1] == ":":
                value = tokens[position + 2]
                position += 3
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                group.attributes[name] = value.strip('"')
                continue
            if tokens[position + 1] != "(":
                raise ValueError(f"unexpected {name!r} {tokens[position + 1]!r}")
            position += 2
            args = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                group.groups.append(body(Group(name, args)))
            else:
                group.attributes.setdefault(name, args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        raise ValueError("group not closed")

    if tokens[1] != "(":
        raise ValueError("not a group")
    name = tokens[0]
    end = tokens.index(")")
    args = [token.strip('"') for token in tokens[2:end] if token != ","]
    position = end + 2
    return body(Group(name, args))


def liberty_cell(name):
    path, text = liberty_sources[name]
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)
    try:
        return parse_group(text, match.start()), path, text
    except (ValueError, IndexError) as error:
        stop(f"cannot read cell {name} in {path}: {error}")


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"cannot read the expression {expression!r}")
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while position < len(tokens) and tokens[position] == "'":
            value = not value
            position += 1
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&", "^"):
            operator = tokens[position]
            position += 1
            other = primary()
            value = (value != other) if operator == "^" else (value and other)
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = both() or value
        return value

    value = either()
    if position != len(tokens):
        raise ValueError(f"cannot read the expression {expression!r}")
    return value


def table_value(group, slew):
    values = [float(number) for row in group.attributes["values"] for number in row.split(",")]
    if len(values) == 1:
        return values[0]
    index = [float(number) for number in group.attributes["index_1"][0].split(",")]
    if len(index) != len(values):
        raise ValueError(f"{group.name} is not a one-dimensional table")
    upper = min(max(1, sum(1 for point in index if point < slew)), len(index) - 1)
    lower = upper - 1
    fraction = (slew - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def library_units(text):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)(\w*)V"', text)
    time = re.search(r'time_unit\s*:\s*"([\d.]+)(\w*)s"', text)
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    if not (capacitance and voltage and time):
        raise ValueError("no capacitance, voltage or time unit")
    energy = (float(capacitance.group(1)) * scale[capacitance.group(2)[0].lower()]
              * (float(voltage.group(1)) * scale[voltage.group(2)]) ** 2)
    return energy, float(time.group(1)) * scale[time.group(2)]


def clock_pin_energy(name, slew_ps):
    # Energy per clock cycle on the clock pin, averaged over the states in
    # which a clock edge leaves the output as it is. Scan enable is held low
    # and set and reset off, as in the functional mode.
    cell, path, text = liberty_cell(name)
    energy_unit, time_unit = library_units(text)
    storage = (cell.find("ff") or cell.find("latch"))[0]
    state, state_inverted = storage.args[0], storage.args[1]
    next_state = storage.attributes.get("next_state") or storage.attributes.get("data_in")
    blocked = [storage.attributes[key] for key in ("clear", "preset") if key in storage.attributes]
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    clock = [pin for pin, group in pins.items() if group.attributes.get("clock") == "true"]
    if len(clock) != 1:
        raise ValueError(f"{name} has {len(clock)} clock pins")
    clock = clock[0]
    inputs = [pin for pin, group in pins.items()
              if group.attributes.get("direction") == "input" and pin != clock]
    outputs = {pin: group.attributes.get("function", "") for pin, group in pins.items()
               if group.attributes.get("direction") == "output"}
    totals = collections.Counter()
    states = 0
    for bits in itertools.product((False, True), repeat=len(inputs) + 1):
        values = dict(zip(inputs, bits))
        values[state] = bits[-1]
        values[state_inverted] = not bits[-1]
        if values.get("SE") or any(evaluate(expression, values) for expression in blocked):
            continue
        if evaluate(next_state, values) != values[state]:
            continue
        for pin, function in outputs.items():
            values[pin] = evaluate(function, values)
        states += 1
        for power in pins[clock].find("internal_power"):
            when = power.attributes.get("when")
            if when and not evaluate(when, values):
                continue
            rail = power.attributes.get("related_pg_pin", "")
            for table in power.groups:
                value = table_value(table, slew_ps * 1e-12 / time_unit) * energy_unit
                for edge in ("rise_power", "fall_power"):
                    if table.name in (edge, "power"):
                        totals[(edge, rail)] += value
    if not states:
        raise ValueError(f"{name} has no state that holds its output")
    return {key: value / states for key, value in totals.items()}, Path(path).name, clock


# netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][\w]+|\d+)"
                           r"|([()\[\]{}.,;:=])", re.S)


def read_netlist(path):
    text = read_text(path)
    tokens = []
    lines = []
    line = 1
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3) or match.group(4)
        if token:
            tokens.append(token[1:] if token.startswith("\\") else token)
            lines.append(line)
        line += match.group(0).count("\n")
    if position != len(text):
        stop(f"{path}:{line}: cannot read {text[position:position + 40]!r}")

    ports = {}
    instances = {}
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            raise ValueError(f"expected {token!r}, found {tokens[index]!r}")
        index += 1

    def net():
        nonlocal index
        name = tokens[index]
        index += 1
        if name[0].isdigit():
            return None
        if index < len(tokens) and tokens[index] == "[":
            name += f"[{tokens[index + 1]}]"
            expect("[")
            index += 1
            expect("]")
        return name

    try:
        while index < len(tokens):
            start = index
            keyword = tokens[index]
            if keyword == "module":
                index = tokens.index(";", index) + 1
            elif keyword == "endmodule":
                index += 1
            elif keyword in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                names = [tokens[index]]
                index += 1
                while tokens[index] == ",":
                    names.append(tokens[index + 1])
                    index += 2
                expect(";")
                if keyword != "wire":
                    for name in names:
                        if width:
                            low, high = sorted(width)
                            for bit in range(low, high + 1):
                                ports[f"{name}[{bit}]"] = keyword
                        else:
                            ports[name] = keyword
            elif re.match(r"[A-Za-z_]", keyword) and tokens[index + 2] == "(":
                cell, name = keyword, tokens[index + 1]
                index += 3
                pins = []
                while tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 2
                    expect("(")
                    if tokens[index] == "{":
                        index += 1
                        while True:
                            connected = net()
                            if connected:
                                pins.append((pin, connected))
                            if tokens[index] == "}":
                                break
                            expect(",")
                        index += 1
                    elif tokens[index] != ")":
                        connected = net()
                        if connected:
                            pins.append((pin, connected))
                    expect(")")
                    if tokens[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                if name in instances:
                    raise ValueError(f"instance {name} twice")
                instances[name] = (cell, pins)
            else:
                raise ValueError(f"cannot read a statement starting with {keyword!r}")
    except (ValueError, IndexError) as error:
        stop(f"{path}:{lines[min(start, len(lines) - 1)]}: {error}")
    return ports, instances


ports, instances = read_netlist(arguments.netlist)
if not instances:
    stop(f"no cell in {arguments.netlist}")

# macros have no kit library: take their pin directions from the copy that
# the first power run used
first_tsv = Path(arguments.window[0].partition("=")[2])
macro_libraries = sorted(first_tsv.parent.glob("macro*.lib"))
if not macro_libraries:
    stop(f"no macro Liberty beside {first_tsv}")
macro_cells = set()
for library in macro_libraries:
    before = set(cells)
    scan_liberty(str(library), cells, liberty_sources)
    macro_cells |= set(cells) - before

missing = sorted({cell for cell, _ in instances.values() if cell not in cells})
if missing:
    stop(f"no Liberty for {', '.join(missing[:5])}")

drivers = collections.defaultdict(list)
sinks = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins:
        direction = cells[cell]["pins"].get(pin.split("[")[0])
        if direction is None:
            stop(f"{name} ({cell}) has no pin {pin} in its Liberty")
        if direction == "output":
            drivers[net].append((name, pin))
        else:
            sinks[net].append((name, pin))
for port, direction in ports.items():
    (drivers if direction == "input" else sinks)[port].append((None, port))


def kind(name):
    cell = instances[name][0]
    if cell in macro_cells:
        return "macro"
    found = cells[cell]["kinds"]
    if "clock_gating_integrated_cell" in found:
        return "clock_gate"
    if "ff" in found:
        return "flip_flop"
    if "latch" in found:
        return "latch"
    return "logic"


kinds = {name: kind(name) for name in instances}


# clock network: every net reached from the clock ports through logic and
# through the clock input of a clock gate

clock_root = {}
pending = []
for port in CLOCK_PORTS:
    if port not in ports:
        stop(f"the netlist has no port {port}")
    clock_root[port] = port
    pending.append(port)
while pending:
    net = pending.pop()
    for name, pin in sinks[net]:
        if name is None:
            continue
        cell_kind = kinds[name]
        if cell_kind in ("flip_flop", "latch", "macro"):
            continue
        if cell_kind == "clock_gate" and pin != cells[instances[name][0]].get("gate_clock"):
            continue
        for output, driven in instances[name][1]:
            if cells[instances[name][0]]["pins"][output.split("[")[0]] == "output" and driven not in clock_root:
                clock_root[driven] = clock_root[net]
                pending.append(driven)

clock_cells = {name for net in clock_root for name, _ in drivers[net] if name is not None}
loose_gates = sorted(name for name in instances if kinds[name] == "clock_gate" and name not in clock_cells)
if loose_gates:
    stop(f"clock gate {loose_gates[0]} is not reached from {' or '.join(CLOCK_PORTS)}")


# units: instance-name prefixes first, then the logic that feeds them

copies = collections.defaultdict(set)


def named_unit(name):
    match = HIERARCHY.match(name)
    if not match or match.group(3) not in MODULES:
        return None
    module = MODULES[match.group(3)]
    copies[module].add(match.group(2))
    if module in SPLIT_COPIES:
        return f"{module}[{match.group(2)}]"
    return module


unit = {}
hierarchy_to_top = collections.Counter()
for name in instances:
    named = named_unit(name)
    if named:
        unit[name] = named
    elif name in clock_cells:
        unit[name] = CLOCK_TREE
    elif kinds[name] != "logic":
        unit[name] = TOP
    if not named and HIERARCHY.match(name):
        hierarchy_to_top[HIERARCHY.match(name).group(0)[:-1]] += 1

for module in ROW_ORDER:
    if not any(value.split("[")[0] == module for value in unit.values()):
        stop(f"no cell of {module} in {arguments.netlist}: the instance names have changed")


# Buffer trees on the ports stand outside every unit, so they go to the top.
def buffer_pins(name):
    cell, pins = instances[name]
    directions = cells[cell]["pins"]
    inputs = [pin for pin in directions if directions[pin] == "input"]
    outputs = [pin for pin in directions if directions[pin] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cells[cell]["functions"].get(outputs[0]) != inputs[0]:
        return None
    nets = dict(pins)
    return nets.get(inputs[0]), nets.get(outputs[0])


buffers = {name: buffer_pins(name) for name in instances if name not in unit}
buffers = {name: nets for name, nets in buffers.items() if nets}
pending = [port for port, direction in ports.items() if direction == "input" and port not in CLOCK_PORTS]
while pending:
    net = pending.pop()
    for name, _ in sinks[net]:
        if name in buffers and name not in unit:
            unit[name] = TOP
            pending.append(buffers[name][1])
pending = [port for port, direction in ports.items() if direction == "output"]
while pending:
    net = pending.pop()
    for name, _ in drivers[net]:
        if name in buffers and name not in unit:
            unit[name] = TOP
            before = buffers[name][0]
            if all(sink is None or unit.get(sink) == TOP for sink, _ in sinks[before]):
                pending.append(before)

# Remaining logic goes to the unit of the registers, register files and
# gates that its outputs reach, weighted by the sink pins at each level.
logic = [name for name in instances if name not in unit]
fanout = {name: [] for name in logic}
waiting = {name: 0 for name in logic}
for name in logic:
    for output, net in instances[name][1]:
        if cells[instances[name][0]]["pins"][output.split("[")[0]] != "output":
            continue
        fanout[name] += [sink for sink, _ in sinks[net]]
readers = collections.defaultdict(list)
for name in logic:
    for sink in fanout[name]:
        if sink in waiting:
            waiting[name] += 1
            readers[sink].append(name)
order = [name for name in logic if waiting[name] == 0]
votes = {}
position = 0
while position < len(order):
    name = order[position]
    position += 1
    weights = collections.Counter()
    for sink in fanout[name]:
        if sink is None:
            weights[TOP] += 1
        elif sink in unit:
            weights[unit[sink]] += 1
        else:
            for key, value in votes[sink].items():
                weights[key] += value
    total = sum(weights.values())
    votes[name] = {key: value / total for key, value in weights.items()} if total else {}
    for reader in readers[name]:
        waiting[reader] -= 1
        if waiting[reader] == 0:
            order.append(reader)
if len(order) != len(logic):
    stop(f"{len(logic) - len(order)} logic cells sit on combinational loops")
shared = 0
unreached = 0
for name in logic:
    if votes[name]:
        best = max(votes[name].values())
        unit[name] = min(key for key, value in votes[name].items() if value == best)
        shared += best < 0.999
    else:
        unit[name] = TOP
        unreached += 1


# power tables

def read_window(label, path):
    path = Path(path)
    report_path = path.parent.parent / "report.json"
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        check = report["checks"]["power"]
        power_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the power figures of {report_path}: {error}")
    if check.get("status") not in ("pass", "fail"):
        stop(f"the power check did not run in {report_path}")
    span = next((note for note in check.get("notes", []) if note.startswith("activity is counted")), "")
    periods = {}
    for item in check.get("items", []):
        match = re.match(r"the workload .* runs (\S+) at ([\d.]+) ns", item.get("text", ""))
        if item.get("name", "").startswith("period/") and match:
            periods[match.group(1)] = float(match.group(2))
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                stop(f"{path}:1: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6 or not line.endswith("\n"):
                        raise ValueError(f"{len(fields)} fields")
                    internal, switching, leakage, total = (float(field) for field in fields[2:])
                    if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                        raise ValueError("the total is not the sum of its parts")
                except ValueError as error:
                    stop(f"{path}:{number}: cannot read {line.rstrip()[:80]!r} ({error})")
                if fields[0] in rows:
                    stop(f"{path}:{number}: {fields[0]} twice")
                rows[fields[0]] = (fields[1], internal + switching, leakage)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    return report_path, report, power_mw, macro_mw, span, periods, rows


windows = []
for entry in arguments.window:
    label, equals, path = entry.partition("=")
    if not equals or not label or not path:
        stop(f"--window takes LABEL=PATH, not {entry!r}")
    windows.append((label,) + read_window(label, path))

rows = []
for module in ROW_ORDER:
    count = len(copies[module])
    if module in SPLIT_COPIES:
        members = [f"{module}[{index}]" for index in sorted(copies[module], key=int)]
        rows += [(member, [member], "unit") for member in members]
        rows.append((f"{module} x{count}", members, "group"))
    else:
        rows.append((f"{module} x{count}" if count > 1 else module, [module], "unit"))
rows += [(CLOCK_TREE, [CLOCK_TREE], "unit"), (TOP, [TOP], "unit")]
units = [members[0] for _, members, level in rows if level == "unit"]
if set(unit.values()) - set(units):
    stop(f"cells went to no row: {sorted(set(unit.values()) - set(units))}")

macro_names = [name for name in instances if kinds[name] == "macro"]

results = []
for label, report_path, report, power_mw, macro_mw, span, periods, table in windows:
    unknown = [name for name in table if name not in instances and not PHYSICAL.match(table[name][0])]
    if unknown:
        stop(f"{unknown[0]} of the {label} table is not in {arguments.netlist}")
    absent = [name for name in instances if name not in table]
    if absent:
        stop(f"{absent[0]} is not in the {label} table: is it cut short or from another layout?")
    mismatched = [name for name in instances if table[name][0] != instances[name][0]]
    if mismatched:
        stop(f"{mismatched[0]} is a {table[mismatched[0]][0]} in the {label} table and a "
             f"{instances[mismatched[0]][0]} in the netlist")

    # The register files have no power data in their Liberty. Sign-off adds a
    # fixed figure to each, which its macro figure holds with their pin power.
    macro_pins_mw = sum(sum(table[name][1:]) for name in macro_names) * 1e3
    fixed_mw = (macro_mw - macro_pins_mw) / len(macro_names) if macro_names else 0.0

    split = {name: dict.fromkeys(CLASSES, 0.0) for name in units}
    physical = 0
    for name, (cell, dynamic, leakage) in table.items():
        if name not in instances:
            if dynamic:
                stop(f"{name} ({cell}) is not in the netlist but has dynamic power in the {label} table")
            physical += 1
            split[TOP]["leakage"] += leakage * 1e3
            continue
        row = split[unit[name]]
        row["leakage"] += leakage * 1e3
        if name in clock_cells:
            row["clock"] += dynamic * 1e3
        elif kinds[name] in ("flip_flop", "latch"):
            row["registers"] += dynamic * 1e3
        elif kinds[name] == "macro":
            row["register_files"] += dynamic * 1e3 + fixed_mw
        else:
            row["logic"] += dynamic * 1e3
    results.append({"label": label, "report_path": report_path, "figures": report["figures"],
                    "power_mw": power_mw, "span": span, "periods": periods, "split": split, "fixed_mw": fixed_mw,
                    "macro_pins_mw": macro_pins_mw, "physical": physical})


# clock pin energy of each register cell

period_ns = {}
for port in CLOCK_PORTS:
    values = {result["periods"].get(port) for result in results}
    if len(values) != 1 or None in values:
        stop(f"the power checks give no single period of {port}: {sorted(map(str, values))}")
    period_ns[port] = values.pop()

register_cells = sorted({cell for name, (cell, _) in instances.items() if kinds[name] in ("flip_flop", "latch")})
pin_energy = {}
for cell in register_cells:
    try:
        pin_energy[cell] = clock_pin_energy(cell, arguments.clock_slew_ps)
    except (ValueError, KeyError, IndexError) as error:
        stop(f"cannot find the clock pin energy of {cell}: {error}")

flip_flops = collections.Counter()
latches = collections.Counter()
clock_pin_mw = collections.Counter()
for name, (cell, pins) in instances.items():
    if kinds[name] == "latch":
        latches[unit[name]] += 1
    if kinds[name] != "flip_flop":
        continue
    flip_flops[unit[name]] += 1
    energies, _, clock = pin_energy[cell]
    clock_net = dict(pins).get(clock)
    if clock_net not in clock_root:
        stop(f"the clock pin of {name} is not on a clock net")
    clock_pin_mw[unit[name]] += sum(energies.values()) / (period_ns[clock_root[clock_net]] * 1e-9) * 1e3


# report

def add(table, members, key=None):
    if key is None:
        return sum(table[member] for member in members)
    return sum(table[member][key] for member in members)


failed = False
lines = []
for result in results:
    split = result["split"]
    print(f"Power of sie by unit, {result['label']} window, mW ({result['report_path']})")
    print(result["span"])
    print()
    print(f"{'unit':24}" + "".join(f"{heading:>11}" for heading in HEADINGS))
    for title, members, level in rows + [("total", units, "total")]:
        values = [add(split, members, key) for key in CLASSES]
        values.append(sum(values))
        indent = "  " if level == "group" else ""
        print(f"{indent + title:24}" + "".join(f"{value:11.3f}" for value in values))
        lines.append([result["label"], title, level] + [f"{value:.4f}" for value in values] +
                     [add(flip_flops, members), add(latches, members), f"{add(clock_pin_mw, members):.4f}"])
    difference = values[-1] - result["power_mw"]
    print()
    print(f"sign-off power {result['power_mw']:.3f} mW, sum of the table {values[-1]:.3f} mW, "
          f"difference {difference:+.3f} mW")
    print(f"register files: {len(macro_names)} at {result['fixed_mw']:.3f} mW each, fixed by sign-off, "
          f"and {result['macro_pins_mw']:.3f} mW of switching on their outputs")
    figures = result["figures"]
    print("sign-off's own groups, leakage included: " + ", ".join(
        f"{key} {figures[f'{key}_power_mw']:.3f}" for key in ("clock", "sequential", "combinational", "macro")
        if f"{key}_power_mw" in figures))
    if abs(difference) > arguments.tolerance_mw:
        print(f"FAIL: the {result['label']} table differs from sign-off by more than {arguments.tolerance_mw} mW")
        failed = True
    print()

gates = sum(1 for name in clock_cells if kinds[name] == "clock_gate")
print("Classes")
print("clock      internal and switching power of the cells that drive a net traced from "
      f"{' and '.join(CLOCK_PORTS)} through buffers, inverters and the clock input of clock gates "
      f"({len(clock_cells)} cells, {gates} of them clock gates, the rest tree and register file clock buffers)")
print("registers  internal and switching power of the flip-flops and latches, clock pins included")
print("logic      internal and switching power of every other cell, fillers and taps aside")
print("reg files  the macros at the fixed figure that sign-off adds, and the switching of their outputs")
print("leakage    leakage of every cell, kept apart so that the other classes are dynamic power only")
print()
print("Units")
print("Cells named under a unit's instance (u_input, gen_lane[i].u_hash_lane, gen_lane[i].u_stager_lane, "
      "gen_probe[i].u_probe_pipeline and so on) belong to it. Clock cells with no such name form the clock tree. "
      "Buffer trees on the ports, registers outside the units and logic that reaches no unit form the top. "
      "Other logic, which synthesis leaves unnamed, goes to the unit whose registers, register files or "
      "clock gates its outputs reach, weighted by sink pins.")
print(f"{len(logic)} logic cells placed by their fanout, {shared} of them shared between units "
      f"(given to the larger share), {unreached} reaching no unit.")
if hierarchy_to_top:
    print("named instances outside the units, in the top: " +
          ", ".join(f"{prefix} ({count})" for prefix, count in sorted(hierarchy_to_top.items())))
print(f"{results[0]['physical']} fillers and taps are in the tables but not in the netlist, "
      "and draw leakage only.")
print()

print(f"Flip-flops by unit, and their clock pins if clocked every cycle "
      f"({CLOCK_PORTS[0]} {period_ns[CLOCK_PORTS[0]] * 1e3:g} ps, {CLOCK_PORTS[1]} "
      f"{period_ns[CLOCK_PORTS[1]] * 1e3:g} ps)")
print()
print(f"{'unit':24}{'flip-flops':>11}{'latches':>9}{'clock pins':>13}" +
      "".join(f"{'share ' + result['label']:>18}" for result in results))
for title, members, level in rows + [("total", units, "total")]:
    shares = []
    for result in results:
        registers_mw = add(result["split"], members, "registers")
        share = add(clock_pin_mw, members) / registers_mw if registers_mw >= 0.001 else None
        shares.append("-" if share is None else ">999%" if share > 9.99 else f"{100 * share:.0f}%")
    indent = "  " if level == "group" else ""
    print(f"{indent + title:24}{add(flip_flops, members):11d}{add(latches, members):9d}"
          f"{add(clock_pin_mw, members):10.3f} mW" + "".join(f"{share:>18}" for share in shares))
print()
print("The share is the clock pins' figure over the unit's register power in that window. "
      "It is above 100% where clock gates were off for part of the window.")
print()

period_ps = period_ns[CLOCK_PORTS[0]] * 1e3
print(f"Clock pin energy per register cell, TT, clock slew {arguments.clock_slew_ps:g} ps, "
      "output held (data equal to the output, scan enable low, set and reset off)")
print()
print(f"{'cell':24}{'count':>7}{'rise fJ':>9}{'fall fJ':>9}{'cycle fJ':>10}{'of it VDD':>11}"
      f"{f'uW at {period_ps:g} ps':>17}  library")
for cell in register_cells:
    energies, library, _ = pin_energy[cell]
    rise = sum(value for (table, _), value in energies.items() if table == "rise_power") * 1e15
    fall = sum(value for (table, _), value in energies.items() if table == "fall_power") * 1e15
    vdd = sum(value for (_, rail), value in energies.items() if rail == "VDD") * 1e15
    count = sum(1 for used, _ in instances.values() if used == cell)
    print(f"{cell:24}{count:7d}{rise:9.3f}{fall:9.3f}{rise + fall:10.3f}{vdd:11.3f}"
          f"{(rise + fall) * 1e-15 / (period_ps * 1e-12) * 1e6:17.3f}  {library}")
print()
print("The cycle energy adds the VDD and VSS groups of the clock pin, as the power check does.")

if arguments.csv:
    try:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["window", "unit", "level"] + [f"{key}_mw" for key in CLASSES] +
                            ["total_mw", "flip_flops", "latches", "clock_pins_mw"])
            writer.writerows(lines)
    except OSError as error:
        stop(f"cannot write {arguments.csv}: {error}")

sys.exit(1 if failed else 0)
