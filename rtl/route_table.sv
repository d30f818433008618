module route_table #(
  parameter int LOOKUPS = 5
) (
  input  logic                    clk,
  input  logic                    tile_reset,
  input  logic                    scan_en,
  input  logic                    write_enable,
  input  logic [4:0]              write_color,
  input  logic [5:0]              write_data,
  input  logic [31:0]             lane_locked,
  output logic                    refused,
  input  logic [LOOKUPS-1:0][4:0] lookup_color,
  output logic [LOOKUPS-1:0][5:0] lookup_mask,
  output logic [31:0][5:0]        entries
);

  logic lane_change;
  logic blocked;
  logic entry_enable;
  logic entry_clk;

  // a color that owns an engine keeps its ramp lane
  assign lane_change = entries[write_color][5] != write_data[5];
  assign blocked = lane_locked[write_color] & lane_change;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      refused <= 1'b0;
    end else begin
      refused <= write_enable & blocked;
    end
  end

  // entries change only on a register write
  assign entry_enable = write_enable | tile_reset;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // a refused lane change still takes the directions
  always_ff @(posedge entry_clk) begin
    if (tile_reset) begin
      entries <= '0;
    end else if (write_enable) begin
      entries[write_color] <= {write_data[5] ^ blocked, write_data[4:0]};
    end
  end

  // output mask: n, e, s, w, ramp lane 0, ramp lane 1
  for (genvar k = 0; k < LOOKUPS; k++) begin : lookup
    logic [5:0] route;

    assign route = entries[lookup_color[k]];
    assign lookup_mask[k][3:0] = route[3:0];
    assign lookup_mask[k][4] = route[4] & ~route[5];
    assign lookup_mask[k][5] = route[4] & route[5];
  end

endmodule
