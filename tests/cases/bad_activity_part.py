#!/usr/bin/env python3
import re
import sys

source, target, dropped = sys.argv[1], sys.argv[2], sys.argv[3]

# The copy leaves out the INSTANCE block of one scope and everything under it, so the power script finds the
# pins of that instance without activity. Blocks are told apart by their closing lines alone.
depth = 0
skip_depth = None
kept = 0
left_out = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        opening = re.match(r"^\s*\(INSTANCE\s+\"?([^\s\"]+)", line)
        if opening:
            depth += 1
            if skip_depth is None and opening.group(1) == dropped:
                skip_depth = depth
        elif line.strip().startswith("(") and not line.rstrip().endswith(")"):
            depth += 1
        elif line.strip() == ")":
            depth -= 1
            if skip_depth is not None and depth < skip_depth:
                skip_depth = None
                left_out += 1
                continue
        if skip_depth is None:
            out.write(line)
            kept += 1
if left_out != 1:
    sys.exit("no single INSTANCE %s in %s" % (dropped, source))
print("activity without %s: %d lines kept of %s" % (dropped, kept, source))
