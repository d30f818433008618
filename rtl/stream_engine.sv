module stream_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         allocate,
  input  logic [4:0]   allocate_color,
  input  logic         step,
  input  logic         standby_write,
  input  logic [127:0] standby_descriptor,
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
  logic [2:0]       loaded_zero;
  logic             push_hit;
  logic             promote;
  logic [12:0]      step_stride;
  logic [12:0]      next_address;
  logic [2:0][15:0] count_less;
  logic [2:0]       count_one;
  logic             gate_enable;
  logic             engine_clk;

  // a count of zero runs one iteration
  for (genvar k = 0; k < 3; k++) begin : convert
    logic [15:0] raw;

    assign raw = standby_descriptor[64+16*k +: 16];
    assign loaded_zero[k] = raw[15:1] == 15'd0;
    assign loaded_count[k] = loaded_zero[k] ? 16'd0 : raw - 16'd1;
  end

  // release check for the step that ends the stream
  assign push_hit = push_valid & reserved & (push_color == color);
  assign release_on_last = ~standby_valid & ~queue_pending & ~loading & ~push_hit;

  assign last = active & (&count_zero);
  assign promote = standby_valid & ((step & last) | ~active);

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
    assign count_less[k] = count[k] - 16'd1;
    assign count_one[k] = count[k] == 16'd1;
  end

  // engine clock gate
  assign gate_enable = reset | allocate | step | standby_write | promote;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // control
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      reserved <= 1'b0;
      active <= 1'b0;
      standby_valid <= 1'b0;
    end else begin
      if (allocate) begin
        reserved <= 1'b1;
      end
      if (promote) begin
        active <= 1'b1;
        standby_valid <= 1'b0;
      end else begin
        if (standby_write) begin
          standby_valid <= 1'b1;
        end
        if (step && last) begin
          active <= 1'b0;
          if (release_on_last) begin
            reserved <= 1'b0;
          end
        end
      end
    end
  end

  // color of the reserved engine
  always_ff @(posedge engine_clk) begin
    if (allocate) begin
      color <= allocate_color;
    end
  end

  // standby copy
  always_ff @(posedge engine_clk) begin
    if (standby_write) begin
      standby_base <= standby_descriptor[12:0];
      standby_stride[0] <= standby_descriptor[25:13];
      standby_stride[1] <= standby_descriptor[38:26];
      standby_stride[2] <= standby_descriptor[51:39];
      standby_count <= loaded_count;
      standby_zero <= loaded_zero;
      standby_task <= standby_descriptor[117:112];
      standby_outbound <= standby_descriptor[118];
    end
  end

  // active stream
  always_ff @(posedge engine_clk) begin
    if (promote) begin
      address <= standby_base;
      stride <= standby_stride;
      count <= standby_count;
      count_zero <= standby_zero;
      reload <= standby_count[1:0];
      reload_zero <= standby_zero[1:0];
      task_id <= standby_task;
      outbound <= standby_outbound;
    end else if (step) begin
      address <= next_address;
      if (!count_zero[0]) begin
        count[0] <= count_less[0];
        count_zero[0] <= count_one[0];
      end else if (!count_zero[1]) begin
        count[0] <= reload[0];
        count_zero[0] <= reload_zero[0];
        count[1] <= count_less[1];
        count_zero[1] <= count_one[1];
      end else if (!count_zero[2]) begin
        count[0] <= reload[0];
        count_zero[0] <= reload_zero[0];
        count[1] <= reload[1];
        count_zero[1] <= reload_zero[1];
        count[2] <= count_less[2];
        count_zero[2] <= count_one[2];
      end
    end
  end

endmodule
