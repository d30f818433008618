module link_receiver #(
  parameter int POINTER_BITS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic [4:0]  write_color,
  input  logic [5:0]  write_mask,
  input  logic [5:0]  grant,
  output logic [5:0]  head_request,
  output logic [31:0] head_data,
  output logic [4:0]  head_color,
  output logic        pop,
  output logic        dropped,
  output logic        space
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [DEPTH-1:0][31:0]  entry_data;
  logic [DEPTH-1:0][4:0]   entry_color;
  logic [DEPTH-1:0][5:0]   entry_mask;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    head_valid;
  logic [5:0]              remaining;
  logic                    head_drop;
  logic                    head_load;
  logic [5:0]              head_next_mask;
  logic                    write_accept;
  logic                    overflow;
  logic [DEPTH-1:0]        entry_enable;
  logic [DEPTH-1:0]        entry_clk;

  // a wavelet that finds the fifo full comes from a neighbour that broke the credit rule. it is dropped and
  // counted, and the stored entries stay as they are.
  assign write_accept = write_valid & space;
  assign overflow = write_valid & ~space;

  // storage, one clock gate an entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    assign entry_enable[slot] = (write_accept & (write_pointer == POINTER_BITS'(slot))) | reset;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      if (write_accept && write_pointer == POINTER_BITS'(slot)) begin
        entry_data[slot] <= write_data;
        entry_color[slot] <= write_color;
        entry_mask[slot] <= write_mask;
      end
    end
  end

  // head entry and the outputs it still waits for
  assign head_data = entry_data[read_pointer];
  assign head_color = entry_color[read_pointer];
  assign remaining = head_request & ~grant;
  assign pop = head_valid & ~hold & (remaining == 6'd0);
  assign dropped = (pop & head_drop) | overflow;
  assign space = count != DEPTH[POINTER_BITS:0];

  // the next head comes from the array or, when the array holds nothing behind the head, from the write
  always_comb begin
    head_load = 1'b0;
    head_next_mask = write_mask;
    if (pop) begin
      if (count > 1) begin
        head_load = 1'b1;
        head_next_mask = entry_mask[read_next_pointer];
      end else begin
        head_load = write_accept;
      end
    end else if (!head_valid) begin
      head_load = write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_next_pointer <= 1;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      head_request <= '0;
      head_drop <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_next_pointer;
        read_next_pointer <= read_next_pointer + 1'b1;
      end
      if (write_accept && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !write_accept) begin
        count <= count - 1'b1;
      end
      if (head_load) begin
        head_valid <= 1'b1;
        head_request <= head_next_mask;
        head_drop <= head_next_mask == 6'd0;
      end else if (pop) begin
        head_valid <= 1'b0;
        head_request <= '0;
        head_drop <= 1'b0;
      end else begin
        head_request <= remaining;
      end
    end
  end

endmodule
