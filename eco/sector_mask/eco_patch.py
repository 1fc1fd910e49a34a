"""Finds the cones that the sector mask patch changes in the synthesized top and writes them as a Tcl
patch for the released database: the cells to add with their places, the pins to reconnect and the scan
insertions. Usage: eco_patch.py NEW_NETLIST OLD_DEF TILE_LEF OUT_TCL OUT_REPORT"""

import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

PREFIX = "sector_mask_eco_"
TILES = 8
TILE_CANDS = 9
READ_BITS = 12
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
BUFFERS = ("BUF", "HB")


# BUS PINS OF HARDENED BLOCKS
# The synthesized top instantiates the tile with bus pins, which the reader takes bit by bit only for
# modules it has read. They are split here, the first bit written being the most significant.
def split_macro_buses(expand):
    def wrapper(graph, modules, module, prefix, outer, macros, stack, scope=()):
        instances = []
        for master, name, pins in module.instances:
            if master not in modules:
                split = {}
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        for index, bit in enumerate(bits):
                            split["%s[%d]" % (pin, len(bits) - 1 - index)] = [bit]
                    else:
                        split[pin] = bits
                pins = split
            instances.append((master, name, pins))
        module.instances = instances
        return expand(graph, modules, module, prefix, outer, macros, stack, scope)
    return wrapper


netlist.expand = split_macro_buses(netlist.expand)


def is_sequential(master):
    return master.startswith(SEQUENTIAL) or master == "sorter_tile"


def safe(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl_word(text):
    return "{%s}" % text


class Patch:
    def __init__(self, new, old, layout):
        self.new = new
        self.old = old
        self.layout = layout
        self.cells = {}         # new cell name -> dict(master, pins {pin: net token}, position, anchored)
        self.nets = {}          # new net -> our net name
        self.leaves = {}        # new net -> (kind, candidates [old nets])
        self.reconnect = []     # (old inst, pin, net token)
        self.flops = {}         # register name -> dict
        self.report = []
        self.group = None
        self.groups = {}        # new cell name -> set of endpoint groups whose cone holds it
        self.endpoint = None
        self.endpoints = {}     # new cell name -> set of endpoints whose cone holds it

    # LOCATIONS
    def place_of(self, inst):
        master, status, x, y, orient = self.layout.components[inst]
        macro = self.old.macros[master]
        return (x + macro.width / 2, y + macro.height / 2)

    def driver_place(self, net):
        for cell, pin in self.old.drivers.get(net, []):
            if cell is None:
                return self.port_place(pin)
            return self.place_of(cell)
        raise netlist.CheckError("old net %s has no driver" % net)

    def port_place(self, name):
        ports = self.layout.pins[name]["ports"]
        if not ports:
            raise netlist.CheckError("port %s has no shape" % name)
        layer, x0, y0, x1, y1 = ports[0]
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    # CANDIDATE TAPS
    # A leaf of a copied cone is an old net, or any net that old buffers drive from it.
    def buffered(self, net):
        found = [net]
        index = 0
        while index < len(found):
            for cell, pin in self.old.loads.get(found[index], []):
                if cell and self.old.cells[cell].master.startswith(BUFFERS):
                    out = netlist.output_net(self.old, cell)
                    if out and out not in found:
                        found.append(out)
            index += 1
        return found

    def leaf(self, net):
        drivers = self.new.drivers.get(net, [])
        if net.startswith("1'b") or not drivers:
            raise netlist.CheckError("cone reaches constant or undriven net %s" % net)
        cell, pin = drivers[0]
        if cell is None:
            base = self.old.ports[pin][1]
            return ("port %s" % pin, self.buffered(base))
        master = self.new.cells[cell].master
        if cell in self.flops:
            return ("new register %s" % cell, None)
        if cell not in self.old.cells:
            raise netlist.CheckError("leaf %s (%s) is not in the released database" % (cell, master))
        base = self.old.cells[cell].pins.get(pin)
        if base is None:
            raise netlist.CheckError("%s has no net on %s in the released database" % (cell, pin))
        return ("%s/%s" % (cell, pin), self.buffered(base))

    # CONES
    def copy_cone(self, net, anchor=None):
        """Copies the combinational cone that drives new net, and returns the token of its output."""
        drivers = self.new.drivers.get(net, [])
        if len(drivers) != 1:
            raise netlist.CheckError("new net %s has %d drivers" % (net, len(drivers)))
        cell, pin = drivers[0]
        if cell is None or is_sequential(self.new.cells[cell].master):
            return self.leaf_token(net)
        if self.group is not None:
            self.groups.setdefault(cell, set()).add(self.group)
            self.endpoints.setdefault(cell, set()).add(self.endpoint)
        if cell not in self.cells:
            master = self.new.cells[cell].master
            self.cells[cell] = {"master": master, "pins": {}, "position": anchor, "anchored": anchor is not None}
            macro = self.new.macros[master]
            for cell_pin, cell_net in self.new.cells[cell].pins.items():
                if macro.pins.get(cell_pin) == "OUTPUT":
                    self.cells[cell]["pins"][cell_pin] = self.new_net(cell_net)
            for cell_pin, cell_net in self.new.cells[cell].pins.items():
                if macro.pins.get(cell_pin) != "OUTPUT":
                    self.cells[cell]["pins"][cell_pin] = self.copy_cone(cell_net, anchor)
        return self.new_net(net)

    def new_net(self, net):
        if net not in self.nets:
            self.nets[net] = PREFIX + "net_" + safe(net)
        return ("new", self.nets[net])

    def leaf_token(self, net):
        if net not in self.leaves:
            self.leaves[net] = self.leaf(net)
        kind, candidates = self.leaves[net]
        if candidates is None:
            driver = self.new.drivers[net][0][0]
            return ("new", self.flops[driver]["qn"])
        return ("leaf", net)


def main():
    if len(sys.argv) != 6:
        netlist.fail_run("usage: eco_patch.py NEW_NETLIST OLD_DEF TILE_LEF OUT_TCL OUT_REPORT")
    new_path, def_path, tile_lef, out_tcl, out_report = sys.argv[1:]
    try:
        new = netlist.netlist_graph([new_path], "muon_sorter", extra_lef=[tile_lef])
        layout = netlist.read_def(def_path)
        old = netlist.def_graph(layout, netlist.kit_macros([tile_lef]))
        patch = Patch(new, old, layout)
        build(patch)
    except netlist.CheckError as error:
        netlist.fail_run(str(error))
    write(patch, out_tcl, out_report)


def build(patch):
    new, old = patch.new, patch.old

    # NEW REGISTERS AND THEIR PLACES
    # Each tile's three mask flops go beside the nearest flop of the top's chains among its list input
    # registers, whose clock leaf and scan enable they share; they enter the chain just ahead of that flop.
    new_flops = sorted(name for name, cell in new.cells.items()
                       if is_sequential(cell.master) and cell.master != "sorter_tile" and name not in old.cells)
    if len(new_flops) != 24:
        raise netlist.CheckError("expected 24 new registers, found %d" % len(new_flops))
    taken = set()
    for name in new_flops:
        match = re.search(r"sector_mask_(north|south)_q\[(\d+)\]", name)
        if not match:
            raise netlist.CheckError("new register %s is not a sector mask flop" % name)
        tile = int(match.group(2)) // 3 + (4 if match.group(1) == "south" else 0)
        inputs = [inst for inst in old.cells if inst.startswith("u_list_input%d." % tile)
                  and old.cells[inst].master.startswith("SDFH")]
        if not inputs:
            raise netlist.CheckError("no list input flops of tile %d" % tile)
        points = [patch.place_of(inst) for inst in inputs]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        neighbour = min((inst for inst in inputs if inst not in taken),
                        key=lambda inst: math.dist(patch.place_of(inst), centre))
        taken.add(neighbour)
        master = new.cells[name].master
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not drive:
            raise netlist.CheckError("new register %s is a %s, which has no scan twin here" % (name, master))
        flop_pins = old.cells[neighbour].pins
        patch.flops[name] = {
            "master": "SDFHx%s_ASAP7_75t_%s" % drive.groups(), "tile": tile, "neighbour": neighbour,
            "position": patch.place_of(neighbour), "qn": PREFIX + "net_" + safe(name) + "_qn",
            "clock": flop_pins["CLK"], "enable": flop_pins["SE"], "scan_in": flop_pins["SI"]}
        patch.reconnect.append((neighbour, "SI", ("new", patch.flops[name]["qn"])))

    # CONES OF THE NEW REGISTERS
    patch.group = "write"
    for name in new_flops:
        flop = patch.flops[name]
        patch.endpoint = name
        flop["d"] = patch.copy_cone(new.cells[name].pins["D"])

    # CANDIDATE VALID PINS OF THE TILES
    patch.group = "rx"
    # Each AND gate goes beside the rx buffer whose net it takes over, and the port's cone leaf is that net.
    for tile in range(TILES):
        inst = "u_tile%d" % tile
        for index in range(TILE_CANDS):
            pin = "cand_valid[%d]" % index
            old_net = old.cells[inst].pins[pin]
            new_net = new.cells[inst].pins[pin]
            port = "rx_valid[%d]" % (tile * TILE_CANDS + index)
            port_net = new.ports[port][1]
            patch.leaves[port_net] = ("port %s" % port, [old_net])
            if old_net not in patch.buffered(old.ports[port][1]):
                raise netlist.CheckError("%s/%s is not driven from %s through buffers" % (inst, pin, port))
            token = patch.copy_cone(new_net, patch.driver_place(old_net))
            patch.reconnect.append((inst, pin, token))

    # READ DATA
    # The read multiplexer's cone of each of the low twelve read data bits is taken whole from the patched
    # netlist. The released cone's cells are left without loads and are removed in the database.
    patch.group = "read"
    read_regs = []
    for bit in range(READ_BITS):
        regs = [name for name in new.cells if re.match(r"u_register_block\.core_rdata\[%d\]\$" % bit, name)]
        if len(regs) != 1 or regs[0] not in old.cells:
            raise netlist.CheckError("core_rdata[%d] register not found in both netlists" % bit)
        read_regs.append(regs[0])
        patch.endpoint = regs[0]
        token = patch.copy_cone(new.cells[regs[0]].pins["D"])
        patch.reconnect.append((regs[0], "D", token))
    patch.group = None

    # ANCHORS
    # The read multiplexer and the shared write decoder stay beside the register block's read data
    # registers, so that only the mask values, the write data and the decoded writes go the long way. A
    # cell in one mask flop's cone alone, its hold multiplexer, goes beside that flop.
    points = [patch.place_of(name) for name in read_regs]
    register_block = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for cell, data in patch.cells.items():
        if data["anchored"]:
            continue
        owners = patch.endpoints.get(cell, set())
        if patch.groups.get(cell) == {"write"} and len(owners) == 1:
            data["position"] = patch.flops[next(iter(owners))]["position"]
        else:
            data["position"] = register_block
        data["anchored"] = True

    place(patch)


def place(patch):
    # Free cells move to the mean of what they connect to; leaf nets are then tapped where nearest.
    members = {}
    for cell, data in patch.cells.items():
        for pin, token in data["pins"].items():
            members.setdefault(token, []).append(cell)
    fixed_points = {}
    for name, flop in patch.flops.items():
        fixed_points.setdefault(("new", flop["qn"]), []).append(flop["position"])
        fixed_points.setdefault(flop["d"], []).append(flop["position"])
    for inst, pin, token in patch.reconnect:
        fixed_points.setdefault(token, []).append(patch.place_of(inst))
    taps = {}

    def leaf_point(cell, net):
        candidates = patch.leaves[net][1]
        chosen = taps.get((cell, net), candidates[0])
        return patch.driver_place(chosen)

    for cell, data in patch.cells.items():
        if data["position"] is None:
            data["position"] = (0.0, 0.0)
    for round_index in range(60):
        for cell, data in patch.cells.items():
            if data["anchored"]:
                continue
            points = []
            for pin, token in data["pins"].items():
                if token[0] == "leaf":
                    points.append(leaf_point(cell, token[1]))
                else:
                    points += fixed_points.get(token, [])
                    points += [patch.cells[other]["position"] for other in members.get(token, []) if other != cell
                               and (round_index > 0 or patch.cells[other]["anchored"])]
            if points:
                data["position"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if round_index % 10 == 9:
            for cell, data in patch.cells.items():
                for pin, token in data["pins"].items():
                    if token[0] == "leaf":
                        candidates = patch.leaves[token[1]][1]
                        taps[(cell, token[1])] = min(
                            candidates, key=lambda net: math.dist(patch.driver_place(net), data["position"]))
    patch.taps = taps


def resolve(patch, cell, token):
    if token[0] == "new":
        return token[1]
    return patch.taps.get((cell, token[1]), patch.leaves[token[1]][1][0])


def write(patch, out_tcl, out_report):
    lines = ["# Generated by eco/sector_mask/eco_patch.py from the patched synthesized top and the released DEF."]
    nets = sorted(set(patch.nets.values()) | {flop["qn"] for flop in patch.flops.values()})
    lines.append("set eco_nets {%s}" % " ".join(nets))
    lines.append("set eco_cells {")
    for cell in sorted(patch.cells):
        data = patch.cells[cell]
        pins = " ".join("%s %s" % (pin, tcl_word(resolve(patch, cell, token))) for pin, token in sorted(data["pins"].items()))
        x, y = data["position"]
        lines.append("  {%s %s %.3f %.3f {%s}}" % (PREFIX + safe(cell), data["master"], x, y, pins))
    for name in sorted(patch.flops):
        flop = patch.flops[name]
        pins = "D %s QN %s CLK %s SE %s SI %s" % (
            tcl_word(resolve(patch, name, flop["d"])), tcl_word(flop["qn"]), tcl_word(flop["clock"]),
            tcl_word(flop["enable"]), tcl_word(flop["scan_in"]))
        x, y = flop["position"]
        # The database keeps the brackets of an escaped register name escaped, as the release's flops have them.
        db_name = name.replace("[", "\\[").replace("]", "\\]")
        lines.append("  {%s %s %.3f %.3f {%s}}" % (tcl_word(db_name), flop["master"], x, y, pins))
    lines.append("}")
    lines.append("set eco_reconnect {")
    for inst, pin, token in patch.reconnect:
        lines.append("  {%s %s %s}" % (tcl_word(inst), tcl_word(pin), tcl_word(resolve(patch, inst, token))))
    lines.append("}")
    with open(out_tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    kinds = {}
    for data in patch.cells.values():
        kinds[data["master"]] = kinds.get(data["master"], 0) + 1
    taps = sum(1 for (cell, net), chosen in patch.taps.items() if chosen != patch.leaves[net][1][0])
    report = ["cells copied from the patched netlist: %d combinational, %d registers" % (len(patch.cells), len(patch.flops)),
              "new nets: %d" % len(nets),
              "pins reconnected in the released database: %d" % len(patch.reconnect),
              "leaf nets: %d, tapped at a buffered copy: %d" % (len(patch.leaves), taps)]
    report += ["  %4d %s" % (count, master) for master, count in sorted(kinds.items())]
    for name in sorted(patch.flops):
        flop = patch.flops[name]
        report.append("register %s: tile %d, beside %s, clock %s" % (name, flop["tile"], flop["neighbour"], flop["clock"]))
    with open(out_report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    main()
