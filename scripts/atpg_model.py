#!/usr/bin/env python3
"""Write the test generator's model of a routed netlist: cells, pins, nets, chains and units."""

import argparse
import collections
import csv
import glob
import gzip
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

SEQUENTIAL = {
    "SDFH": ("sdff", ["D", "SI", "SE", "CLK"], ["QN"]),
    "DFFASRHQN": ("dffasr", ["D", "CLK", "SETN", "RESETN"], ["QN"]),
    "DLL": ("latch", ["D", "CLK"], ["Q"]),
    "ICG": ("icg", ["CLK", "ENA", "SE"], ["GCLK"]),
}
MACRO_BUSES = {"rdata_out": 64, "raddr_in": 7, "waddr_in": 7, "wdata_in": 64, "wmask_in": 64}
MACRO_PINS = ["rclk", "wclk", "wen_in", "ren_in"]
CLOCKS = ("clk_core", "hclk")
OWN_UNITS = ("u_", "gen_")


def liberty_functions(folder):
    functions = {}
    paths = sorted(glob.glob(f"{folder}/*_TT_*.lib*"))
    if not paths:
        sys.exit(f"no Liberty files in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", text[match.end():end], re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if pin.group(1) in ("VDD", "VSS"):
                    continue
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            functions[match.group(1)] = pins
    return functions


def postfix(text, inputs):
    """Liberty function as postfix tokens over input indices."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()01']", text)
    position = 0
    output = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            primary()
            output.append("!")
        elif token == "(":
            expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            output.append(f"c{token}")
        elif token in inputs:
            output.append(f"i{inputs.index(token)}")
        else:
            raise ValueError(f"{text}: {token}")
        while peek() == "'":
            take()
            output.append("!")

    def factor():
        primary()
        while peek() == "^":
            take()
            primary()
            output.append("^")

    def term():
        factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            factor()
            output.append("&")

    def expression():
        term()
        while peek() in ("+", "|"):
            take()
            term()
            output.append("|")

    expression()
    if position != len(tokens):
        raise ValueError(text)
    return output


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip().lstrip("\\") for net in connection.strip("{}").split(",")][::-1]
    return [connection.lstrip("\\")] if connection else []


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith("gen_"):
        parts = name.split(".")
        return re.sub(r"\[\d+\]", "", parts[0]) + "." + parts[1] if len(parts) > 1 else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--chains", required=True, help="scan_chains.csv of the layout")
    parser.add_argument("--hclk-chain", type=int, default=15, help="the chain of the hclk flops")
    parser.add_argument("--ports", choices=("unknown", "controlled"), default="unknown",
                        help="functional inputs unknown and outputs unobserved, or driven and strobed by the patterns")
    parser.add_argument("--compare-instance", default="u_compare",
                        help="instance name of the memory test's comparators, whose cells the generator counts apart")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    text = open(args.netlist).read()
    module = text[text.index("module"):]

    ports = []
    for match in PORT.finditer(module):
        direction, bus, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if bus:
                for index in range(int(low), int(high) + 1):
                    ports.append((f"{name}[{index}]", direction))
            else:
                ports.append((name, direction))

    aliases = {}
    for left, right in ASSIGN.findall(module):
        aliases[left.lstrip("\\")] = right.lstrip("\\")

    types = {}
    cells = []
    for match in INSTANCE.finditer(module):
        master, name, body = match.groups()
        if master in KEYWORDS or master.startswith(PHYSICAL):
            continue
        name = name.lstrip("\\")
        connections = {pin: bits(net) for pin, net in PIN.findall(body)}
        if master not in types:
            types[master] = describe(master, functions)
        kind, inputs, outputs, programs = types[master]
        pins = []
        for pin in inputs + outputs:
            base, _, index = pin.partition("[")
            nets = connections.get(base, [])
            bit = int(index[:-1]) if index else 0
            net = nets[bit] if bit < len(nets) else None
            pins.append(net)
        cells.append((name, master, pins))

    # nets: ports first, then every other net named by a pin
    nets = {}

    def net_id(name):
        if name is None or name == "":
            return -1
        if name in ("1'b0", "1'b1"):
            sys.exit(f"{args.netlist}: a constant {name} on a pin; the model expects tie cells")
        while name in aliases:
            name = aliases[name]
        if name not in nets:
            nets[name] = len(nets)
        return nets[name]

    for name, _ in ports:
        net_id(name)
    rows = []
    for name, master, pins in cells:
        rows.append((name, master, [net_id(net) for net in pins]))

    drivers = collections.Counter()
    for name, direction in ports:
        if direction == "input":
            drivers[nets[name]] += 1
    for name, master, pins in rows:
        kind, inputs, outputs, _ = types[master]
        for net in pins[len(inputs):]:
            if net >= 0:
                drivers[net] += 1
    multiple = [net for net, count in drivers.items() if count > 1]
    if multiple:
        sys.exit(f"{len(multiple)} nets with several drivers")

    # units: named cells carry their unit; the rest take the nearest named cell's
    units = [unit_of(name) for name, _, _ in rows]
    loads = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(rows):
        for net in pins:
            if net >= 0:
                loads[net].append(index)
    category = {}
    for index, (name, master, pins) in enumerate(rows):
        if units[index]:
            continue
        if name.startswith("spare_"):
            category[index] = "spares"
        elif name.startswith("clkbuf") or name.startswith("sram_clock_buffer") or master.startswith("ICG"):
            category[index] = "clock tree"
        elif name.startswith("scan_lockup"):
            category[index] = "scan"
    frontier = collections.deque(index for index in range(len(rows)) if units[index])
    while frontier:
        index = frontier.popleft()
        for net in rows[index][2]:
            if net < 0 or len(loads[net]) > 40:
                continue
            for other in loads[net]:
                if units[other] is None and other not in category:
                    units[other] = units[index]
                    frontier.append(other)
    for index in range(len(rows)):
        if units[index] is None:
            units[index] = category.get(index, "other")

    chains = collections.defaultdict(list)
    with open(args.chains) as record:
        for row in csv.DictReader(record):
            chains[int(row["chain"])].append((int(row["position"]), row["instance"]))
    index_of = {name: index for index, (name, _, _) in enumerate(rows)}

    with open(args.output, "w") as out:
        out.write("sie-test-model 2\n")
        out.write(f"ports {args.ports}\n")
        unit_names = sorted(set(units))
        out.write(f"units {len(unit_names)}\n")
        for unit in unit_names:
            out.write(f"unit {unit.replace(' ', '_')}\n")
        type_names = sorted(types)
        out.write(f"types {len(type_names)}\n")
        for master in type_names:
            kind, inputs, outputs, programs = types[master]
            out.write(f"type {master} {kind} {len(inputs)} {len(outputs)} {' '.join(inputs + outputs)}\n")
            for program in programs:
                out.write(f"program {len(program)} {' '.join(program)}\n")
        out.write(f"nets {len(nets)}\n")
        for name, index in nets.items():
            out.write(f"net {index} {name}\n")
        out.write(f"ports {len(ports)}\n")
        for name, direction in ports:
            out.write(f"port {name} {direction} {nets[name]}\n")
        out.write(f"cells {len(rows)}\n")
        type_index = {master: position for position, master in enumerate(type_names)}
        for index, (name, master, pins) in enumerate(rows):
            out.write(f"cell {name} {type_index[master]} {unit_names.index(units[index])} {' '.join(map(str, pins))}\n")
        out.write(f"chains {len(chains)}\n")
        for chain in sorted(chains):
            entries = [index_of[instance] for _, instance in sorted(chains[chain])]
            clock = "hclk" if chain == args.hclk_chain else "clk_core"
            out.write(f"chain {chain} {clock} {len(entries)} {' '.join(map(str, entries))}\n")
        compare = [index for index, (name, _, _) in enumerate(rows) if f".{args.compare_instance}." in f".{name}"]
        out.write(f"compare {len(compare)} {' '.join(map(str, compare))}\n")
    print(f"{len(rows)} cells, {len(nets)} nets, {len(ports)} ports, {len(types)} cell types, "
          f"{sum(len(c) for c in chains.values())} chain entries")


def describe(master, functions):
    if master.startswith("fakeregfile"):
        inputs = list(MACRO_PINS)
        for bus in ("raddr_in", "waddr_in", "wdata_in", "wmask_in"):
            inputs += [f"{bus}[{index}]" for index in range(MACRO_BUSES[bus])]
        outputs = [f"rdata_out[{index}]" for index in range(64)]
        return "macro", inputs, outputs, []
    for prefix, (kind, inputs, outputs) in SEQUENTIAL.items():
        if master.startswith(prefix):
            pins = functions.get(master)
            signals = sorted(pin for pin, (direction, _) in (pins or {}).items() if direction in ("input", "output"))
            if signals != sorted(inputs + outputs):
                sys.exit(f"{master}: pins {signals} differ from {sorted(inputs + outputs)}")
            return kind, inputs, outputs, []
    pins = functions.get(master)
    if pins is None:
        sys.exit(f"no Liberty cell {master}")
    inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
    programs = []
    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            sys.exit(f"{master}.{pin}: no function")
        programs.append(postfix(function, inputs))
    return "comb", inputs, outputs, programs


if __name__ == "__main__":
    main()
