module load_assembly (
  input  logic        clk,
  input  logic        reset,
  input  logic        low_valid,
  input  logic [31:0] low_data,
  input  logic        high_valid,
  input  logic [31:0] high_data,
  output logic        result_valid,
  output logic [63:0] result_data
);

  logic        low_held;
  logic        high_held;
  logic [31:0] low_hold;
  logic [31:0] high_hold;
  logic        low_present;
  logic        high_present;
  logic        done;

  // halves of one load arrive in grant order, and the next load's halves only after both
  assign low_present = low_valid | low_held;
  assign high_present = high_valid | high_held;
  assign done = low_present & high_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_held <= 1'b0;
      high_held <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      low_held <= low_present & ~done;
      high_held <= high_present & ~done;
      result_valid <= done;
    end
  end

  // assembly register
  always_ff @(posedge clk) begin
    if (low_valid) begin
      low_hold <= low_data;
    end
    if (high_valid) begin
      high_hold <= high_data;
    end
  end

  // output register at the pins
  always_ff @(posedge clk) begin
    if (done) begin
      result_data[31:0] <= low_valid ? low_data : low_hold;
      result_data[63:32] <= high_valid ? high_data : high_hold;
    end
  end

endmodule
