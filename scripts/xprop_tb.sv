`timescale 1ns/1ps

module xprop_tb #(
  parameter logic CORE_RESET_LEVEL = 1'b0,
  parameter logic REG_RESET_LEVEL = 1'b0
);

  localparam real CORE_PERIOD_NS = 0.666;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int RESET_REG_CYCLES = 20;
  localparam int RESET_ACT_REG_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int CONTROL_WIDTH = 31;
  localparam int DATA_COUNT = 13;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = CORE_RESET_LEVEL;
  logic rst_reg_n = REG_RESET_LEVEL;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;

  // outputs
  logic [15:0] scan_out;
  logic        link_n_rx_credit;
  logic        link_e_rx_credit;
  logic        link_s_rx_credit;
  logic        link_w_rx_credit;
  logic        link_n_tx_valid;
  logic        link_e_tx_valid;
  logic        link_s_tx_valid;
  logic        link_w_tx_valid;
  logic [31:0] link_n_tx_data;
  logic [31:0] link_e_tx_data;
  logic [31:0] link_s_tx_data;
  logic [31:0] link_w_tx_data;
  logic [4:0]  link_n_tx_color;
  logic [4:0]  link_e_tx_color;
  logic [4:0]  link_s_tx_color;
  logic [4:0]  link_w_tx_color;
  logic        core_ld0_ready;
  logic        core_ld0_rvalid;
  logic [63:0] core_ld0_rdata;
  logic        core_ld1_ready;
  logic        core_ld1_rvalid;
  logic [63:0] core_ld1_rdata;
  logic        core_st_ready;
  logic        core_task_valid;
  logic [5:0]  core_task_id;
  logic [23:0] core_task_entry;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // every input held at a known level, the design idle
  fmb dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .link_n_rx_data    (32'h0),
    .link_n_rx_color   (5'h0),
    .link_n_rx_valid   (1'b0),
    .link_n_rx_credit  (link_n_rx_credit),
    .link_n_tx_data    (link_n_tx_data),
    .link_n_tx_color   (link_n_tx_color),
    .link_n_tx_valid   (link_n_tx_valid),
    .link_n_tx_credit  (1'b0),
    .link_e_rx_data    (32'h0),
    .link_e_rx_color   (5'h0),
    .link_e_rx_valid   (1'b0),
    .link_e_rx_credit  (link_e_rx_credit),
    .link_e_tx_data    (link_e_tx_data),
    .link_e_tx_color   (link_e_tx_color),
    .link_e_tx_valid   (link_e_tx_valid),
    .link_e_tx_credit  (1'b0),
    .link_s_rx_data    (32'h0),
    .link_s_rx_color   (5'h0),
    .link_s_rx_valid   (1'b0),
    .link_s_rx_credit  (link_s_rx_credit),
    .link_s_tx_data    (link_s_tx_data),
    .link_s_tx_color   (link_s_tx_color),
    .link_s_tx_valid   (link_s_tx_valid),
    .link_s_tx_credit  (1'b0),
    .link_w_rx_data    (32'h0),
    .link_w_rx_color   (5'h0),
    .link_w_rx_valid   (1'b0),
    .link_w_rx_credit  (link_w_rx_credit),
    .link_w_tx_data    (link_w_tx_data),
    .link_w_tx_color   (link_w_tx_color),
    .link_w_tx_valid   (link_w_tx_valid),
    .link_w_tx_credit  (1'b0),
    .core_ld0_valid    (1'b0),
    .core_ld0_ready    (core_ld0_ready),
    .core_ld0_addr     (13'h0),
    .core_ld0_rvalid   (core_ld0_rvalid),
    .core_ld0_rdata    (core_ld0_rdata),
    .core_ld1_valid    (1'b0),
    .core_ld1_ready    (core_ld1_ready),
    .core_ld1_addr     (13'h0),
    .core_ld1_rvalid   (core_ld1_rvalid),
    .core_ld1_rdata    (core_ld1_rdata),
    .core_st_valid     (1'b0),
    .core_st_ready     (core_st_ready),
    .core_st_addr      (13'h0),
    .core_st_data      (64'h0),
    .core_task_valid   (core_task_valid),
    .core_task_ready   (1'b0),
    .core_task_id      (core_task_id),
    .core_task_entry   (core_task_entry),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (16'h0),
    .reg_wdata         (32'h0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  logic [CONTROL_WIDTH-1:0] control;
  assign control = {scan_out, reg_ack, core_task_valid, core_st_ready,
                    core_ld1_rvalid, core_ld1_ready, core_ld0_rvalid, core_ld0_ready,
                    link_w_tx_valid, link_s_tx_valid, link_e_tx_valid, link_n_tx_valid,
                    link_w_rx_credit, link_s_rx_credit, link_e_rx_credit, link_n_rx_credit};

  function automatic string control_name(int bit_index);
    string names [15] = '{"link_n_rx_credit", "link_e_rx_credit", "link_s_rx_credit", "link_w_rx_credit",
                          "link_n_tx_valid", "link_e_tx_valid", "link_s_tx_valid", "link_w_tx_valid",
                          "core_ld0_ready", "core_ld0_rvalid", "core_ld1_ready", "core_ld1_rvalid",
                          "core_st_ready", "core_task_valid", "reg_ack"};
    if (bit_index < 15)
      return names[bit_index];
    return $sformatf("scan_out[%0d]", bit_index - 15);
  endfunction

  // data outputs are only reported
  string data_names [DATA_COUNT] = '{"link_n_tx_data", "link_e_tx_data", "link_s_tx_data", "link_w_tx_data",
                                     "link_n_tx_color", "link_e_tx_color", "link_s_tx_color", "link_w_tx_color",
                                     "core_ld0_rdata", "core_ld1_rdata", "core_task_id", "core_task_entry",
                                     "reg_rdata"};
  int data_unknown [DATA_COUNT];

  function automatic logic [DATA_COUNT-1:0] data_known();
    return {!$isunknown(reg_rdata), !$isunknown(core_task_entry), !$isunknown(core_task_id),
            !$isunknown(core_ld1_rdata), !$isunknown(core_ld0_rdata),
            !$isunknown(link_w_tx_color), !$isunknown(link_s_tx_color),
            !$isunknown(link_e_tx_color), !$isunknown(link_n_tx_color),
            !$isunknown(link_w_tx_data), !$isunknown(link_s_tx_data),
            !$isunknown(link_e_tx_data), !$isunknown(link_n_tx_data)};
  endfunction

  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      logic [DATA_COUNT-1:0] known;
      checked++;
      for (int bit_index = 0; bit_index < CONTROL_WIDTH; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          errors++;
          if (errors <= 20)
            $display("xprop: %s is %b at %0.3f ns", control_name(bit_index), control[bit_index], $realtime);
        end
      end
      known = data_known();
      for (int index = 0; index < DATA_COUNT; index++) begin
        if (!known[index])
          data_unknown[index]++;
      end
    end
  end

  // reset, release and run
  // The check starts once both internal resets have been asserted for a
  // while, so the reset itself must clear every control output.
  initial begin
    repeat (RESET_ACT_REG_CYCLES) @(posedge clk_reg);
    checking = 1'b1;
    repeat (RESET_REG_CYCLES - RESET_ACT_REG_CYCLES) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    checking = 1'b0;
    for (int index = 0; index < DATA_COUNT; index++)
      $display("xprop: data %s unknown in %0d of %0d cycles", data_names[index], data_unknown[index], checked);
    if (errors > 0) begin
      $error("xprop: %0d unknown control output samples in %0d cycles", errors, checked);
      $display("XPROP FAIL");
    end else begin
      $display("xprop: %0d control outputs known in all %0d cycles", CONTROL_WIDTH, checked);
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
