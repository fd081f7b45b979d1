#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import (ROOT, MACRO_MODELS, CheckError, build_cell_models, cell_role,  # noqa: E402
                                load_design)

TESTBENCH = os.path.join(ROOT, "checks", "scan_shift_tb.sv")


def describe(driver):
    kind, name, pin = driver
    return f"{name}/{pin}" if kind == "instance" else f"{kind} {name}"


def single_driver(netlist, net):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        listed = ", ".join(describe(driver) for driver in drivers) or "none"
        raise CheckError(f"net {net} has {len(drivers)} drivers ({listed})")
    return drivers[0]


def trace_chain(netlist, cells, chain):
    """Walk from scan_out[chain] back to scan_in[chain]; flops are listed from scan_in."""
    net = f"scan_out[{chain}]"
    flops = []
    seen = set()
    counts = {"repeater": 0, "latch": 0}
    parity = False
    nets_seen = set()
    while True:
        if net in nets_seen:
            raise CheckError(f"chain {chain} loops through net {net}")
        nets_seen.add(net)
        kind, name, pin = single_driver(netlist, net)
        if kind == "port":
            if name != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} reaches input port {name}")
            break
        if kind == "assign":
            if name.startswith("const:"):
                raise CheckError(f"chain {chain} ends on the constant {name[6:]} at net {net}")
            net = name
            continue
        if name in seen:
            raise CheckError(f"chain {chain} loops through {name}")
        seen.add(name)
        master, pins = netlist.instances[name]
        cell = cells.get(master)
        role = cell_role(cell, pin) if cell is not None else None
        if role is None or role.kind not in ("repeater", "scan_flop", "latch"):
            raise CheckError(f"chain {chain} is driven at net {net} by {name} ({master} pin {pin}), "
                             f"which is no buffer, inverter, scan flop or latch")
        if role.kind == "scan_flop":
            flops.append(name)
        else:
            counts[role.kind] += 1
        parity ^= role.inverting
        nets = pins.get(role.input_pin, [])
        if len(nets) != 1 or nets[0].startswith("const:"):
            raise CheckError(f"chain {chain} stops at {name} pin {role.input_pin}, which is not connected to a net")
        net = nets[0]
    flops.reverse()
    return {"flops": flops, "parity": int(parity), "repeaters": counts["repeater"], "latches": counts["latch"]}


def clock_port(netlist, cells, net, known):
    """The clock port behind a net, through buffers, inverters and clock gates."""
    path = []
    while net not in known:
        if net in path:
            known[net] = "?"
            break
        path.append(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            known[net] = "?"
            break
        kind, name, pin = drivers[0]
        if kind == "port":
            known[net] = name
            break
        if kind == "assign":
            net = name
            continue
        master, pins = netlist.instances[name]
        role = cell_role(cells[master], pin) if master in cells else None
        if role is None or role.kind not in ("repeater", "clock_gate"):
            known[net] = "?"
            break
        net = pins[role.input_pin][0]
    for item in path:
        known[item] = known[net]
    return known[net]


def verilator_build(netlist_path, models, build):
    shutil.rmtree(os.path.join(build, "obj"), ignore_errors=True)
    binary = os.path.join(build, "obj", "scan_shift_tb")

    # the C++ of the whole netlist is compiled unoptimized: at the default -Os
    # it took 22 minutes on one core, at -O0 under 4, and the run itself 25 s
    optimization = [flag for variable in ("OPT_FAST", "OPT_SLOW", "OPT_GLOBAL")
                    for flag in ("-MAKEFLAGS", f"{variable}=-O0")]
    command = ["verilator", "--binary", "--timing", *optimization, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
               "-Mdir", os.path.join(build, "obj"), "-j", "1", "--build-jobs", "1", "-o", "scan_shift_tb",
               models, *MACRO_MODELS, netlist_path, TESTBENCH]
    with open(os.path.join(build, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"verilator failed, see {os.path.join(build, 'verilator.log')}")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build", "flow", "final.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks_sim", "scan_shift"))
    parser.add_argument("--extra", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    start = time.time()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    name = os.path.relpath(os.path.abspath(arguments.netlist), ROOT)

    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"no netlist at {arguments.netlist}")
        netlist, cells = load_design(arguments.netlist)
        chain_count = len(netlist.bits("scan_in"))
        if chain_count != len(netlist.bits("scan_out")) or chain_count < 1:
            raise CheckError("scan_in and scan_out differ in width")

        # chains, traced from the netlist
        chains = []
        problems = []
        for chain in range(chain_count):
            try:
                chains.append(trace_chain(netlist, cells, chain))
            except CheckError as error:
                problems.append(str(error))
                chains.append(None)
        scan_masters = {master for master in netlist.masters() if master in cells and
                        any(cell_role(cells[master], pin).kind == "scan_flop" for pin in cells[master].outputs())}
        scan_flops = {instance for instance, (master, _) in netlist.instances.items() if master in scan_masters}
        on_chains = set()
        for result in chains:
            if result:
                duplicates = on_chains.intersection(result["flops"])
                if duplicates:
                    problems.append(f"{len(duplicates)} scan flops on two chains")
                on_chains.update(result["flops"])
        orphans = sorted(scan_flops - on_chains)
        if orphans:
            problems.append(f"{len(orphans)} of {len(scan_flops)} scan flops on no chain, the first {orphans[0]}")

        # clock of every flop
        known = {}
        for result in chains:
            if result:
                ports = set()
                for flop in result["flops"]:
                    clock_pin = netlist.instances[flop][1].get("CLK") or ["unconnected"]
                    ports.add(clock_port(netlist, cells, clock_pin[0], known))
                result["clocks"] = "+".join(sorted(ports))

        with open(os.path.join(build, "chains.txt"), "w") as report:
            report.write(f"generated by checks/scan_shift.py from {name}\n")
            report.write("chain length parity clock repeaters latches\n")
            for chain, result in enumerate(chains):
                if result:
                    report.write(f"{chain} {len(result['flops'])} {result['parity']} {result['clocks']} "
                                 f"{result['repeaters']} {result['latches']}\n")
                else:
                    report.write(f"{chain} broken\n")
            report.write(f"scan flops {len(scan_flops)}, on no chain {len(orphans)}\n")
            for problem in problems:
                report.write(problem + "\n")
        if problems:
            for problem in problems:
                print(problem)
            raise CheckError(f"{len(problems)} chain fault{'s' if len(problems) > 1 else ''} in {name}")

        # shift simulation
        models = build_cell_models(netlist, cells, os.path.join(build, "cells"))
        binary = verilator_build(arguments.netlist, models, build)
        plusargs = [f"+extra={arguments.extra}", f"+seed={arguments.seed}"]
        for chain, result in enumerate(chains):
            plusargs += [f"+length{chain}={len(result['flops'])}", f"+parity{chain}={result['parity']}"]
        run = subprocess.run([binary, *plusargs], capture_output=True, text=True)
        with open(os.path.join(build, "run.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        rows = re.findall(r"chain (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+) first (-?\d+)",
                          run.stdout)
        cycles = re.search(r"cycles (\d+)", run.stdout)
        if len(rows) != chain_count or cycles is None or "SHIFT" not in run.stdout:
            raise CheckError(f"the simulation ended early, see {os.path.join(build, 'run.log')}")
        compared = sum(int(row[3]) for row in rows)
        mismatches = sum(int(row[4]) for row in rows)
        bad = [row for row in rows if int(row[4]) or int(row[3]) != int(row[1]) + arguments.extra]
        for row in bad:
            print(f"chain {row[0]}: {row[4]} of {row[3]} bits wrong, the first at bit {row[5]}")
        lengths = ", ".join(f"{len(result['flops'])}{'i' if result['parity'] else ''} {result['clocks']}"
                            for result in chains)
        verdict = "PASS" if not bad and "SHIFT PASS" in run.stdout else "FAIL"
        print(f"scan shift {verdict}: {name}, {chain_count} chains, {len(on_chains)} of {len(scan_flops)} scan "
              f"flops, lengths {lengths} (i: inverting), {cycles.group(1)} shift cycles, {compared} bits "
              f"compared, {mismatches} wrong, {time.time() - start:.0f} s")
        return 0 if verdict == "PASS" else 1
    except CheckError as error:
        print(f"scan shift FAIL: {name}: {error} ({time.time() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
