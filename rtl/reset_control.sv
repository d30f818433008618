module reset_control (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic core_reset,
  output logic core_reset_early,
  output logic fabric_reset,
  output logic arbiter_reset,
  output logic reg_reset_core,
  output logic tile_reset,
  output logic reg_reset
);

  // core clock domain, with a copy of the core reset for the fabric side and one of small load for the
  // grant terms of the fabric arbiters. the chain is written out because its first plain stage also leaves
  // as core_reset_early, which clears the port registers one cycle ahead of the logic behind them.
  logic core_reset_sync_n;

  reset_synchronizer u_core_synchronizer (
    .clk          (clk_core),
    .reset_n      (rst_core_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_early <= ~core_reset_sync_n;
    core_reset <= core_reset_early;
    fabric_reset <= core_reset_early;
    arbiter_reset <= core_reset_early;
  end

  reset_chain u_register_core_chain (
    .clk       (clk_core),
    .reset_n   (rst_reg_n),
    .test_mode (test_mode),
    .reset     (reg_reset_core)
  );

  assign tile_reset = core_reset & reg_reset_core;

  // register clock domain
  reset_chain u_register_chain (
    .clk       (clk_reg),
    .reset_n   (rst_reg_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

endmodule
