module core_port_driver (
  input  logic        clk,
  output logic        load0_valid,
  input  logic        load0_ready,
  output logic [12:0] load0_address,
  output logic        load1_valid,
  input  logic        load1_ready,
  output logic [12:0] load1_address,
  output logic        store_valid,
  input  logic        store_ready,
  output logic [12:0] store_address,
  output logic [63:0] store_data
);

  // each request: address in bits 12:0, the bundle number above, data apart
  typedef struct {
    int bundle;
    logic [12:0] address;
    logic [63:0] data;
  } request_t;

  request_t load0_queue [$];
  logic load0_valid_next;
  logic [12:0] load0_address_next;
  logic load1_valid_next;
  logic [12:0] load1_address_next;
  logic store_valid_next;
  logic [12:0] store_address_next;
  logic [63:0] store_data_next;
  request_t load1_queue [$];
  request_t store_queue [$];
  int bundle_next;
  int issued_bundle;
  bit lockstep;

  initial begin
    load0_valid = 0;
    load1_valid = 0;
    store_valid = 0;
    load0_address = 0;
    load1_address = 0;
    store_address = 0;
    store_data = 0;
    load0_valid_next = 0;
    load1_valid_next = 0;
    store_valid_next = 0;
    load0_address_next = 0;
    load1_address_next = 0;
    store_address_next = 0;
    store_data_next = 0;
    bundle_next = 0;
    lockstep = 0;
  end

  // a bundle of requests; a negative address leaves that port out
  function automatic void bundle(input int address0, input int address1, input int address_store,
                                 input logic [63:0] data);
    request_t request;
    request.bundle = bundle_next;
    request.data = data;
    if (address0 >= 0) begin
      request.address = 13'(address0);
      load0_queue.push_back(request);
    end
    if (address1 >= 0) begin
      request.address = 13'(address1);
      load1_queue.push_back(request);
    end
    if (address_store >= 0) begin
      request.address = 13'(address_store);
      store_queue.push_back(request);
    end
    bundle_next++;
  endfunction

  function automatic int backlog();
    return load0_queue.size() + load1_queue.size() + store_queue.size();
  endfunction

  function automatic void flush();
    load0_queue.delete();
    load1_queue.delete();
    store_queue.delete();
  endfunction

  function automatic int lowest_bundle();
    int lowest;
    lowest = bundle_next;
    if (load0_queue.size() > 0 && load0_queue[0].bundle < lowest)
      lowest = load0_queue[0].bundle;
    if (load1_queue.size() > 0 && load1_queue[0].bundle < lowest)
      lowest = load1_queue[0].bundle;
    if (store_queue.size() > 0 && store_queue[0].bundle < lowest)
      lowest = store_queue[0].bundle;
    return lowest;
  endfunction

  // Requests are held until taken. In lockstep a port waits for the other ports of its bundle,
  // so the bundles that the bench builds are the ones that the design sees.
  always @(posedge clk) begin
    int lowest;
    if (load0_valid && load0_ready === 1'b1)
      void'(load0_queue.pop_front());
    if (load1_valid && load1_ready === 1'b1)
      void'(load1_queue.pop_front());
    if (store_valid && store_ready === 1'b1)
      void'(store_queue.pop_front());
    lowest = lockstep ? lowest_bundle() : bundle_next;
    if (load0_queue.size() > 0 && load0_queue[0].bundle <= lowest) begin
      load0_valid_next = 1;
      load0_address_next = load0_queue[0].address;
    end else begin
      load0_valid_next = 0;
    end
    if (load1_queue.size() > 0 && load1_queue[0].bundle <= lowest) begin
      load1_valid_next = 1;
      load1_address_next = load1_queue[0].address;
    end else begin
      load1_valid_next = 0;
    end
    if (store_queue.size() > 0 && store_queue[0].bundle <= lowest) begin
      store_valid_next = 1;
      store_address_next = store_queue[0].address;
      store_data_next = store_queue[0].data;
    end else begin
      store_valid_next = 0;
    end
  end

  // the pins change in the middle of the cycle, away from the edge that samples them
  always @(negedge clk) begin
    load0_valid = load0_valid_next;
    load0_address = load0_address_next;
    load1_valid = load1_valid_next;
    load1_address = load1_address_next;
    store_valid = store_valid_next;
    store_address = store_address_next;
    store_data = store_data_next;
  end

endmodule
