#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import (ROOT, MACRO_MODELS, CLOCK_GATE_MODEL, CheckError, build_cell_models,  # noqa: E402
                                load_design)

TESTBENCH = os.path.join(ROOT, "checks", "four_state_tb.sv")


def elaborate(rtl_root, build):
    """The RTL elaborated by yosys read_slang, since Icarus cannot compile the RTL itself."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(rtl_root, path) for path in design["files"]]
    output = os.path.join(build, f"{design['top']}_elaborated.v")
    script = os.path.join(build, "elaborate.ys")
    with open(script, "w") as stream:
        stream.write(f"read_verilog -lib {CLOCK_GATE_MODEL} {' '.join(MACRO_MODELS)}\n")
        stream.write(f"read_slang --top {design['top']} --ignore-assertions {' '.join(sources)}\n")
        stream.write(f"hierarchy -check -top {design['top']}\n")
        stream.write("bwmuxmap\n")
        stream.write(f"write_verilog -noattr {output}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "elaborate.log"), script],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise CheckError(f"yosys could not elaborate the RTL, see {os.path.join(build, 'elaborate.log')}")
    return [CLOCK_GATE_MODEL, *MACRO_MODELS, output]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rtl", "netlist"])
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build", "flow", "final.v"))
    parser.add_argument("--rtl-root", default=ROOT)
    parser.add_argument("--build", default=None)
    parser.add_argument("--cycles", type=int, default=300)
    arguments = parser.parse_args()
    start = time.time()
    build = os.path.abspath(arguments.build or os.path.join(ROOT, "build", "checks_sim", f"four_state_{arguments.level}"))
    os.makedirs(build, exist_ok=True)
    if arguments.level == "rtl":
        name = "RTL" if os.path.abspath(arguments.rtl_root) == ROOT else f"RTL in {arguments.rtl_root}"
    else:
        name = os.path.relpath(os.path.abspath(arguments.netlist), ROOT)

    try:
        if arguments.level == "rtl":
            sources = elaborate(arguments.rtl_root, build)
        else:
            if not os.path.isfile(arguments.netlist):
                raise CheckError(f"no netlist at {arguments.netlist}")
            netlist, cells = load_design(arguments.netlist)
            models = build_cell_models(netlist, cells, os.path.join(build, "cells"))
            sources = [models, *MACRO_MODELS, arguments.netlist]
        compiled = os.path.join(build, "four_state.vvp")
        result = subprocess.run(["iverilog", "-g2012", "-o", compiled, "-s", "four_state_tb", *sources, TESTBENCH],
                                capture_output=True, text=True)
        with open(os.path.join(build, "iverilog.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"iverilog failed, see {os.path.join(build, 'iverilog.log')}")
        run = subprocess.run(["vvp", "-n", compiled, f"+cycles={arguments.cycles}"], capture_output=True, text=True)
        with open(os.path.join(build, "run.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        summary = re.search(r"reset ([\d.]+) ns, edges clk (\d+) mgmt_clk (\d+), unknown (\d+)", run.stdout)
        if summary is None:
            raise CheckError(f"the simulation ended early, see {os.path.join(build, 'run.log')}")
        for line in re.findall(r"^unknown .*$", run.stdout, flags=re.M)[:5]:
            print(line)
        verdict = "PASS" if "FOUR STATE PASS" in run.stdout else "FAIL"
        print(f"four-state {verdict}: {name}, reset {summary.group(1)} ns, 7 control bits (cap_ready tap_valid "
              f"tap_last tap_port reg_ack reg_irq) at {summary.group(2)} clk and {summary.group(3)} mgmt_clk edges, "
              f"{summary.group(4)} unknown, {time.time() - start:.0f} s")
        return 0 if verdict == "PASS" else 1
    except CheckError as error:
        print(f"four-state FAIL: {name}: {error} ({time.time() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
