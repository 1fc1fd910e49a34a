#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist
import scan_sim

source, target = sys.argv[1], sys.argv[2]
fault = sys.argv[3] if len(sys.argv) > 3 else "clamp"
if fault not in ("clamp", "register"):
    sys.exit("fault is clamp or register, not %s" % fault)
try:
    graph = netlist.netlist_graph([source], "sorter_tile")
except netlist.CheckError as error:
    sys.exit("cannot read %s: %s" % (source, error))
region_nets = {graph.cells[cell].pins[pin] for cell, pin in scan_sim.crossing_drivers(graph)}

with open(source) as handle:
    text = handle.read()

# HELD REGISTER
# The copy gets one region register that shifts its own output back in for good, so it keeps the unknown
# state of power-on after the release. Only a run that powers the region up can see it.
if fault == "register":
    name = "u_disp/out_valid[0]"
    cells = [cell for cell in graph.cells if cell.startswith(name + "$") and graph.cells[cell].master.startswith("SDFH")]
    if len(cells) != 1:
        sys.exit("no single scan register %s in %s" % (name, source))
    cell = graph.cells[cells[0]]
    instance = re.search(r"\b%s\s+%s\s*\((.*?)\);" % (re.escape(cell.master), re.escape(scan_sim.verilog_name(cell.name).strip())),
                         text, re.S)
    if not instance:
        sys.exit("instance %s not found in the text of %s" % (cell.name, source))
    output = re.search(r"\.QN\s*\(([^)]*)\)", instance.group(1))
    body, enables = re.subn(r"\.SE\s*\([^)]*\)", ".SE(1'b1)", instance.group(1))
    held = ".SI(%s )" % output.group(1).strip() if output else ""
    body, inputs = re.subn(r"\.SI\s*\([^)]*\)", lambda match: held, body)
    if not output or enables != 1 or inputs != 1:
        sys.exit("pins QN, SE and SI of %s not found once" % cell.name)
    with open(target, "w") as handle:
        handle.write(text[:instance.start(1)] + body + text[instance.end(1):])
    print("register held: %s shifts its own QN (%s) in" % (cell.name, output.group(1).strip()))
    sys.exit(0)

# CLAMP GATE
# The copy gets one clamp gate with its control input tied high, so one output of the region passes unclamped.
# The data pin is the one on a net that the region drives, whatever the pin order after synthesis.
chosen = None
for name in sorted(graph.cells):
    cell = graph.cells[name]
    if not name.startswith("u_disp_clamp/") or not cell.master.startswith("AND2"):
        continue
    inputs = [pin for pin in cell.pins if graph.macros[cell.master].pins[pin] == "INPUT"]
    data = [pin for pin in inputs if cell.pins[pin] in region_nets]
    if len(inputs) == 2 and len(data) == 1:
        control = [pin for pin in inputs if pin not in data][0]
        chosen = (cell, data[0], control)
        break
if chosen is None:
    sys.exit("no clamp gate with one input from the region in %s" % source)
cell, data_pin, control_pin = chosen

# OPENED COPY
instance = re.search(r"\b%s\s+%s\s*\((.*?)\);" % (re.escape(cell.master), re.escape(scan_sim.verilog_name(cell.name).strip())),
                     text, re.S)
if not instance:
    sys.exit("instance %s not found in the text of %s" % (cell.name, source))
body, count = re.subn(r"\.%s\s*\([^)]*\)" % control_pin, ".%s(1'b1)" % control_pin, instance.group(1))
if count != 1:
    sys.exit("pin %s of %s not found once" % (control_pin, cell.name))
with open(target, "w") as handle:
    handle.write(text[:instance.start(1)] + body + text[instance.end(1):])
print("clamp gate opened: %s, %s from the region passes, %s tied to 1" % (cell.name, data_pin, control_pin))
