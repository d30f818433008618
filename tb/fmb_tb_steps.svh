  localparam int REG_ID = 16'h0000;
  localparam int REG_FRONT_STATUS = 16'h0001;
  localparam int REG_CONFIG = 16'h0002;
  localparam int REG_ENGINE_USE = 16'h0003;
  localparam int REG_DISCARDED = 16'h0004;
  localparam int REG_REFUSED_PUSH = 16'h0005;
  localparam int REG_REFUSED_LANE = 16'h0006;
  localparam int REG_PUSH_STATUS = 16'h0007;
  localparam int REG_DESC_STAGE = 16'h0008;
  localparam int REG_DESC_PUSH = 16'h000C;
  localparam int REG_ROUTE = 16'h0010;
  localparam int REG_DROPPED = 16'h0030;
  localparam int REG_COLOR_MAP = 16'h0040;
  localparam int REG_READY_LO = 16'h0060;
  localparam int REG_READY_HI = 16'h0061;
  localparam int REG_TASK = 16'h0100;

  localparam logic [5:0] TO_N = 6'b000001;
  localparam logic [5:0] TO_E = 6'b000010;
  localparam logic [5:0] TO_S = 6'b000100;
  localparam logic [5:0] TO_W = 6'b001000;
  localparam logic [5:0] TO_RAMP0 = 6'b010000;
  localparam logic [5:0] TO_RAMP1 = 6'b110000;

  int data_next;
  int continuous_phase;
  bit reg_busy;

  // link neighbours follow the tile reset and stay quiet until the design is out of it
  always @(posedge clk_core)
    link_reset <= (!rst_core_n && !rst_reg_n) || cycle < tile_rise + 8;

  // register handshake bounds do not hold around a reset. they are given for the rated register clock, so a
  // test that runs it at twice the core clock period sets reg_clock_fast to lift them.
  int reg_cycles_since_reset;
  bit reg_clock_fast;

  always @(posedge clk_reg) begin
    if (!rst_core_n || !rst_reg_n)
      reg_cycles_since_reset = 0;
    else if (reg_cycles_since_reset < 100)
      reg_cycles_since_reset++;
    host.excuse = reg_cycles_since_reset < 12 || reg_clock_fast;
  end

  function automatic logic [31:0] fresh(input logic [3:0] tag);
    data_next++;
    return {tag, 28'(data_next)};
  endfunction

  task automatic start_up();
    logic [31:0] value;
    data_next = 0;
    continuous_phase = 0;
    reg_busy = 0;
    reg_clock_fast = 0;
    link_reset = 1;
    wait_cycles(8);
    armed = 1;
    wait_reg_cycles(8);
    @(negedge clk_reg);
    rst_core_n = 1;
    rst_reg_n = 1;
    wait_reg_cycles(8);
    wait_cycles(16);
    host.checking = 1;
    reg_read(REG_CONFIG, value);
    engines = int'(value[4:0]);
    if (engines < 2 || engines > 20)
      fail($sformatf("CONFIG gives %0d engines", engines));
    model.engines = engines;
    $display("run %s, seed %0d: %0d engines", test_name, seed, engines);
    reg_check(REG_ID);
    task_ready_random = 1;
    task_ready_percent = 100;
  endtask

  // Register accesses go through one server process, and the heavier bench actions through another,
  // so that each appears once in the compiled bench however often the tests call it.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_CHECK_VALUE = 3;
  localparam int OP_CHECK_COUNTER = 4;
  localparam int OP_PUSH = 5;
  localparam int OP_COUNTERS = 6;
  localparam int OP_READY_MASK = 7;

  localparam int DO_SETTLE = 0;
  localparam int DO_CORE_IDLE = 1;
  localparam int DO_TAKE_TASKS = 2;
  localparam int DO_SEND_STREAM = 3;
  localparam int DO_SEND_THROUGH = 4;
  localparam int DO_FILL = 5;
  localparam int DO_LOAD_RANGE = 6;
  localparam int DO_LOAD_DESCRIPTOR = 7;
  localparam int DO_WAIT_OFFER = 8;
  localparam int DO_CREDITS = 9;
  localparam int DO_MEASURE = 10;
  localparam int DO_FIRST_ACCESS = 11;

  typedef struct {
    int kind;
    int address;
    int count;
    logic [31:0] value;
    logic [31:0] mask;
    int slack;
    logic [127:0] descriptor;
  } register_op_t;

  register_op_t register_ops [$];
  logic [31:0] register_results [int];
  int register_issued;
  int register_completed;
  event register_kick;
  event register_done;
  register_op_t actions [$];
  int action_issued;
  int action_completed;
  event action_kick;
  event action_done;

  task automatic register_op(input register_op_t op, output logic [31:0] data);
    int ticket;
    ticket = register_issued;
    register_issued++;
    register_ops.push_back(op);
    -> register_kick;
    while (register_completed <= ticket)
      @(register_done);
    data = register_results[ticket];
    register_results.delete(ticket);
  endtask

  task automatic action(input int kind, input int address, input int count, input int slack,
                        input logic [127:0] descriptor);
    int ticket;
    register_op_t op;
    op.kind = kind;
    op.address = address;
    op.count = count;
    op.value = 0;
    op.mask = 0;
    op.slack = slack;
    op.descriptor = descriptor;
    ticket = action_issued;
    action_issued++;
    actions.push_back(op);
    -> action_kick;
    while (action_completed <= ticket)
      @(action_done);
  endtask

  function automatic register_op_t make_op(input int kind, input int address, input logic [31:0] value,
                                           input logic [31:0] mask, input int slack);
    register_op_t op;
    op.kind = kind;
    op.address = address;
    op.count = 0;
    op.value = value;
    op.mask = mask;
    op.slack = slack;
    op.descriptor = 0;
    return op;
  endfunction

  task automatic reg_read(input int address, output logic [31:0] data);
    register_op(make_op(OP_READ, address, 0, 0, 0), data);
  endtask

  task automatic reg_write(input int address, input logic [31:0] value);
    logic [31:0] data;
    register_op(make_op(OP_WRITE, address, value, 0, 0), data);
  endtask

  task automatic reg_check(input int address);
    logic [31:0] data;
    register_op(make_op(OP_CHECK, address, 0, 0, 0), data);
  endtask

  task automatic reg_check_value(input int address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    register_op(make_op(OP_CHECK_VALUE, address, expected, mask, 0), data);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    register_op(make_op(OP_COUNTERS, 0, 0, 0, 0), data);
  endtask

  task automatic check_ready_mask();
    logic [31:0] data;
    register_op(make_op(OP_READY_MASK, 0, 0, 0, 0), data);
  endtask

  // stages only the words that differ, then pushes
  task automatic push_descriptor(input int color, input logic [127:0] value, input int expect_status);
    logic [31:0] data;
    register_op_t op;
    op = make_op(OP_PUSH, REG_DESC_PUSH, 32'(color), 0, expect_status);
    op.descriptor = value;
    register_op(op, data);
  endtask

  // outbound pushes are expected from the request on, since the stream may start before the acknowledge
  function automatic int announce_outbound(input int color);
    logic [127:0] value;
    int list [$];
    logic [5:0] route;
    int task_id;
    int push;
    value = {model.staging[3], model.staging[2], model.staging[1], model.staging[0]};
    push = push_left.size();
    model.addresses(value, list);
    route = model.route[color];
    task_id = int'(value[117:112]);
    push_color.push_back(color);
    push_left.push_back(route[3:0] == 0 ? 0 : list.size());
    push_task.push_back(task_id);
    push_acknowledged.push_back(0);
    outbound_task[task_id] = 1;
    foreach (list[k]) begin
      if (!model.memory_known[list[k]] || model.memory_either[list[k]])
        fail($sformatf("bench: outbound stream reads word 0x%04x, whose value is open", list[k]));
      if (route[3:0] != 0)
        expect_wavelet(5'(color), model.memory_value[list[k]], source_of_color(5'(color)), route[3:0], route[3:0],
                       push);
    end
    outbound_running[task_id]++;
    return push;
  endfunction

  function automatic void cancel_outbound(input int push);
    int task_id;
    foreach (open_wavelets[k]) begin
      if (wavelets[open_wavelets[k]].push == push) begin
        wavelets[open_wavelets[k]].allowed_a = 0;
        wavelets[open_wavelets[k]].allowed_b = 0;
        wavelets[open_wavelets[k]].lossy = 1;
      end
    end
    push_left[push] = 0;
    task_id = push_task[push];
    if (outbound_running[task_id] > 0)
      outbound_running[task_id]--;
  endfunction

  // what a write does to the bench before the access, and to the model when it is acknowledged
  function automatic int write_begins(input int address, input logic [31:0] value);
    int push;
    push = -1;
    if (trace)
      $display("trace: cycle %0d write 0x%04x = 0x%08x", cycle, address, value);
    if (address >= REG_ROUTE && address < REG_ROUTE + 32) begin
      route_before[address - REG_ROUTE] = model.route[address - REG_ROUTE];
      route_after[address - REG_ROUTE] = value[5:0];
      if (model.owns_engine[address - REG_ROUTE] && model.route[address - REG_ROUTE][5] != value[5])
        route_after[address - REG_ROUTE][5] = model.route[address - REG_ROUTE][5];
      route_changing[address - REG_ROUTE] = 1;
      route_begun[address - REG_ROUTE] = cycle;
    end
    if (address >= REG_TASK && address < REG_TASK + 64) begin
      task_entry_old[address - REG_TASK] = model.task_entry[address - REG_TASK];
      task_entry_old_ok[address - REG_TASK] = 1;
      model.write_task(address - REG_TASK, value[27:0]);
    end
    if (address == REG_DESC_PUSH && model.staging[3][22])
      push = announce_outbound(int'(value[4:0]));
    return push;
  endfunction

  function automatic void write_ends(input int address, input logic [31:0] value, input int push);
    int status;
    if (trace)
      $display("trace: cycle %0d write 0x%04x done, acknowledge rose in cycle %0d", cycle, address, ack_rise);
    if (address >= REG_ROUTE && address < REG_ROUTE + 32) begin
      void'(model.write_route(address - REG_ROUTE, value[5:0]));
      route_changing[address - REG_ROUTE] = 0;
      route_settled[address - REG_ROUTE] = ack_rise + 1;
    end else if (address == REG_DESC_PUSH && armed && core_fall + 2 > ack_rise) begin
      // the push was done before a core reset that then cleared it
      if (push >= 0)
        cancel_outbound(push);
    end else if (address == REG_DESC_PUSH) begin
      status = model.push(int'(value[4:0]));
      if (push >= 0 && status != 1)
        cancel_outbound(push);
      if (push >= 0 && status == 1) begin
        push_acknowledged[push] = 1;
        if (push_left[push] == 0)
          model.outbound_done(push_color[push]);
      end
    end else if (address == REG_FRONT_STATUS) begin
      if (value[0]) begin
        front_status = 0;
        front_status_known = 1;
      end
    end else if (!(address >= REG_TASK && address < REG_TASK + 64)) begin
      model.write_register(address, value);
    end
  endfunction

  function automatic void read_ends(input register_op_t op, input logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    if (op.kind == OP_CHECK) begin
      expected = model.read_register(op.address, mask);
      if (op.address == REG_FRONT_STATUS) begin
        expected = 32'(front_status);
        mask = front_status_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
      end
    end else begin
      expected = op.value;
      mask = op.mask;
    end
    if (op.kind == OP_CHECK_COUNTER) begin
      expected = model.read_register(op.address, mask);
      if (data[31:16] != 0 || int'(data[15:0]) < int'(expected) - op.slack ||
          int'(data[15:0]) > int'(expected) + op.slack)
        fail($sformatf("counter 0x%04x reads %0d, expected %0d%s", op.address, data, expected,
                       op.slack > 0 ? $sformatf(" within %0d", op.slack) : ""));
      if (op.address == REG_DISCARDED)
        model.discarded = int'(data[15:0]);
      if (op.address == REG_DROPPED)
        model.dropped = int'(data[15:0]);
    end else if (op.kind != OP_READ && (data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%04x reads 0x%08x, expected 0x%08x (mask 0x%08x)", op.address, data, expected,
                     mask));
    end
  endfunction

  task automatic serve_access(input bit is_write, input register_op_t op, output logic [31:0] data);
    bit done;
    int push;
    push = -1;
    if (is_write)
      push = write_begins(op.address, op.value);
    host.access(is_write, op.address, op.value, data, done);
    if (!done && !host.abandon)
      fail($sformatf("register %s of 0x%04x did not complete", is_write ? "write" : "read", op.address));
    if (is_write)
      write_ends(op.address, op.value, push);
    else if (done)
      read_ends(op, data);
  endtask

  initial begin
    register_op_t op;
    register_op_t part;
    logic [31:0] data;
    logic [63:0] mask;
    register_issued = 0;
    register_completed = 0;
    forever begin
      if (register_ops.size() == 0)
        @(register_kick);
      op = register_ops[0];
      data = 0;
      case (op.kind)
        OP_WRITE: serve_access(1, op, data);
        OP_PUSH: begin
          for (int k = 0; k < 5; k++) begin
            part = op;
            part.kind = OP_WRITE;
            if (k < 4) begin
              part.address = REG_DESC_STAGE + k;
              part.value = op.descriptor[32 * k +: 32];
            end
            if (k == 4 || model.staging[k] !== part.value)
              serve_access(1, part, data);
          end
          if (op.slack >= 0 && model.push_status != op.slack)
            fail($sformatf("bench: push to color %0d gives %0d in the model, the test expects %0d", op.value,
                           model.push_status, op.slack));
        end
        OP_COUNTERS: begin
          part = make_op(OP_CHECK_COUNTER, REG_DISCARDED, 0, 0, discard_slack);
          serve_access(0, part, data);
          part = make_op(OP_CHECK_COUNTER, REG_DROPPED, 0, 0, dropped_slack);
          serve_access(0, part, data);
          part = make_op(OP_CHECK, REG_REFUSED_PUSH, 0, 0, 0);
          serve_access(0, part, data);
          part = make_op(OP_CHECK, REG_REFUSED_LANE, 0, 0, 0);
          serve_access(0, part, data);
          part = make_op(OP_CHECK, REG_ENGINE_USE, 0, 0, 0);
          serve_access(0, part, data);
        end
        OP_READY_MASK: begin
          mask = ready_mask();
          part = make_op(OP_CHECK_VALUE, REG_READY_LO, mask[31:0], 32'hFFFF_FFFF, 0);
          serve_access(0, part, data);
          part = make_op(OP_CHECK_VALUE, REG_READY_HI, mask[63:32], 32'hFFFF_FFFF, 0);
          serve_access(0, part, data);
        end
        default: serve_access(0, op, data);
      endcase
      register_results[register_completed] = data;
      void'(register_ops.pop_front());
      register_completed++;
      -> register_done;
    end
  end

  task automatic set_route(input int color, input logic [5:0] route);
    reg_write(REG_ROUTE + color, 32'(route));
  endtask

  task automatic set_task(input int task_id, input int entry, input int level);
    reg_write(REG_TASK + task_id, {4'h0, 4'(level), 24'(entry)});
  endtask

  task automatic push_linear(input int color, input int base, input int count, input int task_id,
                             input bit outbound);
    push_descriptor(color, model.descriptor(base, 1, 1, 1, count, 1, 1, task_id, outbound), 1);
  endtask

  function automatic void send_wavelet(input int link, input logic [4:0] color, input logic [31:0] data);
    case (link)
      NORTH: source_n.send(color, data);
      EAST: source_e.send(color, data);
      SOUTH: source_s.send(color, data);
      default: source_w.send(color, data);
    endcase
  endfunction

  function automatic void do_send_stream(input int link, input logic [4:0] color, input int count);
    for (int k = 0; k < count; k++)
      send_wavelet(link, color, fresh(4'h6));
  endfunction

  function automatic void do_send_through(input int link, input logic [4:0] color, input int count);
    for (int k = 0; k < count; k++)
      send_wavelet(link, color, fresh(4'h5));
  endfunction

  function automatic int source_backlog();
    return source_n.backlog() + source_e.backlog() + source_s.backlog() + source_w.backlog();
  endfunction

  function automatic void hold_sources(input bit hold);
    source_n.hold = hold;
    source_e.hold = hold;
    source_s.hold = hold;
    source_w.hold = hold;
  endfunction

  function automatic void hold_sinks(input bit hold);
    sink_n.hold = hold;
    sink_e.hold = hold;
    sink_s.hold = hold;
    sink_w.hold = hold;
  endfunction

  function automatic void continuous(input int link, input bit on, input logic [4:0] color);
    logic [31:0] first;
    continuous_phase++;
    first = {4'h7, 2'(link), 6'(continuous_phase), 20'h0};
    case (link)
      NORTH: begin
        source_n.continuous = on;
        source_n.continuous_color = color;
        source_n.continuous_data = first;
      end
      EAST: begin
        source_e.continuous = on;
        source_e.continuous_color = color;
        source_e.continuous_data = first;
      end
      SOUTH: begin
        source_s.continuous = on;
        source_s.continuous_color = color;
        source_s.continuous_data = first;
      end
      default: begin
        source_w.continuous = on;
        source_w.continuous_color = color;
        source_w.continuous_data = first;
      end
    endcase
  endfunction

  function automatic void stop_continuous();
    source_n.continuous = 0;
    source_e.continuous = 0;
    source_s.continuous = 0;
    source_w.continuous = 0;
  endfunction

  // core accesses
  function automatic void store64(input int address, input logic [63:0] data);
    core.bundle(-1, -1, address, data);
  endfunction

  function automatic void do_fill_words(input int first, input int count);
    for (int k = 0; k < count; k += 2)
      store64((first + k) % 8192, {fresh(4'h3), fresh(4'h3)});
  endfunction

  function automatic void load_words(ref int list [$]);
    int port;
    port = 0;
    foreach (list[k]) begin
      if (port == 0)
        core.bundle(list[k], -1, -1, 0);
      else
        core.bundle(-1, list[k], -1, 0);
      port = 1 - port;
    end
  endfunction

  // loads over every word of a range
  function automatic void do_load_range(input int first, input int count);
    int list [$];
    for (int k = 0; k < count; k += 2)
      list.push_back((first + k) % 8192);
    load_words(list);
  endfunction

  function automatic void do_load_descriptor(input logic [127:0] value);
    int list [$];
    model.addresses(value, list);
    load_words(list);
  endfunction

  task automatic do_wait_core_idle(input int limit);
    int waited;
    waited = 0;
    while ((core.backlog() > 0 || loads0.size() > 0 || loads1.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("core accesses still open after %0d cycles", limit));
  endtask

  // all traffic out and checked
  task automatic do_settle(input int limit);
    int waited;
    waited = 0;
    while ((source_backlog() > 0 || open_count() > 0 || core.backlog() > 0 || loads0.size() > 0 ||
            loads1.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(40);
    if (waited >= limit)
      fail($sformatf("traffic still open after %0d cycles: %0d wavelets, %0d queued, %0d core", limit,
                     open_count(), source_backlog(), core.backlog()));
    check_delivered();
  endtask

  // tasks left: the core takes them all
  task automatic do_take_tasks(input int limit);
    int waited;
    task_ready_random = 1;
    task_ready_percent = 100;
    waited = 0;
    while (tasks_pending() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(20);
    check_tasks_taken();
  endtask

  // Steps that take no time are plain calls. The others are served one at a time by the action process,
  // since a chain of zero-time hand-overs between processes would exceed the simulator's iteration limit.
  function automatic void send_stream(input int link, input logic [4:0] color, input int count);
    do_send_stream(link, color, count);
  endfunction

  function automatic void send_through(input int link, input logic [4:0] color, input int count);
    do_send_through(link, color, count);
  endfunction

  function automatic void fill_words(input int first, input int count);
    do_fill_words(first, count);
  endfunction

  function automatic void load_range(input int first, input int count);
    do_load_range(first, count);
  endfunction

  function automatic void load_descriptor(input logic [127:0] value);
    do_load_descriptor(value);
  endfunction

  task automatic wait_core_idle(input int limit);
    action(DO_CORE_IDLE, 0, limit, 0, 0);
  endtask

  task automatic settle(input int limit);
    action(DO_SETTLE, 0, limit, 0, 0);
  endtask

  task automatic take_tasks(input int limit);
    action(DO_TAKE_TASKS, 0, limit, 0, 0);
  endtask

  task automatic wait_offer(input int task_id, input int limit);
    action(DO_WAIT_OFFER, task_id, limit, 0, 0);
  endtask

  task automatic check_credits(input logic [4:0] colors [LINKS]);
    action(DO_CREDITS, 0, 0, 0, {108'h0, colors[WEST], colors[SOUTH], colors[EAST], colors[NORTH]});
  endtask

  task automatic measure_links(input logic [3:0] mask, input int window, input string label);
    $display("%s", label);
    action(DO_MEASURE, int'(mask), window, 0, 0);
  endtask

  task automatic check_first_access(input string label);
    $display("%s", label);
    action(DO_FIRST_ACCESS, 0, 0, 0, 0);
  endtask

  initial begin
    register_op_t op;
    logic [4:0] colors [LINKS];
    action_issued = 0;
    action_completed = 0;
    forever begin
      if (actions.size() == 0)
        @(action_kick);
      op = actions[0];
      case (op.kind)
        DO_SETTLE: do_settle(op.count);
        DO_CORE_IDLE: do_wait_core_idle(op.count);
        DO_TAKE_TASKS: do_take_tasks(op.count);
        DO_SEND_STREAM: do_send_stream(op.address, 5'(op.slack), op.count);
        DO_SEND_THROUGH: do_send_through(op.address, 5'(op.slack), op.count);
        DO_FILL: do_fill_words(op.address, op.count);
        DO_LOAD_RANGE: do_load_range(op.address, op.count);
        DO_LOAD_DESCRIPTOR: do_load_descriptor(op.descriptor);
        DO_WAIT_OFFER: do_wait_offer(op.address, op.count);
        DO_CREDITS: begin
          for (int d = 0; d < LINKS; d++)
            colors[d] = op.descriptor[5 * d +: 5];
          do_check_credits(colors);
        end
        DO_MEASURE: do_measure_links(4'(op.address), op.count);
        default: do_check_first_access();
      endcase
      void'(actions.pop_front());
      action_completed++;
      -> action_done;
    end
  end

  // reset pins change in the middle of a cycle, away from the clock edges
  task automatic core_reset_pulse(input int length);
    @(negedge clk_core);
    rst_core_n = 0;
    core_resets++;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1;
    front_status = 1;
  endtask

  task automatic register_reset_pulse(input int length);
    @(negedge clk_reg);
    rst_reg_n = 0;
    repeat (length) @(negedge clk_reg);
    rst_reg_n = 1;
    front_status = 0;
  endtask

  task automatic tile_reset_pulse(input int length);
    @(negedge clk_reg);
    rst_core_n = 0;
    rst_reg_n = 0;
    core_resets++;
    repeat (length) @(negedge clk_reg);
    rst_core_n = 1;
    rst_reg_n = 1;
    front_status_known = 0;
  endtask

  task automatic finish_run();
    settle(20000);
    take_tasks(4000);
    if (source_n.credit_errors + source_e.credit_errors + source_s.credit_errors + source_w.credit_errors > 0)
      fail("a receiver returned more credits than it had wavelets");
    if (sink_n.overflow_errors + sink_e.overflow_errors + sink_s.overflow_errors + sink_w.overflow_errors > 0)
      fail("a transmitter overran its neighbour");
    if (host.errors > 0)
      fail($sformatf("%0d register handshake errors", host.errors));
    $display("run %s: %0d cycles, %0d loads, %0d stores, %0d wavelets in, %0d out, %0d tasks, %0d register accesses",
             test_name, cycle, loads_done, stores_done, received[0] + received[1] + received[2] + received[3],
             transmitted[0] + transmitted[1] + transmitted[2] + transmitted[3], offers_accepted, host.accesses);
    if (errors > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask
