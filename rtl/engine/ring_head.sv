module ring_head (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       port_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  output logic [7:0] first_data,
  output logic       first_valid,
  input  logic [7:0] last_data,
  input  logic       last_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic       lock_synced,
  input  logic       lock_loss,
  input  logic       core_reset,
  input  logic       apply_busy,
  input  logic       bad_command,
  input  logic [5:0] pll_divider,
  input  logic       pll_bypass,
  output logic [5:0] shadow_divider,
  output logic       shadow_bypass,
  output logic       apply_request,
  output logic       clear_bad_command
);

  localparam logic [3:0] AddressStatus = 4'd0;
  localparam logic [3:0] AddressDivider = 4'd1;
  localparam logic [3:0] AddressBypass = 4'd2;
  localparam logic [3:0] AddressApply = 4'd3;
  localparam logic [3:0] AddressClear = 4'd4;
  localparam logic [3:0] AddressDrive = 4'd5;

  logic [2:0] ready_count_q;
  logic [1:0] position_q;
  logic [7:0] command_q;
  logic [7:0] first_data_q;
  logic       first_valid_q;
  logic [7:0] last_data_q;
  logic       last_valid_q;
  logic [5:0] divider_q;
  logic       bypass_q;
  logic       apply_q;
  logic [1:0] clear_q;
  logic       lock_lost_q;

  logic       taken;
  logic       addressed;
  logic       write;
  logic [3:0] address;
  logic [7:0] read_value;

  // input ready after the reset settles
  // the registers take the ring reset one edge after the port closes, so ready also falls with the port's reset, and a
  // byte is taken on exactly the edges on which the port shows ready
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ready_count_q <= 3'd0;
    end else if (ready_count_q != 3'd4) begin
      ready_count_q <= ready_count_q + 3'd1;
    end
  end

  assign ring_in_ready = ring_rst_n & port_rst_n & ready_count_q == 3'd4;
  assign taken = ring_in_valid & ring_in_ready;

  // frame position, 0 first byte, 1 second, 2 beyond
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !taken) begin
      position_q <= 2'd0;
    end else if (position_q != 2'd2) begin
      position_q <= position_q + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (taken && position_q == 2'd0) begin
      command_q <= ring_in_data;
    end
  end

  assign write = command_q[7];
  assign address = command_q[3:0];
  assign addressed = taken & position_q == 2'd1 & command_q[6:4] == 3'd0;

  // register reads
  always_comb begin
    case (address)
      AddressStatus: read_value = {3'd0, bad_command, apply_busy, core_reset, lock_lost_q, lock_synced};
      AddressDivider: read_value = {2'd0, divider_q};
      AddressBypass: read_value = {7'd0, bypass_q};
      AddressClear: read_value = {6'd0, clear_q};
      AddressDrive: read_value = {1'b0, pll_bypass, pll_divider};
      default: read_value = 8'd0;
    endcase
  end

  // register writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      divider_q <= 6'd10;
      bypass_q <= 1'b0;
      clear_q <= 2'd0;
      apply_q <= 1'b0;
    end else begin
      apply_q <= addressed & write & address == AddressApply & ring_in_data[0];
      if (addressed && write) begin
        case (address)
          AddressDivider: divider_q <= ring_in_data[5:0];
          AddressBypass: bypass_q <= ring_in_data[0];
          AddressClear: clear_q <= ring_in_data[1:0];
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || clear_q[0]) begin
      lock_lost_q <= 1'b0;
    end else if (lock_loss) begin
      lock_lost_q <= 1'b1;
    end
  end

  // first stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      first_valid_q <= 1'b0;
    end else begin
      first_valid_q <= taken;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (addressed && !write) begin
      first_data_q <= read_value;
    end else begin
      first_data_q <= ring_in_data;
    end
  end

  // last stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      last_valid_q <= 1'b0;
    end else begin
      last_valid_q <= last_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    last_data_q <= last_data;
  end

  assign first_data = first_data_q;
  assign first_valid = first_valid_q;
  assign ring_out_data = last_data_q;
  assign ring_out_valid = last_valid_q & ring_rst_n;
  assign shadow_divider = divider_q;
  assign shadow_bypass = bypass_q;
  assign apply_request = apply_q;
  assign clear_bad_command = clear_q[1];

endmodule
