#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

FIELDS = ["instance", "cell", "function", "island", "x_um", "y_um", "orient", "tie"]
TIE_VALUES = {"tie_lo": "0", "tie_hi": "1"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MICRONS = re.compile(r"-?\d+\.\d{3}")
PLACEMENTS = {"FIXED", "PLACED", "COVER", "UNPLACED"}
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
                "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "SLOTS"}
DEF_ESCAPE = re.compile(r"\\(.)")
QUOTED = re.compile(r'"(?:\\.|[^"\\])*"')

parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True, help="spares.csv written by the placement stage")
parser.add_argument("--def", dest="layout", required=True, help="DEF of the final layout")
parser.add_argument("--netlist", required=True, help="Verilog netlist of the final layout")
parser.add_argument("--islands", required=True, help="the island table that the placement stage read")
parser.add_argument("--mix", required=True, help="the mix of one island that the placement stage read")
parser.add_argument("--liberty-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM",
                    help="cell Liberty files (.lib or .lib.gz), read for pin directions")
arguments = parser.parse_args()

problems = []


def fail(text):
    problems.append(f"FAIL {text}")


def pin_names(members):
    return [f"{name}/{pin}" for name, pin in members]


def describe(items):
    shown = ", ".join(items[:3])
    return shown if len(items) <= 3 else f"{shown} and {len(items) - 3} more"


class View:
    def __init__(self, label):
        self.label = label
        self.complete = True
        self.design = None
        self.units = None
        self.masters = {}
        self.places = {}
        self.pins = {}
        self.members = {}
        self.ports = {}

    def connect(self, instance, pin, net, where):
        pins = self.pins.setdefault(instance, {})
        if pin in pins:
            fail(f"{where}: {instance} pin {pin} is on nets {pins[pin]} and {net}")
        pins[pin] = net

    def others(self, net, instance, pin):
        if isinstance(net, Constant):
            return [], [f"constant {net}"]
        loads = [member for member in self.members.get(net, []) if member != (instance, pin)]
        return loads, self.ports.get(net, [])


class Constant(str):
    pass


# inserted list

def row_problem(row):
    if len(row) != len(FIELDS):
        return f"has {len(row)} fields, not {len(FIELDS)}"
    entry = dict(zip(FIELDS, row))
    blank = [field for field in FIELDS if not entry[field] or entry[field] != entry[field].strip()]
    if blank:
        return f"has an empty or padded {', '.join(blank)}"
    instance, function, island, tie = entry["instance"], entry["function"], entry["island"], entry["tie"]
    if not re.fullmatch(r"\w+", island):
        return f"island {island!r} is not a plain name"
    if function in TIE_VALUES:
        if instance != f"spare_{island}_{function}":
            return f"{function} cell {instance} is not named spare_{island}_{function}"
        if tie != "-":
            return f"tie cell {instance} has tie {tie}, not -"
    else:
        if not re.fullmatch(rf"spare_{re.escape(island)}_\d+", instance):
            return f"spare {instance} is not named spare_{island}_<index>"
        if tie not in (f"spare_{island}_tie_lo", f"spare_{island}_tie_hi"):
            return f"spare {instance} is tied to {tie}, not to a tie cell of island {island}"
    for axis in ("x_um", "y_um"):
        if not MICRONS.fullmatch(entry[axis]):
            return f"{axis} {entry[axis]!r} is not in microns with 3 decimals"
    if entry["orient"] not in ORIENTS:
        return f"orientation {entry['orient']!r} is not a DEF orientation"
    return None


def read_list(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None:
                fail(f"{path}: the list is empty")
                return rows
            if header != FIELDS:
                fail(f"{path} line 1: header {','.join(header)} is not {','.join(FIELDS)}")
                return rows
            for row in reader:
                problem = row_problem(row)
                if problem:
                    fail(f"{path} line {reader.line_num}: malformed row, {problem}")
                elif row[0] in rows:
                    fail(f"{path} line {reader.line_num}: {row[0]} is listed twice")
                else:
                    rows[row[0]] = dict(zip(FIELDS, row))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"{path}: cannot read the list ({error})")
        return {}
    if not any(row["function"] not in TIE_VALUES for row in rows.values()):
        fail(f"{path}: the list holds no spare cell")
    for name, row in rows.items():
        if row["function"] not in TIE_VALUES and row["tie"] not in rows:
            fail(f"{path}: {name} is tied to {row['tie']}, which the list does not hold")
    return rows


# cell library

CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
LIBERTY_ITEM = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{'
                          r'|(\w+)\s*:\s*("(?:\\.|[^"\\])*"|[^;{}]*?)\s*;|([{}])', re.S)
SIGNAL = re.compile(r"(!\s*)?([A-Za-z_]\w*)(\s*')?")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.held = {}
        self.constants = {}

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


def parse_cell(name, text, start):
    cell = Cell(name)
    groups = []
    for match in LIBERTY_ITEM.finditer(text, start):
        group, names, attribute, value, brace = match.groups()
        if group:
            groups.append((group, [item.strip().strip('"') for item in names.split(",")]))
        elif brace == "{":
            groups.append(("", []))
        elif brace == "}":
            if not groups:
                return cell
            groups.pop()
        elif attribute and len(groups) == 1:
            kind, members = groups[0]
            value = value.strip('"')
            if kind == "pin" and attribute == "direction":
                cell.pins.update((member, value) for member in members)
            elif kind == "pin" and attribute == "function" and value in ("0", "1"):
                cell.constants.update((member, value) for member in members)
            elif kind in ("ff", "ff_bank") and attribute == "clocked_on":
                cell.clocks.update(signal for _, signal, _ in SIGNAL.findall(value))
            elif kind in ("ff", "ff_bank", "latch", "latch_bank") and attribute in ("clear", "preset"):
                # an active-low set or reset is held inactive by the island's tie_hi cell
                for negated, signal, primed in SIGNAL.findall(value):
                    cell.held[signal] = "tie_hi" if negated or primed else "tie_lo"
    return None


def read_liberty(directory, wanted):
    cells = {}
    try:
        files = sorted(path for path in Path(directory).iterdir() if path.name.endswith((".lib", ".lib.gz")))
    except OSError as error:
        fail(f"{directory}: cannot read the Liberty folder ({error.strerror})")
        return cells
    # pin directions are the same at every corner, so typical files go first and the search
    # stops once every cell is found
    files.sort(key=lambda path: "_TT_" not in path.name)
    for path in files:
        if wanted <= cells.keys():
            break
        try:
            with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as handle:
                text = handle.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            fail(f"{path}: cannot read ({error})")
            continue
        if not any(name in text for name in wanted - cells.keys()):
            continue
        for match in CELL_HEADER.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cell = parse_cell(name, text, match.end())
                if cell is None or not cell.pins:
                    fail(f"{path}: cell {name} cannot be parsed")
                else:
                    cells[name] = cell
    for name in sorted(wanted - cells.keys()):
        fail(f"{name}: no Liberty cell in {directory}")
    return cells


# final DEF

def def_name(word):
    return DEF_ESCAPE.sub(r"\1", word) if "\\" in word else word


def add_component(view, words, where):
    if len(words) < 3 or words[0] != "-":
        fail(f"{where}: cannot parse the component statement {' '.join(words[:4])}")
        view.complete = False
        return
    if not words[1].startswith("spare_"):
        return
    name = def_name(words[1])
    if name in view.masters:
        fail(f"{where}: {name} is placed twice")
    view.masters[name] = words[2]
    for index, word in enumerate(words[:-1]):
        if word != "+" or words[index + 1] not in PLACEMENTS:
            continue
        status = words[index + 1]
        if status == "UNPLACED":
            view.places[name] = (status, None, None, None)
            return
        place = words[index + 2:index + 7]
        if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
            break
        try:
            view.places[name] = (status, int(place[1]), int(place[2]), place[4])
        except ValueError:
            break
        return
    fail(f"{where}: cannot parse the placement of {name}")


def read_components(view, lines, declared, path):
    count = 0
    pending = []
    start = None
    for number, line in lines:
        words = line.split()
        if not pending and words[:2] == ["END", "COMPONENTS"]:
            if count != declared:
                fail(f"{path} line {number}: {count} components, the header declares {declared}")
                view.complete = False
            return
        if words and not pending:
            start = number
        while ";" in words:
            end = words.index(";")
            add_component(view, pending + words[:end], f"{path} line {start}")
            count += 1
            pending, words, start = [], words[end + 1:], number
        pending += words
    fail(f"{path}: COMPONENTS has no END")
    view.complete = False


def add_net(view, net, connections, where):
    if not any(name.startswith("spare_") for name, _ in connections):
        return
    net = def_name(net)
    members = []
    for name, pin in connections:
        name, pin = def_name(name), def_name(pin)
        if name == "PIN":
            view.ports.setdefault(net, []).append(f"port {pin}")
            continue
        members.append((name, pin))
        if name.startswith("spare_"):
            view.connect(name, pin, net, where)
    view.members[net] = members


def read_nets(view, lines, declared, path):
    count = 0
    state = "between"
    net, connections, component, start = None, [], None, None
    for number, line in lines:
        if state == "tail":
            if ";" not in line:
                continue
            if '"' in line:
                line = QUOTED.sub(" ", line)
        for word in line.split():
            if state == "tail":
                if word != ";":
                    continue
                state = "between"
                add_net(view, net, connections, f"{path} line {start}")
                count += 1
            elif state == "between":
                if word == "END":
                    state = "end"
                elif word == "-":
                    state, connections, start = "name", [], number
                else:
                    break
            elif state == "end":
                if word != "NETS":
                    break
                if count != declared:
                    fail(f"{path} line {number}: {count} nets, the header declares {declared}")
                    view.complete = False
                return
            elif state == "name":
                net, state = word, "header"
            elif state == "header":
                if word == "(":
                    state = "component"
                elif word == "+":
                    state = "tail"
                elif word == ";":
                    state = "between"
                    add_net(view, net, connections, f"{path} line {start}")
                    count += 1
                else:
                    break
            elif state == "component":
                if word == "*":
                    break
                component, state = word, "pin"
            elif state == "pin":
                connections.append((component, word))
                state = "close"
            elif state == "close":
                if word == ")":
                    state = "header"
                elif word == "+":
                    state = "synthesized"
                else:
                    break
            elif state == "synthesized":
                if word != "SYNTHESIZED":
                    break
                state = "close"
        else:
            continue
        subject = f"net {def_name(net)}" if state != "between" else " ".join(line.split()[:3])
        fail(f"{path} line {number}: cannot parse the NETS statement at {subject}")
        view.complete = False
        return
    fail(f"{path}: NETS has no END")
    view.complete = False


def read_def(path):
    view = View("DEF")
    seen = set()
    try:
        with open(path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "END" and words[1:2] == ["DESIGN"]:
                    seen.add("END DESIGN")
                    break
                if keyword in ("DESIGN", "UNITS", "COMPONENTS", "NETS"):
                    seen.add(keyword)
                if keyword == "DESIGN" and len(words) >= 2:
                    view.design = words[1]
                elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and words[3:4] and words[3].isdigit():
                    view.units = int(words[3])
                elif keyword in ("COMPONENTS", "NETS"):
                    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"{path} line {number}: cannot parse the {keyword} header")
                        view.complete = False
                        return view
                    reader = read_components if keyword == "COMPONENTS" else read_nets
                    reader(view, lines, int(words[1]), path)
                    if not view.complete:
                        return view
                elif keyword in DEF_SECTIONS:
                    for _, inner in lines:
                        if inner.split()[:2] == ["END", keyword]:
                            break
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: cannot read the DEF ({error})")
        view.complete = False
        return view
    for keyword in ("DESIGN", "UNITS", "COMPONENTS", "NETS", "END DESIGN"):
        if keyword not in seen:
            fail(f"{path}: no {keyword} statement")
            view.complete = False
    if view.units is None and "UNITS" in seen:
        fail(f"{path}: cannot parse the UNITS statement")
        view.complete = False
    return view


# final netlist

VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*"
                           r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.vectors = {}
        self.ports = set()
        self.assigned = set()
        self.spares = {}
        self.members = {}


def identifier(token):
    if token[0] == "\\":
        return token[1:]
    if not (token[0].isalpha() or token[0] == "_"):
        raise ParseError
    return token


def bit_range(tokens, position):
    if position == len(tokens) or tokens[position] != "[":
        return None, position
    high = int(tokens[position + 1])
    if tokens[position + 2] == ":":
        low = int(tokens[position + 3])
        position += 4
    else:
        low = high
        position += 2
    if tokens[position] != "]":
        raise ParseError
    return (high, low), position + 1


def bits(name, span):
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        collected = []
        position += 1
        while True:
            part, position = expression(module, tokens, position)
            collected += part
            if tokens[position] == "}":
                return collected, position + 1
            if tokens[position] != ",":
                raise ParseError
            position += 1
    if token[0].isdigit() or token[0] == "'":
        if tokens[position + 1:position + 2] == ["{"]:
            raise ParseError
        return [Constant(token)], position + 1
    name = identifier(token)
    span, position = bit_range(tokens, position + 1)
    if span is None:
        span = module.vectors.get(name)
        return ([name] if span is None else bits(name, span)), position
    return bits(name, span), position


def declaration(module, words):
    position = 1
    while words[position] in ("wire", "reg", "signed", "tri"):
        position += 1
    span, position = bit_range(words, position)
    while position < len(words):
        name = identifier(words[position])
        if span is not None:
            module.vectors[name] = span
        position += 1
        if words[0] in ("input", "output", "inout"):
            module.ports.update([name] if span is None else bits(name, span))
        if position < len(words) and words[position] == "=":
            driven, position = expression(module, words, position + 1)
            module.assigned.update(driven + ([name] if span is None else bits(name, span)))
        if position < len(words):
            if words[position] != ",":
                raise ParseError
            position += 1


def assignment(module, words):
    position = 1
    while position < len(words):
        target, position = expression(module, words, position)
        if words[position] != "=":
            raise ParseError
        source, position = expression(module, words, position + 1)
        module.assigned.update(target + source)
        if position < len(words):
            if words[position] != ",":
                raise ParseError
            position += 1


def instance(module, words):
    cell = identifier(words[0])
    position = 1
    if words[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            position += 1
            if depth == 0:
                break
    while position < len(words):
        name = identifier(words[position])
        span, position = bit_range(words, position + 1)
        if span is not None or words[position] != "(":
            raise ParseError
        position += 1
        pins = {}
        while words[position] != ")":
            if words[position] != ".":
                raise ParseError
            pin = identifier(words[position + 1])
            if words[position + 2] != "(":
                raise ParseError
            position += 3
            nets = []
            if words[position] != ")":
                nets, position = expression(module, words, position)
            if words[position] != ")":
                raise ParseError
            position += 1
            if pin in pins:
                raise ParseError
            pins[pin] = nets
            for net in nets:
                if not isinstance(net, Constant):
                    module.members.setdefault(net, []).append((name, pin))
            if words[position] == ",":
                position += 1
        position += 1
        if name.startswith("spare_"):
            if name in module.spares:
                raise ParseError
            module.spares[name] = (cell, pins)
        if position < len(words):
            if words[position] != ",":
                raise ParseError
            position += 1


def module_header(module, words):
    if len(words) == 2:
        return
    if words[2] != "(" or words[-1] != ")":
        raise ParseError
    position, span = 3, None
    while position < len(words) - 1:
        word = words[position]
        if word in ("input", "output", "inout"):
            span = None
            position += 1
        elif word in ("wire", "reg", "signed", ","):
            position += 1
        elif word == "[":
            span, position = bit_range(words, position)
        else:
            name = identifier(word)
            if span is not None:
                module.vectors[name] = span
            module.ports.update([name] if span is None else bits(name, span))
            position += 1


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: cannot read the netlist ({error})")
        return {}
    modules = {}
    module = None
    words = []
    for token in VERILOG_TOKEN.findall(text):
        if token[0] in "/(" and token[:2] in ("//", "/*", "(*"):
            continue
        if token == ";":
            try:
                if module is None:
                    if words[0] != "module":
                        raise ParseError
                    module = Module(identifier(words[1]))
                    module_header(module, words)
                    if module.name in modules:
                        raise ParseError
                    modules[module.name] = module
                elif words[0] in DECLARATIONS:
                    declaration(module, words)
                elif words[0] == "assign":
                    assignment(module, words)
                else:
                    instance(module, words)
            except (ParseError, IndexError, ValueError):
                fail(f"{path}: cannot parse the statement {' '.join(words[:8])}")
                return {}
            words = []
        elif token == "endmodule" and not words and module is not None:
            module = None
        else:
            words.append(token)
    if module is not None or words:
        fail(f"{path}: the netlist ends inside {'module ' + module.name if module else 'a statement'}")
        return {}
    if not modules:
        fail(f"{path}: the netlist holds no module")
    return modules


def netlist_view(modules, design, path):
    view = View("netlist")
    if not modules:
        view.complete = False
        return view
    top = modules.get(design) or (next(iter(modules.values())) if len(modules) == 1 else None)
    if top is None:
        fail(f"{path}: no module {design}, the DEF's design")
        view.complete = False
        return view
    for name, (cell, pins) in top.spares.items():
        view.masters[name] = cell
        for pin, nets in pins.items():
            if not nets:
                continue
            if len(nets) > 1:
                fail(f"{path}: {name} pin {pin} is on {len(nets)} bits")
                continue
            net = nets[0]
            view.connect(name, pin, net, path)
            if not isinstance(net, Constant):
                view.members[net] = top.members.get(net, [])
                ports = ["port " + net] if net in top.ports else []
                if net in top.assigned:
                    ports.append("an assign")
                if ports:
                    view.ports[net] = ports
    return view


# checks

def check_spare(view, name, row, rows, cells, cell):
    pins = view.pins.get(name, {})
    for pin in sorted(pins.keys() - cell.pins.keys()):
        fail(f"{name}: the {view.label} connects pin {pin}, which {cell.name} does not have")
    for pin, direction in sorted(cell.pins.items()):
        net = pins.get(pin)
        if direction in ("output", "inout"):
            loads, ports = view.others(net, name, pin) if net is not None else ([], [])
            if loads or ports:
                fail(f"{name} pin {pin}: the output is connected to {describe(pin_names(loads) + ports)} "
                     f"on net {net} in the {view.label}")
            continue
        if direction != "input":
            continue
        if pin in cell.clocks:
            if net is None or isinstance(net, Constant):
                fail(f"{name} pin {pin}: the flip-flop clock is on no net in the {view.label}")
            elif any(member[0].startswith("spare_") and member[0].endswith(("_tie_lo", "_tie_hi"))
                     for member in view.members.get(net, [])):
                fail(f"{name} pin {pin}: the flip-flop clock is on tie net {net} in the {view.label}")
            continue
        held = cell.held.get(pin)
        tie = f"spare_{row['island']}_{held}" if held else row["tie"]
        tie_cell = cells.get(rows[tie]["cell"]) if tie in rows else None
        tie_pins = tie_cell.outputs() if tie_cell else []
        if net is None:
            fail(f"{name} pin {pin}: unconnected in the {view.label}, expected on {tie}")
        elif not any((tie, tie_pin) in view.members.get(net, []) for tie_pin in tie_pins):
            fail(f"{name} pin {pin}: on net {net} in the {view.label}, which {tie} does not drive")


def tie_cell(row, cell):
    outputs = cell.outputs()
    return len(outputs) == 1 and cell.constants.get(outputs[0]) == TIE_VALUES[row["function"]]


def check_tie(view, name, row, rows, cell):
    if not tie_cell(row, cell):
        return
    outputs = cell.outputs()
    pins = view.pins.get(name, {})
    for pin in sorted(pins.keys() - {outputs[0]}):
        fail(f"{name}: the {view.label} connects pin {pin}, which {cell.name} does not have")
    net = pins.get(outputs[0])
    if net is None:
        return
    island = {spare for spare, entry in rows.items()
              if entry["island"] == row["island"] and entry["function"] not in TIE_VALUES}
    loads, ports = view.others(net, name, outputs[0])
    strays = pin_names(load for load in loads if load[0] not in island) + ports
    if strays:
        fail(f"{name}: net {net} in the {view.label} also reaches {describe(strays)}, "
             f"outside island {row['island']}'s spares")


def check_view(view, rows, cells):
    for name, row in rows.items():
        master = view.masters.get(name)
        if master is None:
            fail(f"{name} is missing from the {view.label}")
            continue
        if master != row["cell"]:
            fail(f"{name} is {master} in the {view.label}, listed as {row['cell']}")
            continue
        cell = cells.get(master)
        if cell is None:
            continue
        if row["function"] in TIE_VALUES:
            check_tie(view, name, row, rows, cell)
        else:
            check_spare(view, name, row, rows, cells, cell)
    for name in sorted(view.masters.keys() - rows.keys()):
        fail(f"{name} ({view.masters[name]}) is in the {view.label} but not in the list")


def check_places(view, rows):
    for name, row in rows.items():
        if name not in view.masters or view.masters[name] != row["cell"]:
            continue
        if name not in view.places:
            fail(f"{name} has no placement in the DEF")
            continue
        status, x, y, orient = view.places[name]
        if status != "FIXED":
            fail(f"{name} is {status} in the DEF, not FIXED")
        if status == "UNPLACED":
            continue
        placed = (Decimal(x) / view.units, Decimal(y) / view.units)
        listed = (Decimal(row["x_um"]), Decimal(row["y_um"]))
        if placed != listed or orient != row["orient"]:
            fail(f"{name} is at ({placed[0]:.3f}, {placed[1]:.3f}) {orient} in the DEF, "
                 f"listed at ({row['x_um']}, {row['y_um']}) {row['orient']}")


def check_plan(rows, islands_path, mix_path):
    # every island of the table holds exactly the mix and one tie cell of each kind
    try:
        with open(islands_path, newline="") as handle:
            planned = {row["island"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
        with open(mix_path, newline="") as handle:
            mix = Counter({row["cell"]: int(row["count"]) for row in csv.DictReader(handle)})
    except (OSError, KeyError, ValueError, csv.Error) as error:
        fail(f"cannot read the island table or the mix ({error})")
        return
    if not planned or not mix:
        fail(f"{islands_path} or {mix_path} is empty")
        return
    held = {}
    for row in rows.values():
        held.setdefault(row["island"], Counter())[row["cell"] if row["function"] not in TIE_VALUES else row["function"]] += 1
    for island in sorted(planned - set(held)):
        fail(f"island {island} of the table has no spares in the list")
    for island in sorted(set(held) - planned):
        fail(f"island {island} of the list is not in the table")
    for island in sorted(planned & set(held)):
        cells = held[island]
        expected = mix + Counter({"tie_lo": 1, "tie_hi": 1})
        if cells != expected:
            missing = expected - cells
            extra = cells - expected
            fail(f"island {island} holds {sum(cells.values())} cells, not the mix"
                 f"{': missing ' + ', '.join(sorted(missing)) if missing else ''}"
                 f"{'; extra ' + ', '.join(sorted(extra)) if extra else ''}")


rows = read_list(arguments.list)
check_plan(rows, arguments.islands, arguments.mix)
layout = read_def(arguments.layout)
netlist = netlist_view(read_netlist(arguments.netlist), layout.design, arguments.netlist)
cells = read_liberty(arguments.liberty_dir, {row["cell"] for row in rows.values()})
for name, row in rows.items():
    if row["function"] in TIE_VALUES and row["cell"] in cells and not tie_cell(row, cells[row["cell"]]):
        fail(f"{name}: {row['cell']} is not a {row['function']} cell")

for view in (layout, netlist):
    if view.complete:
        check_view(view, rows, cells)
if layout.complete:
    check_places(layout, rows)

if problems:
    print("\n".join(problems))
    sys.exit(1)

spares = [row for row in rows.values() if row["function"] not in TIE_VALUES]
functions = Counter(row["function"] for row in spares)
islands = {row["island"] for row in rows.values()}
print(f"spares: {len(spares)} cells in {len(islands)} islands and {len(rows) - len(spares)} tie cells as inserted "
      f"({', '.join(f'{function} {count}' for function, count in sorted(functions.items()))})")
