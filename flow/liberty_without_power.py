#!/usr/bin/env python3
"""Copy a Liberty file without its internal and leakage power."""
import re
import sys


def strip_power(text):
    kept = []
    depth = 0
    skipping = 0
    for line in text.splitlines(keepends=True):
        if not skipping and re.match(r"\s*internal_power\s*\(", line):
            skipping = depth + 1
        if not skipping and re.match(r"\s*(cell_)?leakage_power\s*:", line):
            continue
        opened = line.count("{")
        closed = line.count("}")
        if not skipping:
            kept.append(line)
        depth += opened - closed
        if skipping and depth < skipping:
            skipping = 0
    return "".join(kept)


source, target = sys.argv[1:3]
with open(source) as handle:
    text = strip_power(handle.read())
if "internal_power" in text:
    sys.exit(f"{source}: power groups left after stripping")
with open(target, "w") as handle:
    handle.write(text)
