module register_core_side (
  input  logic        clk,
  input  logic        tile_reset,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    Idle,
    Busy,
    Done
  } state_t;

  state_t state;
  logic request_seen;
  logic start;
  logic payload_enable;
  logic payload_clk;
  logic read_enable;
  logic read_clk;

  synchronizer u_request_synchronizer (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign start = state == Idle && request_seen && !core_reset;

  // a core reset leaves a completed transfer in place until the request falls,
  // and aborts one in progress, which starts again once the reset has ended
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      state <= Idle;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= start;
      case (state)
        Idle: begin
          if (start) begin
            state <= Busy;
          end
        end
        Busy: begin
          if (access_done) begin
            acknowledge <= 1'b1;
            state <= Done;
          end else if (core_reset || !request_seen) begin
            state <= Idle;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= Idle;
          end
        end
      endcase
    end
  end

  // access payload from the front end, held stable by the handshake
  assign payload_enable = start | tile_reset;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (start) begin
      access_write <= write;
      access_address <= address;
      access_write_data <= write_data;
    end
  end

  assign read_enable = (state == Busy && access_done) | tile_reset;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == Busy && access_done) begin
      read_data <= access_read_data;
    end
  end

endmodule
