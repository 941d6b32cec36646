#!/usr/bin/env python3
"""Deliberate test bug: a mode's fast timing model is written from the slow corner, under its own library name."""
import re
import sys

slow, fast = sys.argv[1:3]
name = re.search(r"^library \((\w+)\)", open(fast).read(), re.M).group(1)
text, renamed = re.subn(r"^library \(\w+\)", f"library ({name})", open(slow).read(), count=1, flags=re.M)
if not renamed:
    sys.exit(f"{slow} has no library group")
open(fast, "w").write(text)
print(f"{fast}: library {name} with the delays of {slow}")
