#!/usr/bin/env python3
"""Holds the spare cells of a final DEF and its netlists to the level's spare plan."""

import argparse
import math
import re
import sys

import netlist

KINDS = ("dff", "icg", "nand2", "nor2", "inv", "ao21", "oa21", "mux2", "xor2", "buf", "tielo", "tiehi")
SPARE_NAME = re.compile(r"^(u_disp/)?spare_([a-z])(\d{3})_(%s)(\d+)$" % "|".join(KINDS))
LOOKS_SPARE = re.compile(r"^(u_disp/)?spare_")
REGION_GATE = "u_disp_clock_gate/u_cell"
CLOCK_ROOT = {"c": "cfg_clk", "r": REGION_GATE + "/GCLK"}    # every other type: clk
SCAN_ENABLE = "scan_en"
SUPPLY_PINS = ("VDD", "VSS")

failures = []


def fail(rule, text):
    failures.append((rule, text))
    print("FAIL %s: %s" % (rule, text))


def read_plan(path):
    plan = {}
    with netlist.open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["type", "kind", "master", "count"]:
        raise netlist.CheckError("%s: the header is not type, kind, master, count" % path)
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not re.match(r"^[a-z]$", fields[0]) or fields[1] not in KINDS or not fields[3].isdigit():
            raise netlist.CheckError("%s:%d: unreadable line '%s'" % (path, number, line))
        cluster_type, kind, master, count = fields
        if kind in plan.setdefault(cluster_type, {}):
            raise netlist.CheckError("%s:%d: kind %s twice for type %s" % (path, number, kind, cluster_type))
        plan[cluster_type][kind] = (master, int(count))
    if not plan:
        raise netlist.CheckError("%s: no rows" % path)
    return plan


def setting(path, name):
    with netlist.open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+%s\s+([0-9.]+)" % name, line)
            if match:
                return float(match.group(1))
    raise netlist.CheckError("%s sets no %s" % (path, name))


def section_counts(path):
    """The counts that the DEF's section headers give, to hold the reader to them."""
    counts = {}
    with netlist.open_text(path) as handle:
        for line in handle:
            match = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def verilog_instances(path):
    """Master and pin nets of every instance in a flat netlist."""
    modules = netlist.read_verilog([path])
    if len(modules) != 1:
        raise netlist.CheckError("%s: %d modules, a flat netlist has one" % (path, len(modules)))
    module = list(modules.values())[0]
    return {netlist.plain(name): (master, {pin: bits[0] if bits else None for pin, bits in pins.items()})
            for master, name, pins in module.instances}


def trace_back(graph, net, through_gates=False, depth=40):
    """The port or cell pin that drives net, through buffers and inverters (and clock gates if asked)."""
    for _ in range(depth):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell, pin = drivers[0]
        if cell is None:
            return pin
        master = graph.cells[cell].master
        pins = graph.cells[cell].pins
        if master.startswith(netlist.PASS_THROUGH) and "A" in pins:
            net = pins["A"]
        elif through_gates and master.startswith("ICG") and "CLK" in pins:
            net = pins["CLK"]
        else:
            return "%s/%s" % (cell, pin)
    return None


def centre(layout, macros, name):
    master, status, x, y, orient = layout.components[name]
    if x is None:
        raise netlist.CheckError("component %s is not placed" % name)
    macro = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        return x + macro.height / 2, y + macro.width / 2
    return x + macro.width / 2, y + macro.height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--plan", required=True, help="the level's spares.tsv")
    parser.add_argument("--settings", required=True, help="the level's setup.tcl, for spare_reach")
    parser.add_argument("--netlist", help="final netlist, whose spares must be the DEF's")
    parser.add_argument("--supplies", help="netlist with supply pins, for each spare's supply")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard block that the level places")
    options = parser.parse_args()

    try:
        plan = read_plan(options.plan)
        reach = setting(options.settings, "spare_reach")
        macros = netlist.kit_macros(options.lef)
        layout = netlist.read_def(options.def_file)
        counts = section_counts(options.def_file)
        for name, found in (("COMPONENTS", len(layout.components)), ("PINS", len(layout.pins)), ("NETS", len(layout.nets))):
            if counts.get(name) != found:
                raise netlist.CheckError("%s: %s gives %s, %d read" % (options.def_file, name, counts.get(name), found))
        graph = netlist.def_graph(layout, macros)
        supplies = verilog_instances(options.supplies) if options.supplies else None
        final = verilog_instances(options.netlist) if options.netlist else None
    except netlist.CheckError as error:
        netlist.fail_run(error)
    if "r" in plan and supplies is None:
        netlist.fail_run("the plan has region clusters, and no netlist with supply pins was given")

    # NAMES AND CLUSTERS
    clusters = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            if LOOKS_SPARE.match(name):
                fail("names", "%s does not follow spare_<cluster>_<kind><n>" % name)
            continue
        prefix, cluster_type, number, kind, index = match.groups()
        prefix = prefix or ""
        if (cluster_type == "r") != (prefix == "u_disp/"):
            fail("names", "%s: region spares and only they are named into u_disp" % name)
        key = prefix + "spare_" + cluster_type + number
        clusters.setdefault(key, {"type": cluster_type, "prefix": prefix, "cells": {}})
        clusters[key]["cells"].setdefault(kind, {})[int(index)] = name
    if not clusters:
        fail("count", "no spare cells in %s" % options.def_file)

    # COUNT AND MASTER PER CLUSTER
    numbers = {}
    for key, cluster in sorted(clusters.items()):
        cluster_type = cluster["type"]
        numbers.setdefault(cluster_type, []).append(int(key[-3:]))
        if cluster_type not in plan:
            fail("count", "cluster %s is of type %s, which the plan does not have" % (key, cluster_type))
            continue
        for kind in sorted(set(plan[cluster_type]) | set(cluster["cells"])):
            master, count = plan[cluster_type].get(kind, (None, 0))
            found = cluster["cells"].get(kind, {})
            if sorted(found) != list(range(count)):
                fail("count", "cluster %s has %s %s%s, the plan %d" % (key, len(found), kind,
                     " (numbered %s)" % sorted(found) if found else "", count))
            for name in found.values():
                if master is not None and layout.components[name][0] != master:
                    fail("master", "%s is %s, the plan %s" % (name, layout.components[name][0], master))
    for cluster_type in sorted(plan):
        found = sorted(numbers.get(cluster_type, []))
        if not found:
            fail("count", "no cluster of type %s" % cluster_type)
        elif found != list(range(len(found))):
            missing = sorted(set(range(max(found) + 1)) - set(found))
            fail("count", "clusters of type %s are numbered with gaps (missing %s)" % (cluster_type,
                 ", ".join("%03d" % number for number in missing)))

    # REACH
    # Every logic cell must lie within reach of the middle of a cluster of its own domain.
    in_region = set()
    for region, members in layout.groups.values():
        if region is not None:
            in_region.update(members)
    middles = {False: [], True: []}
    for key, cluster in clusters.items():
        points = [centre(layout, macros, name) for kinds in cluster["cells"].values() for name in kinds.values()]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        middles[cluster["prefix"] == "u_disp/"].append((key, middle))
    worst = {False: (0.0, None), True: (0.0, None)}
    bare = set()
    for name, (master, status, x, y, orient) in layout.components.items():
        macro = macros.get(master)
        if macro is None or macro.physical or macro.cell_class.startswith("BLOCK") or LOOKS_SPARE.match(name):
            continue
        region = name in in_region or name.startswith("u_disp/")
        if not middles[region]:
            if region not in bare:
                fail("reach", "no cluster in the %s domain, which holds %s" % ("region" if region else "always-on", name))
                bare.add(region)
            continue
        cx, cy = centre(layout, macros, name)
        nearest = min(math.hypot(cx - mx, cy - my) for _, (mx, my) in middles[region])
        if nearest > worst[region][0]:
            worst[region] = (nearest, name)
    for region, (distance, name) in worst.items():
        if distance > reach:
            fail("reach", "%s is %.1f um from the nearest %s cluster, more than %.0f um" % (
                 name, distance, "region" if region else "always-on", reach))

    # CONNECTIONS
    def pins_of(name):
        macro = macros[layout.components[name][0]]
        for pin, direction in sorted(macro.pins.items()):
            if pin in SUPPLY_PINS or macro.pin_use.get(pin) in ("POWER", "GROUND"):
                continue
            yield pin, direction, graph.cells[name].pins.get(pin)

    def scan_enable(net):
        return net is not None and trace_back(graph, net) == SCAN_ENABLE

    def loads_of(net):
        return graph.loads.get(net, []) if net is not None else []

    for key, cluster in sorted(clusters.items()):
        prefix, cluster_type, cells = cluster["prefix"], cluster["type"], cluster["cells"]
        own = {name for kinds in cells.values() for name in kinds.values()}
        low, high, gated = key + "_lo", key + "_hi", key + "_gclk"

        # ties
        for kind, tie_pin, tie_net in (("tielo", "L", low), ("tiehi", "H", high)):
            for name in cells.get(kind, {}).values():
                if graph.cells[name].pins.get(tie_pin) != tie_net:
                    fail("tie", "%s drives %s, not %s" % (name, graph.cells[name].pins.get(tie_pin), tie_net))
            drivers = graph.drivers.get(tie_net, [])
            if drivers and (len(drivers) != 1 or drivers[0][0] not in cells.get(kind, {}).values()):
                fail("tie", "%s is driven by %s" % (tie_net, ", ".join("%s/%s" % (cell or "port", pin) for cell, pin in drivers)))
            strangers = [cell or "port " + pin for cell, pin in loads_of(tie_net if tie_net in graph.loads else None)
                         if cell not in own]
            if strangers:
                fail("tie", "%s reaches cells outside its cluster: %s" % (tie_net, ", ".join(sorted(strangers)[:5])))

        # clock gate
        gates = list(cells.get("icg", {}).values())
        flops = list(cells.get("dff", {}).values())
        if flops and len(gates) != 1:
            fail("gate", "cluster %s has %d flops and %d clock gates" % (key, len(flops), len(gates)))
        root = CLOCK_ROOT.get(cluster_type, "clk")
        for name in gates:
            pins = graph.cells[name].pins
            if pins.get("ENA") != low:
                fail("gate", "%s enable is on %s, not %s" % (name, pins.get("ENA"), low))
            if not scan_enable(pins.get("SE")):
                fail("gate", "%s test enable is on %s, which is not scan_en" % (name, pins.get("SE")))
            source = trace_back(graph, pins.get("CLK"))
            if source != root:
                fail("gate", "%s clock comes from %s, not %s" % (name, source, root))
            if pins.get("GCLK") != gated or len(graph.drivers.get(gated, [])) != 1:
                fail("gate", "%s drives %s, not %s alone" % (name, pins.get("GCLK"), gated))
            clocked = sorted((cell or "port " + pin) + "/" + pin for cell, pin in loads_of(pins.get("GCLK")))
            wanted = sorted(flop + "/CLK" for flop in flops)
            if clocked != wanted:
                fail("gate", "%s clocks %s, not its own flops" % (name, ", ".join(clocked[:6]) or "nothing"))

        # flops
        for name in flops:
            pins = graph.cells[name].pins
            if pins.get("D") != low:
                fail("flop", "%s D is on %s, not %s" % (name, pins.get("D"), low))
            if pins.get("CLK") != gated:
                fail("flop", "%s clock is on %s, not %s" % (name, pins.get("CLK"), gated))
            if not scan_enable(pins.get("SE")):
                fail("flop", "%s scan enable is on %s, which is not scan_en" % (name, pins.get("SE")))
            source = trace_back(graph, pins.get("SI")) if pins.get("SI") else None
            chained = source is not None and (source.startswith("scan_in") or
                                              re.search(r"/(QN?|scan_out(_disp)?\[\d+\])$", source) is not None)
            if pins.get("SI") is None:
                fail("flop", "%s scan input is on no net" % name)
            elif not chained:
                fail("flop", "%s scan input is on %s, driven from %s, not on a chain" % (name, pins.get("SI"), source))
            stop = netlist.next_stop(graph, pins["QN"]) if pins.get("QN") else None
            others = [cell for cell, pin in loads_of(pins.get("QN")) if cell and pin != "SI" and not netlist.pass_through(graph, cell)]
            if stop is None or others:
                fail("flop", "%s QN is not only the chain's (%s)" % (name, ", ".join(others) or "chain breaks"))

        # other cells
        for kind, kinds in sorted(cells.items()):
            if kind in ("dff", "icg", "tielo", "tiehi"):
                continue
            for name in kinds.values():
                for pin, direction, net in pins_of(name):
                    if direction == "OUTPUT":
                        if loads_of(net):
                            fail("output", "%s output %s is read by %s" % (name, pin, ", ".join(
                                 (cell or "port") + "/" + load for cell, load in loads_of(net)[:4])))
                    elif net is None:
                        fail("input", "%s input %s is on no net" % (name, pin))
                    elif net not in (low, high):
                        fail("input", "%s input %s is on %s, not on %s or %s" % (name, pin, net, low, high))

    # SUPPLIES AND NETLIST
    for key, cluster in sorted(clusters.items()):
        supply = "VDD_DISP" if cluster["type"] == "r" else "VDD"
        for kinds in cluster["cells"].values():
            for name in kinds.values():
                if supplies is not None:
                    entry = supplies.get(name)
                    if entry is None:
                        fail("supply", "%s is missing from %s" % (name, options.supplies))
                    elif entry[1].get("VDD") != supply or entry[1].get("VSS") != "VSS":
                        fail("supply", "%s is on %s and %s, not %s and VSS" % (name, entry[1].get("VDD"), entry[1].get("VSS"), supply))
                if final is not None:
                    entry = final.get(name)
                    if entry is None or entry[0] != layout.components[name][0]:
                        fail("netlist", "%s is %s in %s, %s in the DEF" % (name, entry[0] if entry else "missing",
                             options.netlist, layout.components[name][0]))
    if final is not None:
        extra = sorted(name for name in final if SPARE_NAME.match(name) and name not in layout.components)
        if extra:
            fail("netlist", "%d spares of %s are not in the DEF (%s)" % (len(extra), options.netlist, ", ".join(extra[:4])))

    cells = sum(len(kinds) for cluster in clusters.values() for kinds in cluster["cells"].values())
    types = ", ".join("%s %d" % (cluster_type, len(found)) for cluster_type, found in sorted(numbers.items()))
    print("spares: %d cells in %d clusters (%s); greatest distance %.1f um always-on, %.1f um region, reach %.0f um" % (
        cells, len(clusters), types, worst[False][0], worst[True][0], reach))
    if failures:
        print("FAIL: %d %s with the spares of %s" % (len(failures), "fault" if len(failures) == 1 else "faults", options.def_file))
        return 1
    print("PASS: the spares of %s follow %s" % (options.def_file, options.plan))
    return 0


if __name__ == "__main__":
    sys.exit(main())
