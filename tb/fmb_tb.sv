module fmb_tb;

  localparam int LINKS = 4;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam int SOURCES = 4 + 32;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_ERRORS = 40;

  // completion to offer, in cycles: a task cannot be offered sooner, and is surely ready later
  localparam int TASK_LATENCY_MIN = 2;
  localparam int TASK_LATENCY_MAX = 300;

  // clocks and resets
  real period_ns;
  real reg_period_ns;
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // links
  logic [31:0] link_n_rx_data, link_e_rx_data, link_s_rx_data, link_w_rx_data;
  logic [4:0] link_n_rx_color, link_e_rx_color, link_s_rx_color, link_w_rx_color;
  logic link_n_rx_valid, link_e_rx_valid, link_s_rx_valid, link_w_rx_valid;
  logic link_n_rx_credit, link_e_rx_credit, link_s_rx_credit, link_w_rx_credit;
  logic [31:0] link_n_tx_data, link_e_tx_data, link_s_tx_data, link_w_tx_data;
  logic [4:0] link_n_tx_color, link_e_tx_color, link_s_tx_color, link_w_tx_color;
  logic link_n_tx_valid, link_e_tx_valid, link_s_tx_valid, link_w_tx_valid;
  logic link_n_tx_credit, link_e_tx_credit, link_s_tx_credit, link_w_tx_credit;

  // core ports
  logic core_ld0_valid, core_ld0_ready, core_ld0_rvalid;
  logic [12:0] core_ld0_addr;
  logic [63:0] core_ld0_rdata;
  logic core_ld1_valid, core_ld1_ready, core_ld1_rvalid;
  logic [12:0] core_ld1_addr;
  logic [63:0] core_ld1_rdata;
  logic core_st_valid, core_st_ready;
  logic [12:0] core_st_addr;
  logic [63:0] core_st_data;
  logic core_task_valid, core_task_ready;
  logic [5:0] core_task_id;
  logic [23:0] core_task_entry;

  // register port
  logic reg_req, reg_we, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  fmb dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .link_n_rx_data    (link_n_rx_data),
    .link_n_rx_color   (link_n_rx_color),
    .link_n_rx_valid   (link_n_rx_valid),
    .link_n_rx_credit  (link_n_rx_credit),
    .link_n_tx_data    (link_n_tx_data),
    .link_n_tx_color   (link_n_tx_color),
    .link_n_tx_valid   (link_n_tx_valid),
    .link_n_tx_credit  (link_n_tx_credit),
    .link_e_rx_data    (link_e_rx_data),
    .link_e_rx_color   (link_e_rx_color),
    .link_e_rx_valid   (link_e_rx_valid),
    .link_e_rx_credit  (link_e_rx_credit),
    .link_e_tx_data    (link_e_tx_data),
    .link_e_tx_color   (link_e_tx_color),
    .link_e_tx_valid   (link_e_tx_valid),
    .link_e_tx_credit  (link_e_tx_credit),
    .link_s_rx_data    (link_s_rx_data),
    .link_s_rx_color   (link_s_rx_color),
    .link_s_rx_valid   (link_s_rx_valid),
    .link_s_rx_credit  (link_s_rx_credit),
    .link_s_tx_data    (link_s_tx_data),
    .link_s_tx_color   (link_s_tx_color),
    .link_s_tx_valid   (link_s_tx_valid),
    .link_s_tx_credit  (link_s_tx_credit),
    .link_w_rx_data    (link_w_rx_data),
    .link_w_rx_color   (link_w_rx_color),
    .link_w_rx_valid   (link_w_rx_valid),
    .link_w_rx_credit  (link_w_rx_credit),
    .link_w_tx_data    (link_w_tx_data),
    .link_w_tx_color   (link_w_tx_color),
    .link_w_tx_valid   (link_w_tx_valid),
    .link_w_tx_credit  (link_w_tx_credit),
    .core_ld0_valid    (core_ld0_valid),
    .core_ld0_ready    (core_ld0_ready),
    .core_ld0_addr     (core_ld0_addr),
    .core_ld0_rvalid   (core_ld0_rvalid),
    .core_ld0_rdata    (core_ld0_rdata),
    .core_ld1_valid    (core_ld1_valid),
    .core_ld1_ready    (core_ld1_ready),
    .core_ld1_addr     (core_ld1_addr),
    .core_ld1_rvalid   (core_ld1_rvalid),
    .core_ld1_rdata    (core_ld1_rdata),
    .core_st_valid     (core_st_valid),
    .core_st_ready     (core_st_ready),
    .core_st_addr      (core_st_addr),
    .core_st_data      (core_st_data),
    .core_task_valid   (core_task_valid),
    .core_task_ready   (core_task_ready),
    .core_task_id      (core_task_id),
    .core_task_entry   (core_task_entry),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  fmb_reference model ();

  // Neighbours answer as the tile across the link would: the one on our N or E side sends from its S or W
  // side, four cycles after a credit, and the one on our S or W side three cycles after. Every neighbour
  // receiver returns its credit three cycles after the wavelet.
  logic link_reset;

  link_source #(.CREDIT_DELAY(3)) source_n (
    .clk(clk_core), .link_reset(link_reset), .data(link_n_rx_data), .color(link_n_rx_color),
    .valid(link_n_rx_valid), .credit(link_n_rx_credit));
  link_source #(.CREDIT_DELAY(3)) source_e (
    .clk(clk_core), .link_reset(link_reset), .data(link_e_rx_data), .color(link_e_rx_color),
    .valid(link_e_rx_valid), .credit(link_e_rx_credit));
  link_source #(.CREDIT_DELAY(2)) source_s (
    .clk(clk_core), .link_reset(link_reset), .data(link_s_rx_data), .color(link_s_rx_color),
    .valid(link_s_rx_valid), .credit(link_s_rx_credit));
  link_source #(.CREDIT_DELAY(2)) source_w (
    .clk(clk_core), .link_reset(link_reset), .data(link_w_rx_data), .color(link_w_rx_color),
    .valid(link_w_rx_valid), .credit(link_w_rx_credit));

  link_sink #(.CREDIT_DELAY(3)) sink_n (
    .clk(clk_core), .link_reset(link_reset), .data(link_n_tx_data), .color(link_n_tx_color),
    .valid(link_n_tx_valid), .credit(link_n_tx_credit));
  link_sink #(.CREDIT_DELAY(3)) sink_e (
    .clk(clk_core), .link_reset(link_reset), .data(link_e_tx_data), .color(link_e_tx_color),
    .valid(link_e_tx_valid), .credit(link_e_tx_credit));
  link_sink #(.CREDIT_DELAY(3)) sink_s (
    .clk(clk_core), .link_reset(link_reset), .data(link_s_tx_data), .color(link_s_tx_color),
    .valid(link_s_tx_valid), .credit(link_s_tx_credit));
  link_sink #(.CREDIT_DELAY(3)) sink_w (
    .clk(clk_core), .link_reset(link_reset), .data(link_w_tx_data), .color(link_w_tx_color),
    .valid(link_w_tx_valid), .credit(link_w_tx_credit));

  core_port_driver core (
    .clk(clk_core),
    .load0_valid(core_ld0_valid), .load0_ready(core_ld0_ready), .load0_address(core_ld0_addr),
    .load1_valid(core_ld1_valid), .load1_ready(core_ld1_ready), .load1_address(core_ld1_addr),
    .store_valid(core_st_valid), .store_ready(core_st_ready), .store_address(core_st_addr),
    .store_data(core_st_data));

  register_host host (
    .clk(clk_reg), .request(reg_req), .write(reg_we), .address(reg_addr), .write_data(reg_wdata),
    .acknowledge(reg_ack), .read_data(reg_rdata));

  // link views by index
  logic [31:0] rx_data [LINKS];
  logic [4:0] rx_color [LINKS];
  logic rx_valid [LINKS];
  logic rx_credit [LINKS];
  logic [31:0] tx_data [LINKS];
  logic [4:0] tx_color [LINKS];
  logic tx_valid [LINKS];

  always_comb begin
    rx_data[NORTH] = link_n_rx_data;
    rx_data[EAST] = link_e_rx_data;
    rx_data[SOUTH] = link_s_rx_data;
    rx_data[WEST] = link_w_rx_data;
    rx_color[NORTH] = link_n_rx_color;
    rx_color[EAST] = link_e_rx_color;
    rx_color[SOUTH] = link_s_rx_color;
    rx_color[WEST] = link_w_rx_color;
    rx_valid[NORTH] = link_n_rx_valid;
    rx_valid[EAST] = link_e_rx_valid;
    rx_valid[SOUTH] = link_s_rx_valid;
    rx_valid[WEST] = link_w_rx_valid;
    rx_credit[NORTH] = link_n_rx_credit;
    rx_credit[EAST] = link_e_rx_credit;
    rx_credit[SOUTH] = link_s_rx_credit;
    rx_credit[WEST] = link_w_rx_credit;
    tx_data[NORTH] = link_n_tx_data;
    tx_data[EAST] = link_e_tx_data;
    tx_data[SOUTH] = link_s_tx_data;
    tx_data[WEST] = link_w_tx_data;
    tx_color[NORTH] = link_n_tx_color;
    tx_color[EAST] = link_e_tx_color;
    tx_color[SOUTH] = link_s_tx_color;
    tx_color[WEST] = link_w_tx_color;
    tx_valid[NORTH] = link_n_tx_valid;
    tx_valid[EAST] = link_e_tx_valid;
    tx_valid[SOUTH] = link_s_tx_valid;
    tx_valid[WEST] = link_w_tx_valid;
  end

  // run state
  string test_name;
  int seed;
  bit trace;
  int errors;
  longint cycle;
  bit armed;
  event test_start;
  event test_over;
  int engines;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    reg_period_ns = 10.0;
    clk_reg = 0;
    #(0.31);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  function automatic void fail(input string message);
    errors++;
    $display("error: %s (cycle %0d, %t)", message, cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string link_name(input int link);
    case (link)
      NORTH: return "n";
      EAST: return "e";
      SOUTH: return "s";
      default: return "w";
    endcase
  endfunction

  // With +seed, every process that draws random numbers is reseeded from it, each on a stream of its own,
  // because the two-state build keeps a generator per process. Without +seed the runs keep their traffic.
  function automatic void reseed(input int stream);
    int given;
    if ($value$plusargs("seed=%d", given))
      void'($urandom(given * 64 + stream));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // reset state seen at the pins
  longint core_fall;
  longint core_rise;
  longint tile_fall;
  longint tile_rise;
  bit core_pin_low;
  bit tile_pin_low;
  bit in_window;
  bit front_status_known;
  bit front_status;
  int core_resets;

  // Outputs behind the core reset take their reset values at the third edge after the pin falls, which the
  // third sample after the first low one sees, and keep them until the fifth edge after the pin rises.
  function automatic bit quiet_window();
    if (!armed)
      return 0;
    if (core_pin_low)
      return cycle >= core_fall + 3;
    return core_rise > 0 && cycle <= core_rise + 4 && core_rise >= core_fall;
  endfunction

  `include "fmb_tb_checks.svh"
  `include "fmb_tb_steps.svh"
  `include "fmb_tb_tests.svh"

  // watchdog
  initial begin
    wait (period_ns > 0);
    #(WATCHDOG_CYCLES * period_ns);
    $display("error: watchdog at cycle %0d in %s", cycle, test_name);
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    armed = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_task_ready = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    start_up();
    if (!(test_name == "workload"
          || test_name == "ordering"
          || test_name == "streams"
          || test_name == "engines"
          || test_name == "tasks"
          || test_name == "registers"
          || test_name == "reset_core"
          || test_name == "reset_reg"
          || test_name == "links"
          || test_name == "banks"
          || test_name == "random"))
    begin
      $display("error: unknown test %s", test_name);
      $display("BENCH FAIL %s: unknown test", test_name);
      $finish;
    end
    -> test_start;
    @(test_over);
    finish_run();
  end

  // each test in a process of its own
  initial begin
    @(test_start);
    if (test_name == "workload") begin
      reseed(1);
      test_workload();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ordering") begin
      reseed(2);
      test_ordering();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "streams") begin
      reseed(3);
      test_streams();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "engines") begin
      reseed(4);
      test_engines();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "tasks") begin
      reseed(5);
      test_tasks();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "registers") begin
      reseed(6);
      test_registers();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_core") begin
      reseed(7);
      test_reset_core();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_reg") begin
      reseed(8);
      test_reset_reg();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "links") begin
      reseed(9);
      test_links();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "banks") begin
      reseed(10);
      test_banks();
      -> test_over;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "random") begin
      reseed(11);
      test_random();
      -> test_over;
    end
  end

endmodule
