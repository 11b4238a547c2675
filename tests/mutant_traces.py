"""Port traces of the surviving mutants against the design, on scratch copies of the RTL."""
import argparse
import itertools
import json
import os
import shutil
import subprocess
import sys
import tomllib

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, ROOT)

from tests.engine_mutant_probe import engine_hold, engine_rst98  # noqa: E402

VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--timescale", "1ns/1ps", "-j", "3"]
MODELS = ["sim/models/fakeram_256x128.sv", "sim/models/fakeram_256x64.sv",
          "sim/models/icg_cell.sv", "sim/models/ao22_cell.sv"]
PLL = ["sim/models/pll_model_ctrl.sv", "sim/models/pll.sv"]

# each survivor is made by hand in one instance, selected by a define of the scratch build
MUTANTS = {
    "tile_13": ("tile", "TILE_MUTANT=13"),
    "engine_15": ("engine", "TILE1_MUTANT=15"),
    "engine_97": ("engine", "TILE0_MUTANT=97"),
}

EDITS = [
    ("rtl/common/sram_256x64.sv", [
        ("module sram_256x64 (", "module sram_256x64 #(parameter bit MUTANT = 0) ("),
        ("  assign rdata = read_q ? ram_rdata : hold_q;",
         "  logic [63:0] hold_view;\n"
         "  assign hold_view = MUTANT ? {hold_q[63:39], 1'b0, hold_q[37:0]} : hold_q;\n"
         "  assign rdata = read_q ? ram_rdata : hold_view;"),
    ]),
    ("rtl/common/sram_256x128.sv", [
        ("module sram_256x128 (", "module sram_256x128 #(parameter bit MUTANT = 0) ("),
        ("read_q <= ce & ~we;", "read_q <= ce & (MUTANT ? 1'b1 : ~we);"),
    ]),
    ("rtl/tile/tile_memory.sv", [
        ("module tile_memory (", "module tile_memory #(parameter int MUTANT = 0) ("),
        ("sram_256x64 u_position (", "sram_256x64 #(.MUTANT(MUTANT == 13 && bank == 0)) u_position ("),
        ("sram_256x128 u_accumulator (",
         "sram_256x128 #(.MUTANT(MUTANT == 15 && bank == 1)) u_accumulator ("),
    ]),
    ("rtl/tile/writeback.sv", [
        ("parameter int LANES = 16\n", "parameter int LANES = 16,\n  parameter int MUTANT = 0\n"),
        ("      read_data_q <= 1'b0;\n", "      read_data_q <= (MUTANT == 97) ? read_issue : 1'b0;\n"),
    ]),
    ("rtl/tile/tile.sv", [
        ("module tile #(", "`ifndef TILE_MUTANT\n`define TILE_MUTANT 0\n`endif\nmodule tile #("),
        ("parameter int LANES = 16\n", "parameter int LANES = 16,\n  parameter int MUTANT = `TILE_MUTANT\n"),
        ("tile_memory u_memory (", "tile_memory #(.MUTANT(MUTANT)) u_memory ("),
        ("    .LANES (LANES)\n  ) u_writeback (", "    .LANES (LANES),\n    .MUTANT (MUTANT)\n  ) u_writeback ("),
    ]),
    ("rtl/engine/engine.sv", [
        ("module engine", "`ifndef TILE0_MUTANT\n`define TILE0_MUTANT 0\n`endif\n"
                          "`ifndef TILE1_MUTANT\n`define TILE1_MUTANT 0\n`endif\nmodule engine"),
        ("tile u_tile0 (", "tile #(.MUTANT(`TILE0_MUTANT)) u_tile0 ("),
        ("tile u_tile1 (", "tile #(.MUTANT(`TILE1_MUTANT)) u_tile1 ("),
    ]),
]

# counters of the cases that the arguments rest on, printed at the end of a run
PROBES = """
  longint probe_position_loads = 0;
  longint probe_position_held = 0;
  longint probe_mask_held = 0;
  longint probe_reset_reads = 0;
  longint probe_held_one = 0;

  always @(posedge clk) begin
    if (unit_rst_n && u_lanes.valid_q[1] && !u_lanes.zero_q[1] && !u_lanes.weight_bank_q) begin
      probe_position_loads++;
      if (!u_memory.g_bank[0].u_position.read_q) probe_position_held++;
    end
    if (unit_rst_n && u_skip.state_q == 3'd2 && !u_skip.wp_bank_q
        && !u_memory.g_bank[0].u_position.read_q) begin
      probe_mask_held++;
    end
    if (!unit_rst_n && u_writeback.read_request_q && !u_writeback.pending_q) begin
      probe_reset_reads++;
    end
    if (u_memory.g_bank[0].u_position.hold_q[38] === 1'b1) begin
      probe_held_one++;
    end
  end

  final begin
    $display("PROBE tile %0d: cycles with bit 38 of the held word at 1 %0d", tile_id, probe_held_one);
    $display("PROBE tile %0d: bank 0 position loads %0d, of them from the held word %0d; mask captures from the held word %0d",
             tile_id, probe_position_loads, probe_position_held, probe_mask_held);
    $display("PROBE tile %0d: reset edges during an old-sum read %0d", tile_id, probe_reset_reads);
  end

endmodule
"""

TRACES = {
    "tile": ("clk or posedge ring_clk",
             "cmd_ready, rsp_valid, rsp_last, rsp_data, ring_out_valid, ring_out_data"),
    "engine": ("axis_clk or posedge ring_clk",
               "axis_rst_n, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, ring_in_ready, "
               "ring_out_valid, ring_out_data, scan_out"),
}

# position of the valid and data fields in a trace line
VALID_FIELD = {"tile": 2, "engine": 3}
DATA_FIELD = {"tile": 4, "engine": 5}


def replace_last(text, old, new):
    index = text.rfind(old)
    return text[:index] + new + text[index + len(old):]


def prepare(source):
    if os.path.exists(source):
        shutil.rmtree(source)
    for folder in ("rtl", "tb", "sim"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(source, folder))
    for path, edits in EDITS:
        full = os.path.join(source, path)
        with open(full) as handle:
            text = handle.read()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"{path}: expected one '{old.strip()}'")
            text = text.replace(old, new)
        if path == "rtl/tile/tile.sv":
            text = replace_last(text, "endmodule\n", PROBES.lstrip("\n"))
        with open(full, "w") as handle:
            handle.write(text)
    for level, (edge, signals) in TRACES.items():
        fields = " ".join(["%0t"] + ["%h"] * len(signals.split(",")))
        block = (f"  integer trace_file = 0;\n"
                 f"  initial begin\n"
                 f"    string trace_name;\n"
                 f"    if ($value$plusargs(\"trace=%s\", trace_name)) trace_file = $fopen(trace_name, \"w\");\n"
                 f"  end\n\n"
                 f"  always @(posedge {edge}) begin\n"
                 f"    if (trace_file != 0) $fdisplay(trace_file, \"{fields}\", $realtime, {signals});\n"
                 f"  end\n\nendmodule\n")
        full = os.path.join(source, "tb", f"{level}_tb.sv")
        with open(full) as handle:
            text = handle.read()
        with open(full, "w") as handle:
            handle.write(replace_last(text, "endmodule", block).rstrip("\n") + "\n")


def files(source, level):
    def listed(folder, skip=()):
        names = sorted(os.listdir(os.path.join(source, folder)))
        return [f"{folder}/{name}" for name in names if name.endswith(".sv") and name not in skip]
    common = MODELS + listed("rtl/common") + listed("rtl/tile")
    if level == "tile":
        return common + ["tb/bench_pkg.sv", "tb/tile_tb.sv"]
    return PLL + common + listed("rtl/engine", ("pll.sv",)) + ["tb/bench_pkg.sv", "tb/engine_tb.sv"]


def build(verilator, source, folder, level, define):
    os.makedirs(folder, exist_ok=True)
    command = [verilator] + VERILATOR_OPTIONS + ["--top-module", f"{level}_tb",
                                                 "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    if define:
        command.append(f"+define+{define}")
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(command + files(source, level), cwd=source, stdout=log,
                       stderr=subprocess.STDOUT, check=True)
    return os.path.join(folder, "obj", "bench")


def run_lists():
    runs = {}
    for level in ("tile", "engine"):
        with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
            design = json.load(handle)
        with open(os.path.join(ROOT, "signoff", f"{level}.toml"), "rb") as handle:
            config = tomllib.load(handle)
        plusargs = list(design["bench"]["plusargs"])
        for extra in config.get("extra_bench", []):
            plusargs += extra["plusargs"]
        period = design["clocks"][0]["period_ns"]
        runs[level] = [(words, "tests/cases", period) for words in plusargs]
    return runs


def run(binary, folder, words, cases, period):
    name = words.replace("+", "").replace(" ", "_").replace("=", "_")
    trace = os.path.join(folder, f"{name}.trace")
    log = os.path.join(folder, f"{name}.log")
    command = [binary] + words.split() + [f"+cases={cases}", f"+trace={trace}", f"+period_ns={period}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    passed = (status == 0 and "\nBENCH PASS\n" in text
              and not any(word in text for word in ("BENCH FAIL", "%Error", "$error", "Assertion failed")))
    probes = [line for line in text.splitlines() if line.startswith("PROBE")]
    return name, trace, passed, probes


def compare(level, first, second):
    differing = 0
    visible = 0
    with open(first) as left, open(second) as right:
        for line_left, line_right in itertools.zip_longest(left, right, fillvalue=""):
            if line_left == line_right:
                continue
            differing += 1
            fields_left = line_left.split()
            fields_right = line_right.split()
            if len(fields_left) != len(fields_right):
                visible += 1
                continue
            others = [index for index in range(len(fields_left))
                      if fields_left[index] != fields_right[index] and index != DATA_FIELD[level]]
            valid = VALID_FIELD[level]
            if others or fields_left[valid] != "0" or fields_right[valid] != "0":
                visible += 1
    return differing, visible


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_traces"))
    parser.add_argument("--verilator", default="verilator")
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    source = os.path.join(out, "src")
    prepare(source)

    cases = os.path.join(out, "cases")
    os.makedirs(cases, exist_ok=True)
    for name, make in (("engine_hold", engine_hold), ("engine_rst98", engine_rst98)):
        make(np.random.default_rng(sum(map(ord, name)))).write(os.path.join(cases, name), "")

    runs = run_lists()
    runs["engine"] += [("+test=hold", cases, 10.0), ("+test=rst98", cases, 10.0)]

    failed = False
    for level in ("tile", "engine"):
        clean = build(options.verilator, source, os.path.join(out, f"{level}_design"), level, None)
        reference = {}
        for words, case_folder, period in runs[level]:
            name, trace, passed, _ = run(clean, os.path.join(out, f"{level}_design"), words,
                                         case_folder, period)
            reference[name] = trace
            failed |= not passed
            print(f"design    {name:40s} {'pass' if passed else 'FAIL'}")
        for mutant, (mutant_level, define) in MUTANTS.items():
            if mutant_level != level:
                continue
            folder = os.path.join(out, mutant)
            binary = build(options.verilator, source, folder, level, define)
            for words, case_folder, period in runs[level]:
                name, trace, passed, probes = run(binary, folder, words, case_folder, period)
                differing, visible = compare(level, reference[name], trace)
                failed |= not passed or visible > 0
                print(f"{mutant:9s} {name:40s} {'pass' if passed else 'FAIL'}, "
                      f"{differing} traced edges differ, {visible} of them in more than data with valid low")
                for probe in probes:
                    if mutant == "tile_13" and "old-sum" not in probe:
                        print(f"          {probe}")
                    if mutant == "engine_97" and "old-sum" in probe and not probe.endswith(" 0"):
                        print(f"          {probe}")
    print("MUTANT TRACES FAIL" if failed else "MUTANT TRACES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
