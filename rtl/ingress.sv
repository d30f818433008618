module ingress #(
  parameter int ENGINES = 16
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,
  input  logic                     arbiter_reset,
  input  logic [1:0]               ramp_valid,
  output logic [1:0]               ramp_ready,
  input  logic [1:0][31:0]         ramp_data,
  input  logic [1:0][4:0]          ramp_color,
  input  logic [1:0]               ramp_looped,
  output logic [1:0]               fw_valid,
  input  logic [1:0]               fw_ready,
  output logic [1:0][12:0]         fw_addr,
  output logic [1:0][31:0]         fw_data,
  output logic [1:0]               fw_last,
  output logic [1:0][5:0]          fw_task,
  input  logic                     push_valid,
  input  logic [4:0]               push_color,
  input  logic [127:0]             push_data,
  output logic                     push_result_valid,
  output logic [1:0]               push_result,
  output logic                     push_refused,
  output logic                     stage_push_valid,
  output logic [4:0]               stage_push_color,
  output logic                     store_push,
  output logic [ENGINES-1:0]       store_target,
  output logic [127:0]             store_data,
  input  logic [ENGINES-1:0]       queue_full,
  input  logic [ENGINES-1:0]       engine_reserved,
  input  logic [ENGINES-1:0][4:0]  engine_color,
  input  logic [ENGINES-1:0]       engine_active,
  input  logic [ENGINES-1:0]       engine_outbound,
  input  logic [ENGINES-1:0]       engine_last,
  input  logic [ENGINES-1:0]       engine_release,
  input  logic [ENGINES-1:0][12:0] engine_address,
  input  logic [ENGINES-1:0][5:0]  engine_task,
  output logic [ENGINES-1:0]       engine_step,
  output logic [ENGINES-1:0]       engine_allocate,
  input  logic                     egress_release,
  input  logic [4:0]               egress_release_color,
  output logic [1:0]               discarded,
  output logic [31:0]              map_valid,
  output logic [31:0][4:0]         map_engine,
  output logic [4:0]               engines_in_use
);

  localparam logic [1:0] RESULT_ACCEPTED = 2'd1;
  localparam logic [1:0] RESULT_NO_ENGINE = 2'd2;
  localparam logic [1:0] RESULT_QUEUE_FULL = 2'd3;
  localparam int GROUPS = (ENGINES + 3) / 4;

  logic [ENGINES-1:0]            stage_push_match;
  logic [ENGINES-1:0]            push_owner;
  logic                          push_map_valid;
  logic                          push_full;
  logic [ENGINES-1:0]            free;
  logic [ENGINES-1:0]            free_below;
  logic [ENGINES-1:0]            free_pick;
  logic [4:0]                    free_index;
  logic                          allocate;
  logic                          accept_existing;
  logic [1:0]                    head_valid;
  logic [1:0]                    head_ready;
  logic [1:0][31:0]              head_data;
  logic [1:0][4:0]               head_color;
  logic [1:0]                    head_looped;
  logic [1:0][ENGINES-1:0]       head_match;
  logic [1:0]                    lane_map_valid;
  logic [ENGINES-1:0]            engine_receiving;
  logic [1:0]                    lane_receiving;
  logic [1:0][ENGINES-1:0]       lane_select;
  logic [1:0]                    lane_ready;
  logic [1:0]                    lane_last;
  logic [1:0]                    lane_release;
  logic [1:0][12:0]              lane_address;
  logic [1:0][5:0]               lane_task;
  logic [1:0]                    fw_free;
  logic                          lane_conflict;
  logic [1:0]                    take;
  logic [1:0]                    discard;
  logic [1:0]                    release_color;
  logic [31:0]                   map_set;
  logic [31:0]                   map_clear;
  logic [4*GROUPS-1:0]           group_reserved;
  logic [GROUPS-1:0][2:0]        group_count;
  logic [4:0]                    reserved_count;
  logic                          push_stage_enable;
  logic                          push_stage_clk;

  // push stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_push_valid <= 1'b0;
    end else begin
      stage_push_valid <= push_valid;
    end
  end

  // engines of the pushed color, a free engine compared against the color an allocation gives it at this edge
  assign push_stage_enable = push_valid | core_reset;

  clock_gate u_push_stage_gate (
    .clk         (clk),
    .enable      (push_stage_enable),
    .test_enable (scan_en),
    .gated_clk   (push_stage_clk)
  );

  always_ff @(posedge push_stage_clk) begin
    if (push_valid) begin
      stage_push_color <= push_color;
      store_data <= push_data;
      for (int e = 0; e < ENGINES; e++) begin
        stage_push_match[e] <= free[e] ? (stage_push_color == push_color) : (engine_color[e] == push_color);
      end
    end
  end

  // lowest free engine
  assign free = ~engine_reserved;

  always_comb begin
    free_below = free << 1;
    for (int span = 1; span < ENGINES; span = span * 2) begin
      free_below = free_below | (free_below << span);
    end
  end

  assign free_pick = free & ~free_below;

  always_comb begin
    free_index = '0;
    for (int e = 0; e < ENGINES; e++) begin
      free_index = free_index | (5'(e) & {5{free_pick[e]}});
    end
  end

  // push decision: a known color queues on its engine, a new color takes a free engine
  assign push_owner = stage_push_match & engine_reserved;
  assign push_map_valid = |push_owner;
  assign push_full = |(push_owner & queue_full);
  assign accept_existing = stage_push_valid & push_map_valid & ~push_full;
  assign allocate = stage_push_valid & ~push_map_valid & (|free);
  assign store_push = accept_existing | allocate;
  assign store_target = push_map_valid ? push_owner : free_pick;
  assign engine_allocate = free_pick & {ENGINES{allocate}};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_result_valid <= 1'b0;
      push_result <= 2'd0;
      push_refused <= 1'b0;
    end else begin
      push_result_valid <= stage_push_valid;
      push_refused <= stage_push_valid & ~store_push;
      if (stage_push_valid) begin
        if (store_push) begin
          push_result <= RESULT_ACCEPTED;
        end else if (push_map_valid) begin
          push_result <= RESULT_QUEUE_FULL;
        end else begin
          push_result <= RESULT_NO_ENGINE;
        end
      end
    end
  end

  // engines that take or await their color's wavelets
  assign engine_receiving = engine_reserved & ~(engine_active & engine_outbound);

  // lookup stage, one per ramp lane
  for (genvar l = 0; l < 2; l++) begin : lane
    ramp_queue #(
      .ENGINES (ENGINES)
    ) u_queue (
      .clk             (clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .write_valid     (ramp_valid[l]),
      .write_data      (ramp_data[l]),
      .write_color     (ramp_color[l]),
      .write_looped    (ramp_looped[l]),
      .space           (ramp_ready[l]),
      .read_valid      (head_valid[l]),
      .read_ready      (head_ready[l]),
      .read_data       (head_data[l]),
      .read_color      (head_color[l]),
      .read_looped     (head_looped[l]),
      .engine_color    (engine_color),
      .engine_free     (free),
      .allocate_color  (stage_push_color),
      .read_match      (head_match[l])
    );

    // the owner is the reserved engine of the color, the same engine the map names, found one-hot without a mux
    assign lane_select[l] = head_match[l] & engine_reserved;
    assign lane_map_valid[l] = |lane_select[l];

    always_comb begin
      lane_ready[l] = 1'b0;
      lane_last[l] = 1'b0;
      lane_release[l] = 1'b0;
      lane_address[l] = '0;
      lane_task[l] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        lane_ready[l] = lane_ready[l] | (lane_select[l][e] & engine_active[e] & ~engine_outbound[e]);
        lane_last[l] = lane_last[l] | (lane_select[l][e] & engine_last[e]);
        lane_release[l] = lane_release[l] | (lane_select[l][e] & engine_release[e]);
        lane_address[l] = lane_address[l] | (engine_address[e] & {13{lane_select[l][e]}});
        lane_task[l] = lane_task[l] | (engine_task[e] & {6{lane_select[l][e]}});
      end
    end

    assign fw_free[l] = ~fw_valid[l] | fw_ready[l];

    // a wavelet whose engine runs an outbound stream is discarded as well, because waiting for the end of that
    // stream stops the lane for good when the stream is routed to its own ramp. the check starts from the
    // match flops, so it adds no load to the owner select of the step.
    // a looped back wavelet is discarded by where it came from, because the last wavelets of an outbound
    // stream can reach the lookup after its engine has switched to an inbound stream or been released.
    assign lane_receiving[l] = |(head_match[l] & engine_receiving);
    assign discard[l] = head_valid[l] & (~lane_receiving[l] | head_looped[l]) & ~arbiter_reset;
    assign head_ready[l] = take[l] | discard[l];
    assign release_color[l] = take[l] & lane_last[l] & lane_release[l];

    // fabric write register
    always_ff @(posedge clk) begin
      if (core_reset) begin
        fw_valid[l] <= 1'b0;
      end else if (fw_free[l]) begin
        fw_valid[l] <= take[l];
      end
    end

    always_ff @(posedge clk) begin
      if (take[l]) begin
        fw_addr[l] <= lane_address[l];
        fw_data[l] <= head_data[l];
        fw_last[l] <= lane_last[l];
        fw_task[l] <= lane_task[l];
      end
    end
  end

  // a lane change made before the color got its engine can leave its wavelets on both lanes, so lane 0 goes first
  assign lane_conflict = head_valid[0] & (|(lane_select[0] & lane_select[1]));
  assign take[0] = head_valid[0] & ~head_looped[0] & lane_map_valid[0] & lane_ready[0] & fw_free[0] & ~arbiter_reset;
  assign take[1] = head_valid[1] & ~head_looped[1] & lane_map_valid[1] & lane_ready[1] & fw_free[1] & ~lane_conflict
                 & ~arbiter_reset;
  assign engine_step = (lane_select[0] & {ENGINES{take[0]}}) | (lane_select[1] & {ENGINES{take[1]}});

  // color map: set by the push that reserves an engine, cleared in the cycle the engine is released
  for (genvar c = 0; c < 32; c++) begin : map
    assign map_set[c] = allocate & (stage_push_color == 5'(c));
    assign map_clear[c] = (release_color[0] & (head_color[0] == 5'(c)))
                        | (release_color[1] & (head_color[1] == 5'(c)))
                        | (egress_release & (egress_release_color == 5'(c)));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        map_valid[c] <= 1'b0;
      end else if (map_set[c]) begin
        map_valid[c] <= 1'b1;
      end else if (map_clear[c]) begin
        map_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        map_engine[c] <= '0;
      end else if (map_set[c]) begin
        map_engine[c] <= free_index;
      end
    end
  end

  // engines in use, counted in groups of four over two cycles
  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      if (core_reset) begin
        group_count[g] <= '0;
      end else begin
        group_count[g] <= {2'd0, group_reserved[4*g]} + {2'd0, group_reserved[4*g+1]}
                        + {2'd0, group_reserved[4*g+2]} + {2'd0, group_reserved[4*g+3]};
      end
    end
  end

  always_comb begin
    group_reserved = '0;
    group_reserved[ENGINES-1:0] = engine_reserved;
  end

  always_comb begin
    reserved_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      reserved_count = reserved_count + {2'd0, group_count[g]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      discarded <= '0;
      engines_in_use <= '0;
    end else begin
      discarded <= discard;
      engines_in_use <= reserved_count;
    end
  end

endmodule
