module descriptor_loader #(
  parameter int ENGINES = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [ENGINES-1:0] need,
  input  logic               port_busy,
  output logic [ENGINES-1:0] pick,
  output logic [ENGINES-1:0] issue,
  input  logic [127:0]       read_data,
  output logic [ENGINES-1:0] standby_write,
  output logic [127:0]       standby_descriptor,
  output logic [2:0]         standby_zero_flags,
  output logic [ENGINES-1:0] loading
);

  logic [ENGINES-1:0] below;
  logic [ENGINES-1:0] command_stage;
  logic [ENGINES-1:0] read_stage;
  logic               capture_enable;
  logic               capture_clk;

  // lowest engine that needs a standby copy, prefix tree
  always_comb begin
    below = need << 1;
    for (int span = 1; span < ENGINES; span = span * 2) begin
      below = below | (below << span);
    end
  end

  assign pick = need & ~below;
  assign issue = port_busy ? '0 : pick;

  // command register, macro read, then the capture register
  always_ff @(posedge clk) begin
    if (reset) begin
      command_stage <= '0;
      read_stage <= '0;
      standby_write <= '0;
    end else begin
      command_stage <= issue;
      read_stage <= command_stage;
      standby_write <= read_stage;
    end
  end

  assign loading = command_stage | read_stage | standby_write;

  // macro output is captured right away because of its long clock to output
  assign capture_enable = (|read_stage) | reset;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // the zero flags of the stored counts are formed once here, in the time the macro leaves
  always_ff @(posedge capture_clk) begin
    if (|read_stage) begin
      standby_descriptor <= read_data;
      for (int k = 0; k < 3; k++) begin
        standby_zero_flags[k] <= read_data[64+16*k +: 16] == 16'd0;
      end
    end
  end

endmodule
