module fmb #(
  parameter int ENGINES = 20
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [31:0] link_n_rx_data,
  input  logic [4:0]  link_n_rx_color,
  input  logic        link_n_rx_valid,
  output logic        link_n_rx_credit,
  output logic [31:0] link_n_tx_data,
  output logic [4:0]  link_n_tx_color,
  output logic        link_n_tx_valid,
  input  logic        link_n_tx_credit,

  input  logic [31:0] link_e_rx_data,
  input  logic [4:0]  link_e_rx_color,
  input  logic        link_e_rx_valid,
  output logic        link_e_rx_credit,
  output logic [31:0] link_e_tx_data,
  output logic [4:0]  link_e_tx_color,
  output logic        link_e_tx_valid,
  input  logic        link_e_tx_credit,

  input  logic [31:0] link_s_rx_data,
  input  logic [4:0]  link_s_rx_color,
  input  logic        link_s_rx_valid,
  output logic        link_s_rx_credit,
  output logic [31:0] link_s_tx_data,
  output logic [4:0]  link_s_tx_color,
  output logic        link_s_tx_valid,
  input  logic        link_s_tx_credit,

  input  logic [31:0] link_w_rx_data,
  input  logic [4:0]  link_w_rx_color,
  input  logic        link_w_rx_valid,
  output logic        link_w_rx_credit,
  output logic [31:0] link_w_tx_data,
  output logic [4:0]  link_w_tx_color,
  output logic        link_w_tx_valid,
  input  logic        link_w_tx_credit,

  input  logic        core_ld0_valid,
  output logic        core_ld0_ready,
  input  logic [12:0] core_ld0_addr,
  output logic        core_ld0_rvalid,
  output logic [63:0] core_ld0_rdata,

  input  logic        core_ld1_valid,
  output logic        core_ld1_ready,
  input  logic [12:0] core_ld1_addr,
  output logic        core_ld1_rvalid,
  output logic [63:0] core_ld1_rdata,

  input  logic        core_st_valid,
  output logic        core_st_ready,
  input  logic [12:0] core_st_addr,
  input  logic [63:0] core_st_data,

  output logic        core_task_valid,
  input  logic        core_task_ready,
  output logic [5:0]  core_task_id,
  output logic [23:0] core_task_entry,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic core_reset_early;
  logic fabric_reset;
  logic arbiter_reset;
  logic reg_reset_core;
  logic tile_reset;
  logic reg_reset;

  reset_control u_reset_control (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .fabric_reset     (fabric_reset),
    .arbiter_reset    (arbiter_reset),
    .reg_reset_core   (reg_reset_core),
    .tile_reset       (tile_reset),
    .reg_reset        (reg_reset)
  );

  // fabric side
  logic [1:0]       fw_valid;
  logic [1:0]       fw_ready;
  logic [1:0][12:0] fw_addr;
  logic [1:0][31:0] fw_data;
  logic [1:0]       fw_last;
  logic [1:0][5:0]  fw_task;
  logic [1:0]       fw_done;
  logic [1:0][5:0]  fw_done_task;
  logic             fr_valid;
  logic             fr_ready;
  logic [12:0]      fr_addr;
  logic             fr_rvalid;
  logic [31:0]      fr_rdata;
  logic             out_done;
  logic [5:0]       out_done_task;
  logic             route_we;
  logic [4:0]       route_color;
  logic [5:0]       route_wdata;
  logic [31:0][5:0] route_rdata;
  logic             route_refused;
  logic             push_valid;
  logic [4:0]       push_color;
  logic [127:0]     push_data;
  logic             push_result_valid;
  logic [1:0]       push_result;
  logic             push_refused;
  logic [1:0]       discarded;
  logic [4:0]       dropped;
  logic [31:0]      color_map_valid;
  logic [31:0][4:0] color_map_engine;
  logic [4:0]       engines_in_use;

  fabric #(
    .ENGINES (ENGINES)
  ) u_fabric (
    .clk               (clk_core),
    .core_reset        (fabric_reset),
    .arbiter_reset     (arbiter_reset),
    .tile_reset        (tile_reset),
    .scan_en           (scan_en),
    .link_n_rx_data    (link_n_rx_data),
    .link_n_rx_color   (link_n_rx_color),
    .link_n_rx_valid   (link_n_rx_valid),
    .link_n_rx_credit  (link_n_rx_credit),
    .link_n_tx_data    (link_n_tx_data),
    .link_n_tx_color   (link_n_tx_color),
    .link_n_tx_valid   (link_n_tx_valid),
    .link_n_tx_credit  (link_n_tx_credit),
    .link_e_rx_data    (link_e_rx_data),
    .link_e_rx_color   (link_e_rx_color),
    .link_e_rx_valid   (link_e_rx_valid),
    .link_e_rx_credit  (link_e_rx_credit),
    .link_e_tx_data    (link_e_tx_data),
    .link_e_tx_color   (link_e_tx_color),
    .link_e_tx_valid   (link_e_tx_valid),
    .link_e_tx_credit  (link_e_tx_credit),
    .link_s_rx_data    (link_s_rx_data),
    .link_s_rx_color   (link_s_rx_color),
    .link_s_rx_valid   (link_s_rx_valid),
    .link_s_rx_credit  (link_s_rx_credit),
    .link_s_tx_data    (link_s_tx_data),
    .link_s_tx_color   (link_s_tx_color),
    .link_s_tx_valid   (link_s_tx_valid),
    .link_s_tx_credit  (link_s_tx_credit),
    .link_w_rx_data    (link_w_rx_data),
    .link_w_rx_color   (link_w_rx_color),
    .link_w_rx_valid   (link_w_rx_valid),
    .link_w_rx_credit  (link_w_rx_credit),
    .link_w_tx_data    (link_w_tx_data),
    .link_w_tx_color   (link_w_tx_color),
    .link_w_tx_valid   (link_w_tx_valid),
    .link_w_tx_credit  (link_w_tx_credit),
    .fw_valid          (fw_valid),
    .fw_ready          (fw_ready),
    .fw_addr           (fw_addr),
    .fw_data           (fw_data),
    .fw_last           (fw_last),
    .fw_task           (fw_task),
    .fr_valid          (fr_valid),
    .fr_ready          (fr_ready),
    .fr_addr           (fr_addr),
    .fr_rvalid         (fr_rvalid),
    .fr_rdata          (fr_rdata),
    .out_done          (out_done),
    .out_done_task     (out_done_task),
    .route_we          (route_we),
    .route_color       (route_color),
    .route_wdata       (route_wdata),
    .route_rdata       (route_rdata),
    .route_refused     (route_refused),
    .push_valid        (push_valid),
    .push_color        (push_color),
    .push_data         (push_data),
    .push_result_valid (push_result_valid),
    .push_result       (push_result),
    .push_refused      (push_refused),
    .discarded         (discarded),
    .dropped           (dropped),
    .color_map_valid   (color_map_valid),
    .color_map_engine  (color_map_engine),
    .engines_in_use    (engines_in_use)
  );

  // local store
  local_store u_local_store (
    .clk              (clk_core),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .scan_en          (scan_en),
    .core_ld0_valid   (core_ld0_valid),
    .core_ld0_ready   (core_ld0_ready),
    .core_ld0_addr    (core_ld0_addr),
    .core_ld0_rvalid  (core_ld0_rvalid),
    .core_ld0_rdata   (core_ld0_rdata),
    .core_ld1_valid   (core_ld1_valid),
    .core_ld1_ready   (core_ld1_ready),
    .core_ld1_addr    (core_ld1_addr),
    .core_ld1_rvalid  (core_ld1_rvalid),
    .core_ld1_rdata   (core_ld1_rdata),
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
    .fr_rdata         (fr_rdata)
  );

  // task trigger
  logic        task_request;
  logic        task_write;
  logic [5:0]  task_address;
  logic [27:0] task_write_data;
  logic        task_grant;
  logic        task_read_valid;
  logic [27:0] task_read_data;
  logic [63:0] ready_mask;

  task_trigger u_task_trigger (
    .clk              (clk_core),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .scan_en          (scan_en),
    .fw_done          (fw_done),
    .fw_done_task     (fw_done_task),
    .out_done         (out_done),
    .out_done_task    (out_done_task),
    .task_request     (task_request),
    .task_write       (task_write),
    .task_address     (task_address),
    .task_write_data  (task_write_data),
    .task_grant       (task_grant),
    .task_read_valid  (task_read_valid),
    .task_read_data   (task_read_data),
    .ready_mask       (ready_mask),
    .core_task_valid  (core_task_valid),
    .core_task_ready  (core_task_ready),
    .core_task_id     (core_task_id),
    .core_task_entry  (core_task_entry)
  );

  // register port
  logic        front_request;
  logic        front_write;
  logic [15:0] front_address;
  logic [31:0] front_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        reset_notice;
  logic        reset_notice_ack;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  register_front_end u_register_front_end (
    .clk              (clk_reg),
    .reset            (reg_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (front_request),
    .write            (front_write),
    .address          (front_address),
    .write_data       (front_write_data),
    .acknowledge      (core_acknowledge),
    .read_data        (core_read_data),
    .reset_notice     (reset_notice),
    .reset_notice_ack (reset_notice_ack)
  );

  reset_notice u_reset_notice (
    .clk            (clk_core),
    .core_reset     (core_reset),
    .reg_reset_core (reg_reset_core),
    .notice_ack     (reset_notice_ack),
    .notice         (reset_notice)
  );

  register_core_side u_register_core_side (
    .clk               (clk_core),
    .tile_reset        (tile_reset),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .request           (front_request),
    .write             (front_write),
    .address           (front_address),
    .write_data        (front_write_data),
    .acknowledge       (core_acknowledge),
    .read_data         (core_read_data),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  register_decode #(
    .ENGINES        (ENGINES),
    .DROP_EVENTS    (5),
    .DISCARD_EVENTS (2)
  ) u_register_decode (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .tile_reset        (tile_reset),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .route_we          (route_we),
    .route_color       (route_color),
    .route_wdata       (route_wdata),
    .route_rdata       (route_rdata),
    .route_refused     (route_refused),
    .dropped           (dropped),
    .push_valid        (push_valid),
    .push_color        (push_color),
    .push_descriptor   (push_data),
    .push_done         (push_result_valid),
    .push_result       (push_result),
    .push_refused      (push_refused),
    .discarded         (discarded),
    .map_engine        (color_map_engine),
    .map_valid         (color_map_valid),
    .engine_use        (engines_in_use),
    .task_request      (task_request),
    .task_write        (task_write),
    .task_address      (task_address),
    .task_write_data   (task_write_data),
    .task_grant        (task_grant),
    .task_read_valid   (task_read_valid),
    .task_read_data    (task_read_data),
    .ready_mask        (ready_mask)
  );

endmodule
