module ramp_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic [4:0]  write_color,
  output logic        space,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data,
  output logic [4:0]  read_color
);

  logic [1:0][31:0] entry_data;
  logic [1:0][4:0]  entry_color;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;
  logic             pop;

  // two entries give full rate with space taken from flops only
  assign space = ~count[1];
  assign read_valid = count != 2'd0;
  assign pop = read_valid & read_ready;
  assign read_data = entry_data[read_pointer];
  assign read_color = entry_color[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (write_valid && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !write_valid) begin
        count <= count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_data[write_pointer] <= write_data;
      entry_color[write_pointer] <= write_color;
    end
  end

endmodule
