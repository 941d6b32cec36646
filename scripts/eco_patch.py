#!/usr/bin/env python3
"""Derive a functional change on a routed netlist from two synthesized ones.

The base and changed RTL are both synthesized. Their registers are compared by
the function of each next state, in a random simulation of both netlists from
the same register and port values, which gives the registers that the change
adds, removes or alters. A bus that the patch names takes every value in
turn, so that its decodes are exercised whole. The patch file gives the added gates by function and
the existing nets that they tap, each tap by its function; every net of the
base layout's netlist with that function is a candidate. The base netlist with
the patch is then simulated again, and every register that the change alters
must take the changed netlist's next state. The patch is written as a table
for the layout's ECO stage, which maps each gate onto a spare cell.
"""
import argparse
import csv
import fnmatch
import glob
import gzip
import hashlib
import random
import re
import sys
import tomllib

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN|DLL|ICG)x")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}

# functions of the spare cells, as the kit's Liberty gives them
SPARE_FUNCTIONS = {
    "inverter": ("!A", ["A"]),
    "buffer": ("A", ["A"]),
    "and2": ("(A * B)", ["A", "B"]),
    "or2": ("(A) + (B)", ["A", "B"]),
    "nand2": ("(!A) + (!B)", ["A", "B"]),
    "nor2": ("(!A * !B)", ["A", "B"]),
    "aoi21": ("(!A1 * !B) + (!A2 * !B)", ["A1", "A2", "B"]),
    "oai21": ("(!A1 * !A2) + (!B)", ["A1", "A2", "B"]),
    "ao21": ("(A1 * A2) + (B)", ["A1", "A2", "B"]),
    "oa21": ("(A1 * B) + (A2 * B)", ["A1", "A2", "B"]),
    "ao22": ("(A1 * A2) + (B1 * B2)", ["A1", "A2", "B1", "B2"]),
    "ao32": ("(A1 * A2 * A3) + (B1 * B2)", ["A1", "A2", "A3", "B1", "B2"]),
    "oa211": ("(A1 * B * C) + (A2 * B * C)", ["A1", "A2", "B", "C"]),
    "xor2": ("(A * !B) + (!A * B)", ["A", "B"]),
    "xnor2": ("(A * B) + (!A * !B)", ["A", "B"]),
}


def liberty_functions(folder):
    functions = {}
    paths = sorted(glob.glob(f"{folder}/*_TT_*.lib*"))
    if not paths:
        sys.exit(f"no Liberty files in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", text[match.end():end], re.S):
                if re.search(r"direction\s*:\s*output", pin.group(2)):
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin.group(2))
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions[match.group(1)] = outputs
    return functions


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: f"v[{match.group(1)!r}]", expression)
    return compile(expression, text, "eval")


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip().lstrip("\\") for net in connection.strip("{}").split(",")][::-1]
    return [connection.lstrip("\\")]


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.path = path
        self.ports = {}
        for match in PORT.finditer(text):
            direction, bus, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if bus:
                    for index in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: connection for pin, connection in PIN.findall(body)}
            self.cells[name.lstrip("\\")] = (master, pins)
        if not self.cells:
            sys.exit(f"{path}: no cells")
        unknown = sorted({master for master, _ in self.cells.values()
                          if master not in functions and not master.startswith("fakeregfile")})
        if unknown:
            sys.exit(f"{path}: no function for {', '.join(unknown[:5])}")
        self.functions = functions
        self.registers = {name: pins for name, (master, pins) in self.cells.items()
                          if SEQUENTIAL.match(master) and "D" in pins}

    def register(self, name):
        """The register whose instance is name or name followed by synthesis's suffix."""
        found = [key for key in self.registers if key == name or key.startswith(name + "$")]
        if len(found) != 1:
            sys.exit(f"{self.path}: {len(found)} registers match {name}")
        return found[0]

    def simulate(self, source, extra=()):
        """Every net's value. source(key) gives a register output, port or macro output."""
        values = {"1'b0": 0, "1'b1": MASK}
        logic = {}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = source(f"port:{port}")
        for name, (master, pins) in list(self.cells.items()) + list(extra):
            outputs = self.functions.get(master, {})
            if master.startswith("fakeregfile"):
                for pin, connection in pins.items():
                    if pin.endswith("_out"):
                        for index, net in enumerate(bits(connection)):
                            values[net] = source(f"reg:{name}:{pin}[{index}]")
            elif SEQUENTIAL.match(master) or any(function is None for function in outputs.values()):
                for pin in outputs:
                    if pin in pins:
                        values[bits(pins[pin])[0]] = source(f"reg:{name}:{pin}")
            else:
                for pin, function in outputs.items():
                    if pin in pins and pins[pin]:
                        inputs = {other: bits(net)[0] for other, net in pins.items() if other not in outputs}
                        logic[bits(pins[pin])[0]] = (compile_function(function), inputs)

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in logic:
                    sys.exit(f"{self.path}: net {top} has no driver")
                code, inputs = logic[top]
                missing = [other for other in inputs.values() if other not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[top] = eval(code, {"MASK": MASK, "v": {pin: values[other] for pin, other in inputs.items()}}) & MASK
                stack.pop()
            return values[net]

        for net in logic:
            value(net)
        return values


def counting(index):
    """Bit index of the cycle number in every cycle, so that a bus counts up."""
    word = 0
    for cycle in range(WIDTH):
        if (cycle >> index) & 1:
            word |= 1 << cycle
    return word


def sources(buses, enumerate_buses, aliases):
    """Register and port values: the named buses either take every value in
    turn or are mostly zero, and everything else is random."""
    def source(key):
        key = aliases.get(key, key)
        draw = random.Random(hashlib.sha256(key.encode()).digest())
        word = draw.getrandbits(WIDTH)
        for prefix in buses:
            match = re.match(rf"reg:{re.escape(prefix)}\[(\d+)\]\$\S*:QN$", key)
            if match and enumerate_buses:
                return MASK ^ counting(int(match.group(1)))
            if match:
                return word | draw.getrandbits(WIDTH) | draw.getrandbits(WIDTH)
        return word
    return source


def next_states(netlist, values):
    return {name: values[bits(pins["D"])[0]] for name, pins in netlist.registers.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--change-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--patch", required=True, help="the change's gates and taps")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--table", required=True, help="patch table for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch = tomllib.load(open(args.patch, "rb"))
    functions = liberty_functions(args.liberty)
    buses = patch.get("buses", [])
    flops = patch.get("flop", [])
    gates = patch.get("gate", [])
    base_synth = Netlist(args.base_synth, functions)
    change_synth = Netlist(args.change_synth, functions)
    base = Netlist(args.base, functions)
    spare_names = {flop["name"]: change_synth.register(flop["register"]) for flop in flops}
    aliases = {f"reg:spare:{name}:QN": f"reg:{register}:QN" for name, register in spare_names.items()}
    for gate in gates:
        if gate["function"] not in SPARE_FUNCTIONS:
            sys.exit(f"gate {gate['name']}: no spare cell has function {gate['function']}")
        function, pins = SPARE_FUNCTIONS[gate["function"]]
        if sorted(gate["inputs"]) != sorted(pins):
            sys.exit(f"gate {gate['name']}: {gate['function']} has inputs {pins}")
        functions[f"spare:{gate['function']}"] = {"Y": function}
    functions["spare:flip_flop"] = {"QN": None}
    outputs = {flop["qn"]: flop["name"] for flop in flops}
    outputs.update({gate["name"]: gate["name"] for gate in gates})

    # Two stimuli: the buses mostly zero, and the buses taking every value in
    # turn. A register is altered if either shows it, and a tap's nets must
    # have its function in both.
    report = []
    altered = set()
    added = set()
    taps = {}
    checks = []
    for enumerate_buses in (False, True):
        stimulus = "every value of " + ", ".join(buses) if enumerate_buses else "random, " + ", ".join(buses) + " mostly zero"
        source = sources(buses, enumerate_buses, {})
        base_next = next_states(base_synth, base_synth.simulate(source))
        change_next = next_states(change_synth, change_synth.simulate(source))
        removed = sorted(set(base_next) - set(change_next))
        if removed:
            sys.exit(f"the change removes registers, which a metal-only change keeps: {', '.join(removed)}")
        added |= set(change_next) - set(base_next)
        altered |= {name for name in set(base_next) & set(change_next) if base_next[name] != change_next[name]}

        source = sources(buses, enumerate_buses, aliases)
        values = base.simulate(source)
        by_value = {}
        for net, value in values.items():
            if net not in ("1'b0", "1'b1"):
                by_value.setdefault(value, []).append(net)

        def q(name):
            return MASK ^ values[bits(base.cells[base.register(name)][1]["QN"])[0]]

        def d(name):
            return values[bits(base.registers[base.register(name)]["D"])[0]]

        def bus(name, low, high):
            return [q(f"{name}[{index}]") for index in range(low, high + 1)]

        def any_of(words):
            result = 0
            for word in words:
                result |= word
            return result

        for tap, formula in patch["taps"].items():
            target = eval(formula, {"__builtins__": {}}, {"q": q, "d": d, "bus": bus, "any_of": any_of}) & MASK
            if target in (0, MASK):
                sys.exit(f"tap {tap} is constant in the simulation ({stimulus}): {formula}")
            nets = set(by_value.get(target, []))
            taps[tap] = nets if tap not in taps else taps[tap] & nets
            if not taps[tap]:
                sys.exit(f"no net of the base netlist has the function of tap {tap} ({stimulus}): {formula}")
        checks.append((stimulus, source, change_next))

    report.append(f"synthesized netlists: {len(base_synth.registers)} and {len(change_synth.registers)} registers")
    report += [f"added register {name}" for name in sorted(added)]
    report += [f"altered register {name}" for name in sorted(altered)]
    declared_added = sorted(change_synth.register(flop["register"]) for flop in flops)
    declared_altered = sorted(base_synth.register(name) for gate in gates for name in gate.get("drives", []))
    if declared_added != sorted(added) or declared_altered != sorted(altered):
        sys.exit("the patch's registers differ from the synthesized change:\n" + "\n".join(report)
                 + f"\npatch adds {declared_added}, alters {declared_altered}")
    taps = {tap: sorted(nets) for tap, nets in taps.items()}
    for tap, nets in taps.items():
        report.append(f"tap {tap}: {len(nets)} nets ({', '.join(nets[:4])}{', ...' if len(nets) > 4 else ''})")

    # the patched base netlist, with the first net of each tap
    def connection(signal):
        if signal == "1":
            return "1'b1"
        if signal == "0":
            return "1'b0"
        if signal in outputs:
            return f"patch:{signal}"
        if signal in taps:
            return taps[signal][0]
        sys.exit(f"signal {signal} is neither a tap nor a patch output")

    extra = [(f"spare:{gate['name']}", (f"spare:{gate['function']}",
              {**{pin: connection(signal) for pin, signal in gate["inputs"].items()}, "Y": f"patch:{gate['name']}"}))
             for gate in gates]
    extra += [(f"spare:{flop['name']}", ("spare:flip_flop", {"D": connection(flop["d"]), "QN": f"patch:{flop['qn']}"}))
              for flop in flops]
    failures = []
    for stimulus, source, change_next in checks:
        values = base.simulate(source, extra)
        for gate in gates:
            for name in gate.get("drives", []):
                if values[f"patch:{gate['name']}"] != change_next[base_synth.register(name)]:
                    failures.append(f"{name} does not take the changed next state ({stimulus})")
        for flop in flops:
            if values[connection(flop["d"])] != change_next[spare_names[flop["name"]]]:
                failures.append(f"{flop['register']} does not take the changed next state ({stimulus})")
    if failures:
        sys.exit("\n".join(report + failures))
    report += [f"the patched netlist's {len(altered) + len(added)} changed registers take the changed next states "
               f"in {WIDTH} cycles of each stimulus: {'; '.join(stimulus for stimulus, _, _ in checks)}"]

    # the table: one row per gate or flip-flop pin
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "function", "pin", "kind", "signal", "nets"])
        for gate in gates:
            for pin, signal in sorted(gate["inputs"].items()):
                kind = "tie" if signal in ("0", "1") else "patch" if signal in outputs else "tap"
                nets = " ".join(taps[signal]) if kind == "tap" else ""
                writer.writerow([gate["name"], gate["function"], pin, kind, signal, nets])
            for name in gate.get("drives", []):
                writer.writerow([gate["name"], gate["function"], "Y", "drives", name, base.register(name)])
        for flop in flops:
            writer.writerow([flop["name"], "flip_flop", "D", "patch", flop["d"], ""])
            writer.writerow([flop["name"], "flip_flop", "QN", "output", flop["qn"], spare_names[flop["name"]]])
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
