#!/usr/bin/env python3
"""Write the chain tables of the scan shift bench from the layout's chain record."""

import argparse
import csv
import os
import re
import sys

CHAINS = 16
HCLK_UNITS = ("u_ahb_slave.", "u_ahb_reset_sync.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="scan_chains.csv of the layout")
    parser.add_argument("output", help="folder for chains.svh and stages.svh")
    parser.add_argument("--netlist", required=True, help="netlist whose scan flops the record must hold")
    parser.add_argument("--spares", required=True, help="the layout's spare-cell list")
    parser.add_argument("--used", help="spares that a metal-only change took into use")
    arguments = parser.parse_args()

    chains = {}
    with open(arguments.record) as record:
        for row in csv.DictReader(record):
            chains.setdefault(int(row["chain"]), []).append(
                (int(row["position"]), row["instance"], row["output"]))

    errors = []
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"chains {sorted(chains)} in the record, expected 0 to {CHAINS - 1}")
    lengths = []
    clocks = []
    stages = []
    for chain in range(CHAINS):
        entries = sorted(chains.get(chain, []))
        if [entry[0] for entry in entries] != list(range(len(entries))):
            errors.append(f"chain {chain}: positions are not 0 to {len(entries) - 1}")
        flops = 0
        domains = set()
        for position, instance, output in entries:
            latch = instance.startswith("scan_lockup_")
            if output != ("Q" if latch else "QN"):
                errors.append(f"chain {chain} position {position}: {instance} has output {output}")
            if latch:
                if flops == 0:
                    errors.append(f"chain {chain}: lockup latch {instance} ahead of every flop")
            else:
                flops += 1
                domains.add("hclk" if instance.startswith(HCLK_UNITS) else "clk_core")
            # A latch passes on the output of the flop ahead of it, so it is
            # checked against that flop's index.
            stages.append(f"check_stage({chain}, {position}, {flops}, dut.\\{instance} .{output});")
        if flops == 0:
            errors.append(f"chain {chain} has no flop")
        if len(domains) > 1:
            errors.append(f"chain {chain} mixes hclk and clk_core flops")
        lengths.append(flops)
        clocks.append(1 if domains == {"hclk"} else 0)
    # Every scan flop of the netlist is in a chain, except the listed spare
    # flops, which no chain may hold.
    spares = set()
    with open(arguments.spares) as listing:
        reader = csv.DictReader(listing)
        if reader.fieldnames is None or "instance" not in reader.fieldnames:
            errors.append(f"{arguments.spares} has no instance column")
        else:
            for row in reader:
                spares.add(row["instance"])
    # A spare flip-flop in use is a functional register off the chains.
    used = set()
    if arguments.used:
        with open(arguments.used) as listing:
            reader = csv.DictReader(listing)
            if reader.fieldnames is None or "instance" not in reader.fieldnames:
                errors.append(f"{arguments.used} has no instance column")
            else:
                used = {row["instance"] for row in reader if row.get("function") == "flip_flop"}
        for instance in sorted(used - spares):
            errors.append(f"used spare {instance} is not a listed spare")
    chained = {instance for entries in chains.values() for _, instance, _ in entries}
    netlist_flops = set()
    for cell, name in re.findall(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\(", open(arguments.netlist).read(), re.M):
        netlist_flops.add(name[1:] if name.startswith("\\") else name)
    if not netlist_flops:
        errors.append(f"{arguments.netlist} has no scan flops")
    spare_flops = netlist_flops & spares
    unscanned = sorted(netlist_flops - chained - spares)
    for instance in unscanned[:10]:
        errors.append(f"scan flop {instance} is in no chain and not a listed spare")
    if len(unscanned) > 10:
        errors.append(f"{len(unscanned) - 10} more scan flops are in no chain")
    for instance in sorted(chained & spares):
        errors.append(f"spare {instance} is in chain record")
    for instance in sorted(chained - netlist_flops):
        if not instance.startswith("scan_lockup_"):
            errors.append(f"chain record names {instance}, which is no scan flop of the netlist")
    if errors:
        sys.exit("\n".join(errors))

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "chains.svh"), "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")
        header.write(f"localparam int STAGES = {len(stages)};\n")
        header.write("localparam int FLOPS [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit ON_HCLK [CHAINS] = '{" + ", ".join(map(str, clocks)) + "};\n")
    with open(os.path.join(arguments.output, "stages.svh"), "w") as body:
        body.write("\n".join(stages) + "\n")
    print(f"{CHAINS} chains, {sum(lengths)} flops, {len(stages) - sum(lengths)} lockup latches, "
          f"longest {max(lengths)}; {len(spare_flops)} spare flops, not scanned")
    for instance in sorted(used):
        print(f"spare flop {instance} is in use as a functional register, not scanned")


if __name__ == "__main__":
    main()
