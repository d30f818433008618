module stream_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         allocate,
  input  logic [4:0]   allocate_color,
  input  logic         step,
  input  logic         standby_write,
  input  logic [127:0] standby_descriptor,
  input  logic [2:0]   standby_zero_flags,
  input  logic         queue_pending,
  input  logic         loading,
  input  logic         push_valid,
  input  logic [4:0]   push_color,
  output logic         reserved,
  output logic [4:0]   color,
  output logic         active,
  output logic         outbound,
  output logic [12:0]  address,
  output logic         last,
  output logic [5:0]   task_id,
  output logic         standby_valid,
  output logic         release_on_last
);

  // active stream
  logic [2:0][12:0] stride;
  logic [2:0][15:0] count;
  logic [2:0]       count_zero;
  logic [1:0][15:0] reload;
  logic [1:0]       reload_zero;

  // standby copy, counts already reduced by one
  logic [12:0]      standby_base;
  logic [2:0][12:0] standby_stride;
  logic [2:0][15:0] standby_count;
  logic [2:0]       standby_zero;
  logic [5:0]       standby_task;
  logic             standby_outbound;

  logic [2:0][15:0] loaded_count;
  logic             push_hit;
  logic [2:0]       promote_ready;
  logic             promote_idle;
  logic             step_promote_idle;
  logic             hold_promote_idle;
  logic             promote;
  logic [12:0]      step_stride;
  logic [12:0]      next_address;
  logic [2:0][15:0] count_less;
  logic [2:0]       count_one;
  logic             step_reserved;
  logic             step_last;
  logic             step_promote_ready;
  logic             hold_last;
  logic             hold_promote_ready;
  logic             step_active;
  logic             step_standby_valid;
  logic [12:0]      step_address;
  logic [2:0][15:0] step_count;
  logic [2:0]       step_count_zero;
  logic             hold_active;
  logic             hold_standby_valid;
  logic [2:0]       hold_count_zero;
  logic             gate_enable;
  logic             engine_clk;
  logic             stream_enable;
  logic             stream_clk;
  logic             standby_enable;
  logic             idle_with_standby;
  logic             standby_clk;

  // value minus one with the borrow from a prefix tree, since a plain decrement maps to a ripple chain
  function automatic logic [15:0] minus_one(input logic [15:0] value);
    logic [15:0] borrow;
    borrow = {~value[14:0], 1'b1};
    for (int span = 1; span < 16; span = span * 2) begin
      borrow = borrow & ~(~borrow << span);
    end
    return value ^ borrow;
  endfunction

  // the descriptor store keeps the counts reduced by one
  assign loaded_count = standby_descriptor[111:64];

  // release check for the step that ends the stream
  assign push_hit = push_valid & reserved & (push_color == color);
  assign release_on_last = ~standby_valid & ~queue_pending & ~loading & ~push_hit;

  // the step comes late from the lookup, so the state with and without a step is formed ahead and the step
  // only picks one. the last and promote flags are registered, the promote flag in three copies for its load.
  assign promote_idle = idle_with_standby;
  assign promote = step ? promote_ready[0] : promote_idle;

  // address step: the innermost level with iterations left advances
  always_comb begin
    if (!count_zero[0]) begin
      step_stride = stride[0];
    end else if (!count_zero[1]) begin
      step_stride = stride[1];
    end else begin
      step_stride = stride[2];
    end
  end

  assign next_address = address + step_stride;

  for (genvar k = 0; k < 3; k++) begin : decrement
    assign count_less[k] = minus_one(count[k]);
    assign count_one[k] = count[k] == 16'd1;
  end

  // engine clock gate
  assign gate_enable = reset | allocate | step | standby_write | promote_ready[2];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // the address and counts are clocked only by a step or by a promote while idle, which never meet because a
  // step needs an active stream, so the late step drives the gate enable and not their data
  assign stream_enable = reset | step | promote_idle;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  // control
  assign step_reserved = allocate | (reserved & ~(last & release_on_last));
  assign step_active = promote_ready[0] | (active & ~last);
  assign step_standby_valid = ~promote_ready[0] & (standby_valid | standby_write);
  assign hold_active = promote_idle | active;
  assign hold_standby_valid = ~promote_idle & (standby_valid | standby_write);

  // flags of the next step
  assign step_last = step_active & (&step_count_zero);
  assign step_promote_ready = step_standby_valid & (step_last | ~step_active);
  assign hold_last = hold_active & (&hold_count_zero);
  assign hold_promote_ready = hold_standby_valid & (hold_last | ~hold_active);

  // standby valid and not active, kept in a flop of its own because it selects the whole stream state
  assign step_promote_idle = step_standby_valid & ~step_active;
  assign hold_promote_idle = hold_standby_valid & ~hold_active;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      reserved <= 1'b0;
      active <= 1'b0;
      standby_valid <= 1'b0;
      last <= 1'b0;
      promote_ready <= '0;
      idle_with_standby <= 1'b0;
    end else if (step) begin
      reserved <= step_reserved;
      active <= step_active;
      standby_valid <= step_standby_valid;
      last <= step_last;
      promote_ready <= {3{step_promote_ready}};
      idle_with_standby <= step_promote_idle;
    end else begin
      reserved <= reserved | allocate;
      active <= hold_active;
      standby_valid <= hold_standby_valid;
      last <= hold_last;
      promote_ready <= {3{hold_promote_ready}};
      idle_with_standby <= hold_promote_idle;
    end
  end

  // color of the reserved engine
  always_ff @(posedge engine_clk) begin
    if (allocate) begin
      color <= allocate_color;
    end
  end

  // standby copy on a clock of its own, so the load pulse drives one gate and not every enable
  assign standby_enable = reset | standby_write;

  clock_gate u_standby_gate (
    .clk         (clk),
    .enable      (standby_enable),
    .test_enable (scan_en),
    .gated_clk   (standby_clk)
  );

  always_ff @(posedge standby_clk) begin
    standby_base <= standby_descriptor[12:0];
    standby_stride[0] <= standby_descriptor[25:13];
    standby_stride[1] <= standby_descriptor[38:26];
    standby_stride[2] <= standby_descriptor[51:39];
    standby_count <= loaded_count;
    standby_zero <= standby_zero_flags;
    standby_task <= standby_descriptor[117:112];
    standby_outbound <= standby_descriptor[118];
  end

  // active stream after a step: the next word, or the standby descriptor after the last word
  always_comb begin
    step_address = next_address;
    step_count = count;
    step_count_zero = count_zero;
    if (promote_ready[1]) begin
      step_address = standby_base;
      step_count = standby_count;
      step_count_zero = standby_zero;
    end else if (!count_zero[0]) begin
      step_count[0] = count_less[0];
      step_count_zero[0] = count_one[0];
    end else if (!count_zero[1]) begin
      step_count[0] = reload[0];
      step_count_zero[0] = reload_zero[0];
      step_count[1] = count_less[1];
      step_count_zero[1] = count_one[1];
    end else if (!count_zero[2]) begin
      step_count[0] = reload[0];
      step_count_zero[0] = reload_zero[0];
      step_count[1] = reload[1];
      step_count_zero[1] = reload_zero[1];
      step_count[2] = count_less[2];
      step_count_zero[2] = count_one[2];
    end
  end

  // active stream
  assign hold_count_zero = promote_idle ? standby_zero : count_zero;

  always_ff @(posedge stream_clk) begin
    if (promote_idle) begin
      address <= standby_base;
      count <= standby_count;
      count_zero <= standby_zero;
    end else begin
      address <= step_address;
      count <= step_count;
      count_zero <= step_count_zero;
    end
  end

  // strides and reloads load whenever a promote may follow, since the last word uses neither. the task and
  // direction wait for the promote because the last word still carries them.
  always_ff @(posedge engine_clk) begin
    if (promote_ready[2]) begin
      stride <= standby_stride;
      reload <= standby_count[1:0];
      reload_zero <= standby_zero[1:0];
    end
    if (promote) begin
      task_id <= standby_task;
      outbound <= standby_outbound;
    end
  end

endmodule
