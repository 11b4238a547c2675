module command_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic [3:0]   branch_valid,
  input  logic [3:0]   branch_ready,
  output logic [128:0] branch_data,
  output logic         order_push,
  output logic [20:0]  order_data,
  input  logic         order_full,
  input  logic         clear_bad_command,
  output logic         bad_command
);

  localparam logic [3:0] OpcodeLoad = 4'd1;
  localparam logic [3:0] OpcodeRun = 4'd2;
  localparam logic [3:0] OpcodeDrain = 4'd3;
  localparam logic [3:0] OpcodeFence = 4'd4;

  logic         in_packet_q;
  logic [3:0]   packet_targets_q;
  logic         issue_valid_q;
  logic [3:0]   issue_targets_q;
  logic [127:0] issue_data_q;
  logic         issue_last_q;
  logic         bad_command_q;

  logic       header;
  logic [3:0] opcode;
  logic [3:0] tile_mask;
  logic       legal;
  logic       is_fence;
  logic       needs_order;
  logic [3:0] targets;
  logic       issue_fire;
  logic       issue_free;
  logic       accept;
  logic       load_issue;

  // header decode
  assign header = ~in_packet_q;
  assign opcode = beat_data[3:0];
  assign tile_mask = beat_data[7:4];
  assign legal = opcode == OpcodeLoad || opcode == OpcodeRun || opcode == OpcodeDrain || opcode == OpcodeFence;
  assign is_fence = opcode == OpcodeFence;
  assign needs_order = header & ((opcode == OpcodeDrain && tile_mask != 4'd0) | is_fence);
  assign targets = header ? (legal ? tile_mask : 4'd0) : packet_targets_q;

  // issue handshake
  assign issue_fire = issue_valid_q & ((~issue_targets_q | branch_ready) == 4'hf);
  assign issue_free = ~issue_valid_q | issue_fire;
  assign beat_ready = rst_n & ~(needs_order & order_full) & (targets == 4'd0 | issue_free);
  assign accept = beat_valid & beat_ready;
  assign load_issue = accept & targets != 4'd0;

  assign branch_valid = issue_fire ? issue_targets_q : 4'd0;
  assign branch_data = {issue_last_q, issue_data_q};

  assign order_push = accept & needs_order;
  assign order_data = {is_fence, tile_mask, beat_data[127:112]};

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      packet_targets_q <= 4'd0;
    end else if (accept) begin
      in_packet_q <= ~beat_last;
      if (header) begin
        packet_targets_q <= targets;
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else if (load_issue) begin
      issue_valid_q <= 1'b1;
    end else if (issue_fire) begin
      issue_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      issue_targets_q <= targets;
      issue_data_q <= beat_data;
      issue_last_q <= beat_last;
    end
  end

  // sticky illegal opcode
  always_ff @(posedge clk) begin
    if (!rst_n || clear_bad_command) begin
      bad_command_q <= 1'b0;
    end else if (accept && header && !legal) begin
      bad_command_q <= 1'b1;
    end
  end

  assign bad_command = bad_command_q;

endmodule
