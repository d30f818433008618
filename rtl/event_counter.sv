module event_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic [EVENTS-1:0] events,
  output logic [15:0]       count
);

  localparam int StepWidth = $clog2(EVENTS + 1);

  logic [EVENTS-1:0]    events_seen;
  logic [StepWidth-1:0] step;
  logic [16:0]          sum;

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

  assign sum = {1'b0, count} + 17'(step);

  // saturating count, a clear drops the events of its own cycle
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
