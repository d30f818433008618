module return_path (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic [31:0][3:0]  grant_index,
  input  logic [31:0][31:0] bank_data,
  output logic [4:0][31:0]  lane_data
);

  logic [31:0][4:0] owner_sram;
  logic [31:0][4:0] owner_bank;
  logic [31:0][4:0] owner_grant;
  logic [31:0]      owner_active;
  logic [31:0]      owner_clk;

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
  // A bank with no owner in either stage and none granted would load zeros over zeros.
  for (genvar bank = 0; bank < 32; bank++) begin : g_owner
    assign owner_active[bank] = (|owner_grant[bank]) | (|owner_sram[bank]) | (|owner_bank[bank]) | core_reset;

    clock_gate u_owner_gate (
      .clk         (clk),
      .enable      (owner_active[bank]),
      .test_enable (scan_en),
      .gated_clk   (owner_clk[bank])
    );

    always_ff @(posedge owner_clk[bank]) begin
      if (core_reset) begin
        owner_sram[bank] <= '0;
        owner_bank[bank] <= '0;
      end else begin
        owner_sram[bank] <= owner_grant[bank];
        owner_bank[bank] <= owner_sram[bank];
      end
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
