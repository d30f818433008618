module lane_queue #(
  parameter int WIDTH = 40,
  parameter int KEY_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  output logic                 second_valid,
  output logic [KEY_WIDTH-1:0] second_key,
  output logic                 space_next
);

  logic             head_load;
  logic             second_load;
  logic             second_valid_next;
  logic [WIDTH-1:0] second_data;
  logic             second_enable;
  logic             second_clk;

  // the ready register outside is cleared when the queue fills, so a push never meets two entries
  assign head_load = pop | ~head_valid;
  assign second_load = push & head_valid & ~pop;
  assign second_valid_next = (second_valid & ~pop) | second_load;
  assign space_next = ~second_valid_next;
  assign second_key = second_data[KEY_WIDTH-1:0];

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= second_valid | push | (head_valid & ~pop);
      second_valid <= second_valid_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= second_valid ? second_data : push_data;
    end
  end

  assign second_enable = second_load | reset;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (second_load) begin
      second_data <= push_data;
    end
  end

endmodule
