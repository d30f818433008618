module return_path (
  input  logic              clk,
  input  logic              core_reset,
  input  logic [31:0][3:0]  grant_index,
  input  logic [31:0][31:0] bank_data,
  output logic [4:0][31:0]  lane_data
);

  logic [31:0][4:0] owner_sram;
  logic [31:0][4:0] owner_bank;
  logic [31:0][4:0] owner_grant;

  // read lanes 0 to 3 and lane 8 map to return lanes 0 to 4
  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        owner_grant[bank][lane] = grant_index[bank] == 4'(lane);
      end
      owner_grant[bank][4] = grant_index[bank] == 4'd8;
    end
  end

  // owner of the sram access, then of the read register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      owner_sram <= '0;
      owner_bank <= '0;
    end else begin
      owner_sram <= owner_grant;
      owner_bank <= owner_sram;
    end
  end

  // and-or tree toward the hub
  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      lane_data[lane] = 32'd0;
      for (int bank = 0; bank < 32; bank++) begin
        lane_data[lane] = lane_data[lane] | (bank_data[bank] & {32{owner_bank[bank][lane]}});
      end
    end
  end

endmodule
