module local_store (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              core_reset_early,
  input  logic              scan_en,

  input  logic              core_ld0_valid,
  output logic              core_ld0_ready,
  input  logic [12:0]       core_ld0_addr,
  output logic              core_ld0_rvalid,
  output logic [63:0]       core_ld0_rdata,

  input  logic              core_ld1_valid,
  output logic              core_ld1_ready,
  input  logic [12:0]       core_ld1_addr,
  output logic              core_ld1_rvalid,
  output logic [63:0]       core_ld1_rdata,

  input  logic              core_st_valid,
  output logic              core_st_ready,
  input  logic [12:0]       core_st_addr,
  input  logic [63:0]       core_st_data,

  input  logic [1:0]        fw_valid,
  output logic [1:0]        fw_ready,
  input  logic [1:0][12:0]  fw_addr,
  input  logic [1:0][31:0]  fw_data,
  input  logic [1:0]        fw_last,
  input  logic [1:0][5:0]   fw_task,
  output logic [1:0]        fw_done,
  output logic [1:0][5:0]   fw_done_task,

  input  logic              fr_valid,
  output logic              fr_ready,
  input  logic [12:0]       fr_addr,
  // read data 4 cycles after the grant, in issue order: 5 cycles after acceptance when the head wins at once
  output logic              fr_rvalid,
  output logic [31:0]       fr_rdata
);

  logic [8:0][7:0]   launch_row;
  logic [3:0][31:0]  launch_data;
  logic [31:0][3:0]  grant_index;
  logic [31:0][31:0] bank_data;
  logic [4:0][31:0]  return_data;
  logic [3:0]        half_valid;
  logic [3:0][31:0]  half_data;

  hub u_hub (
    .clk              (clk),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .scan_en          (scan_en),
    .core_ld0_valid   (core_ld0_valid),
    .core_ld0_ready   (core_ld0_ready),
    .core_ld0_addr    (core_ld0_addr),
    .core_ld1_valid   (core_ld1_valid),
    .core_ld1_ready   (core_ld1_ready),
    .core_ld1_addr    (core_ld1_addr),
    .core_st_valid    (core_st_valid),
    .core_st_ready    (core_st_ready),
    .core_st_addr     (core_st_addr),
    .core_st_data     (core_st_data),
    .fw_valid         (fw_valid),
    .fw_ready         (fw_ready),
    .fw_addr          (fw_addr),
    .fw_data          (fw_data),
    .fw_last          (fw_last),
    .fw_task          (fw_task),
    .fw_done          (fw_done),
    .fw_done_task     (fw_done_task),
    .fr_valid         (fr_valid),
    .fr_ready         (fr_ready),
    .fr_addr          (fr_addr),
    .fr_rvalid        (fr_rvalid),
    .fr_rdata         (fr_rdata),
    .launch_row       (launch_row),
    .launch_data      (launch_data),
    .grant_index      (grant_index),
    .return_data      (return_data),
    .half_valid       (half_valid),
    .half_data        (half_data)
  );

  // bank b holds the words whose address ends in b
  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    bank_slice u_slice (
      .clk         (clk),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .grant_index (grant_index[bank]),
      .lane_row    (launch_row),
      .lane_data   (launch_data),
      .read_data   (bank_data[bank])
    );
  end

  return_path u_return_path (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .grant_index (grant_index),
    .bank_data   (bank_data),
    .lane_data   (return_data)
  );

  load_assembly u_load0_assembly (
    .clk          (clk),
    .reset        (core_reset),
    .low_valid    (half_valid[0]),
    .low_data     (half_data[0]),
    .high_valid   (half_valid[1]),
    .high_data    (half_data[1]),
    .result_valid (core_ld0_rvalid),
    .result_data  (core_ld0_rdata)
  );

  load_assembly u_load1_assembly (
    .clk          (clk),
    .reset        (core_reset),
    .low_valid    (half_valid[2]),
    .low_data     (half_data[2]),
    .high_valid   (half_valid[3]),
    .high_data    (half_data[3]),
    .result_valid (core_ld1_rvalid),
    .result_data  (core_ld1_rdata)
  );

endmodule
