module hub (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              core_reset_early,
  input  logic              scan_en,

  input  logic              core_ld0_valid,
  output logic              core_ld0_ready,
  input  logic [12:0]       core_ld0_addr,
  input  logic              core_ld1_valid,
  output logic              core_ld1_ready,
  input  logic [12:0]       core_ld1_addr,
  input  logic              core_st_valid,
  output logic              core_st_ready,
  input  logic [12:0]       core_st_addr,
  input  logic [63:0]       core_st_data,

  input  logic [1:0]        fw_valid,
  output logic [1:0]        fw_ready,
  input  logic [1:0][12:0]  fw_addr,
  input  logic [1:0][31:0]  fw_data,
  input  logic [1:0]        fw_last,
  input  logic [1:0][5:0]   fw_task,
  output logic [1:0]        fw_done,
  output logic [1:0][5:0]   fw_done_task,

  input  logic              fr_valid,
  output logic              fr_ready,
  input  logic [12:0]       fr_addr,
  output logic              fr_rvalid,
  output logic [31:0]       fr_rdata,

  output logic [8:0][7:0]   launch_row,
  output logic [3:0][31:0]  launch_data,
  output logic [31:0][3:0]  grant_index,

  input  logic [4:0][31:0]  return_data,
  output logic [3:0]        half_valid,
  output logic [3:0][31:0]  half_data
);

  localparam int LANES = 9;
  localparam logic [8:0] HIGH_HALF = 9'b000101010;

  logic [1:0]        load_push;
  logic              store_push;
  logic              bundle_push;
  logic [8:0]        push;
  logic [8:0][12:0]  entry_word;
  logic [8:0][39:0]  entry_location;

  logic [8:0]        head_valid;
  logic [8:0][39:0]  head_location;
  logic [5:0][2:0]   head_tag;
  logic [5:0]        second_valid;
  logic [5:0][2:0]   second_tag;
  logic [3:0][31:0]  head_data;
  logic [1:0]        head_last;
  logic [1:0][5:0]   head_task;
  logic [8:0]        space_next;
  logic [2:0]        second_valid_unused;
  logic [2:0]        second_key_unused;

  logic [2:0]        next_tag;
  logic [2:0]        oldest_tag;
  logic [2:0]        oldest_following;
  logic [5:0][2:0]   stay_tag;
  logic [5:0][2:0]   follow_tag;
  logic [5:0]        stay_now;
  logic [5:0]        stay_later;
  logic [5:0]        follow_later;
  logic [5:0]        current;
  logic [5:0]        current_next;
  logic              complete;

  logic [31:0]       load_waiting;
  logic [31:0][8:0]  bank_request;
  logic [31:0][8:0]  bank_grant;
  logic [8:0]        granted;

  logic [4:0]        read_granted;
  logic [4:0]        read_launched;
  logic [4:0]        read_sampled;
  logic [4:0]        read_banked;
  logic [4:0]        return_valid;
  logic [4:0][31:0]  return_hold;

  // lane entry
  assign load_push[0] = core_ld0_valid & core_ld0_ready;
  assign load_push[1] = core_ld1_valid & core_ld1_ready;
  assign store_push = core_st_valid & core_st_ready;
  assign bundle_push = load_push[0] | load_push[1] | store_push;

  assign push[0] = load_push[0];
  assign push[1] = load_push[0];
  assign push[2] = load_push[1];
  assign push[3] = load_push[1];
  assign push[4] = store_push;
  assign push[5] = store_push;
  assign push[6] = fw_valid[0] & fw_ready[0];
  assign push[7] = fw_valid[1] & fw_ready[1];
  assign push[8] = fr_valid & fr_ready;

  assign entry_word[0] = core_ld0_addr;
  assign entry_word[1] = core_ld0_addr;
  assign entry_word[2] = core_ld1_addr;
  assign entry_word[3] = core_ld1_addr;
  assign entry_word[4] = core_st_addr;
  assign entry_word[5] = core_st_addr;
  assign entry_word[6] = fw_addr[0];
  assign entry_word[7] = fw_addr[1];
  assign entry_word[8] = fr_addr;

  // Row and one-hot bank. The high half of a core access takes the bank after the low half's by a rotation,
  // and keeps the low half's row. Its row is incremented at launch when its bank is 0 (wrap at word 8191).
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry_location[lane] = {entry_word[lane][12:5], 32'd1 << entry_word[lane][4:0]};
    end
    for (int lane = 1; lane < 6; lane += 2) begin
      entry_location[lane][31:0] = {entry_location[lane][30:0], entry_location[lane][31]};
    end
  end

  // lane queues
  for (genvar lane = 0; lane < 4; lane++) begin : g_load_lane
    logic [42:0] head_entry;

    lane_queue #(
      .WIDTH     (43),
      .KEY_WIDTH (3)
    ) u_queue (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .push         (push[lane]),
      .push_data    ({entry_location[lane], next_tag}),
      .pop          (granted[lane]),
      .head_valid   (head_valid[lane]),
      .head_data    (head_entry),
      .second_valid (second_valid[lane]),
      .second_key   (second_tag[lane]),
      .space_next   (space_next[lane])
    );

    assign head_location[lane] = head_entry[42:3];
    assign head_tag[lane] = head_entry[2:0];
  end

  for (genvar half = 0; half < 2; half++) begin : g_store_lane
    logic [74:0] head_entry;

    lane_queue #(
      .WIDTH     (75),
      .KEY_WIDTH (3)
    ) u_queue (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .push         (push[4 + half]),
      .push_data    ({core_st_data[32 * half +: 32], entry_location[4 + half], next_tag}),
      .pop          (granted[4 + half]),
      .head_valid   (head_valid[4 + half]),
      .head_data    (head_entry),
      .second_valid (second_valid[4 + half]),
      .second_key   (second_tag[4 + half]),
      .space_next   (space_next[4 + half])
    );

    assign head_data[half] = head_entry[74:43];
    assign head_location[4 + half] = head_entry[42:3];
    assign head_tag[4 + half] = head_entry[2:0];
  end

  for (genvar port = 0; port < 2; port++) begin : g_write_lane
    logic [78:0] head_entry;

    lane_queue #(
      .WIDTH     (79),
      .KEY_WIDTH (1)
    ) u_queue (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .push         (push[6 + port]),
      .push_data    ({fw_task[port], fw_last[port], fw_data[port], entry_location[6 + port]}),
      .pop          (granted[6 + port]),
      .head_valid   (head_valid[6 + port]),
      .head_data    (head_entry),
      .second_valid (second_valid_unused[port]),
      .second_key   (second_key_unused[port]),
      .space_next   (space_next[6 + port])
    );

    assign head_task[port] = head_entry[78:73];
    assign head_last[port] = head_entry[72];
    assign head_data[2 + port] = head_entry[71:40];
    assign head_location[6 + port] = head_entry[39:0];
  end

  lane_queue #(
    .WIDTH     (40),
    .KEY_WIDTH (1)
  ) u_read_queue (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .push         (push[8]),
    .push_data    (entry_location[8]),
    .pop          (granted[8]),
    .head_valid   (head_valid[8]),
    .head_data    (head_location[8]),
    .second_valid (second_valid_unused[2]),
    .second_key   (second_key_unused[2]),
    .space_next   (space_next[8])
  );

  // Readies from registers. They take the reset one cycle ahead of the lanes and release with them, so no
  // transfer is taken in the first reset cycle, when the lanes clear.
  always_ff @(posedge clk) begin
    if (core_reset || core_reset_early) begin
      core_ld0_ready <= 1'b0;
      core_ld1_ready <= 1'b0;
      core_st_ready <= 1'b0;
      fw_ready <= 2'b00;
      fr_ready <= 1'b0;
    end else begin
      core_ld0_ready <= space_next[0] & space_next[1];
      core_ld1_ready <= space_next[2] & space_next[3];
      core_st_ready <= space_next[4] & space_next[5];
      fw_ready <= space_next[7:6];
      fr_ready <= space_next[8];
    end
  end

  // Bundle order. Every accepted bundle takes next_tag, and oldest_tag names the oldest bundle with a half not
  // yet granted. A core lane is current when its head carries oldest_tag, and only current lanes request. At
  // most six bundles are open (two per core port), so three tag bits never alias. The tag compares for the head
  // that stays and for the entry that follows a pop are made ahead of the grants, which select among them late.
  assign oldest_following = oldest_tag + 3'd1;
  assign complete = (|current) & ~|(current & ~granted[5:0]);

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      stay_tag[lane] = head_valid[lane] ? head_tag[lane] : next_tag;
      follow_tag[lane] = second_valid[lane] ? second_tag[lane] : next_tag;
      stay_now[lane] = (head_valid[lane] | push[lane]) & (stay_tag[lane] == oldest_tag);
      stay_later[lane] = (head_valid[lane] | push[lane]) & (stay_tag[lane] == oldest_following);
      follow_later[lane] = (second_valid[lane] | push[lane]) & (follow_tag[lane] == oldest_following);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      if (granted[lane]) begin
        current_next[lane] = complete & follow_later[lane];
      end else if (complete) begin
        current_next[lane] = stay_later[lane];
      end else begin
        current_next[lane] = stay_now[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_tag <= 3'd0;
      oldest_tag <= 3'd0;
      current <= 6'd0;
    end else begin
      next_tag <= next_tag + {2'd0, bundle_push};
      oldest_tag <= oldest_tag + {2'd0, complete};
      current <= current_next;
    end
  end

  // Requests. A store half does not request a bank at which a load half of its own bundle still waits, so a
  // load sees the old word. This holds for any word of that bank: the two halves serialize there anyway.
  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      load_waiting[bank] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        load_waiting[bank] = load_waiting[bank] | (current[lane] & head_location[lane][bank]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        bank_request[bank][lane] = current[lane] & head_location[lane][bank];
      end
      for (int lane = 4; lane < 6; lane++) begin
        bank_request[bank][lane] = current[lane] & head_location[lane][bank] & ~load_waiting[bank];
      end
      for (int lane = 6; lane < LANES; lane++) begin
        bank_request[bank][lane] = head_valid[lane] & head_location[lane][bank];
      end
    end
  end

  // bank arbiters
  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    bank_arbiter u_arbiter (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .request     (bank_request[bank]),
      .grant       (bank_grant[bank]),
      .grant_index (grant_index[bank])
    );
  end

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < 32; bank++) begin
      granted = granted | bank_grant[bank];
    end
  end

  // completion of a stream's last write, in the cycle of its grant
  assign fw_done = granted[7:6] & head_last;
  assign fw_done_task = head_task;

  // launch registers, valid through the grant index of each bank
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      launch_row[lane] <= head_location[lane][39:32] + {7'd0, HIGH_HALF[lane] & head_location[lane][0]};
    end
    launch_data <= head_data;
  end

  // read returns: lanes 0 to 3 and lane 8
  assign read_granted = {granted[8], granted[3:0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_launched <= 5'd0;
      read_sampled <= 5'd0;
      read_banked <= 5'd0;
      return_valid <= 5'd0;
    end else begin
      read_launched <= read_granted;
      read_sampled <= read_launched;
      read_banked <= read_sampled;
      return_valid <= read_banked;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 5; lane++) begin
      if (read_banked[lane]) begin
        return_hold[lane] <= return_data[lane];
      end
    end
  end

  assign half_valid = return_valid[3:0];
  assign half_data = return_hold[3:0];
  assign fr_rvalid = return_valid[4];
  assign fr_rdata = return_hold[4];

endmodule
