#!/usr/bin/env python3

import argparse
import glob
import itertools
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
    follow_lines = [f"  follow(clocks[{index}], top.{name}, now);" for index, name in enumerate(clocks)]
    drive_lines = [f"  top.{name} = clocks[{index}].value;" for index, name in enumerate(clocks)]
    clock_names = ", ".join(f'"{name}"' for name in clocks)
    sample_lines = [f"  values[{index}] = top.{name};" for index, (name, _) in enumerate(outputs)]
    output_names = ", ".join(f'"{name}"' for name, _ in outputs)
    input_width = sum(width for _, width in inputs)
    output_width = sum(width for _, width in outputs)
    path = os.path.join(build, "power_replay.cpp")
    with open(path, "w") as stream:
        stream.write(f"""#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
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

struct Clock {{
  bool value = false;
  uint64_t changed = 0;
  uint64_t high = 0;
  uint64_t low = 0;
  long edges = 0;
}};

static const char* clock_names[] = {{{clock_names}}};
static const char* output_names[] = {{{output_names}}};

static void follow(Clock& clock, bool value, uint64_t now) {{
  if (value == clock.value) {{
    return;
  }}
  (value ? clock.low : clock.high) = now - clock.changed;
  clock.value = value;
  clock.changed = now;
}}

static void follow_clocks(V{top}& top, std::vector<Clock>& clocks, uint64_t now) {{
{chr(10).join(follow_lines)}
}}

static void drive_clocks(V{top}& top, const std::vector<Clock>& clocks) {{
{chr(10).join(drive_lines)}
}}

static void sample_outputs(V{top}& top, std::vector<uint64_t>& values) {{
{chr(10).join(sample_lines)}
}}

static uint64_t next_edge(const Clock& clock) {{
  return clock.changed + (clock.value ? clock.high : clock.low);
}}

struct Link {{
  bool valid;
  bool last;
  uint8_t port;
  uint64_t data;
}};

// one capture link word per clk cycle: valid, last and port in the first digit, data in the other 16
static bool read_stream(const char* path, std::vector<Link>& stream) {{
  std::ifstream file(path);
  if (!file) {{
    return false;
  }}
  for (std::string line; std::getline(file, line);) {{
    if (line.empty() || line.rfind("//", 0) == 0) {{
      continue;
    }}
    if (line.size() != 17) {{
      return false;
    }}
    int control = std::stoi(line.substr(0, 1), nullptr, 16);
    stream.push_back({{(control & 8) != 0, (control & 4) != 0, static_cast<uint8_t>(control & 3),
                      std::stoull(line.substr(1), nullptr, 16)}});
  }}
  return true;
}}

int main(int argc, char** argv) {{
  if (argc != 3 && argc != 5 && argc != 6) {{
    std::fprintf(stderr, "usage: %s RECORD SAIF [IDLE_CYCLES START_SAIF [STREAM]]\\n", argv[0]);
    return 2;
  }}
  long idle_cycles = argc >= 5 ? std::atol(argv[3]) : 0;
  if (argc >= 5 && idle_cycles < 1) {{
    std::fprintf(stderr, "the idle stretch needs at least one cycle, not %s\\n", argv[3]);
    return 2;
  }}
  VerilatedContext context;
  context.traceEverOn(true);
  V{top} top{{&context, "dut"}};
  VerilatedSaifC saif;
  if (idle_cycles == 0) {{
    top.trace(&saif, 99);
    saif.open(argv[2]);
  }}
  std::vector<Clock> clocks({len(clocks)});
  std::vector<Link> stream;
  if (argc == 6 && (!read_stream(argv[5], stream) || stream.size() != static_cast<size_t>(idle_cycles))) {{
    std::fprintf(stderr, "the stream %s does not hold one word for each of the %ld cycles\\n", argv[5], idle_cycles);
    return 2;
  }}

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
    if (idle_cycles == 0) {{
      saif.dump(now);
    }}
    follow_clocks(top, clocks, now);
    ++steps;

    if (read_outputs(top) != output_hex) {{
      if (mismatches < 5) {{
        std::printf("mismatch at %llu ps: outputs %s, recorded %s\\n", static_cast<unsigned long long>(now),
                    read_outputs(top).c_str(), output_hex.c_str());
      }}
      ++mismatches;
    }}
  }}
  std::printf("replay steps %ld end_ps %llu mismatches %ld\\n", steps, static_cast<unsigned long long>(end_time),
              mismatches);
  if (idle_cycles == 0) {{
    if (end_time > context.time()) {{
      context.time(end_time);
      saif.dump(end_time);
    }}
    saif.close();
    top.final();
    return mismatches == 0 && end_time > 0 ? 0 : 1;
  }}

  if (mismatches > 0 || end_time == 0) {{
    return 1;
  }}

  // in the idle stretch the data inputs keep their last values, and the clocks go
  // on with the high and low times of their last recorded cycle
  for (size_t index = 0; index < clocks.size(); ++index) {{
    if (clocks[index].high == 0 || clocks[index].low == 0) {{
      std::printf("clock %s has no full cycle in the record\\n", clock_names[index]);
      return 1;
    }}
  }}
  uint64_t start = context.time();
  uint64_t length = static_cast<uint64_t>(idle_cycles) * (clocks[0].high + clocks[0].low);

  // the SAIF writer counts a toggle for every bit that is 1 at its first dump,
  // so a second file dumped only there records those bits to take off later
  VerilatedSaifC first;
  top.trace(&first, 99);
  top.trace(&saif, 99);
  first.open(argv[4]);
  saif.open(argv[2]);
  first.dump(0);
  saif.dump(0);
  first.close();

  std::vector<uint64_t> last({len(outputs)}), values({len(outputs)});
  std::vector<long> toggles({len(outputs)}, 0);
  sample_outputs(top, last);
  size_t next_word = 0;
  bool offered = false;
  long words = 0;
  long taken = 0;
  long refused = 0;
  for (;;) {{
    uint64_t now = next_edge(clocks[0]);
    for (const Clock& clock : clocks) {{
      now = std::min(now, next_edge(clock));
    }}
    if (now > start + length) {{
      break;
    }}
    bool rising = false;
    for (size_t index = 0; index < clocks.size(); ++index) {{
      Clock& clock = clocks[index];
      if (next_edge(clock) == now) {{
        clock.value = !clock.value;
        clock.changed = now;
        ++clock.edges;
        rising = rising || (index == 0 && clock.value);
      }}
    }}

    // the stream is open-loop, so a word on offer at an edge with cap_ready low would be lost
    if (rising && offered) {{
      if (top.cap_ready) {{
        ++taken;
      }} else {{
        ++refused;
      }}
    }}
    context.time(now);
    drive_clocks(top, clocks);
    top.eval();

    // the next word goes on the link after the edge; an idle cycle keeps data, port and last
    if (rising && next_word < stream.size()) {{
      const Link& word = stream[next_word++];
      top.cap_valid = word.valid;
      if (word.valid) {{
        top.cap_last = word.last;
        top.cap_port = word.port;
        top.cap_data = word.data;
        ++words;
      }}
      offered = word.valid;
      top.eval();
    }} else if (rising) {{
      offered = false;
    }}
    saif.dump(now - start);
    sample_outputs(top, values);
    for (size_t index = 0; index < values.size(); ++index) {{
      toggles[index] += values[index] != last[index];
    }}
    last = values;
  }}
  if (context.time() < start + length) {{
    context.time(start + length);
    saif.dump(length);
  }}
  saif.close();
  top.final();

  std::printf("idle start_ps %llu length_ps %llu cycles %ld\\n", static_cast<unsigned long long>(start),
              static_cast<unsigned long long>(length), idle_cycles);
  if (!stream.empty()) {{
    std::printf("stream cycles %zu applied %zu words %ld taken %ld refused %ld\\n", stream.size(), next_word, words,
                taken, refused);
  }}
  for (size_t index = 0; index < clocks.size(); ++index) {{
    std::printf("clock %s high_ps %llu low_ps %llu edges %ld\\n", clock_names[index],
                static_cast<unsigned long long>(clocks[index].high), static_cast<unsigned long long>(clocks[index].low),
                clocks[index].edges);
  }}
  for (size_t index = 0; index < toggles.size(); ++index) {{
    if (toggles[index] > 0) {{
      std::printf("output %s changes %ld\\n", output_names[index], toggles[index]);
    }}
  }}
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


# idle stretch after a workload record

# ports of a block in functional mode with no job running and nothing offered on
# either link or the register port, at the end of the record and through the stretch
IDLE_PORTS = {"cap_valid": 0, "tap_valid": 0, "reg_req": 0, "reg_ack": 0, "test_mode": 0, "scan_en": 0}


def port_values(ports, direction, text):
    value = int(text, 16)
    values = {}
    offset = sum(width for kind, _, width in ports if kind == direction)
    for kind, name, width in ports:
        if kind == direction:
            offset -= width
            values[name] = (value >> offset) & ((1 << width) - 1)
    return values


def last_record_line(record):
    last = None
    ended = False
    with open(record) as stream:
        for line in stream:
            if line.startswith("end "):
                ended = True
            elif line.strip():
                last = line.split()
    if last is None or not ended:
        raise ActivityError(f"the record {record} is empty or has no end line")
    return last


# capture link stimulus for a streaming stretch: one line per clk cycle, valid, last
# and port in the first hex digit and the word's data in the other 16
BLOCK_WORDS = 256
FRAME_COUNTER = "u_capture.frame_errors"
FRAME_COUNTER_BITS = 16


def check_stream(path, cycles):
    """Blocks of the stimulus, which must be framed as the capture link requires."""
    if not os.path.isfile(path):
        raise ActivityError(f"no stream stimulus at {path}")
    lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-f]{17}", line):
                raise ActivityError(f"{path} line {number}: not 17 hex digits: {line}")
            lines.append((number, int(line[0], 16), int(line[1:], 16)))
    if len(lines) != cycles:
        raise ActivityError(f"{path} holds {len(lines)} cycles, the stretch {cycles}")

    blocks = []
    count = 0
    port = None
    for number, control, data in lines:
        valid, last, word_port = control >> 3, (control >> 2) & 1, control & 3
        if not valid:
            if control or data:
                raise ActivityError(f"{path} line {number}: an idle cycle carries a word")
            continue
        if count == 0:
            port = word_port
        elif word_port != port:
            raise ActivityError(f"{path} line {number}: cap_port changes from {port} to {word_port} "
                                f"in word {count + 1}")
        count += 1
        if last != (count == BLOCK_WORDS):
            raise ActivityError(f"{path} line {number}: cap_last is {last} on word {count} of a block")
        if last:
            blocks.append(port)
            count = 0
    if count:
        raise ActivityError(f"{path}: the last block ends after {count} words without cap_last")
    if not blocks:
        raise ActivityError(f"{path} holds no block")
    return blocks


def output_toggles(saif, prefix):
    """Toggles of the Q and QN pins of every instance whose name starts with the prefix."""
    counts = {}
    instance = None
    with open(saif) as stream:
        for line in stream:
            opened = re.match(r"^\s*\(INSTANCE (\S+)$", line)
            if opened:
                instance = opened.group(1)
                continue
            if instance is None or not instance.startswith(prefix):
                continue
            match = SAIF_BIT.match(line.rstrip("\n"))
            if match and match.group(2) in ("Q", "QN"):
                counts[instance] = counts.get(instance, 0) + int(match.group(3))
    return counts


SAIF_BIT = re.compile(r"^(\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC )(\d+)\)\)$")


def take_off_start(raw, first, saif):
    """The stretch's SAIF less the toggle that the writer counts for a bit at 1 in its first dump."""
    high = 0
    bits = 0
    with open(raw) as stretch, open(first) as start, open(saif, "w") as out:
        for line, start_line in itertools.zip_longest(stretch, start):
            if line is None or start_line is None:
                raise ActivityError("the stretch's SAIF and its first dump differ in length")
            match = SAIF_BIT.match(line)
            if match is None:
                if line != start_line and not line.startswith("(DURATION "):
                    raise ActivityError(f"the stretch's SAIF and its first dump differ at {line.strip()}")
                out.write(line)
                continue
            start_match = SAIF_BIT.match(start_line)
            if start_match is None or start_match.group(2) != match.group(2) or start_match.group(3) not in ("0", "1"):
                raise ActivityError(f"no first value for {match.group(2)} in the first dump")
            count = int(match.group(3)) - int(start_match.group(3))
            if count < 0:
                raise ActivityError(f"{match.group(2)} toggles fewer times than its first dump counts")
            high += int(start_match.group(3))
            bits += 1
            out.write(f"{match.group(1)}{count}))\n")
    return high, bits


def idle_stretch(arguments):
    start = time.time()
    kind = "streaming idle" if arguments.stream else "idle"
    build = os.path.abspath(arguments.build)
    netlist = os.path.abspath(arguments.netlist)
    folder = os.path.abspath(arguments.record or "")
    record = os.path.join(folder, "ports.txt")
    replay = os.path.join(folder, "replay", "power_replay")
    workload = os.path.join(folder, "activity.txt")
    os.makedirs(build, exist_ok=True)
    saif = os.path.join(build, "activity.saif")
    raw = os.path.join(build, "stretch.saif")
    first = os.path.join(build, "first_dump.saif")
    summary = os.path.join(build, "activity.txt")
    log_path = os.path.join(build, "replay_run.log")

    try:
        for stale in (saif, raw, first, summary):
            if os.path.exists(stale):
                os.remove(stale)
        if arguments.idle_cycles is None or arguments.idle_cycles < 1:
            raise ActivityError(f"the idle stretch needs a count of at least one cycle, not {arguments.idle_cycles}")
        if arguments.record is None:
            raise ActivityError("the idle stretch needs the activity folder of a workload run (--record)")
        stimulus = os.path.abspath(arguments.stream) if arguments.stream else None
        blocks = check_stream(stimulus, arguments.idle_cycles) if stimulus and not arguments.unchecked else []
        for path in (record, replay, workload, netlist):
            if not os.path.isfile(path):
                raise ActivityError(f"no {os.path.basename(path)} at {path}")
        recorded = dict(re.findall(r"^(\w+) (.+)$", open(workload).read(), re.M))
        if recorded.get("netlist") != netlist:
            raise ActivityError(f"the record was taken on {recorded.get('netlist')}, not on {netlist}")
        top, ports = netlist_ports(open(netlist).read())
        design = load_design()

        # the block must be idle, out of reset and in functional mode when the record ends
        expected = dict(IDLE_PORTS)
        for reset in [design["reset"], *design.get("more_resets", [])]:
            expected[reset["port"]] = 1 if reset["active"] == "low" else 0
        time_text, input_hex, output_hex = last_record_line(record)
        values = {**port_values(ports, "input", input_hex), **port_values(ports, "output", output_hex)}
        wrong = [f"{name} {values.get(name)}" for name, value in expected.items() if values.get(name) != value]
        if wrong:
            raise ActivityError(f"the block is not idle at the end of the record ({time_text} ps): {', '.join(wrong)}")

        with open(log_path, "w") as log:
            command = [replay, record, raw, str(arguments.idle_cycles), first] + ([stimulus] if stimulus else [])
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        output = open(log_path).read()
        stretch = re.search(r"idle start_ps (\d+) length_ps (\d+) cycles (\d+)", output)
        if run.returncode != 0 or stretch is None:
            raise ActivityError(f"the replay with an idle stretch failed, see {log_path}")
        link = re.search(r"stream cycles (\d+) applied (\d+) words (\d+) taken (\d+) refused (\d+)", output)
        if stimulus:
            if link is None:
                raise ActivityError(f"the replay gives no count of the stream's words, see {log_path}")
            applied, words, taken, refused = (int(value) for value in link.groups()[1:])
            if applied != arguments.idle_cycles or refused or taken != words:
                raise ActivityError(f"of {words} stream words {taken} were taken and {refused} met cap_ready low "
                                    f"({applied} of {arguments.idle_cycles} cycles applied), see {log_path}")
        clocks = {name: (int(high), int(low), int(edges))
                  for name, high, low, edges in re.findall(r"clock (\w+) high_ps (\d+) low_ps (\d+) edges (\d+)", output)}
        core = design["clocks"][0]["port"]
        if clocks.get(core, (0, 0, 0))[2] != 2 * arguments.idle_cycles:
            raise ActivityError(f"{core} made {clocks.get(core, (0, 0, 0))[2]} edges in the stretch, "
                                f"expected {2 * arguments.idle_cycles}")
        changes = dict(re.findall(r"output (\w+) changes (\d+)", output))
        moved = [name for name in changes if name in expected]
        if moved:
            raise ActivityError(f"{', '.join(moved)} changed in the idle stretch, see {log_path}")
        replayed = time.time()

        high, bits = take_off_start(raw, first, saif)
        os.remove(raw)
        os.remove(first)

        # a framing error shows as a change of the capture unit's counter
        if stimulus:
            counter = output_toggles(saif, FRAME_COUNTER + "[")
            if len(counter) != FRAME_COUNTER_BITS:
                raise ActivityError(f"the SAIF holds {len(counter)} flops of {FRAME_COUNTER}, "
                                    f"expected {FRAME_COUNTER_BITS}")
            if any(counter.values()):
                raise ActivityError(f"{FRAME_COUNTER} changed in the stretch ({sum(counter.values())} toggles), "
                                    f"so the stream holds a framing error")

        with open(summary, "w") as stream:
            stream.write(f"netlist {netlist}\n")
            stream.write(f"record {record}\n")
            stream.write(f"plusargs {recorded.get('plusargs', '?')}\n")
            stream.write(f"saif {saif}\n")
            stream.write(f"scope dut/{top}\n")
            stream.write(f"duration_ps {stretch.group(2)}\n")
            stream.write(f"idle_cycles {stretch.group(3)}\n")
            stream.write(f"idle_start_ps {stretch.group(1)}\n")
            if link:
                stream.write(f"stream {stimulus}\n")
                stream.write(f"stream_blocks {len(blocks) if blocks else '?'} on ports {' '.join(map(str, blocks))}\n")
                stream.write(f"stream_words {link.group(3)}\n")
                stream.write(f"stream_words_taken {link.group(4)}\n")
                stream.write("frame_counter_toggles 0\n")
            for name, (high_ps, low_ps, edges) in clocks.items():
                stream.write(f"{name}_period_ps {high_ps + low_ps}\n")
                stream.write(f"{name}_edges {edges}\n")
            for name, count in changes.items():
                stream.write(f"{name}_changes {count}\n")
            stream.write(f"first_dump_high_bits {high} of {bits}\n")
            stream.write(f"replay_run_s {replayed - start:.0f}\n")
            stream.write(f"saif_correction_s {time.time() - replayed:.0f}\n")
        words = f", {link.group(4)} capture words taken in {len(blocks)} blocks" if link else ""
        print(f"{kind} activity PASS: {stretch.group(3)} {core} cycles from {stretch.group(1)} ps after "
              f"{recorded.get('plusargs', '?')} on {netlist}{words}, {time.time() - start:.0f} s")
        return 0
    except ActivityError as error:
        print(f"{kind} activity FAIL: {error} ({time.time() - start:.0f} s)")
        return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--build")
    parser.add_argument("--plusargs", default="+test=workload +seed=1")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--record", help="activity folder of a workload run, to replay with an idle stretch after it")
    parser.add_argument("--idle-cycles", type=int)
    parser.add_argument("--stream", help="capture link stimulus for the idle stretch, one line per clk cycle")
    parser.add_argument("--check-stream", help="only check the framing of a stimulus")
    parser.add_argument("--unchecked", action="store_true",
                        help="replay the stimulus without checking its framing first, to see the netlist's own count")
    arguments = parser.parse_args()
    if arguments.check_stream:
        if arguments.idle_cycles is None:
            parser.error("--check-stream needs --idle-cycles")
        try:
            blocks = check_stream(arguments.check_stream, arguments.idle_cycles)
        except ActivityError as error:
            print(f"stream stimulus FAIL: {error}")
            return 1
        print(f"stream stimulus PASS: {len(blocks)} blocks on ports {' '.join(map(str, blocks))}")
        return 0
    if arguments.netlist is None or arguments.build is None:
        parser.error("the netlist and --build are needed")
    if arguments.idle_cycles is not None or arguments.record is not None:
        return idle_stretch(arguments)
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
        clocks = [clock["port"] for clock in design["clocks"]]
        if not set(clocks) <= {name for direction, name, _ in ports if direction == "input"}:
            raise ActivityError(f"the netlist lacks one of the clock inputs {', '.join(clocks)}")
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
