#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist
import scan_sim

source, target = sys.argv[1], sys.argv[2]
try:
    graph = netlist.netlist_graph([source], "sorter_tile")
except netlist.CheckError as error:
    sys.exit("cannot read %s: %s" % (source, error))
region_nets = {graph.cells[cell].pins[pin] for cell, pin in scan_sim.crossing_drivers(graph)}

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
with open(source) as handle:
    text = handle.read()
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
