#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist
import scan_sim

TILE_CANDS = 9
PER_SECTOR = 3

source, target = sys.argv[1], sys.argv[2]
sector = int(sys.argv[3]) if len(sys.argv) > 3 else 16
if not 0 <= sector < 24:
    sys.exit("sector %d is not one of 0 to 23" % sector)
try:
    modules = netlist.read_verilog([source])
except netlist.CheckError as error:
    sys.exit("cannot read %s: %s" % (source, error))
if "muon_sorter" not in modules:
    sys.exit("no module muon_sorter in %s" % source)
top = modules["muon_sorter"]
macros = netlist.kit_macros()

# DRIVERS
drivers = {}
for master, name, pins in top.instances:
    if master not in macros:
        continue
    for pin, bits in pins.items():
        if macros[master].pins.get(pin) == "OUTPUT" and len(bits) == 1:
            drivers[bits[0]] = (master, name, pins)
for lhs, rhs in top.assigns:
    for left, right in zip(lhs, rhs):
        drivers.setdefault(left, ("assign", right, {"A": [right]}))


def source_of(net, depth=12):
    """Follows buffers back from net to the port bit or the cell that drives it."""
    for _ in range(depth):
        if net not in drivers:
            return net
        master, name, pins = drivers[net]
        if master != "assign" and not master.startswith(("BUF", "HB")):
            return name
        net = pins["A"][0]
    return net


# MASK GATE
# Candidate 0 of the sector: its tile's cand_valid bit is driven by an AND gate of the rx_valid bit and the
# sector's inverted mask bit.
tile, local = divmod(sector, PER_SECTOR)
bit = local * PER_SECTOR
instance = [pins for master, name, pins in top.instances if master == "sorter_tile" and name == "u_tile%d" % tile]
if len(instance) != 1 or len(instance[0].get("cand_valid", [])) != TILE_CANDS:
    sys.exit("u_tile%d with %d cand_valid bits not found once in %s" % (tile, TILE_CANDS, source))
net = instance[0]["cand_valid"][TILE_CANDS - 1 - bit]
gate = drivers.get(net)
if gate is None or not gate[0].startswith("AND2"):
    sys.exit("cand_valid[%d] of u_tile%d is not driven by an AND2 gate" % (bit, tile))
master, name, pins = gate
port = "rx_valid[%d]" % (tile * TILE_CANDS + bit)
data = [pin for pin in ("A", "B") if source_of(pins[pin][0]) == port]
if len(data) != 1:
    sys.exit("%s has no single input from %s" % (name, port))
mask_pin = "B" if data == ["A"] else "A"

# TIED COPY
# The mask input is tied high, so the sector's mask bit never clears this candidate.
with open(source) as handle:
    text = handle.read()
found = re.search(r"\b%s\s+%s\s*\((.*?)\);" % (re.escape(master), re.escape(scan_sim.verilog_name(name).strip())), text, re.S)
if not found:
    sys.exit("instance %s not found in the text of %s" % (name, source))
body, count = re.subn(r"\.%s\s*\([^)]*\)" % mask_pin, ".%s(1'b1)" % mask_pin, found.group(1))
if count != 1:
    sys.exit("pin %s of %s not found once" % (mask_pin, name))
with open(target, "w") as handle:
    handle.write(text[:found.start(1)] + body + text[found.end(1):])
print("mask gate tied: %s drives u_tile%d cand_valid[%d] (sector %d), %s from %s, %s (mask, was %s) tied to 1"
      % (name, tile, bit, sector, data[0], port, mask_pin, pins[mask_pin][0]))
