"""Moves each obstruction that is a pin's own wire on the pin's layer and track into that pin's port.

The abstract writer keeps a pin's shape apart from the wire that runs on from it into the block, and writes that
wire as an obstruction. A router or checker at the level above then sees a foreign shape straight beyond the pin's
end, and counts an end-of-line keep-out fault against every wire that reaches the pin."""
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


if __name__ == "__main__":
    main(sys.argv[1])
