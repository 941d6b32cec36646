#!/usr/bin/env python3
"""Prove a sample of the faults that test generation calls undetectable.

Each sampled fault is checked by a combinational equivalence check of the
single-frame capture model of the netlist against a copy holding the fault.
The model cuts every flop, latch and register file: present states and read
data are free inputs, and next states, register file input pins and output
ports are compared. Every input port is free, the scan, mode and reset pins
included.

A clock is a Boolean that says whether its net pulses in the capture. A tree
buffer or inverter passes it, a clock gate passes it where ENA or SE is high,
and a stuck-at of either value on a tree pin or net stops it, because a
constant net has no edge. A flop without a pulse keeps its state.

A lockup latch (transparent while its clock is low, feeding only flop data
pins) is a wire from D to Q: every edge that samples it finds it transparent
since the last falling edge, so its state after a capture is never seen and
no clock gate enable changes what it passes. For a stuck-at on a clock pin or
net, the pulse at each lockup latch it reaches is compared too, since a clock
stuck at the opaque level stops the latch from following D. A clock stuck at
the transparent level is harmless but also shows as a difference, so such a
fault can only fail to prove.

Flops whose state reaches no compared point in any number of captures (the
unused spare flops, whose outputs are open) have no next state in the model,
since nothing can ever see it.
"""
import argparse
import concurrent.futures
import csv
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

REASONS = ("unused", "tied", "tie-blocked", "redundant")
CELL = re.compile(r"(?:^|\n)\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN_GROUP = re.compile(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
STATE_GROUP = re.compile(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
ICG_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"


class Expression:
    """A Liberty function, parsed into nested tuples."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"unparsed function {text!r}")
        self.position = 0
        self.tree = self.disjunction()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def conjunction(self):
        terms = [self.unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("~", [self.unary()])
        token = self.take()
        if token == "(":
            node = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", token)
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r}")
        while self.peek() == "'":
            self.take()
            node = ("~", [node])
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1]))

    def verilog(self, value, node=None):
        """Verilog text, with value(pin) giving each pin's operand."""
        node = self.tree if node is None else node
        if node[0] == "pin":
            return value(node[1])
        if node[0] == "const":
            return f"1'b{node[1]}"
        if node[0] == "~":
            return f"~({self.verilog(value, node[1][0])})"
        return "(" + f" {node[0]} ".join(self.verilog(value, child) for child in node[1]) + ")"


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.inputs, self.outputs, self.functions, self.buses = [], [], {}, {}
        starts = list(PIN_GROUP.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            attributes = dict(ATTRIBUTE.findall(body[:body.find("timing") if "timing" in body else len(body)]))
            direction = attributes.get("direction")
            pin = match.group(2)
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs.append(pin)
                if "function" in attributes:
                    self.functions[pin] = Expression(attributes["function"].strip('"'))
            else:
                continue
            if match.group(1) == "bus":
                self.buses[pin] = direction
        self.state = None
        for kind, first, second, body in STATE_GROUP.findall(text):
            attributes = {key: value.strip('"') for key, value in ATTRIBUTE.findall(body)}
            self.state = (kind, first, second, attributes)
        self.gate = "clock_gating_integrated_cell" in text
        if self.gate:
            table = re.search(r"table\s*:\s*\"([^\"]*)\"", text)
            found = re.sub(r"[\s\\]", "", table.group(1)) if table else ""
            if found != ICG_TABLE or "latch_posedge_precontrol" not in text:
                raise ValueError(f"{name}: clock gate of another kind")
        if self.state:
            self.kind = self.state[0]
        elif self.gate:
            self.kind = "gate"
        elif self.outputs and all(pin in self.functions for pin in self.outputs):
            self.kind = "logic"
        else:
            self.kind = "macro"

    def next_state(self, operand):
        """Verilog of the stored variable after the capture; operand(pin) gives a
        data pin, operand('pulse') the clock pulse and operand('state') the
        present variable."""
        kind, _, _, attributes = self.state
        state = operand("state")
        if kind == "ff":
            clock = attributes["clocked_on"]
            data = Expression(attributes["next_state"]).verilog(operand)
        else:
            clock = attributes["enable"]
            data = Expression(attributes["data_in"]).verilog(operand)
        if Expression(clock).names() != {"CLK"}:
            raise ValueError(f"{self.name}: clocked by {clock}")
        value = f"({operand('pulse')} ? {data} : {state})"
        preset = attributes.get("preset")
        clear = attributes.get("clear")
        if preset:
            value = f"({Expression(preset).verilog(operand)} ? 1'b1 : {value})"
        if clear:
            value = f"({Expression(clear).verilog(operand)} ? 1'b0 : {value})"
        if preset and clear:
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"))
            if both is None:
                raise ValueError(f"{self.name}: clear and preset together")
            value = (f"(({Expression(preset).verilog(operand)}) & ({Expression(clear).verilog(operand)})"
                     f" ? {both} : {value})")
        return value

    def output_polarity(self, pin):
        """True where the output shows the stored variable, False where its inverse."""
        _, first, second, _ = self.state
        if self.functions[pin].tree == ("pin", first):
            return True
        if self.functions[pin].tree == ("pin", second):
            return False
        raise ValueError(f"{self.name}.{pin}: the output is not a stored variable")


def read_liberty(folder, masters):
    paths = sorted(path for path in glob.glob(os.path.join(folder, "*.lib*"))
                   if not re.search(r"_(SS|FF)_", os.path.basename(path)))
    if not paths:
        sys.exit(f"no Liberty files in {folder}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(CELL.finditer(text))
        for index, match in enumerate(starts):
            if match.group(1) in masters and match.group(1) not in cells:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                cells[match.group(1)] = Cell(match.group(1), text[match.end():end])
    missing = sorted(set(masters) - set(cells))
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def net_name(text):
    return text.strip()


class Design:
    def __init__(self, path, liberty_folder):
        text = open(path).read()
        self.ports = {}
        for match in PORT.finditer(text):
            direction, bus, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if bus else [name]
                for bit in bits:
                    self.ports[bit] = direction
        if "inout" in self.ports.values():
            sys.exit(f"{path}: inout ports are not modelled")
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"{path}: only a flat netlist of one module without assign statements is modelled")
        raw = {}
        for master, name, body in INSTANCE.findall(text):
            if master not in KEYWORDS:
                raw[name.lstrip("\\")] = (master, CONNECTION.findall(body))
        if not raw:
            sys.exit(f"{path}: no cells")
        self.library = read_liberty(liberty_folder, {master for master, _ in raw.values()})
        self.cells = {}
        for name, (master, connections) in raw.items():
            cell = self.library[master]
            pins = {}
            for pin, connection in connections:
                if connection.startswith("{"):
                    nets = [net_name(net) for net in connection.strip("{}").split(",")]
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                elif pin in cell.buses:
                    sys.exit(f"{path}: {name}.{pin} is not connected bit by bit")
                elif connection:
                    pins[pin] = net_name(connection)
            if any(re.match(r"\d*'[bh]", net) for net in pins.values()):
                sys.exit(f"{path}: {name} has a constant connection, which is not modelled")
            known = set(cell.inputs) | set(cell.outputs)
            strange = [pin for pin in pins if pin.split("[")[0] not in known]
            if strange:
                sys.exit(f"{path}: {name} ({master}) has no pin {strange[0]}")
            self.cells[name] = (master, pins)

        self.driver, self.loads, self.out_ports = {}, {}, {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.out_ports.setdefault(port, []).append(port)
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.lockups = self.find_lockups()
        self.clock_nets = self.trace_clocks()
        self.observed = self.trace_observed()

    def kind(self, name):
        if name in self.lockups:
            return "lockup"
        return self.library[self.cells[name][0]].kind

    def find_lockups(self):
        """Latches, transparent while their clock is low, that feed only the
        data pins of flops."""
        lockups = set()
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            if cell.kind != "latch" or Expression(cell.state[3]["enable"]).tree != ("~", [("pin", "CLK")]):
                continue
            nets = [pins[pin] for pin in cell.outputs if pin in pins]
            loads = [load for net in nets for load in self.loads.get(net, [])]
            if loads and not any(net in self.out_ports for net in nets) and all(
                    self.library[self.cells[load][0]].kind == "ff" and pin in ("D", "SI") for load, pin in loads):
                lockups.add(name)
        return lockups

    def is_pass(self, name):
        """A buffer or inverter, which passes a clock pulse."""
        cell = self.library[self.cells[name][0]]
        if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return False
        tree = cell.functions[cell.outputs[0]].tree
        return tree == ("pin", cell.inputs[0]) or tree == ("~", [("pin", cell.inputs[0])])

    def output_nets(self, name):
        master, pins = self.cells[name]
        outputs = self.library[master].outputs
        return [net for pin, net in pins.items() if pin.split("[")[0] in outputs]

    def input_nets(self, name):
        master, pins = self.cells[name]
        outputs = self.library[master].outputs
        return [net for pin, net in pins.items() if pin.split("[")[0] not in outputs]

    def trace_clocks(self):
        # the clock ports are the inputs that reach a flop's, latch's, gate's or register file's clock pin
        clock_pins = set()
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            if cell.kind in ("ff", "latch", "gate"):
                clock_pins.add((name, "CLK"))
            elif cell.kind == "macro":
                clock_pins.update((name, pin) for pin in pins if pin in ("rclk", "wclk"))
        roots = set()
        for name, pin in clock_pins:
            net = self.cells[name][1].get(pin)
            while net is not None:
                source = self.driver.get(net)
                if source is None:
                    break
                if source[0] == "port":
                    roots.add(net)
                    break
                if self.is_pass(source[1]):
                    net = self.input_nets(source[1])[0] if self.input_nets(source[1]) else None
                elif self.kind(source[1]) == "gate" and source[2] == "GCLK":
                    net = self.cells[source[1]][1].get("CLK")
                elif self.kind(source[1]) == "logic" and not self.library[self.cells[source[1]][0]].inputs:
                    break
                else:
                    sys.exit(f"clock pin {name}.{pin} is driven by {source[1]}.{source[2]}, which passes no pulse")
        nets, stack = set(), list(roots)
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                if (name, pin) in clock_pins:
                    if self.kind(name) == "gate":
                        stack.extend(self.output_nets(name))
                elif self.is_pass(name):
                    stack.extend(self.output_nets(name))
                else:
                    sys.exit(f"clock net {net} reaches data pin {name}.{pin}")
            if net in self.out_ports:
                sys.exit(f"clock net {net} reaches output port {self.out_ports[net][0]}")
        self.clock_pins = clock_pins
        return nets

    def trace_observed(self):
        """Flops and latches whose state can reach a compared point in any
        number of captures."""
        stack = [net for net in self.out_ports]
        for name, (master, pins) in self.cells.items():
            if self.kind(name) == "macro":
                stack.extend(self.input_nets(name))
        seen, observed = set(), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            name = source[1]
            kind = self.kind(name)
            if kind in ("ff", "latch"):
                observed.add(name)
                stack.extend(self.input_nets(name))
            elif kind in ("logic", "gate"):
                stack.extend(self.input_nets(name))
            elif kind == "lockup" and "D" in self.cells[name][1]:
                stack.append(self.cells[name][1]["D"])
        return observed


class Model:
    """The golden and faulty capture models of one fault, restricted to the
    fault's fanout to the compared points and their support."""

    def __init__(self, design, fault, whole=False):
        self.design = design
        instance, pin, stuck = fault["instance"], fault["pin"], int(fault["stuck"])
        self.stuck = stuck
        self.net_fault = None
        self.pin_fault = None
        self.port_fault = None
        starts = []
        points = []
        if not instance:
            direction = design.ports.get(pin)
            if direction is None:
                raise LookupError(f"no port {pin}")
            if direction == "input":
                self.net_fault = pin
                starts.append(pin)
            else:
                self.port_fault = pin
                points.append(("out", pin))
        else:
            if instance not in design.cells:
                raise LookupError(f"no instance {instance}")
            master, pins = design.cells[instance]
            cell = design.library[master]
            scalar = (pin in cell.inputs or pin in cell.outputs) and pin not in cell.buses
            if not scalar and (pin not in pins or pin.split("[")[0] not in cell.buses):
                raise LookupError(f"no pin {pin} on {instance} ({master})")
            if pin.split("[")[0] in cell.outputs:
                if pin in pins:
                    self.net_fault = pins[pin]
                    starts.append(pins[pin])
            else:
                self.pin_fault = (instance, pin)
                kind = design.kind(instance)
                if kind in ("ff", "latch"):
                    if instance in design.observed:
                        points.append(("next", instance))
                elif kind == "macro":
                    points.append(("macro", instance, pin))
                elif kind == "lockup" and pin == "CLK":
                    points.append(("pulse", instance))
                else:
                    starts.extend(design.output_nets(instance))
        faulted = self.net_fault or (design.cells[instance][1].get(pin) if self.pin_fault else None)
        self.on_clock = faulted in design.clock_nets or self.pin_fault in design.clock_pins

        if whole:
            points = [("out", port) for port in design.out_ports]
            points += [("next", name) for name in sorted(design.observed)]
            points += [("macro", name, pin) for name, (master, pins) in design.cells.items()
                       if design.kind(name) == "macro" for pin in pins
                       if pin.split("[")[0] in design.library[master].inputs]
            if self.on_clock:
                points += [("pulse", name) for name in sorted(design.lockups)]
        else:
            points += self.fanout(starts)
        self.points = sorted(set(points), key=str)
        self.support = self.fanin()

    def fanout(self, starts):
        design = self.design
        points, seen, stack = [], set(), list(starts)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            points.extend(("out", port) for port in design.out_ports.get(net, []))
            for name, pin in design.loads.get(net, []):
                kind = design.kind(name)
                if kind in ("ff", "latch"):
                    if name in design.observed:
                        points.append(("next", name))
                elif kind == "macro":
                    points.append(("macro", name, pin))
                elif kind == "lockup" and pin == "CLK":
                    if self.on_clock:
                        points.append(("pulse", name))
                else:
                    stack.extend(design.output_nets(name))
        return points

    def point_nets(self, point):
        design = self.design
        if point[0] == "out":
            return [point[1]]
        if point[0] in ("macro", "pulse"):
            pin = point[2] if point[0] == "macro" else "CLK"
            return [design.cells[point[1]][1][pin]] if pin in design.cells[point[1]][1] else []
        return design.input_nets(point[1])

    def fanin(self):
        """Cells that drive the compared points, cut at the free inputs."""
        design = self.design
        cells, seen = set(), set()
        stack = [net for point in self.points for net in self.point_nets(point)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = design.driver.get(net)
            if source is None or source[0] == "port":
                continue
            name = source[1]
            if name in cells:
                continue
            cells.add(name)
            if design.kind(name) in ("logic", "gate"):
                stack.extend(design.input_nets(name))
            elif design.kind(name) == "lockup" and "D" in design.cells[name][1]:
                stack.append(design.cells[name][1]["D"])
        return cells

    def verilog(self, names):
        """Both copies as two modules with the same ports; names maps each port
        to what it stands for."""
        design = self.design
        identifiers = {}

        def wire(net):
            if net not in identifiers:
                identifiers[net] = f"n{len(identifiers)}"
            return identifiers[net]

        inputs = {}

        def free(key):
            if key not in inputs:
                inputs[key] = f"i{len(inputs)}"
                names[inputs[key]] = key
            return inputs[key]

        constant = f"1'b{self.stuck}"
        copies = {}
        for copy in ("golden", "faulty"):
            faulty = copy == "faulty"
            lines = []

            # A stuck-at of either value on a clock pin or net holds that net
            # constant, so no edge reaches anything downstream: the faulty copy
            # sees no pulse there.
            def operand(name, pin):
                """A cell input pin's value in this copy."""
                net = design.cells[name][1].get(pin)
                if (name, pin) in design.clock_pins and net not in design.clock_nets:
                    # a clock pin on a tie never pulses, stuck or not
                    return "1'b0"
                if faulty and self.pin_fault == (name, pin):
                    return "1'b0" if net in design.clock_nets else constant
                if net is None:
                    return free(f"open {name}.{pin}")
                return wire(net)

            def drive(net, value):
                if faulty and net == self.net_fault:
                    value = "1'b0" if net in design.clock_nets else constant
                lines.append(f"  assign {wire(net)} = {value};")

            nets = set()
            for point in self.points:
                nets.update(self.point_nets(point))
            for name in self.support:
                nets.update(design.output_nets(name))
                if design.kind(name) in ("logic", "gate"):
                    nets.update(design.input_nets(name))
                elif design.kind(name) == "lockup" and "D" in design.cells[name][1]:
                    nets.add(design.cells[name][1]["D"])
            for net in sorted(nets):
                source = design.driver.get(net)
                if source is None:
                    drive(net, free(f"undriven {net}"))
                elif source[0] == "port":
                    drive(net, free(f"port {net}"))
            for name in sorted(self.support):
                master, pins = design.cells[name]
                cell = design.library[master]
                if design.kind(name) == "lockup":
                    for pin in cell.outputs:
                        if pin in pins:
                            data = operand(name, "D")
                            drive(pins[pin], data if cell.output_polarity(pin) else f"~{data}")
                elif cell.kind in ("ff", "latch"):
                    state = free(f"state {name}")
                    for pin in cell.outputs:
                        if pin in pins:
                            drive(pins[pin], state if cell.output_polarity(pin) else f"~{state}")
                elif cell.kind == "macro":
                    for pin, net in pins.items():
                        if pin.split("[")[0] in cell.outputs:
                            drive(net, free(f"read {name}.{pin}"))
                elif cell.kind == "gate":
                    if "GCLK" in pins:
                        drive(pins["GCLK"], f"{operand(name, 'CLK')} & ({operand(name, 'ENA')} | {operand(name, 'SE')})")
                elif pins.get(cell.outputs[0]) in design.clock_nets:
                    # a buffer or inverter of the clock tree passes the pulse, whatever its polarity
                    drive(pins[cell.outputs[0]], operand(name, cell.inputs[0]))
                else:
                    for pin in cell.outputs:
                        if pin in pins:
                            value = cell.functions[pin].verilog(lambda other: operand(name, other))
                            drive(pins[pin], value)

            outputs = []
            for index, point in enumerate(self.points):
                port = f"o{index}"
                names[port] = " ".join(point)
                if point[0] == "next":
                    name = point[1]
                    cell = design.library[design.cells[name][0]]
                    state = free(f"state {name}")

                    def pin_value(pin):
                        if pin == "state":
                            return state
                        if pin == "pulse":
                            return operand(name, "CLK")
                        return operand(name, pin)
                    value = cell.next_state(pin_value)
                elif point[0] == "macro":
                    value = operand(point[1], point[2])
                elif point[0] == "pulse":
                    value = operand(point[1], "CLK")
                else:
                    net = point[1]
                    value = wire(net)
                    if faulty and self.port_fault == net:
                        value = constant
                outputs.append(f"  assign {port} = {value};")
            copies[copy] = (lines, outputs)

        ports = sorted(inputs.values(), key=lambda text: int(text[1:]))
        outputs = [f"o{index}" for index in range(len(self.points))]
        texts = {}
        for copy, (lines, assigns) in copies.items():
            text = [f"module {copy} ({', '.join(ports + outputs)});"]
            text.extend(f"  input {port};" for port in ports)
            text.extend(f"  output {port};" for port in outputs)
            text.extend(f"  wire {identifier};" for identifier in identifiers.values())
            text.extend(lines)
            text.extend(assigns)
            text.append("endmodule")
            texts[copy] = "\n".join(text) + "\n"
        return texts


def cell_type(design, fault):
    if not fault["instance"]:
        return "port"
    master = design.cells.get(fault["instance"], ("unknown",))[0]
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def sample(design, faults, seed, size):
    """Draw round-robin over the reasons, and within a reason over cell types."""
    draw = random.Random(seed)
    groups = {}
    for fault in faults:
        groups.setdefault(fault["reason"], {}).setdefault(cell_type(design, fault), []).append(fault)
    queues = {}
    for reason in REASONS:
        types = sorted(groups.get(reason, {}))
        draw.shuffle(types)
        for kind in types:
            draw.shuffle(groups[reason][kind])
        queues[reason] = types
    chosen = []
    turn = 0
    while len(chosen) < size and any(queues.values()):
        for reason in REASONS:
            types = queues[reason]
            if not types or len(chosen) >= size:
                continue
            kind = types[turn % len(types)]
            chosen.append(groups[reason][kind].pop())
            if not groups[reason][kind]:
                types.remove(kind)
        turn += 1
    return chosen


def prove(design, fault, work, limit, whole):
    """Verdict and note for one fault: equal, different, undecided or error."""
    folder = os.path.join(work, f"fault_{fault['fault']}")
    os.makedirs(folder, exist_ok=True)
    started = time.monotonic()
    try:
        model = Model(design, fault, whole)
    except (LookupError, ValueError) as error:
        return "error", str(error), 0, 0
    if not model.points:
        return "equal", "no compared point in its fanout", 0, 0
    names = {}
    script = []
    for copy, text in model.verilog(names).items():
        with open(os.path.join(folder, f"{copy}.v"), "w") as handle:
            handle.write(text)
        script += ["design -reset", f"read_verilog {copy}.v", f"hierarchy -check -top {copy}",
                   "proc", "simplemap", "opt_clean", "check -assert", f"write_blif {copy}.blif"]
    with open(os.path.join(folder, "ports.txt"), "w") as handle:
        handle.writelines(f"{port} {meaning}\n" for port, meaning in names.items())
    with open(os.path.join(folder, "model.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    remaining = max(1.0, limit - (time.monotonic() - started))
    code = run_in(folder, ["yosys", "-q", "-s", "model.ys"], "yosys.log", remaining)
    if code is None:
        return "undecided", "model build timed out", len(model.points), len(model.support)
    if code != 0:
        return "error", f"yosys exit {code}, see {folder}/yosys.log", len(model.points), len(model.support)
    remaining = max(1.0, limit - (time.monotonic() - started))
    command = f"cec -T {int(limit)} -C 1000000 golden.blif faulty.blif"
    code = run_in(folder, ["yosys-abc", "-c", command], "abc.log", remaining + 10)
    if code is None:
        return "undecided", "equivalence check timed out", len(model.points), len(model.support)
    text = open(os.path.join(folder, "abc.log")).read()
    if code != 0:
        return "error", f"abc exit {code}", len(model.points), len(model.support)
    if re.search(r"Networks are equivalent", text):
        return "equal", "", len(model.points), len(model.support)
    if re.search(r"Networks are NOT EQUIVALENT", text):
        output = re.search(r"^Output (o\d+): Value in Network1", text, re.M)
        note = names.get(output.group(1), "see abc.log") if output else "see abc.log"
        return "different", note, len(model.points), len(model.support)
    return "undecided", " ".join(text.split()[-12:]), len(model.points), len(model.support)


def run_in(folder, command, log, timeout):
    """Exit code, or None on a time-out. ABC can hang with TERM unset or a long TMPDIR."""
    with open(os.path.join(folder, log), "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM", "xterm")))
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--faults", required=True, help="fault list with classes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sample", type=int, default=40, help="faults to prove")
    parser.add_argument("--budget", type=float, default=300, help="seconds for all proofs")
    parser.add_argument("--limit", type=float, default=120, help="seconds for one proof")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the models and logs")
    parser.add_argument("--csv", required=True, help="results")
    parser.add_argument("--whole", action="store_true", help="compare every point of the design, not the fanout")
    parser.add_argument("--keep", action="store_true", help="keep the models of proved faults")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.faults):
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    started = time.monotonic()
    design = Design(arguments.netlist, arguments.liberty)
    print(f"netlist: {len(design.cells)} cells, {len(design.clock_nets)} clock nets, "
          f"{len(design.observed)} observed flops and latches ({time.monotonic() - started:.1f} s)")

    faults, seen = [], set()
    columns = ["fault", "instance", "pin", "stuck", "equivalent", "class", "reason", "unit", "pattern", "chain", "shift"]
    with open(arguments.faults, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns[:7]):
            sys.exit(f"{arguments.faults}: header is not {','.join(columns)}")
        for line, row in enumerate(reader, start=2):
            if row["stuck"] not in ("0", "1") or not row["fault"].isdigit() or not row["pin"]:
                sys.exit(f"{arguments.faults} line {line}: cannot read {row}")
            if row["class"] == "UD":
                if row["fault"] in seen:
                    sys.exit(f"{arguments.faults} line {line}: fault {row['fault']} again")
                seen.add(row["fault"])
                if row["reason"] not in REASONS:
                    sys.exit(f"{arguments.faults} line {line}: undetectable with reason {row['reason']!r}")
                faults.append(row)
    chosen = sample(design, faults, arguments.seed, arguments.sample)
    counts = {reason: sum(fault["reason"] == reason for fault in chosen) for reason in REASONS}
    print(f"{len(faults)} undetectable faults, {len(chosen)} drawn with seed {arguments.seed}: "
          + ", ".join(f"{reason} {count}" for reason, count in counts.items()))
    if not chosen:
        sys.exit("no undetectable fault to prove")

    os.makedirs(arguments.work, exist_ok=True)
    deadline = time.monotonic() + arguments.budget
    results = {}

    def task(fault):
        begin = time.monotonic()
        left = deadline - begin
        if left <= 0:
            return fault, ("undecided", "not run within the budget", 0, 0), 0.0
        try:
            verdict = prove(design, fault, arguments.work, min(arguments.limit, left), arguments.whole)
        except Exception as error:
            verdict = ("error", f"{type(error).__name__}: {error}", 0, 0)
        if verdict[0] == "equal" and not arguments.keep:
            shutil.rmtree(os.path.join(arguments.work, f"fault_{fault['fault']}"), ignore_errors=True)
        return fault, verdict, time.monotonic() - begin

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for fault, (verdict, note, points, cells), seconds in pool.map(task, chosen):
            results[fault["fault"]] = (fault, verdict, note, points, cells, seconds)
            print(f"fault {fault['fault']:>7} {fault['reason']:<11} {fault['instance'] or '(port)'} {fault['pin']} "
                  f"stuck-at-{fault['stuck']}: {verdict} ({points} points, {cells} cells, {seconds:.1f} s)"
                  + (f" {note}" if note else ""), flush=True)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["fault", "instance", "pin", "stuck", "reason", "verdict", "seconds",
                         "cell", "points", "model_cells", "note"])
        for fault in chosen:
            _, verdict, note, points, cells, seconds = results[fault["fault"]]
            writer.writerow([fault["fault"], fault["instance"], fault["pin"], fault["stuck"], fault["reason"],
                             verdict, f"{seconds:.2f}", cell_type(design, fault), points, cells, note])

    failed = [result for result in results.values() if result[1] != "equal"]
    timed = [result[5] for result in results.values() if result[3]]
    print(f"{len(results) - len(failed)} of {len(results)} proved in {time.monotonic() - started:.0f} s"
          + (f", {sum(timed) / len(timed):.1f} s a proof with compared points" if timed else ""))
    for fault, verdict, note, *_ in failed:
        print(f"NOT PROVED: fault {fault['fault']} {fault['instance'] or '(port)'} {fault['pin']} "
              f"stuck-at-{fault['stuck']} ({fault['reason']}): {verdict} {note}".rstrip())
    print("UNDETECTABLE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
