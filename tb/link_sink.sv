module link_sink #(
  parameter int CREDIT_DELAY = 3,
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        link_reset,
  input  logic [31:0] data,
  input  logic [4:0]  color,
  input  logic        valid,
  output logic        credit
);

  longint arrival [$];
  logic credit_next;
  longint cycle;
  int received;
  int overflow_errors;
  bit hold;
  bit extra_credit;
  int release_count;

  initial begin
    credit = 0;
    credit_next = 0;
    cycle = 0;
    received = 0;
    overflow_errors = 0;
    hold = 0;
    extra_credit = 0;
    release_count = 0;
  end

  function automatic int occupancy();
    return arrival.size();
  endfunction

  // the entry leaves, and its credit is on the pin, CREDIT_DELAY cycles after the wavelet
  always @(posedge clk) begin
    cycle++;
    if (link_reset) begin
      arrival.delete();
      credit_next = 0;
    end else begin
      if (valid === 1'b1) begin
        if (arrival.size() >= DEPTH) begin
          overflow_errors++;
          $display("error: link sink overflow at %t (%m)", $realtime);
        end else begin
          arrival.push_back(cycle);
        end
        received++;
      end
      if (!hold && arrival.size() > 0 && arrival[0] + CREDIT_DELAY - 1 <= cycle) begin
        void'(arrival.pop_front());
        credit_next = 1;
      end else if (hold && release_count > 0 && arrival.size() > 0) begin
        void'(arrival.pop_front());
        credit_next = 1;
        release_count--;
      end else if (extra_credit) begin
        credit_next = 1;
        extra_credit = 0;
      end else begin
        credit_next = 0;
      end
    end
  end

  // the pin changes in the middle of the cycle, away from the edge that samples it
  always @(negedge clk)
    credit = credit_next;

endmodule
