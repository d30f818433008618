module event_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [EVENTS-1:0] events,
  output logic [15:0]       count
);

  localparam int StepWidth = $clog2(EVENTS + 1);

  logic [EVENTS-1:0]    events_seen;
  logic [StepWidth-1:0] step;
  logic [StepWidth:0]   low_sum;
  logic [15:StepWidth]  upper_carry;
  logic [15:0]          sum;
  logic                 overflow;
  logic                 count_enable;
  logic                 count_clk;

  // events are registered first, as they arrive from deep logic in other units
  always_ff @(posedge clk) begin
    if (reset) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  always_comb begin
    step = '0;
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      step = step + StepWidth'(events_seen[event_index]);
    end
  end

  // the step adds into the low bits, and its carry ripples through the upper bits by a prefix tree
  assign low_sum = {1'b0, count[StepWidth-1:0]} + {1'b0, step};

  always_comb begin
    upper_carry = count[15:StepWidth];
    for (int span = 1; span < 16 - StepWidth; span = span * 2) begin
      upper_carry = upper_carry & ~(~upper_carry << span);
    end
  end

  assign sum[StepWidth-1:0] = low_sum[StepWidth-1:0];
  assign sum[StepWidth] = count[StepWidth] ^ low_sum[StepWidth];
  assign overflow = low_sum[StepWidth] & upper_carry[15];

  for (genvar bit_index = StepWidth + 1; bit_index < 16; bit_index++) begin : carry
    assign sum[bit_index] = count[bit_index] ^ (low_sum[StepWidth] & upper_carry[bit_index - 1]);
  end

  // saturating count, a clear drops the events of its own cycle
  assign count_enable = (|events_seen) | clear | reset;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (overflow) begin
      count <= 16'hffff;
    end else begin
      count <= sum;
    end
  end

endmodule
