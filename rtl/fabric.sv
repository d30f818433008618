module fabric #(
  parameter int ENGINES = 16,
  parameter int READ_LATENCY = 6
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                arbiter_reset,
  input  logic                tile_reset,
  input  logic                scan_en,

  // mesh links
  input  logic [31:0]         link_n_rx_data,
  input  logic [4:0]          link_n_rx_color,
  input  logic                link_n_rx_valid,
  output logic                link_n_rx_credit,
  output logic [31:0]         link_n_tx_data,
  output logic [4:0]          link_n_tx_color,
  output logic                link_n_tx_valid,
  input  logic                link_n_tx_credit,
  input  logic [31:0]         link_e_rx_data,
  input  logic [4:0]          link_e_rx_color,
  input  logic                link_e_rx_valid,
  output logic                link_e_rx_credit,
  output logic [31:0]         link_e_tx_data,
  output logic [4:0]          link_e_tx_color,
  output logic                link_e_tx_valid,
  input  logic                link_e_tx_credit,
  input  logic [31:0]         link_s_rx_data,
  input  logic [4:0]          link_s_rx_color,
  input  logic                link_s_rx_valid,
  output logic                link_s_rx_credit,
  output logic [31:0]         link_s_tx_data,
  output logic [4:0]          link_s_tx_color,
  output logic                link_s_tx_valid,
  input  logic                link_s_tx_credit,
  input  logic [31:0]         link_w_rx_data,
  input  logic [4:0]          link_w_rx_color,
  input  logic                link_w_rx_valid,
  output logic                link_w_rx_credit,
  output logic [31:0]         link_w_tx_data,
  output logic [4:0]          link_w_tx_color,
  output logic                link_w_tx_valid,
  input  logic                link_w_tx_credit,

  // fabric write lanes to the local store
  output logic [1:0]          fw_valid,
  input  logic [1:0]          fw_ready,
  output logic [1:0][12:0]    fw_addr,
  output logic [1:0][31:0]    fw_data,
  output logic [1:0]          fw_last,
  output logic [1:0][5:0]     fw_task,

  // fabric read lane from the local store
  output logic                fr_valid,
  input  logic                fr_ready,
  output logic [12:0]         fr_addr,
  input  logic                fr_rvalid,
  input  logic [31:0]         fr_rdata,

  // outbound stream completion to the task trigger
  output logic                out_done,
  output logic [5:0]          out_done_task,

  // register decode: route table
  input  logic                route_we,
  input  logic [4:0]          route_color,
  input  logic [5:0]          route_wdata,
  output logic [31:0][5:0]    route_rdata,
  output logic                route_refused,

  // register decode: descriptor push, result 1 accepted, 2 refused no engine, 3 refused queue full
  input  logic                push_valid,
  input  logic [4:0]          push_color,
  input  logic [127:0]        push_data,
  output logic                push_result_valid,
  output logic [1:0]          push_result,
  output logic                push_refused,

  // register decode: counter pulses, one bit per source
  output logic [1:0]          discarded,
  output logic [4:0]          dropped,

  // register decode: color map and engine use
  output logic [31:0]         color_map_valid,
  output logic [31:0][4:0]    color_map_engine,
  output logic [4:0]          engines_in_use
);

  logic [3:0]              link_rx_valid;
  logic [3:0][31:0]        link_rx_data;
  logic [3:0][4:0]         link_rx_color;
  logic [3:0]              link_rx_credit;
  logic [3:0]              link_tx_valid;
  logic [3:0][31:0]        link_tx_data;
  logic [3:0][4:0]         link_tx_color;
  logic [3:0]              link_tx_credit;
  logic [1:0]              ramp_valid;
  logic [1:0]              ramp_ready;
  logic [1:0][31:0]        ramp_data;
  logic [1:0][4:0]         ramp_color;
  logic [1:0]              ramp_looped;
  logic                    up_valid;
  logic                    up_ready;
  logic [31:0]             up_data;
  logic [4:0]              up_color;
  logic                    stage_push_valid;
  logic [4:0]              stage_push_color;
  logic                    store_push;
  logic [ENGINES-1:0]      store_target;
  logic [127:0]            store_data;
  logic                    egress_release;
  logic [4:0]              egress_release_color;
  logic [ENGINES-1:0]      queue_full;
  logic [ENGINES-1:0]      queue_pending;
  logic [ENGINES-1:0]      loading;
  logic [ENGINES-1:0]      standby_write;
  logic [127:0]            standby_descriptor;
  logic [2:0]              standby_zero_flags;
  logic [ENGINES-1:0]      inbound_step;
  logic [ENGINES-1:0]      outbound_step;
  logic [ENGINES-1:0]      engine_allocate;
  logic [ENGINES-1:0]      engine_reserved;
  logic [ENGINES-1:0][4:0] engine_color;
  logic [ENGINES-1:0]      engine_active;
  logic [ENGINES-1:0]      engine_outbound;
  logic [ENGINES-1:0][12:0] engine_address;
  logic [ENGINES-1:0]      engine_last;
  logic [ENGINES-1:0][5:0] engine_task;
  logic [ENGINES-1:0]      engine_standby_valid;
  logic [ENGINES-1:0]      engine_release;

  // link order n, e, s, w
  assign link_rx_valid = {link_w_rx_valid, link_s_rx_valid, link_e_rx_valid, link_n_rx_valid};
  assign link_rx_data = {link_w_rx_data, link_s_rx_data, link_e_rx_data, link_n_rx_data};
  assign link_rx_color = {link_w_rx_color, link_s_rx_color, link_e_rx_color, link_n_rx_color};
  assign link_tx_credit = {link_w_tx_credit, link_s_tx_credit, link_e_tx_credit, link_n_tx_credit};
  assign {link_w_rx_credit, link_s_rx_credit, link_e_rx_credit, link_n_rx_credit} = link_rx_credit;
  assign {link_w_tx_valid, link_s_tx_valid, link_e_tx_valid, link_n_tx_valid} = link_tx_valid;
  assign {link_w_tx_data, link_s_tx_data, link_e_tx_data, link_n_tx_data} = link_tx_data;
  assign {link_w_tx_color, link_s_tx_color, link_e_tx_color, link_n_tx_color} = link_tx_color;

  router u_router (
    .clk            (clk),
    .core_reset     (core_reset),
    .arbiter_reset  (arbiter_reset),
    .tile_reset     (tile_reset),
    .scan_en        (scan_en),
    .link_rx_valid  (link_rx_valid),
    .link_rx_data   (link_rx_data),
    .link_rx_color  (link_rx_color),
    .link_rx_credit (link_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_data   (link_tx_data),
    .link_tx_color  (link_tx_color),
    .link_tx_credit (link_tx_credit),
    .ramp_valid     (ramp_valid),
    .ramp_ready     (ramp_ready),
    .ramp_data      (ramp_data),
    .ramp_color     (ramp_color),
    .ramp_looped    (ramp_looped),
    .up_valid       (up_valid),
    .up_ready       (up_ready),
    .up_data        (up_data),
    .up_color       (up_color),
    .route_we       (route_we),
    .route_color    (route_color),
    .route_wdata    (route_wdata),
    .route_rdata    (route_rdata),
    .lane_locked    (color_map_valid),
    .route_refused  (route_refused),
    .dropped        (dropped)
  );

  ingress #(
    .ENGINES (ENGINES)
  ) u_ingress (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .arbiter_reset        (arbiter_reset),
    .ramp_valid           (ramp_valid),
    .ramp_ready           (ramp_ready),
    .ramp_data            (ramp_data),
    .ramp_color           (ramp_color),
    .ramp_looped          (ramp_looped),
    .fw_valid             (fw_valid),
    .fw_ready             (fw_ready),
    .fw_addr              (fw_addr),
    .fw_data              (fw_data),
    .fw_last              (fw_last),
    .fw_task              (fw_task),
    .push_valid           (push_valid),
    .push_color           (push_color),
    .push_data            (push_data),
    .push_result_valid    (push_result_valid),
    .push_result          (push_result),
    .push_refused         (push_refused),
    .stage_push_valid     (stage_push_valid),
    .stage_push_color     (stage_push_color),
    .store_push           (store_push),
    .store_target         (store_target),
    .store_data           (store_data),
    .queue_full           (queue_full),
    .engine_reserved      (engine_reserved),
    .engine_color         (engine_color),
    .engine_active        (engine_active),
    .engine_outbound      (engine_outbound),
    .engine_last          (engine_last),
    .engine_release       (engine_release),
    .engine_address       (engine_address),
    .engine_task          (engine_task),
    .engine_step          (inbound_step),
    .engine_allocate      (engine_allocate),
    .egress_release       (egress_release),
    .egress_release_color (egress_release_color),
    .discarded            (discarded),
    .map_valid            (color_map_valid),
    .map_engine           (color_map_engine),
    .engines_in_use       (engines_in_use)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    stream_engine u_engine (
      .clk                (clk),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .allocate           (engine_allocate[e]),
      .allocate_color     (stage_push_color),
      .step               (inbound_step[e] | outbound_step[e]),
      .standby_write      (standby_write[e]),
      .standby_descriptor (standby_descriptor),
      .standby_zero_flags (standby_zero_flags),
      .queue_pending      (queue_pending[e]),
      .loading            (loading[e]),
      .push_valid         (stage_push_valid),
      .push_color         (stage_push_color),
      .reserved           (engine_reserved[e]),
      .color              (engine_color[e]),
      .active             (engine_active[e]),
      .outbound           (engine_outbound[e]),
      .address            (engine_address[e]),
      .last               (engine_last[e]),
      .task_id            (engine_task[e]),
      .standby_valid      (engine_standby_valid[e]),
      .release_on_last    (engine_release[e])
    );
  end

  descriptor_store #(
    .ENGINES (ENGINES)
  ) u_descriptor_store (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .push_accept          (store_push),
    .push_target          (store_target),
    .push_color           (stage_push_color),
    .push_data            (store_data),
    .engine_reserved      (engine_reserved),
    .engine_standby_valid (engine_standby_valid),
    .engine_color         (engine_color),
    .queue_full           (queue_full),
    .queue_pending        (queue_pending),
    .loading              (loading),
    .standby_write        (standby_write),
    .standby_descriptor   (standby_descriptor),
    .standby_zero_flags   (standby_zero_flags)
  );

  egress #(
    .ENGINES      (ENGINES),
    .READ_LATENCY (READ_LATENCY)
  ) u_egress (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .arbiter_reset   (arbiter_reset),
    .engine_active   (engine_active),
    .engine_outbound (engine_outbound),
    .engine_last     (engine_last),
    .engine_release  (engine_release),
    .engine_address  (engine_address),
    .engine_task     (engine_task),
    .engine_color    (engine_color),
    .engine_step     (outbound_step),
    .release_valid   (egress_release),
    .release_color   (egress_release_color),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_addr         (fr_addr),
    .fr_rvalid       (fr_rvalid),
    .fr_rdata        (fr_rdata),
    .up_valid        (up_valid),
    .up_ready        (up_ready),
    .up_data         (up_data),
    .up_color        (up_color),
    .out_done        (out_done),
    .out_done_task   (out_done_task)
  );

endmodule
