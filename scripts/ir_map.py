#!/usr/bin/env python3

import argparse
import os
import re
import struct
import sys
import tomllib
import zlib

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NET_COLOURS = {"VDD": (33, 102, 172), "VSS": (0, 0, 0), "VDD_DISP": (35, 139, 69)}
RAMP = [(255, 255, 204), (254, 217, 118), (253, 141, 60), (227, 26, 28), (128, 0, 38)]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (222, 222, 222)
OUTLINE = (70, 70, 70)


class InputError(Exception):
    pass


# FONT
# 5 x 7 glyphs on 8 rows, one hex byte a row, the top row first and bit 4 the left column. Only the
# descenders use the eighth row.
GLYPHS = {
    " ": "00000000000000", "!": "04040404040004", '"': "0a0a0000000000", "#": "0a0a1f0a1f0a0a",
    "$": "040f140e051e04", "%": "18190204081303", "&": "0c12140815120d", "'": "04040000000000",
    "(": "02040808080402", ")": "08040202020408", "*": "0004150e150400", "+": "0004041f040400",
    ",": "00000000000c0408", "-": "0000001f000000", ".": "00000000000c0c", "/": "00010204081000",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    ":": "000c0c000c0c00", ";": "000c0c000c0408", "<": "02040810080402", "=": "00001f001f0000",
    ">": "08040201020408", "?": "0e110102040004", "@": "0e11010d15150e",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "111111110a0a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f", "[": "0e08080808080e", "\\": "00100804020100",
    "]": "0e02020202020e", "^": "040a1100000000", "_": "0000000000001f", "`": "08040000000000",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "00000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "020006020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "00001111110f010e", "z": "00001f0204081f", "{": "02040408040402", "|": "04040404040404",
    "}": "08040402040408", "~": "00000815020000",
}


# PNG CANVAS
class Canvas:
    def __init__(self, width, height, colour=WHITE):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x0 >= x1:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour, width=1, dash=0):
        x0, x1 = min(x0, x1), max(x0, x1)
        y0, y1 = min(y0, y1), max(y0, y1)
        if not dash:
            self.fill(x0, y0, x1, y0 + width, colour)
            self.fill(x0, y1 - width, x1, y1, colour)
            self.fill(x0, y0, x0 + width, y1, colour)
            self.fill(x1 - width, y0, x1, y1, colour)
            return
        for x in range(x0, x1, 2 * dash):
            self.fill(x, y0, min(x + dash, x1), y0 + width, colour)
            self.fill(x, y1 - width, min(x + dash, x1), y1, colour)
        for y in range(y0, y1, 2 * dash):
            self.fill(x0, y, x0 + width, min(y + dash, y1), colour)
            self.fill(x1 - width, y, x1, min(y + dash, y1), colour)

    def text(self, x, y, string, colour=BLACK, scale=2):
        for character in string:
            rows = GLYPHS.get(character, GLYPHS["?"])
            for row in range(len(rows) // 2):
                bits = int(rows[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + column * scale
                        top = y + row * scale
                        self.fill(left, top, left + scale, top + scale, colour)
            x += 6 * scale

    def save(self, path):
        raw = bytearray()
        stride = 3 * self.width
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(string, scale=2):
    return 6 * scale * len(string)


def wrap(string, width, scale=2):
    lines = []
    line = ""
    for word in string.split():
        trial = (line + " " + word).strip()
        if line and text_width(trial, scale) > width:
            lines.append(line)
            line = word
        else:
            line = trial
    if line:
        lines.append(line)
    return lines


def ramp(fraction):
    fraction = max(0.0, min(1.0, fraction))
    position = fraction * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    part = position - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(int(round(low[i] + (high[i] - low[i]) * part)) for i in range(3))


# INPUTS
def number(text, path, line_number, what):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s line %d: %s %r is not a number" % (path, line_number, what, text))


def open_table(path, columns):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    handle = open(path)
    header = [field.strip() for field in handle.readline().rstrip("\n").split(",")]
    if header != columns:
        handle.close()
        missing = [column for column in columns if column not in header]
        raise InputError("%s: the header is %s, expected %s%s" % (
            path, ",".join(header), ",".join(columns),
            " (no %s column%s)" % (", ".join(missing), "s" if len(missing) > 1 else "") if missing else ""))
    return handle


def read_voltages(path):
    pins = []
    with open_table(path, VOLTAGE_COLUMNS) as handle:
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(VOLTAGE_COLUMNS):
                raise InputError("%s line %d: %d fields, expected %d" % (path, line_number, len(fields), len(VOLTAGE_COLUMNS)))
            pins.append((fields[0],
                         number(fields[3], path, line_number, "X location"),
                         number(fields[4], path, line_number, "Y location"),
                         number(fields[5], path, line_number, "Voltage")))
    if not pins:
        raise InputError("%s has no pins" % path)
    return pins


def read_grid(path):
    """Every node of the net's grid as (x, y) in um, and the grid's layers."""
    nodes = set()
    layers = set()
    with open_table(path, CURRENT_COLUMNS) as handle:
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(CURRENT_COLUMNS):
                raise InputError("%s line %d: %d fields, expected %d" % (path, line_number, len(fields), len(CURRENT_COLUMNS)))
            try:
                nodes.add((float(fields[1]), float(fields[2])))
                nodes.add((float(fields[4]), float(fields[5])))
                float(fields[6])
            except ValueError:
                raise InputError("%s line %d: unparsed line %r" % (path, line_number, line.strip()))
            layers.update((fields[0], fields[3]))
    if not nodes:
        raise InputError("%s has no resistors" % path)
    return nodes, layers


def read_def(path, macro):
    """Design name, die box in um and the placed instances of one macro."""
    if not os.path.isfile(path):
        raise InputError("missing DEF %s" % path)
    design = None
    units = None
    die = None
    blocks = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            elif units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(values) != 4:
                    raise InputError("%s: DIEAREA is not a rectangle: %s" % (path, line.strip()))
                die = values
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.split()[2:3] == [macro]:
                match = re.match(r"\s*-\s+(\S+)\s+\S+\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    raise InputError("%s: no placement in %r" % (path, line.strip()))
                blocks.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)))
    if units is None or die is None:
        raise InputError("%s gives no UNITS or DIEAREA" % path)
    die = [value / units for value in die]
    blocks = [(name, x / units, y / units, orient) for name, x, y, orient in blocks]
    return design, die, blocks


def read_macro_size(path, macro):
    if not os.path.isfile(path):
        raise InputError("missing LEF %s" % path)
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    raise InputError("%s has no SIZE for macro %s" % (path, macro))


def read_region(path):
    """The displaced region's box in the tile, from the tile's DEF REGIONS or its floorplan log."""
    if not os.path.isfile(path):
        raise InputError("missing region source %s" % path)
    units = None
    in_regions = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"region:.*\bbox\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+um", line)
            if match:
                return [float(value) for value in match.groups()]
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("REGIONS"):
                in_regions = True
            elif in_regions:
                match = re.match(r"\s*-\s+\S+\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match and units:
                    return [float(value) / units for value in match.groups()]
                break
            elif line.startswith("COMPONENTS"):
                break
    raise InputError("%s gives no region box" % path)


def read_bumps(folder, nets):
    bumps = {}
    for net in nets:
        path = os.path.join(folder, net + ".vsrc")
        if not os.path.isfile(path):
            raise InputError("missing bump file %s" % path)
        sites = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                fields = [field.strip() for field in line.split(",")]
                if len(fields) != 4:
                    raise InputError("%s line %d: expected x, y, pad_size, volts: %r" % (path, line_number, line.strip()))
                x, y, pad, _ = (number(field, path, line_number, "bump field") for field in fields)
                sites.append((x, y, pad))
        if not sites:
            raise InputError("%s has no bump sites" % path)
        bumps[net] = sites
    return bumps


def read_sources(path, nets):
    if not os.path.isfile(path):
        raise InputError("missing feed points %s" % path)
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        return {net: [(float(point[1]), float(point[2])) for point in sources[net]] for net in nets}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError, IndexError) as error:
        raise InputError("%s: no power.sources for %s (%s)" % (path, ", ".join(nets), error))


def check_bumps(bumps, sources, folder, path):
    """Every feed point on a pad of its own net, and every pad fed."""
    for net, sites in bumps.items():
        fed = set()
        for x, y in sources.get(net, []):
            pads = [index for index, (bump_x, bump_y, pad) in enumerate(sites)
                    if abs(x - bump_x) <= pad / 2 and abs(y - bump_y) <= pad / 2]
            if not pads:
                raise InputError("the bump sites in %s and the feed points in %s differ: %s feed point (%.3f, %.3f) "
                                 "is on no %s pad" % (folder, path, net, x, y, net))
            fed.update(pads)
        for index, (x, y, pad) in enumerate(sites):
            if index not in fed:
                raise InputError("the bump sites in %s and the feed points in %s differ: the %s pad at (%.3f, %.3f) "
                                 "has no feed point" % (folder, path, net, x, y))


def read_supply_log(path):
    """Supply voltage that sign-off's solver states in its log, or None."""
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", handle.read(), re.M)
    return float(match.group(1)) if match else None


def place_box(block, size, box):
    """A box in the block's own frame, placed in the top's frame."""
    _, x, y, orient = block
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        return x + x0, y + y0, x + x1, y + y1
    if orient == "FS":
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orient == "S":
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orient == "FN":
        return x + width - x1, y + y0, x + width - x0, y + y1
    raise InputError("%s is placed %s; only N, S, FN and FS are drawn" % (block[0], orient))


# LAYOUT OF A PICTURE
class Frame:
    """Die coordinates in um to pixels, with the die's origin at the bottom left of the map."""

    def __init__(self, die, left, top, width_px):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = width_px / (self.x1 - self.x0)
        self.left = left
        self.top = top
        self.width = int(round((self.x1 - self.x0) * self.scale))
        self.height = int(round((self.y1 - self.y0) * self.scale))

    def x(self, um):
        return int(round(self.left + (um - self.x0) * self.scale))

    def y(self, um):
        return int(round(self.top + (self.y1 - um) * self.scale))

    def box(self, canvas, box, colour, width=1, dash=0):
        canvas.frame(self.x(box[0]), self.y(box[3]), self.x(box[2]) + 1, self.y(box[1]) + 1, colour, width, dash)


def map_width(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    return int(min(860, 620 * width / height))


def draw_layout(canvas, frame, blocks, size, region):
    frame.box(canvas, (frame.x0, frame.y0, frame.x1, frame.y1), BLACK, 2)
    if region and not blocks:
        frame.box(canvas, region, NET_COLOURS["VDD_DISP"], 2, dash=6)
    for block in blocks:
        outline = place_box(block, size, (0.0, 0.0) + size)
        frame.box(canvas, outline, OUTLINE, 2)
        if region:
            frame.box(canvas, place_box(block, size, region), NET_COLOURS["VDD_DISP"], 2, dash=6)
        # Name each block on its side of the spine, clear of the bump pads over it
        if (outline[1] + outline[3]) / 2 > (frame.y0 + frame.y1) / 2:
            canvas.text(frame.x(outline[0]) + 4, frame.y(outline[1]) + 4, block[0], OUTLINE)
        else:
            canvas.text(frame.x(outline[0]) + 4, frame.y(outline[3]) - 18, block[0], OUTLINE)


def draw_bumps(canvas, frame, bumps, own_net=None):
    for net, sites in bumps.items():
        colour = NET_COLOURS.get(net, BLACK)
        for x, y, pad in sites:
            box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            frame.box(canvas, box, WHITE, 5 if net == own_net else 3)
            canvas.frame(frame.x(box[0]) + 1, frame.y(box[3]) + 1, frame.x(box[2]), frame.y(box[1]),
                         colour, 3 if net == own_net else 1)


def bump_key(canvas, x, y, bumps, own_net=None):
    for net in bumps:
        colour = NET_COLOURS.get(net, BLACK)
        canvas.fill(x, y, x + 16, y + 16, WHITE)
        canvas.frame(x, y, x + 16, y + 16, colour, 3 if net == own_net else 1)
        canvas.text(x + 24, y + 1, "%s bump (%d)" % (net, len(bumps[net])))
        y += 24
    return y


def caption(canvas, x, y, width, paragraphs):
    for paragraph in paragraphs:
        for line in wrap(paragraph, width):
            canvas.text(x, y, line, OUTLINE)
            y += 18
        y += 6
    return y


def layout_inputs(options):
    design, die, blocks = read_def(options.def_file, options.macro)
    size = None
    region = None
    if blocks:
        if not options.lef:
            raise InputError("%s places %d %s; give --lef for its size" % (options.def_file, len(blocks), options.macro))
        size = read_macro_size(options.lef, options.macro)
    if options.region:
        region = read_region(options.region)
    return design, die, blocks, size, region


# DROP MAP
def drop_map(options):
    net = options.net or os.path.basename(options.voltage).split(".")[0]
    ground = net in options.ground

    # Supply voltage
    # The solver's log of a ground net states 0 V, so a ground net's drop is taken against the supply
    # that the power net's log states.
    log = os.path.join(os.path.dirname(options.voltage), (options.supply_net if ground else net) + ".log")
    logged = read_supply_log(log)
    supply = options.supply
    if logged and supply and abs(logged - supply) > 1e-6:
        raise InputError("%s gives a supply of %g V, --supply %g V" % (log, logged, supply))
    supply = supply or logged
    if not supply:
        raise InputError("no supply voltage for %s in %s: give --supply" % (net, log))

    design, die, blocks, size, region = layout_inputs(options)
    pins = read_voltages(options.voltage)
    grid, layers = read_grid(options.current)
    bumps = read_bumps(options.bumps, options.nets) if options.bumps else {}
    if bumps and options.sources:
        check_bumps(bumps, read_sources(options.sources, options.nets), options.bumps, options.sources)

    # Drop of every pin
    block_names = {block[0] for block in blocks}
    drops = [(name, x, y, (volts if ground else supply - volts)) for name, x, y, volts in pins]
    worst = max(drops, key=lambda pin: pin[3])
    nodes = [pin for pin in drops if pin[0] in block_names]
    missing = sorted(block_names - {pin[0] for pin in nodes})
    if missing:
        raise InputError("%s has no node for %s" % (options.voltage, ", ".join(missing)))

    # Worst drop in each bin
    bin_um = options.bin or max(die[2] - die[0], die[3] - die[1]) / 216.0
    worst_in_bin = {}
    for name, x, y, drop in drops:
        if name in block_names:
            continue
        key = (int((x - die[0]) // bin_um), int((y - die[1]) // bin_um))
        if drop > worst_in_bin.get(key, -1.0):
            worst_in_bin[key] = drop
    grid_bins = {(int((x - die[0]) // bin_um), int((y - die[1]) // bin_um)) for x, y in grid}

    top_pct = max(100 * worst[3] / supply, options.limit or 0.0)
    if options.scale_pct:
        top_pct = options.scale_pct
    top_volts = top_pct / 100 * supply

    # Canvas
    width_px = map_width(die)
    frame = Frame(die, 20, 96, width_px)
    legend_left = frame.left + frame.width + 30
    text_width_px = legend_left + 250 - 50
    title = "%s static drop of %s, %s" % (net, design or "the block", options.run)
    where = "worst %.3f%% (%.1f mV) at %s (%.1f, %.1f) um, supply %.3g V" % (
        100 * worst[3] / supply, 1000 * worst[3], worst[0], worst[1], worst[2], supply)
    notes = [
        "Each bin of %.2f um takes the worst drop of the instance supply pins in it. Sign-off writes the voltage of "
        "instance pins only, and no grid-node voltage or resistance, so the grid between pins is not solved here. "
        "The net's grid has %s nodes on %s, and grey bins hold grid nodes but no instance pin." % (
            bin_um, format(len(grid), ","), ", ".join(sorted(layers))),
    ]
    if nodes:
        notes.append("Each hardened %s is one injection node in sign-off's top-level check, drawn as a square with "
                     "its drop. That node carries the tile's whole power on every supply net of the tile." % options.macro)
    if region:
        notes.append("Dashed green: the displaced region%s." % (" of each tile" if blocks else ""))
    lines = sum(len(wrap(paragraph, text_width_px)) for paragraph in notes)
    height = frame.top + frame.height + 30 + 18 * lines + 6 * len(notes) + 20
    height = max(height, frame.top + 420)
    canvas = Canvas(legend_left + 250, height)
    canvas.text(20, 14, title)
    canvas.text(20, 40, where, OUTLINE)

    # Bins
    canvas.fill(frame.x(die[0]), frame.y(die[3]), frame.x(die[2]), frame.y(die[1]), WHITE)
    for (column, row) in grid_bins - set(worst_in_bin):
        x = die[0] + column * bin_um
        y = die[1] + row * bin_um
        canvas.fill(frame.x(x), frame.y(y + bin_um), frame.x(x + bin_um), frame.y(y), GREY)
    for (column, row), drop in worst_in_bin.items():
        x = die[0] + column * bin_um
        y = die[1] + row * bin_um
        canvas.fill(frame.x(x), frame.y(y + bin_um), max(frame.x(x + bin_um), frame.x(x) + 1),
                    max(frame.y(y), frame.y(y + bin_um) + 1), ramp(drop / top_volts))

    # Tiles, bumps and tile nodes
    draw_layout(canvas, frame, blocks, size, region)
    draw_bumps(canvas, frame, bumps, net)
    px, py = frame.x(worst[1]), frame.y(worst[2])
    for low, high in ((-30, -12), (13, 31)):
        canvas.fill(px + low, py - 1, px + high, py + 2, BLACK)
        canvas.fill(px - 1, py + low, px + 2, py + high, BLACK)
    for name, x, y, drop in nodes:
        px, py = frame.x(x), frame.y(y)
        canvas.fill(px - 8, py - 8, px + 9, py + 9, ramp(drop / top_volts))
        canvas.frame(px - 9, py - 9, px + 10, py + 10, BLACK, 2)
        label = "%.2f%%" % (100 * drop / supply)
        canvas.fill(px - text_width(label) // 2 - 2, py + 13, px + text_width(label) // 2 + 2, py + 31, WHITE)
        canvas.text(px - text_width(label) // 2, py + 15, label)

    # Colour scale
    bar_top = frame.top
    bar_height = min(300, frame.height - 20)
    canvas.text(legend_left, bar_top - 36, "drop", OUTLINE)
    for step in range(bar_height):
        canvas.fill(legend_left, bar_top + step, legend_left + 24, bar_top + step + 1, ramp(1 - step / (bar_height - 1)))
    canvas.frame(legend_left, bar_top, legend_left + 24, bar_top + bar_height, BLACK)
    for tick in range(6):
        fraction = tick / 5
        y = bar_top + int(round((1 - fraction) * (bar_height - 1)))
        canvas.fill(legend_left + 24, y, legend_left + 30, y + 1, BLACK)
        canvas.text(legend_left + 34, y - 7, "%.2f%% %.1f mV" % (fraction * top_pct, fraction * top_volts * 1000))
    if options.limit and options.limit <= top_pct:
        y = bar_top + int(round((1 - options.limit / top_pct) * (bar_height - 1)))
        canvas.fill(legend_left - 4, y, legend_left + 28, y + 2, BLACK)
    key_top = bar_top + bar_height + 20
    if options.limit:
        canvas.fill(legend_left - 4, key_top + 7, legend_left + 28, key_top + 9, BLACK)
        canvas.text(legend_left + 34, key_top + 1, "limit %.2f%%" % options.limit)
        key_top += 24
    canvas.fill(legend_left, key_top, legend_left + 16, key_top + 16, GREY)
    canvas.text(legend_left + 24, key_top + 1, "grid, no pin")
    key_top = bump_key(canvas, legend_left, key_top + 24, bumps, net)

    caption(canvas, 20, frame.top + frame.height + 24, text_width_px, notes)
    canvas.save(options.out)
    print("%s: %s, %d pins, %d grid nodes, %s" % (options.out, net, len(pins), len(grid), where))
    for name, x, y, drop in sorted(nodes):
        print("  %s node (%.1f, %.1f) um: %.3f%% (%.2f mV)" % (name, x, y, 100 * drop / supply, 1000 * drop))


# BUMP MAP
def bump_map(options):
    design, die, blocks, size, region = layout_inputs(options)
    bumps = read_bumps(options.bumps, options.nets)
    sources = read_sources(options.sources, options.nets) if options.sources else {}
    if sources:
        check_bumps(bumps, sources, options.bumps, options.sources)

    width_px = map_width(die)
    frame = Frame(die, 20, 50, width_px)
    legend_left = frame.left + frame.width + 30
    notes = ["Squares: the bump pads (%s) by net, from the top floorplan." % ", ".join(
        "%d %s" % (len(bumps[net]), net) for net in options.nets)]
    if sources:
        notes.append("Dots: sign-off's feed points, on the M9 straps of the bump's own net under each pad.")
    if region:
        notes.append("Dashed green: the displaced region of each tile, mirrored with the south row.")
    text_width_px = legend_left + 250 - 50
    lines = sum(len(wrap(paragraph, text_width_px)) for paragraph in notes)
    canvas = Canvas(legend_left + 250, max(frame.top + frame.height + 30 + 24 * lines + 20, frame.top + 200))
    canvas.text(20, 14, "Bump sites of %s, %s" % (design or "the block", options.run))

    draw_layout(canvas, frame, blocks, size, region)
    for net, sites in bumps.items():
        colour = NET_COLOURS.get(net, BLACK)
        for x, y, pad in sites:
            canvas.fill(frame.x(x - pad / 2), frame.y(y + pad / 2), frame.x(x + pad / 2), frame.y(y - pad / 2), colour)
        for x, y in sources.get(net, []):
            canvas.fill(frame.x(x) - 1, frame.y(y) - 1, frame.x(x) + 2, frame.y(y) + 2, WHITE)
    y = frame.top
    for net in options.nets:
        canvas.fill(legend_left, y, legend_left + 16, y + 16, NET_COLOURS.get(net, BLACK))
        canvas.text(legend_left + 24, y + 1, "%s (%d)" % (net, len(bumps[net])))
        y += 24
    caption(canvas, 20, frame.top + frame.height + 24, text_width_px, notes)
    canvas.save(options.out)
    print("%s: %s" % (options.out, ", ".join("%d %s" % (len(bumps[net]), net) for net in options.nets)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    common.add_argument("--lef", help="abstract of the hardened block that the level places")
    common.add_argument("--macro", default="sorter_tile")
    common.add_argument("--region", help="the block's DEF or floorplan log, for its region box")
    common.add_argument("--nets", nargs="+", default=["VDD", "VSS", "VDD_DISP"])
    common.add_argument("--run", required=True, help="run and commit that the picture comes from")
    common.add_argument("--out", required=True)

    drop = commands.add_parser("drop", parents=[common])
    drop.add_argument("voltage", help="sign-off's NET.voltage.csv")
    drop.add_argument("current", help="sign-off's NET.current.csv")
    drop.add_argument("--net")
    drop.add_argument("--ground", nargs="+", default=["VSS"])
    drop.add_argument("--supply", type=float, help="volts; default: sign-off's log of the net")
    drop.add_argument("--supply-net", default="VDD", help="whose log gives a ground net's supply")
    drop.add_argument("--bumps", help="folder of the top floorplan's NET.vsrc files")
    drop.add_argument("--sources", help="sign-off's feed points, checked against the bump sites")
    drop.add_argument("--bin", type=float, help="bin size in um")
    drop.add_argument("--limit", type=float, help="the level's limit in percent, marked on the scale")
    drop.add_argument("--scale-pct", type=float, help="drop in percent at the top of the colour scale")

    bumps = commands.add_parser("bumps", parents=[common])
    bumps.add_argument("--bumps", required=True, help="folder of the top floorplan's NET.vsrc files")
    bumps.add_argument("--sources", help="sign-off's feed points (muon_sorter.bumps.toml)")

    options = parser.parse_args()
    try:
        if options.command == "drop":
            drop_map(options)
        else:
            bump_map(options)
    except (InputError, OSError) as error:
        print("error: %s" % error)
        print("FAIL: no picture drawn")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
