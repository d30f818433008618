module register_front_end (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        reset_notice,
  output logic        reset_notice_ack
);

  localparam logic [15:0] FrontStatusAddress = 16'h0001;

  typedef enum logic [1:0] {
    Idle,
    Wait,
    Done
  } state_t;

  state_t state;
  logic request_seen;
  logic acknowledge_seen;
  logic notice_seen;
  logic local_access;
  logic core_reset_seen;
  logic status_clear;

  synchronizer u_request_synchronizer (
    .clk      (clk),
    .data_in  (reg_req),
    .data_out (request_seen)
  );

  synchronizer u_acknowledge_synchronizer (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  synchronizer u_notice_synchronizer (
    .clk      (clk),
    .data_in  (reset_notice),
    .data_out (notice_seen)
  );

  assign local_access = reg_addr == FrontStatusAddress;
  assign status_clear = state == Idle && request_seen && local_access && reg_we && reg_wdata[0];

  // handshake with the host and the core side
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= Idle;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        Idle: begin
          if (request_seen && local_access) begin
            reg_rdata <= {31'd0, core_reset_seen};
            reg_ack <= 1'b1;
            state <= Done;
          end else if (request_seen && !acknowledge_seen) begin
            request <= 1'b1;
            state <= Wait;
          end
        end
        Wait: begin
          if (acknowledge_seen) begin
            reg_rdata <= read_data;
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= Done;
          end
        end
        default: begin
          if (!request_seen) begin
            reg_ack <= 1'b0;
            state <= Idle;
          end
        end
      endcase
    end
  end

  // the payload follows the pins while idle, so it has settled a full period
  // before the request rises and stays frozen until the next idle state
  always_ff @(posedge clk) begin
    if (state == Idle) begin
      write <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // core reset status
  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_seen <= 1'b0;
      reset_notice_ack <= 1'b0;
    end else begin
      reset_notice_ack <= notice_seen;
      if (notice_seen) begin
        core_reset_seen <= 1'b1;
      end else if (status_clear) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

endmodule
