  // transmit scoreboard
  typedef struct {
    logic [36:0] key;
    int source;
    longint order;
    logic [3:0] allowed_a;
    logic [3:0] allowed_b;
    logic [3:0] seen;
    bit lossy;
    longint born;
    int push;
  } wavelet_t;

  wavelet_t wavelets [$];
  int open_wavelets [$];
  int waiting [logic [36:0]][$];
  longint order_next [SOURCES];
  longint order_seen [LINKS][SOURCES];
  int transmitted [LINKS];
  int received [LINKS];
  longint rx_sample [LINKS];
  longint tx_sample [LINKS];
  longint rx_credit_sample [LINKS];
  longint tx_credit_sample [LINKS];
  bit lose_next [LINKS];
  bit overrun_next [LINKS];
  int loss_allowed [LINKS];

  // outbound pushes still on their way out
  int push_color [$];
  int push_left [$];
  int push_task [$];
  bit push_acknowledged [$];
  bit outbound_task [64];
  int outbound_running [64];

  // route writes in flight: wavelets then take either route
  bit route_changing [32];
  logic [5:0] route_before [32];
  logic [5:0] route_after [32];
  longint route_begun [32];
  longint route_settled [32];

  longint ack_rise;
  logic store_ready_previous;
  logic ack_previous;

  // recent fabric and core writes, which a core reset may cut
  typedef struct {
    longint when;
    int address;
    bit known;
    logic [31:0] previous;
    logic [31:0] after;
  } write_t;
  write_t recent_writes [$];
  int discard_slack;
  int dropped_slack;
  bit strict_reset;
  longint recent_drops [$];
  longint recent_ramps [$];

  // loads in flight
  typedef struct {
    longint accepted;
    int address;
    logic [31:0] expect_low;
    logic [31:0] other_low;
    bit either_low;
    bit known_low;
    logic [31:0] expect_high;
    logic [31:0] other_high;
    bit either_high;
    bit known_high;
  } load_t;
  load_t loads0 [$];
  load_t loads1 [$];
  int loads_done;
  int stores_done;
  bit measure_latency;
  int latency_far_worst;
  int latency_worst;
  int latency_far_count;

  // tasks
  longint launches [64][$];
  longint last_launch [64];
  longint last_accept [64];
  int accepted_count [64];
  bit task_entry_old_ok [64];
  logic [23:0] task_entry_old [64];
  bit check_priority;
  int task_settle;
  bit offer_before;
  logic [5:0] offer_id_before;
  bit task_ready_random;
  bit task_ready_next;
  bit check_offer_timing;
  longint accept_sample;
  bit offer_since_accept;
  longint offer_rise;
  int accepted_id;
  longint offer_change;
  longint first_ready;
  logic valid_previous;
  int task_ready_percent;
  bit task_ready_seeded;
  int offers_accepted;

  // first cycles of core resets, and what was presented in them
  int first_cycles;
  int first_cycle_requests;
  int first_cycle_offers;

  int ramp_beside_outbound;

  // rates
  int ingress_count;
  int egress_count;
  logic [4:0] egress_color;
  bit egress_by_color;

  initial begin
    for (int s = 0; s < SOURCES; s++) begin
      order_next[s] = 1;
      for (int d = 0; d < LINKS; d++)
        order_seen[d][s] = 0;
    end
    for (int d = 0; d < LINKS; d++) begin
      transmitted[d] = 0;
      received[d] = 0;
      rx_sample[d] = 0;
      tx_sample[d] = 0;
      rx_credit_sample[d] = 0;
      tx_credit_sample[d] = 0;
      lose_next[d] = 0;
      overrun_next[d] = 0;
      loss_allowed[d] = 0;
    end
    for (int c = 0; c < 32; c++) begin
      route_changing[c] = 0;
      route_begun[c] = 0;
      route_settled[c] = 0;
    end
    for (int t = 0; t < 64; t++) begin
      last_launch[t] = -1;
      last_accept[t] = -1;
      accepted_count[t] = 0;
      task_entry_old_ok[t] = 0;
      outbound_task[t] = 0;
      outbound_running[t] = 0;
    end
    discard_slack = 0;
    dropped_slack = 0;
    strict_reset = 0;
    ack_rise = 0;
    ack_previous = 0;
    loads_done = 0;
    stores_done = 0;
    measure_latency = 0;
    latency_far_worst = 0;
    latency_worst = 0;
    latency_far_count = 0;
    check_priority = 1;
    task_settle = TASK_LATENCY_MAX;
    offer_before = 0;
    offer_id_before = 0;
    task_ready_random = 0;
    check_offer_timing = 0;
    accept_sample = -10;
    offer_since_accept = 0;
    offer_rise = 0;
    offer_change = 0;
    first_ready = 0;
    valid_previous = 0;
    task_ready_percent = 100;
    task_ready_seeded = 0;
    offers_accepted = 0;
    first_cycles = 0;
    first_cycle_requests = 0;
    first_cycle_offers = 0;
    ingress_count = 0;
    ramp_beside_outbound = 0;
    egress_count = 0;
    egress_color = 0;
    egress_by_color = 0;
    core_fall = -100;
    core_rise = -100;
    tile_fall = -100;
    tile_rise = -100;
    core_pin_low = 1;
    tile_pin_low = 1;
    in_window = 0;
    front_status_known = 0;
    front_status = 0;
    core_resets = 0;
  end

  function automatic logic tx_credit_in(input int link);
    case (link)
      NORTH: return link_n_tx_credit;
      EAST: return link_e_tx_credit;
      SOUTH: return link_s_tx_credit;
      default: return link_w_tx_credit;
    endcase
  endfunction

  function automatic int source_of_link(input int link);
    return link;
  endfunction

  function automatic int source_of_color(input logic [4:0] color);
    return 4 + int'(color);
  endfunction

  // expected wavelet on the links of mask (or of other_mask, when the route was being written)
  function automatic void expect_wavelet(input logic [4:0] color, input logic [31:0] data, input int source,
                                         input logic [3:0] mask, input logic [3:0] other_mask, input int push);
    wavelet_t record;
    int index;
    record.key = {color, data};
    record.source = source;
    record.order = order_next[source];
    order_next[source]++;
    record.allowed_a = mask;
    record.allowed_b = other_mask;
    record.seen = 0;
    record.lossy = 0;
    record.born = cycle;
    record.push = push;
    index = wavelets.size();
    wavelets.push_back(record);
    waiting[record.key].push_back(index);
    open_wavelets.push_back(index);
  endfunction

  // The task of an outbound stream is marked when its last wavelet enters the router, a few cycles before
  // the bench sees it leave, so the completion is dated back by eight cycles.
  function automatic void outbound_complete(input int push);
    int task_id;
    task_id = push_task[push];
    if (outbound_running[task_id] > 0)
      outbound_running[task_id]--;
    launches[task_id].push_back(cycle - 8);
    if (cycle - 8 > last_launch[task_id])
      last_launch[task_id] = cycle - 8;
  endfunction

  function automatic void outbound_seen(input int push);
    if (push < 0)
      return;
    push_left[push]--;
    if (push_left[push] == 0)
      outbound_complete(push);
    if (push_left[push] == 0 && push_acknowledged[push])
      model.outbound_done(push_color[push]);
  endfunction

  function automatic void observe_wavelet(input int link, input logic [4:0] color, input logic [31:0] data);
    logic [36:0] key;
    int found;
    int index;
    key = {color, data};
    transmitted[link]++;
    if (egress_by_color && color == egress_color)
      egress_count++;
    if (!waiting.exists(key)) begin
      fail($sformatf("link %s sent an unexpected wavelet 0x%08x color %0d", link_name(link), data, color));
      return;
    end
    found = -1;
    for (int k = 0; k < waiting[key].size(); k++) begin
      index = waiting[key][k];
      if (!wavelets[index].seen[link] && (wavelets[index].allowed_a[link] || wavelets[index].allowed_b[link])) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("link %s sent wavelet 0x%08x color %0d again or to the wrong link", link_name(link), data,
                     color));
      return;
    end
    index = waiting[key][found];
    if (wavelets[index].order <= order_seen[link][wavelets[index].source])
      fail($sformatf("link %s sent wavelet 0x%08x color %0d out of order", link_name(link), data, color));
    order_seen[link][wavelets[index].source] = wavelets[index].order;
    wavelets[index].seen[link] = 1;
    if (wavelets[index].seen == wavelets[index].allowed_a && wavelets[index].allowed_a == wavelets[index].allowed_b)
    begin
      waiting[key].delete(found);
      if (waiting[key].size() == 0)
        waiting.delete(key);
      outbound_seen(wavelets[index].push);
    end
  endfunction

  // every expected wavelet went out on exactly its links
  function automatic void check_delivered();
    wavelet_t record;
    int missing;
    int lost [LINKS];
    missing = 0;
    for (int d = 0; d < LINKS; d++)
      lost[d] = 0;
    foreach (open_wavelets[k]) begin
      record = wavelets[open_wavelets[k]];
      if (record.seen == record.allowed_a || record.seen == record.allowed_b)
        continue;
      if (record.lossy && (record.seen & ~(record.allowed_a | record.allowed_b)) == 0) begin
        if (record.push < 0) begin
          for (int d = 0; d < LINKS; d++)
            lost[d] += record.allowed_a[d] && !record.seen[d];
        end
        continue;
      end
      missing++;
      if (missing <= 5)
        fail($sformatf("wavelet 0x%08x color %0d from source %0d (cycle %0d) went to links %b, expected %b%s",
                       record.key[31:0], record.key[36:32], record.source, record.born, record.seen,
                       record.allowed_a, record.allowed_a == record.allowed_b ? "" :
                       $sformatf(" or %b", record.allowed_b)));
    end
    if (missing > 5)
      fail($sformatf("%0d wavelets were not delivered as expected", missing));

    // a core reset loses at most the wavelet in the extra stage of each W and S transmitter
    for (int d = 0; d < LINKS; d++) begin
      if (lost[d] > loss_allowed[d])
        fail($sformatf("link %s lost %0d wavelets from its neighbours over %0d core resets", link_name(d), lost[d],
                       loss_allowed[d]));
      loss_allowed[d] = 0;
    end
    open_wavelets.delete();
    waiting.delete();
    wavelets.delete();
    for (int p = 0; p < push_left.size(); p++) begin
      if (push_left[p] > 0) begin
        push_left[p] = 0;
        if (outbound_running[push_task[p]] > 0)
          outbound_running[push_task[p]]--;
        if (push_acknowledged[p])
          model.outbound_done(push_color[p]);
      end
    end
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    foreach (open_wavelets[k]) begin
      if (wavelets[open_wavelets[k]].seen != wavelets[open_wavelets[k]].allowed_a &&
          wavelets[open_wavelets[k]].seen != wavelets[open_wavelets[k]].allowed_b && !wavelets[open_wavelets[k]].lossy)
        count++;
    end
    return count;
  endfunction

  // a wavelet at a receiver
  function automatic void receive_wavelet(input int link, input logic [4:0] color, input logic [31:0] data);
    logic [5:0] route;
    logic [5:0] other;
    int address;
    bit last;
    int task_id;
    logic [31:0] previous;
    bit known;
    received[link]++;
    rx_sample[link] = cycle;
    route = model.route[color];
    if (lose_next[link]) begin
      lose_next[link] = 0;
      expect_wavelet(color, data, source_of_link(link), 0, 0, -1);
      return;
    end
    if (overrun_next[link]) begin
      overrun_next[link] = 0;
      expect_wavelet(color, data, source_of_link(link), 0, 0, -1);
      model.count_dropped();
      return;
    end
    other = route;

    // once the write is acknowledged only the new route holds
    if (route_changing[color] && ack_rise > route_begun[color] && cycle > ack_rise + 1) begin
      route = route_after[color];
      other = route_after[color];
    end else if (route_changing[color]) begin
      route = route_before[color];
      other = route_after[color];
    end else if (cycle <= route_settled[color]) begin
      other = route_before[color];
    end
    if (route[4] != other[4] && (route[4] || other[4]))
      fail($sformatf("bench: ramp bit of color %0d changes while wavelets arrive", color));
    if (route[4:0] == 0 && other[4:0] == 0) begin
      model.count_dropped();
      recent_drops.push_back(cycle);
      if (near_core_reset())
        dropped_slack++;
      return;
    end
    if (route[4:0] == 0 || other[4:0] == 0)
      dropped_slack++;
    if (route[3:0] != 0 || other[3:0] != 0)
      expect_wavelet(color, data, source_of_link(link), route[3:0], other[3:0], -1);
    if (route[4]) begin
      ingress_count++;
      if (model.owns_engine[color] && model.outbound_pending[color] > 0)
        ramp_beside_outbound++;
      recent_ramps.push_back(cycle);
      if (near_core_reset())
        discard_slack++;
      previous = model.memory_value[0];
      address = -1;
      if (model.stream_active[color] && !model.stream_outbound[color] && model.stream_addresses[color].size() > 0)
        address = model.stream_addresses[color][0];
      if (address >= 0) begin
        previous = model.memory_value[address];
        known = model.memory_known[address];
      end
      address = model.inbound(int'(color), data, last, task_id);
      if (address >= 0)
        recent_writes.push_back('{cycle, address, known, previous, data});
      if (last)
        launch_task(task_id);
    end
  endfunction

  function automatic bit near_core_reset();
    return armed && (core_pin_low || cycle <= core_rise + 12);
  endfunction

  function automatic void launch_task(input int task_id);
    launches[task_id].push_back(cycle);
    last_launch[task_id] = cycle;
  endfunction

  // acceptance of task_id in this cycle
  function automatic void accept_task(input int task_id);
    bit legal;
    legal = 0;
    for (int k = 0; k < launches[task_id].size(); k++) begin
      if (launches[task_id][k] <= cycle - TASK_LATENCY_MIN &&
          (last_accept[task_id] < 0 || launches[task_id][k] > last_accept[task_id] - TASK_LATENCY_MAX))
        legal = 1;
    end
    if (outbound_running[task_id] > 0)
      legal = 1;
    if (!legal)
      fail($sformatf("task %0d accepted with no completion behind it", task_id));
    if (check_priority) begin
      for (int other = 0; other < 64; other++) begin
        if (other != task_id && !outbound_task[other] && model.ahead(other, task_id) &&
            last_launch[other] > last_accept[other] &&
            last_launch[other] >= 0 && last_launch[other] + task_settle < cycle)
          fail($sformatf("task %0d (priority %0d) accepted while task %0d (priority %0d) has been ready since cycle %0d",
                         task_id, model.task_priority[task_id], other, model.task_priority[other],
                         last_launch[other]));
      end
    end
    while (launches[task_id].size() > 0 && launches[task_id][0] < cycle - TASK_LATENCY_MAX)
      void'(launches[task_id].pop_front());
    last_accept[task_id] = cycle;
    accepted_count[task_id]++;
    offers_accepted++;
    task_entry_old_ok[task_id] = 0;
  endfunction

  // every completion is followed by an acceptance
  function automatic void check_tasks_taken();
    for (int t = 0; t < 64; t++) begin
      if (last_launch[t] >= 0 && last_accept[t] <= last_launch[t] + TASK_LATENCY_MIN)
        fail($sformatf("task %0d completed in cycle %0d and was not accepted after it", t, last_launch[t]));
    end
  endfunction

  function automatic void forget_tasks();
    for (int t = 0; t < 64; t++) begin
      outbound_running[t] = 0;
      launches[t].delete();
      last_launch[t] = -1;
      last_accept[t] = -1;
    end
  endfunction

  function automatic bit tasks_pending();
    for (int t = 0; t < 64; t++) begin
      if (last_launch[t] >= 0 && last_accept[t] <= last_launch[t] + TASK_LATENCY_MIN)
        return 1;
    end
    return 0;
  endfunction

  // a task whose completion is long past and that has not been accepted since
  function automatic int surely_ready();
    for (int t = 0; t < 64; t++) begin
      if (!outbound_task[t] && last_launch[t] >= 0 && last_launch[t] > last_accept[t] && last_launch[t] + 40 < cycle)
        return t;
    end
    return -1;
  endfunction

  function automatic logic [63:0] ready_mask();
    logic [63:0] mask;
    mask = 0;
    for (int t = 0; t < 64; t++)
      mask[t] = last_launch[t] >= 0 && last_accept[t] <= last_launch[t] + TASK_LATENCY_MIN;
    return mask;
  endfunction

  // load expectation taken in the cycle of acceptance
  function automatic load_t expect_load(input int address);
    load_t load;
    int low;
    int high;
    low = address % 8192;
    high = (address + 1) % 8192;
    load.accepted = cycle;
    load.address = low;
    load.expect_low = model.memory_value[low];
    load.other_low = model.memory_other[low];
    load.either_low = model.memory_either[low];
    load.known_low = model.memory_known[low];
    load.expect_high = model.memory_value[high];
    load.other_high = model.memory_other[high];
    load.either_high = model.memory_either[high];
    load.known_high = model.memory_known[high];
    return load;
  endfunction

  function automatic void check_half(input int port, input int address, input logic [31:0] value,
                                     input logic [31:0] expected, input logic [31:0] other, input bit either,
                                     input bit known);
    if (!known)
      return;
    if (value === expected)
      return;
    if (either && value === other) begin
      if (model.memory_either[address] && model.memory_other[address] === other &&
          model.memory_value[address] === expected)
        model.settle_word(address, other);
      return;
    end
    fail($sformatf("load %0d of word 0x%04x returned 0x%08x, expected 0x%08x%s", port, address, value, expected,
                   either ? $sformatf(" or 0x%08x", other) : ""));
  endfunction

  function automatic void return_load(input int port, input logic [63:0] data);
    load_t load;
    int latency;
    int bank_low;
    int bank_high;
    if (port == 0) begin
      if (loads0.size() == 0) begin
        fail("load 0 returned data with no load in flight");
        return;
      end
      load = loads0.pop_front();
    end else begin
      if (loads1.size() == 0) begin
        fail("load 1 returned data with no load in flight");
        return;
      end
      load = loads1.pop_front();
    end
    loads_done++;
    check_half(port, load.address, data[31:0], load.expect_low, load.other_low, load.either_low, load.known_low);
    check_half(port, (load.address + 1) % 8192, data[63:32], load.expect_high, load.other_high, load.either_high,
               load.known_high);
    latency = int'(cycle - load.accepted);
    bank_low = load.address % 32;
    bank_high = (load.address + 1) % 32;
    if (measure_latency) begin
      if (latency > latency_worst)
        latency_worst = latency;
      if (bank_low == 8 || bank_low == 22 || bank_high == 9 || bank_high == 23) begin
        latency_far_count++;
        if (latency > latency_far_worst)
          latency_far_worst = latency;
      end
    end
  endfunction

  function automatic void core_store(input int address, input logic [63:0] data);
    int low;
    int high;
    low = address % 8192;
    high = (address + 1) % 8192;
    recent_writes.push_back('{cycle, low, model.memory_known[low], model.memory_value[low], data[31:0]});
    recent_writes.push_back('{cycle, high, model.memory_known[high], model.memory_value[high], data[63:32]});
    model.store_word(low, data[31:0]);
    model.store_word(high, data[63:32]);
    stores_done++;
  endfunction

  // A core reset may cut writes of the last cycles previous it, and wavelets that left their receive FIFO.
  function automatic void core_reset_seen();
    foreach (recent_writes[k]) begin
      if (recent_writes[k].when >= cycle - 40) begin
        if (recent_writes[k].known && model.memory_value[recent_writes[k].address] === recent_writes[k].after) begin
          model.memory_other[recent_writes[k].address] = recent_writes[k].previous;
          model.memory_either[recent_writes[k].address] = 1;
        end else if (!recent_writes[k].known) begin
          model.memory_known[recent_writes[k].address] = 0;
        end
      end
    end
    recent_writes.delete();

    // Outbound wavelets short of the pins are lost. Of the wavelets from the links only those for the W and S
    // links can be, one a link, since the receive FIFOs keep theirs and the N and E pin registers deliver.
    if (!strict_reset) begin
      foreach (open_wavelets[k]) begin
        if (wavelets[open_wavelets[k]].push >= 0 || (wavelets[open_wavelets[k]].allowed_a & 4'b1100) != 0 ||
            (wavelets[open_wavelets[k]].allowed_b & 4'b1100) != 0)
          wavelets[open_wavelets[k]].lossy = 1;
      end
      loss_allowed[SOUTH]++;
      loss_allowed[WEST]++;
    end
    for (int p = 0; p < push_left.size(); p++) begin
      if (push_left[p] > 0) begin
        push_left[p] = 0;
      end
    end
    loads0.delete();
    loads1.delete();
    forget_tasks();
    model.core_reset();
    discard_slack = recent_ramps.size();
    dropped_slack = recent_drops.size();
    offer_before = 0;
  endfunction

  // the tile reset empties every receive FIFO, so nothing from previous it may still leave
  function automatic void tile_reset_seen();
    open_wavelets.delete();
    waiting.delete();
    wavelets.delete();
    model.tile_reset();
  endfunction

  // inputs change in the middle of the cycle, away from the edge that samples them
  always @(negedge clk_core) begin
    if (task_ready_random)
      core_task_ready = task_ready_next;
  end

  // pins sampled at every edge of the core clock
  always @(posedge clk_core) begin
    bit accept0;
    bit accept1;
    bit accept_store;
    load_t load;
    cycle++;

    // reset pins
    if (!rst_core_n && !core_pin_low) begin
      core_pin_low = 1;
      core_fall = cycle;
    end
    if (rst_core_n && core_pin_low) begin
      core_pin_low = 0;
      core_rise = cycle;
    end
    if (!rst_core_n && !rst_reg_n && !tile_pin_low) begin
      tile_pin_low = 1;
      tile_fall = cycle;
    end
    if ((rst_core_n || rst_reg_n) && tile_pin_low) begin
      tile_pin_low = 0;
      tile_rise = cycle;
    end
    if (reg_ack === 1'b1 && ack_previous !== 1'b1)
      ack_rise = cycle;
    ack_previous = reg_ack;
    if (armed && core_pin_low && cycle == core_fall + 3)
      core_reset_seen();
    if (armed && tile_pin_low && cycle == tile_fall + 3)
      tile_reset_seen();
    in_window = quiet_window();
    if (armed && !core_pin_low && first_ready < core_rise &&
        (core_ld0_ready === 1'b1 || core_ld1_ready === 1'b1 || core_st_ready === 1'b1))
      first_ready = cycle;
    if (trace && core_st_ready !== store_ready_previous)
      $display("trace: sample %0d store ready %b, core pin fell at sample %0d, rose at %0d", cycle, core_st_ready,
               core_fall, core_rise);
    store_ready_previous = core_st_ready;

    if (armed) begin
      // unknown control outputs
      if ($isunknown({core_ld0_ready, core_ld1_ready, core_st_ready, core_ld0_rvalid, core_ld1_rvalid,
                      core_task_valid, link_n_tx_valid, link_e_tx_valid, link_s_tx_valid, link_w_tx_valid,
                      link_n_rx_credit, link_e_rx_credit, link_s_rx_credit, link_w_rx_credit}))
        fail("a control output is unknown");

      // nothing moves behind a core reset
      if (in_window) begin
        if (core_ld0_ready || core_ld1_ready || core_st_ready)
          fail("a core port is ready during the core reset");
        if (core_ld0_rvalid || core_ld1_rvalid)
          fail("load data returned during the core reset");
        if (core_task_valid)
          fail("a task is offered during the core reset");
        if (core_task_id !== 0 || core_task_entry !== 0)
          fail("task ID or entry not 0 during the core reset");
        for (int d = 0; d < LINKS; d++) begin
          if (tx_valid[d])
            fail($sformatf("link %s transmits during the core reset", link_name(d)));
          if (rx_credit[d])
            fail($sformatf("link %s returns a credit during the core reset", link_name(d)));
        end
      end

      // readies and the task valid are low from the first reset cycle, so nothing is taken in it
      if (core_pin_low && cycle == core_fall + 2) begin
        first_cycles++;
        if (core_ld0_valid || core_ld1_valid || core_st_valid)
          first_cycle_requests++;
        if (core_task_ready && valid_previous === 1'b1)
          first_cycle_offers++;
        if (core_ld0_ready !== 1'b0 || core_ld1_ready !== 1'b0 || core_st_ready !== 1'b0)
          fail("a core port is ready in the first cycle of the core reset");
        if (core_task_valid !== 1'b0)
          fail("a task is offered in the first cycle of the core reset");
      end

      // receivers and transmitters
      for (int d = 0; d < LINKS; d++) begin
        if (rx_credit[d] === 1'b1)
          rx_credit_sample[d] = cycle;
        if (tx_credit_in(d) === 1'b1)
          tx_credit_sample[d] = cycle;
      end
      for (int d = 0; d < LINKS; d++) begin
        if (rx_valid[d] === 1'b1)
          receive_wavelet(d, rx_color[d], rx_data[d]);
      end
      for (int d = 0; d < LINKS; d++) begin
        if (tx_valid[d] === 1'b1) begin
          if ($isunknown({tx_color[d], tx_data[d]}))
            fail($sformatf("link %s sends an unknown wavelet", link_name(d)));
          else
            observe_wavelet(d, tx_color[d], tx_data[d]);
          tx_sample[d] = cycle;
        end
      end

      // load data in issue order
      if (core_ld0_rvalid === 1'b1)
        return_load(0, core_ld0_rdata);
      if (core_ld1_rvalid === 1'b1)
        return_load(1, core_ld1_rdata);

      // core bundle: loads see the store image previous the bundle's own store
      accept0 = core_ld0_valid && core_ld0_ready === 1'b1;
      accept1 = core_ld1_valid && core_ld1_ready === 1'b1;
      accept_store = core_st_valid && core_st_ready === 1'b1;
      if (accept0) begin
        load = expect_load(int'(core_ld0_addr));
        loads0.push_back(load);
      end
      if (accept1) begin
        load = expect_load(int'(core_ld1_addr));
        loads1.push_back(load);
      end
      if (accept_store)
        core_store(int'(core_st_addr), core_st_data);

      // task port
      if (core_task_valid === 1'b1 && valid_previous !== 1'b1)
        offer_rise = cycle;
      if (core_task_valid === 1'b1 && valid_previous === 1'b1 && core_task_id !== offer_id_before)
        offer_change = cycle;
      valid_previous = core_task_valid;
      if (core_task_valid === 1'b1) begin
        if (model.task_written[core_task_id] && core_task_entry !== model.task_entry[core_task_id] &&
            !(task_entry_old_ok[core_task_id] && core_task_entry === task_entry_old[core_task_id]))
          fail($sformatf("task %0d offered with entry 0x%06x, its entry is 0x%06x", core_task_id, core_task_entry,
                         model.task_entry[core_task_id]));
        if (offer_before && core_task_id != offer_id_before && check_priority &&
            !model.ahead(int'(core_task_id), int'(offer_id_before)))
          fail($sformatf("offer of task %0d replaced by task %0d, which is not ahead of it", offer_id_before,
                         core_task_id));
      end else if (offer_before && !in_window && !core_pin_low && cycle > core_rise + 6) begin
        fail($sformatf("offer of task %0d withdrawn previous acceptance", offer_id_before));
      end
      // after an acceptance the next offer comes eight cycles later, not sooner
      if (cycle > accept_sample && cycle < accept_sample + 8 && core_task_valid === 1'b1)
        fail($sformatf("task offered %0d cycles after an acceptance", int'(cycle - accept_sample)));
      if (check_offer_timing && core_task_valid === 1'b1 && !offer_since_accept && cycle > accept_sample + 1 &&
          cycle < accept_sample + 40)
        $display("tasks: next offer %0d cycles after an acceptance", int'(cycle - accept_sample));
      if (cycle > accept_sample + 1 && core_task_valid === 1'b1)
        offer_since_accept = 1;
      if (check_offer_timing && cycle == accept_sample + 8 && core_task_valid !== 1'b1 && surely_ready() >= 0)
        fail($sformatf("task %0d is ready, but nothing is offered eight cycles after an acceptance",
                       surely_ready()));
      if (core_task_valid === 1'b1 && core_task_ready) begin
        accept_task(int'(core_task_id));
        accepted_id = int'(core_task_id);
        accept_sample = cycle;
        offer_since_accept = 0;
      end
      offer_before = core_task_valid === 1'b1 && !core_task_ready;
      offer_id_before = core_task_id;
    end

    // next ready of the task port
    if (!task_ready_seeded) begin
      reseed(12);
      task_ready_seeded = 1;
    end
    task_ready_next = ($urandom % 100) < task_ready_percent;

    while (recent_writes.size() > 0 && recent_writes[0].when < cycle - 40)
      void'(recent_writes.pop_front());
    while (recent_drops.size() > 0 && recent_drops[0] < cycle - 40)
      void'(recent_drops.pop_front());
    while (recent_ramps.size() > 0 && recent_ramps[0] < cycle - 40)
      void'(recent_ramps.pop_front());
  end
