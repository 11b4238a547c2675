module next_block (
  input  logic [63:0] remaining,
  output logic [5:0]  index,
  output logic [63:0] cleared
);

  logic [63:0] prefix [0:6];
  logic [7:0]  group_any;
  logic [7:0]  group_below;
  logic [7:0]  group_first;
  logic [2:0]  local_index [8];
  logic [2:0]  low_select [8];

  // inclusive prefix or, six levels, for the cleared mask
  assign prefix[0] = remaining;

  for (genvar level = 0; level < 6; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_join
        assign prefix[level + 1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  assign cleared = remaining & {prefix[6][62:0], 1'b0};

  // index in two levels, groups of eight, to keep the address path short
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [7:0] bits;
    assign bits = remaining[8 * group +: 8];
    assign group_any[group] = |bits;

    always_comb begin
      local_index[group] = 3'd0;
      for (int position = 7; position >= 0; position--) begin
        if (bits[position]) begin
          local_index[group] = 3'(position);
        end
      end
    end

    if (group == 0) begin : g_first
      assign group_below[group] = 1'b0;
    end else begin : g_later
      assign group_below[group] = |group_any[group - 1:0];
    end

    assign group_first[group] = group_any[group] & ~group_below[group];
    assign low_select[group] = group_first[group] ? local_index[group] : 3'd0;
  end

  assign index[5] = |group_first[7:4];
  assign index[4] = |{group_first[7:6], group_first[3:2]};
  assign index[3] = |{group_first[7], group_first[5], group_first[3], group_first[1]};
  assign index[2:0] = low_select[0] | low_select[1] | low_select[2] | low_select[3] | low_select[4] | low_select[5] | low_select[6] | low_select[7];

endmodule
