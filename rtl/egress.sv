module egress #(
  parameter int ENGINES = 16,
  parameter int READ_LATENCY = 6
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,
  input  logic                     arbiter_reset,
  input  logic [ENGINES-1:0]       engine_active,
  input  logic [ENGINES-1:0]       engine_outbound,
  input  logic [ENGINES-1:0]       engine_last,
  input  logic [ENGINES-1:0]       engine_release,
  input  logic [ENGINES-1:0][12:0] engine_address,
  input  logic [ENGINES-1:0][5:0]  engine_task,
  input  logic [ENGINES-1:0][4:0]  engine_color,
  output logic [ENGINES-1:0]       engine_step,
  output logic                     release_valid,
  output logic [4:0]               release_color,
  output logic                     fr_valid,
  input  logic                     fr_ready,
  output logic [12:0]              fr_addr,
  input  logic                     fr_rvalid,
  input  logic [31:0]              fr_rdata,
  output logic                     up_valid,
  input  logic                     up_ready,
  output logic [31:0]              up_data,
  output logic [4:0]               up_color,
  output logic                     out_done,
  output logic [5:0]               out_done_task
);

  function automatic int index_bits(input int size);
    int bits;
    bits = 1;
    while ((1 << bits) < size) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // a slot is held from the issue edge to the pop edge, READ_LATENCY + 2 cycles, and the slot
  // that pops can be granted in the same cycle
  localparam int SLOTS = READ_LATENCY + 2;
  localparam int POINTER_BITS = index_bits(SLOTS);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(SLOTS - 1);
  localparam logic [POINTER_BITS:0] ALL_SLOTS = (POINTER_BITS + 1)'(SLOTS);

  logic [ENGINES-1:0]          request;
  logic [ENGINES-1:0]          grant;
  logic                        issue;
  logic                        issue_enable;
  logic                        issue_free;
  logic [12:0]                 grant_address;
  logic [5:0]                  grant_task;
  logic [4:0]                  grant_color;
  logic                        grant_last;
  logic                        grant_release;
  logic [SLOTS-1:0][31:0]      slot_data;
  logic [SLOTS-1:0]            slot_data_enable;
  logic [SLOTS-1:0]            slot_data_clk;
  logic [SLOTS-1:0][4:0]       slot_color;
  logic [SLOTS-1:0][5:0]       slot_task;
  logic [SLOTS-1:0]            slot_last;
  logic [SLOTS-1:0]            slot_arrived;
  logic [POINTER_BITS-1:0]     tag_pointer;
  logic [POINTER_BITS-1:0]     data_pointer;
  logic [POINTER_BITS-1:0]     head_pointer;
  logic [POINTER_BITS:0]       free_slots;
  logic                        arrive;
  logic                        pop;
  logic [POINTER_BITS-1:0]     head_next_pointer;
  logic                        head_arrive;
  logic                        next_arrive;
  logic                        head_tag;
  logic                        next_tag;
  logic                        head_valid;
  logic [31:0]                 head_data;
  logic [4:0]                  head_color;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == LAST_SLOT) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // read issue: one round robin over the outbound engines, only with a free slot
  assign request = engine_active & engine_outbound;
  assign issue_free = ~fr_valid | fr_ready;
  assign issue_enable = ((free_slots != '0) | pop) & issue_free & ~arbiter_reset;

  output_arbiter #(
    .INPUTS (ENGINES)
  ) u_arbiter (
    .clk     (clk),
    .reset   (core_reset),
    .enable  (issue_enable),
    .request (request),
    .grant   (grant)
  );

  assign engine_step = grant;
  assign issue = |grant;

  always_comb begin
    grant_address = '0;
    grant_task = '0;
    grant_color = '0;
    grant_last = 1'b0;
    grant_release = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      grant_address = grant_address | (engine_address[e] & {13{grant[e]}});
      grant_task = grant_task | (engine_task[e] & {6{grant[e]}});
      grant_color = grant_color | (engine_color[e] & {5{grant[e]}});
      grant_last = grant_last | (engine_last[e] & grant[e]);
      grant_release = grant_release | (engine_release[e] & grant[e]);
    end
  end

  // the step that ends the stream frees the color in the same cycle
  assign release_valid = grant_last & grant_release;
  assign release_color = grant_color;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fr_valid <= 1'b0;
    end else if (issue_free) begin
      fr_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fr_addr <= grant_address;
    end
  end

  // outbound buffer: tag written at issue, data in issue order at the fixed latency
  assign arrive = fr_rvalid & ~arbiter_reset;
  assign up_valid = head_valid;
  assign up_data = head_data;
  assign up_color = head_color;
  assign pop = head_valid & up_ready;

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_color[tag_pointer] <= grant_color;
      slot_task[tag_pointer] <= grant_task;
      slot_last[tag_pointer] <= grant_last;
    end
  end

  // read data, one clock gate a slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_data_enable[slot] = (arrive & (data_pointer == POINTER_BITS'(slot))) | core_reset;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (slot_data_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_data_clk[slot])
    );

    always_ff @(posedge slot_data_clk[slot]) begin
      if (arrive && data_pointer == POINTER_BITS'(slot)) begin
        slot_data[slot] <= fr_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_pointer <= '0;
      data_pointer <= '0;
      head_pointer <= '0;
      free_slots <= ALL_SLOTS;
      slot_arrived <= '0;
    end else begin
      if (issue) begin
        tag_pointer <= advance(tag_pointer);
      end
      if (arrive) begin
        data_pointer <= advance(data_pointer);
        slot_arrived[data_pointer] <= 1'b1;
      end
      if (pop) begin
        head_pointer <= advance(head_pointer);
        slot_arrived[head_pointer] <= 1'b0;
      end
      if (issue && !pop) begin
        free_slots <= free_slots - 1'b1;
      end else if (pop && !issue) begin
        free_slots <= free_slots + 1'b1;
      end
    end
  end

  // head slot in flops, loaded from the slot that is head after this edge, with the writes of this edge
  assign head_next_pointer = advance(head_pointer);
  assign head_arrive = arrive & (data_pointer == head_pointer);
  assign next_arrive = arrive & (data_pointer == head_next_pointer);
  assign head_tag = issue & (tag_pointer == head_pointer);
  assign next_tag = issue & (tag_pointer == head_next_pointer);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= slot_arrived[head_next_pointer] | next_arrive;
    end else begin
      head_valid <= head_valid | head_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= next_arrive ? fr_rdata : slot_data[head_next_pointer];
    end else if (head_arrive) begin
      head_data <= fr_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_color <= slot_color[0];
    end else if (pop) begin
      head_color <= next_tag ? grant_color : slot_color[head_next_pointer];
    end else if (head_tag) begin
      head_color <= grant_color;
    end
  end

  // stream end once its last wavelet is in the router
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_done <= 1'b0;
      out_done_task <= '0;
    end else begin
      out_done <= pop & slot_last[head_pointer];
      out_done_task <= slot_task[head_pointer];
    end
  end

endmodule
