#!/usr/bin/env python3
"""Splice the routed nets of an ECO into its edited DEF.

The edited DEF holds the change's connections, with the touched nets
unrouted. The routed DEF, from the scratch session, holds their wiring. Every
touched net's statement is taken from the routed DEF, with any via that it
defines, and every other statement of the edited DEF stays as written.
"""
import argparse
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no {name} section")
    statements = {}
    order = []
    for statement in match.group(2).split(";\n"):
        if not statement.strip():
            continue
        words = statement.split()
        if words[0] != "-":
            sys.exit(f"{path}: unread {name} statement: {statement.strip()[:80]}")
        statements[words[1]] = statement
        order.append(words[1])
    return match, statements, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    touched = [line.strip() for line in open(args.nets) if line.strip()]
    if not touched:
        sys.exit(f"{args.nets}: no nets")
    for path, text in ((args.edited, edited), (args.routed, routed)):
        if not re.search(r"^END DESIGN", text, re.M):
            sys.exit(f"{path}: no END DESIGN")

    match, nets, order = section(edited, "NETS", args.edited)
    _, routed_nets, _ = section(routed, "NETS", args.routed)
    escaped = {name.replace("\\", ""): name for name in nets}
    unrouted = []
    for name in touched:
        key = escaped.get(name)
        if key is None or key not in routed_nets:
            sys.exit(f"net {name} is missing from a DEF")
        if "ROUTED" not in routed_nets[key] and len(re.findall(r"\( \S+ \S+ \)", routed_nets[key])) > 1:
            unrouted.append(name)
        nets[key] = routed_nets[key]
    if unrouted:
        sys.exit(f"{len(unrouted)} touched nets have no wiring, such as {unrouted[0]}")
    body = "".join(nets[name] + ";\n" for name in order)
    result = edited[:match.start(2)] + body + edited[match.end(2):]

    # vias that the router defined for the touched nets
    via_match, vias, via_order = section(result, "VIAS", args.edited)
    _, routed_vias, routed_order = section(routed, "VIAS", args.routed)
    added = [name for name in routed_order if name not in vias]
    for name in via_order:
        if name in routed_vias and routed_vias[name] != vias[name]:
            sys.exit(f"via {name} differs between the DEFs")
    if added:
        body = "".join(vias[name] + ";\n" for name in via_order) + "".join(routed_vias[name] + ";\n" for name in added)
        head = result[:via_match.start()] + f"VIAS {len(via_order) + len(added)} ;\n"
        result = head + body + result[via_match.end(2):]
    open(args.output, "w").write(result)
    print(f"{len(touched)} nets spliced, {len(added)} vias added")


if __name__ == "__main__":
    main()
