#!/usr/bin/env python3
"""Deliberate test bug: a copy of a GDS with one small box added on a held
layer (M1 by default) in the top cell."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="sie")
    parser.add_argument("--layer", default="19/0", help="layer/datatype of the box")
    parser.add_argument("--at", default="20.0,30.0", help="lower-left corner in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.input}: no cell {args.top}")
    layer, datatype = (int(part) for part in args.layer.split("/"))
    x, y = (float(part) for part in args.at.split(","))
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.DBox(x, y, x + 0.072, y + 0.018))
    layout.write(args.output)
    print(f"box of 72 x 18 nm added on {args.layer} at ({x}, {y}) um in {args.output}")


if __name__ == "__main__":
    main()
