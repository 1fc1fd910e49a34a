#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

import netlist
import scan_sim

TIME_LIMIT = 600    # s a run


def main():
    parser = argparse.ArgumentParser(description="Runs the tile's testbench on a tile netlist, four-state, from unknown registers.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", default="tb/sorter_tile_tb.sv")
    parser.add_argument("--top", default="sorter_tile_tb")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, such as +seed=1")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILELIST --top TOP and plusargs")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    try:
        tile = netlist.netlist_graph([options.netlist], "sorter_tile")
        models = scan_sim.cell_models(os.path.join(options.out, "cells"))
        physical = sorted({cell.master for cell in tile.cells.values() if tile.macros[cell.master].physical})
        empty = os.path.join(options.out, "cells", "physical.v")
        with open(empty, "w") as handle:
            for master in physical:
                handle.write("module %s;\nendmodule\n" % master)
        for path in (options.bench, "rtl/common/sorter_pkg.sv"):
            netlist.open_text(path).close()
    except netlist.CheckError as error:
        netlist.fail_run(error)

    # The package comes from the RTL for the bench's constants. No other RTL file is read, so the tile is the
    # netlist's.
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        for path in models + [empty, "rtl/common/sorter_pkg.sv", options.netlist, options.bench]:
            handle.write(path + "\n")

    failed = []
    for run in options.run:
        name = re.sub(r"[^A-Za-z0-9=_.-]", "_", run.lstrip("+"))
        log = os.path.join(options.out, "%s.log" % name)
        command = shlex.split(options.simulator) + ["-f", file_list, "--top", options.top] + shlex.split(run)
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        except (OSError, subprocess.SubprocessError) as error:
            netlist.fail_run("run %s did not finish (%s), see %s" % (run, error, log))
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)$", line)]
        passed = result.returncode == 0 and verdicts == ["BENCH PASS"] and lines[-1] == "BENCH PASS"
        print("%-4s %-10s exit %d, last line: %s" % ("ok" if passed else "FAIL", run, result.returncode,
                                                     lines[-1] if lines else "none"))
        if not passed:
            for line in [line for line in lines if re.search(r"expected|error|Error|unknown", line)][:5]:
                print("  " + line)
            failed.append(run)
    if failed:
        print("FAIL: the tile bench on %s, %d of %d runs" % (options.netlist, len(failed), len(options.run)))
        return 1
    print("PASS: the tile bench on %s, %d runs" % (options.netlist, len(options.run)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
