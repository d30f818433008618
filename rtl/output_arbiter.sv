module output_arbiter #(
  parameter int INPUTS = 5
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              enable,
  input  logic [INPUTS-1:0] request,
  output logic [INPUTS-1:0] grant
);

  logic [INPUTS-1:0] above_last;
  logic [INPUTS-1:0] masked;
  logic [INPUTS-1:0] masked_grant;
  logic [INPUTS-1:0] plain_grant;

  // bit i set when any bit below i is set, built as a prefix tree
  function automatic logic [INPUTS-1:0] lower_or(input logic [INPUTS-1:0] value);
    logic [INPUTS-1:0] result;
    result = value << 1;
    for (int span = 1; span < INPUTS; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // inputs after the last grant go first
  assign masked = request & above_last;
  assign masked_grant = masked & ~lower_or(masked);
  assign plain_grant = request & ~lower_or(request);

  always_comb begin
    grant = '0;
    if (enable) begin
      if (|masked) begin
        grant = masked_grant;
      end else begin
        grant = plain_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (|grant) begin
      above_last <= lower_or(grant);
    end
  end

endmodule
