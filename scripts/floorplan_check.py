#!/usr/bin/env python3
"""Holds a placed or final DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import re
import sys

import netlist

UTILIZATION = 52.0          # percent
UTILIZATION_TOLERANCE = 2.0 # points
ASPECT = 1.2
ASPECT_TOLERANCE = 0.03
REGION_ROWS_BELOW = 14      # always-on rows under the displaced region, about 15 planned
REGION_MARGIN = 10.0        # points of region utilization that the boundary margin may take
CENTRE_BAND = (0.25, 0.75)  # share of the die width that counts as the centre of an edge
CHANNEL_LIMIT = 12.0        # um between tiles
CHAIN_SPREAD = 0.10
SPARE = re.compile(r"(u_disp/)?spare_[a-z]\d{3}_")
TOP_LAYER = {"sorter_tile": 6, "muon_sorter": 7}
SUPPLY_LAYER = {"sorter_tile": "M6", "muon_sorter": None}

results = []


def judge(name, passed, figure):
    results.append((name, passed))
    print("%-4s %-22s %s" % ("ok" if passed else "FAIL", name, figure))


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


def package_value(name):
    with netlist.open_text("rtl/common/sorter_pkg.sv") as handle:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    if not match:
        raise netlist.CheckError("sorter_pkg.sv has no %s" % name)
    return int(match.group(1))


def settings(path):
    values = {}
    with netlist.open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def side_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    edges = []
    if y1 >= dy1 - 0.01:
        edges.append("north")
    if y0 <= dy0 + 0.01:
        edges.append("south")
    if x0 <= dx0 + 0.01:
        edges.append("west")
    if x1 >= dx1 - 0.01:
        edges.append("east")
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def core_box(layout):
    if not layout.rows:
        raise netlist.CheckError("the DEF has no rows")
    x0 = min(row[1] for row in layout.rows)
    y0 = min(row[2] for row in layout.rows)
    x1 = max(row[1] + row[3] * row[4] for row in layout.rows)
    y1 = max(row[2] for row in layout.rows)
    heights = sorted({round(b[2] - a[2], 4) for a, b in zip(sorted(layout.rows, key=lambda r: r[2]),
                                                            sorted(layout.rows, key=lambda r: r[2])[1:]) if b[2] > a[2]})
    row_height = heights[0] if heights else 0.27
    return (x0, y0, x1, y1 + row_height), row_height


def floorplan_cell_area(paths, top, macros):
    """Cell area at the floorplan, as the flow sizes the core: the synthesized cells, every flop as its scan twin."""
    graph = netlist.netlist_graph(paths, top)
    area = 0.0
    for cell in graph.cells.values():
        master = cell.master
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if match:
            master = "SDFHx%s_ASAP7_75t_%s" % match.groups()
        if master not in macros:
            raise netlist.CheckError("no LEF for %s" % master)
        area += macros[master].area
    return area, len(graph.cells)


def check_pins(layout, level, die):
    top_layer = TOP_LAYER[level]
    width = die[2] - die[0]
    wrong_side = []
    wrong_layer = []
    off_centre = []
    supply_faults = []
    for name, pin in sorted(layout.pins.items()):
        if not pin["ports"]:
            wrong_side.append(name + " (unplaced)")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if SUPPLY_LAYER[level] and any(port[0] != SUPPLY_LAYER[level] for port in pin["ports"]):
                supply_faults.append(name)
            continue
        layer, x0, y0, x1, y1 = pin["ports"][0]
        number = layer_number(layer)
        if number is None or number > top_layer:
            wrong_layer.append("%s on %s" % (name, layer))
        side = side_of((x0, y0, x1, y1), die)
        expected = expected_side(level, name)
        if side not in expected:
            wrong_side.append("%s on %s, not %s" % (name, side, " or ".join(expected)))
        if centred(level, name):
            share = ((x0 + x1) / 2 - die[0]) / width
            if not CENTRE_BAND[0] <= share <= CENTRE_BAND[1]:
                off_centre.append("%s at %.0f%% of the width" % (name, 100 * share))
    signal = sum(1 for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    judge("pin sides", not wrong_side, "%d signal pins, %d on a wrong side%s" % (signal, len(wrong_side), (": " + ", ".join(wrong_side[:8])) if wrong_side else ""))
    judge("pins at the centre", not off_centre, "%d off the centre band %.0f%% to %.0f%%%s" % (len(off_centre), 100 * CENTRE_BAND[0], 100 * CENTRE_BAND[1], (": " + ", ".join(off_centre[:8])) if off_centre else ""))
    judge("pin layers", not wrong_layer, "%d above M%d%s" % (len(wrong_layer), top_layer, (": " + ", ".join(wrong_layer[:8])) if wrong_layer else ""))
    if SUPPLY_LAYER[level]:
        judge("supply pin layer", not supply_faults, "supply pins off %s: %s" % (SUPPLY_LAYER[level], ", ".join(supply_faults) or "none"))


def expected_side(level, name):
    if level == "sorter_tile":
        return ["north"] if name.startswith("cand_") and name != "cand_strobe" else ["south"]
    if name == "clk":
        return ["north"]
    match = re.match(r"rx_(?:valid|data)\[(\d+)\]", name)
    if match:
        bit = int(match.group(1))
        tile = bit // 9 if name.startswith("rx_valid") else bit // (9 * 72)
        return ["north"] if tile < 4 else ["south"]
    if name.startswith("tx_prompt"):
        return ["west"]
    if name.startswith("tx_disp"):
        return ["east"]
    if name.startswith("scan_"):
        return ["west", "east"]
    if name == "rx_strobe":
        return ["north", "south", "west"]
    return ["west"]


def centred(level, name):
    if level == "sorter_tile":
        return name.startswith("edge_") or name in ("clk", "rst", "cand_strobe")
    return name == "clk"


def check_layers(layout, level, values):
    top_layer = TOP_LAYER[level]
    above = {layer: count for layer, count in layout.wire_layers.items()
             if layer_number(layer) is None or layer_number(layer) > top_layer}
    figure = ", ".join("%s %d" % item for item in sorted(layout.wire_layers.items())) or "no routed wires yet"
    judge("wire layers", not above, "segments by layer: %s" % figure)
    for key in ("signal_layers", "clock_layers"):
        if key not in values:
            judge("setting " + key, False, "missing from the flow's settings")
            continue
        highest = max(layer_number(layer) or 99 for layer in re.findall(r"M\d+", values[key]))
        judge("setting " + key, highest <= top_layer, "%s, highest M%d against M%d" % (values[key], highest, top_layer))


def check_chains(graph, layout, level, block_chains):
    group = set(layout.groups.get("disp", (None, []))[1])
    displaced_name = lambda name: name.startswith("u_disp/") or name in group
    scan_flops = {name for name, cell in graph.cells.items() if cell.master.startswith("SDFH")}
    plain_flops = [name for name, cell in graph.cells.items() if cell.master.startswith(("DFF", "DHL", "DLL"))]
    judge("scan flops", not plain_flops, "%d scan flops, %d flops without scan%s" % (len(scan_flops), len(plain_flops), (": " + ", ".join(plain_flops[:5])) if plain_flops else ""))
    if level == "sorter_tile":
        plan = {"always on": ("scan_in[%d]", package_value("TILE_CHAINS")),
                "displaced": ("scan_in_disp[%d]", package_value("TILE_CHAINS_DISP"))}
    else:
        tiles = package_value("TILES")
        plan = {"always on": ("scan_in[%d]", tiles * package_value("TILE_CHAINS") + package_value("TOP_CHAINS")),
                "displaced": ("scan_in_disp[%d]", tiles * package_value("TILE_CHAINS_DISP")),
                "cfg_clk": ("scan_in_cfg", 1)}
    seen = {}
    chains = {}
    faults = []
    for domain, (pattern, count) in plan.items():
        names = [pattern % index for index in range(count)] if "%d" in pattern else [pattern]
        present = [name for name in names if name in graph.ports]
        extra = [name for name in graph.ports if re.match(re.escape(pattern).replace("%d", r"\d+") + "$", name) and name not in names]
        if len(present) != count or extra:
            faults.append("%s: %d chain inputs, %d planned" % (domain, len(present) + len(extra), count))
        lengths = []
        for port in present:
            try:
                end, flops, inversions, blocks = netlist.trace_chain(graph, port, block_chains)
            except netlist.CheckError as error:
                faults.append(str(error))
                continue
            expected_end = port.replace("scan_in", "scan_out")
            if end != expected_end:
                faults.append("%s ends at %s" % (port, end))
            for flop in flops:
                if flop in seen:
                    faults.append("%s is on %s and %s" % (flop, seen[flop], port))
                seen[flop] = port
                if (domain == "displaced") != displaced_name(flop):
                    faults.append("%s (%s) is on the %s chain %s" % (flop, "displaced" if displaced_name(flop) else "always on", domain, port))
            if level == "muon_sorter":
                clocks = {netlist.clock_source(graph, graph.cells[flop].pins.get("CLK")) for flop in flops}
                wanted = "cfg_clk" if domain == "cfg_clk" else "clk"
                if clocks - {wanted}:
                    faults.append("%s holds flops clocked from %s" % (port, ", ".join(sorted(str(c) for c in clocks - {wanted}))))
            length = len(flops) + sum(n for _, n in blocks)
            lengths.append(length)
            chains[end] = (length, inversions % 2)
        if lengths:
            spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 0.0
            judge("chains " + domain, spread <= CHAIN_SPREAD or domain == "cfg_clk",
                  "%d chains, lengths %d to %d, spread %.1f%% (limit %.0f%%)" % (len(lengths), min(lengths), max(lengths), 100 * spread, 100 * CHAIN_SPREAD))
        else:
            judge("chains " + domain, False, "no chain traced")
    missing = sorted(scan_flops - set(seen))
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), ", ".join(missing[:4])))
    judge("chain structure", not faults, "%d faults%s" % (len(faults), (": " + "; ".join(faults[:6])) if faults else ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--level", choices=sorted(TOP_LAYER), required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings of the level")
    parser.add_argument("--synth", help="synthesized netlist, for the cell area at the floorplan")
    parser.add_argument("--lef", action="append", default=[], help="views of hardened blocks")
    parser.add_argument("--tile-def", help="the tile's DEF, for the lengths of its chains at the top")
    options = parser.parse_args()

    try:
        values = settings(options.settings)
        macros = netlist.kit_macros(options.lef)
        layout = netlist.read_def(options.layout)
        if layout.design != options.level:
            raise netlist.CheckError("the DEF holds %s, not %s" % (layout.design, options.level))
        graph = netlist.def_graph(layout, macros)
        die = layout.die
        core, row_height = core_box(layout)
        core_width = core[2] - core[0]
        core_height = core[3] - core[1]
        print("die %.3f x %.3f um, core %.3f x %.3f um, %d components" % (die[2] - die[0], die[3] - die[1], core_width, core_height, len(layout.components)))

        unplaced = [name for name, entry in layout.components.items() if entry[1] == "UNPLACED"]
        judge("placed", not unplaced, "%d unplaced components" % len(unplaced))
        if options.level == "sorter_tile":
            check_tile(options, values, macros, layout, graph, core, row_height)
        else:
            check_top(options, values, macros, layout, graph)
        check_pins(layout, options.level, die)
        check_layers(layout, options.level, values)
        block_chains = None
        if options.level == "muon_sorter":
            if not options.tile_def:
                raise netlist.CheckError("the top's chains need --tile-def")
            tile_layout = netlist.read_def(options.tile_def)
            tile_graph = netlist.def_graph(tile_layout, netlist.kit_macros())
            print("tile chains from %s:" % options.tile_def)
            block_chains = check_chains(tile_graph, tile_layout, "sorter_tile", None)
        check_chains(graph, layout, options.level, block_chains)
    except netlist.CheckError as error:
        netlist.fail_run(error)
    failed = [name for name, passed in results if not passed]
    if failed:
        print("FAIL: %s" % ", ".join(failed))
        return 1
    print("PASS: %d items" % len(results))
    return 0


def check_tile(options, values, macros, layout, graph, core, row_height):
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height

    # SETTINGS
    judge("setting utilization", abs(float(values.get("utilization", 0)) * 100 - UTILIZATION) < 1e-6, "utilization %s" % values.get("utilization"))
    judge("setting aspect_ratio", abs(float(values.get("aspect_ratio", 0)) - ASPECT) < 1e-6, "aspect_ratio %s" % values.get("aspect_ratio"))

    # UTILIZATION AND ASPECT
    placed_area = sum(macros[entry[0]].area for entry in layout.components.values() if not macros[entry[0]].physical)
    if options.synth:
        area, count = floorplan_cell_area([options.synth], options.level, macros)
        spares = [entry[0] for name, entry in layout.components.items() if SPARE.match(name.replace("\\", ""))]
        spare_area = sum(macros[master].area for master in spares)
        share = 100 * (area + spare_area) / core_area
        judge("utilization", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
              "%.1f%% at the floorplan (%d cells, %.1f um2 with scan, %d spares, %.1f um2, core %.1f um2), limit %.0f +- %.0f points, %.1f%% as placed"
              % (share, count, area, len(spares), spare_area, core_area, UTILIZATION, UTILIZATION_TOLERANCE, 100 * placed_area / core_area))
    else:
        judge("utilization", False, "no synthesized netlist given (--synth); %.1f%% as placed" % (100 * placed_area / core_area))
    aspect = core_width / core_height
    judge("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "core %.3f:1, limit %.1f +- %.2f" % (aspect, ASPECT, ASPECT_TOLERANCE))

    # DISPLACED REGION
    if "disp" not in layout.regions or len(layout.regions["disp"]) != 1:
        judge("region", False, "no single box for region disp")
        return
    rx0, ry0, rx1, ry1 = layout.regions["disp"][0]
    members = set(layout.groups.get("disp", (None, []))[1])
    rows_below = round((ry0 - core[1]) / row_height)
    judge("region box", abs(rx1 - core[2]) < 0.06 and rows_below >= REGION_ROWS_BELOW,
          "(%.3f %.3f) (%.3f %.3f) um, %.0f%% of the core width and %.0f%% of its height, %d rows above the south edge, east edge %s"
          % (rx0, ry0, rx1, ry1, 100 * (rx1 - rx0) / core_width, 100 * (ry1 - ry0) / core_height, rows_below,
             "on the core edge" if abs(rx1 - core[2]) < 0.06 else "off the core edge"))
    region_area = (rx1 - rx0) * (ry1 - ry0)
    region_cells = [name for name in graph.cells if name.startswith("u_disp/") or name in members]
    cell_area = sum(macros[graph.cells[name].master].area for name in region_cells)
    share = 100 * cell_area / region_area
    judge("region utilization", UTILIZATION - REGION_MARGIN <= share <= UTILIZATION + UTILIZATION_TOLERANCE,
          "%.1f%% (%d cells, %.1f um2 in %.1f um2), limit %.0f%% to %.0f%%" % (share, len(region_cells), cell_area, region_area,
                                                                         UTILIZATION - REGION_MARGIN, UTILIZATION + UTILIZATION_TOLERANCE))
    outside = []
    intruders = []
    for name, cell in graph.cells.items():
        entry = layout.components[name]
        macro = macros[entry[0]]
        x, y = entry[2], entry[3]
        if x is None:
            continue
        within = x >= rx0 - 1e-6 and x + macro.width <= rx1 + 1e-6 and y >= ry0 - 1e-6 and y + macro.height <= ry1 + 1e-6
        overlaps = x < rx1 and x + macro.width > rx0 and y < ry1 and y + macro.height > ry0
        if name in members or name.startswith("u_disp/"):
            if not within:
                outside.append(name)
        elif overlaps and not macro.physical:
            intruders.append(name)
    judge("region keep-out", not outside and not intruders,
          "%d region cells outside the box, %d always-on cells inside it%s" % (len(outside), len(intruders), (": " + ", ".join((outside + intruders)[:6])) if outside or intruders else ""))


def check_top(options, values, macros, layout, graph):
    tiles = {}
    for name, entry in layout.components.items():
        match = re.match(r"u_tile(\d)$", name)
        if match:
            tiles[int(match.group(1))] = entry
    if sorted(tiles) != list(range(8)):
        judge("tiles", False, "tile instances %s, not u_tile0 to u_tile7" % sorted(tiles))
        return
    master = tiles[0][0]
    if master not in macros:
        raise netlist.CheckError("no LEF for %s (--lef)" % master)
    width = macros[master].width
    wrong = ["u_tile%d %s" % (index, tiles[index][4]) for index in range(8) if tiles[index][4] != ("N" if index < 4 else "FS")]
    judge("tile orientation", not wrong, "north row R0 (DEF N), south row MX (DEF FS)%s" % ((": wrong " + ", ".join(wrong)) if wrong else ""))
    north = [tiles[index] for index in range(4)]
    south = [tiles[index] for index in (7, 6, 5, 4)]
    order = all(a[2] < b[2] for a, b in zip(north, north[1:])) and all(a[2] < b[2] for a, b in zip(south, south[1:]))
    rows = min(entry[3] for entry in north) > max(entry[3] for entry in south)
    judge("tile order", order and rows, "north row 0 to 3 and south row 7 to 4, west to east")
    channels = [b[2] - (a[2] + width) for row in (north, south) for a, b in zip(row, row[1:])]
    judge("channels", max(channels) <= CHANNEL_LIMIT and min(channels) > 0,
          "%.3f to %.3f um between tiles, limit %.0f um" % (min(channels), max(channels), CHANNEL_LIMIT))


if __name__ == "__main__":
    sys.exit(main())
