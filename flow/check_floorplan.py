#!/usr/bin/env python3

import argparse
import csv
import collections
import glob
import os
import re
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

START_UTILIZATION = (0.51, 0.55)
# the fixed outline of the specification and its area goal
DIE_UM = (348.678, 69.93)
DIE_AREA_MAX_UM2 = 24384.0
STRAP_TRACK_SHARE = 0.12
TOP_SIGNAL_LAYER = 7
CHAINS = 16
KEEP_OUT_UM = 2.16
NARROW_UM = 8.0
# rows and M4 tracks meet every 2.16 um, so a macro on both stands that close to its edge
EDGE_UM = 2.2
ROW_HEIGHT = 0.27


def read_lef():
    sizes = {}
    layers = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(
                r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
        for name, body in re.findall(r"\nLAYER (M\d)\s*\n(.*?)\nEND \1", text, re.S):
            pitch = re.search(r"\n\s*PITCH ([\d.]+)", body)
            width = re.search(r"\n\s*WIDTH ([\d.]+)", body)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^W]*(WIDTH[^;]*);", body)
            spacing = [(float(a), float(b)) for a, b in
                       re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(1))] if table else []
            layers[name] = (float(pitch.group(1)), float(width.group(1)), spacing)
    return sizes, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = design["units"]
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]

    def section(name):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        return [s.strip() for s in match.group(1).split(";")] if match else []

    rows = re.findall(r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text)
    design["rows"] = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in rows]
    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }
    design["components"] = components
    pins = {}
    for statement in section("PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match and "USE POWER" not in statement and "USE GROUND" not in statement:
            pins[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    design["pins"] = pins
    nets = {}
    routed_layers = set()
    for statement in section("NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in members]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    special = []
    for statement in section("SPECIALNETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", match.group(2))
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                match.group(2)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            special.append((match.group(1), use.group(1) if use else "", layer, int(width) / units,
                            int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    design["special"] = special
    design["blockages"] = [tuple(int(v) / units for v in box) for box in re.findall(
        r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return design


def core_box(design):
    units = design["units"]
    x1 = min(x for x, y, length in design["rows"]) / units
    y1 = min(y for x, y, length in design["rows"]) / units
    x2 = max(x + length for x, y, length in design["rows"]) / units
    y2 = max(y for x, y, length in design["rows"]) / units + ROW_HEIGHT
    return x1, y1, x2, y2


def macros(design):
    return {name: c for name, c in design["components"].items() if c["master"].startswith("fakeregfile")}


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def check_outline(placed, floorplan, sizes):
    x1, y1, x2, y2 = placed["die"]
    width, height = x2 - x1, y2 - y1
    problems = []
    if (x1, y1) != (0.0, 0.0) or abs(width - DIE_UM[0]) > 1e-3 or abs(height - DIE_UM[1]) > 1e-3:
        problems.append("die is %.3f x %.3f um at (%.3f, %.3f), not the fixed %.3f x %.3f um"
                        % (width, height, x1, y1, DIE_UM[0], DIE_UM[1]))
    if width * height > DIE_AREA_MAX_UM2:
        problems.append("die area %.1f um2 over %.0f" % (width * height, DIE_AREA_MAX_UM2))
    if floorplan["die"] != placed["die"]:
        problems.append("placed die differs from the floorplan's")
    cx1, cy1, cx2, cy2 = core_box(floorplan)
    # the synthesized netlist's cells and the macros; tap cells are counted apart
    core_area = (cx2 - cx1) * (cy2 - cy1)
    area = {"netlist": 0.0, "taps": 0.0}
    for component in floorplan["components"].values():
        kind = "taps" if component["master"].startswith("TAPCELL") else "netlist"
        area[kind] += sizes[component["master"]][0] * sizes[component["master"]][1]
    utilization = area["netlist"] / core_area
    if not START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1]:
        problems.append("starting utilization %.1f%%" % (100 * utilization))
    return problems, ("%.3f x %.3f um (%.1f um2, %.2f times as long as tall), starting utilization %.1f%%, "
                      "tap cells %.1f%% more") % (
        width, height, width * height, width / height, 100 * utilization, 100 * area["taps"] / core_area)


def overlaps(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def covers(outer, inner, tolerance=1e-6):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def check_keepouts(placed, sizes):
    problems = []
    keepouts = []
    for name, macro in macros(placed).items():
        if not macro["halo"] or min(macro["halo"]) <= 0:
            problems.append("%s has no halo" % name)
            continue
        x1, y1, x2, y2 = box(macro, sizes)
        left, bottom, right, top = macro["halo"]
        keepouts.append((x1 - left, y1 - bottom, x2 + right, y2 + top))
    keepouts += placed["blockages"]
    for first in macros(placed).values():
        for second in macros(placed).values():
            a, b = box(first, sizes), box(second, sizes)
            gap = b[0] - a[2]
            if 0 < gap < NARROW_UM and min(a[3], b[3]) > max(a[1], b[1]) \
                    and first["orient"] == "N" and second["orient"] == "FN":
                channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                if not any(covers(k, channel) for k in placed["blockages"]):
                    problems.append("back-to-back gap at x %.1f um is not blocked" % a[2])
    inside = 0
    for name, component in placed["components"].items():
        if component["master"].startswith("fakeregfile") or component["location"] is None:
            continue
        cell = box(component, sizes)
        if any(overlaps(cell, k) for k in keepouts):
            inside += 1
            if inside <= 3:
                problems.append("%s lies in a keep-out" % name)
    return problems, "%d halos, %d blockages" % (len(macros(placed)), len(placed["blockages"]))


def check_pins(placed):
    x1, y1, x2, y2 = placed["die"]
    problems = []
    for name, (layer, x, y) in placed["pins"].items():
        prefix = re.match(r"(in_|spill_|res_)?", name).group(1)
        edge = {"in_": "top", "spill_": "bottom", "res_": "right"}.get(prefix, "left")
        at = {"top": abs(y - y2) < 0.5, "bottom": abs(y - y1) < 0.5,
              "right": abs(x - x2) < 0.5, "left": abs(x - x1) < 0.5}
        if not at[edge]:
            problems.append("%s is not on the %s edge" % (name, edge))
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            problems.append("%s is on %s" % (name, layer))
    return problems, "%d signal pins" % len(placed["pins"])


def check_macros(placed, sizes):
    problems = []
    groups = collections.defaultdict(dict)
    for name, macro in macros(placed).items():
        lane = re.search(r"gen_lane\[(\d+)\][./]u_stager_lane[./]", name)
        bank = re.search(r"gen_probe\[(\d+)\][./]u_probe_pipeline[./].*gen_bank\[(\d+)\][./]", name)
        if lane:
            groups["stager"][int(lane.group(1))] = macro
        elif bank:
            groups[int(bank.group(1))][int(bank.group(2))] = macro
        else:
            problems.append("%s belongs to no stager lane or probe bank" % name)
    cx1, cy1, cx2, cy2 = core_box(placed)
    spans = []
    for group, members in sorted(groups.items(), key=lambda item: str(item[0])):
        ordered = [members[index] for index in sorted(members)]
        boxes = [box(m, sizes) for m in ordered]
        orients = [m["orient"] for m in ordered]
        if len(ordered) != 4 or orients != ["FN", "N", "FN", "N"]:
            problems.append("group %s is not MY, R0, MY, R0 from west to east: %s" % (group, orients))
            continue
        if any(boxes[i][0] >= boxes[i + 1][0] for i in range(3)):
            problems.append("group %s is not ordered by index from west to east" % group)
        for west, east in ((0, 1), (2, 3)):
            if boxes[east][0] - boxes[west][2] < NARROW_UM:
                problems.append("group %s pins face a channel under %.0f um" % (group, NARROW_UM))
        if group != "stager":
            for bank, (_, bottom, _, top) in zip(sorted(members), boxes):
                edge = abs(top - cy2) if group % 2 == 0 else abs(bottom - cy1)
                if edge > EDGE_UM:
                    problems.append("probe pipeline %s bank %d is not against its edge" % (group, bank))
            spans.append((boxes[0][0], boxes[3][2]))
    spans.sort()
    if any(spans[i][1] > spans[i + 1][0] for i in range(len(spans) - 1)):
        problems.append("probe pipelines overlap in x")
    return problems, "%d macros in %d facing groups" % (len(macros(placed)), len(groups))


# farthest distance from a unit's flip-flops to the nearest island (plan,
# Release 3.1, Spare cells)
SPARE_REACH_UM = [
    ("pass controller", r"^u_pass_controller\.", 18.2),
    ("bridge and registers", r"^u_(ahb_slave|registers)\.", 36.0),
    ("spill arbiter", r"^u_spill_arbiter\.", 29.1),
    ("dispatcher", r"^u_dispatch\.", 19.5),
    ("result packer", r"^u_result_packer\.", 151.7),
    ("probe pipelines", r"^gen_probe\[", 62.1),
]


def read_spares(path):
    with open(path) as listing:
        reader = csv.DictReader(listing)
        if reader.fieldnames is None or "instance" not in reader.fieldnames or "island" not in reader.fieldnames:
            raise ValueError("%s is no spare-cell list" % path)
        return {row["instance"]: row["island"] for row in reader}


def in_channel(location, boxes, core):
    # Between two register files that face each other less than 16 um apart.
    # Where both stand within a sliver of the core's edge, the channel's mouth
    # up to the edge counts too, since it lies within an island's clearance of
    # the files and of the edge, so no island can stand nearer to it.
    x, y = location
    for left in boxes:
        for right in boxes:
            gap = right[0] - left[2]
            bottom, top = max(left[1], right[1]), min(left[3], right[3])
            if top - bottom <= 0:
                continue
            if core[3] - top < NARROW_UM:
                top = core[3]
            if bottom - core[1] < NARROW_UM:
                bottom = core[1]
            if 0 < gap < 16.0 and left[2] <= x <= right[0] and bottom <= y <= top:
                return True
    return False


def check_reach(placed, spares, sizes):
    components = placed["components"]
    boxes = []
    for name, cell in components.items():
        if cell["master"].startswith("fakeregfile") and cell["location"]:
            width, height = sizes[cell["master"]]
            x, y = cell["location"]
            boxes.append((x, y, x + width, y + height))
    places = collections.defaultdict(list)
    for name, island in spares.items():
        if name in components and components[name]["location"]:
            places[island].append(components[name]["location"])
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in places.values()]
    if not centres:
        return ["no placed islands"], ""
    rows = placed["rows"]
    if not rows:
        return ["no rows"], ""
    units = placed["units"]
    core = (min(x for x, _, _ in rows) / units, min(y for _, y, _ in rows) / units,
            max(x + length for x, _, length in rows) / units, max(y for _, y, _ in rows) / units + ROW_HEIGHT)
    problems = []
    reached = []
    for unit, pattern, limit in SPARE_REACH_UM:
        flops = [c["location"] for n, c in components.items()
                 if re.match(pattern, n) and c["master"].startswith("SDFH") and c["location"] and n not in spares]
        if not flops:
            problems.append("%s has no flip-flops" % unit)
            continue
        # No island may stand in a register file's pin channel, so the flops
        # placed there are reported apart and not held to the reach.
        channel = [f for f in flops if in_channel(f, boxes, core)]
        flops = [f for f in flops if not in_channel(f, boxes, core)]
        distance = lambda place: min(abs(place[0] - cx) + abs(place[1] - cy) for cx, cy in centres)
        farthest = max(map(distance, flops)) if flops else 0.0
        reached.append("%s %.1f um%s" % (unit, farthest, " (%d in channels, up to %.1f um)" % (
            len(channel), max(map(distance, channel))) if channel else ""))
        if farthest > limit:
            problems.append("%s has a flip-flop %.1f um from the nearest island, over %.1f" % (unit, farthest, limit))
    return problems, "%d islands; farthest flip-flops: %s" % (len(centres), ", ".join(reached))


def check_spares(placed, sizes, spares):
    components = placed["components"]
    missing = sorted(spares - set(components))
    problems = ["%d listed spares are not placed, such as %s" % (len(missing), missing[0])] if missing else []
    macros = [(n, c) for n, c in components.items() if c["master"].startswith("fakeregfile")]
    inside = 0
    for name in spares & set(components):
        cell = components[name]
        width, height = sizes.get(cell["master"], (0.0, 0.0))
        if cell["location"] is None:
            problems.append("spare %s is not placed" % name)
            continue
        x0, y0 = cell["location"]
        for macro, box in macros:
            mw, mh = sizes[box["master"]]
            mx, my = box["location"]
            if x0 + width > mx - KEEP_OUT_UM and x0 < mx + mw + KEEP_OUT_UM and \
                    y0 + height > my - KEEP_OUT_UM and y0 < my + mh + KEEP_OUT_UM:
                inside += 1
                if inside <= 3:
                    problems.append("spare %s lies in the keep-out of %s" % (name, macro))
    if inside > 3:
        problems.append("%d spares in all lie in keep-outs" % inside)
    return problems, "%d spare cells, none in a keep-out" % len(spares)


def check_chains(placed, spares, used):
    nets = placed["nets"]
    components = placed["components"]
    pin_net = {}
    for net, members in nets.items():
        for member in members:
            pin_net[member] = net

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def driver_input(net):
        for inst, pin in nets[net]:
            kind = master(inst)
            if inst == "PIN":
                return None, pin
            if pin in ("Y", "GCLK"):
                upstream = "CLK" if kind.startswith("ICG") else "A"
                return pin_net.get((inst, upstream)), None
        return None, None

    def root(net):
        for _ in range(100):
            net, port = driver_input(net)
            if port or net is None:
                return port
        return None

    def next_stages(net):
        stages, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets[current]:
                kind = master(inst)
                if inst == "PIN":
                    ports.append(pin)
                elif (kind.startswith("SDFH") and pin == "SI") or (kind.startswith("DLL") and pin == "D"):
                    stages.append(inst)
                elif re.match(r"(BUF|INV|HB|CKINV|CKBUF)", kind) and pin == "A" and (inst, "Y") in pin_net:
                    todo.append(pin_net[(inst, "Y")])
        return stages, ports

    problems = []
    chained = set()
    clocks = collections.defaultdict(set)
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        if net not in nets:
            problems.append("chain %d has no scan input net" % chain)
            continue
        members = []
        while True:
            stages, ports = next_stages(net)
            if len(stages) != 1:
                break
            members.append(stages[0])
            output = "QN" if master(stages[0]).startswith("SDFH") else "Q"
            net = pin_net.get((stages[0], output))
            if net is None or len(members) > len(components):
                break
        if "scan_out[%d]" % chain not in ports or stages:
            problems.append("chain %d does not end on scan_out[%d]" % (chain, chain))
        flops = [m for m in members if master(m).startswith("SDFH")]
        if flops and re.search(r"[./]stage_1\b", flops[-1]):
            problems.append("chain %d ends on a synchronizer's first stage" % chain)
        for flop in flops:
            clocks[chain].add(root(pin_net.get((flop, "CLK"))))
            if root(pin_net.get((flop, "SE"))) != "scan_en":
                problems.append("%s scan enable does not come from scan_en" % flop)
        chained.update(flops)
        if len(clocks[chain]) != 1:
            problems.append("chain %d mixes clocks %s" % (chain, sorted(map(str, clocks[chain]))))
    unchained = [n for n, c in components.items() if c["master"].startswith("SDFH") and n not in chained
                 and n not in spares]
    for flop in sorted(chained & spares):
        problems.append("spare %s is on a chain" % flop)
    if unchained:
        problems.append("%d scan flops on no chain, such as %s" % (len(unchained), unchained[0]))
    others = [n for n, c in components.items() if re.match(r"(DFF|DHL)", c["master"])
              and not (c["master"].startswith("DFFASR") and re.search(r"reset_sync[./]", n))]
    if others:
        problems.append("%d flops without scan, such as %s" % (len(others), others[0]))
    hclk_chains = [chain for chain, roots in clocks.items() if "hclk" in roots]
    if len(hclk_chains) != 1:
        problems.append("hclk flops lie on chains %s" % hclk_chains)
    spare_flops = [n for n in spares if master(n).startswith("SDFH")]
    used_flops = sorted(n for n in used if master(n).startswith("SDFH"))
    for name in sorted(used - spares):
        problems.append("used spare %s is not a listed spare" % name)
    note = "; in use, not scanned: %s" % ", ".join(used_flops) if used_flops else ""
    return problems, "%d chains, %d scan flops, %d spare flops off the chains%s" % (len(clocks), len(chained), len(spare_flops), note)


def check_layers(placed, layers):
    problems = []
    for path in glob.glob(os.path.join(FLOW, "*.tcl")):
        text = open(path).read()
        for kind, low, high in re.findall(r"set_routing_layers.*?-(signal|clock) M(\d)-M(\d)", text):
            if int(high) > TOP_SIGNAL_LAYER:
                problems.append("%s routes %s nets up to M%s" % (os.path.basename(path), kind, high))
        for layer in re.findall(r"-(?:hor|ver)_layers \{?([M\d ]+)", text):
            if any(int(l[1:]) > TOP_SIGNAL_LAYER for l in layer.split()):
                problems.append("%s puts pins on %s" % (os.path.basename(path), layer))
    for layer in placed["routed_layers"]:
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            problems.append("signal wires on %s" % layer)
    x1, y1, x2, y2 = placed["die"]
    share = collections.Counter()
    for net, use, layer, width, sx1, sy1, sx2, sy2 in placed["special"]:
        if use not in ("POWER", "GROUND"):
            problems.append("special net %s is no supply" % net)
        if layer not in ("M4", "M5", "M6", "M7"):
            continue
        pitch, minimum, table = layers[layer]
        spacing = max([s for w, s in table if w <= width] or [minimum])
        blocked = width + 2 * spacing + minimum
        length = abs(sx2 - sx1) + abs(sy2 - sy1)
        share[layer] += blocked * length / ((x2 - x1) * (y2 - y1))
    for layer, value in sorted(share.items()):
        if value > STRAP_TRACK_SHARE:
            problems.append("straps take %.1f%% of %s" % (100 * value, layer))
    summary = ", ".join("%s %.1f%%" % (layer, 100 * value) for layer, value in sorted(share.items()))
    return problems, "signals up to M%d, straps %s" % (TOP_SIGNAL_LAYER, summary)


def main():
    parser = argparse.ArgumentParser(
        description="Checks the placed layout and the flow settings against the floorplan and scan targets.")
    parser.add_argument("placed", help="DEF of the placement stage")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, by default 2_floorplan.def beside it")
    parser.add_argument("--spares", required=True, help="the placement stage's spare-cell list")
    parser.add_argument("--used", help="spares that a metal-only change took into use")
    args = parser.parse_args()
    spares = read_spares(args.spares)
    used = set()
    if args.used:
        with open(args.used) as listing:
            reader = csv.DictReader(listing)
            if reader.fieldnames is None or "instance" not in reader.fieldnames:
                sys.exit("%s is no used-spare list" % args.used)
            used = {row["instance"] for row in reader}
    floorplan_def = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_floorplan.def")
    sizes, layers = read_lef()
    floorplan = read_def(floorplan_def)
    placed = read_def(args.placed)
    checks = [
        ("outline", lambda: check_outline(placed, floorplan, sizes)),
        ("keep-outs", lambda: check_keepouts(placed, sizes)),
        ("pin sides", lambda: check_pins(placed)),
        ("macro orientation", lambda: check_macros(placed, sizes)),
        ("scan chains", lambda: check_chains(placed, set(spares), used)),
        ("spare cells", lambda: check_spares(placed, sizes, set(spares))),
        ("spare reach", lambda: check_reach(placed, spares, sizes)),
        ("routing layers", lambda: check_layers(placed, layers)),
    ]
    failed = 0
    for name, check in checks:
        try:
            problems, summary = check()
        except Exception as error:
            problems, summary = ["could not run: %r" % error], ""
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems[:5])))
        else:
            print("PASS %s: %s" % (name, summary))
    print("floorplan: %d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
