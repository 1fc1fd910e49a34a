#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

import netlist
import scan_sim

CORE_RESET_EDGES = 8    # clk edges of rst_n low before the reset tree has reached every register
PORT_RESET_EDGES = 3    # cfg_clk edges of cfg_rst_n low before cfg_ack is held at 0
WORKLOAD_CROSSINGS = 1100   # the bench's workload run, one crossing every second cycle
TIME_LIMIT = 3600       # s
TILES = 8
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")


def supply_region(path):
    """Instances of the tile whose VDD pin is on VDD_DISP, physical cells left out."""
    with netlist.open_text(path) as handle:
        text = handle.read()
    region = set()
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if re.search(r"\.VDD\s*\(\s*VDD_DISP\s*\)", body) and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            region.add(name.lstrip("\\"))
    if not region:
        raise netlist.CheckError("no cell on VDD_DISP in %s" % path)
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-supplies", help="tile netlist with supply pins, to hold the forced region to VDD_DISP")
    parser.add_argument("--test", default="clamped", help="testbench test that keeps DISP_OFF at 1 and scan_disp_off at 0")
    parser.add_argument("--crossings", type=int, default=WORKLOAD_CROSSINGS)
    parser.add_argument("--power-on", action="store_true",
                        help="power the region up when DISP_OFF first falls: the forces end there, with every region "
                             "register still unknown")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILELIST --top TOP")
    parser.add_argument("--bench", default="tb/muon_sorter_tb.sv", help="the top's testbench")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    try:
        tile = netlist.netlist_graph([options.tile_netlist], "sorter_tile")
        forced = scan_sim.crossing_drivers(tile)
        if not forced:
            raise netlist.CheckError("no output of the displaced region found in %s" % options.tile_netlist)
        named = {name for name, cell in tile.cells.items()
                 if "u_disp" in cell.scope[:-1] or cell.scope[-1].startswith("u_disp/")}
        registers = sorted((name, pin) for name in named for pin in ("Q", "QN")
                           if tile.cells[name].master.startswith(SEQUENTIAL) and pin in tile.macros[tile.cells[name].master].pins)
        if options.power_on and not registers:
            raise netlist.CheckError("no register of the displaced region found in %s" % options.tile_netlist)
        if options.tile_supplies:
            powered = supply_region(options.tile_supplies)
            if named != powered:
                raise netlist.CheckError("the cells named into u_disp and those on VDD_DISP differ: %d named only, "
                                         "%d on VDD_DISP only, such as %s" % (len(named - powered), len(powered - named),
                                         sorted(named ^ powered)[:3]))
        top_modules = netlist.read_verilog([options.top_netlist])
        if "muon_sorter" not in top_modules:
            raise netlist.CheckError("%s has no module muon_sorter" % options.top_netlist)
        top = top_modules["muon_sorter"]
        outputs = [port for port in top.ports if top.direction.get(port) == "output"]
        tiles = sorted(name for master, name, _ in top.instances if master == "sorter_tile")
        if tiles != ["u_tile%d" % index for index in range(TILES)]:
            raise netlist.CheckError("the top holds tiles %s" % tiles)
        models = scan_sim.cell_models(os.path.join(options.out, "cells"))
        physical = sorted({cell.master for cell in tile.cells.values() if tile.macros[cell.master].physical})
        empty = os.path.join(options.out, "cells", "physical.v")
        with open(empty, "w") as handle:
            for master in physical:
                handle.write("module %s;\nendmodule\n" % master)
    except netlist.CheckError as error:
        netlist.fail_run(error)

    # WRAPPER
    # Checking starts once both resets have acted and never stops, so the release of each reset and the first
    # cycles after it are checked too.
    lines = ["module four_state_top;", "  muon_sorter_tb bench ();", "  integer unknown_cycles = 0;",
             "  integer checked_cycles = 0;", "  integer core_reset_edges = 0;", "  integer port_reset_edges = 0;",
             "  reg armed = 1'b0;", "  initial begin"]
    for index in range(TILES):
        for cell, pin in forced:
            path = ".".join(scan_sim.verilog_name(part) for part in tile.cells[cell].scope)
            lines.append("    force bench.dut.u_tile%d.%s.%s = 1'bx;" % (index, path, pin))
    lines.append("  end")

    # POWER-ON
    # The region's registers are never clocked while the rail is off, so they are still unknown when the forces
    # end. Each tile counts those that are known, and the run is void unless none is.
    if options.power_on:
        lines += ["  integer powered_tiles = 0;", "  integer known_registers = 0;"]
        for index in range(TILES):
            tile_path = "bench.dut.u_tile%d" % index
            lines.append("  reg powered_%d = 1'b0;" % index)
            lines.append("  always @(negedge bench.clk) if (armed && !powered_%d && %s.ctl_disp_off === 1'b0) begin"
                         % (index, tile_path))
            lines.append("    powered_%d = 1'b1;" % index)
            lines.append("    powered_tiles = powered_tiles + 1;")
            for cell, pin in registers:
                path = ".".join(scan_sim.verilog_name(part) for part in tile.cells[cell].scope)
                lines.append("    if (!$isunknown(%s.%s.%s)) known_registers = known_registers + 1;" % (tile_path, path, pin))
            for cell, pin in forced:
                path = ".".join(scan_sim.verilog_name(part) for part in tile.cells[cell].scope)
                lines.append("    release %s.%s.%s;" % (tile_path, path, pin))
            lines.append("  end")
    watched = ["bench.dut.%s" % scan_sim.verilog_name(port) for port in outputs]
    watched += ["bench.dut.u_tile%d.list_key" % index for index in range(TILES)]
    lines.append("  always @(posedge bench.cfg_clk) if (bench.cfg_rst_n === 1'b0) port_reset_edges = port_reset_edges + 1;")
    lines.append("  always @(negedge bench.clk) begin")
    lines.append("    if (bench.rst_n === 1'b0) core_reset_edges = core_reset_edges + 1;")
    lines.append("    if (core_reset_edges >= %d && port_reset_edges >= %d) armed = 1'b1;" % (CORE_RESET_EDGES, PORT_RESET_EDGES))
    lines.append("    if (armed) begin")
    lines.append("      checked_cycles = checked_cycles + 1;")
    lines.append("      if (%s) begin" % " || ".join("$isunknown(%s)" % name for name in watched))
    lines.append("        unknown_cycles = unknown_cycles + 1;")
    lines.append("        if (unknown_cycles <= 5) begin")
    for name in watched:
        lines.append("          if ($isunknown(%s)) $display(\"UNKNOWN %%0t %s\", $time);" % (name, name.replace("\\", "")))
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("  final begin")
    lines.append("    $display(\"FOURSTATE checked %0d unknown %0d\", checked_cycles, unknown_cycles);")
    lines.append("    $display(\"FOURSTATE prompt lists %0d from edge %0d to %0d\", bench.prompt_strobes,"
                 " bench.first_prompt_edge, bench.last_prompt_edge);")
    lines.append("    if (unknown_cycles != 0 || checked_cycles == 0) $error(\"four-state: unknown outputs or nothing checked\");")
    if options.power_on:
        lines.append("    $display(\"FOURSTATE power-on tiles %0d known registers %0d\", powered_tiles, known_registers);")
    lines.append("  end")
    lines.append("endmodule")
    wrapper = os.path.join(options.out, "four_state_top.sv")
    with open(wrapper, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        for path in models + [empty, "rtl/common/sorter_pkg.sv", options.tile_netlist, options.top_netlist,
                              options.bench, wrapper]:
            handle.write(path + "\n")
        handle.write("+test=%s\n" % options.test)
        handle.write("+crossings=%d\n" % options.crossings)

    # SIMULATION
    log = os.path.join(options.out, "simulation.log")
    command = shlex.split(options.simulator) + ["-f", file_list, "--top", "four_state_top"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except (OSError, subprocess.SubprocessError) as error:
        netlist.fail_run("simulation did not finish (%s), see %s" % (error, log))
    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"FOURSTATE checked (\d+) unknown (\d+)", text)
    if not summary:
        netlist.fail_run("the simulation gave no summary, see %s" % log)
    checked, unknown = int(summary.group(1)), int(summary.group(2))
    lists = re.search(r"FOURSTATE prompt lists (\d+) from edge (-?\d+) to (-?\d+)", text)
    if not lists:
        netlist.fail_run("the simulation gave no count of prompt lists, see %s" % log)
    compared, first_edge, last_edge = (int(value) for value in lists.groups())
    interval = (last_edge - first_edge) / (compared - 1) if compared > 1 else float("inf")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    print("test %s, %d tiles with %d region outputs forced unknown each" % (options.test, TILES, len(forced)))
    if options.tile_supplies:
        print("the %d cells named into u_disp are the cells on VDD_DISP" % len(named))
    print("cycles checked from reset on %d, cycles with an unknown top output or list_key %d" % (checked, unknown))
    if options.power_on:
        print("prompt lists compared with the model %d" % compared)
    else:
        print("prompt lists compared with the model %d of %d crossings, %.2f cycles apart" % (compared, options.crossings, interval))
    for line in re.findall(r"^UNKNOWN .*$", text, re.M)[:10]:
        print("  " + line)
    errors = re.findall(r"^.*(?:error|Error|ERROR).*$", text, re.M)
    for line in errors[:10]:
        print("  " + line)
    faults = []
    if result.returncode != 0 or verdicts[-1:] != ["PASS"]:
        faults.append("simulator exit %d, testbench %s" % (result.returncode, verdicts[-1] if verdicts else "gave no verdict"))
    if unknown or checked == 0:
        faults.append("%d cycles with unknown outputs" % unknown)
    if options.power_on:
        power = re.search(r"FOURSTATE power-on tiles (\d+) known registers (\d+)", text)
        if not power:
            netlist.fail_run("the simulation gave no power-on count, see %s" % log)
        powered, known = int(power.group(1)), int(power.group(2))
        print("tiles powered up %d of %d, region registers known at power-on %d of %d"
              % (powered, TILES, known, TILES * len(registers)))
        if powered != TILES:
            faults.append("%d of %d tiles powered up" % (powered, TILES))
        if known:
            faults.append("%d region registers known before power-on" % known)
        if compared == 0:
            faults.append("no prompt list compared")
    elif compared != options.crossings:
        faults.append("%d prompt lists compared for %d crossings" % (compared, options.crossings))
    elif interval > 2.0:
        faults.append("crossings %.2f cycles apart, not every second cycle" % interval)
    if faults:
        print("FAIL: %s, see %s" % ("; ".join(faults), log))
        return 1
    if options.power_on:
        print("PASS: every top output and list_key known from reset on, through the region's power-on and release, "
              "and every list matched the model")
    else:
        print("PASS: every top output and list_key known from reset on, and every prompt list matched the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
