#!/usr/bin/env python3
"""Delete the first spare of the inserted list (not a tie cell) from the final
DEF and netlist, as a later stage that removes unloaded cells would."""
import csv
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
with open(layout / "spares.csv", newline="") as handle:
    spare = next((row for row in csv.DictReader(handle) if row["function"] not in ("tie_lo", "tie_hi")), None)
if spare is None:
    sys.exit(f"{layout / 'spares.csv'} lists no spare cell")
name = re.escape(spare["instance"])

path = layout / "8_final.def"
text = path.read_text()
text, removed = re.subn(rf"^[ \t]*- {name} \S+ [^;]*;\n", "", text, flags=re.M)
if removed != 1:
    sys.exit(f"{path}: {spare['instance']} is placed {removed} times")
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text,
              count=1, flags=re.M)
text, pins = re.subn(rf"\( {name} \S+ \) ?", "", text)
path.write_text(text)

path = layout / "8_final.v"
text = path.read_text()
text, removed = re.subn(rf"^[ \t]*\S+ \\?{name} ?\([^;]*;\n", "", text, flags=re.M)
if removed != 1:
    sys.exit(f"{path}: {spare['instance']} is instantiated {removed} times")
path.write_text(text)
print(f"{layout}: {spare['instance']} ({spare['cell']}) removed, {pins} DEF connections with it")
