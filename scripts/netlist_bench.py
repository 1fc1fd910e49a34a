#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import netlist
import scan_sim

TIME_LIMIT = 600    # s a run


def main():
    parser = argparse.ArgumentParser(description="Runs a testbench on gate-level netlists, four-state, from unknown registers.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist; give the top's and the tile's to run the top's bench")
    parser.add_argument("--design", default="sorter_tile", help="module that the bench instantiates")
    parser.add_argument("--bench", default="tb/sorter_tile_tb.sv")
    parser.add_argument("--top", default="sorter_tile_tb")
    parser.add_argument("--package", default="rtl/common/sorter_pkg.sv")
    parser.add_argument("--hold", action="append", default=[], metavar="SIGNAL=VALUE",
                        help="bench signal that must keep VALUE for the whole run, such as scan_en=0")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, such as +seed=1")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILELIST --top TOP and plusargs")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    try:
        holds = []
        for hold in options.hold:
            match = re.match(r"^([A-Za-z_]\w*)=([01])$", hold)
            if not match:
                raise netlist.CheckError("--hold %s is not SIGNAL=0 or SIGNAL=1" % hold)
            holds.append(match.groups())
        modules = netlist.read_verilog(options.netlist)
        if options.design not in modules:
            raise netlist.CheckError("no module %s in %s" % (options.design, " ".join(options.netlist)))
        macros = netlist.kit_macros()
        masters = {master for module in modules.values() for master, _, _ in module.instances}
        undefined = sorted(master for master in masters if master not in macros and master not in modules)
        if undefined:
            raise netlist.CheckError("%d masters are neither kit cells nor netlist modules, such as %s"
                                     % (len(undefined), undefined[:3]))
        models = scan_sim.cell_models(os.path.join(options.out, "cells"))
        physical = sorted(master for master in masters if master in macros and macros[master].physical)
        empty = os.path.join(options.out, "cells", "physical.v")
        with open(empty, "w") as handle:
            for master in physical:
                handle.write("module %s;\nendmodule\n" % master)
        for path in (options.bench, options.package):
            netlist.open_text(path).close()
    except netlist.CheckError as error:
        netlist.fail_run(error)

    # HELD SIGNALS
    # A wrapper around the bench reports every change of a held signal away from its value, and the run fails
    # on it. Used for scan_en, since a netlist with scan flops shifts where the RTL does not.
    sources = [empty, options.package] + options.netlist + [options.bench]
    top = options.top
    if holds:
        top = "netlist_bench_top"
        lines = ["module %s;" % top, "  %s bench ();" % options.top]
        for signal, value in holds:
            lines.append("  always @(bench.%s) if (bench.%s !== 1'b%s) $display(\"HELD %s left %s at %%0t: %%b\", $time, bench.%s);"
                         % (signal, signal, value, signal, value, signal))
        lines.append("endmodule")
        wrapper = os.path.join(options.out, "%s.sv" % top)
        with open(wrapper, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sources.append(wrapper)

    # The package comes from the RTL for the bench's constants. No other RTL file is read, so the design is the
    # netlists'.
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        for path in models + sources:
            handle.write(path + "\n")

    failed = []
    for run in options.run:
        name = re.sub(r"[^A-Za-z0-9=_.-]", "_", run.lstrip("+"))
        log = os.path.join(options.out, "%s.log" % name)
        command = shlex.split(options.simulator) + ["-f", file_list, "--top", top] + shlex.split(run)
        start = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        except (OSError, subprocess.SubprocessError) as error:
            netlist.fail_run("run %s did not finish (%s), see %s" % (run, error, log))
        seconds = time.time() - start
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)$", line)]
        moved = [line for line in lines if line.startswith("HELD ")]
        passed = result.returncode == 0 and verdicts == ["BENCH PASS"] and lines[-1] == "BENCH PASS" and not moved
        print("%-4s %-10s exit %d, last line: %s, %.1f s" % ("ok" if passed else "FAIL", run, result.returncode,
                                                            lines[-1] if lines else "none", seconds))
        if not passed:
            for line in moved[:2] + [line for line in lines if re.search(r"expected|error|Error|ERROR|unknown", line)][:5]:
                print("  " + line)
            failed.append(run)
    design = " and ".join(options.netlist)
    if failed:
        print("FAIL: the %s bench on %s, %d of %d runs" % (options.top, design, len(failed), len(options.run)))
        return 1
    print("PASS: the %s bench on %s, %d runs" % (options.top, design, len(options.run)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
