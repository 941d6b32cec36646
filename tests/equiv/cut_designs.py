#!/usr/bin/env python3
"""Cut two flat Yosys JSON netlists of sie at their registers and macros.

Every flip-flop behind a clock gate is moved onto the gate's own clock with a
hold multiplexer on the gate's enable, the scan controls are tied low, and the
register file macros become ports. Each register bit of the reference is then
paired with the register bit of the candidate that shares one of its names,
its output becomes the input port state:NAME and its input pins the output
ports next:NAME:PIN, so that the two designs compare as logic alone.
"""
import argparse
import json
import re
import sys
from collections import Counter

FLOPS = ("$dff", "$adff", "$aldff")
STORAGE = re.compile(r"\$(dff|adff|aldff|sdff|dlatch|adlatch|sr|ff|mem)|\$_.*(DFF|DLATCH|SR_|FF_)")
GATE_CELL = "ICGx1_ASAP7_75t_L"
MACRO_CELL = "fakeregfile_128x64"
CLOCKS = ("clk_core", "hclk")
HELD_LOW = ("scan_en", "scan_mode")


class Design:
    def __init__(self, path, role):
        self.role = role
        self.data = json.load(open(path))
        self.module = self.data["modules"]["sie"]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.nets = self.module["netnames"]
        self.top = max([b for net in self.nets.values() for b in net["bits"] if isinstance(b, int)] +
                       [b for cell in self.cells.values() for bits in cell["connections"].values()
                        for b in bits if isinstance(b, int)])
        self.added = 0
        self.errors = []

    def fail(self, text):
        self.errors.append("%s: %s" % (self.role, text))

    def new_bits(self, count):
        bits = list(range(self.top + 1, self.top + 1 + count))
        self.top += count
        return bits

    def add_cell(self, kind, parameters, directions, connections):
        self.added += 1
        self.cells["$equiv_release$%d" % self.added] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": directions, "connections": connections}

    def gate_or(self, first, second):
        if first == "1" or second == "1":
            return "1"
        if first == "0":
            return second
        if second == "0":
            return first
        result = self.new_bits(1)
        self.add_cell("$or", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": [first], "B": [second], "Y": result})
        return result[0]

    def gate_and(self, first, second):
        if first == "0" or second == "0":
            return "0"
        if first == "1":
            return second
        if second == "1":
            return first
        result = self.new_bits(1)
        self.add_cell("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": [first], "B": [second], "Y": result})
        return result[0]

    def bit_names(self):
        names = {}
        for name, net in self.nets.items():
            if net.get("hide_name", 0):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for i, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - i if net.get("upto", 0) else i)
                    names.setdefault(bit, set()).add("%s[%d]" % (name, index))
        return names

    def hold_scan_low(self):
        held = {self.ports[name]["bits"][0] for name in HELD_LOW}
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = ["0" if bit in held else bit for bit in bits]

    def gates_to_enables(self):
        self.clock_bits = {self.ports[name]["bits"][0]: name for name in CLOCKS}
        gates = {}
        self.gate_names = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] == GATE_CELL:
                pins = cell["connections"]
                gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
                self.gate_names[pins["GCLK"][0]] = name
                del self.cells[name]
        self.gate_count = len(gates)

        # a gate behind another gate takes both enables on the first gate's clock
        resolved = {}

        def resolve(bit, depth=0):
            if bit not in gates:
                return bit, "1"
            if bit in resolved:
                return resolved[bit]
            if depth > 8:
                self.fail("clock gates form a loop")
                return bit, "1"
            clock, enable, test_enable = gates[bit]
            root, outer = resolve(clock, depth + 1)
            resolved[bit] = (root, self.gate_and(outer, self.gate_or(enable, test_enable)))
            return resolved[bit]

        self.moved = 0
        self.gated = {}
        for name, cell in list(self.cells.items()):
            kind = cell["type"]
            if STORAGE.match(kind) and kind not in FLOPS:
                self.fail("%s is a %s, which the proof does not take" % (name, kind))
                continue
            if kind not in FLOPS:
                continue
            clock = cell["connections"]["CLK"][0]
            if clock in gates:
                if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                    self.fail("%s takes a gated clock on its falling edge" % name)
                    continue
                root, enable = resolve(clock)
                width = len(cell["connections"]["D"])
                held = self.new_bits(width)
                self.add_cell("$mux", {"WIDTH": width}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
                              {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": [enable], "Y": held})
                cell["connections"]["D"] = held
                cell["connections"]["CLK"] = [root]
                self.gated[name] = self.gate_names[clock]
                self.moved += 1
                clock = root
            if clock not in self.clock_bits or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                self.fail("%s is not clocked on the rising edge of a clock port" % name)

        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and any(bit in gates for bit in bits):
                    if not (cell["type"] in FLOPS and pin == "CLK"):
                        self.fail("a gated clock reaches %s.%s" % (name, pin))
        for name, port in self.ports.items():
            if any(bit in gates for bit in port["bits"]):
                self.fail("a gated clock reaches port %s" % name)

    def macros_to_ports(self):
        self.macros = []
        for name, cell in list(self.cells.items()):
            if cell["type"] != MACRO_CELL:
                continue
            self.macros.append(name)
            for pin, bits in cell["connections"].items():
                port = "macro:%s:%s" % (name, pin)
                if cell["port_directions"][pin] == "output":
                    self.ports[port] = {"direction": "input", "bits": bits}
                else:
                    self.ports[port] = {"direction": "output", "bits": bits}
            del self.cells[name]
        unknown = Counter(cell["type"] for cell in self.cells.values() if not cell["type"].startswith("$"))
        for kind, count in unknown.items():
            self.fail("%d cells of type %s are left" % (count, kind))

    def collect_registers(self):
        names = self.bit_names()
        self.registers = {}
        for name, cell in self.cells.items():
            if cell["type"] not in FLOPS:
                continue
            parameters = cell["parameters"]
            for i, bit in enumerate(cell["connections"]["Q"]):
                aliases = names.get(bit, set())
                if not aliases:
                    self.fail("register bit %d of %s has no name" % (i, name))
                    continue
                kind = [cell["type"], parameters["CLK_POLARITY"]]
                for key in ("ARST_POLARITY", "ALOAD_POLARITY"):
                    if key in parameters:
                        kind.append(parameters[key])
                if "ARST_VALUE" in parameters:
                    kind.append(parameters["ARST_VALUE"][::-1][i])
                # the register's own name where the netlist kept it, else its shortest alias
                path = re.sub(r"\$\d+$", "", re.sub(r"^\$\w+[$\\]+", "", name))
                variable = re.escape(re.sub(r"\[\d+\]$", "", path)) + r"\[\d+\]"
                declared = [alias for alias in aliases if alias == "%s[%d]" % (path, i)] or \
                    [alias for alias in aliases if re.fullmatch(variable, alias)]
                units = [part for part in re.sub(r"\[\d+\]", "", path).split(".") if part.startswith("u_")]
                self.registers[bit] = {
                    "cell": name, "index": i, "aliases": aliases,
                    "unit": units[0] if units else "sie", "gate": self.gated.get(name),
                    "name": min(declared or aliases, key=lambda alias: (len(alias), alias)),
                    "clock": self.clock_bits.get(cell["connections"]["CLK"][0], "?"),
                    "kind": " ".join(kind)}

    def cut(self, canonical):
        for name, cell in list(self.cells.items()):
            if cell["type"] not in FLOPS:
                continue
            pins = cell["connections"]
            for i, bit in enumerate(pins["Q"]):
                register = canonical[bit]
                self.ports["state:" + register] = {"direction": "input", "bits": [bit]}
                for pin, bits in pins.items():
                    if pin in ("Q", "CLK"):
                        continue
                    source = bits[i] if len(bits) == len(pins["Q"]) else bits[0]
                    self.ports["next:%s:%s" % (register, pin)] = {"direction": "output", "bits": [source]}
            del self.cells[name]

    def write(self, path):
        self.data["modules"] = {"sie": self.module}
        json.dump(self.data, open(path, "w"))


def pair(reference, candidate):
    errors = []
    by_alias = {}
    for bit, register in candidate.registers.items():
        for alias in register["aliases"]:
            by_alias[alias] = bit
    pairs = {}
    taken = {}
    unmatched = []
    for bit, register in sorted(reference.registers.items(), key=lambda item: item[1]["name"]):
        partners = {by_alias[alias] for alias in register["aliases"] if alias in by_alias}
        if len(partners) > 1:
            errors.append("register %s shares names with %d candidate registers" % (register["name"], len(partners)))
            continue
        if not partners:
            unmatched.append(register["name"])
            continue
        partner = partners.pop()
        if partner in taken:
            errors.append("candidate register %s pairs with both %s and %s" %
                          (candidate.registers[partner]["name"], taken[partner], register["name"]))
            continue
        taken[partner] = register["name"]
        pairs[bit] = partner
    spare = sorted(candidate.registers[bit]["name"] for bit in candidate.registers if bit not in taken)
    return pairs, unmatched, spare, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("out")
    args = parser.parse_args()

    reference = Design(args.reference, "reference")
    candidate = Design(args.candidate, "candidate")
    for design in (reference, candidate):
        design.hold_scan_low()
        design.gates_to_enables()
        design.macros_to_ports()
        design.collect_registers()

    pairs, unmatched, spare, errors = pair(reference, candidate)
    errors = reference.errors + candidate.errors + errors
    if sorted(reference.macros) != sorted(candidate.macros):
        errors.append("the register file macros differ in name or number")

    clock_differs = []
    kind_differs = []
    for bit, partner in pairs.items():
        ours, theirs = reference.registers[bit], candidate.registers[partner]
        if ours["clock"] != theirs["clock"]:
            clock_differs.append(ours["name"])
        if ours["kind"] != theirs["kind"]:
            kind_differs.append(ours["name"])

    with open(args.out + "/registers.tsv", "w") as table:
        table.write("register\tclock\tcandidate\n")
        for bit, partner in sorted(pairs.items(), key=lambda item: reference.registers[item[0]]["name"]):
            ours, theirs = reference.registers[bit], candidate.registers[partner]
            table.write("%s\t%s\t%s\n" % (ours["name"], ours["clock"], theirs["name"]))
        for name in unmatched:
            table.write("%s\t-\tnone\n" % name)
        for name in spare:
            table.write("none\t-\t%s\n" % name)

    renamed = sum(1 for bit, partner in pairs.items()
                  if reference.registers[bit]["name"] != candidate.registers[partner]["name"])
    domains = Counter(reference.registers[bit]["clock"] for bit in pairs)
    units = Counter(reference.registers[bit]["unit"] for bit in pairs)
    regated = Counter(reference.registers[bit]["unit"] for bit, partner in pairs.items()
                      if candidate.registers[partner]["gate"] and
                      candidate.registers[partner]["gate"] != reference.registers[bit]["gate"])
    ungated = sum(1 for bit, partner in pairs.items()
                  if reference.registers[bit]["gate"] and not candidate.registers[partner]["gate"])
    summary = {
        "reference": {"gates": reference.gate_count, "flops_moved_onto_enables": reference.moved,
                      "register_bits": len(reference.registers), "macros": len(reference.macros)},
        "candidate": {"gates": candidate.gate_count, "flops_moved_onto_enables": candidate.moved,
                      "register_bits": len(candidate.registers), "macros": len(candidate.macros)},
        "paired_bits": len(pairs), "paired_under_other_names": renamed,
        "paired_by_clock": dict(domains), "paired_by_unit": dict(units),
        "onto_another_gate_by_unit": dict(regated), "no_longer_gated": ungated,
        "unpaired_reference_bits": unmatched, "unpaired_candidate_bits": spare,
        "clock_differs": clock_differs, "kind_differs": kind_differs, "errors": errors}
    json.dump(summary, open(args.out + "/pairs.json", "w"), indent=1)

    for design in (reference, candidate):
        print("%s: %d clock gates, %d flip-flop cells moved onto enables, %d register bits, %d macros" %
              (design.role, design.gate_count, design.moved, len(design.registers), len(design.macros)))
    print("paired register bits: %d (%d under other names; %s)" %
          (len(pairs), renamed, ", ".join("%d on %s" % (count, clock) for clock, count in sorted(domains.items()))))
    print("paired bits behind another gate in the candidate: %d (%s), behind none: %d" %
          (sum(regated.values()), ", ".join("%d in %s" % (count, unit) for unit, count in sorted(regated.items())),
           ungated))

    problems = errors + ["reference register %s has no partner" % name for name in unmatched[:20]] + \
        ["candidate register %s has no partner" % name for name in spare[:20]] + \
        ["register %s changes clock" % name for name in clock_differs[:20]] + \
        ["register %s changes its kind or reset value" % name for name in kind_differs[:20]]
    if problems:
        for problem in problems:
            print("unpaired: " + problem)
        print("%d reference and %d candidate register bits without a partner" % (len(unmatched), len(spare)))
        sys.exit(1)

    canonical_reference = {bit: reference.registers[bit]["name"] for bit in pairs}
    canonical_candidate = {partner: reference.registers[bit]["name"] for bit, partner in pairs.items()}
    reference.cut(canonical_reference)
    candidate.cut(canonical_candidate)
    points = Counter()
    for name, port in reference.ports.items():
        if port["direction"] == "output":
            points[name.split(":")[0] if ":" in name else "port"] += len(port["bits"])
    print("compare points: %d register pins, %d macro pins, %d output bits" %
          (points["next"], points["macro"], points["port"]))
    reference.write(args.out + "/reference_cut.json")
    candidate.write(args.out + "/candidate_cut.json")


if __name__ == "__main__":
    main()
