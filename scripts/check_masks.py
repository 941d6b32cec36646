#!/usr/bin/env python3
"""Compare a metal-only change's GDS with its base GDS mask by mask.

Every layer/datatype is flattened under the top cell and merged in each file,
and the two are compared by XOR; labels are compared as strings at their
places. Only the recut layers may differ. A held layer that differs, a file
that cannot be read, a missing top cell or a layer that the kit's map does not
name fails the check.
"""
import argparse
import collections
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

RECUT = ["V1", "V2", "V3", "V4", "V5", "V6", "M2", "M3", "M4", "M5", "M6", "M7"]

GROUPS = {
    "well": "well",
    "fin": "diffusion",
    "Active": "diffusion",
    "Nselect": "implant",
    "Pselect": "implant",
    "SLVT": "threshold voltage",
    "LVT": "threshold voltage",
    "SRAMVT": "threshold voltage",
    "Gate": "gate",
    "Dummy": "gate",
    "GCut": "gate",
    "LIG": "local interconnect",
    "LISD": "local interconnect",
    "SDT": "local interconnect",
    "V0": "contact",
    "M1": "M1",
    **{name: "routing" for name in RECUT},
    **{name: "grid" for name in ["V7", "M8", "V8", "M9", "V9"]},
}

# Pin, label, net and blockage datatypes, outlines and markers are no masks.
# They follow the cells and the ports, which a metal-only change keeps, so
# they are held as well and never listed as recut.
MARKERS = {"BOUNDARY", "TEXT", "SRAMDRC", "DIEAREA", "Die Area", "P_SUB", "PLACEMENT_BLK"}

# The LEF/DEF reader gives the placement blockages a number of its own,
# because the kit's map names the layer without one, so the GDS merge
# writes them at 31/0.
MERGE_LAYERS = {(31, 0): ("PLACEMENT_BLK", "flow/gds_merge.py (LEF/DEF reader's own number)")}

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def kit_layers(platform):
    """Layer/datatype to name, from the kit's layer properties and its LEF/DEF map."""
    layers = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)@1\s*", source)
        if not match:
            continue
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if text:
            layers[(int(match.group(1)), int(match.group(2)))] = (text, "KLayout/asap7.lyp")

    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    lefdef = ElementTree.parse(technology).getroot().find("reader-options/lefdef/layer-map")
    if lefdef is None:
        raise RuntimeError(f"{technology}: no LEF/DEF layer map")
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef.text or ""):
        layers.setdefault((int(layer), int(datatype)), (name, "KLayout/asap7.lyt, LEF/DEF layer map"))

    for key, (name, source) in MERGE_LAYERS.items():
        layers.setdefault(key, (name, source))
    if not layers:
        raise RuntimeError(f"{properties}: no layers read")
    return layers


def classify(text, recut=RECUT):
    """Group and rule (recut or held) of a named layer, None if the name has no group."""
    words = text.split()
    purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
    base = " ".join(words[:-1]) if purpose else text
    if "." in base:
        base, purpose = base.split(".", 1)
        purpose = purpose.lower()
    if purpose and purpose != "drawing" or base in MARKERS:
        return "marker", "held"
    if base not in GROUPS:
        return None
    return GROUPS[base], "recut" if base in recut else "held"


def read_gds(path, top):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such file")
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise RuntimeError(f"{path}: not a GDS file (no HEADER record)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RuntimeError(f"{path}: unreadable: {error}") from None
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{path}: no cell {top}")
    others = [other.name for other in layout.top_cells() if other.cell_index() != cell.cell_index()]
    if others:
        raise RuntimeError(f"{path}: top cells besides {top}: {' '.join(sorted(others)[:5])}")
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.bbox_per_layer(index).empty():
            present[(info.layer, info.datatype)] = index
    return layout, cell, present


def flat_counts(layout, top):
    """Placements of every cell in the flattened top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        if counts[parent]:
            for instance in layout.cell(parent).each_inst():
                counts[instance.cell_index] += counts[parent] * instance.size()
    return counts


def weight(layout, counts, index):
    return sum(layout.cell(cell).shapes(index).size() * placed for cell, placed in counts.items() if placed)


files = {}


def compare(key):
    started = time.time()
    regions = []
    labels = []
    for side in ("base", "change"):
        layout, top, present = files[side]
        if key in present:
            regions.append(db.Region(top.begin_shapes_rec(present[key])))
            texts = db.Texts(top.begin_shapes_rec(present[key]))
            labels.append(collections.Counter((text.string, text.x, text.y) for text in texts.each()))
        else:
            regions.append(db.Region())
            labels.append(collections.Counter())
    base, change = regions
    result = {
        "key": key,
        "base_shapes": base.count(),
        "change_shapes": change.count(),
        "base_labels": sum(labels[0].values()),
        "change_labels": sum(labels[1].values()),
        "labels_differ": sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values()),
    }
    difference = base ^ change
    result["polygons"] = difference.count()
    result["xor_area"] = difference.area()
    result["removed_area"] = result["added_area"] = 0
    result["bbox"] = None
    if not difference.is_empty():
        result["removed_area"] = (base - change).area()
        result["added_area"] = (change - base).area()
        result["bbox"] = difference.bbox()
    result["seconds"] = time.time() - started
    return result


def box_text(box, dbu):
    if box is None:
        return ""
    return f"{box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--change", required=True, help="GDS of the metal-only change")
    parser.add_argument("--top", default="sie")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--recut", default=",".join(RECUT), help="masks that may change (default %(default)s)")
    parser.add_argument("--csv", help="write the table of recut masks here")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    started = time.time()
    recut = [name.strip() for name in args.recut.split(",") if name.strip()]
    if any(name not in GROUPS for name in recut):
        print(f"FAIL masks: cannot compare: --recut names a layer that is not a mask: {args.recut}")
        sys.exit(2)

    try:
        names = kit_layers(args.platform)
        for side in ("base", "change"):
            files[side] = read_gds(getattr(args, side), args.top)
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL masks: cannot compare: {error}")
        sys.exit(2)
    dbu = files["base"][0].dbu
    if abs(files["change"][0].dbu - dbu) > 1e-12:
        print(f"FAIL masks: cannot compare: database units differ ({dbu} and {files['change'][0].dbu} um)")
        sys.exit(2)
    print(f"base {args.base}\nchange {args.change}\ntop {args.top}, database unit {dbu} um, layer map {args.platform}/KLayout")
    print(f"masks that may change: {' '.join(recut)}")

    keys = sorted(set(files["base"][2]) | set(files["change"][2]))
    layout, top, present = files["base"]
    counts = flat_counts(layout, top)
    weights = {key: weight(layout, counts, present[key]) if key in present else 0 for key in keys}
    order = sorted(keys, key=lambda key: -weights[key])

    # Workers share both layouts with the parent through fork, so that no
    # file is read twice.
    try:
        with multiprocessing.get_context("fork").Pool(max(1, args.jobs)) as pool:
            results = {result["key"]: result for result in pool.imap_unordered(compare, order)}
    except Exception as error:
        print(f"FAIL masks: cannot compare: {type(error).__name__}: {error}")
        sys.exit(2)

    area = dbu * dbu
    rows = []
    unknown = []
    held = []
    for key in keys:
        result = results[key]
        text, source = names.get(key, (None, None))
        kind = classify(text, recut) if text else None
        if kind is None:
            group, rule = "unknown", "held"
            unknown.append(f"{key[0]}/{key[1]}" + (f" {text}" if text else ""))
        else:
            group, rule = kind
        if key not in files["change"][2]:
            status = "only in base"
        elif key not in files["base"][2]:
            status = "only in change"
        elif result["xor_area"] or result["labels_differ"]:
            status = "changed"
        else:
            status = "same"
        if status != "same" and rule == "held":
            held.append(f"{key[0]}/{key[1]} {text or '(not in kit map)'}")
        rows.append({**result, "layer": f"{key[0]}/{key[1]}", "name": text or "(not in kit map)", "source": source or "",
                     "mask": text.split()[0] if text else f"{key[0]}/{key[1]}", "group": group, "rule": rule,
                     "status": status})

    print()
    print(f"{'layer':<8}{'name':<20}{'group':<19}{'rule':<7}{'shapes':>9}{'change':>9}{'labels':>8}{'change':>8}"
          f"{'xor um2':>10}{'polygons':>9}{'labels':>7}  {'status':<15}bounding box of the changes (um)")
    print(f"{'':<54}{'(base)':>9}{'':>9}{'(base)':>8}{'':>8}{'':>10}{'differ':>9}{'differ':>7}")
    for row in rows:
        print(f"{row['layer']:<8}{row['name']:<20}{row['group']:<19}{row['rule']:<7}{row['base_shapes']:>9}"
              f"{row['change_shapes']:>9}{row['base_labels']:>8}{row['change_labels']:>8}{row['xor_area'] * area:>10.4f}"
              f"{row['polygons']:>9}{row['labels_differ']:>7}  {row['status']:<15}{box_text(row['bbox'], dbu)}")

    changed = [row for row in rows if row["status"] != "same" and row["group"] != "marker"]
    print()
    print("recut masks")
    print(f"{'mask':<10}{'layer':<8}{'allowed':<9}{'xor um2':>10}{'removed':>10}{'added':>10}{'polygons':>9}  bounding box (um)")
    for row in changed:
        print(f"{row['mask']:<10}{row['layer']:<8}{'yes' if row['rule'] == 'recut' else 'no':<9}"
              f"{row['xor_area'] * area:>10.4f}{row['removed_area'] * area:>10.4f}{row['added_area'] * area:>10.4f}"
              f"{row['polygons']:>9}  {box_text(row['bbox'], dbu)}")
    if not changed:
        print("(none)")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/check_masks.py from {args.base} and {args.change}\n")
            writer = csv.writer(handle)
            writer.writerow(["mask", "layer", "datatype", "group", "allowed", "status", "xor_um2", "removed_um2",
                             "added_um2", "polygons", "bbox_um"])
            for row in changed:
                layer, datatype = row["key"]
                writer.writerow([row["mask"], layer, datatype, row["group"], "yes" if row["rule"] == "recut" else "no",
                                 row["status"], f"{row['xor_area'] * area:.6f}", f"{row['removed_area'] * area:.6f}",
                                 f"{row['added_area'] * area:.6f}", row["polygons"], box_text(row["bbox"], dbu)])

    print(f"\n{len(rows)} layers compared in {time.time() - started:.0f} s on {args.jobs} processes")
    if unknown:
        print(f"FAIL masks: layers not in the kit's map: {', '.join(unknown)}")
    if held:
        print(f"FAIL masks: held layers differ: {', '.join(held)}")
    if unknown or held:
        sys.exit(1)
    masks = " ".join(row["mask"] for row in changed)
    print(f"PASS masks: {len(changed)} recut ({masks or 'none'}), every held layer the same")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL masks: cannot compare: {type(error).__name__}: {error}")
        sys.exit(2)
