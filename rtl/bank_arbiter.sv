module bank_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [8:0] request,
  output logic [8:0] grant,
  output logic [3:0] grant_index
);

  localparam logic [3:0] IDLE = 4'hf;

  logic [8:0] upper;
  logic [8:0] upper_next;
  logic [8:0] blocked;
  logic [3:0] index;
  logic       active;
  logic       gated_clk;

  // round robin: lanes in the upper set (at or after the pointer) go first, each set in lane order
  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      blocked[lane] = 1'b0;
      for (int other = 0; other < 9; other++) begin
        if (other < lane) begin
          blocked[lane] = blocked[lane] | (request[other] & (upper[other] | ~upper[lane]));
        end
        if (other > lane) begin
          blocked[lane] = blocked[lane] | (request[other] & upper[other] & ~upper[lane]);
        end
      end
    end
  end

  assign grant = request & ~blocked;

  // pointer moves past the winner
  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      upper_next[lane] = 1'b0;
      for (int other = 0; other < lane; other++) begin
        upper_next[lane] = upper_next[lane] | grant[other];
      end
    end
  end

  // grant index for the bank, all ones when idle
  always_comb begin
    index = {4{~|request}};
    for (int lane = 0; lane < 9; lane++) begin
      index = index | ({4{grant[lane]}} & 4'(lane));
    end
  end

  // an idle arbiter with an idle index would load the same values
  assign active = (|request) | (grant_index != IDLE) | reset;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      upper <= '1;
      grant_index <= IDLE;
    end else begin
      if (|request) begin
        upper <= upper_next;
      end
      grant_index <= index;
    end
  end

endmodule
