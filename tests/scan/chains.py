#!/usr/bin/env python3
"""Write the chain tables of the scan shift bench from the layout's chain record."""

import argparse
import csv
import os
import sys

CHAINS = 16
HCLK_UNITS = ("u_ahb_slave.", "u_ahb_reset_sync.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="scan_chains.csv of the layout")
    parser.add_argument("output", help="folder for chains.svh and stages.svh")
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
          f"longest {max(lengths)}")


if __name__ == "__main__":
    main()
