module link_transmitter #(
  parameter bit EXTRA_STAGE = 1'b0
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        tile_reset,
  input  logic        send_valid,
  input  logic [31:0] send_data,
  input  logic [4:0]  send_color,
  output logic        credit_available,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic [4:0]  tx_color,
  input  logic        tx_credit
);

  logic        stage_valid;
  logic [31:0] stage_data;
  logic [4:0]  stage_color;
  logic        give_back;
  logic        credit_in;
  logic [3:0]  credits;
  logic [3:0]  credits_up;
  logic [3:0]  credits_limited;

  // far links get one more stage before the pin register
  if (EXTRA_STAGE) begin : far
    always_ff @(posedge clk) begin
      if (core_reset) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= send_valid;
      end
    end

    always_ff @(posedge clk) begin
      stage_data <= send_data;
      stage_color <= send_color;
    end

    // a wavelet lost here to a core reset never reaches the neighbour, so its credit comes back
    assign give_back = stage_valid & core_reset;
  end else begin : near
    assign stage_valid = send_valid;
    assign stage_data = send_data;
    assign stage_color = send_color;
    assign give_back = 1'b0;
  end

  // pin register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= stage_data;
    tx_color <= stage_color;
  end

  // credit counter, kept through a core reset. a credit beyond eight is ignored, so a neighbour that returns
  // too many can't make the link send into a full fifo.
  assign credits_up = credits + {3'd0, credit_in} + {3'd0, give_back};
  assign credits_limited = credits_up[3] ? 4'd8 : credits_up;
  assign credit_available = credits != 4'd0;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      credit_in <= 1'b0;
      credits <= 4'd8;
    end else begin
      credit_in <= tx_credit;
      credits <= credits_limited - {3'd0, send_valid};
    end
  end

endmodule
