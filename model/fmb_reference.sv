module fmb_reference;

  localparam int WORDS = 8192;
  localparam int COLORS = 32;
  localparam int TASKS = 64;
  localparam int COUNTER_LIMIT = 65535;

  // push results as PUSH_STATUS reports them
  localparam int PUSH_NONE = 0;
  localparam int PUSH_ACCEPTED = 1;
  localparam int PUSH_NO_ENGINE = 2;
  localparam int PUSH_QUEUE_FULL = 3;

  // register map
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
  localparam logic [31:0] ID_VALUE = 32'h464D_0001;

  // local store image
  logic [31:0] memory_value [WORDS];
  logic [31:0] memory_other [WORDS];
  bit memory_either [WORDS];
  bit memory_known [WORDS];

  // configuration
  logic [5:0] route [COLORS];
  logic [31:0] staging [4];
  logic [23:0] task_entry [TASKS];
  logic [3:0] task_priority [TASKS];
  bit task_written [TASKS];

  // engines and descriptor queues
  int engines;
  int queue_capacity;
  int engines_used;
  bit owns_engine [COLORS];
  int engine_of [COLORS];
  bit engine_busy [32];
  logic [127:0] queued [COLORS][$];
  int stream_addresses [COLORS][$];
  logic [5:0] stream_task [COLORS];
  bit stream_active [COLORS];
  bit stream_outbound [COLORS];
  int outbound_pending [COLORS];

  // counters
  int discarded;
  int refused_push;
  int refused_lane;
  int dropped;
  int push_status;

  initial begin
    engines = 16;
    queue_capacity = 5;
    for (int w = 0; w < WORDS; w++) begin
      memory_known[w] = 0;
      memory_either[w] = 0;
    end
    for (int t = 0; t < TASKS; t++) begin
      task_entry[t] = 0;
      task_priority[t] = 0;
      task_written[t] = 0;
    end
    tile_reset();
  end

  // descriptor fields
  function automatic logic [127:0] descriptor(input int base, input int stride0, input int stride1,
                                               input int stride2, input int count0, input int count1,
                                               input int count2, input int task_id, input bit outbound);
    logic [127:0] value;
    value = '0;
    value[12:0] = 13'(base);
    value[25:13] = 13'(stride0);
    value[38:26] = 13'(stride1);
    value[51:39] = 13'(stride2);
    value[79:64] = 16'(count0);
    value[95:80] = 16'(count1);
    value[111:96] = 16'(count2);
    value[117:112] = 6'(task_id);
    value[118] = outbound;
    return value;
  endfunction

  function automatic void addresses(input logic [127:0] value, ref int list [$]);
    int address;
    int count0;
    int count1;
    int count2;
    int stride0;
    int stride1;
    int stride2;
    list.delete();
    address = int'(value[12:0]);
    stride0 = int'(value[25:13]);
    stride1 = int'(value[38:26]);
    stride2 = int'(value[51:39]);
    count0 = value[79:64] == 0 ? 1 : int'(value[79:64]);
    count1 = value[95:80] == 0 ? 1 : int'(value[95:80]);
    count2 = value[111:96] == 0 ? 1 : int'(value[111:96]);
    for (int i2 = 0; i2 < count2; i2++) begin
      for (int i1 = 0; i1 < count1; i1++) begin
        for (int i0 = 0; i0 < count0; i0++) begin
          list.push_back(address);
          if (i0 < count0 - 1)
            address = (address + stride0) % WORDS;
          else if (i1 < count1 - 1)
            address = (address + stride1) % WORDS;
          else if (i2 < count2 - 1)
            address = (address + stride2) % WORDS;
        end
      end
    end
  endfunction

  function automatic int words_of(input logic [127:0] value);
    int count0;
    int count1;
    int count2;
    count0 = value[79:64] == 0 ? 1 : int'(value[79:64]);
    count1 = value[95:80] == 0 ? 1 : int'(value[95:80]);
    count2 = value[111:96] == 0 ? 1 : int'(value[111:96]);
    return count0 * count1 * count2;
  endfunction

  function automatic int saturate(input int value);
    return value > COUNTER_LIMIT ? COUNTER_LIMIT : value;
  endfunction

  // resets
  function automatic void core_reset();
    for (int c = 0; c < COLORS; c++) begin
      owns_engine[c] = 0;
      queued[c].delete();
      stream_addresses[c].delete();
      stream_active[c] = 0;
      stream_outbound[c] = 0;
      stream_task[c] = 0;
      outbound_pending[c] = 0;
      engine_of[c] = 0;
    end
    for (int e = 0; e < 32; e++)
      engine_busy[e] = 0;
    engines_used = 0;
    discarded = 0;
    refused_push = 0;
    refused_lane = 0;
    dropped = 0;
    push_status = PUSH_NONE;
  endfunction

  // staging words are cleared by the tile reset alone
  function automatic void tile_reset();
    core_reset();
    for (int c = 0; c < COLORS; c++)
      route[c] = 0;
    for (int k = 0; k < 4; k++)
      staging[k] = 0;
  endfunction

  // local store
  function automatic void store_word(input int address, input logic [31:0] value);
    memory_value[address % WORDS] = value;
    memory_either[address % WORDS] = 0;
    memory_known[address % WORDS] = 1;
  endfunction

  // the word holds either its present value or the given one
  function automatic void store_uncertain(input int address, input logic [31:0] value);
    int w;
    w = address % WORDS;
    if (!memory_known[w]) begin
      memory_value[w] = value;
      memory_known[w] = 1;
      memory_either[w] = 0;
    end else if (memory_value[w] != value) begin
      memory_other[w] = value;
      memory_either[w] = 1;
    end
  endfunction

  // 1: matches, 0: mismatch, and an unknown word matches anything
  function automatic bit load_word(input int address, input logic [31:0] value);
    int w;
    w = address % WORDS;
    if (!memory_known[w])
      return 1;
    if (memory_value[w] === value)
      return 1;
    if (memory_either[w] && memory_other[w] === value) begin
      memory_value[w] = value;
      memory_either[w] = 0;
      return 1;
    end
    return 0;
  endfunction

  function automatic void settle_word(input int address, input logic [31:0] value);
    memory_value[address % WORDS] = value;
    memory_either[address % WORDS] = 0;
  endfunction

  // route table
  function automatic bit write_route(input int color, input logic [5:0] value);
    if (owns_engine[color] && route[color][5] != value[5]) begin
      refused_lane = saturate(refused_lane + 1);
      return 0;
    end
    route[color] = value;
    return 1;
  endfunction

  // descriptor push, returns the PUSH_STATUS code
  function automatic int push(input int color);
    logic [127:0] value;
    int occupied;
    value = {staging[3], staging[2], staging[1], staging[0]};
    occupied = value[118] ? outbound_pending[color] - 1 : queued[color].size();
    if (!owns_engine[color] && engines_used >= engines) begin
      refused_push = saturate(refused_push + 1);
      push_status = PUSH_NO_ENGINE;
      return push_status;
    end
    if (owns_engine[color] && occupied >= queue_capacity) begin
      refused_push = saturate(refused_push + 1);
      push_status = PUSH_QUEUE_FULL;
      return push_status;
    end
    if (!owns_engine[color]) begin
      owns_engine[color] = 1;
      engines_used++;
      engine_of[color] = 0;
      while (engine_busy[engine_of[color]])
        engine_of[color]++;
      engine_busy[engine_of[color]] = 1;
    end
    push_status = PUSH_ACCEPTED;
    if (value[118]) begin
      outbound_pending[color]++;

      // an outbound color routed to its own ramp comes back down while its engine runs the stream
      if (route[color][4])
        discarded = saturate(discarded + words_of(value));
      return push_status;
    end
    queued[color].push_back(value);
    if (!stream_active[color])
      start_next(color);
    return push_status;
  endfunction

  function automatic void release_engine(input int color);
    if (owns_engine[color] && !stream_active[color] && queued[color].size() == 0 &&
        outbound_pending[color] == 0) begin
      owns_engine[color] = 0;
      engines_used--;
      engine_busy[engine_of[color]] = 0;
    end
  endfunction

  function automatic void start_next(input int color);
    logic [127:0] value;
    int list [$];
    if (queued[color].size() == 0) begin
      stream_active[color] = 0;
      stream_outbound[color] = 0;
      release_engine(color);
      return;
    end
    value = queued[color].pop_front();
    addresses(value, list);
    stream_addresses[color] = list;
    stream_task[color] = value[117:112];
    stream_outbound[color] = value[118];
    stream_active[color] = 1;
  endfunction

  // the last wavelet of an outbound stream has gone out
  function automatic void outbound_done(input int color);
    if (outbound_pending[color] > 0)
      outbound_pending[color]--;
    release_engine(color);
  endfunction

  // inbound wavelet down the ramp: the word address, or -1 when discarded (no engine, or an outbound stream)
  function automatic int inbound(input int color, input logic [31:0] value, output bit last,
                                 output int task_id);
    int address;
    last = 0;
    task_id = -1;
    if (!stream_active[color] || stream_outbound[color]) begin
      discarded = saturate(discarded + 1);
      return -1;
    end
    address = stream_addresses[color].pop_front();
    store_word(address, value);
    if (stream_addresses[color].size() == 0) begin
      last = 1;
      task_id = int'(stream_task[color]);
      start_next(color);
    end
    return address;
  endfunction

  function automatic void count_dropped();
    dropped = saturate(dropped + 1);
  endfunction

  function automatic int engine_count();
    return engines_used;
  endfunction

  function automatic void write_task(input int task_id, input logic [27:0] value);
    task_entry[task_id] = value[23:0];
    task_priority[task_id] = value[27:24];
    task_written[task_id] = 1;
  endfunction

  // task order: 1 when task a goes ahead of task b
  function automatic bit ahead(input int a, input int b);
    if (task_priority[a] != task_priority[b])
      return task_priority[a] > task_priority[b];
    return a < b;
  endfunction

  // expected register value; mask gives the bits that are predicted
  function automatic logic [31:0] read_register(input int address, output logic [31:0] mask);
    mask = 32'hFFFF_FFFF;
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_CONFIG)
      return 32'(engines);
    if (address == REG_ENGINE_USE)
      return 32'(engines_used);
    if (address == REG_DISCARDED)
      return 32'(discarded);
    if (address == REG_REFUSED_PUSH)
      return 32'(refused_push);
    if (address == REG_REFUSED_LANE)
      return 32'(refused_lane);
    if (address == REG_PUSH_STATUS)
      return 32'(push_status);
    if (address >= REG_DESC_STAGE && address < REG_DESC_STAGE + 4)
      return staging[address - REG_DESC_STAGE];
    if (address >= REG_ROUTE && address < REG_ROUTE + COLORS)
      return 32'(route[address - REG_ROUTE]);
    if (address == REG_DROPPED)
      return 32'(dropped);
    if (address >= REG_COLOR_MAP && address < REG_COLOR_MAP + COLORS) begin
      if (!owns_engine[address - REG_COLOR_MAP])
        mask = 32'hFFFF_FFE0;
      return owns_engine[address - REG_COLOR_MAP] ? 32'h100 | 32'(engine_of[address - REG_COLOR_MAP]) : 32'h0;
    end
    if (address >= REG_TASK && address < REG_TASK + TASKS) begin
      if (!task_written[address - REG_TASK])
        mask = 32'hF000_0000;
      return {4'h0, task_priority[address - REG_TASK], task_entry[address - REG_TASK]};
    end
    if (address == REG_FRONT_STATUS || address == REG_READY_LO || address == REG_READY_HI) begin
      mask = 32'h0;
      return 32'h0;
    end
    return 32'h0;
  endfunction

  // register write as the decode applies it
  function automatic void write_register(input int address, input logic [31:0] value);
    if (address >= REG_DESC_STAGE && address < REG_DESC_STAGE + 4)
      staging[address - REG_DESC_STAGE] = value;
    else if (address >= REG_TASK && address < REG_TASK + TASKS)
      write_task(address - REG_TASK, value[27:0]);
    else if (address == REG_DISCARDED)
      discarded = 0;
    else if (address == REG_REFUSED_PUSH)
      refused_push = 0;
    else if (address == REG_REFUSED_LANE)
      refused_lane = 0;
    else if (address == REG_DROPPED)
      dropped = 0;
  endfunction

endmodule
