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
  output logic [127:0]            standby_descriptor,
  output logic [2:0]              standby_zero_flags
);

  // queue pointers sit with the engine that owns the color
  logic [ENGINES-1:0][1:0] head;
  logic [ENGINES-1:0][1:0] tail;
  logic [ENGINES-1:0][2:0] count;
  logic [ENGINES-1:0]      push_select;
  logic [ENGINES-1:0]      need;
  logic [ENGINES-1:0]      pick;
  logic [ENGINES-1:0]      issue;
  logic [ENGINES-1:0]      issued;
  logic [1:0]              push_slot;
  logic [4:0]              issue_color;
  logic [1:0]              issue_slot;
  logic                    command_access;
  logic                    command_write;
  logic [6:0]              command_address;
  logic [127:0]            command_data;
  logic [127:0]            read_data;
  logic [2:0][15:0]        stored_count;
  logic [2:0]              stored_zero;
  logic                    queue_enable;
  logic                    queue_clk;

  // value minus one with the borrow from a prefix tree, since a plain decrement maps to a ripple chain
  function automatic logic [15:0] minus_one(input logic [15:0] value);
    logic [15:0] borrow;
    borrow = {~value[14:0], 1'b1};
    for (int span = 1; span < 16; span = span * 2) begin
      borrow = borrow & ~(~borrow << span);
    end
    return value ^ borrow;
  endfunction

  // the head and count of an issued load move one edge later, so the wide select of the loader drives only
  // the command register. the outputs correct for the move and read as if the count had dropped at the issue.
  assign queue_enable = push_accept | (|issue) | (|issued) | core_reset;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : queue
    assign push_select[e] = push_accept & push_target[e];
    assign queue_full[e] = count[e][2] & ~issued[e];
    assign queue_pending[e] = issued[e] ? (count[e] > 3'd1) : (count[e] != 3'd0);
    assign need[e] = engine_reserved[e] & ~engine_standby_valid[e] & (count[e] != 3'd0) & ~loading[e];

    always_ff @(posedge queue_clk) begin
      if (core_reset) begin
        head[e] <= 2'd0;
        tail[e] <= 2'd0;
        count[e] <= 3'd0;
        issued[e] <= 1'b0;
      end else begin
        issued[e] <= issue[e];
        if (push_select[e]) begin
          tail[e] <= tail[e] + 2'd1;
        end
        if (issued[e]) begin
          head[e] <= head[e] + 2'd1;
        end
        if (push_select[e] && !issued[e]) begin
          count[e] <= count[e] + 3'd1;
        end else if (issued[e] && !push_select[e]) begin
          count[e] <= count[e] - 3'd1;
        end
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
    .pick               (pick),
    .issue              (issue),
    .read_data          (read_data),
    .standby_write      (standby_write),
    .standby_descriptor (standby_descriptor),
    .standby_zero_flags (standby_zero_flags),
    .loading            (loading)
  );

  // slot of the push and of the load, taken before the push decides between them
  always_comb begin
    push_slot = '0;
    issue_color = '0;
    issue_slot = '0;
    for (int e = 0; e < ENGINES; e++) begin
      push_slot = push_slot | (tail[e] & {2{push_target[e]}});
      issue_color = issue_color | (engine_color[e] & {5{pick[e]}});
      issue_slot = issue_slot | (head[e] & {2{pick[e]}});
    end
  end

  // macro command register, the push goes first
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_access <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_access <= push_accept | (|need);
      command_write <= push_accept;
    end
  end

  // the macro keeps each count reduced by one, a count of zero running one iteration, so that the engines
  // load their standby copy without logic
  for (genvar k = 0; k < 3; k++) begin : convert
    logic [15:0] raw;

    assign raw = push_data[64+16*k +: 16];
    assign stored_zero[k] = raw[15:1] == 15'd0;
    assign stored_count[k] = stored_zero[k] ? 16'd0 : minus_one(raw);
  end

  // the push data is held by the push stage, so it is copied every cycle and written only with the push
  always_ff @(posedge clk) begin
    if (push_accept) begin
      command_address <= {push_color, push_slot};
    end else if (|need) begin
      command_address <= {issue_color, issue_slot};
    end
    command_data <= {push_data[127:112], stored_count, push_data[63:0]};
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
