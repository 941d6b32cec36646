#!/usr/bin/env python3
"""Copy a GDS with exactly one standard-cell instance swapped to the same
cell's other threshold-voltage variant (_L to _SL, or _SL to _L), as a
Vt swap that a metal-only change must not make."""
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_masks import classify, kit_layers  # noqa: E402

LIBRARIES = {"L": "asap7sc7p5t_28_L_220121a.gds", "SL": "asap7sc7p5t_28_SL_220121a.gds"}
SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def twin_name(name):
    match = SUFFIX.match(name)
    if not match or name.startswith(PHYSICAL):
        return None
    return match.group(1) + ("SL" if match.group(2) == "L" else "L")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="sie")
    parser.add_argument("--cell", help="cell to swap (default: the first in name order whose twin is placed)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()
    if os.path.abspath(args.input) == os.path.abspath(args.output):
        sys.exit("error: the output must be a copy")

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.input} has no cell {args.top}")

    placed = {}
    for instance in top.each_inst():
        placed.setdefault(instance.cell.name, []).append(instance)
    if args.cell:
        if args.cell not in placed or twin_name(args.cell) is None:
            sys.exit(f"error: {args.cell} is not a placed standard cell with a threshold-voltage twin")
        name = args.cell
    else:
        names = sorted(cell for cell in placed if twin_name(cell) in placed)
        if not names:
            sys.exit(f"error: no placed cell of {args.input} has its twin placed too")
        name = names[0]
    twin = twin_name(name)

    # twin from the kit's library when the block does not place it
    if layout.cell(twin) is None:
        library = db.Layout()
        library.read(os.path.join(args.platform, "gds", LIBRARIES[SUFFIX.match(twin).group(2)]))
        if library.cell(twin) is None:
            sys.exit(f"error: the kit has no cell {twin}")
        layout.create_cell(twin).copy_tree(library.cell(twin))
    source = layout.cell(name)
    target = layout.cell(twin)

    names = kit_layers(args.platform)
    differ = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        before = db.Region(source.begin_shapes_rec(index))
        after = db.Region(target.begin_shapes_rec(index))
        if not (before ^ after).is_empty():
            differ.append((info.layer, info.datatype))
    labels = [f"{layer}/{datatype} {names.get((layer, datatype), ('(not in the kit map)',))[0]}" for layer, datatype in differ]
    vt = [key for key in differ if key in names and classify(names[key][0]) == ("threshold voltage", "held")]
    if not differ or len(vt) != len(differ):
        sys.exit(f"error: {name} and {twin} differ on {', '.join(labels) or 'no layer'}, not on threshold-voltage layers alone")

    instances = sorted(placed[name], key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    instance = instances[0]
    if instance.is_regular_array():
        sys.exit(f"error: {name} is placed as an array")
    instance.cell_index = target.cell_index()

    layout.write(args.output)
    position = instance.dcplx_trans.disp
    print(f"{args.output}: {name} at ({position.x:.3f}, {position.y:.3f}) um, one of {len(instances)}, "
          f"swapped to {twin}; the two differ on {', '.join(labels)}")


if __name__ == "__main__":
    main()
