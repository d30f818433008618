module reset_chain #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset
);

  logic reset_sync_n;
  logic reset_stage;

  reset_synchronizer u_synchronizer (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .reset_sync_n (reset_sync_n)
  );

  // two plain stages so that both reset edges are timed paths, the last one copied to split the load
  always_ff @(posedge clk) begin
    reset_stage <= ~reset_sync_n;
    reset <= {COPIES{reset_stage}};
  end

endmodule
