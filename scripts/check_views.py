#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="DEF of the finished layout")
parser.add_argument("--lef", required=True)
parser.add_argument("--same-lef", help="an earlier release's abstract that this one must equal, pin order aside")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--lib", action="append", default=[], metavar="MODE:CORNER=FILE",
                    help="timing models of a mode, slowest corner first")
parser.add_argument("--sdc", action="append", default=[], metavar="SOURCE=WRITTEN",
                    help="a mode's constraints and the copy written from the layout")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"VIEWS FAIL: {error}")
        sys.exit(1)


# layout
layout = read(arguments.layout)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
die = [int(value) for value in re.search(
    r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", layout, re.M).groups()]
die_um = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", layout, re.M | re.S).group(1)
layout_pins = {}
for statement in pins_section.split(";"):
    name = re.search(r"-\s+(\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    if name and direction:
        layout_pins[name.group(1)] = direction.group(1)
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", layout, re.M | re.S).group(1)
layout_nets = set()
routed_nets = set()
for statement in nets_section.split(";"):
    name = re.search(r"-\s+(\S+)", statement)
    if name:
        layout_nets.add(name.group(1).replace("\\", ""))
        if "+ ROUTED" in statement:
            routed_nets.add(name.group(1).replace("\\", ""))
signal_pins = {name for name in layout_pins if name not in ("VDD", "VSS")}

# abstract
lef = read(arguments.lef)
macros = re.findall(r"^MACRO (\S+)", lef, re.M)
if macros != ["sie"]:
    fail(f"LEF holds macros {macros}, expected sie alone")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
if not size or (float(size.group(1)), float(size.group(2))) != die_um:
    fail(f"LEF size {size.groups() if size else None} differs from the die {die_um}")
lef_pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", lef, re.M | re.S):
    direction = re.search(r"DIRECTION (\w+)", body)
    lef_pins[name] = direction.group(1) if direction else None
    if "RECT" not in body and "POLYGON" not in body:
        fail(f"LEF pin {name} has no shape")
if set(lef_pins) != set(layout_pins):
    fail(f"LEF pins differ from the layout's: {sorted(set(lef_pins) ^ set(layout_pins))[:8]}")
for name in set(lef_pins) & set(layout_pins):
    if lef_pins[name] != layout_pins[name]:
        fail(f"LEF pin {name} is {lef_pins[name]}, the layout's {layout_pins[name]}")
if not re.search(r"^\s*OBS\b", lef, re.M):
    fail("LEF has no obstructions")
if arguments.same_lef:
    # A database read back from DEF lists the supply pins first.
    earlier = read(arguments.same_lef)
    pin_block = re.compile(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*\n", re.M | re.S)
    if pin_block.sub("", earlier) != pin_block.sub("", lef):
        fail(f"LEF differs from {arguments.same_lef} outside its pins")
    blocks = sorted(match.group(0) for match in pin_block.finditer(lef))
    if blocks != sorted(match.group(0) for match in pin_block.finditer(earlier)):
        fail(f"LEF pins differ from those of {arguments.same_lef}")

# netlist
netlist = read(arguments.netlist)
header = re.search(r"^module sie\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
netlist_pins = set()
if not header:
    fail("netlist has no module sie")
else:
    for kind, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", header.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            if high:
                netlist_pins.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                netlist_pins.add(name)
    if netlist_pins != signal_pins:
        fail(f"netlist ports differ from the layout's pins: {sorted(netlist_pins ^ signal_pins)[:8]}")

# parasitics
spef = read(arguments.spef)
if not re.search(r'^\*DESIGN "sie"', spef, re.M):
    fail("SPEF is not of design sie")
name_map = dict(re.findall(r"^\*(\d+) (\S+)$", spef, re.M))
spef_nets = set()
for name in re.findall(r"^\*D_NET (\S+)", spef, re.M):
    if name.startswith("*"):
        name = name_map.get(name[1:], name)
    spef_nets.add(name.replace("\\", ""))
if routed_nets - spef_nets:
    fail(f"{len(routed_nets - spef_nets)} routed nets have no parasitics, such as {sorted(routed_nets - spef_nets)[:4]}")
if spef_nets - layout_nets:
    fail(f"{len(spef_nets - layout_nets)} SPEF nets are not in the layout, such as {sorted(spef_nets - layout_nets)[:4]}")

# timing models
clock_to_output = {}
for entry in arguments.lib:
    match = re.fullmatch(r"(\w+):(\w+)=(.+)", entry)
    if not match:
        fail(f"cannot read --lib {entry}")
        continue
    mode, corner, path = match.groups()
    text = read(path)
    cells = re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    if cells != ["sie"]:
        fail(f"{path} holds cells {cells}, expected sie alone")
    # the top budgets the outline, so the model's area is the die's
    area = re.search(r'^\s*cell \("?sie"?\) \{\s*area : ([-+\d.eE]+)\s*;', text, re.M)
    if not area:
        fail(f"{path} gives no area for cell sie")
    elif abs(float(area.group(1)) - die_area) > 0.001:
        fail(f"{path} area {float(area.group(1)):.3f} um2 differs from the die's {die_area:.3f} um2")
    model_pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    if model_pins != signal_pins:
        fail(f"{path} pins differ from the layout's: {sorted(model_pins ^ signal_pins)[:8]}")
    # first entry of each clock-to-output table, the delay at the least slew and load
    delays = [float(value) for value in re.findall(
        r'timing_type : rising_edge;\s*(?:sdf_cond[^;]*;\s*)?cell_rise\(\w+\) \{\s*values\("([-\d.]+)', text)]
    if not delays:
        fail(f"{path} has no clock-to-output arc")
        continue
    clock_to_output.setdefault(mode, []).append((corner, sum(delays) / len(delays), path))
for mode, corners in clock_to_output.items():
    for (slow, slow_delay, _), (fast, fast_delay, path) in zip(corners, corners[1:]):
        if not fast_delay < slow_delay:
            fail(f"{path}: mean clock-to-output {fast_delay:.1f} ps at {fast} is not below "
                 f"{slow_delay:.1f} ps at {slow}")

# written constraints against their source
for entry in arguments.sdc:
    source, _, written = entry.partition("=")
    # the source may give a period through a variable set in it
    text = read(source)
    values = dict(re.findall(r"^set (\w+) ([\d.]+)\s*$", text, re.M))
    wanted = {name: values.get(period[1:], period) if period.startswith("$") else period
              for name, period in re.findall(r"create_clock -name (\w+) -period (\$\w+|[\d.]+)", text)}
    found = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+)", read(written)))
    if {name: float(period) for name, period in wanted.items()} != \
            {name: float(period) for name, period in found.items()}:
        fail(f"{written} clocks {found} differ from {source} {wanted}")
    if "source " in read(written):
        fail(f"{written} sources another file")

for text in failures:
    print(f"VIEWS FAIL: {text}")
summary = ", ".join(f"{mode} " + " ".join(f"{corner} {delay:.1f} ps" for corner, delay, _ in corners)
                    for mode, corners in clock_to_output.items())
if failures:
    sys.exit(1)
print(f"VIEWS PASS: LEF {die_um[0]} x {die_um[1]} um with {len(lef_pins)} pins"
      f"{', equal to ' + arguments.same_lef + ' but for pin order' if arguments.same_lef else ''}, "
      f"models of {die_area:.3f} um2, "
      f"{len(spef_nets)} extracted nets, mean clock-to-output {summary}")
