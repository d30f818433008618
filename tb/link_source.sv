module link_source #(
  parameter int CREDIT_DELAY = 2,
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        link_reset,
  output logic [31:0] data,
  output logic [4:0]  color,
  output logic        valid,
  input  logic        credit
);

  logic [36:0] pending [$];
  logic [36:0] unpaid [$];
  logic [31:0] data_next;
  logic [4:0] color_next;
  logic valid_next;
  bit returned [$];
  int credits;
  int sent;
  int credit_errors;
  bit hold;
  bit continuous;
  logic [4:0] continuous_color;
  logic [31:0] continuous_data;

  initial begin
    data = 0;
    color = 0;
    valid = 0;
    data_next = 0;
    color_next = 0;
    valid_next = 0;
    credits = DEPTH;
    sent = 0;
    credit_errors = 0;
    hold = 0;
    continuous = 0;
    continuous_color = 0;
    continuous_data = 0;
    for (int k = 0; k < CREDIT_DELAY; k++)
      returned.push_back(0);
  end

  function automatic void send(input logic [4:0] wavelet_color, input logic [31:0] wavelet_data);
    pending.push_back({wavelet_color, wavelet_data});
  endfunction

  // a wavelet sent without a credit, as a neighbour that breaks the credit rule would
  function automatic void send_unpaid(input logic [4:0] wavelet_color, input logic [31:0] wavelet_data);
    unpaid.push_back({wavelet_color, wavelet_data});
  endfunction

  function automatic int backlog();
    return pending.size() + unpaid.size();
  endfunction

  function automatic void flush();
    pending.delete();
    unpaid.delete();
  endfunction

  always @(posedge clk) begin
    logic [36:0] head;
    if (link_reset) begin
      credits = DEPTH;
      for (int k = 0; k < CREDIT_DELAY; k++)
        returned[k] = 0;
      valid_next = 0;
    end else begin
      returned.push_back(credit === 1'b1);
      if (returned.pop_front())
        credits++;
      if (credits > DEPTH) begin
        credit_errors++;
        $display("error: link source got credit %0d of %0d at %t (%m)", credits, DEPTH, $realtime);
        credits = DEPTH;
      end
      if (unpaid.size() > 0) begin
        head = unpaid.pop_front();
        data_next = head[31:0];
        color_next = head[36:32];
        valid_next = 1;
        sent++;
      end else if (!hold && credits > 0 && (pending.size() > 0 || continuous)) begin
        if (pending.size() > 0) begin
          head = pending.pop_front();
        end else begin
          head = {continuous_color, continuous_data};
          continuous_data++;
        end
        data_next = head[31:0];
        color_next = head[36:32];
        valid_next = 1;
        credits--;
        sent++;
      end else begin
        valid_next = 0;
      end
    end
  end

  // the pins change in the middle of the cycle, away from the edge that samples them
  always @(negedge clk) begin
    data = data_next;
    color = color_next;
    valid = valid_next;
  end

endmodule
