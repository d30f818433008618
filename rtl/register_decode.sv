module register_decode #(
  parameter int ENGINES = 16,
  parameter int DROP_EVENTS = 5,
  parameter int DISCARD_EVENTS = 2
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      tile_reset,
  input  logic                      scan_en,
  input  logic                      access_start,
  input  logic                      access_write,
  input  logic [15:0]               access_address,
  input  logic [31:0]               access_write_data,
  output logic                      access_done,
  output logic [31:0]               access_read_data,
  output logic                      route_we,
  output logic [4:0]                route_color,
  output logic [5:0]                route_wdata,
  input  logic [31:0][5:0]          route_rdata,
  input  logic                      route_refused,
  input  logic [DROP_EVENTS-1:0]    dropped,
  output logic                      push_valid,
  output logic [4:0]                push_color,
  output logic [127:0]              push_descriptor,
  input  logic                      push_done,
  input  logic [1:0]                push_result,
  input  logic                      push_refused,
  input  logic [DISCARD_EVENTS-1:0] discarded,
  input  logic [31:0][4:0]          map_engine,
  input  logic [31:0]               map_valid,
  input  logic [4:0]                engine_use,
  output logic                      task_request,
  output logic                      task_write,
  output logic [5:0]                task_address,
  output logic [27:0]               task_write_data,
  input  logic                      task_grant,
  input  logic                      task_read_valid,
  input  logic [27:0]               task_read_data,
  input  logic [63:0]               ready_mask
);

  localparam logic [23:0] IdUpper = 24'h464d_00;
  localparam logic [7:0] Revision = 8'h02;

  typedef enum logic [1:0] {
    Idle,
    Execute,
    WaitTask,
    WaitPush
  } state_t;

  state_t state;

  // address decode, registered at the start of an access
  logic select_id;
  logic select_config;
  logic select_engine_use;
  logic select_discarded;
  logic select_refused_push;
  logic select_refused_lane;
  logic select_push_status;
  logic select_stage;
  logic select_push;
  logic select_route;
  logic select_dropped;
  logic select_color_map;
  logic select_ready_low;
  logic select_ready_high;
  logic select_task;
  logic [15:0] route_offset;
  logic [4:0]  map_color;

  assign route_offset = access_address - 16'h0010;

  // access registers, clocked while an access is open
  logic access_enable;
  logic access_clk;

  assign access_enable = access_start | (state != Idle) | core_reset;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_start) begin
      select_id <= access_address == 16'h0000;
      select_config <= access_address == 16'h0002;
      select_engine_use <= access_address == 16'h0003;
      select_discarded <= access_address == 16'h0004;
      select_refused_push <= access_address == 16'h0005;
      select_refused_lane <= access_address == 16'h0006;
      select_push_status <= access_address == 16'h0007;
      select_stage <= access_address[15:2] == 14'h0002;
      select_push <= access_address == 16'h000c;
      select_route <= route_offset[15:5] == 11'd0;
      select_dropped <= access_address == 16'h0030;
      select_color_map <= access_address[15:5] == 11'h002;
      select_ready_low <= access_address == 16'h0060;
      select_ready_high <= access_address == 16'h0061;
      select_task <= access_address[15:6] == 10'h004;
      route_color <= route_offset[4:0];
    end
  end

  assign route_wdata = access_write_data[5:0];
  assign map_color = access_address[4:0];
  assign task_address = access_address[5:0];
  assign task_write_data = access_write_data[27:0];
  assign task_write = access_write;
  assign push_color = access_write_data[4:0];

  // error counters
  logic        clear_discarded;
  logic        clear_refused_push;
  logic        clear_refused_lane;
  logic        clear_dropped;
  logic [15:0] discarded_count;
  logic [15:0] refused_push_count;
  logic [15:0] refused_lane_count;
  logic [15:0] dropped_count;

  assign clear_discarded = state == Execute && access_write && select_discarded;
  assign clear_refused_push = state == Execute && access_write && select_refused_push;
  assign clear_refused_lane = state == Execute && access_write && select_refused_lane;
  assign clear_dropped = state == Execute && access_write && select_dropped;

  event_counter #(
    .EVENTS (DISCARD_EVENTS)
  ) u_discarded_counter (
    .clk    (clk),
    .reset  (core_reset),
    .scan_en (scan_en),
    .clear  (clear_discarded),
    .events (discarded),
    .count  (discarded_count)
  );

  event_counter #(
    .EVENTS (1)
  ) u_refused_push_counter (
    .clk    (clk),
    .reset  (core_reset),
    .scan_en (scan_en),
    .clear  (clear_refused_push),
    .events (push_refused),
    .count  (refused_push_count)
  );

  event_counter #(
    .EVENTS (1)
  ) u_refused_lane_counter (
    .clk    (clk),
    .reset  (core_reset),
    .scan_en (scan_en),
    .clear  (clear_refused_lane),
    .events (route_refused),
    .count  (refused_lane_count)
  );

  event_counter #(
    .EVENTS (DROP_EVENTS)
  ) u_dropped_counter (
    .clk    (clk),
    .reset  (core_reset),
    .scan_en (scan_en),
    .clear  (clear_dropped),
    .events (dropped),
    .count  (dropped_count)
  );

  // descriptor staging and push status
  logic [3:0][31:0] stage;
  logic [1:0]       push_status;

  assign push_descriptor = stage;

  // the staging words outlive a core reset, because a push that the reset cuts short runs again after it and
  // must queue the descriptor that was staged
  logic stage_enable;
  logic stage_clk;

  assign stage_enable = (state == Execute && access_write && select_stage) | tile_reset;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (tile_reset) begin
      stage <= '0;
    end else if (!core_reset && state == Execute && access_write && select_stage) begin
      stage[access_address[1:0]] <= access_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_status <= '0;
    end else if (push_done) begin
      push_status <= push_result;
    end
  end

  // metal revision, the ID's low byte
  logic [7:0] revision;

  revision_tie #(
    .REVISION (Revision)
  ) u_revision (
    .revision (revision)
  );

  // read data, the selects are one-hot
  logic [31:0] read_value;

  assign read_value = ({32{select_id}} & {IdUpper, revision})
                    | ({32{select_config}} & 32'(ENGINES))
                    | ({32{select_engine_use}} & 32'(engine_use))
                    | ({32{select_discarded}} & 32'(discarded_count))
                    | ({32{select_refused_push}} & 32'(refused_push_count))
                    | ({32{select_refused_lane}} & 32'(refused_lane_count))
                    | ({32{select_push_status}} & 32'(push_status))
                    | ({32{select_stage}} & stage[access_address[1:0]])
                    | ({32{select_route}} & 32'(route_rdata[route_color]))
                    | ({32{select_dropped}} & 32'(dropped_count))
                    | ({32{select_color_map}} & 32'({map_valid[map_color], 3'd0, map_engine[map_color]}))
                    | ({32{select_ready_low}} & ready_mask[31:0])
                    | ({32{select_ready_high}} & ready_mask[63:32]);

  // access sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= Idle;
      access_done <= 1'b0;
      route_we <= 1'b0;
      push_valid <= 1'b0;
      task_request <= 1'b0;
    end else begin
      access_done <= 1'b0;
      route_we <= 1'b0;
      push_valid <= 1'b0;
      case (state)
        Idle: begin
          if (access_start) begin
            state <= Execute;
          end
        end
        Execute: begin
          if (select_task) begin
            task_request <= 1'b1;
            state <= WaitTask;
          end else if (access_write && select_push) begin
            push_valid <= 1'b1;
            state <= WaitPush;
          end else begin
            route_we <= access_write & select_route;
            access_done <= 1'b1;
            state <= Idle;
          end
        end
        WaitTask: begin
          if (task_grant) begin
            task_request <= 1'b0;
          end
          if ((task_grant && access_write) || task_read_valid) begin
            access_done <= 1'b1;
            state <= Idle;
          end
        end
        default: begin
          if (push_done) begin
            access_done <= 1'b1;
            state <= Idle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge access_clk) begin
    if (state == Execute) begin
      access_read_data <= read_value;
    end else if (state == WaitTask && task_read_valid) begin
      access_read_data <= {4'd0, task_read_data};
    end
  end

endmodule
