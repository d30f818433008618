module bank_slice (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [3:0]       grant_index,
  input  logic [8:0][7:0]  lane_row,
  input  logic [3:0][31:0] lane_data,
  output logic [31:0]      read_data
);

  logic        access;
  logic        write;
  logic [7:0]  row;
  logic [31:0] write_data;
  logic [31:0] sram_data;
  logic        read_pending;
  logic        read_clock;

  // request mux: index 15 is idle, lanes 4 to 7 write
  assign access = ~&grant_index;
  assign write = ~grant_index[3] & grant_index[2];
  assign write_data = lane_data[grant_index[1:0]];

  always_comb begin
    row = 8'd0;
    for (int lane = 0; lane < 9; lane++) begin
      row = row | (lane_row[lane] & {8{grant_index == 4'(lane)}});
    end
  end

  sram_256x32 u_sram (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .access     (access),
    .write      (write),
    .address    (row),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // read register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access & ~write;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= sram_data;
  end

endmodule
