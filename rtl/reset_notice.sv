module reset_notice (
  input  logic clk,
  input  logic core_reset,
  input  logic reg_reset_core,
  input  logic notice_ack,
  output logic notice
);

  logic ack_seen;
  logic pending;
  logic raise;

  synchronizer u_ack_synchronizer (
    .clk      (clk),
    .data_in  (notice_ack),
    .data_out (ack_seen)
  );

  // a core reset is held as pending until a full notice handshake has carried it
  // to the register clock, so a reset shorter than a register clock period is not lost
  assign raise = pending & ~notice & ~ack_seen;

  always_ff @(posedge clk) begin
    if (reg_reset_core) begin
      pending <= 1'b0;
      notice <= 1'b0;
    end else begin
      pending <= core_reset | (pending & ~raise);
      if (raise) begin
        notice <= 1'b1;
      end else if (ack_seen) begin
        notice <= 1'b0;
      end
    end
  end

endmodule
