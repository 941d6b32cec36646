#!/usr/bin/env python3
"""Write the include files, netlist copy and run files of the stuck-at pattern bench."""

import argparse
import csv
import os
import random
import re
import sys

from netlist import Netlist, NetlistError, cell_ports, cell_type, reference, split_concatenation
from stil import CHAINS, Patterns, StilError, data_offsets

STATE = {"SDFH": ["QN"], "DFFASRHQN": ["QN"], "DLL": ["Q"]}
MACRO = "fakeregfile_128x64"
MACRO_WORDS = 128

# The layout's repair steps also put clock inverter cells on scan paths.
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")


def read_chains(path):
    """Cells of each chain from scan_in to scan_out, lockup latches included."""
    entries = {}
    with open(path) as record:
        for row in csv.DictReader(record):
            entries.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["output"]))
    if sorted(entries) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(entries)}, expected 0 to {CHAINS - 1}")
    chains = []
    for chain in range(CHAINS):
        rows = sorted(entries[chain])
        if [row[0] for row in rows] != list(range(len(rows))):
            sys.exit(f"{path}: chain {chain} positions are not 0 to {len(rows) - 1}")
        for _, instance, output in rows:
            if output != ("Q" if is_latch(instance) else "QN"):
                sys.exit(f"{path}: chain {chain} {instance} has output {output}")
        chains.append([instance for _, instance, _ in rows])
    return chains


def is_latch(instance):
    return instance.startswith("scan_lockup_")


def flops_of(cells):
    return [cell for cell in cells if not is_latch(cell)]


def drivers(netlist, models):
    if netlist.drivers is None:
        netlist.drivers = {}
        for instance in netlist.order:
            entry = netlist.instances[instance]
            for pin, (direction, width) in models.get(entry["cell"], {}).items():
                if direction != "output" or pin not in entry["pins"]:
                    continue
                for element in split_concatenation(entry["pins"][pin][0]):
                    if element:
                        netlist.drivers[element] = (instance, pin)
    return netlist.drivers


def trace_chain(netlist, models, chain, cells):
    """Walk back from each flop's SI and from scan_out through buffers,
    inverters and lockup latches, and require the record's cells in the
    record's order. Returns the inversions of each link, from scan_in to the
    first flop's SI up to the last flop's QN to scan_out."""
    driven = drivers(netlist, models)

    def back(net, stop):
        latches = []
        inversions = 0
        while True:
            driver = driven.get(net)
            if driver is None:
                return net, latches, inversions
            instance, pin = driver
            kind = cell_type(netlist.instances[instance]["cell"])
            if instance == stop and pin == "QN":
                return instance, latches, inversions
            if kind.startswith(BUFFERS + INVERTERS):
                inversions += kind.startswith(INVERTERS)
                net = netlist.net(instance, "A")
            elif kind.startswith("DLL"):
                latches.insert(0, instance)
                net = netlist.net(instance, "D")
            else:
                return f"{instance} pin {pin}", latches, inversions

    for cell in cells:
        kind = cell_type(netlist.instances.get(cell, {}).get("cell", ""))
        if not kind.startswith("DLL" if is_latch(cell) else "SDFH"):
            sys.exit(f"chain {chain}: {cell} is {kind or 'not in the netlist'}")
    flops = flops_of(cells)
    between = {}
    previous = None
    for cell in cells:
        if is_latch(cell):
            between.setdefault(previous, []).append(cell)
        else:
            previous = cell
    sources = [f"scan_in[{chain}]"] + flops
    links = []
    for index, flop in enumerate(flops):
        source, latches, inversions = back(netlist.net(flop, "SI"), sources[index])
        if source != sources[index] or latches != between.get(sources[index] if index else None, []):
            sys.exit(f"chain {chain}: SI of {flop} traces back to {source} through {latches or 'no latch'}, "
                     f"the record has {sources[index]}")
        links.append(inversions % 2)
    source, latches, inversions = back(f"scan_out[{chain}]", flops[-1])
    if source != flops[-1] or latches != between.get(flops[-1], []):
        sys.exit(f"chain {chain}: scan_out traces back to {source}, the record ends with {flops[-1]}")
    links.append(inversions % 2)
    return links


def read_faults(paths):
    rows = []
    for path in paths:
        with open(path) as listing:
            rows.extend(csv.DictReader(listing))
    return rows


def write(path, lines):
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def build(arguments):
    netlist = Netlist(arguments.netlist)
    models = cell_ports(arguments.cells)
    records = read_chains(arguments.chains)
    inversions = [trace_chain(netlist, models, chain, cells) for chain, cells in enumerate(records)]
    chains = [flops_of(cells) for cells in records]
    ports = cell_ports(arguments.netlist).get("sie")
    if not ports:
        sys.exit(f"{arguments.netlist} has no module sie")
    lengths = [len(flops) for flops in chains]
    longest = max(lengths)
    os.makedirs(arguments.output, exist_ok=True)

    # A bit that goes straight through a chain shows inverted by its flops
    # and links.
    through = [(len(flops) + sum(links)) % 2 for flops, links in zip(chains, inversions)]
    write(os.path.join(arguments.output, "chains.svh"), [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LENGTH = {longest};",
        "localparam int FLOPS [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit THROUGH [CHAINS] = '{" + ", ".join(map(str, through)) + "};",
    ])

    # Each flop inverts, and a link between two cells may hold inverters.
    # With P(m) the inversions of the links up to flop m's SI, a serial load
    # leaves flop m (from 1 at scan_in) with QN equal to the pin value
    # applied at vector LENGTH - m, inverted by m and P(m). Unload shift k
    # shows flop FLOPS - k's QN inverted by k and the links from that flop to
    # scan_out.
    deposit = []
    observe = []
    chained = set()
    for chain, flops in enumerate(chains):
        length = len(flops)
        links = inversions[chain]
        before = [0]
        for link in links:
            before.append(before[-1] ^ link)
        for index, instance in enumerate(flops):
            flop = index + 1
            name = reference(netlist.instances[instance]["name"])
            invert = (flop + before[flop]) % 2
            deposit.append(f"dut.{name}.QN = load_bits[{chain}][{longest - flop}] ^ 1'b{invert};")
            shift = length - flop
            invert = (shift + before[length + 1] + before[flop]) % 2
            observe.append(f"seen_bits[{chain}][{shift}] = dut.{name}.QN ^ 1'b{invert};")
            chained.add(instance)

    # A scan flop off the chains that drives logic (a spare in use) starts
    # every pattern unknown, as the protocol has it.
    # A force and release leaves a variable at the forced value, also where
    # a model's always_ff block is its only writer. The clock gates' latches
    # are left alone: they are open while the clocks are low, and one set
    # unknown then would stay so until its inputs change.
    unchained = []
    unknown = []
    start = []
    macros = []
    for instance in netlist.order:
        entry = netlist.instances[instance]
        kind = cell_type(entry["cell"])
        name = reference(entry["name"])
        family = re.match(r"[A-Z]+", kind).group(0) if re.match(r"[A-Z]+", kind) else ""
        variables = [f"dut.{name}.{variable}" for variable in STATE.get(family, [])]
        if entry["cell"] == MACRO:
            variables.append(f"dut.{name}.rdata_out")
            variables.extend(f"dut.{name}.mem[{word}]" for word in range(MACRO_WORDS))
            macros.append(f"always @(posedge dut.{name}.wclk) if (dut.{name}.wen_in !== 1'b0) macro_writes++;")
            macros.append(f"always @(dut.{name}.rdata_out) if (dut.{name}.rdata_out !== 64'bx) macro_reads++;")
        for variable in variables:
            fill = "fill" if entry["cell"] != MACRO else "'x"
            unknown.append(f"force {variable} = {fill};")
            unknown.append(f"release {variable};")
            start.append(f"if ({variable} !== 'x) known++;")
        if family == "SDFH" and instance not in chained and netlist.net(instance, "QN") is not None:
            deposit.append(f"dut.{name}.QN = 1'bx;")
            unchained.append(instance)
    write(os.path.join(arguments.output, "deposit.svh"), deposit)
    write(os.path.join(arguments.output, "observe.svh"), observe)
    write(os.path.join(arguments.output, "unknown.svh"), unknown)
    write(os.path.join(arguments.output, "start.svh"), start)
    if not macros:
        sys.exit(f"{arguments.netlist} has no {MACRO}")
    first = macros[0].split("dut.", 1)[1].split(".wclk", 1)[0]
    macros.extend(["task automatic force_macro_write();", f"  force dut.{first}.wen_in = 1'b1;", "endtask"])
    write(os.path.join(arguments.output, "macros.svh"), macros)

    plant, unplant, taps, edits = insert_faults(netlist, models, ports, read_faults(arguments.faults))
    write(os.path.join(arguments.output, "faults.svh"), [
        "task automatic plant(int fault);",
        "  case (fault)",
        *plant,
        "    default: $fatal(1, \"fault %0d is not in the bench's build\", fault);",
        "  endcase",
        "endtask",
        "",
        "task automatic unplant(int fault);",
        "  case (fault)",
        *unplant,
        "    default: $fatal(1, \"fault %0d is not in the bench's build\", fault);",
        "  endcase",
        "endtask",
    ])

    # The netlist copy gives each faulted input pin a net of its own, since a
    # force on a cell's input port acts on the whole net in the simulator, so
    # that the fault reaches that one pin alone.
    text = netlist.text
    first = min(entry["start"] for entry in netlist.instances.values())
    declarations = "".join(f" wire {tap};\n assign {tap} = {net};\n" for tap, net in taps)
    pieces = []
    cursor = 0
    for start, end, replacement in sorted(edits):
        if start < first:
            sys.exit("a pin edit ahead of the first instance")
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    text = "".join(pieces)
    text = text[:first] + declarations + text[first:]
    with open(os.path.join(arguments.output, "sie.v"), "w") as output:
        output.write(text)
    odd = sum(sum(links) for links in inversions)
    print(f"{CHAINS} chains, longest {longest}, {len(chained)} flops deposited, {odd} links with an inversion, "
          f"{len(unchained)} unchained flops set unknown ({', '.join(unchained) or 'none'}), "
          f"{(len(macros) - 3) // 2} macros, "
          f"{len(plant)} faults, {len(taps)} input pins given their own net")


def insert_faults(netlist, models, ports, faults):
    plant = []
    unplant = []
    taps = []
    tap_of = {}
    edits = {}
    seen = set()
    for row in faults:
        fault = int(row["fault"])
        if fault in seen:
            continue
        seen.add(fault)
        instance, pin, stuck = row["instance"], row["pin"], row["stuck"]
        if stuck not in ("0", "1"):
            sys.exit(f"fault {fault}: stuck value {stuck}")
        if instance == "":
            base = re.sub(r"\[\d+\]$", "", pin)
            if base not in ports:
                sys.exit(f"fault {fault}: {pin} is no port of sie")
            target = f"dut.{pin}"
        else:
            entry = netlist.instances.get(instance)
            if entry is None:
                sys.exit(f"fault {fault}: no instance {instance}")
            model = models.get(entry["cell"])
            base = re.sub(r"\[\d+\]$", "", pin)
            if model is None or base not in model:
                sys.exit(f"fault {fault}: {entry['cell']} has no pin {pin}")
            direction, width = model[base]
            try:
                net = netlist.net(instance, pin, width)
            except NetlistError as error:
                sys.exit(f"fault {fault}: {error}")
            if net is None:
                sys.exit(f"fault {fault}: pin {pin} of {instance} is not connected")
            if direction == "output":
                target = f"dut.{reference(net)}"
            else:
                key = (instance, pin)
                if key not in tap_of:
                    tap = f"fault_tap_{len(taps)}"
                    tap_of[key] = tap
                    taps.append((tap, net))
                    edits.setdefault(instance, {}).setdefault(base, {})[pin] = tap
                target = f"dut.{tap_of[key]}"
        plant.append(f"    {fault}: force {target} = 1'b{stuck};")
        unplant.append(f"    {fault}: release {target};")

    # one edit per faulted pin connection, bus bits merged
    text_edits = []
    for instance, pins in edits.items():
        entry = netlist.instances[instance]
        model = models[entry["cell"]]
        for base, bits in pins.items():
            expression, start, end = entry["pins"][base]
            width = model[base][1]
            if base in bits:
                replacement = f"({bits[base]})"
            else:
                elements = split_concatenation(expression)
                for pin, tap in bits.items():
                    bit = int(re.search(r"\[(\d+)\]$", pin).group(1))
                    elements[width - 1 - bit] = tap
                replacement = "({" + ", ".join(elements) + "})"
            text_edits.append((start, end, replacement))
    return plant, unplant, taps, text_edits


def record_lines(pattern, mode, with_next=False):
    """One record a step: its load, its capture clock and its unload, with
    the next load where the unload expects that load's data past the chain,
    or where a serial unload of the step is to shift it in."""
    lines = []
    for index, step in enumerate(pattern["steps"]):
        carries = step["through"] or with_next
        lines.append(f"pattern {pattern['number']} {index} {len(pattern['steps'])} {mode} {step['capture']} "
                     f"{int(step['through'])} {int(carries)}")
        lines.extend(step["load"])
        lines.extend(step["unload"])
        if carries:
            lines.extend(step["next"])
    return lines


def load_patterns(arguments):
    chains = read_chains(arguments.chains)
    try:
        return Patterns(arguments.stil, [len(flops_of(cells)) for cells in chains])
    except StilError as error:
        sys.exit(f"{arguments.stil}: {error}")


def patterns(arguments):
    stil = load_patterns(arguments)
    count = len(stil.patterns)
    numbers = list(range(count))
    if arguments.select:
        chosen = sorted({count - 1 if number == "last" else int(number) for number in arguments.select.split(",")})
        if any(number >= count for number in chosen):
            sys.exit(f"the STIL has {count} patterns")
        serial = [number for number in chosen if number in (0, count - 1)]
        rest = [number for number in chosen if number not in serial]
    else:
        serial = sorted({0, count - 1})
        rest = [number for number in numbers if number not in serial]
    generator = random.Random(arguments.seed)
    extra = generator.sample(rest, min(arguments.serial_sample, len(rest)))
    serial = sorted(set(serial) | set(extra))
    rest = [number for number in rest if number not in serial]
    if arguments.direct != "all":
        rest = sorted(generator.sample(rest, min(int(arguments.direct), len(rest))))
    direct = sorted(set(rest) | (set(serial) if arguments.both else set()))
    lines = [f"clock_fall {stil.clock_fall}"]
    for number in serial:
        lines.extend(record_lines(stil.patterns[number], "serial"))
    for number in direct:
        lines.extend(record_lines(stil.patterns[number], "direct"))
    lines.append(f"end {sum(line.startswith('pattern ') for line in lines)}")
    write(arguments.output, lines)
    unloads = [text for pattern in stil.patterns for step in pattern["steps"] for text in step["unload"]]
    masked = sum(text.count("X") for text in unloads)
    total = sum(len(text) for text in unloads)
    print(f"{count} patterns in the STIL ({total - masked} expected bits, {masked} masked); "
          f"serial {len(serial)}: {', '.join(map(str, serial))}; direct {len(direct)}")


def chain_test_unload(stil, pattern):
    """The unload that holds a pattern's named bits: for the chain test the
    unload of its first load, which the generator strobes while the second
    load goes in, and for a capture pattern its own."""
    if pattern == 0:
        return stil.patterns[0]["steps"][0]["unload"]
    return stil.patterns[pattern]["unload"]


def named_bit(stil, pattern, chain, shift):
    return chain_test_unload(stil, pattern)[chain][shift]


def planted(arguments):
    stil = load_patterns(arguments)
    count = len(stil.patterns)
    needed = set()
    lines = []
    faults = read_faults(arguments.faults)
    untestable = list(range(1, min(count, arguments.untestable_patterns + 1)))
    entries = []
    for row in faults:
        fault = int(row["fault"])
        if row["class"] == "DT":
            try:
                pattern, chain, shift = int(row["pattern"]), int(row["chain"]), int(row["shift"])
            except ValueError:
                sys.exit(f"fault {fault} is DT without its pattern, chain and shift")
            if pattern >= count or not 0 <= chain < CHAINS or not 0 <= shift < stil.longest:
                sys.exit(f"fault {fault}: pattern {pattern} chain {chain} shift {shift} is outside the STIL")
            if named_bit(stil, pattern, chain, shift) == "X":
                print(f"fault {fault}: the named bit (pattern {pattern}, chain {chain}, shift {shift}) is masked")
            kind = {"capture": "capture", "chain": "chain", "chain-held": "held",
                    "pattern-shift": "shift"}.get(row["reason"])
            if kind is None or (kind in ("capture", "shift")) != (pattern != 0):
                sys.exit(f"fault {fault}: reason {row['reason']} with pattern {pattern}")
            entries.append((fault, kind, pattern, chain, shift))
        else:
            entries.append((fault, "untestable", -1, -1, -1))

    # The self-test takes the first chain test fault and the first capture
    # fault on a scan flop, each once with its named bit and once with a wrong
    # one, and so the first pattern-shift fault on a scan flop where the
    # sample holds one.
    if arguments.selftest:
        records = read_chains(arguments.chains)
        chain_of = {flop: chain for chain, cells in enumerate(records) for flop in flops_of(cells)}
        local = {int(row["fault"]): chain_of[row["instance"]] for row in faults if row["instance"] in chain_of}
        picked = []
        for kind in ("chain", "capture", "shift"):
            picked.extend([entry for entry in entries if entry[1] == kind and entry[0] in local
                           and (kind != "shift" or still_chain(stil, entry[2], local[entry[0]]) is not None)][:1])
        if [entry[1] for entry in picked][:2] != ["chain", "capture"]:
            sys.exit("the self-test needs a chain test fault and a capture fault")
        if any(row["reason"] == "pattern-shift" for row in faults) and len(picked) != 3:
            sys.exit("the sample has pattern-shift faults but none on a scan flop with a chain outside its capture")
        entries = []
        for fault, kind, pattern, chain, shift in picked:
            entries.append((fault, kind, pattern, chain, shift))
            if kind == "shift":
                chain, shift = misname(stil, pattern, chain, shift, still_chain(stil, pattern, local[fault]))
            else:
                chain, shift = misname(stil, pattern, chain, shift)
            entries.append((fault, kind, pattern, chain, shift))
            print(f"misnamed: fault {fault} {kind} pattern {pattern} chain {chain} shift {shift}")

    shifted = set()
    for fault, kind, pattern, chain, shift in entries:
        if kind == "untestable":
            needed.update(untestable)
        else:
            needed.update({0, 1} if pattern == 0 else {pattern})
        if kind == "shift":
            shifted.add(pattern)
        lines.append(f"fault {fault} {kind} {pattern} {chain} {shift}")
    kinds = [entry[1] for entry in entries]
    records = [f"clock_fall {stil.clock_fall}"]
    for number in sorted(needed):
        records.extend(record_lines(stil.patterns[number], "direct", number in shifted))
    records.append(f"end {sum(line.startswith('pattern ') for line in records)}")
    write(arguments.patterns_out, records)
    write(arguments.faults_out, lines + [f"end {len(lines)}"])
    print(f"{len(lines)} faults ({', '.join(f'{kinds.count(kind)} {kind}' for kind in sorted(set(kinds)))}), "
          f"{len(needed)} patterns")


def still_chain(stil, pattern, own):
    """A chain that the pattern's capture leaves still and that is not the
    faulted flop's own chain, None where there is none."""
    capture = stil.patterns[pattern]["capture"]
    still = [CHAINS - 1] if capture == "clk_core" else list(range(CHAINS - 1))
    still = [chain for chain in still if chain != own]
    return still[0] if still else None


def misname(stil, pattern, chain, shift, other=None):
    """A known bit that the fault cannot reach: on a chain whose clock the
    capture leaves still, or for the chain test on the next chain. A fault
    that shifting shows also corrupts its own chain's load and unload, so
    the caller names a still chain other than that one."""
    capture = stil.patterns[pattern]["capture"]
    if other is None:
        other = {"clk_core": CHAINS - 1, "hclk": 0}.get(capture, (chain + 1) % CHAINS)
    if other == chain:
        sys.exit(f"fault on chain {chain} in pattern {pattern}: no chain outside its capture clock")
    text = chain_test_unload(stil, pattern)[other]
    known = [index for index, value in enumerate(text) if value != "X"]
    if not known:
        sys.exit(f"pattern {pattern} has no known bit on chain {other}")
    return other, min(known, key=lambda index: abs(index - shift))


def flip(arguments):
    """Copy the STIL with one expected bit inverted: the first known bit of a
    pattern's unload at or past a shift, on the given chain or the next one
    that has such a bit."""
    stil = load_patterns(arguments)
    pattern = stil.patterns[arguments.pattern]
    text = open(arguments.stil).read()
    for step in range(CHAINS):
        chain = (arguments.chain + step) % CHAINS
        expected = pattern["unload"][chain]
        known = [shift for shift in range(arguments.shift, len(expected)) if expected[shift] != "X"]
        if not known:
            continue
        shift = known[0]
        offset = data_offsets(pattern["unload_call"], f"scan_out[{chain}]")[shift]
        character = text[offset]
        replacement = "H" if character == "L" else "L"
        with open(arguments.output, "w") as output:
            output.write(text[:offset] + replacement + text[offset + 1:])
        print(f"flipped: pattern {arguments.pattern} chain {chain} shift {shift} ({character} to {replacement})")
        return
    sys.exit(f"pattern {arguments.pattern} has no known bit past shift {arguments.shift}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("build", help="include files and netlist copy of the bench")
    command.add_argument("--chains", required=True, help="scan_chains.csv of the layout")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True, help="cell models of the netlist")
    command.add_argument("--faults", action="append", default=[], help="fault rows that the bench can plant")
    command.add_argument("--output", required=True, help="folder of the generated files")

    command = commands.add_parser("patterns", help="run file of the pattern check")
    command.add_argument("--stil", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--serial-sample", type=int, default=8, help="serial patterns beside the first and last")
    command.add_argument("--direct", default="all", help="all, or the size of a sample of the other patterns")
    command.add_argument("--both", action="store_true", help="also run the serial patterns directly")
    command.add_argument("--select", help="only these patterns (comma list, 'last' for the last)")

    command = commands.add_parser("planted", help="run files of the planted faults")
    command.add_argument("--stil", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--faults", action="append", required=True, help="sampled fault rows")
    command.add_argument("--patterns-out", required=True)
    command.add_argument("--faults-out", required=True)
    command.add_argument("--untestable-patterns", type=int, default=64,
                         help="capture patterns run on each fault without a detecting pattern")
    command.add_argument("--selftest", action="store_true",
                         help="a chain test fault, a capture fault and a pattern-shift fault, each also with a "
                              "wrong named bit")

    command = commands.add_parser("flip", help="STIL copy with one expected bit inverted")
    command.add_argument("--stil", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--pattern", type=int, required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--shift", type=int, default=0)

    arguments = parser.parse_args()
    {"build": build, "patterns": patterns, "planted": planted, "flip": flip}[arguments.command](arguments)


if __name__ == "__main__":
    main()
