module next_block (
  input  logic [63:0] remaining,
  output logic [5:0]  index,
  output logic [63:0] cleared
);

  logic [63:0] prefix [0:6];
  logic [63:0] below;
  logic [63:0] lowest;

  // inclusive prefix or, six levels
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

  assign below = {prefix[6][62:0], 1'b0};
  assign lowest = remaining & ~below;
  assign cleared = remaining & below;

  // one-hot to binary
  for (genvar weight = 0; weight < 6; weight++) begin : g_index
    logic [63:0] select;
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_select
      assign select[bit_index] = lowest[bit_index] & (((bit_index >> weight) & 1) == 1);
    end
    assign index[weight] = |select;
  end

endmodule
