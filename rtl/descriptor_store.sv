module descriptor_store #(
  parameter int ENGINES = 16
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    push_accept,
  input  logic [ENGINES-1:0]      push_target,
  input  logic [4:0]              push_color,
  input  logic [127:0]            push_data,
  input  logic [ENGINES-1:0]      engine_reserved,
  input  logic [ENGINES-1:0]      engine_standby_valid,
  input  logic [ENGINES-1:0][4:0] engine_color,
  output logic [ENGINES-1:0]      queue_full,
  output logic [ENGINES-1:0]      queue_pending,
  output logic [ENGINES-1:0]      loading,
  output logic [ENGINES-1:0]      standby_write,
  output logic [127:0]            standby_descriptor
);

  // queue pointers sit with the engine that owns the color
  logic [ENGINES-1:0][1:0] head;
  logic [ENGINES-1:0][1:0] tail;
  logic [ENGINES-1:0][2:0] count;
  logic [ENGINES-1:0]      push_select;
  logic [ENGINES-1:0]      need;
  logic [ENGINES-1:0]      issue;
  logic [1:0]              push_slot;
  logic [4:0]              issue_color;
  logic [1:0]              issue_slot;
  logic                    command_access;
  logic                    command_write;
  logic [6:0]              command_address;
  logic [127:0]            command_data;
  logic [127:0]            read_data;

  for (genvar e = 0; e < ENGINES; e++) begin : queue
    assign push_select[e] = push_accept & push_target[e];
    assign queue_full[e] = count[e][2];
    assign queue_pending[e] = count[e] != 3'd0;
    assign need[e] = engine_reserved[e] & ~engine_standby_valid[e] & queue_pending[e] & ~loading[e];

    // a push and a load never meet in one cycle because they share the macro port
    always_ff @(posedge clk) begin
      if (core_reset) begin
        head[e] <= 2'd0;
        tail[e] <= 2'd0;
        count[e] <= 3'd0;
      end else if (push_select[e]) begin
        tail[e] <= tail[e] + 2'd1;
        count[e] <= count[e] + 3'd1;
      end else if (issue[e]) begin
        head[e] <= head[e] + 2'd1;
        count[e] <= count[e] - 3'd1;
      end
    end
  end

  descriptor_loader #(
    .ENGINES (ENGINES)
  ) u_loader (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .need               (need),
    .port_busy          (push_accept),
    .issue              (issue),
    .read_data          (read_data),
    .standby_write      (standby_write),
    .standby_descriptor (standby_descriptor),
    .loading            (loading)
  );

  // slot of the push and of the load
  always_comb begin
    push_slot = '0;
    issue_color = '0;
    issue_slot = '0;
    for (int e = 0; e < ENGINES; e++) begin
      push_slot = push_slot | (tail[e] & {2{push_select[e]}});
      issue_color = issue_color | (engine_color[e] & {5{issue[e]}});
      issue_slot = issue_slot | (head[e] & {2{issue[e]}});
    end
  end

  // macro command register, the push goes first
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_access <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_access <= push_accept | (|issue);
      command_write <= push_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (push_accept) begin
      command_address <= {push_color, push_slot};
      command_data <= push_data;
    end else if (|issue) begin
      command_address <= {issue_color, issue_slot};
    end
  end

  // entry = color * 4 + slot
  sram_128x64 u_low (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .access     (command_access),
    .write      (command_write),
    .address    (command_address),
    .write_data (command_data[63:0]),
    .read_data  (read_data[63:0])
  );

  sram_128x64 u_high (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .access     (command_access),
    .write      (command_write),
    .address    (command_address),
    .write_data (command_data[127:64]),
    .read_data  (read_data[127:64])
  );

endmodule
