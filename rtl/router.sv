module router (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             arbiter_reset,
  input  logic             tile_reset,
  input  logic             scan_en,
  input  logic [3:0]       link_rx_valid,
  input  logic [3:0][31:0] link_rx_data,
  input  logic [3:0][4:0]  link_rx_color,
  output logic [3:0]       link_rx_credit,
  output logic [3:0]       link_tx_valid,
  output logic [3:0][31:0] link_tx_data,
  output logic [3:0][4:0]  link_tx_color,
  input  logic [3:0]       link_tx_credit,
  output logic [1:0]       ramp_valid,
  input  logic [1:0]       ramp_ready,
  output logic [1:0][31:0] ramp_data,
  output logic [1:0][4:0]  ramp_color,
  output logic [1:0]       ramp_looped,
  input  logic             up_valid,
  output logic             up_ready,
  input  logic [31:0]      up_data,
  input  logic [4:0]       up_color,
  input  logic             route_we,
  input  logic [4:0]       route_color,
  input  logic [5:0]       route_wdata,
  output logic [31:0][5:0] route_rdata,
  input  logic [31:0]      lane_locked,
  output logic             route_refused,
  output logic [4:0]       dropped
);

  // inputs 0..3 are the links n, e, s, w and input 4 the ramp up
  // outputs 0..3 are the links n, e, s, w and outputs 4, 5 the ramp lanes
  localparam int INPUTS = 5;
  localparam int OUTPUTS = 6;

  logic [3:0]              rx_valid;
  logic [3:0][31:0]        rx_data;
  logic [3:0][4:0]         rx_color;
  logic [INPUTS-1:0][4:0]  lookup_color;
  logic [INPUTS-1:0][5:0]  lookup_mask;
  logic [INPUTS-1:0]       write_valid;
  logic [INPUTS-1:0][31:0] write_data;
  logic [INPUTS-1:0][4:0]  write_color;
  logic [INPUTS-1:0][5:0]  input_grant;
  logic [INPUTS-1:0][5:0]  head_request;
  logic [INPUTS-1:0][31:0] head_data;
  logic [INPUTS-1:0][4:0]  head_color;
  logic [INPUTS-1:0]       pop;
  logic [INPUTS-1:0]       input_dropped;
  logic [INPUTS-1:0]       space;
  logic [OUTPUTS-1:0]      output_enable;
  logic [OUTPUTS-1:0][INPUTS-1:0] output_request;
  logic [OUTPUTS-1:0][INPUTS-1:0] output_grant;
  logic [OUTPUTS-1:0][INPUTS-1:0] data_grant;
  logic [OUTPUTS-1:0]      send_valid;
  logic [OUTPUTS-1:0][31:0] send_data;
  logic [OUTPUTS-1:0][4:0] send_color;
  logic [3:0]              credit_available;

  // link input registers, kept through a core reset
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      rx_valid <= '0;
    end else begin
      rx_valid <= link_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= link_rx_data;
    rx_color <= link_rx_color;
  end

  // route lookup at receipt
  assign lookup_color[3:0] = rx_color;
  assign lookup_color[4] = up_color;

  route_table #(
    .LOOKUPS (INPUTS)
  ) u_route_table (
    .clk          (clk),
    .tile_reset   (tile_reset),
    .scan_en      (scan_en),
    .write_enable (route_we),
    .write_color  (route_color),
    .write_data   (route_wdata),
    .lane_locked  (lane_locked),
    .refused      (route_refused),
    .lookup_color (lookup_color),
    .lookup_mask  (lookup_mask),
    .entries      (route_rdata)
  );

  // receive fifos
  assign write_valid[3:0] = rx_valid;
  assign write_data[3:0] = rx_data;
  assign write_color[3:0] = rx_color;
  assign write_valid[4] = up_valid & space[4];
  assign write_data[4] = up_data;
  assign write_color[4] = up_color;
  assign up_ready = space[4];

  for (genvar i = 0; i < INPUTS; i++) begin : receiver
    for (genvar o = 0; o < OUTPUTS; o++) begin : transpose
      assign input_grant[i][o] = output_grant[o][i];
      assign output_request[o][i] = head_request[i][o];
    end
  end

  // link fifos keep their content and hold their credits through a core reset
  for (genvar i = 0; i < 4; i++) begin : link
    link_receiver #(
      .POINTER_BITS (3)
    ) u_receiver (
      .clk          (clk),
      .reset        (tile_reset),
      .hold         (arbiter_reset),
      .scan_en      (scan_en),
      .write_valid  (write_valid[i]),
      .write_data   (write_data[i]),
      .write_color  (write_color[i]),
      .write_mask   (lookup_mask[i]),
      .grant        (input_grant[i]),
      .head_request (head_request[i]),
      .head_data    (head_data[i]),
      .head_color   (head_color[i]),
      .pop          (pop[i]),
      .dropped      (input_dropped[i]),
      .space        (space[i])
    );
  end

  link_receiver #(
    .POINTER_BITS (1)
  ) u_up_receiver (
    .clk          (clk),
    .reset        (core_reset),
    .hold         (arbiter_reset),
    .scan_en      (scan_en),
    .write_valid  (write_valid[4]),
    .write_data   (write_data[4]),
    .write_color  (write_color[4]),
    .write_mask   (lookup_mask[4]),
    .grant        (input_grant[4]),
    .head_request (head_request[4]),
    .head_data    (head_data[4]),
    .head_color   (head_color[4]),
    .pop          (pop[4]),
    .dropped      (input_dropped[4]),
    .space        (space[4])
  );

  // credit return and drop pulses
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      link_rx_credit <= '0;
      dropped <= '0;
    end else begin
      link_rx_credit <= pop[3:0];
      dropped <= input_dropped;
    end
  end

  // one round robin per output
  assign output_enable[3:0] = credit_available & {4{~arbiter_reset}};
  assign output_enable[5:4] = ramp_ready & {2{~arbiter_reset}};

  for (genvar o = 0; o < OUTPUTS; o++) begin : output_port
    output_arbiter #(
      .INPUTS (INPUTS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (core_reset),
      .enable  (output_enable[o]),
      .request (output_request[o]),
      .grant   (output_grant[o])
    );

    // a second copy of the arbiter, with its own pointer register, drives the wide data select, so that the
    // grant that pops the fifos carries no data load
    output_arbiter #(
      .INPUTS (INPUTS)
    ) u_data_arbiter (
      .clk     (clk),
      .reset   (core_reset),
      .enable  (output_enable[o]),
      .request (output_request[o]),
      .grant   (data_grant[o])
    );

    always_comb begin
      send_data[o] = '0;
      send_color[o] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        send_data[o] = send_data[o] | (head_data[i] & {32{data_grant[o][i]}});
        send_color[o] = send_color[o] | (head_color[i] & {5{data_grant[o][i]}});
      end
    end

    assign send_valid[o] = |output_grant[o];
  end

  // link transmitters, s and w with the extra stage
  for (genvar d = 0; d < 4; d++) begin : transmitter
    link_transmitter #(
      .EXTRA_STAGE (d >= 2)
    ) u_transmitter (
      .clk              (clk),
      .core_reset       (core_reset),
      .tile_reset       (tile_reset),
      .send_valid       (send_valid[d]),
      .send_data        (send_data[d]),
      .send_color       (send_color[d]),
      .credit_available (credit_available[d]),
      .tx_valid         (link_tx_valid[d]),
      .tx_data          (link_tx_data[d]),
      .tx_color         (link_tx_color[d]),
      .tx_credit        (link_tx_credit[d])
    );
  end

  // ramp lanes down to ingress, whose lane registers take a grant only with ready
  assign ramp_valid = send_valid[5:4];
  assign ramp_data = send_data[5:4];
  assign ramp_color = send_color[5:4];

  // a wavelet granted from the ramp up input is an outbound wavelet on its way back to its own tile
  assign ramp_looped[0] = data_grant[4][4];
  assign ramp_looped[1] = data_grant[5][4];

endmodule
