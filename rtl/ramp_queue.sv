module ramp_queue #(
  parameter int ENGINES = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     write_valid,
  input  logic [31:0]              write_data,
  input  logic [4:0]               write_color,
  input  logic                     write_looped,
  output logic                     space,
  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [31:0]              read_data,
  output logic [4:0]               read_color,
  output logic                     read_looped,
  input  logic [ENGINES-1:0][4:0]  engine_color,
  input  logic [ENGINES-1:0]       engine_free,
  input  logic [4:0]               allocate_color,
  output logic [ENGINES-1:0]       read_match
);

  logic                     second_valid;
  logic [31:0]              second_data;
  logic [4:0]               second_color;
  logic                     second_looped;
  logic [ENGINES-1:0]       head_match;
  logic [ENGINES-1:0]       second_match;
  logic [ENGINES-1:0]       write_match;
  logic [ENGINES-1:0]       head_match_kept;
  logic [ENGINES-1:0]       second_match_kept;
  logic                     pop;
  logic                     head_load;
  logic                     second_load;
  logic                     second_valid_next;
  logic                     second_enable;
  logic                     second_clk;

  // each entry keeps the engines whose color equals its own, so the lookup starts from flops. a free engine
  // is compared with the color that an allocation would give it at this edge. its bit is read only once the
  // engine is reserved, and then it came from the allocation.
  for (genvar e = 0; e < ENGINES; e++) begin : match
    assign write_match[e] = engine_free[e] ? (allocate_color == write_color) : (engine_color[e] == write_color);
    assign head_match_kept[e] = engine_free[e] ? (allocate_color == read_color) : head_match[e];
    assign second_match_kept[e] = engine_free[e] ? (allocate_color == second_color) : second_match[e];
  end

  // head and second entry, the head at the outputs
  assign space = ~second_valid;
  assign read_match = head_match;
  assign pop = read_valid & read_ready;
  assign head_load = pop | ~read_valid;
  assign second_load = write_valid & read_valid & ~pop;
  assign second_valid_next = (second_valid & ~pop) | second_load;

  // two entries give full rate with space taken from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      read_valid <= second_valid | write_valid | (read_valid & ~pop);
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      read_data <= second_valid ? second_data : write_data;
      read_color <= second_valid ? second_color : write_color;
      read_looped <= second_valid ? second_looped : write_looped;
      head_match <= second_valid ? second_match_kept : write_match;
    end else begin
      head_match <= head_match_kept;
    end
    if (second_load) begin
      second_match <= write_match;
    end else begin
      second_match <= second_match_kept;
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
      second_data <= write_data;
      second_color <= write_color;
      second_looped <= write_looped;
    end
  end

endmodule
