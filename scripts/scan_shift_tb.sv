`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int MARGIN_CYCLES = 64;
  localparam int SEED = 1;

  function automatic int longest();
    int result = 0;
    for (int index = 0; index < CHAIN_COUNT; index++)
      if (CHAIN_LATENCY[index] > result)
        result = CHAIN_LATENCY[index];
    return result;
  endfunction

  // each chain is filled once with known bits and then shifted through
  // whole, so every bit compared has passed every flop of its chain
  localparam int CYCLES = 2 * longest() + MARGIN_CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  fmb dut (
    .clk_core          (clk),
    .clk_reg           (clk),
    .rst_core_n        (1'b1),
    .rst_reg_n         (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .link_n_rx_data    (32'h0),
    .link_n_rx_color   (5'h0),
    .link_n_rx_valid   (1'b0),
    .link_n_rx_credit  (),
    .link_n_tx_data    (),
    .link_n_tx_color   (),
    .link_n_tx_valid   (),
    .link_n_tx_credit  (1'b0),
    .link_e_rx_data    (32'h0),
    .link_e_rx_color   (5'h0),
    .link_e_rx_valid   (1'b0),
    .link_e_rx_credit  (),
    .link_e_tx_data    (),
    .link_e_tx_color   (),
    .link_e_tx_valid   (),
    .link_e_tx_credit  (1'b0),
    .link_s_rx_data    (32'h0),
    .link_s_rx_color   (5'h0),
    .link_s_rx_valid   (1'b0),
    .link_s_rx_credit  (),
    .link_s_tx_data    (),
    .link_s_tx_color   (),
    .link_s_tx_valid   (),
    .link_s_tx_credit  (1'b0),
    .link_w_rx_data    (32'h0),
    .link_w_rx_color   (5'h0),
    .link_w_rx_valid   (1'b0),
    .link_w_rx_credit  (),
    .link_w_tx_data    (),
    .link_w_tx_color   (),
    .link_w_tx_valid   (),
    .link_w_tx_credit  (1'b0),
    .core_ld0_valid    (1'b0),
    .core_ld0_ready    (),
    .core_ld0_addr     (13'h0),
    .core_ld0_rvalid   (),
    .core_ld0_rdata    (),
    .core_ld1_valid    (1'b0),
    .core_ld1_ready    (),
    .core_ld1_addr     (13'h0),
    .core_ld1_rvalid   (),
    .core_ld1_rdata    (),
    .core_st_valid     (1'b0),
    .core_st_ready     (),
    .core_st_addr      (13'h0),
    .core_st_data      (64'h0),
    .core_task_valid   (),
    .core_task_ready   (1'b0),
    .core_task_id      (),
    .core_task_entry   (),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (16'h0),
    .reg_wdata         (32'h0),
    .reg_ack           (),
    .reg_rdata         ()
  );

  logic [CHAINS-1:0] sent [CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // one shift cycle
  // Both clocks rise together every 10 ns. scan_in changes a quarter cycle
  // after the rising edge and scan_out is read three quarters after it,
  // which is the timing that the chain latencies assume.
  initial begin
    int failed;
    failed = 0;
    void'($urandom(SEED));
    if (CHAIN_COUNT != CHAINS) begin
      $display("scan shift: %0d chains traced, %0d expected", CHAIN_COUNT, CHAINS);
      $fatal(1, "scan shift: chain count");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++)
      sent[cycle] = CHAINS'($urandom);

    // the clock gates' latches open in the low phase before the first edge
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      #2.5;
      scan_in = sent[cycle];
      #2.5;
      clk = 1'b0;
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LATENCY[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - CHAIN_LATENCY[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
      end
      #2.5;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, latency %0d, %s, %0d bits compared, %0d wrong%s",
               chain, CHAIN_FLOPS[chain], CHAIN_LATENCY[chain], CHAIN_INVERTS[chain] ? "inverting" : "true",
               compared[chain], wrong[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(" (first in cycle %0d)", first_wrong[chain]));
      if (wrong[chain] > 0 || compared[chain] < CHAIN_FLOPS[chain])
        failed++;
    end
    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains over %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
