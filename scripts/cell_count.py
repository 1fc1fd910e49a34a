#!/usr/bin/env python3
"""Counts the placed cells of the final layouts, without fill and tap cells, against the planned sizes."""

import argparse
import re
import sys

PLANNED = {"tile": 22000, "top": 17000, "chip": 193000}
SKIPPED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def count(def_path, block_master=None):
    cells = 0
    blocks = 0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            master = match.group(2)
            if master == block_master:
                blocks += 1
            elif not SKIPPED.match(master):
                cells += 1
    if not in_components:
        sys.exit(f"{def_path}: no COMPONENTS section")
    return cells, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    options = parser.parse_args()
    tile, _ = count(options.tile)
    top, tiles = count(options.top, "sorter_tile")
    if tiles != 8:
        sys.exit(f"{options.top}: {tiles} sorter_tile instances, not 8")
    chip = top + tiles * tile
    for name, cells in (("tile", tile), ("top", top), ("chip", chip)):
        print(f"{name:5s} {cells:7d} placed cells, planned {PLANNED[name]:7d} ({100.0 * cells / PLANNED[name] - 100:+.1f}%)")


if __name__ == "__main__":
    main()
