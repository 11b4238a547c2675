"""Proofs that the held words behind tile 13 and engine 97 never reach a used register."""
import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

# the flags that the assertions need are brought out to the tile on a scratch copy
EDITS = [
    ("rtl/common/sram_256x64.sv", [
        ("  output logic [63:0] rdata\n", "  output logic [63:0] rdata,\n  output logic        read_flag\n"),
        ("  assign rdata = read_q ? ram_rdata : hold_q;",
         "  assign rdata = read_q ? ram_rdata : hold_q;\n  assign read_flag = read_q;"),
    ]),
    ("rtl/tile/tile_memory.sv", [
        ("  output logic [127:0] accumulator_rdata1\n",
         "  output logic [127:0] accumulator_rdata1,\n  output logic [1:0]   position_read,\n"
         "  output logic [1:0]   accumulator_read\n"),
        ("      .rdata   (position_rdata[bank])\n",
         "      .rdata   (position_rdata[bank]),\n      .read_flag (position_read[bank])\n"),
        ("      .rdata   (accumulator_rdata[bank])\n",
         "      .rdata   (accumulator_rdata[bank]),\n      .read_flag (accumulator_read[bank])\n"),
    ]),
    ("rtl/tile/skip_controller.sv", [
        ("  output logic        run_rejected\n",
         "  output logic        run_rejected,\n  output logic        mask_capture,\n  output logic        mask_bank\n"),
        ("  assign run_rejected = (state_q == CHECK) & reject;",
         "  assign run_rejected = (state_q == CHECK) & reject;\n"
         "  assign mask_capture = (state_q == MASK_CAPTURE);\n  assign mask_bank = wp_bank_q;"),
    ]),
    ("rtl/tile/lane_array.sv", [
        ("  output logic [LANES*32-1:0]   sums\n",
         "  output logic [LANES*32-1:0]   sums,\n  output logic                  position_load,\n"
         "  output logic                  position_bank\n"),
        ("  assign sums_valid = valid_q[5] & last_q[5];",
         "  assign sums_valid = valid_q[5] & last_q[5];\n"
         "  assign position_load = valid_q[1] & ~zero_q[1];\n  assign position_bank = weight_bank_q;"),
    ]),
    ("rtl/common/sram_256x128.sv", [
        ("  output logic [127:0] rdata\n", "  output logic [127:0] rdata,\n  output logic         read_flag\n"),
        ("  assign rdata = read_q ? ram_rdata : hold_q;",
         "  assign rdata = read_q ? ram_rdata : hold_q;\n  assign read_flag = read_q;"),
    ]),
    ("rtl/tile/writeback.sv", [
        ("  output logic                sum_overflow\n",
         "  output logic                sum_overflow,\n  output logic                first_read,\n"
         "  output logic                old_data,\n  output logic                old_shift,\n"
         "  output logic                old_use,\n  output logic                old_bank\n"),
        ("  assign old_ready = old_ready_q;",
         "  assign old_ready = old_ready_q;\n  assign first_read = read_issue & (read_count_q == 2'd0);\n"
         "  assign old_data = read_data_q;\n  assign old_shift = read_data_q | (writing_q & write_accumulate_q);\n"
         "  assign old_use = writing_q & write_accumulate_q;\n  assign old_bank = read_bank_q;"),
    ]),
    ("rtl/tile/tile.sv", [
        ("    .sum_overflow        (sum_overflow)\n",
         "    .sum_overflow        (sum_overflow),\n    .first_read          (proof_first_read),\n"
         "    .old_data            (proof_old_data),\n    .old_shift           (proof_old_shift),\n"
         "    .old_use             (proof_old_use),\n    .old_bank            (proof_old_bank)\n"),
        ("  logic [1:0]   tile_id_q;\n",
         "  logic [1:0]   tile_id_q;\n  logic         proof_mask_capture;\n  logic         proof_mask_bank;\n"
         "  logic         proof_position_load;\n  logic         proof_position_bank;\n"
         "  logic [1:0]   proof_position_read;\n  logic         proof_started = 1'b0;\n"
         "  logic [1:0]   proof_accumulator_read;\n  logic         proof_first_read;\n"
         "  logic         proof_old_data;\n  logic         proof_old_shift;\n  logic         proof_old_use;\n"
         "  logic         proof_old_bank;\n  logic         proof_first_data_q;\n  logic [3:0]   proof_fresh_q;\n"),
        ("    .run_rejected            (run_rejected)\n",
         "    .run_rejected            (run_rejected),\n    .mask_capture            (proof_mask_capture),\n"
         "    .mask_bank               (proof_mask_bank)\n"),
        ("    .sums                 (sums)\n  );",
         "    .sums                 (sums),\n    .position_load        (proof_position_load),\n"
         "    .position_bank        (proof_position_bank)\n  );"),
        ("    .accumulator_rdata1          (accumulator_rdata1)\n",
         "    .accumulator_rdata1          (accumulator_rdata1),\n"
         "    .position_read               (proof_position_read),\n"
         "    .accumulator_read            (proof_accumulator_read)\n"),
        ("  // scan chains are stitched in the layout", """  // checked from the first unit reset on
  always_ff @(posedge clk) begin
    if (!unit_rst_n) proof_started <= 1'b1;
    if (proof_started && unit_rst_n) begin
      if (proof_mask_capture) assert (proof_position_read[proof_mask_bank]);
      if (proof_position_load) assert (proof_position_read[proof_position_bank]);
      if (proof_old_use) assert (proof_fresh_q[0]);
    end
  end

  // a word of old_q is fresh when a read of the current sequence loaded it from the macro
  always_ff @(posedge clk) begin
    proof_first_data_q <= proof_first_read;
    if (proof_old_shift) begin
      if (proof_old_data && proof_first_data_q) begin
        proof_fresh_q <= {proof_accumulator_read[proof_old_bank], 3'b000};
      end else begin
        proof_fresh_q <= {proof_old_data & proof_accumulator_read[proof_old_bank], proof_fresh_q[3:1]};
      end
    end
  end

  // scan chains are stitched in the layout"""),
    ]),
]

# the lanes' proof keeps the clock gates, because their flag registers sit behind them
LANE_EDITS = [
    ("rtl/tile/lane.sv", [
        ("  input  logic         zero,\n", "  input  logic         zero,\n  input  logic         operands_fresh,\n"),
        ("  assign sum = sum_q;", """  assign sum = sum_q;

  // a product is fresh when it and its operands were loaded out of reset
  logic proof_started = 1'b0;
  logic operand_fresh_q;
  logic product_fresh_q;

  always_ff @(posedge operand_clk) begin
    operand_fresh_q <= rst_n & operands_fresh;
  end

  always_ff @(posedge product_clk) begin
    product_fresh_q <= rst_n & operand_fresh_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) proof_started <= 1'b1;
  end

  always_ff @(posedge lane_clk) begin
    if (proof_started && rst_n && accumulate && !product_zero_q) assert (product_fresh_q);
  end"""),
    ]),
    ("rtl/tile/lane_array.sv", [
        ("  logic [LANES*4-1:0] position_q;\n",
         "  logic [LANES*4-1:0] position_q;\n  logic               step_fresh_q;\n  logic               block_fresh_q;\n"),
        ("    position_q <= weight_bank_q ? position_rdata1[LANES*4-1:0] : position_rdata0[LANES*4-1:0];\n",
         "    position_q <= weight_bank_q ? position_rdata1[LANES*4-1:0] : position_rdata0[LANES*4-1:0];\n"
         "    step_fresh_q <= rst_n;\n"),
        ("  for (genvar group = 0; group < GROUPS; group++) begin : g_block\n",
         "  always_ff @(posedge block_clk) begin\n    block_fresh_q <= rst_n;\n  end\n\n"
         "  for (genvar group = 0; group < GROUPS; group++) begin : g_block\n"),
        ("      .zero         (zero_q[2]),\n",
         "      .zero         (zero_q[2]),\n      .operands_fresh (step_fresh_q & block_fresh_q),\n"),
    ]),
]

# the macros give any word in any cycle and the clock gates always pass the clock. Behind a gate sit
# data registers, whose words come from the macros and are free here as well, and the writeback's store
# registers, which load only while their gate is open
MODELS = """module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule

module AO22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module fakeram_256x64 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                       input logic [63:0] wd_in, output logic [63:0] rd_out);
endmodule

module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [127:0] wd_in, output logic [127:0] rd_out);
endmodule
"""

# the design's own assertions hold only from reset, which the proof does not assume for them
OWN_ASSERTIONS = {
    "rtl/tile/skip_controller.sv": [
        "      assert (counter_q == expected_address(base_q, n_q, mask_q, block_index, j_q));\n",
        "      assert (block_first_q == (j_q == 4'd0));\n",
    ],
    "rtl/tile/writeback.sv": ["      assert (pending_q && !writing_q);\n"],
}

MUTANT_97 = ("rtl/tile/writeback.sv", "      read_data_q <= 1'b0;\n", "      read_data_q <= read_issue;\n")

FAULTS = {
    "position": ("rtl/tile/tile.sv", "assert (proof_position_read[proof_position_bank]);",
                 "assert (proof_position_read[~proof_position_bank]);"),
    "old_ready": ("rtl/tile/skip_controller.sv",
                  "assign writeback_ready = ~writeback_pending & (~accumulate_q | old_ready);",
                  "assign writeback_ready = ~writeback_pending;"),
    "product_zero": ("rtl/tile/lane.sv", "    product_zero_q <= operand_zero_q;\n",
                     "    product_zero_q <= 1'b0;\n"),
}


def prepare(source, lanes, mutant, fault):
    if os.path.exists(source):
        shutil.rmtree(source)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(source, "rtl"))
    edits = {path: list(pairs) for path, pairs in (LANE_EDITS if lanes else EDITS)}
    for path, lines in OWN_ASSERTIONS.items():
        edits.setdefault(path, []).extend((line, "") for line in lines)
    for change in ([MUTANT_97] if mutant else []) + ([FAULTS[fault]] if fault else []):
        edits.setdefault(change[0], []).append(change[1:])
    for path, pairs in edits.items():
        full = os.path.join(source, path)
        with open(full) as handle:
            text = handle.read()
        for old, new in pairs:
            if text.count(old) != 1:
                sys.exit(f"{path}: expected one '{old.strip()}'")
            text = text.replace(old, new)
        with open(full, "w") as handle:
            handle.write(text)
    models = MODELS
    if lanes:
        models = models[models.index("module AO22x1"):]
        shutil.copy(os.path.join(ROOT, "sim", "models", "icg_cell.sv"), os.path.join(source, "icg_cell.sv"))
    with open(os.path.join(source, "models.sv"), "w") as handle:
        handle.write(models)


def job(folder, source, lanes, fault):
    names = ["src/models.sv"] + (["src/icg_cell.sv"] if lanes else [])
    for sub in ("rtl/common", "rtl/tile"):
        names += [f"src/{sub}/{name}" for name in sorted(os.listdir(os.path.join(source, sub)))
                  if name.endswith(".sv")]
    # the lanes' fault is searched for by bounded model checking, which finds its trace far sooner
    if lanes:
        mode = "mode bmc\ndepth 40\nmulticlock on\n\n[engines]\nsmtbmc yices\n" if fault else \
            "mode prove\nmulticlock on\n\n[engines]\nabc pdr\n"
        passes = "prep -top tile\nflatten\nsetundef -undriven -anyseq\n"
    else:
        mode = "mode prove\n\n[engines]\nabc pdr\n"
        passes = "prep -top tile\nflatten\nasync2sync\ndffunmap\nsetundef -undriven -anyseq\n"
    text = (f"[options]\n{mode}\n[script]\nread_slang --top tile {' '.join(names)}\n{passes}\n"
            "[files]\nsrc\n")
    path = os.path.join(folder, "proof.sby")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def prove(out, lanes, mutant, fault):
    os.makedirs(out, exist_ok=True)
    source = os.path.join(out, "src")
    prepare(source, lanes, mutant, fault)
    path = job(out, source, lanes, fault)
    result = subprocess.run(["sby", "-f", path], cwd=out, capture_output=True, text=True)
    with open(os.path.join(out, "sby.log"), "w") as handle:
        handle.write(result.stdout)
    for line in result.stdout.splitlines():
        if "failed assertion" in line or "DONE" in line:
            print("  " + line.split("] ", 1)[-1])
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "survivor_proofs"))
    options = parser.parse_args()
    out = os.path.abspath(options.out)

    # the proofs must hold on the design and with engine 97's lost reset, and each fault must fail
    failed = False
    for name, lanes, mutant in (("design", False, False), ("mutant_97", False, True), ("lanes", True, False)):
        proved = prove(os.path.join(out, name), lanes, mutant, None)
        print(f"{name}: {'proved' if proved else 'NOT PROVED'}")
        failed |= not proved
    for fault in FAULTS:
        proved = prove(os.path.join(out, f"fault_{fault}"), fault == "product_zero", False, fault)
        print(f"fault {fault}: {'proved, which it must not be' if proved else 'counterexample found'}")
        failed |= proved
    print("SURVIVOR PROOFS FAIL" if failed else "SURVIVOR PROOFS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
