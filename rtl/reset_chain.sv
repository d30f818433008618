module reset_chain (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_sync_n;
  logic reset_stage;

  reset_synchronizer u_synchronizer (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .reset_sync_n (reset_sync_n)
  );

  // two plain stages so that both reset edges are timed paths
  always_ff @(posedge clk) begin
    reset_stage <= ~reset_sync_n;
    reset <= reset_stage;
  end

endmodule
