#!/usr/bin/env python3
"""Write simulation models for every cell that a netlist instantiates."""

import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*[(;].*?^endmodule", re.M | re.S)
KIT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN|DLL|ICG)x\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1"}


def kit_models(folder):
    models = {}
    for name in sorted(os.listdir(folder)):
        if not name.startswith("asap7sc7p5t_") and name != "empty.v":
            continue
        text = open(os.path.join(folder, name)).read()
        for match in MODULE.finditer(text):
            models[match.group(1)] = (match.group(0), "_SEQ_" in name)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--own", required=True, help="folder of the project's models")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cells = set()
    for netlist in arguments.netlists:
        for match in CELL.finditer(open(netlist).read()):
            if match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    if not cells:
        sys.exit("no cells found in " + " ".join(arguments.netlists))

    kit = kit_models(arguments.kit)
    texts = []
    missing = []
    for cell in sorted(cells):
        kit_name = KIT_NAME.match(cell)
        # The kit's flops and latches have no clock-to-output delay once their
        # specify blocks are left out, so a flop behind a clock gate or a clock
        # buffer would take its neighbour's new value in the same edge. The
        # models in sim/ stand in for them at every drive and threshold voltage.
        if kit_name and SEQUENTIAL.match(kit_name.group(1)):
            family = SEQUENTIAL.match(kit_name.group(1)).group(1)
            path = os.path.join(arguments.own, family + "x1_ASAP7_75t_L.sv")
            if not os.path.exists(path):
                missing.append(cell)
                continue
            text = MODULE.search(open(path).read()).group(0)
            texts.append(re.sub(r"^module\s+\w+", "module " + cell, text, count=1))
        # The kit models its RVT cells only. LVT and SLVT differ from them in
        # timing alone, so the RVT model is copied under their names.
        elif kit_name:
            rvt = kit_name.group(1) + "_ASAP7_75t_R"
            if rvt not in kit or kit[rvt][1]:
                missing.append(cell)
                continue
            texts.append(re.sub(r"^module\s+\w+", "module " + cell, kit[rvt][0], count=1))
        elif os.path.exists(os.path.join(arguments.own, cell + ".sv")):
            texts.append(MODULE.search(open(os.path.join(arguments.own, cell + ".sv")).read()).group(0))
        else:
            missing.append(cell)
    if missing:
        sys.exit("no simulation model for " + ", ".join(missing))

    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        output.write("\n\n".join(texts) + "\n")
    print(f"{len(texts)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
