  // descriptor over rows of a band of banks: width words a row, then on to the next row
  function automatic logic [127:0] band(input int row, input int first_bank, input int width, input int rows,
                                        input int task_id, input bit outbound);
    return model.descriptor(row * 32 + first_bank, 1, 33 - width, 0, width, rows, 1, task_id, outbound);
  endfunction

  function automatic logic [127:0] random_pattern(input int base, input int stride_limit, input int task_id,
                                                  input bit outbound);
    int strides [3];
    int counts [3];
    for (int k = 0; k < 3; k++) begin
      strides[k] = ($urandom % 4 == 0) ? 0 : int'($urandom % (2 * stride_limit + 1)) - stride_limit;
      counts[k] = int'($urandom % (k == 0 ? 5 : 4));
    end
    return model.descriptor(base, strides[0] & 16'h1FFF, strides[1] & 16'h1FFF, strides[2] & 16'h1FFF, counts[0],
                            counts[1], counts[2], task_id, outbound);
  endfunction

  task automatic do_wait_offer(input int task_id, input int limit);
    int waited;
    waited = 0;
    while (!(core_task_valid === 1'b1 && int'(core_task_id) == task_id) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("task %0d not offered within %0d cycles", task_id, limit));
  endtask

  // the core takes the task on the port for one cycle
  task automatic accept_one();
    @(negedge clk_core);
    core_task_ready = 1;
    @(negedge clk_core);
    core_task_ready = 0;
  endtask

  task automatic hold_tasks();
    task_ready_random = 0;
    @(negedge clk_core);
    core_task_ready = 0;
  endtask

  // a one-word stream on a color that already owns an engine, so that its task completes
  task automatic complete_task(input int color, input int link, input int task_id, input int address);
    push_descriptor(color, model.descriptor(address, 1, 1, 1, 1, 1, 1, task_id, 0), 1);
    send_stream(link, 5'(color), 1);
  endtask

  task automatic check_quiet_counters();
    check_counters();
    reg_check(REG_PUSH_STATUS);
  endtask

  // full rate on the links of mask over window cycles
  task automatic do_measure_links(input logic [3:0] mask, input int window);
    int previous [LINKS];
    int count;
    for (int d = 0; d < LINKS; d++)
      previous[d] = transmitted[d];
    wait_cycles(window);
    for (int d = 0; d < LINKS; d++) begin
      if (mask[d]) begin
        count = transmitted[d] - previous[d];
        $display("link %s sent %0d wavelets in %0d cycles", link_name(d), count, window);
        if (count < window - 1)
          fail($sformatf("link %s sent %0d wavelets in %0d cycles, below full rate", link_name(d), count,
                         window));
      end
    end
  endtask

  // each transmitter sends exactly its eight credits into a neighbour that returns none
  task automatic do_check_credits(input logic [4:0] colors [LINKS]);
    int previous [LINKS];
    hold_sinks(1);
    for (int d = 0; d < LINKS; d++)
      previous[d] = transmitted[d];
    for (int d = 0; d < LINKS; d++)
      do_send_through((d + 2) % LINKS, colors[d], 12);
    wait_cycles(150);
    for (int d = 0; d < LINKS; d++) begin
      if (transmitted[d] - previous[d] != 8)
        fail($sformatf("link %s sent %0d wavelets on a full count of credits, expected 8", link_name(d),
                       transmitted[d] - previous[d]));
    end
    hold_sinks(0);
    do_settle(3000);
  endtask

  task automatic test_workload();
    int lanes [2];
    int links [2];
    int colors_per_lane;
    int rows_used [2];
    int color_words [2][7];
    int base_bank [2];
    int start;
    int window;
    int ingress_start;
    logic [127:0] value;
    logic [127:0] stream_list [$];
    int row;

    // routes: lane 0 from w, lane 1 from s, outbound color 9 to e
    colors_per_lane = (engines - 1) / 2 < 7 ? (engines - 1) / 2 : 7;
    links[0] = WEST;
    links[1] = SOUTH;
    base_bank[0] = 0;
    base_bank[1] = 10;
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < colors_per_lane; k++)
        set_route(1 + lane * 10 + k, lane == 0 ? TO_RAMP0 : TO_RAMP1);
    end
    set_route(9, TO_E);
    for (int t = 0; t < 12; t++)
      set_task(t, 24'h100000 + t * 16, t % 16);
    hold_sources(1);

    // store image: latency loads to the farthest banks of each field (8 and 9, 22 and 23), outbound band in
    // banks 16 to 21
    core.lockstep = 0;
    for (int r = 0; r < 256; r++) begin
      store64(r * 32 + 8, {fresh(4'h3), fresh(4'h3)});
      store64(r * 32 + 22, {fresh(4'h3), fresh(4'h3)});
      for (int b = 16; b < 22; b += 2)
        store64(r * 32 + b, {fresh(4'h3), fresh(4'h3)});
    end

    // inbound streams of 48, 5 or 6, 48 and 180 words on every color, so that boundaries come often
    for (int lane = 0; lane < 2; lane++) begin
      rows_used[lane] = 0;
      for (int k = 0; k < colors_per_lane; k++)
        color_words[lane][k] = 0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < colors_per_lane; k++) begin
          row = rows_used[lane];
          case (slot)
            1: value = model.descriptor((row % 256) * 32 + base_bank[lane], 1, 1, 1, 5 + lane, 1, 1, 2, 0);
            3: value = band(row % 256, base_bank[lane], 6, 30, 4, 0);
            default: value = band(row % 256, base_bank[lane], 6, 8, 1 + slot, 0);
          endcase
          rows_used[lane] += slot == 1 ? 1 : (slot == 3 ? 30 : 8);
          push_descriptor(1 + lane * 10 + k, value, 1);
          stream_list.push_back(value);
          color_words[lane][k] += model.words_of(value);
        end
      end
    end
    wait_core_idle(20000);

    // wavelets of one lane's colors interleaved at random, each color in its own order
    for (int lane = 0; lane < 2; lane++) begin
      int total;
      total = 0;
      for (int k = 0; k < colors_per_lane; k++)
        total += color_words[lane][k];
      while (total > 0) begin
        int k;
        k = int'($urandom % colors_per_lane);
        while (color_words[lane][k] == 0)
          k = (k + 1) % colors_per_lane;
        send_wavelet(links[lane], 5'(1 + lane * 10 + k), fresh(4'h6));
        color_words[lane][k]--;
        total--;
      end
    end

    // outbound streams: two short ones, then two long ones that cover the window; the inbound neighbours
    // start after the last push
    egress_color = 9;
    egress_by_color = 1;
    push_descriptor(9, model.descriptor(200 * 32 + 16, 1, 1, 1, 5, 1, 1, 11, 1), 1);
    push_descriptor(9, model.descriptor(201 * 32 + 16, 1, 1, 1, 6, 1, 1, 11, 1), 1);
    push_descriptor(9, band(0, 16, 6, 255, 11, 1), 1);
    push_descriptor(9, band(0, 16, 6, 100, 11, 1), 1);
    start = int'(cycle);
    hold_sources(0);

    // steady window, with core loads to the arm tips and stores beside them
    if (int'(cycle) < start + 150)
      wait_cycles(start + 150 - int'(cycle));
    ingress_start = ingress_count;
    egress_count = 0;
    measure_latency = 1;
    window = 1000;
    for (int k = 0; k < window; k++) begin
      int r;
      r = int'($urandom % 256);
      core.bundle(r * 32 + 8, (r ^ 8'h5A) * 32 + 22, r * 32 + 24 + int'($urandom % 5), {fresh(4'h3), fresh(4'h3)});
    end
    $display("workload: window from cycle %0d, backlog w %0d s %0d, received w %0d s %0d", cycle, source_w.backlog(),
             source_s.backlog(), received[WEST], received[SOUTH]);
    wait_cycles(window);
    $display("workload: window to cycle %0d, backlog w %0d s %0d, received w %0d s %0d, outbound left %0d", cycle,
             source_w.backlog(), source_s.backlog(), received[WEST], received[SOUTH], push_left[push_left.size() - 1]);
    measure_latency = 0;
    $display("FIGURE ingress_per_kcycle %0d", (ingress_count - ingress_start) * 1000 / window);
    $display("FIGURE egress_per_kcycle %0d", egress_count * 1000 / window);
    $display("FIGURE load_latency_cycles %0d", latency_far_worst);
    $display("workload: %0d loads to banks 8, 9, 22 and 23 measured, worst of all loads %0d cycles",
             latency_far_count, latency_worst);
    if (latency_far_count == 0)
      fail("no load latency was measured");
    egress_by_color = 0;

    // everything written reads back
    settle(20000);
    take_tasks(2000);
    foreach (stream_list[k])
      load_descriptor(stream_list[k]);
    for (int r = 0; r < 256; r++)
      load_range(r * 32 + 24, 6);
    wait_core_idle(20000);
    check_quiet_counters();
  endtask

  task automatic test_ordering();
    int w;

    // one word in one bundle and in consecutive bundles, and 64-bit overlaps
    core.lockstep = 1;
    fill_words(96, 64);
    wait_core_idle(2000);
    for (int k = 0; k < 8; k++) begin
      w = 100 + k * 6;
      core.bundle(w, w, w, {fresh(4'h3), fresh(4'h3)});
      core.bundle(w, w + 1, -1, 0);
      core.bundle(w + 1, -1, w - 1, {fresh(4'h3), fresh(4'h3)});
      core.bundle(-1, w, w + 1, {fresh(4'h3), fresh(4'h3)});
      core.bundle(w - 1, w + 1, -1, 0);
      core.bundle(-1, -1, w, {fresh(4'h3), fresh(4'h3)});
      core.bundle(w, w - 1, -1, 0);
    end
    wait_core_idle(2000);

    // bundles at random on a window of eight words
    for (int k = 0; k < 800; k++)
      core.bundle($urandom % 3 == 0 ? -1 : 96 + int'($urandom % 8), $urandom % 3 == 0 ? -1 : 96 + int'($urandom % 8),
                  $urandom % 2 == 0 ? -1 : 96 + int'($urandom % 8), {fresh(4'h3), fresh(4'h3)});
    wait_core_idle(4000);
    core.lockstep = 0;
    for (int k = 0; k < 800; k++)
      core.bundle($urandom % 3 == 0 ? -1 : 96 + int'($urandom % 8), $urandom % 3 == 0 ? -1 : 96 + int'($urandom % 8),
                  $urandom % 2 == 0 ? -1 : 96 + int'($urandom % 8), {fresh(4'h3), fresh(4'h3)});
    wait_core_idle(4000);

    // wraps at bank 31 and word 8191
    core.lockstep = 1;
    fill_words(8160, 32);
    fill_words(0, 64);
    wait_core_idle(2000);
    core.bundle(8191, 31, -1, 0);
    core.bundle(-1, -1, 8191, {fresh(4'h3), fresh(4'h3)});
    core.bundle(8191, 0, 31, {fresh(4'h3), fresh(4'h3)});
    core.bundle(31, 8191, 8190, {fresh(4'h3), fresh(4'h3)});
    core.bundle(8190, 8191, 63, {fresh(4'h3), fresh(4'h3)});
    core.bundle(63, 0, -1, 0);
    for (int k = 0; k < 400; k++)
      core.bundle($urandom % 4 == 0 ? -1 : (8189 + int'($urandom % 5)) % 8192,
                  $urandom % 4 == 0 ? -1 : 31 * int'($urandom % 3),
                  $urandom % 2 == 0 ? -1 : ($urandom % 2 == 0 ? 8191 : 31), {fresh(4'h3), fresh(4'h3)});
    wait_core_idle(4000);
    core.lockstep = 0;
  endtask

  task automatic test_streams();
    logic [127:0] value;
    logic [127:0] written [$];
    int lengths [4];

    // one-word and two-word streams back to back on one color, on both lanes
    set_route(1, TO_RAMP0);
    set_route(2, TO_RAMP1);
    for (int t = 0; t < 40; t++)
      set_task(t, 24'h200000 + t, t % 7);
    for (int round = 0; round < 3; round++) begin
      lengths = round == 0 ? '{1, 2, 1, 2} : (round == 1 ? '{2, 1, 1, 2} : '{1, 1, 2, 2});
      hold_sources(1);
      for (int k = 0; k < 4; k++) begin
        value = model.descriptor(100 + round * 40 + k * 4, 1, 1, 1, lengths[k], 1, 1, 10 + k, 0);
        push_descriptor(1, value, 1);
        written.push_back(value);
        value = model.descriptor(600 + round * 40 + k * 4, 1, 1, 1, lengths[k], 1, 1, 20 + k, 0);
        push_descriptor(2, value, 1);
        written.push_back(value);
      end
      send_stream(round == 2 ? WEST : NORTH, 1, 6);
      send_stream(round == 2 ? SOUTH : EAST, 2, 6);
      hold_sources(0);
      settle(2000);
      take_tasks(1000);
    end

    // three-level patterns with negative and zero strides, inbound
    set_route(3, TO_RAMP0);
    for (int k = 0; k < 12; k++) begin
      value = random_pattern(3500 + int'($urandom % 1000), 40, 30 + k % 4, 0);
      push_descriptor(3, value, 1);
      written.push_back(value);
      send_stream(NORTH, 3, model.words_of(value));
      if (k % 4 == 3)
        settle(2000);
    end
    settle(2000);

    // wraps at word 8191, inbound
    set_route(4, TO_RAMP1);
    value = model.descriptor(8190, 1, 1, 1, 5, 1, 1, 34, 0);
    push_descriptor(4, value, 1);
    written.push_back(value);
    send_stream(WEST, 4, 5);
    value = model.descriptor(2, 13'h1FFD, 1, 1, 4, 1, 1, 35, 0);
    push_descriptor(4, value, 1);
    written.push_back(value);
    send_stream(WEST, 4, 4);
    value = model.descriptor(8185, 2, 13'h1FF0, 8100, 3, 2, 2, 35, 0);
    push_descriptor(4, value, 1);
    written.push_back(value);
    send_stream(WEST, 4, 12);
    settle(2000);
    take_tasks(1000);

    // long level counts whose low bits are zero
    set_route(5, TO_RAMP0);
    value = model.descriptor(1200, 1, 2, 1, 1, 128, 1, 31, 0);
    push_descriptor(5, value, 1);
    written.push_back(value);
    send_stream(EAST, 5, model.words_of(value));
    value = model.descriptor(1500, 1, 1, 3, 2, 1, 128, 32, 0);
    push_descriptor(5, value, 1);
    written.push_back(value);
    send_stream(EAST, 5, model.words_of(value));
    value = model.descriptor(2100, 1, 1, 1, 1, 257, 1, 33, 0);
    push_descriptor(5, value, 1);
    written.push_back(value);
    send_stream(EAST, 5, model.words_of(value));
    settle(4000);
    take_tasks(1000);
    reg_check(REG_COLOR_MAP + 5);

    // Ramp lane 1 stalls on the loader: color 14 holds engine 2 and runs streams shorter than a load, so its
    // wavelets wait in both entries of the lane. The last push is for another color.
    set_route(12, TO_RAMP1);
    set_route(13, TO_RAMP1);
    set_route(14, TO_RAMP1);
    hold_sources(1);
    value = model.descriptor(2800, 1, 1, 1, 1, 1, 1, 36, 0);
    push_descriptor(12, value, 1);
    written.push_back(value);
    value = model.descriptor(2810, 1, 1, 1, 1, 1, 1, 37, 0);
    push_descriptor(13, value, 1);
    written.push_back(value);
    lengths = '{1, 2, 1, 1};
    for (int k = 0; k < 5; k++) begin
      value = model.descriptor(2820 + k * 4, 1, 1, 1, k < 4 ? lengths[k] : 2, 1, 1, 38, 0);
      push_descriptor(14, value, 1);
      written.push_back(value);
    end
    value = model.descriptor(2850, 1, 1, 1, 1, 1, 1, 39, 0);
    push_descriptor(12, value, 1);
    written.push_back(value);
    reg_check(REG_COLOR_MAP + 14);
    send_stream(NORTH, 12, 2);
    send_stream(EAST, 13, 1);
    hold_sources(0);
    wait_cycles(100);
    send_stream(SOUTH, 14, 7);
    settle(2000);
    take_tasks(1000);
    for (int c = 12; c < 15; c++)
      reg_check(REG_COLOR_MAP + c);
    check_counters();

    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);
    written.delete();

    // three-level patterns, outbound, over a filled window around the wrap
    fill_words(7168, 2048);
    wait_core_idle(4000);
    set_route(7, TO_E);
    set_route(8, TO_W);
    for (int k = 0; k < 16; k++) begin
      value = random_pattern((7744 + 200 + int'($urandom % 496)) % 8192, 16, 36 + k % 3, 1);
      push_descriptor(k % 2 == 0 ? 7 : 8, value, 1);
      if (k % 4 == 3)
        settle(3000);
    end
    settle(3000);
    take_tasks(1000);
    check_quiet_counters();

    loop_behind_outbound();
    loop_behind_held_outbound(TO_N | TO_RAMP0, 3, 4);
    loop_behind_held_outbound(TO_N | TO_RAMP1, 5, 6);
    loop_after_release(TO_E | TO_RAMP0, -1, 7, 8);
    loop_after_release(TO_E | TO_RAMP1, 11, 7, 8);
    check_quiet_counters();
  endtask

  task automatic check_discarded(input int expected, input string label);
    logic [31:0] value;
    reg_read(REG_DISCARDED, value);
    if (value !== 32'(expected))
      fail($sformatf("%s: DISCARDED reads %0d, expected %0d", label, value, expected));
  endtask

  // the landing words of a queued inbound stream still hold what the core stored there
  task automatic check_untouched(input int base, input int count);
    load_range(base, count);
    wait_core_idle(2000);
  endtask

  // all but the last wavelet leave the task unmarked; the last one marks it, and the words read back
  task automatic finish_inbound(input int link, input int color, input int base, input int count,
                                input int task_id, input string label);
    logic [31:0] ready;
    hold_tasks();
    send_stream(link, 5'(color), count - 1);
    settle(2000);
    reg_read(task_id < 32 ? REG_READY_LO : REG_READY_HI, ready);
    if (ready[task_id % 32] || (core_task_valid === 1'b1 && int'(core_task_id) == task_id))
      fail($sformatf("%s: task %0d marked %0d wavelets into its stream of %0d", label, task_id, count - 1, count));
    send_stream(link, 5'(color), 1);
    wait_offer(task_id, 400);
    take_tasks(1000);
    check_untouched(base, count);
  endtask

  // An outbound stream on the ramp of its own color, at the fastest register clock, with an inbound stream
  // of the color pushed while it runs. Nothing is sent to the tile until the outbound task is taken.
  task automatic loop_behind_outbound();
    string label;
    label = "loop back, inbound queued";
    reg_period_ns = 2.0 * period_ns;
    reg_clock_fast = 1;
    reg_write(REG_DISCARDED, 0);
    set_route(8, TO_RAMP0);
    set_task(1, 24'h400001, 3);
    set_task(2, 24'h400002, 4);
    fill_words(100, 1500);
    fill_words(4100, 30);
    wait_core_idle(4000);

    push_descriptor(8, model.descriptor(100, 1, 1, 1, 1500, 1, 1, 1, 1), 1);
    reg_check(REG_PUSH_STATUS);
    push_descriptor(8, model.descriptor(4100, 1, 1, 1, 30, 1, 1, 2, 0), 1);
    reg_check(REG_PUSH_STATUS);
    wait_offer(1, 4000);
    wait_cycles(60);

    check_discarded(1500, label);
    check_counters();
    reg_check(REG_COLOR_MAP + 8);
    check_untouched(4100, 30);
    finish_inbound(NORTH, 8, 4100, 30, 2, label);
    reg_check(REG_COLOR_MAP + 8);
    check_counters();
    reg_period_ns = 10.0;
    reg_clock_fast = 0;
  endtask

  // at the rated clocks: the N neighbour holds its credits, so the outbound stream is still running when the
  // inbound one is pushed behind it
  task automatic loop_behind_held_outbound(input logic [5:0] route, input int outbound_task, input int inbound_task);
    string label;
    label = $sformatf("loop back, route 0x%02x, inbound queued", route);
    reg_write(REG_DISCARDED, 0);
    set_route(8, route);
    fill_words(1700, 20);
    fill_words(4200, 30);
    wait_core_idle(2000);

    sink_n.hold = 1;
    push_descriptor(8, model.descriptor(1700, 1, 1, 1, 20, 1, 1, outbound_task, 1), 1);
    push_descriptor(8, model.descriptor(4200, 1, 1, 1, 30, 1, 1, inbound_task, 0), 1);
    reg_check(REG_PUSH_STATUS);
    sink_n.hold = 0;
    settle(2000);
    take_tasks(1000);

    check_discarded(20, label);
    check_counters();
    reg_check(REG_COLOR_MAP + 8);
    check_untouched(4200, 30);
    finish_inbound(WEST, 8, 4200, 30, inbound_task, label);
    reg_check(REG_COLOR_MAP + 8);
    check_counters();
  endtask

  // The E neighbour returns no credit, so the outbound stream issues its last read and releases its engine
  // with six wavelets still short of the router. The inbound stream pushed then must not take them.
  // With other_color set, an inbound stream of that color holds the lowest engine in the same ramp lane.
  task automatic loop_after_release(input logic [5:0] route, input int other_color, input int outbound_task,
                                    input int inbound_task);
    string label;
    int sent;
    int waited;
    label = $sformatf("loop back, route 0x%02x, inbound after the release", route);
    reg_write(REG_DISCARDED, 0);
    set_route(9, route);
    fill_words(200, 14);
    fill_words(4300, 30);
    if (other_color >= 0) begin
      fill_words(4400, 4);
      set_route(other_color, {route[5], 5'b10000});
    end
    wait_core_idle(2000);
    if (other_color >= 0)
      push_descriptor(other_color, model.descriptor(4400, 1, 1, 1, 4, 1, 1, 9, 0), 1);

    sink_e.hold = 1;
    sent = transmitted[EAST];
    push_descriptor(9, model.descriptor(200, 1, 1, 1, 14, 1, 1, outbound_task, 1), 1);
    waited = 0;
    while (transmitted[EAST] - sent < 8 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(40);
    if (transmitted[EAST] - sent != 8)
      fail($sformatf("%s: link e sent %0d wavelets on eight credits", label, transmitted[EAST] - sent));

    // the engine is free while its last wavelets wait, which the model does not follow
    reg_check_value(REG_COLOR_MAP + 9, 0, 32'hFFFF_FFE0);
    push_descriptor(9, model.descriptor(4300, 1, 1, 1, 30, 1, 1, inbound_task, 0), 1);
    reg_check(REG_PUSH_STATUS);
    reg_check(REG_COLOR_MAP + 9);
    sink_e.hold = 0;
    settle(2000);
    take_tasks(1000);

    check_discarded(14, label);
    check_counters();
    check_untouched(4300, 30);
    finish_inbound(WEST, 9, 4300, 30, inbound_task, label);
    reg_check(REG_COLOR_MAP + 9);
    if (other_color >= 0) begin
      send_stream(NORTH, 5'(other_color), 4);
      settle(2000);
      take_tasks(1000);
      check_untouched(4400, 4);
      reg_check(REG_COLOR_MAP + other_color);
    end
    check_counters();
  endtask

  task automatic test_engines();
    logic [31:0] data;
    int accepted;
    logic [127:0] value;
    logic [127:0] written [$];
    logic [127:0] pairs [$];

    // push until the queue of an idle color is full
    set_route(1, TO_RAMP0);
    for (int t = 0; t < 8; t++)
      set_task(t, 24'h300000 + t, t);
    accepted = 0;
    for (int k = 0; k < model.queue_capacity + 3; k++) begin
      value = model.descriptor(200 + k, 1, 1, 1, 1, 1, 1, 1, 0);
      push_descriptor(1, value, -1);
      reg_check(REG_PUSH_STATUS);
      if (model.push_status == 1) begin
        accepted++;
        written.push_back(value);
      end
    end
    $display("engines: %0d pushes accepted into an idle color", accepted);
    reg_check(REG_REFUSED_PUSH);
    reg_check(REG_COLOR_MAP + 1);
    send_stream(NORTH, 1, accepted);
    settle(2000);
    take_tasks(1000);

    // every engine reserved, then a new color is refused and its wavelets discarded
    for (int c = 0; c < engines + 2; c++)
      set_route(c, c % 2 == 0 ? TO_RAMP0 : TO_RAMP1);
    for (int c = 0; c < engines; c++) begin
      value = model.descriptor(1000 + c * 4, 1, 1, 1, 3, 1, 1, 2, 0);
      push_descriptor(c, value, 1);
      written.push_back(value);
    end
    reg_check(REG_ENGINE_USE);
    for (int c = 0; c < engines + 2; c++)
      reg_check(REG_COLOR_MAP + c);
    push_descriptor(engines, model.descriptor(1200, 1, 1, 1, 3, 1, 1, 3, 0), 2);
    reg_check(REG_PUSH_STATUS);
    reg_check(REG_REFUSED_PUSH);
    for (int k = 0; k < 3; k++) begin
      send_stream(NORTH, 0, 1);
      send_stream(NORTH, 5'(engines), 2);
      send_stream(EAST, 5'(engines + 1), 1);
    end
    for (int c = 1; c < engines; c++)
      send_stream(c % 2 == 0 ? NORTH : EAST, 5'(c), 3);
    settle(4000);
    take_tasks(1000);
    check_counters();

    // engines come free again, the lowest first
    push_descriptor(engines, model.descriptor(1300, 1, 1, 1, 2, 1, 1, 3, 0), 1);
    reg_check(REG_COLOR_MAP + engines);
    send_stream(NORTH, 5'(engines), 2);
    settle(1000);
    take_tasks(1000);
    reg_check(REG_ENGINE_USE);
    reg_check(REG_COLOR_MAP + engines);

    // Every engine runs a two-level stream with a one-word stream behind it. The standby copy is loaded
    // before the first wavelet, so it holds other counts while the inner level of the active stream reloads.
    hold_sources(1);
    for (int c = 0; c < engines; c++) begin
      value = model.descriptor(1400 + c * 16, 1, 2, 1, 3, 3, 1, 2, 0);
      push_descriptor(c, value, 1);
      pairs.push_back(value);
      value = model.descriptor(1412 + c * 16, 1, 1, 1, 1, 1, 1, 3, 0);
      push_descriptor(c, value, 1);
      pairs.push_back(value);
    end
    reg_check(REG_ENGINE_USE);
    for (int c = 0; c < engines; c++)
      send_stream(c % 2 == 0 ? NORTH : EAST, 5'(c), 10);
    hold_sources(0);
    settle(4000);
    take_tasks(1000);
    check_counters();
    foreach (pairs[k])
      load_descriptor(pairs[k]);
    wait_core_idle(4000);

    // A push for the color while its last stream ends. The push is done somewhere between the request and the
    // acknowledge, so a sweep in single cycles over that span meets the last step in every cycle around it.
    set_route(2, TO_RAMP0);
    for (int offset = 0; offset < 90; offset++) begin
      value = model.descriptor(2000 + offset * 4, 1, 1, 1, 3, 1, 1, 4, 0);
      push_descriptor(2, value, 1);
      written.push_back(value);
      send_stream(NORTH, 2, 2);
      value = model.descriptor(3000 + offset * 4, 1, 1, 1, 3, 1, 1, 4, 0);
      reg_write(REG_DESC_STAGE, value[31:0]);
      fork
        reg_write(REG_DESC_PUSH, 2);
        begin
          while (reg_req !== 1'b1)
            @(posedge clk_core);
          wait_cycles(offset);
          send_stream(NORTH, 2, 1);
        end
      join
      written.push_back(value);
      send_stream(NORTH, 2, 3);
      settle(1000);
    end
    take_tasks(1000);
    reg_check(REG_ENGINE_USE);
    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);
    check_quiet_counters();

    // An outbound color routed to its own ramp lane, with inbound wavelets of it from a link: both are
    // discarded and counted, the stream ends, and an inbound stream of another color goes on in that lane.
    set_task(5, 24'h300005, 5);
    set_task(6, 24'h300006, 6);
    set_route(26, TO_E | TO_RAMP0);
    set_route(27, TO_RAMP0);
    fill_words(6000, 600);
    wait_core_idle(4000);
    hold_sources(1);
    value = model.descriptor(6800, 1, 1, 1, 40, 1, 1, 6, 0);
    push_descriptor(27, value, 1);
    written.delete();
    written.push_back(value);
    ramp_beside_outbound = 0;
    push_descriptor(26, model.descriptor(6000, 1, 1, 1, 600, 1, 1, 5, 1), 1);
    for (int k = 0; k < 10; k++) begin
      send_stream(NORTH, 26, 1);
      send_stream(NORTH, 27, 4);
    end
    hold_sources(0);
    settle(4000);
    take_tasks(1000);
    $display("engines: %0d ramp wavelets of color 26 arrived while its outbound stream ran", ramp_beside_outbound);
    if (ramp_beside_outbound < 10)
      fail("bench: the inbound wavelets of the outbound color did not meet its stream");
    reg_check(REG_COLOR_MAP + 26);
    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);
    check_quiet_counters();
  endtask

  // a completion at the pin, for the sweeps: the last wavelet reaches the receive pin in a known cycle
  task automatic complete_at(input int task_id, input int address, output longint pin);
    push_descriptor(1, model.descriptor(address, 1, 1, 1, 1, 1, 1, task_id, 0), 1);
    send_stream(NORTH, 1, 1);
    while (rx_sample[NORTH] <= cycle - 2)
      @(posedge clk_core);
    pin = rx_sample[NORTH];
  endtask

  task automatic test_tasks();
    int offset_reoffer [$];
    int latency;
    int actual;
    bit reoffer;
    longint pin;
    longint last_change;
    logic [127:0] value;
    logic [127:0] written [$];

    set_route(1, TO_RAMP0);
    for (int t = 0; t < 64; t++)
      if (t < 24 || t == 40 || t == 63)
        set_task(t, int'($urandom % 24'hFFFFFF), t == 40 ? 1 : int'($urandom % 16));
    set_task(4, 24'hABC004, 9);
    set_task(9, 24'hABC009, 3);
    set_task(6, 24'h600006, 5);
    set_task(20, 24'h200020, 5);
    set_task(21, 24'h210021, 12);
    set_task(22, 24'h220022, 12);
    set_task(38, 24'h380038, 7);

    // completion to offer with nothing else ready
    hold_tasks();
    check_offer_timing = 1;
    complete_at(9, 30, pin);
    wait_offer(9, 400);
    // The pin monitor records the rise on the same edge that ends the wait,
    // and a simulator may run the two in either order.
    for (int k = 0; k < 2 && offer_rise <= pin; k++)
      @(posedge clk_core);
    latency = int'(offer_rise - pin);
    $display("tasks: offer %0d cycles after the last wavelet reached the pin", latency);
    if (latency != 13)
      fail($sformatf("task offered %0d cycles after its last wavelet, expected 5 to the grant and 8 to the port",
                     latency));
    accept_one();

    // priority order of several ready tasks
    complete_task(1, NORTH, 9, 10);
    complete_task(1, NORTH, 4, 11);
    complete_task(1, NORTH, 6, 12);
    complete_task(1, NORTH, 20, 13);
    complete_task(1, NORTH, 63, 14);
    complete_task(1, NORTH, 0, 15);
    wait_cycles(60);
    check_ready_mask();
    for (int k = 0; k < 6; k++) begin
      if (core_task_valid !== 1'b1)
        fail("no task offered while tasks are ready");
      accept_one();
      wait_cycles(10);
    end
    check_tasks_taken();

    // a higher priority replaces the offer while it is not taken, with ID and entry together
    complete_task(1, NORTH, 9, 16);
    wait_offer(9, 400);
    complete_at(4, 17, pin);
    wait_offer(4, 400);
    for (int k = 0; k < 2 && offer_change <= pin; k++)
      @(posedge clk_core);
    if (offer_change != pin + 13)
      fail($sformatf("offer replaced %0d cycles after the better task's last wavelet, expected 13",
                     int'(offer_change - pin)));
    check_ready_mask();
    accept_one();
    wait_offer(9, 10);
    accept_one();

    // equal priority: the lower ID replaces, a higher ID does not
    complete_task(1, NORTH, 20, 18);
    wait_offer(20, 400);
    complete_task(1, NORTH, 6, 19);
    wait_offer(6, 400);
    complete_task(1, NORTH, 21, 20);
    wait_offer(21, 400);
    complete_task(1, NORTH, 22, 21);
    wait_cycles(60);
    if (core_task_id !== 6'd21)
      fail($sformatf("task %0d offered, task 21 of equal priority and lower ID expected", core_task_id));
    for (int k = 0; k < 4; k++) begin
      accept_one();
      wait_cycles(10);
    end
    check_tasks_taken();

    // A priority write lowers the offered task below a ready task of its old priority and a higher ID. The
    // offer is compared with the priority it was selected with, so it stays on the port with its old entry.
    // The bench's priority check uses the current priorities, so it is off until that offer is accepted.
    set_task(28, 24'h280028, 10);
    set_task(45, 24'h450045, 10);
    complete_task(1, NORTH, 28, 22);
    wait_offer(28, 400);
    complete_task(1, NORTH, 45, 23);
    wait_cycles(60);
    check_priority = 0;
    last_change = offer_change;
    set_task(28, 24'h28A028, 6);
    wait_cycles(60);
    if (core_task_valid !== 1'b1 || core_task_id !== 6'd28 || core_task_entry !== 24'h280028 ||
        offer_change != last_change)
      fail($sformatf("task %0d with entry 0x%06x offered after the priority write, task 28 with 0x280028 expected",
                     core_task_id, core_task_entry));
    check_ready_mask();
    accept_one();
    check_priority = 1;
    wait_offer(45, 20);
    accept_one();
    wait_cycles(10);
    check_tasks_taken();

    // two streams of one task ending in one cycle, near links then far links: one offer
    set_route(5, TO_RAMP0);
    set_route(2, TO_RAMP1);
    for (int round = 0; round < 2; round++) begin
      hold_sources(1);
      value = model.descriptor(1000 + round * 16, 1, 1, 1, 6, 1, 1, 38, 0);
      push_descriptor(5, value, 1);
      value = model.descriptor(1100 + round * 16, 1, 1, 1, 6, 1, 1, 38, 0);
      push_descriptor(2, value, 1);
      send_stream(round == 0 ? NORTH : WEST, 5, 6);
      send_stream(round == 0 ? EAST : SOUTH, 2, 6);
      hold_sources(0);
      wait_offer(38, 400);
      wait_cycles(40);
      accept_one();
      wait_cycles(40);
      if (core_task_valid === 1'b1)
        fail("two streams ending together for one task gave two offers");
      if (accepted_count[38] != round + 1)
        fail($sformatf("task 38 accepted %0d times after %0d rounds", accepted_count[38], round + 1));
    end

    // a mark in the cycles around the acceptance of the offered task: the last write is granted four cycles
    // after its wavelet reaches the pin, and the stream completes and marks its task in the cycle after
    for (int offset = 0; offset <= 9; offset++) begin
      complete_task(1, NORTH, 9, 40 + offset);
      wait_offer(9, 400);
      complete_at(9, 60 + offset, pin);
      while (cycle < pin + offset - 1)
        @(posedge clk_core);
      accept_one();
      wait_cycles(30);
      actual = int'(accept_sample - pin);
      reoffer = core_task_valid === 1'b1 && core_task_id == 6'd9;
      offset_reoffer.push_back(actual * 2 + int'(reoffer));
      if (reoffer != (actual <= 5))
        fail($sformatf("acceptance %0d cycles after the last wavelet of a completion %s", actual,
                       reoffer ? "gave a second offer" : "lost the completion"));
      if (reoffer) begin
        accept_one();
        wait_cycles(10);
      end
    end
    $display("tasks: acceptance offsets after the last wavelet, times 2 plus 1 where offered again: %p",
             offset_reoffer);

    // acceptance and replacement in one cycle
    for (int offset = latency - 3; offset <= latency + 2; offset++) begin
      complete_task(1, NORTH, 9, 80 + offset);
      wait_offer(9, 400);
      complete_at(4, 120 + offset, pin);
      while (cycle < pin + offset - 1)
        @(posedge clk_core);
      accept_one();
      wait_cycles(20);
      $display("tasks: acceptance of task %0d %0d cycles after the better task's last wavelet",
               accepted_id, int'(accept_sample - pin));
      if (core_task_valid !== 1'b1)
        fail("after an acceptance next to a replacement, the other task is not offered");
      while (core_task_valid === 1'b1) begin
        accept_one();
        wait_cycles(20);
      end
      check_tasks_taken();
    end
    check_offer_timing = 0;

    // outbound completion
    fill_words(300, 16);
    wait_core_idle(1000);
    set_route(10, TO_E);
    task_ready_random = 1;
    task_ready_percent = 100;
    push_descriptor(10, model.descriptor(300, 1, 1, 1, 16, 1, 1, 40, 1), 1);
    settle(2000);
    take_tasks(1000);
    check_ready_mask();
    check_quiet_counters();

    // Every engine marks the task of each of its streams. The one-word stream that reserves an engine is
    // promoted long before its wavelet, and the three-word stream after it waits for its last word with its
    // successor loaded. The three streams of an engine mark three tasks, so no mark can stand in for another.
    for (int c = 0; c < engines; c++)
      set_route(c, c % 2 == 0 ? TO_RAMP0 : TO_RAMP1);
    set_task(50, 24'h500050, 3);
    set_task(51, 24'h510051, 9);
    set_task(52, 24'h520052, 6);
    reg_check(REG_ENGINE_USE);
    for (int c = 0; c < engines; c++) begin
      value = model.descriptor(6000 + c * 8, 1, 1, 1, 1, 1, 1, 50, 0);
      push_descriptor(c, value, 1);
      written.push_back(value);
    end
    for (int c = 0; c < engines; c++)
      reg_check(REG_COLOR_MAP + c);
    for (int c = 0; c < engines; c++) begin
      value = model.descriptor(6001 + c * 8, 1, 1, 1, 3, 1, 1, 51, 0);
      push_descriptor(c, value, 1);
      written.push_back(value);
      value = model.descriptor(6004 + c * 8, 1, 1, 1, 2, 1, 1, 52, 0);
      push_descriptor(c, value, 1);
      written.push_back(value);
      send_stream(c % LINKS, 5'(c), 1);
      wait_cycles(20);
      send_stream(c % LINKS, 5'(c), 2);
      wait_cycles(20);
      send_stream(c % LINKS, 5'(c), 3);
      settle(1000);
      take_tasks(400);
      reg_check(REG_COLOR_MAP + c);
    end
    reg_check(REG_ENGINE_USE);
    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);
    check_quiet_counters();
  endtask

  task automatic test_registers();
    int unmapped [$];
    logic [31:0] value;
    logic [127:0] descriptor;
    logic [127:0] written [$];

    // constants and read-only registers
    reg_check(REG_ID);
    reg_check(REG_CONFIG);
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID);
    reg_write(REG_CONFIG, 32'h1F);
    reg_check(REG_CONFIG);
    reg_check(REG_ENGINE_USE);
    reg_check(REG_PUSH_STATUS);
    reg_check(REG_DESC_PUSH);
    check_ready_mask();

    // reset values
    for (int k = 0; k < 4; k++)
      reg_check(REG_DESC_STAGE + k);
    for (int c = 0; c < 32; c += 5)
      reg_check(REG_ROUTE + c);
    for (int t = 0; t < 64; t += 9)
      reg_check(REG_TASK + t);
    check_counters();

    // unmapped addresses read zero and take no write, and alias nothing
    set_task(16, 24'h160016, 6);
    set_route(16, TO_W);
    reg_write(REG_DESC_STAGE + 1, 32'hCAFE_0001);
    unmapped = '{16'h000D, 16'h000E, 16'h000F, 16'h0031, 16'h003F, 16'h0062, 16'h0080, 16'h00FF, 16'h0140,
                 16'h0210, 16'h1110, 16'h8020, 16'h4009, 16'hFFFF};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_check_value(unmapped[k], 0, 32'hFFFF_FFFF);
    end
    reg_check(REG_TASK + 16);
    reg_check(REG_ROUTE + 16);
    reg_check(REG_DESC_STAGE + 1);

    // staging, routes and tasks read back
    for (int k = 0; k < 4; k++) begin
      value = $urandom;
      reg_write(REG_DESC_STAGE + k, value);
      reg_check(REG_DESC_STAGE + k);
    end
    for (int c = 0; c < 32; c++)
      reg_write(REG_ROUTE + c, {26'h3FFFFFF, 6'($urandom)});
    for (int c = 0; c < 32; c++)
      reg_check(REG_ROUTE + c);
    for (int t = 0; t < 64; t += 4)
      reg_write(REG_TASK + t + int'($urandom % 4), $urandom);
    for (int t = 0; t < 64; t++)
      if (model.task_written[t])
        reg_check(REG_TASK + t);
    for (int c = 0; c < 32; c += 3)
      reg_check(REG_COLOR_MAP + c);
    reg_write(REG_COLOR_MAP + 3, 32'h0000_0103);
    reg_check(REG_COLOR_MAP + 3);
    reg_write(REG_READY_LO, 32'hFFFF_FFFF);
    check_ready_mask();
    reg_write(REG_ENGINE_USE, 32'h1F);
    reg_check(REG_ENGINE_USE);
    reg_write(REG_PUSH_STATUS, 32'h3);
    reg_check(REG_PUSH_STATUS);

    // sticky status of the front end
    reg_write(REG_FRONT_STATUS, 1);
    reg_check(REG_FRONT_STATUS);
    core_reset_pulse(10);
    wait_reg_cycles(14);
    reg_check(REG_FRONT_STATUS);
    reg_write(REG_FRONT_STATUS, 0);
    reg_check(REG_FRONT_STATUS);
    reg_write(REG_FRONT_STATUS, 1);
    reg_check(REG_FRONT_STATUS);
    reg_check(REG_DESC_STAGE + 0);
    reg_check(REG_ROUTE + 5);
    reg_check(REG_TASK + 8);

    // counters count, clear on a write
    for (int c = 0; c < 32; c++)
      set_route(c, 0);
    set_route(2, TO_RAMP1);
    send_through(EAST, 2, 7);
    send_through(WEST, 3, 9);
    settle(1000);
    check_counters();
    reg_write(REG_DISCARDED, 32'h5);
    reg_write(REG_DROPPED, 32'h0);
    check_counters();
    set_route(2, 0);

    // a lane change of a color that owns an engine keeps the lane, other changes are taken
    set_task(14, 24'h014014, 3);
    set_route(14, TO_RAMP0);
    descriptor = model.descriptor(3000, 1, 1, 1, 1200, 1, 1, 14, 0);
    push_descriptor(14, descriptor, 1);
    written.push_back(descriptor);
    send_stream(EAST, 14, 1200);
    wait_cycles(40);
    set_route(14, TO_RAMP1);
    reg_check(REG_ROUTE + 14);
    reg_check(REG_REFUSED_LANE);
    set_route(14, TO_RAMP0 | TO_N);
    reg_check(REG_ROUTE + 14);
    set_route(14, TO_RAMP1 | TO_N);
    reg_check(REG_ROUTE + 14);
    reg_check(REG_REFUSED_LANE);

    // descriptor writes while the color streams
    set_task(15, 24'h015015, 4);
    for (int k = 0; k < 3; k++) begin
      descriptor = model.descriptor(4400 + k * 8, 1, 1, 1, 3 + k, 1, 1, 15, 0);
      push_descriptor(14, descriptor, 1);
      written.push_back(descriptor);
      send_stream(EAST, 14, 3 + k);
    end
    reg_write(REG_DESC_STAGE, 32'h1234_5678);
    reg_check(REG_DESC_STAGE);
    settle(4000);
    take_tasks(1000);
    set_route(14, TO_RAMP1);
    reg_check(REG_ROUTE + 14);
    reg_check(REG_REFUSED_LANE);
    reg_write(REG_REFUSED_LANE, 0);
    reg_check(REG_REFUSED_LANE);
    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);

    // directions of a refused lane change, shown by traffic
    written.delete();
    set_task(20, 24'h020020, 2);
    set_route(17, TO_RAMP1 | TO_E);
    descriptor = model.descriptor(5000, 1, 1, 1, 256, 1, 1, 20, 0);
    push_descriptor(17, descriptor, 1);
    written.push_back(descriptor);
    send_stream(NORTH, 17, 160);
    wait_cycles(10);
    set_route(17, TO_RAMP0 | TO_W);
    reg_check(REG_ROUTE + 17);
    reg_check(REG_REFUSED_LANE);
    send_stream(NORTH, 17, 32);
    settle(1000);
    set_route(17, TO_RAMP1 | TO_S);
    reg_check(REG_ROUTE + 17);
    reg_check(REG_REFUSED_LANE);
    send_stream(SOUTH, 17, 32);
    settle(1000);

    // The ramp bit changes only while no wavelet of the color is in flight, since the bench cannot tell
    // which of them the ramp takes.
    set_route(17, TO_N);
    reg_check(REG_ROUTE + 17);
    send_through(WEST, 17, 6);
    settle(1000);
    set_route(17, TO_RAMP0 | TO_E);
    reg_check(REG_ROUTE + 17);
    reg_check(REG_REFUSED_LANE);
    send_stream(EAST, 17, 32);
    settle(1000);
    take_tasks(1000);

    // with its engine released the color takes a lane change whole
    set_route(17, TO_RAMP0 | TO_N);
    reg_check(REG_ROUTE + 17);
    send_through(EAST, 17, 4);
    settle(1000);
    check_counters();

    // a refused change from lane 0 to lane 1
    set_task(21, 24'h021021, 2);
    descriptor = model.descriptor(5200, 1, 1, 1, 8, 1, 1, 21, 0);
    push_descriptor(17, descriptor, 1);
    written.push_back(descriptor);
    set_route(17, TO_RAMP1 | TO_E);
    reg_check(REG_ROUTE + 17);
    send_stream(SOUTH, 17, 8);
    settle(1000);
    take_tasks(1000);
    check_counters();
    set_route(17, 0);
    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);

    // route writes while the color flows
    set_route(13, TO_E);
    continuous(NORTH, 1, 13);
    wait_cycles(100);
    set_route(13, TO_S);
    wait_cycles(100);
    set_route(13, TO_W | TO_E);
    wait_cycles(100);
    set_route(13, TO_N | TO_S);
    wait_cycles(100);
    set_route(13, TO_W);
    wait_cycles(100);
    continuous(NORTH, 0, 13);
    settle(2000);
    reg_check(REG_ROUTE + 13);

    // task table writes while the task is offered, and while others run
    set_route(1, TO_RAMP0);
    hold_tasks();
    set_task(9, 24'h090909, 3);
    complete_task(1, NORTH, 9, 200);
    wait_offer(9, 400);
    check_priority = 0;
    set_task(9, 24'h999999, 14);
    wait_cycles(50);
    accept_one();
    complete_task(1, NORTH, 9, 201);
    wait_offer(9, 400);
    if (core_task_entry !== 24'h999999)
      fail($sformatf("task 9 offered with entry 0x%06x after its table write", core_task_entry));
    accept_one();
    task_ready_random = 1;
    task_ready_percent = 30;
    for (int k = 0; k < 8; k++) begin
      complete_task(1, NORTH, 10 + k, 210 + k);
      set_task(10 + (k + 3) % 8, int'($urandom % 24'hFFFFFF), int'($urandom % 16));
    end
    take_tasks(2000);
    check_priority = 1;
    check_quiet_counters();

    // the counters stop at 0xFFFF: four links of wavelets with empty routes
    for (int d = 0; d < LINKS; d++)
      continuous(d, 1, 5'(4 + d));
    wait_cycles(16500);
    stop_continuous();
    settle(1000);
    check_counters();
    reg_write(REG_DROPPED, 0);
    check_counters();
  endtask

  // all four links busy through the design
  task automatic start_traffic();
    set_route(20, TO_E);
    set_route(21, TO_S);
    set_route(22, TO_W);
    set_route(23, TO_N);
    continuous(WEST, 1, 20);
    continuous(NORTH, 1, 21);
    continuous(EAST, 1, 22);
    continuous(SOUTH, 1, 23);
  endtask

  function automatic void core_traffic(input int count);
    for (int k = 0; k < count; k++)
      core.bundle($urandom % 4 == 0 ? -1 : 4000 + int'($urandom % 64), $urandom % 4 == 0 ? -1 : 4000 + int'($urandom % 64),
                  $urandom % 3 == 0 ? -1 : 4000 + int'($urandom % 64), {fresh(4'h3), fresh(4'h3)});
  endfunction

  // the first access after a reset: ready comes at the fifth or sixth edge after the pin rises
  task automatic do_check_first_access();
    int waited;
    waited = 0;
    while (first_ready < core_rise && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    $display("core ports ready at sample %0d after the reset pin rose", int'(first_ready - core_rise));
    if (first_ready > core_rise + 6 || first_ready < core_rise + 5)
      fail($sformatf("core ports ready at sample %0d after the reset pin rose, expected 5 or 6",
                     int'(first_ready - core_rise)));
  endtask

  task automatic reset_during_access(input bit is_write, input int phase, input int address,
                                     input logic [31:0] value);
    logic [31:0] data;
    fork
      begin
        if (is_write)
          reg_write(address, value);
        else
          reg_read(address, data);
      end
      begin
        case (phase)
          0: @(posedge clk_core);
          1: begin
            while (reg_req !== 1'b1)
              @(posedge clk_core);
          end
          2: begin
            while (reg_ack !== 1'b1)
              @(posedge clk_core);
          end
          default: begin
            while (reg_ack !== 1'b1)
              @(posedge clk_core);
            while (reg_req !== 1'b0)
              @(posedge clk_core);
          end
        endcase
        core_reset_pulse(40);
      end
    join
    if (!is_write && data !== value)
      fail($sformatf("register read of 0x%04x with a core reset in phase %0d gave 0x%08x, expected 0x%08x", address,
                     phase, data, value));
  endtask

  task automatic test_reset_core();
    int sent_before [LINKS];
    logic [4:0] colors [LINKS];
    logic [127:0] value;
    logic [127:0] written [$];
    int first_before;
    int requests_before;
    int offers_before;

    // mid-traffic core reset, with an access on every port waiting for the first cycle after it
    set_route(1, TO_RAMP0);
    for (int t = 0; t < 8; t++)
      set_task(t, 24'h400000 + t, t);
    fill_words(4000, 64);
    wait_core_idle(1000);
    start_traffic();
    push_descriptor(1, model.descriptor(5000, 1, 1, 1, 300, 1, 1, 1, 0), 1);
    send_stream(SOUTH, 1, 300);
    task_ready_percent = 50;
    core_traffic(400);
    wait_cycles(150);
    core_reset_pulse(30);
    core_traffic(200);
    check_first_access("core reset in traffic");
    wait_reg_cycles(14);
    reg_check(REG_ROUTE + 20);
    reg_check(REG_ROUTE + 1);
    reg_check(REG_TASK + 3);
    reg_check(REG_FRONT_STATUS);
    reg_write(REG_FRONT_STATUS, 1);
    reg_check(REG_FRONT_STATUS);
    reg_check(REG_ENGINE_USE);
    reg_check(REG_COLOR_MAP + 1);
    reg_check(REG_DESC_STAGE + 2);
    reg_check(REG_PUSH_STATUS);

    // a long core reset with every neighbour sending: each stops after its credits, and nothing is lost
    @(negedge clk_core);
    rst_core_n = 0;
    core_resets++;
    wait_cycles(5);
    // window of the reset power run, once every clock gate is forced on
    $display("FIGURE core_reset_from_ns %0d", $rtoi($realtime));
    sent_before[NORTH] = source_n.sent;
    sent_before[EAST] = source_e.sent;
    sent_before[SOUTH] = source_s.sent;
    sent_before[WEST] = source_w.sent;
    wait_cycles(95);
    if (source_n.sent - sent_before[NORTH] > 8 || source_e.sent - sent_before[EAST] > 8 ||
        source_s.sent - sent_before[SOUTH] > 8 || source_w.sent - sent_before[WEST] > 8)
      fail("a neighbour sent more than eight wavelets into a core reset");
    $display("FIGURE core_reset_to_ns %0d", $rtoi($realtime));
    @(negedge clk_core);
    rst_core_n = 1;
    front_status = 1;
    check_first_access("core reset of 100 cycles");
    wait_cycles(300);
    stop_continuous();
    settle(4000);

    // Core reset at each phase of a register read, a write and a push. A push that the reset meets before
    // its acknowledge is done after the reset with the staged words, and one acknowledged before it is cleared.
    start_traffic();
    for (int phase = 0; phase < 4; phase++) begin
      reset_during_access(0, phase, REG_ID, model.ID_VALUE);
      wait_cycles(100);
      reset_during_access(1, phase, REG_ROUTE + 24 + phase, 32'(TO_N | TO_S));
      wait_cycles(100);
      reg_check(REG_ROUTE + 24 + phase);
      reset_during_access(0, phase, REG_ROUTE + 20, 32'(TO_E));
      wait_cycles(100);
      set_route(6 + phase, TO_RAMP1);
      value = model.descriptor(5200 + phase * 8, 1, 1, 1, 4, 1, 1, 5, 0);
      for (int k = 0; k < 4; k++)
        reg_write(REG_DESC_STAGE + k, value[32 * k +: 32]);
      reset_during_access(1, phase, REG_DESC_PUSH, 32'(6 + phase));
      wait_cycles(100);
      for (int k = 0; k < 4; k++)
        reg_check(REG_DESC_STAGE + k);
      reg_check(REG_PUSH_STATUS);
      reg_check(REG_COLOR_MAP + 6 + phase);
      if (model.owns_engine[6 + phase])
        $display("reset_core: push met by a core reset in phase %0d queued after the reset", phase);
      else
        $display("reset_core: push met by a core reset in phase %0d cleared by it", phase);
      send_stream(SOUTH, 5'(6 + phase), 4);
      wait_cycles(300);
      take_tasks(1000);
      load_descriptor(value);
      wait_core_idle(1000);
    end

    // the front end answers its own status during a long core reset
    fork
      core_reset_pulse(1500);
      begin
        wait_cycles(20);
        reg_check(REG_FRONT_STATUS);
        if (rst_core_n !== 1'b0)
          fail("the front status read waited for the core reset");
      end
    join
    wait_reg_cycles(14);
    reg_write(REG_FRONT_STATUS, 1);
    reg_check(REG_FRONT_STATUS);
    stop_continuous();
    settle(4000);

    // loads, a store and an acceptance presented in the first cycle of a core reset are not taken
    hold_tasks();
    push_descriptor(1, model.descriptor(5450, 1, 1, 1, 1, 1, 1, 4, 0), 1);
    send_stream(SOUTH, 1, 1);
    wait_offer(4, 400);
    core.lockstep = 1;
    for (int k = 0; k < 300; k++)
      core.bundle(4000 + int'($urandom % 64), 4000 + int'($urandom % 64), 4000 + int'($urandom % 64),
                  {fresh(4'h3), fresh(4'h3)});
    wait_cycles(20);
    first_before = first_cycles;
    requests_before = first_cycle_requests;
    offers_before = first_cycle_offers;
    fork
      core_reset_pulse(20);
      begin
        repeat (3) @(negedge clk_core);
        core_task_ready = 1;
      end
    join
    wait_cycles(20);
    if (first_cycles != first_before + 1 || first_cycle_requests != requests_before + 1 ||
        first_cycle_offers != offers_before + 1)
      fail("bench: no load, store and acceptance were presented in the first cycle of the core reset");
    wait_cycles(100);
    if (core_task_valid === 1'b1)
      fail("a task is offered after a core reset that cleared its mark");
    wait_core_idle(4000);
    core.lockstep = 0;

    // a ready task and full receive FIFOs, then a core reset: nothing is offered, the FIFOs drain
    colors[NORTH] = 23;
    colors[EAST] = 20;
    colors[SOUTH] = 21;
    colors[WEST] = 22;
    hold_tasks();
    push_descriptor(1, model.descriptor(5400, 1, 1, 1, 1, 1, 1, 2, 0), 1);
    send_stream(SOUTH, 1, 1);
    wait_offer(2, 400);
    hold_sinks(1);
    for (int d = 0; d < LINKS; d++)
      send_through((d + 2) % LINKS, colors[d], 30);
    wait_cycles(200);
    strict_reset = 1;
    core_reset_pulse(20);
    wait_cycles(20);
    strict_reset = 0;
    task_ready_random = 1;
    task_ready_percent = 100;
    wait_cycles(100);
    hold_sinks(0);
    settle(3000);
    check_tasks_taken();
    check_ready_mask();

    // A core reset while every engine holds an active stream and a loaded standby copy. Afterwards each color
    // reserves the same engine again and runs only its new descriptor.
    fill_words(4200, 288);
    wait_core_idle(2000);
    for (int c = 0; c < engines; c++)
      set_route(c, c % 2 == 0 ? TO_RAMP1 : TO_RAMP0);
    hold_sources(1);
    for (int c = 0; c < engines; c++) begin
      push_descriptor(c, model.descriptor(4200 + c * 8, 1, 1, 1, 4, 1, 1, 6, 0), 1);
      push_descriptor(c, model.descriptor(4204 + c * 8, 1, 1, 1, 4, 1, 1, 6, 0), 1);
    end
    wait_cycles(20);
    core_reset_pulse(20);
    wait_cycles(20);
    reg_check(REG_ENGINE_USE);
    written.delete();
    for (int c = 0; c < engines; c++) begin
      value = model.descriptor(4400 + c * 4, 1, 1, 1, 3, 1, 1, 7, 0);
      push_descriptor(c, value, 1);
      written.push_back(value);
      reg_check(REG_COLOR_MAP + c);
    end
    for (int c = 0; c < engines; c++)
      send_stream(c % 2 == 0 ? SOUTH : WEST, 5'(c), 3);
    hold_sources(0);
    settle(3000);
    take_tasks(1000);
    foreach (written[k])
      load_descriptor(written[k]);
    load_range(4200, 288);
    wait_core_idle(2000);
    check_counters();

    // after all that, a stream still works and the store kept its data
    value = model.descriptor(5500, 1, 1, 1, 50, 1, 1, 3, 0);
    push_descriptor(1, value, 1);
    send_stream(SOUTH, 1, 50);
    settle(2000);
    take_tasks(1000);
    load_descriptor(value);
    load_range(4000, 64);
    wait_core_idle(2000);
    check_counters();
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] previous;
    int performed;
    logic [4:0] colors [LINKS];
    logic [127:0] value;

    // register reset alone in traffic, and a read in the first cycle after it
    set_route(1, TO_RAMP0);
    set_task(1, 24'h500001, 1);
    set_task(2, 24'h600002, 2);
    fill_words(4000, 64);
    wait_core_idle(1000);
    start_traffic();
    value = model.descriptor(5000, 1, 1, 1, 300, 1, 1, 1, 0);
    push_descriptor(1, value, 1);
    send_stream(SOUTH, 1, 300);
    core_traffic(300);
    reg_write(REG_FRONT_STATUS, 1);
    host.checking = 0;
    register_reset_pulse(4);
    reg_check(REG_ID);
    if (host.rise_wait < 8 || host.rise_wait > 9)
      fail($sformatf("first access after a register reset acknowledged at edge %0d, expected 8 or 9",
                     host.rise_wait));
    host.checking = 1;
    reg_check(REG_FRONT_STATUS);
    reg_check(REG_ROUTE + 20);

    // register reset with a read open, the host dropping its request
    host.checking = 0;
    fork
      reg_read(REG_ROUTE + 21, data);
      begin
        while (reg_req !== 1'b1)
          @(posedge clk_reg);
        wait_reg_cycles(2);
        @(negedge clk_reg);
        rst_reg_n = 0;
        host.abandon = 1;
        wait_reg_cycles(4);
        @(negedge clk_reg);
        rst_reg_n = 1;
        front_status = 0;
      end
    join
    host.abandon = 0;
    reg_check(REG_ROUTE + 21);

    // register reset with the request held through it: performed as a new access
    fork
      reg_write(REG_ROUTE + 25, 32'(TO_W));
      begin
        while (reg_req !== 1'b1)
          @(posedge clk_reg);
        wait_reg_cycles(1);
        register_reset_pulse(4);
      end
    join
    reg_check(REG_ROUTE + 25);
    fork
      reg_read(REG_ID, data);
      begin
        while (reg_req !== 1'b1)
          @(posedge clk_reg);
        wait_reg_cycles(3);
        register_reset_pulse(4);
      end
    join
    if (data !== model.ID_VALUE)
      fail($sformatf("ID read through a register reset gave 0x%08x", data));

    // register reset while the acknowledge is high
    fork
      reg_read(REG_ID, data);
      begin
        while (reg_ack !== 1'b1)
          @(posedge clk_reg);
        register_reset_pulse(4);
      end
    join
    wait_reg_cycles(10);
    reg_check(REG_ID);

    stop_continuous();
    settle(4000);

    // A DESC_PUSH held through a register reset is done once or twice: three wavelets of a one-word stream
    // then leave two or one to be discarded. A clearing write held the same way clears.
    set_route(8, TO_RAMP0);
    set_task(6, 24'h600006, 6);
    for (int phase = 0; phase < 6; phase++) begin
      value = model.descriptor(5700 + phase * 4, 1, 1, 1, 1, 1, 1, 6, 0);
      for (int k = 0; k < 4; k++)
        reg_write(REG_DESC_STAGE + k, value[32 * k +: 32]);
      fork
        reg_write(REG_DESC_PUSH, 8);
        begin
          while (reg_req !== 1'b1)
            @(posedge clk_reg);
          wait_reg_cycles(phase);
          register_reset_pulse(4);
        end
      join
      send_stream(SOUTH, 8, 3);
      wait_cycles(300);
      reg_read(REG_DISCARDED, data);
      performed = 1 + model.discarded - int'(data);
      $display("reset_reg: DESC_PUSH held through a register reset from request edge %0d done %0d times", phase,
               performed);
      if (performed < 1 || performed > 2)
        fail($sformatf("DESC_PUSH held through a register reset done %0d times, expected once or twice",
                       performed));
      if (performed == 2)
        model.memory_known[5700 + phase * 4] = 0;
      model.discarded = int'(data);
      fork
        reg_write(REG_DISCARDED, 0);
        begin
          while (reg_req !== 1'b1)
            @(posedge clk_reg);
          wait_reg_cycles(phase);
          register_reset_pulse(4);
        end
      join
      reg_check(REG_DISCARDED);
      take_tasks(1000);
    end

    // A register reset in each cycle of the span in which the core side completes a read, the host dropping
    // its request. The read raised right after the reset gets its own data, not the aborted one's.
    set_route(10, TO_N | TO_E);
    set_route(11, TO_S | TO_RAMP1);
    for (int offset = 0; offset < 96; offset++) begin
      fork
        reg_read(REG_ROUTE + 10, data);
        begin
          while (reg_req !== 1'b1)
            @(posedge clk_core);
          wait_cycles(offset);
          rst_reg_n = 0;
          host.abandon = 1;
          wait_reg_cycles(4);
          @(negedge clk_reg);
          rst_reg_n = 1;
          front_status = 0;
        end
      join
      host.abandon = 0;
      reg_check(REG_ROUTE + 11);
    end

    // A register reset in each of the cycles after the rise of a TASK write request. The host drops the
    // request and presents its next address, that of another task, three register cycles later. The write
    // is done once or not at all, and never to the other task.
    set_task(40, 24'h400040, 4);
    set_task(41, 24'h410041, 5);
    for (int offset = 0; offset < 48; offset += 3) begin
      host.leave_address = REG_TASK + 41;
      previous = {4'h0, model.task_priority[40], model.task_entry[40]};
      fork
        reg_write(REG_TASK + 40, {4'h6, 4'(offset), 24'h4A0040});
        begin
          while (reg_req !== 1'b1)
            @(posedge clk_core);
          wait_cycles(offset);
          rst_reg_n = 0;
          host.abandon = 1;
          wait_reg_cycles(4);
          @(negedge clk_reg);
          rst_reg_n = 1;
          front_status = 0;
        end
      join
      host.abandon = 0;
      host.leave_address = -1;
      wait_reg_cycles(12);
      reg_read(REG_TASK + 40, data);
      if (data !== {4'h0, 4'(offset), 24'h4A0040} && data !== previous)
        fail($sformatf("TASK[40] reads 0x%08x after its write was cut by a register reset %0d cycles in",
                       data, offset));
      model.write_task(40, data[27:0]);
      reg_read(REG_TASK + 41, data);
      if (data !== {4'h0, model.task_priority[41], model.task_entry[41]}) begin
        fail($sformatf("TASK[41] reads 0x%08x after a write to TASK[40] cut by a register reset %0d cycles in",
                       data, offset));
        set_task(41, 24'h410041, 5);
      end
    end
    host.checking = 1;
    core_traffic(200);
    stop_continuous();
    settle(4000);
    load_descriptor(value);
    load_range(4000, 64);
    wait_core_idle(2000);
    check_counters();

    // a ready task, full receive FIFOs and traffic everywhere, then a tile reset
    start_traffic();
    hold_tasks();
    push_descriptor(1, model.descriptor(5400, 1, 1, 1, 1, 1, 1, 2, 0), 1);
    send_stream(SOUTH, 1, 1);
    wait_offer(2, 400);
    push_descriptor(1, model.descriptor(5000, 1, 1, 1, 300, 1, 1, 2, 0), 1);
    send_stream(SOUTH, 1, 300);
    core_traffic(400);
    wait_cycles(100);
    hold_sinks(1);
    wait_cycles(100);
    host.checking = 0;
    tile_reset_pulse(6);
    stop_continuous();
    source_n.flush();
    source_e.flush();
    source_s.flush();
    source_w.flush();
    hold_sinks(0);
    core_traffic(100);
    check_first_access("tile reset");
    reg_check(REG_FRONT_STATUS);
    reg_write(REG_FRONT_STATUS, 1);
    reg_check(REG_FRONT_STATUS);
    host.checking = 1;
    task_ready_random = 1;
    task_ready_percent = 100;
    wait_cycles(300);

    // the state after the tile reset
    for (int c = 20; c < 24; c++)
      reg_check(REG_ROUTE + c);
    reg_check(REG_ROUTE + 1);
    reg_check(REG_TASK + 2);
    reg_check(REG_ENGINE_USE);
    reg_check(REG_COLOR_MAP + 1);
    reg_check(REG_PUSH_STATUS);
    reg_check(REG_DESC_STAGE + 0);
    check_ready_mask();
    check_counters();

    // credits start full, and the design works again
    set_route(20, TO_E);
    set_route(21, TO_S);
    set_route(22, TO_W);
    set_route(23, TO_N);
    colors[NORTH] = 23;
    colors[EAST] = 20;
    colors[SOUTH] = 21;
    colors[WEST] = 22;
    check_credits(colors);
    set_route(1, TO_RAMP0);
    set_task(2, 24'h600002, 2);
    value = model.descriptor(5600, 1, 1, 1, 40, 1, 1, 2, 0);
    push_descriptor(1, value, 1);
    send_stream(SOUTH, 1, 40);
    settle(2000);
    take_tasks(1000);
    load_descriptor(value);
    load_range(4000, 64);
    wait_core_idle(2000);
    check_counters();
  endtask

  // pass-through and credit latencies, in cycles between pin samples
  task automatic check_latencies(input logic [4:0] colors [LINKS]);
    longint sent;
    int expected;
    for (int d = 0; d < LINKS; d++) begin
      expected = (d == SOUTH || d == WEST) ? 4 : 3;
      send_through((d + 2) % LINKS, colors[d], 1);
      wait_cycles(20);
      sent = rx_sample[(d + 2) % LINKS];
      if (tx_sample[d] - sent != expected)
        fail($sformatf("a wavelet took %0d cycles from link %s to link %s, expected %0d", tx_sample[d] - sent,
                       link_name((d + 2) % LINKS), link_name(d), expected));
      if (rx_credit_sample[(d + 2) % LINKS] - sent != 3)
        fail($sformatf("link %s returned its credit %0d cycles after the wavelet, expected 3",
                       link_name((d + 2) % LINKS), rx_credit_sample[(d + 2) % LINKS] - sent));
    end

    // with no credit left, one returned credit lets the next wavelet out
    hold_sinks(1);
    for (int d = 0; d < LINKS; d++)
      send_through((d + 2) % LINKS, colors[d], 9);
    wait_cycles(60);
    sink_n.release_count = 1;
    sink_e.release_count = 1;
    sink_s.release_count = 1;
    sink_w.release_count = 1;
    wait_cycles(20);
    for (int d = 0; d < LINKS; d++) begin
      expected = (d == SOUTH || d == WEST) ? 4 : 3;
      if (tx_sample[d] - tx_credit_sample[d] != expected)
        fail($sformatf("link %s sent %0d cycles after a credit, expected %0d", link_name(d),
                       tx_sample[d] - tx_credit_sample[d], expected));
    end
    hold_sinks(0);
    settle(2000);
  endtask

  task automatic test_links();
    logic [4:0] colors [LINKS];
    logic [127:0] value;

    // w to e and s to n, then n to s and e to w, then all four
    set_route(15, TO_E);
    set_route(16, TO_N);
    set_route(17, TO_S);
    set_route(18, TO_W);
    colors[NORTH] = 16;
    colors[EAST] = 15;
    colors[SOUTH] = 17;
    colors[WEST] = 18;
    check_latencies(colors);
    continuous(WEST, 1, 15);
    continuous(SOUTH, 1, 16);
    wait_cycles(200);
    measure_links(4'b0011, 1000, "links: w to e, s to n");
    stop_continuous();
    settle(2000);
    continuous(NORTH, 1, 17);
    continuous(EAST, 1, 18);
    wait_cycles(200);
    measure_links(4'b1100, 1000, "links: n to s, e to w");
    continuous(WEST, 1, 15);
    continuous(SOUTH, 1, 16);
    wait_cycles(200);
    measure_links(4'b1111, 1000, "links: all four");
    stop_continuous();
    settle(2000);

    // credits: exactly eight go out into a neighbour that returns none
    check_credits(colors);

    // a credit that no wavelet owes is ignored by a transmitter that holds eight
    sink_n.extra_credit = 1;
    sink_e.extra_credit = 1;
    sink_s.extra_credit = 1;
    sink_w.extra_credit = 1;
    wait_cycles(10);
    check_credits(colors);

    // Each neighbour sends one wavelet more than its credits into a full receive FIFO. It is dropped and
    // counted, the stored ones leave in order, and no credit comes back for it.
    hold_sinks(1);
    for (int d = 0; d < LINKS; d++)
      send_through((d + 2) % LINKS, colors[d], 16);
    wait_cycles(100);
    for (int d = 0; d < LINKS; d++) begin
      overrun_next[d] = 1;
      case (d)
        NORTH: source_n.send_unpaid(colors[SOUTH], fresh(4'h5));
        EAST: source_e.send_unpaid(colors[WEST], fresh(4'h5));
        SOUTH: source_s.send_unpaid(colors[NORTH], fresh(4'h5));
        default: source_w.send_unpaid(colors[EAST], fresh(4'h5));
      endcase
    end
    wait_cycles(20);
    hold_sinks(0);
    settle(2000);
    if (source_n.credits != 8 || source_e.credits != 8 || source_s.credits != 8 || source_w.credits != 8 ||
        source_n.credit_errors + source_e.credit_errors + source_s.credit_errors + source_w.credit_errors > 0)
      fail("a neighbour that overran a receive FIFO does not hold exactly eight credits afterwards");
    reg_check(REG_DROPPED);

    // A core reset whose first cycle finds a wavelet in the extra stage of the W and S transmitters loses it
    // and gives its credit back. One cycle later the wavelet is in the pin register and is delivered. Either
    // way exactly eight go out into neighbours that return none.
    for (int late = 0; late < 2; late++) begin
      int sent_w;
      int sent_s;
      longint seen;
      string stage;
      string outcome;
      stage = late ? "pin register" : "extra transmit stage";
      outcome = late ? "lost" : "delivered";
      hold_sinks(1);
      sent_w = transmitted[WEST];
      sent_s = transmitted[SOUTH];
      seen = rx_sample[EAST];
      send_through(EAST, colors[WEST], 1);
      send_through(NORTH, colors[SOUTH], 1);
      while (rx_sample[EAST] == seen)
        @(negedge clk_core);
      if (rx_sample[NORTH] != rx_sample[EAST])
        fail("bench: the two wavelets for the extra stages did not arrive together");
      if (late)
        @(negedge clk_core);
      rst_core_n = 0;
      core_resets++;
      repeat (8) @(negedge clk_core);
      rst_core_n = 1;
      front_status = 1;
      wait_cycles(30);
      $display("links: core reset with the wavelets in the %s, %0d and %0d of them sent on w and s", stage,
               transmitted[WEST] - sent_w, transmitted[SOUTH] - sent_s);
      if (transmitted[WEST] - sent_w != late || transmitted[SOUTH] - sent_s != late)
        fail($sformatf("a wavelet in the %s at the first core reset edge was %s", stage, outcome));
      send_through(EAST, colors[WEST], 12);
      send_through(NORTH, colors[SOUTH], 12);
      wait_cycles(150);
      if (transmitted[WEST] - sent_w != 8 || transmitted[SOUTH] - sent_s != 8)
        fail($sformatf("after a core reset with a wavelet in the %s, w sent %0d and s %0d on eight credits",
                       stage, transmitted[WEST] - sent_w, transmitted[SOUTH] - sent_s));
      hold_sinks(0);
      settle(2000);
    end

    // a stalled neighbour fills the receive FIFOs, and everything arrives when it resumes
    hold_sinks(1);
    for (int d = 0; d < LINKS; d++)
      send_through((d + 2) % LINKS, colors[d], 16);
    wait_cycles(300);
    hold_sinks(0);
    settle(3000);

    // a core reset in every phase of a wavelet passing to a W and an S link, then the credit count
    for (int offset = 0; offset < 8; offset++) begin
      send_through(EAST, colors[WEST], 1);
      send_through(NORTH, colors[SOUTH], 1);
      wait_cycles(offset);
      core_reset_pulse(6);
      wait_cycles(30);
    end
    settle(2000);
    check_credits(colors);

    // an empty route drops and counts
    for (int d = 0; d < LINKS; d++)
      send_through(d, 30, 20);
    settle(1000);
    reg_check(REG_DROPPED);
    reg_write(REG_DROPPED, 0);
    reg_check(REG_DROPPED);

    // multicast to every link from every link at once
    set_route(11, TO_N | TO_E | TO_S | TO_W);
    for (int d = 0; d < LINKS; d++)
      send_through(d, 11, 150);
    settle(4000);

    // multicast to every link and the ramp, one link at a time
    set_task(12, 24'h012012, 2);
    set_route(12, TO_N | TO_E | TO_S | TO_W | TO_RAMP1);
    for (int d = 0; d < LINKS; d++) begin
      value = model.descriptor(500 + d * 100, 1, 1, 1, 60, 1, 1, 12, 0);
      push_descriptor(12, value, 1);
      send_stream(d, 12, 60);
      settle(2000);
      load_descriptor(value);
    end
    take_tasks(1000);

    // more than eight core resets in traffic, then the credit count and full rate
    start_traffic();
    for (int k = 0; k < 10; k++) begin
      wait_cycles(20 + int'($urandom % 150));
      core_reset_pulse(5 + int'($urandom % 30));
      hold_sinks(k % 3 == 1);
    end
    hold_sinks(0);
    stop_continuous();
    settle(4000);
    colors[NORTH] = 23;
    colors[EAST] = 20;
    colors[SOUTH] = 21;
    colors[WEST] = 22;
    check_credits(colors);
    start_traffic();
    wait_cycles(200);
    measure_links(4'b1111, 1000, "links: after core resets");
    stop_continuous();
    settle(3000);
    check_counters();
  endtask

  task automatic test_banks();
    logic [127:0] value;
    logic [127:0] written [$];
    int worst;

    // latency to every bank from both ports, one load at a time
    fill_words(0, 64);
    wait_core_idle(1000);
    worst = 0;
    for (int b = 0; b < 32; b++) begin
      for (int port = 0; port < 2; port++) begin
        measure_latency = 1;
        latency_worst = 0;
        if (port == 0)
          core.bundle(b, -1, -1, 0);
        else
          core.bundle(-1, b, -1, 0);
        wait_core_idle(100);
        measure_latency = 0;
        if (latency_worst != 6)
          fail($sformatf("load %0d to bank %0d took %0d cycles, expected 6", port, b, latency_worst));
      end
    end

    // every bank from every lane: streams and stores over all 32 banks
    set_route(1, TO_RAMP0);
    set_route(2, TO_RAMP1);
    set_route(3, TO_S);
    set_task(1, 24'h000111, 3);
    set_task(2, 24'h000222, 4);
    set_task(3, 24'h000333, 5);
    fill_words(2048, 512);
    wait_core_idle(2000);
    value = model.descriptor(2600, 1, 1, 1, 256, 1, 1, 1, 0);
    push_descriptor(1, value, 1);
    written.push_back(value);
    value = model.descriptor(2900, 1, 1, 1, 256, 1, 1, 2, 0);
    push_descriptor(2, value, 1);
    written.push_back(value);
    send_stream(NORTH, 1, 256);
    send_stream(EAST, 2, 256);
    push_descriptor(3, model.descriptor(2048, 1, 1, 1, 512, 1, 1, 3, 1), 1);
    for (int k = 0; k < 300; k++)
      core.bundle(3300 + int'($urandom % 200), 3300 + int'($urandom % 200), 3600 + int'($urandom % 200),
                  {fresh(4'h3), fresh(4'h3)});
    settle(8000);
    take_tasks(1000);
    foreach (written[k])
      load_descriptor(written[k]);
    load_range(3300, 200);
    load_range(3600, 200);
    wait_core_idle(4000);
    written.delete();

    // all nine lanes on bank 5, with the fabric on rows of its own
    for (int r = 0; r < 64; r++)
      store64(r * 32 + 4, {fresh(4'h3), fresh(4'h3)});
    for (int r = 0; r < 64; r++)
      store64(r * 32 + 5, {fresh(4'h3), fresh(4'h3)});
    for (int r = 200; r < 256; r++)
      store64(r * 32 + 5, {fresh(4'h3), fresh(4'h3)});
    wait_core_idle(4000);
    hold_sources(1);
    value = model.descriptor(100 * 32 + 5, 32, 1, 1, 60, 1, 1, 1, 0);
    push_descriptor(1, value, 1);
    written.push_back(value);
    value = model.descriptor(160 * 32 + 5, 32, 1, 1, 40, 1, 1, 2, 0);
    push_descriptor(2, value, 1);
    written.push_back(value);
    send_stream(NORTH, 1, 60);
    send_stream(EAST, 2, 40);
    for (int k = 0; k < 400; k++) begin
      int r;
      r = int'($urandom % 64);
      core.bundle(r * 32 + 4 + int'($urandom % 2), ((r + 7) % 64) * 32 + 4,
                  ((r + 13) % 64) * 32 + 4 + int'($urandom % 2), {fresh(4'h3), fresh(4'h3)});
    end
    hold_sources(0);
    push_descriptor(3, model.descriptor(200 * 32 + 5, 32, 1, 1, 56, 1, 1, 3, 1), 1);
    settle(8000);
    take_tasks(1000);
    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);

    // Every lane on bank 18, the core one bundle at a time while the three fabric lanes stream through the
    // bank. Each half of a bundle loses at most eight arbitrations to the round robin.
    written.delete();
    for (int r = 0; r < 100; r++) begin
      store64(r * 32 + 16, {fresh(4'h3), fresh(4'h3)});
      store64(r * 32 + 18, {fresh(4'h3), fresh(4'h3)});
    end
    wait_core_idle(4000);
    hold_sources(1);
    value = model.descriptor(100 * 32 + 18, 32, 1, 1, 100, 1, 1, 1, 0);
    push_descriptor(1, value, 1);
    written.push_back(value);
    value = model.descriptor(200 * 32 + 18, 32, 1, 1, 56, 1, 1, 2, 0);
    push_descriptor(2, value, 1);
    written.push_back(value);
    send_stream(NORTH, 1, 100);
    send_stream(EAST, 2, 56);
    push_descriptor(3, model.descriptor(18, 32, 1, 1, 80, 1, 1, 3, 1), 1);
    hold_sources(0);
    core.lockstep = 1;
    worst = 0;
    for (int k = 0; k < 10; k++) begin
      measure_latency = 1;
      latency_worst = 0;
      core.bundle((80 + 2 * k) * 32 + 18, (81 + 2 * k) * 32 + 17, (81 + 2 * k) * 32 + 18,
                  {fresh(4'h3), fresh(4'h3)});
      wait_core_idle(1000);
      measure_latency = 0;
      if (latency_worst > worst)
        worst = latency_worst;
      wait_cycles(12);
    end
    core.lockstep = 0;
    $display("banks: worst load latency on bank 18 beside three fabric lanes %0d cycles", worst);
    if (worst > 14)
      fail($sformatf("a load on bank 18 took %0d cycles beside the fabric lanes, round robin allows 14", worst));
    settle(8000);
    take_tasks(1000);
    foreach (written[k])
      load_descriptor(written[k]);
    wait_core_idle(4000);

    // conflicts at random over two banks, with gaps
    for (int k = 0; k < 1500; k++) begin
      if ($urandom % 4 == 0)
        core.bundle(-1, -1, -1, 0);
      core.bundle($urandom % 3 == 0 ? -1 : int'($urandom % 8) * 32 + 4 + int'($urandom % 2),
                  $urandom % 3 == 0 ? -1 : int'($urandom % 8) * 32 + 4 + int'($urandom % 2),
                  $urandom % 2 == 0 ? -1 : int'($urandom % 8) * 32 + 4 + int'($urandom % 2),
                  {fresh(4'h3), fresh(4'h3)});
    end
    wait_core_idle(8000);
    check_quiet_counters();
  endtask

  // random traffic on every port: streams in and out, wavelets through, loads and stores, tasks
  task automatic test_random();
    logic [127:0] value;
    logic [127:0] written [$];
    int through_colors [4];

    for (int c = 1; c <= 4; c++)
      set_route(c, c % 2 == 0 ? TO_RAMP1 : TO_RAMP0);
    set_route(5, TO_E);
    set_route(6, TO_W | TO_S);
    for (int k = 0; k < 4; k++) begin
      through_colors[k] = 20 + k;
      set_route(20 + k, 6'($urandom % 15) + 1);
    end
    for (int t = 0; t < 16; t++)
      set_task(t, int'($urandom % 24'hFFFFFF), int'($urandom % 16));
    fill_words(4800, 1600);
    wait_core_idle(4000);
    task_ready_random = 1;
    for (int round = 0; round < 6; round++) begin
      task_ready_percent = 20 + int'($urandom % 80);
      for (int c = 1; c <= 4; c++) begin
        value = random_pattern(800 + c * 800 + int'($urandom % 100), 8, int'($urandom % 16), 0);
        push_descriptor(c, value, 1);
        written.push_back(value);
        send_stream(int'($urandom % 4), 5'(c), model.words_of(value));
      end
      for (int k = 0; k < 3; k++)
        push_descriptor(5 + k % 2, random_pattern(5400 + int'($urandom % 200), 12, int'($urandom % 16), 1), 1);
      for (int k = 0; k < 8; k++)
        send_through(int'($urandom % 4), 5'(through_colors[$urandom % 4]), 1 + int'($urandom % 20));
      send_through(int'($urandom % 4), 30, 3);
      for (int k = 0; k < 200; k++)
        core.bundle($urandom % 3 == 0 ? -1 : 7000 + int'($urandom % 128),
                    $urandom % 3 == 0 ? -1 : 7000 + int'($urandom % 128),
                    $urandom % 2 == 0 ? -1 : 7000 + int'($urandom % 128), {fresh(4'h3), fresh(4'h3)});
      hold_sinks($urandom % 3 == 0);
      wait_cycles(100 + int'($urandom % 200));
      hold_sinks(0);
      settle(6000);
      take_tasks(2000);
      foreach (written[k])
        load_descriptor(written[k]);
      written.delete();
      wait_core_idle(4000);
    end
    check_quiet_counters();
  endtask
