#!/usr/bin/env python3
"""Writes a small DEF and its two netlists with spare clusters by spare_case.tsv, whole or with one fault."""

import os
import sys

VARIANTS = ("whole", "missing_cluster", "floating_input")
HERE = os.path.dirname(os.path.abspath(__file__))
UNIT = 1000

variant, out_dir = sys.argv[1], sys.argv[2]
if variant not in VARIANTS:
    sys.exit("variant is one of %s, not %s" % (", ".join(VARIANTS), variant))

plan = {}
with open(os.path.join(HERE, "spare_case.tsv")) as handle:
    for line in handle.read().splitlines()[1:]:
        cluster_type, kind, master, count = line.split("\t")
        plan.setdefault(cluster_type, []).append((kind, master, int(count)))

cells = {}      # name -> [master, x, y, {pin: net}]
ports = {}      # name -> direction


def cell(name, master, x, y, **pins):
    cells[name] = [master, x, y, dict(pins)]


def connect(name, pin, net):
    cells[name][3][pin] = net


# CLOCK, SCAN ENABLE AND LOGIC
for port in ("clk", "scan_en", "disp_on", "scan_in", "scan_in_disp"):
    ports[port] = "INPUT"
for port in ("scan_out", "scan_out_disp"):
    ports[port] = "OUTPUT"
cell("clk_buffer", "BUFx4_ASAP7_75t_R", 20.0, 5.0, A="clk", Y="clk_tree")
cell("scan_enable_buffer", "BUFx2_ASAP7_75t_R", 20.0, 15.0, A="scan_en", Y="scan_en_tree")
cell("u_disp_clock_gate/u_cell", "ICGx1_ASAP7_75t_R", 40.5, 10.0, CLK="clk_tree", ENA="disp_on", SE="scan_en_tree",
     GCLK="u_disp/gclk")
logic = [("logic_0", 2.0, 2.0), ("logic_1", 18.0, 18.0), ("logic_2", 22.0, 2.0), ("logic_3", 38.0, 18.0),
         ("u_disp/logic_4", 42.0, 2.0), ("u_disp/logic_5", 58.0, 18.0)]
for name, x, y in logic:
    cell(name, "INVx1_ASAP7_75t_R", x, y, A="disp_on")

# CLUSTERS
# Each cluster's cells stand in one row from its point. Inputs alternate between the tie nets, and outputs
# stay open but for the chain's.
clusters = [("spare_a000", "a", 10.0, 10.0), ("spare_a001", "a", 30.0, 10.0), ("u_disp/spare_r000", "r", 48.0, 10.0)]
if variant == "missing_cluster":
    clusters = [entry for entry in clusters if entry[0] != "spare_a001"]
chains = {"a": ["scan_in"], "r": ["scan_in_disp"]}
for base, cluster_type, x, y in clusters:
    low, high, gated = base + "_lo", base + "_hi", base + "_gclk"
    clock = "u_disp/gclk" if cluster_type == "r" else "clk_tree"
    offset = 0.0
    turn = 0
    for kind, master, count in plan[cluster_type]:
        for number in range(count):
            name = "%s_%s%d" % (base, kind, number)
            cell(name, master, x + offset, y)
            offset += 1.5
            if kind == "tielo":
                connect(name, "L", low)
            elif kind == "tiehi":
                connect(name, "H", high)
            elif kind == "icg":
                for pin, net in (("CLK", clock), ("ENA", low), ("SE", "scan_en_tree"), ("GCLK", gated)):
                    connect(name, pin, net)
            elif kind == "dff":
                chain = chains[cluster_type]
                for pin, net in (("D", low), ("CLK", gated), ("SE", "scan_en_tree"), ("SI", chain[-1]),
                                 ("QN", name + "_scan")):
                    connect(name, pin, net)
                chain.append(name + "_scan")
            else:
                inputs = {"nand2": ("A", "B"), "inv": ("A",), "buf": ("A",)}[kind]
                for pin in inputs:
                    turn += 1
                    connect(name, pin, high if turn % 2 else low)
if variant == "floating_input":
    del cells["spare_a000_nand21"][3]["B"]

# The last flop of each chain drives its scan output port.
for cluster_type, port in (("a", "scan_out"), ("r", "scan_out_disp")):
    last = chains[cluster_type][-1]
    for entry in cells.values():
        for pin, net in entry[3].items():
            if net == last:
                entry[3][pin] = port

nets = {}
for name, (master, x, y, pins) in cells.items():
    for pin, net in pins.items():
        nets.setdefault(net, []).append((name, pin))
for port in ports:
    nets.setdefault(port, []).insert(0, ("PIN", port))

# DEF
os.makedirs(out_dir, exist_ok=True)
lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN spare_case ;',
         'UNITS DISTANCE MICRONS %d ;' % UNIT, 'DIEAREA ( 0 0 ) ( 60000 21600 ) ;',
         'REGIONS 1 ;', '    - disp ( 40000 0 ) ( 60000 21600 ) + TYPE FENCE ;', 'END REGIONS',
         'COMPONENTS %d ;' % len(cells)]
for name, (master, x, y, pins) in cells.items():
    lines.append('    - %s %s + PLACED ( %d %d ) N ;' % (name, master, round(x * UNIT), round(y * UNIT)))
lines += ['END COMPONENTS', 'PINS %d ;' % len(ports)]
for port, direction in ports.items():
    lines.append('    - %s + NET %s + DIRECTION %s + USE SIGNAL ;' % (port, port, direction))
lines += ['END PINS', 'NETS %d ;' % len(nets)]
for net, terms in nets.items():
    lines.append('    - %s %s + USE SIGNAL ;' % (net, " ".join("( %s %s )" % term for term in terms)))
lines += ['END NETS', 'GROUPS 1 ;',
          '    - disp %s + REGION disp ;' % " ".join(name for name in cells if name.startswith("u_disp/")),
          'END GROUPS', 'END DESIGN']
with open(os.path.join(out_dir, "spare_case.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")


# NETLISTS
def escaped(name):
    return "\\%s " % name if "/" in name else name


for file_name, supplies in (("spare_case.v", False), ("spare_case_supplies.v", True)):
    port_list = list(ports) + (["VDD", "VDD_DISP", "VSS"] if supplies else [])
    lines = ["module spare_case (%s);" % ", ".join(port_list)]
    for port, direction in ports.items():
        lines.append("  %s %s;" % ("input" if direction == "INPUT" else "output", port))
    if supplies:
        lines.append("  inout VDD;\n  inout VDD_DISP;\n  inout VSS;")
    for net in nets:
        if net not in ports:
            lines.append("  wire %s;" % escaped(net))
    for name, (master, x, y, pins) in cells.items():
        connections = [".%s(%s)" % (pin, escaped(net)) for pin, net in sorted(pins.items())]
        if supplies:
            region = name.startswith("u_disp/")
            connections += [".VDD(%s)" % ("VDD_DISP" if region else "VDD"), ".VSS(VSS)"]
        lines.append("  %s %s (%s);" % (master, escaped(name), ", ".join(connections)))
    lines.append("endmodule")
    with open(os.path.join(out_dir, file_name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
print("wrote the %s case to %s" % (variant, out_dir))
