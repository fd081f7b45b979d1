#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "checks", "clock_edges_tb.sv")
TOP = "clock_edges_tb"

# units that stop between jobs, each behind its own u_idle_gate or one in each of
# its generate blocks (the rsqrt has none, since its pipeline gate holds every register)
UNITS = ["u_engine", "u_engine.u_corr_front", "u_engine.u_adder_tree", "u_engine.u_back_accumulator",
         "u_engine.u_expander", "u_engine.u_solver", "u_engine.u_broadcast",
         "u_engine.u_row_operands", "u_engine.u_scaler", "u_engine.u_quantizer", "u_tap_out"]
SRAMS = ["u_cap_ram0", "u_cap_ram1", "u_corr_ram", "u_factor_ram_hi", "u_factor_ram_lo", "u_tap_ram"]
UNIT_GATE = "u_idle_gate"
SRAM_GATE = "u_clock_gate"
MACRO = "u_macro"
STRETCHES = ["quiet", "streaming"]


class CheckError(Exception):
    pass


def enclosing(path, module_of):
    """Instance path of the module that holds a gate, past any generate blocks."""
    scope = path.rsplit(".", 1)[0] if "." in path else ""
    while scope and scope not in module_of:
        scope = scope.rsplit(".", 1)[0] if "." in scope else ""
    return scope


def design_sources(rtl_root):
    design = json.load(open(os.path.join(rtl_root, "design.json")))
    sources = [os.path.join(rtl_root, path) for path in design["files"]]
    models = sorted(glob.glob(os.path.join(rtl_root, "sim", "*.v")))
    if not models:
        raise CheckError(f"no simulation models in {os.path.join(rtl_root, 'sim')}")
    return design["top"], sources, models


def scanned_modules(rtl_root):
    """Modules whose source instantiates a pte_clock_gate named u_idle_gate."""
    found = set()
    for path in sorted(glob.glob(os.path.join(rtl_root, "rtl", "*.sv"))):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            if re.search(r"\bpte_clock_gate\s+(#\s*\(.*?\)\s*)?" + UNIT_GATE + r"\b", module.group(2), flags=re.S):
                found.add(module.group(1))
    return found


def hierarchy(top, sources, models, build):
    """Every instance of the elaborated design as (path below the top, module), from Verilator's tree."""
    folder = os.path.join(build, "tree")
    command = ["verilator", "--json-only", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
               "--Mdir", folder, *models, *sources]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(build, "tree.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    tree_file = os.path.join(folder, f"V{top}.tree.json")
    if result.returncode != 0 or not os.path.isfile(tree_file):
        raise CheckError(f"verilator could not elaborate the design, see {os.path.join(build, 'tree.log')}")
    tree = json.load(open(tree_file))
    modules = {module["addr"]: module for module in tree["modulesp"]}

    def cells(node, scope, found):
        if isinstance(node, dict):
            if node.get("type") == "CELL":
                found.append((scope + node["name"], node["modp"]))
                return
            if node.get("type") in ("BEGIN", "GENBLOCK", "GENFOR") and node.get("name"):
                scope = scope + node["name"] + "."
            for key, value in node.items():
                if key != "modp" and isinstance(value, (dict, list)):
                    cells(value, scope, found)
        elif isinstance(node, list):
            for item in node:
                cells(item, scope, found)

    instances = []

    def descend(address, path):
        found = []
        cells(modules[address].get("stmtsp", []), "", found)
        for name, child in found:
            child_path = f"{path}.{name}" if path else name
            instances.append((child_path, modules[child]["name"]))
            descend(child, child_path)

    tops = [module for module in tree["modulesp"] if module["name"] == top]
    if not tops:
        raise CheckError(f"no module {top} in the elaborated tree")
    descend(tops[0]["addr"], "")
    return instances


def write_probes(path, gates, macros):
    """Counters on every gate output and SRAM clock pin, and forces on every gate enable."""
    points = [(gate, f"dut.{gate}.gated_clk") for gate in gates] + [(macro, f"dut.{macro}.clk") for macro in macros]
    lines = [f"localparam int PROBES = {len(points)};", "int unsigned probe_edges [PROBES][3];", ""]
    for index, (_, signal) in enumerate(points):
        lines.append(f"always @(posedge {signal}) probe_edges[{index}][stretch]++;")
    lines += ["", "task automatic force_enable(input int index);", "  case (index)"]
    for index, gate in enumerate(gates):
        lines.append(f"    {index}: force dut.{gate}.enable = 1'b1;")
    lines += ["    default: fail($sformatf(\"no gate %0d to force\", index));", "  endcase", "endtask", ""]
    lines += ["task automatic release_enable(input int index);", "  case (index)"]
    for index, gate in enumerate(gates):
        lines.append(f"    {index}: release dut.{gate}.enable;")
    lines += ["    default: ;", "  endcase", "endtask", ""]
    lines += ["task automatic report_probes();"]
    for index, (name, _) in enumerate(points):
        lines.append(f"  $display(\"EDGES {name} %0d %0d %0d\", probe_edges[{index}][0], probe_edges[{index}][1], "
                     f"probe_edges[{index}][2]);")
    lines += ["endtask", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def build_bench(top, sources, models, build, jobs):
    folder = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--top-module", TOP, "--Mdir", folder, "-o", TOP,
               f"-I{build}", *models, *sources, TESTBENCH]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(build, "build.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    binary = os.path.join(folder, TOP)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError(f"verilator could not build the bench, see {os.path.join(build, 'build.log')}")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=ROOT)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks_sim", "clock_edges"))
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--force-gate", default=None,
                        help="'first' for the first unit gate, or a gate's path below the top")
    arguments = parser.parse_args()
    start = time.time()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    failures = []

    try:
        top, sources, models = design_sources(arguments.rtl_root)
        instances = hierarchy(top, sources, models, build)
        module_of = dict(instances)
        gates = [path for path, module in instances if module == "pte_clock_gate"]
        unit_gates = [path for path in gates if path.split(".")[-1] == UNIT_GATE]
        macros = [path for path, module in instances
                  if path.split(".")[-1] == MACRO and module.startswith("fakeram")]
        sram_gates = [path.rsplit(".", 1)[0] + "." + SRAM_GATE for path in macros
                      if path.rsplit(".", 1)[0] + "." + SRAM_GATE in module_of]

        # the gates that must be there
        if not unit_gates and not sram_gates:
            failures.append("no unit gate and no SRAM gate in the design")
        if len(unit_gates) < len(UNITS):
            failures.append(f"{len(unit_gates)} unit gates, at least {len(UNITS)} expected")
        for unit in UNITS:
            if not any(gate == f"{unit}.{UNIT_GATE}" or (gate.startswith(f"{unit}.g_") and gate.count(".") ==
                                                          unit.count(".") + 2) for gate in unit_gates):
                failures.append(f"no {UNIT_GATE} in {unit}")
        if len(sram_gates) < len(SRAMS):
            failures.append(f"{len(sram_gates)} SRAM gates, at least {len(SRAMS)} expected")
        for sram in SRAMS:
            if f"{sram}.{MACRO}" not in module_of:
                failures.append(f"no SRAM macro {sram}.{MACRO}")
            elif f"{sram}.{SRAM_GATE}" not in module_of:
                failures.append(f"no {SRAM_GATE} in {sram}")
        parents = {module_of.get(enclosing(gate, module_of), top) for gate in unit_gates}
        for module in sorted(scanned_modules(arguments.rtl_root) - parents):
            failures.append(f"module {module} has a {UNIT_GATE} in rtl/ that the elaborated design does not contain")

        forced = None
        if arguments.force_gate == "first":
            if not unit_gates:
                raise CheckError("no unit gate to force")
            forced = unit_gates[0]
        elif arguments.force_gate:
            if arguments.force_gate not in gates:
                raise CheckError(f"no gate {arguments.force_gate} to force")
            forced = arguments.force_gate

        write_probes(os.path.join(build, "clock_edges_probes.svh"), gates, macros)
        binary = build_bench(top, sources, models, build, arguments.jobs)
        plusargs = [f"+cycles={arguments.cycles}"]
        if forced:
            plusargs.append(f"+force_gate={gates.index(forced)}")
        run = subprocess.run([binary, *plusargs], capture_output=True, text=True, cwd=ROOT, timeout=1200)
        with open(os.path.join(build, "run.log"), "w") as log:
            log.write(run.stdout + run.stderr)

        # what the simulation reports
        stretches = {match.group(1): (int(match.group(2)), int(match.group(3)), int(match.group(4)))
                     for match in re.finditer(r"^STRETCH (\w+) cycles (\d+) faults (\d+) words (\d+)$", run.stdout, re.M)}
        edges = {match.group(1): (int(match.group(2)), int(match.group(3)), int(match.group(4)))
                 for match in re.finditer(r"^EDGES (\S+) (\d+) (\d+) (\d+)$", run.stdout, re.M)}
        if "CLOCK EDGES BENCH" not in run.stdout or set(stretches) != set(STRETCHES):
            raise CheckError(f"the simulation ended early, see {os.path.join(build, 'run.log')}")
        for line in re.findall(r"^ERROR .*$", run.stdout, re.M)[:5]:
            failures.append(f"bench: {line}")
        if "CLOCK EDGES BENCH PASS" not in run.stdout:
            failures.append("the job before the stretches or the checks after them failed")
        if set(edges) != set(gates) | set(macros):
            raise CheckError("the simulation did not report every gate and SRAM clock pin")
        for name, (cycles, faults, words) in stretches.items():
            if cycles != arguments.cycles:
                failures.append(f"the {name} stretch lasted {cycles} cycles, not {arguments.cycles}")
            if faults:
                failures.append(f"the {name} stretch is not {name}: {faults} cycles with an input out of place")
        if stretches["streaming"][2] < arguments.cycles - 16:
            failures.append(f"{stretches['streaming'][2]} capture words taken in the streaming stretch of "
                            f"{arguments.cycles} cycles")

        # no edge behind any clock gate or at an SRAM clock pin in either stretch: the
        # lane, history, rsqrt and reciprocal gates close between jobs as well
        judged = [(gate, "unit gate") for gate in unit_gates] + \
                 [(gate, "other gate") for gate in gates if gate not in unit_gates] + \
                 [(macro, "SRAM clock pin") for macro in macros]
        with open(os.path.join(build, "report.txt"), "w") as report:
            report.write(f"{'point':60} {'kind':15} {'job':>8} {'quiet':>8} {'streaming':>10}\n")
            for point, kind in judged:
                job, quiet, streaming = edges[point]
                report.write(f"{point:60} {kind:15} {job:8} {quiet:8} {streaming:10}\n")
        for point, kind in judged:
            for index, name in enumerate(STRETCHES):
                count = edges[point][index + 1]
                if count:
                    mark = " (forced on)" if point == forced else ""
                    print(f"edges {point} ({kind}): {count} in the {name} stretch{mark}")
                    failures.append(f"{point}: {count} edges in the {name} stretch")

        for failure in failures:
            if not failure.startswith(tuple(point + ":" for point, _ in judged)):
                print(f"fail: {failure}")
        verdict = "FAIL" if failures else "PASS"
        stray = sum(1 for point, _ in judged if edges[point][1] or edges[point][2])
        print(f"clock-edges {verdict}: {len(unit_gates)} unit gates, {len(gates) - len(unit_gates)} other gates, "
              f"{len(sram_gates)} SRAM gates among them, {len(macros)} SRAM "
              f"clock pins; {stray} with edges in the quiet or streaming stretch of {arguments.cycles} cycles "
              f"({stretches['streaming'][2]} capture words streamed){', ' + forced + ' forced on' if forced else ''}; "
              f"{time.time() - start:.0f} s")
        return 1 if failures else 0
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"clock-edges FAIL: {error} ({time.time() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
