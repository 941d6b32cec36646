#!/usr/bin/env python3
"""Damage one input of the stuck-at test checks in place, for the sign-off's planted faults."""

import csv
import os
import re
import sys


def rewrite_csv(path, change):
    with open(path) as source:
        reader = csv.DictReader(source)
        columns = reader.fieldnames
        rows = [row for row in reader]
    rows = change(rows)
    with open(path + ".new", "w", newline="") as sink:
        writer = csv.DictWriter(sink, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    os.replace(path + ".new", path)


def flip_bit(stil):
    """Flip the first known expected bit of the first capture pattern's unload."""
    done = False
    seen = False
    with open(stil) as source, open(stil + ".new", "w") as sink:
        for line in source:
            if line.startswith('  "pattern 2":'):
                seen = True
            match = re.match(r'(\s*"scan_out\[\d+\]"=)([LHX]+)(;.*)', line, re.S)
            if seen and not done and match and re.search("[LH]", match.group(2)):
                bits = match.group(2)
                at = re.search("[LH]", bits).start()
                bits = bits[:at] + ("L" if bits[at] == "H" else "H") + bits[at + 1:]
                line = match.group(1) + bits + match.group(3)
                print(f"flipped the expected bit at shift {at} of {match.group(1).strip()[:-1]} in pattern 1's unload")
                done = True
            sink.write(line)
    if not done:
        sys.exit(f"{stil}: no known expected bit after pattern 1")
    os.replace(stil + ".new", stil)


def first_capture_input(rows, netlist_text):
    for row in rows:
        if row["class"] != "DT" or row["reason"] != "capture" or not row["instance"]:
            continue
        if row["pin"] not in ("A", "B", "A1", "A2", "B1", "B2"):
            continue
        if f"\\{row['instance']} " in netlist_text or f" {row['instance']} (" in netlist_text:
            return row
    sys.exit("no detected fault on a gate input")


def plant_netlist(netlist, faults):
    """Tie one gate input, whose stuck-at the patterns detect, to its stuck value."""
    text = open(netlist).read()
    with open(faults) as source:
        row = first_capture_input(list(csv.DictReader(source)), text)
    name = row["instance"]
    start = text.find(f"\\{name} ") if f"\\{name} " in text else text.find(f" {name} (")
    end = text.index(";", start)
    body = text[start:end]
    changed = re.sub(rf"\.{row['pin']}\([^)]*\)", f".{row['pin']}(1'b{row['stuck']})", body, count=1)
    if changed == body:
        sys.exit(f"{name} has no pin {row['pin']}")
    with open(netlist, "w") as sink:
        sink.write(text[:start] + changed + text[end:])
    print(f"planted {name} {row['pin']} stuck-at-{row['stuck']} (fault {row['fault']}, pattern {row['pattern']})")


def claim_undetectable(faults):
    """Call one detected fault redundant, and no other fault undetectable."""
    def change(rows):
        target = next(row for row in rows if row["class"] == "DT" and row["reason"] == "capture" and row["instance"])
        for row in rows:
            if row["class"] == "UD":
                row["class"], row["reason"] = "AU", "protocol"
        target["class"], target["reason"] = "UD", "redundant"
        for key in ("pattern", "chain", "shift"):
            target[key] = ""
        print(f"claimed fault {target['fault']} ({target['instance']} {target['pin']} stuck-at-{target['stuck']}) redundant")
        return rows
    rewrite_csv(faults, change)


def drop_row(faults):
    """Leave the last fault out of the list."""
    rewrite_csv(faults, lambda rows: rows[:-1])


def move_bits(faults):
    """Name the next scan_out bit for every fault detected in capture."""
    def change(rows):
        for row in rows:
            if row["class"] == "DT" and row["reason"] == "capture":
                row["shift"] = str(int(row["shift"]) + 1 if int(row["shift"]) < 1000 else int(row["shift"]) - 1)
        return rows
    rewrite_csv(faults, change)


ACTIONS = {"flip-bit": flip_bit, "plant-netlist": plant_netlist, "claim-undetectable": claim_undetectable,
           "drop-row": drop_row, "move-bits": move_bits}

if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ACTIONS:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(ACTIONS)} FILE...")
    ACTIONS[sys.argv[1]](*sys.argv[2:])
