module register_host (
  input  logic        clk,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam int TIMEOUT = 400;
  // Edges after the one at which a host flop would raise or drop the request: the acknowledge is seen high
  // at the seventh (the fourth for FRONT_STATUS) and low again at the fourth.
  localparam int RISE_CORE_SIDE = 7;
  localparam int RISE_FRONT_END = 4;
  localparam int FALL = 4;
  localparam int FRONT_STATUS = 16'h0001;

  int errors;
  int accesses;
  bit checking;
  bit abandon;
  bit excuse;
  int rise_wait;
  int fall_wait;
  int leave_address;
  logic acknowledge_before;
  logic request_before;

  initial begin
    request = 0;
    write = 0;
    address = 0;
    write_data = 0;
    errors = 0;
    accesses = 0;
    checking = 0;
    abandon = 0;
    excuse = 0;
    rise_wait = 0;
    fall_wait = 0;
    leave_address = -1;
    acknowledge_before = 0;
    request_before = 0;
  end

  // four-phase access; done is 0 when the access timed out or was abandoned
  task automatic access(input bit is_write, input int register_address, input logic [31:0] value,
                        output logic [31:0] data, output bit done);
    int waited;
    bit excused;
    done = 0;
    excused = excuse;
    data = 'x;
    @(posedge clk);
    @(negedge clk);
    request = 1;
    write = is_write;
    address = 16'(register_address);
    write_data = value;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      excused |= excuse;
    end while (acknowledge !== 1'b1 && waited < TIMEOUT && !abandon);
    rise_wait = waited;
    if (acknowledge === 1'b1 && !excused &&
        waited != (register_address == FRONT_STATUS ? RISE_FRONT_END : RISE_CORE_SIDE)) begin
      errors++;
      $display("error: register acknowledge of 0x%04x seen %0d edges after the request, expected %0d at %t",
               register_address, waited, register_address == FRONT_STATUS ? RISE_FRONT_END : RISE_CORE_SIDE,
               $realtime);
    end
    if (acknowledge !== 1'b1) begin
      @(negedge clk);
      request = 0;
      // a host that gives up keeps its payload for three cycles after the register reset, as the
      // interface requires, and only then presents its next address
      if (abandon && leave_address >= 0) begin
        repeat (3)
          @(negedge clk);
        address = 16'(leave_address);
      end
      if (!abandon) begin
        errors++;
        $display("error: register %s of 0x%04x got no acknowledge at %t", is_write ? "write" : "read",
                 register_address, $realtime);
      end
      return;
    end
    data = read_data;
    @(negedge clk);
    request = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      excused |= excuse;
    end while (acknowledge !== 1'b0 && waited < TIMEOUT);
    fall_wait = waited;
    if (acknowledge === 1'b0 && !excused && waited != FALL) begin
      errors++;
      $display("error: register acknowledge of 0x%04x seen low %0d edges after the request fell, expected %0d at %t",
               register_address, waited, FALL, $realtime);
    end
    if (acknowledge !== 1'b0) begin
      errors++;
      $display("error: register acknowledge of 0x%04x stayed high at %t", register_address, $realtime);
      return;
    end
    accesses++;
    done = 1;
  endtask

  // handshake order
  always @(posedge clk) begin
    if (checking) begin
      if (acknowledge === 1'b1 && acknowledge_before !== 1'b1 && request_before !== 1'b1) begin
        errors++;
        $display("error: register acknowledge rose with no request at %t", $realtime);
      end
      if (acknowledge === 1'b0 && acknowledge_before === 1'b1 && request_before === 1'b1) begin
        errors++;
        $display("error: register acknowledge fell while the request was high at %t", $realtime);
      end
      if (acknowledge !== 1'b0 && acknowledge !== 1'b1) begin
        errors++;
        $display("error: register acknowledge is unknown at %t", $realtime);
      end
    end
    acknowledge_before = acknowledge;
    request_before = request;
  end

endmodule
