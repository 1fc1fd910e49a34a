#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

import netlist

CORNERS = ("SS", "TT", "FF")
SUPPLY_USES = {"POWER", "GROUND"}

results = []


def judge(name, passed, figure):
    results.append((name, passed))
    print("%-4s %-26s %s" % ("ok" if passed else "FAIL", name, figure))


def sample(names, limit=6):
    names = sorted(names)
    more = " and %d more" % (len(names) - limit) if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# NETLIST PORTS
def netlist_ports(path, block):
    modules = netlist.read_verilog([path])
    if block not in modules:
        raise netlist.CheckError("%s has no module %s" % (path, block))
    module = modules[block]
    ports = {}
    for port in module.ports:
        direction = module.direction.get(port)
        if direction is None:
            raise netlist.CheckError("%s: port %s has no direction" % (path, port))
        for bit in module.bits(port):
            ports[bit] = direction.upper()
    return ports


# DEF OUTLINE AND SUPPLY PINS
def def_outline(path):
    with netlist.open_text(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise netlist.CheckError("%s: no UNITS, rectangular DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    supplies = set()
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if name and use and use.group(1) in SUPPLY_USES:
            supplies.add(name.group(1))
    return (x1 - x0, y1 - y0), supplies


# LIBERTY
class Library:
    def __init__(self):
        self.name = None
        self.cell = None
        self.pins = {}          # bit -> direction
        self.arcs = {}          # bit -> timing groups
        self.clock_to_output = {}  # output bit -> latest first entry of its rising_edge cell_rise tables


def read_liberty(path):
    with netlist.open_text(path) as handle:
        text = handle.read()
    library = Library()
    match = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if not (match and cell):
        raise netlist.CheckError("%s: no library or cell group" % path)
    library.name = match.group(1)
    library.cell = cell.group(1)
    starts = [(match.start(), match.group(1)) for match in
              re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M)]
    if not starts:
        raise netlist.CheckError("%s: no pin groups" % path)
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise netlist.CheckError("%s: pin %s has no direction" % (path, name))
        library.pins[name] = direction.group(1).upper()
        groups = re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]
        library.arcs[name] = len(groups)
        latest = None
        for group in groups:
            if not re.search(r"timing_type\s*:\s*rising_edge", group):
                continue
            values = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE]+)", group)
            if not values:
                raise netlist.CheckError("%s: a rising_edge arc of %s has no cell_rise values" % (path, name))
            value = float(values.group(1))
            latest = value if latest is None else max(latest, value)
        if latest is not None:
            library.clock_to_output[name] = latest
    return library


def unread_inputs(config):
    with netlist.open_text(config) as handle:
        settings = tomllib.loads(handle.read())
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


# CHECKS
def check_lef(lef_path, block, ports, outline, supplies):
    macros = netlist.read_lef([lef_path])
    if block not in macros:
        raise netlist.CheckError("%s has no macro %s" % (lef_path, block))
    macro = macros[block]
    width, height = outline
    judge("lef/size", abs(macro.width - width) < 0.001 and abs(macro.height - height) < 0.001,
          "%.3f x %.3f um, die %.3f x %.3f um" % (macro.width, macro.height, width, height))
    signal = {pin: direction for pin, direction in macro.pins.items()
              if macro.pin_use.get(pin, "SIGNAL") not in SUPPLY_USES}
    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    turned = {pin for pin in set(ports) & set(signal) if ports[pin] != signal[pin]}
    judge("lef/pins", not (missing or extra or turned),
          "%d signal pins; missing %s; extra %s; wrong direction %s"
          % (len(signal), sample(missing) or "none", sample(extra) or "none", sample(turned) or "none"))
    supply = {pin for pin in macro.pins if macro.pin_use.get(pin) in SUPPLY_USES}
    judge("lef/supplies", supply == supplies,
          "%s in the LEF, %s in the DEF" % (sample(supply) or "none", sample(supplies) or "none"))


def check_liberty(libraries, block, ports, unread):
    for corner, library in libraries.items():
        judge("lib/%s/names" % corner, library.name == "%s_%s" % (block, corner) and library.cell == block,
              "library %s, cell %s" % (library.name, library.cell))
        missing = set(ports) - set(library.pins)
        extra = set(library.pins) - set(ports)
        turned = {pin for pin in set(ports) & set(library.pins) if ports[pin] != library.pins[pin]}
        judge("lib/%s/pins" % corner, not (missing or extra or turned),
              "%d pins; missing %s; extra %s; wrong direction %s"
              % (len(library.pins), sample(missing) or "none", sample(extra) or "none", sample(turned) or "none"))
        untimed = {pin for pin, count in library.arcs.items() if count == 0} - unread
        timed_unread = {pin for pin in unread if library.arcs.get(pin, 0) > 0}
        judge("lib/%s/arcs" % corner, not untimed and not timed_unread,
              "%d pins with arcs; without arcs %s; unread inputs with arcs %s"
              % (sum(1 for count in library.arcs.values() if count), sample(untimed) or "none",
                 sample(timed_unread) or "none"))

    # A view written with several corners loaded gets the slow corner's clock-to-output at every corner.
    outputs = [pin for pin, direction in ports.items() if direction == "OUTPUT"]
    unordered = []
    ratios = []
    for pin in outputs:
        values = [libraries[corner].clock_to_output.get(pin) for corner in CORNERS]
        if any(value is None for value in values):
            continue
        slow, typical, fast = values
        ratios.append(fast / slow)
        if not slow > typical > fast:
            unordered.append(pin)
    counted = len(ratios)
    judge("lib/corner_order", counted > 0 and not unordered,
          "%d outputs with clock-to-output arcs; SS > TT > FF fails at %s; FF/SS %.2f to %.2f"
          % (counted, sample(unordered) or "none", min(ratios, default=0), max(ratios, default=0)))


def main():
    parser = argparse.ArgumentParser(description="Holds a level's LEF and Liberty views to its final netlist and DEF.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, help="Liberty path with CORNER in place of the corner's name")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for the unread inputs it allows")
    arguments = parser.parse_args()
    try:
        ports = netlist_ports(arguments.netlist, arguments.block)
        outline, supplies = def_outline(arguments.def_path)
        unread = unread_inputs(arguments.config)
        check_lef(arguments.lef, arguments.block, ports, outline, supplies)
        libraries = {corner: read_liberty(arguments.lib.replace("CORNER", corner)) for corner in CORNERS}
        check_liberty(libraries, arguments.block, ports, unread)
    except netlist.CheckError as error:
        netlist.fail_run(str(error))
    failed = [name for name, passed in results if not passed]
    if failed:
        print("FAIL: %s views, %d of %d items" % (arguments.block, len(failed), len(results)))
        sys.exit(1)
    print("PASS: %s views, %d items" % (arguments.block, len(results)))


if __name__ == "__main__":
    main()
