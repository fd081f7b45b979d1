#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import (ROOT, MACRO_MODELS, CLOCK_GATE_MODEL, CheckError, build_cell_models,  # noqa: E402
                                evaluate, load_design)

WRAPPER = os.path.join(ROOT, "checks", "rtl_compare_tb.sv")

# registers that the sign-off command's proof leaves undecided, none with a
# reset, and the condition under which the RTL loads each
POINTS = [
    ("u_engine.u_expander.half_mask", range(21, 40), "{rtl}.u_engine.u_expander.shift_load"),
    ("u_engine.u_expander.sticky_mask", range(20, 40), "{rtl}.u_engine.u_expander.shift_load"),
    ("u_engine.u_solver.local_wait", [2], "!{rtl}.u_engine.u_solver.stop && {rtl}.u_engine.u_solver.issue.hold_local"),
]

STARTS = {
    "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "ones": ["+verilator+rand+reset+1"],
}

SUMMARY = re.compile(r"RTL COMPARE edges (\d+) points loaded (\d+) of (\d+) point checks (\d+) differences (\d+)")
DIFFERENCE = re.compile(r"RTL COMPARE DIFFERENCE at ([\d.]+) ns: (\S+) RTL (0x[0-9a-fA-F]+) netlist (0x[0-9a-fA-F]+)")


def net_reference(net):
    return f"{net} " if net.startswith("\\") else net


def stored_inversion(cell, pin):
    """True when the output pin of a flop shows its loaded D inverted."""
    if cell.state_kind != "ff" or "D" not in cell.directions:
        raise CheckError(f"{cell.name} is not a flop with a D input")
    state, inverse = cell.state[0], cell.state[1]
    next_state = cell.state_attributes.get("next_state", "")
    shown = []
    for data in (False, True):
        values = {name: False for name in cell.inputs()}
        values.update({state: False, inverse: True, "D": data})
        stored = evaluate(next_state, values)
        shown.append(evaluate(cell.functions[pin], {state: stored, inverse: not stored}))
    if shown == [False, True]:
        return False
    if shown == [True, False]:
        return True
    raise CheckError(f"{cell.name} pin {pin} does not follow D")


def compare_points(netlist, cells):
    """Lines of the include file that names the compare points in both copies."""
    names = []
    lines = []
    for register, bits, load in POINTS:
        for bit in bits:
            name = f"{register}[{bit}]"
            instance = "\\" + name
            if instance not in netlist.instances:
                raise CheckError(f"the netlist has no flop {name}")
            master, pins = netlist.instances[instance]
            cell = cells.get(master)
            outputs = [pin for pin in pins if cell is not None and cell.directions.get(pin) == "output"]
            if cell is None or cell.state_kind != "ff" or len(outputs) != 1:
                raise CheckError(f"{name} is a {master}, not a flop with one output")
            net = pins[outputs[0]][0]
            if net.startswith("const:"):
                raise CheckError(f"the output of {name} is tied to a constant")
            inverted = "!" if stored_inversion(cell, outputs[0]) else ""
            index = len(names)
            names.append(name)
            lines.append(f"  assign rtl_point[{index}] = u_rtl.{name};")
            lines.append(f"  assign netlist_point[{index}] = {inverted}u_netlist.{net_reference(net)};")
            lines.append(f"  assign point_load[{index}] = {load.format(rtl='u_rtl')};")
    header = [f"  localparam int POINTS = {len(names)};",
              "  logic [POINTS-1:0] rtl_point;",
              "  logic [POINTS-1:0] netlist_point;",
              "  logic [POINTS-1:0] point_load;",
              "  string point_name [POINTS];",
              "  initial begin"]
    header += [f'    point_name[{index}] = "{name}";' for index, name in enumerate(names)]
    header += ["  end"]
    return names, header + lines


def renamed_copy(source, target, top, new_top):
    text = open(source).read()
    text, count = re.subn(rf"^(\s*module\s+){re.escape(top)}\b", rf"\g<1>{new_top}", text, flags=re.M)
    if count != 1:
        raise CheckError(f"{source} defines module {top} {count} times")
    with open(target, "w") as stream:
        stream.write(text)


def verilator_build(sources, top, build, jobs, optimization):
    shutil.rmtree(os.path.join(build, "obj"), ignore_errors=True)
    flags = [flag for variable in ("OPT_FAST", "OPT_SLOW", "OPT_GLOBAL")
             for flag in ("-MAKEFLAGS", f"{variable}={optimization}")]
    command = ["verilator", "--binary", "--timing", *flags, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ns/1ps", "--top-module", top, f"-I{build}",
               "-Mdir", os.path.join(build, "obj"), "-j", "1", "--build-jobs", str(jobs), "-o", "bench",
               "--output-split-cfuncs", "1000", "--output-groups", "16", *sources]
    with open(os.path.join(build, "verilator.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"verilator failed, see {os.path.join(build, 'verilator.log')}")
    return os.path.join(build, "obj", "bench")


def large_stack():
    resource.setrlimit(resource.RLIMIT_STACK, (1 << 30, resource.getrlimit(resource.RLIMIT_STACK)[1]))


def bench_run(binary, build, entry, start, period, timeout):
    label = f"{entry}, start {start}"
    log_name = re.sub(r"[^\w=.+-]+", "_", f"{entry} {start}").strip("_") + ".log"
    log_path = os.path.join(build, "runs", log_name)
    command = [binary, *entry.split(), f"+period_ns={period}", *STARTS[start], "+verilator+error+limit+100"]
    began = time.time()
    timed_out = False
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout,
                                    preexec_fn=large_stack)
            status = result.returncode
        except subprocess.TimeoutExpired:
            timed_out = True
            status = None
    seconds = time.time() - began
    output = open(log_path, errors="replace").read()
    summary = SUMMARY.search(output)
    differences = DIFFERENCE.findall(output)
    problems = []
    if timed_out:
        problems.append(f"no end within {timeout} s")
    elif status != 0:
        problems.append(f"exit status {status}")
    if "BENCH PASS" not in output:
        problems.append("no BENCH PASS")
    if summary is None:
        problems.append("no comparison summary")
    elif int(summary.group(5)):
        first = differences[0] if differences else None
        where = f", the first at {first[0]} ns on {first[1]} (RTL {first[2]}, netlist {first[3]})" if first else ""
        problems.append(f"{summary.group(5)} differences in {len(differences)} names{where}")
    elif int(summary.group(1)) == 0:
        problems.append("nothing compared")
    if summary:
        figures = (f"{summary.group(1)} edges, {summary.group(2)} of {summary.group(3)} points loaded, "
                   f"{summary.group(5)} differences")
    else:
        figures = "no summary"
    verdict = "fail: " + "; ".join(problems) if problems else "pass"
    line = f"{label}: {verdict}, {figures}, {seconds:.0f} s"
    differing = int(summary.group(5)) if summary else 0
    return not problems, differing, line, os.path.relpath(log_path, ROOT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build", "flow", "final.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks_sim", "rtl_compare"))
    parser.add_argument("--starts", default="seed1,seed2,ones")
    parser.add_argument("--runs", default="", help="only the bench entries that contain this text")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--optimization", default="-O1")
    arguments = parser.parse_args()
    start = time.time()
    build = os.path.abspath(arguments.build)
    name = os.path.relpath(os.path.abspath(arguments.netlist), ROOT)
    if name.startswith(".."):
        name = os.path.abspath(arguments.netlist)

    try:
        shutil.rmtree(os.path.join(build, "runs"), ignore_errors=True)
        os.makedirs(os.path.join(build, "runs"), exist_ok=True)
        design = json.load(open(os.path.join(ROOT, "design.json")))
        starts = [item for item in arguments.starts.split(",") if item]
        unknown = [item for item in starts if item not in STARTS]
        if unknown or not starts:
            raise CheckError(f"unknown start state {', '.join(unknown) or '(none)'}")
        entries = [entry for entry in design["bench"]["plusargs"] if arguments.runs in entry]
        if not entries:
            raise CheckError(f"no bench entry contains {arguments.runs!r}")
        period = design["clocks"][0]["period_ns"]
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"no netlist at {arguments.netlist}")

        # both copies with their tops renamed
        top = design["top"]
        netlist, cells = load_design(arguments.netlist)
        if netlist.top != top:
            raise CheckError(f"the netlist's top is {netlist.top}, not {top}")
        names, include = compare_points(netlist, cells)
        with open(os.path.join(build, "rtl_compare_points.svh"), "w") as stream:
            stream.write("\n".join(include) + "\n")
        models = build_cell_models(netlist, cells, os.path.join(build, "cells"))
        rtl_copy = os.path.join(build, "rtl")
        shutil.rmtree(rtl_copy, ignore_errors=True)
        os.makedirs(rtl_copy)
        rtl_sources = []
        for path in design["files"]:
            target = os.path.join(rtl_copy, os.path.basename(path))
            if os.path.basename(path) == f"{top}.sv":
                renamed_copy(os.path.join(ROOT, path), target, top, f"{top}_rtl")
            else:
                shutil.copy(os.path.join(ROOT, path), target)
            rtl_sources.append(target)
        netlist_copy = os.path.join(build, f"{top}_netlist.v")
        renamed_copy(arguments.netlist, netlist_copy, top, f"{top}_netlist")
        del netlist, cells

        # one build of bench, wrapper and both copies
        gate_model = [] if "ICGx2_ASAP7_75t_L" in open(models).read() else [CLOCK_GATE_MODEL]
        bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
        sources = [models, *gate_model, *MACRO_MODELS, *rtl_sources, netlist_copy, WRAPPER, *bench]
        built = time.time()
        binary = verilator_build(sources, design["bench"]["top"], build, arguments.jobs, arguments.optimization)
        print(f"rtl compare: {name}, {len(names)} compare points and every output but scan_out, "
              f"built in {time.time() - built:.0f} s", flush=True)

        # every bench entry from every start state
        runs = [(entry, start_state) for entry in entries for start_state in starts]
        lock = threading.Lock()

        def one(run):
            outcome = bench_run(binary, build, run[0], run[1], period, arguments.timeout)
            with lock:
                print(outcome[2], flush=True)
            return outcome

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            results = list(pool.map(one, runs))
        failed = [result for result in results if not result[0]]
        differences = sum(result[1] for result in results)
        for result in failed[:5]:
            print(f"see {result[3]}")
        verdict = "FAIL" if failed else "PASS"
        print(f"rtl compare {verdict}: {name}, {len(results) - len(failed)} of {len(results)} runs pass "
              f"({len(entries)} bench entries, starts {', '.join(starts)}), {differences} differences, "
              f"{time.time() - start:.0f} s")
        return 1 if failed else 0
    except CheckError as error:
        print(f"rtl compare FAIL: {name}: {error} ({time.time() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
