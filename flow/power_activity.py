#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
STDCELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.v")))
CLOCK_GATE_MODEL = os.path.join(ROOT, "sim", "ICGx2_ASAP7_75t_L.v")
VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
                      "-Wno-COMBDLY", "-Wno-SPECIFYIGN"]


class ActivityError(Exception):
    pass


def load_design():
    with open(os.path.join(ROOT, "design.json")) as stream:
        return json.load(stream)


# netlist

def netlist_masters(text):
    return set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+|fakeram\w*)\s+\S", text, re.M))


def netlist_ports(text):
    """Top module name and its ports as (direction, name, width), in declaration order."""
    header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z]\w*\s+\\?\S+\s*\()", text,
                       re.S | re.M)
    if header is None:
        raise ActivityError("no module header in the netlist")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header.group(3), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        if width > 64:
            raise ActivityError(f"port {name} is wider than 64 bits")
        ports.append((direction, name, width))
    return header.group(1), ports


# cell models

def model_ports(path):
    """Port directions of every module of a model file, in declaration order."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = {}
    for name, header, body in re.findall(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S | re.M):
        if re.search(r"\b(input|output)\b", header):
            modules[name] = [(port, direction) for direction, port in
                             re.findall(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(\w+)", header)]
            continue
        order = [port.strip() for port in header.split(",") if port.strip()]
        directions = {}
        for direction, names in re.findall(r"\b(input|output)\s+(?:reg\s+|wire\s+)?([^;]+);", body):
            for port in names.split(","):
                directions[port.strip()] = direction
        modules[name] = [(port, directions[port]) for port in order]
    for name in re.findall(r"^\s*module\s+(\w+)\s*;", text, re.M):
        modules[name] = []
    return modules


def declaration(name, ports, body):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for direction in ("output", "input"):
        names = [port for port, kind in ports if kind == direction]
        if names:
            lines.append(f"  {direction} {', '.join(names)};")
    lines += body
    lines.append("endmodule\n")
    return "\n".join(lines)


def wrapper(name, target, ports):
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    return declaration(name, ports, [f"  {target} model ({connections});"])


def scan_flop(name):
    ports = [("QN", "output"), ("D", "input"), ("SE", "input"), ("SI", "input"), ("CLK", "input")]
    return declaration(name, ports, ["  reg QN;", "  always @(posedge CLK)", "    QN <= ~(SE ? SI : D);"])


def write_cell_models(masters, build):
    """Platform models where Verilator can read them, thin wrappers for the other flavours."""
    combinational = [os.path.join(STDCELL_MODELS, name) for name in sorted(os.listdir(STDCELL_MODELS))
                     if re.match(r"asap7sc7p5t_(AO|OA|SIMPLE|INVBUF)_RVT_.*\.v$", name)]
    # the kit's sequential models are UDP tables, which Verilator does not read
    readable = combinational + [os.path.join(STDCELL_MODELS, "dff.v"), os.path.join(STDCELL_MODELS, "empty.v")]
    available = {}
    for path in readable:
        available.update(model_ports(path))
    gate_ports = model_ports(CLOCK_GATE_MODEL)["ICGx2_ASAP7_75t_L"]
    macros = {os.path.basename(path)[:-2] for path in MACRO_MODELS}

    generated = []
    for master in sorted(masters):
        if master in macros or master in available or master == "ICGx2_ASAP7_75t_L":
            continue
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
        twin = f"{base}_ASAP7_75t_R"
        if master.startswith("fakeram"):
            raise ActivityError(f"no SRAM model for {master}")
        if base.startswith("ICG"):
            generated.append(wrapper(master, "ICGx2_ASAP7_75t_L", gate_ports))
        elif re.match(r"SDFHx\d+$", base):
            generated.append(scan_flop(master))
        elif twin in available and available[twin]:
            generated.append(wrapper(master, twin, available[twin]))
        elif twin in available or re.match(r"(FILLER|TAPCELL|DECAP)", base):
            generated.append(f"module {master};\nendmodule\n")
        else:
            raise ActivityError(f"no simulation model for {master}")

    path = os.path.join(build, "cell_wrappers.v")
    with open(path, "w") as stream:
        stream.write("\n".join(generated))
    return readable + [CLOCK_GATE_MODEL, path, *MACRO_MODELS]


# record: the bench on the netlist, writing the netlist's ports at every change

def write_recorder(build, ports, record):
    inputs = ", ".join(f"bench.{name}" for direction, name, _ in ports if direction == "input")
    outputs = ", ".join(f"bench.{name}" for direction, name, _ in ports if direction == "output")
    path = os.path.join(build, "power_record.sv")
    with open(path, "w") as stream:
        stream.write(f"""`timescale 1ps/1ps
module power_record;

  integer record = 0;

  auburn_pte_tb bench ();

  wire [{sum(width for direction, _, width in ports if direction == 'input') - 1}:0] inputs = {{{inputs}}};
  wire [{sum(width for direction, _, width in ports if direction == 'output') - 1}:0] outputs = {{{outputs}}};

  always @(inputs or outputs) begin
    if (record == 0)
      record = $fopen("{record}", "w");
    $fwrite(record, "%0d %h %h\\n", $time, inputs, outputs);
  end

  final begin
    if (record == 0)
      record = $fopen("{record}", "w");
    $fwrite(record, "end %0d\\n", $time);
    $fclose(record);
  end

endmodule
""")
    return path


def c_type(width):
    return "uint8_t" if width <= 8 else "uint16_t" if width <= 16 else "uint32_t" if width <= 32 else "uint64_t"


def write_replay(build, top, ports, clocks):
    """C++ main that drives the netlist with the recorded inputs and traces it."""
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]

    def fields(group):
        offset = sum(width for _, width in group)
        for name, width in group:
            offset -= width
            yield name, width, offset

    clock_lines = []
    data_lines = []
    for name, width, offset in fields(inputs):
        line = f"  top.{name} = static_cast<{c_type(width)}>(field(bits, {offset}, {width}));"
        (clock_lines if name in clocks else data_lines).append(line)
    output_lines = [f"  put(bits, {offset}, {width}, top.{name});" for name, width, offset in fields(outputs)]
    input_width = sum(width for _, width in inputs)
    output_width = sum(width for _, width in outputs)
    path = os.path.join(build, "power_replay.cpp")
    with open(path, "w") as stream:
        stream.write(f"""#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "V{top}.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::vector<bool> unpack(const std::string& hex, int width) {{
  std::vector<bool> bits(width, false);
  int position = 0;
  for (auto digit = hex.rbegin(); digit != hex.rend() && position < width; ++digit) {{
    int value = std::stoi(std::string(1, *digit), nullptr, 16);
    for (int bit = 0; bit < 4 && position < width; ++bit, ++position) {{
      bits[position] = (value >> bit) & 1;
    }}
  }}
  return bits;
}}

static uint64_t field(const std::vector<bool>& bits, int offset, int width) {{
  uint64_t value = 0;
  for (int bit = width - 1; bit >= 0; --bit) {{
    value = (value << 1) | bits[offset + bit];
  }}
  return value;
}}

static void put(std::vector<bool>& bits, int offset, int width, uint64_t value) {{
  for (int bit = 0; bit < width; ++bit) {{
    bits[offset + bit] = (value >> bit) & 1;
  }}
}}

static std::string pack(const std::vector<bool>& bits) {{
  std::string hex;
  for (int start = (static_cast<int>(bits.size()) - 1) / 4 * 4; start >= 0; start -= 4) {{
    int value = 0;
    for (int bit = 3; bit >= 0; --bit) {{
      value = (value << 1) | (start + bit < static_cast<int>(bits.size()) ? bits[start + bit] : 0);
    }}
    hex += "0123456789abcdef"[value];
  }}
  return hex;
}}

static void apply_clocks(V{top}& top, const std::vector<bool>& bits) {{
{chr(10).join(clock_lines)}
}}

static void apply_data(V{top}& top, const std::vector<bool>& bits) {{
{chr(10).join(data_lines)}
}}

static std::string read_outputs(V{top}& top) {{
  std::vector<bool> bits({output_width}, false);
{chr(10).join(output_lines)}
  return pack(bits);
}}

int main(int argc, char** argv) {{
  if (argc != 3) {{
    std::fprintf(stderr, "usage: %s RECORD SAIF\\n", argv[0]);
    return 2;
  }}
  VerilatedContext context;
  context.traceEverOn(true);
  V{top} top{{&context, "dut"}};
  VerilatedSaifC saif;
  top.trace(&saif, 99);
  saif.open(argv[2]);

  std::ifstream record(argv[1]);
  std::vector<std::string> lines;
  for (std::string line; std::getline(record, line);) {{
    lines.push_back(line);
  }}

  uint64_t end_time = 0;
  long steps = 0;
  long mismatches = 0;
  for (size_t index = 0; index < lines.size(); ++index) {{
    std::istringstream fields(lines[index]);
    std::string time_text, input_hex, output_hex;
    fields >> time_text >> input_hex;
    if (time_text == "end") {{
      end_time = std::stoull(input_hex);
      continue;
    }}
    fields >> output_hex;
    uint64_t now = std::stoull(time_text);

    // a step takes the last values recorded at its time
    if (index + 1 < lines.size() && lines[index + 1].rfind(time_text + " ", 0) == 0) {{
      continue;
    }}

    // clock edges go first, because the bench changes its inputs after an edge
    context.time(now);
    std::vector<bool> bits = unpack(input_hex, {input_width});
    apply_clocks(top, bits);
    top.eval();
    apply_data(top, bits);
    top.eval();
    saif.dump(now);
    ++steps;

    if (read_outputs(top) != output_hex) {{
      if (mismatches < 5) {{
        std::printf("mismatch at %llu ps: outputs %s, recorded %s\\n", static_cast<unsigned long long>(now),
                    read_outputs(top).c_str(), output_hex.c_str());
      }}
      ++mismatches;
    }}
  }}
  if (end_time > context.time()) {{
    context.time(end_time);
    saif.dump(end_time);
  }}
  saif.close();
  top.final();
  std::printf("replay steps %ld end_ps %llu mismatches %ld\\n", steps, static_cast<unsigned long long>(end_time),
              mismatches);
  return mismatches == 0 && end_time > 0 ? 0 : 1;
}}
""")
    return path


def verilate(command, build, name, jobs):
    """Verilator first and the C++ compile after it, so that the two never hold memory together."""
    # -O1, because the default -Os is several times slower to compile on a whole
    # netlist, and -O0 for the code that runs once (trace declarations above all)
    folder = command[command.index("-Mdir") + 1]
    model = command[command.index("--top-module") + 1]
    log_path = os.path.join(build, f"{name}.log")
    with open(log_path, "w") as log:
        for step in (command, ["make", "-C", folder, "-f", f"V{model}.mk", "-j", str(jobs),
                               "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"]):
            log.write(" ".join(shlex.quote(part) for part in step) + "\n")
            log.flush()
            if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise ActivityError(f"{step[0]} failed, see {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--plusargs", default="+test=workload +seed=1")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    start = time.time()
    build = os.path.abspath(arguments.build)
    netlist = os.path.abspath(arguments.netlist)
    os.makedirs(build, exist_ok=True)
    record = os.path.join(build, "ports.txt")
    saif = os.path.join(build, "activity.saif")
    summary = os.path.join(build, "activity.txt")
    jobs = ["-j", str(arguments.jobs), "--output-groups", str(4 * arguments.jobs)]

    try:
        for stale in (record, saif, summary):
            if os.path.exists(stale):
                os.remove(stale)
        if not os.path.isfile(netlist):
            raise ActivityError(f"no netlist at {netlist}")
        text = open(netlist).read()
        top, ports = netlist_ports(text)
        design = load_design()
        clocks = {clock["port"] for clock in design["clocks"]}
        models = write_cell_models(netlist_masters(text), build)
        del text

        # Verilator 5.046 stops with an internal error (V3Localize) when a model that
        # holds this bench is traced, so the bench runs untraced and records the
        # netlist's ports, and the netlist alone is then traced on that record
        bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
        recorder = write_recorder(build, ports, record)
        verilate(["verilator", "--main", "--exe", "--timing", *VERILATOR_WARNINGS, "--timescale", "1ns/1ps",
                  "--top-module", "power_record", "-Mdir", os.path.join(build, "record"), *jobs,
                  "-o", "power_record", *models, netlist, *bench, recorder], build, "record_build", arguments.jobs)
        recorded = time.time()
        with open(os.path.join(build, "record_run.log"), "w") as log:
            run = subprocess.run([os.path.join(build, "record", "power_record"),
                                  *shlex.split(arguments.plusargs)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        output = open(os.path.join(build, "record_run.log")).read()
        figures = dict(re.findall(r"FIGURE (\w+) (-?\d+)", output))
        if run.returncode != 0 or "BENCH PASS" not in output:
            raise ActivityError(f"the bench did not pass on the netlist, see {os.path.join(build, 'record_run.log')}")
        ran = time.time()

        # trace depth 2 holds the pins of every cell and leaves out the kit models
        # behind the wrappers. Verilator hides every scope whose name starts with an
        # underscore, which most cell names of a yosys netlist do, unless asked
        replay = write_replay(build, top, ports, clocks)
        verilate(["verilator", "--cc", "--exe", "--trace-saif", "--trace-depth", "2", "--trace-underscore",
                  *VERILATOR_WARNINGS, "--timescale", "1ns/1ps", "--top-module", top,
                  "-Mdir", os.path.join(build, "replay"), *jobs, "-o", "power_replay", *models, netlist, replay],
                 build, "replay_build", arguments.jobs)
        replayed = time.time()
        with open(os.path.join(build, "replay_run.log"), "w") as log:
            run = subprocess.run([os.path.join(build, "replay", "power_replay"), record, saif], stdout=log,
                                 stderr=subprocess.STDOUT)
        output = open(os.path.join(build, "replay_run.log")).read()
        steps = re.search(r"replay steps (\d+) end_ps (\d+) mismatches (\d+)", output)
        if run.returncode != 0 or steps is None:
            raise ActivityError(f"the replay differs from the bench's run, see {os.path.join(build, 'replay_run.log')}")

        with open(summary, "w") as stream:
            stream.write(f"netlist {netlist}\n")
            stream.write(f"plusargs {arguments.plusargs}\n")
            stream.write(f"saif {saif}\n")
            stream.write(f"scope dut/{top}\n")
            stream.write(f"duration_ps {steps.group(2)}\n")
            stream.write(f"replay_steps {steps.group(1)}\n")
            for name, value in figures.items():
                stream.write(f"{name} {value}\n")
            stream.write(f"record_build_s {recorded - start:.0f}\n")
            stream.write(f"record_run_s {ran - recorded:.0f}\n")
            stream.write(f"replay_build_s {replayed - ran:.0f}\n")
            stream.write(f"replay_run_s {time.time() - replayed:.0f}\n")
        print(f"activity PASS: {arguments.plusargs} on {netlist}, {figures.get('cycles', '?')} workload cycles, "
              f"{steps.group(1)} steps replayed to {steps.group(2)} ps with the recorded outputs, "
              f"{time.time() - start:.0f} s")
        return 0
    except ActivityError as error:
        print(f"activity FAIL: {error} ({time.time() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
