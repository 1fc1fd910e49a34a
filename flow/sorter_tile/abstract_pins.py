"""Moves each obstruction that is a pin's own wire on the pin's layer and track into that pin's port.

The abstract writer keeps a pin's shape apart from the wire that runs on from it into the block, and writes that
wire as an obstruction. A router or checker at the level above then sees a foreign shape straight beyond the pin's
end, and counts an end-of-line keep-out fault against every wire that reaches the pin."""
import argparse
import re
import sys


def rect_of(line):
    words = line.split()
    return tuple(float(value) for value in words[1:5])


def main(lef_path):
    with open(lef_path) as handle:
        lines = handle.read().split("\n")

    # PIN SHAPES
    pins = []
    pin = layer = None
    in_obs = False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and not in_obs:
            pins.append((pin, layer, rect_of(line), index))

    # OBSTRUCTIONS ON A PIN'S TRACK
    # North and south pins can share a track, so each track keeps every pin on it.
    by_track = {}
    for name, pin_layer, (x0, y0, x1, y1), index in pins:
        by_track.setdefault((pin_layer, x0, x1), []).append((name, y0, y1, index))
    moved = {}
    layer = None
    in_obs = False
    keep = []
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif words and words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif in_obs and words and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words and words[0] == "RECT":
            x0, y0, x1, y1 = rect_of(line)
            found = [pin for pin in by_track.get((layer, x0, x1), []) if y0 <= pin[2] and y1 >= pin[1]]
            if found:
                moved.setdefault(found[0][3], []).append(line.replace("     RECT", "        RECT"))
                continue
        keep.append((index, line))

    # WRITE
    output = []
    kept = dict(keep)
    for index in range(len(lines)):
        if index not in kept:
            continue
        output.append(lines[index])
        for extra in moved.get(index, []):
            output.append(extra)
    with open(lef_path, "w") as handle:
        handle.write("\n".join(output))
    print("abstract: %d obstructions moved into %d pins" % (sum(len(v) for v in moved.values()), len(moved)))


def via_cuts(tech_lef_path):
    """{via name: [(cut layer, rect)]} for the technology's default vias."""
    cuts = {}
    via = layer = None
    with open(tech_lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIA"]:
                via = words[1]
                cuts[via] = []
            elif via and words[:1] == ["END"] and words[1:2] == [via]:
                via = None
            elif via and words[:1] == ["LAYER"]:
                layer = words[1]
            elif via and words[:1] == ["RECT"] and re.fullmatch(r"V\d", layer):
                cuts[via].append((layer, tuple(float(value) for value in words[1:5])))
    return cuts


def edge_cuts(def_path, cuts, band):
    """Cut shapes of the signal vias that lie within band um of the die's edges."""
    found = set()
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in re.split(r"\+ ROUTED|\bNEW\b", nets):
        x = y = None
        for point, via in re.findall(r"\( ([^)]*) \)|\b(VIA\w+)", statement):
            if point:
                values = point.split()
                # Only the route's points count: connections and patch rectangles have other forms.
                if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    continue
                x = x if values[0] == "*" else float(values[0]) / units
                y = y if values[1] == "*" else float(values[1]) / units
            elif via and x is not None:
                if min(x - x0, x1 - x, y - y0, y1 - y) > band:
                    continue
                if via not in cuts:
                    raise SystemExit(f"{def_path}: via {via} near the edge is not a default via of the technology")
                for layer, (left, bottom, right, top) in cuts[via]:
                    found.add((layer, round(x + left, 4), round(y + bottom, 4), round(x + right, 4), round(y + top, 4)))
    return sorted(found)


def add_cut_obstructions(lef_path, shapes):
    """Writes the cut shapes into the abstract's obstructions, so that the level above keeps its own cuts at
    their spacing from the block's."""
    with open(lef_path) as handle:
        lines = handle.read().split("\n")
    obs = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(obs, len(lines)) if lines[index].strip() == "END")
    added = []
    for layer in sorted({shape[0] for shape in shapes}):
        added.append(f"    LAYER {layer} ;")
        for _, left, bottom, right, top in (shape for shape in shapes if shape[0] == layer):
            added.append(f"     RECT  {left:g} {bottom:g} {right:g} {top:g} ;")
    lines[end:end] = added
    with open(lef_path, "w") as handle:
        handle.write("\n".join(lines))
    print("abstract: %d via cuts within the edge band written as obstructions" % len(shapes))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True, help="the block's final DEF")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    parser.add_argument("--band", type=float, default=0.3, help="um from the die edge")
    options = parser.parse_args()
    main(options.lef)
    add_cut_obstructions(options.lef, edge_cuts(options.def_path, via_cuts(options.tech), options.band))
