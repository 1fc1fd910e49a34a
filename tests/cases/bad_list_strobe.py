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

# STROBE DRIVER
# The copy ties the input of the buffer that drives the tile's list_strobe port low, so the port never rises.
# The top takes its list strobes from tile 0, so no prompt list leaves the chip.
direction, net = graph.ports.get("list_strobe", (None, None))
drivers = [(cell, pin) for cell, pin in graph.drivers.get(net, []) if cell is not None]
if direction != "output" or len(drivers) != 1:
    sys.exit("no single cell drives list_strobe in %s" % source)
cell = graph.cells[drivers[0][0]]
if not cell.master.startswith(("BUF", "HB")):
    sys.exit("list_strobe is driven by %s (%s), not a buffer" % (cell.name, cell.master))
inputs = [pin for pin in cell.pins if graph.macros[cell.master].pins[pin] == "INPUT"]
if len(inputs) != 1:
    sys.exit("%s has %d inputs" % (cell.name, len(inputs)))

with open(source) as handle:
    text = handle.read()
instance = re.search(r"\b%s\s+%s\s*\((.*?)\);" % (re.escape(cell.master), re.escape(scan_sim.verilog_name(cell.name).strip())),
                     text, re.S)
if not instance:
    sys.exit("instance %s not found in the text of %s" % (cell.name, source))
body, count = re.subn(r"\.%s\s*\([^)]*\)" % inputs[0], ".%s(1'b0)" % inputs[0], instance.group(1))
if count != 1:
    sys.exit("pin %s of %s not found once" % (inputs[0], cell.name))
with open(target, "w") as handle:
    handle.write(text[:instance.start(1)] + body + text[instance.end(1):])
print("list strobe tied: %s (%s) drives list_strobe, %s tied to 0" % (cell.name, cell.master, inputs[0]))
