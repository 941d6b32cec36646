#!/usr/bin/env python3
"""Write the block's stuck-at patterns as a STIL file (IEEE 1450) from the test generator's pattern list."""

import argparse
import hashlib
import sys

CLOCKS = ("clk_core", "hclk")
CONTROLS = ("rst_core_n", "hresetn", "scan_mode", "scan_en")


def read_patterns(path):
    chains, flush, patterns = [], {}, []
    ports = {"inputs": [], "outputs": []}
    shifts = 0
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "shifts":
                shifts = int(words[1])
            elif words[0] == "chain":
                chains.append((words[2], [int(slot) for slot in words[3:]]))
            elif words[0] == "flush":
                flush[int(words[1])] = words[2:]
            elif words[0] in ports:
                ports[words[0]] = words[2:]
                if len(ports[words[0]]) != int(words[1]):
                    sys.exit(f"{path}: {words[0]} miscounted")
            elif words[0] == "pattern":
                patterns.append((int(words[1]), words[2], words[3], words[4], words[5:7]))
            elif words[0] not in ("chains", "patterns"):
                sys.exit(f"{path}: unknown line {words[0]}")
    if not shifts or not chains or sorted(flush) != [0, 1, 2]:
        sys.exit(f"{path}: incomplete pattern list")
    for number, (index, _, _, _, values) in enumerate(patterns, 1):
        if index != number:
            sys.exit(f"{path}: pattern {index} out of order")
        if ports["inputs"] or ports["outputs"]:
            if len(values) != 2 or [len(text) for text in values] != [len(ports["inputs"]), len(ports["outputs"])]:
                sys.exit(f"{path}: pattern {index} has no values for the functional ports")
    return shifts, chains, flush, patterns, ports


def flush_bit(shift):
    return (shift >> 1) & 1


def load_string(shifts, slots, states):
    """scan_in values, first applied first, that leave each flop at its state."""
    length = len(slots)
    out = []
    for shift in range(shifts):
        flop = shifts - shift  # from 1 at scan_in
        if flop > length:
            out.append("0")
            continue
        # every stage inverts, so flop m holds the bit taken m - 1 stages back inverted
        out.append(str(int(states[slots[flop - 1]]) ^ ((flop - 1) & 1)))
    return "".join(out)


def unload_string(shifts, slots, values):
    """Expected scan_out values of a chain's captured states, first strobed first."""
    length = len(slots)
    out = []
    for shift in range(shifts):
        if shift >= length:
            out.append("X")
            continue
        value = values[slots[length - 1 - shift]]
        if value == "X":
            out.append("X")
            continue
        bit = (value == "H") ^ 1 ^ (shift & 1)
        out.append("H" if bit else "L")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns", help="pattern list of the test generator")
    parser.add_argument("--netlist", required=True, help="the netlist that the patterns are for")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    shifts, chains, flush, patterns, ports = read_patterns(args.patterns)
    inputs, outputs = ports["inputs"], ports["outputs"]
    digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()

    # the chain test's own unload must agree with the chains' inversion
    for chain, (clock, slots) in enumerate(chains):
        states = {}
        for flop, slot in enumerate(slots, 1):
            states[slot] = "H" if flush_bit(shifts - flop) ^ ((flop - 1) & 1) else "L"
        want = unload_string(shifts, slots, states)
        got = flush[1][chain]
        for shift in range(len(slots)):
            if want[shift] != got[shift]:
                sys.exit(f"chain {chain}: the simulated flush unload differs at shift {shift} from the chain's order")

    names = [f"scan_in[{index}]" for index in range(len(chains))]
    outs = [f"scan_out[{index}]" for index in range(len(chains))]
    lines = ["STIL 1.0;", "", "Header {", '  Title "sie stuck-at patterns";',
             f'  Source "final netlist sha256 {digest}";',
             f'  Ann {{* {len(patterns)} capture patterns after the chain test, {shifts} shifts a load *}}', "}", ""]
    lines.append("Signals {")
    for name in CLOCKS + CONTROLS:
        lines.append(f'  "{name}" In;')
    for name in names:
        lines.append(f'  "{name}" In;')
    for name in outs:
        lines.append(f'  "{name}" Out;')
    for name in inputs:
        lines.append(f'  "{name}" In;')
    for name in outputs:
        lines.append(f'  "{name}" Out;')
    lines += ["}", "", "SignalGroups {",
              "  \"si\" = '" + " + ".join(f'"{name}"' for name in names) + "';",
              "  \"so\" = '" + " + ".join(f'"{name}"' for name in outs) + "';"]
    if inputs:
        lines.append("  \"pi\" = '" + " + ".join(f'"{name}"' for name in inputs) + "';")
    if outputs:
        lines.append("  \"po\" = '" + " + ".join(f'"{name}"' for name in outputs) + "';")
    lines += ["}", "", "ScanStructures {"]
    for chain, (clock, slots) in enumerate(chains):
        lines += [f'  ScanChain "chain_{chain}" {{', f"    ScanLength {len(slots)};",
                  f'    ScanIn "scan_in[{chain}]";', f'    ScanOut "scan_out[{chain}]";',
                  f"    ScanInversion {len(slots) & 1};", f'    ScanMasterClock "{clock}";', "  }"]
    lines += ["}", "", "Timing {", '  WaveformTable "scan" {', "    Period '10ns';", "    Waveforms {"]
    for clock in CLOCKS:
        lines.append(f"      \"{clock}\" {{ 01P {{ '0ns' D/U/D; '5ns' D/U/U; }} }}")
    for name in CONTROLS:
        lines.append(f"      \"{name}\" {{ 01 {{ '0ns' D/U; }} }}")
    lines += ["      \"si\" { 01 { '0ns' D/U; } }", "      \"so\" { LHX { '0ns' X; '4ns' L/H/X; } }"]
    if inputs:
        lines.append("      \"pi\" { 01 { '0ns' D/U; } }")
    if outputs:
        lines.append("      \"po\" { LHX { '0ns' X; '4ns' L/H/X; } }")
    lines += ["    }", "  }", "}", "",
              'PatternBurst "stuck_at" { PatList { "patterns"; } }', "",
              'PatternExec { PatternBurst "stuck_at"; }', "", "Procedures {"]
    zeros = "0" * len(chains)
    masked = "X" * len(chains)
    # the functional inputs are low in every shift, and the outputs are
    # strobed only in the capture pulse's vector, before the pulse
    held = (f' "pi"={"0" * len(inputs)};' if inputs else "") + (f' "po"={"X" * len(outputs)};' if outputs else "")
    applied = ' "pi"=#;' if inputs else ""
    strobed = ' "po"=#;' if outputs else ""
    lines += ['  "load_unload" {', '    W "scan";',
              f'    V {{ "clk_core"=0; "hclk"=0; "rst_core_n"=1; "hresetn"=1; "scan_mode"=1; "scan_en"=1;{held} }}',
              "    Shift { V { \"clk_core\"=P; \"hclk\"=P; \"si\"=" + "#" * len(chains) + "; \"so\"=" + "#" * len(chains) + "; } }",
              "  }"]
    for clock in CLOCKS:
        other = [name for name in CLOCKS if name != clock][0]
        lines += [f'  "capture_{clock}" {{', '    W "scan";',
                  f'    V {{ "{clock}"=0; "{other}"=0; "scan_en"=0; "si"={zeros}; "so"={masked};{applied} }}',
                  f'    V {{ "{clock}"=P; "{other}"=0; "scan_en"=0;{strobed} }}', "  }"]
    lines += ["}", "", 'Pattern "patterns" {', '  W "scan";',
              f'  "setup": V {{ "clk_core"=0; "hclk"=0; "rst_core_n"=1; "hresetn"=1; "scan_mode"=1; "scan_en"=1; "si"={zeros}; "so"={masked};{held} }}']

    def call(loads, unloads):
        body = []
        for chain in range(len(chains)):
            body.append(f'    "scan_in[{chain}]"={loads[chain]};')
        if unloads:
            for chain in range(len(chains)):
                body.append(f'    "scan_out[{chain}]"={unloads[chain]};')
        return ['  Call "load_unload" {'] + body + ["  }"]

    flush_load = ["".join(str(flush_bit(shift)) for shift in range(shifts)) for _ in chains]
    lines.append('  "pattern 0": Ann {* chain test: the flush pattern loaded twice *}')
    lines += call(flush_load, None)
    lines += call(flush_load, flush[1])
    previous = flush[2]
    for index, clock, load, expected, values in patterns:
        loads = [load_string(shifts, slots, load) for _, slots in chains]
        lines.append(f'  "pattern {index}":')
        lines += call(loads, previous)
        if inputs or outputs:
            lines.append(f'  Call "capture_{clock}" {{' + (f' "pi"={values[0]};' if inputs else "")
                         + (f' "po"={values[1]};' if outputs else "") + " }")
        else:
            lines.append(f'  Call "capture_{clock}";')
        previous = [unload_string(shifts, slots, expected) for _, slots in chains]
    lines.append('  "end":')
    lines += call(["0" * shifts for _ in chains], previous)
    lines.append("}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(patterns)} capture patterns and the chain test, {len(chains)} chains of {shifts} shifts")


if __name__ == "__main__":
    main()
