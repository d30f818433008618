module task_trigger (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            core_reset_early,
  input  logic            scan_en,
  input  logic [1:0]      fw_done,
  input  logic [1:0][5:0] fw_done_task,
  input  logic            out_done,
  input  logic [5:0]      out_done_task,
  input  logic            task_request,
  input  logic            task_write,
  input  logic [5:0]      task_address,
  input  logic [27:0]     task_write_data,
  output logic            task_grant,
  output logic            task_read_valid,
  output logic [27:0]     task_read_data,
  output logic [63:0]     ready_mask,
  output logic            core_task_valid,
  input  logic            core_task_ready,
  output logic [5:0]      core_task_id,
  output logic [23:0]     core_task_entry
);

  function automatic logic right_wins(
    input logic       left_valid,
    input logic [3:0] left_priority,
    input logic       right_valid,
    input logic [3:0] right_priority
  );
    return right_valid & (~left_valid | (right_priority > left_priority));
  endfunction

  // completion marks
  logic [2:0]      mark_valid;
  logic [2:0][5:0] mark_task;
  logic [63:0]     mark_set;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= {out_done, fw_done};
    end
  end

  always_ff @(posedge clk) begin
    mark_task <= {out_done_task, fw_done_task};
  end

  always_comb begin
    mark_set = '0;
    for (int mark = 0; mark < 3; mark++) begin
      if (mark_valid[mark]) begin
        mark_set[mark_task[mark]] = 1'b1;
      end
    end
  end

  // ready mask
  logic        accepted;
  logic [5:0]  accepted_task;
  logic [63:0] accept_clear;

  always_comb begin
    accept_clear = '0;
    accept_clear[accepted_task] = accepted;
  end

  // a mark in the cycle of the clear wins
  logic mask_enable;
  logic mask_clk;

  assign mask_enable = (|mark_valid) | accepted | core_reset;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (core_reset) begin
      ready_mask <= '0;
    end else begin
      ready_mask <= (ready_mask & ~accept_clear) | mark_set;
    end
  end

  // priority copy
  logic            priority_write;
  logic [5:0]      priority_address;
  logic [3:0]      priority_data;
  logic            priority_gate_enable;
  logic            priority_clk;
  logic [63:0][3:0] task_priority;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      priority_write <= 1'b0;
    end else begin
      priority_write <= task_grant & task_write;
    end
  end

  always_ff @(posedge clk) begin
    priority_address <= task_address;
    priority_data <= task_write_data[27:24];
  end

  assign priority_gate_enable = priority_write | core_reset;

  clock_gate u_priority_gate (
    .clk         (clk),
    .enable      (priority_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (priority_clk)
  );

  // like the macro, the copy keeps its contents through every reset
  always_ff @(posedge priority_clk) begin
    if (priority_write) begin
      task_priority[priority_address] <= priority_data;
    end
  end

  // selection tree, first stage: 64 to 16
  logic [31:0]      level1_valid;
  logic [31:0][3:0] level1_priority;
  logic [31:0]      level1_index;
  logic [15:0]      level2_valid;
  logic [15:0][3:0] level2_priority;
  logic [15:0][1:0] level2_index;

  for (genvar node = 0; node < 32; node++) begin : g_level1
    assign level1_index[node] = right_wins(ready_mask[2*node], task_priority[2*node],
                                           ready_mask[2*node+1], task_priority[2*node+1]);
    assign level1_valid[node] = ready_mask[2*node] | ready_mask[2*node+1];
    assign level1_priority[node] = level1_index[node] ? task_priority[2*node+1] : task_priority[2*node];
  end

  for (genvar node = 0; node < 16; node++) begin : g_level2
    logic take_right;
    assign take_right = right_wins(level1_valid[2*node], level1_priority[2*node],
                                   level1_valid[2*node+1], level1_priority[2*node+1]);
    assign level2_valid[node] = level1_valid[2*node] | level1_valid[2*node+1];
    assign level2_priority[node] = take_right ? level1_priority[2*node+1] : level1_priority[2*node];
    assign level2_index[node] = take_right ? {1'b1, level1_index[2*node+1]} : {1'b0, level1_index[2*node]};
  end

  logic [15:0]      stage1_valid;
  logic [15:0][3:0] stage1_priority;
  logic [15:0][1:0] stage1_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= '0;
    end else begin
      stage1_valid <= level2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_priority <= level2_priority;
    stage1_index <= level2_index;
  end

  // second stage: 16 to 4
  logic [7:0]      level3_valid;
  logic [7:0][3:0] level3_priority;
  logic [7:0][2:0] level3_index;
  logic [3:0]      level4_valid;
  logic [3:0][3:0] level4_priority;
  logic [3:0][3:0] level4_index;

  for (genvar node = 0; node < 8; node++) begin : g_level3
    logic take_right;
    assign take_right = right_wins(stage1_valid[2*node], stage1_priority[2*node],
                                   stage1_valid[2*node+1], stage1_priority[2*node+1]);
    assign level3_valid[node] = stage1_valid[2*node] | stage1_valid[2*node+1];
    assign level3_priority[node] = take_right ? stage1_priority[2*node+1] : stage1_priority[2*node];
    assign level3_index[node] = take_right ? {1'b1, stage1_index[2*node+1]} : {1'b0, stage1_index[2*node]};
  end

  for (genvar node = 0; node < 4; node++) begin : g_level4
    logic take_right;
    assign take_right = right_wins(level3_valid[2*node], level3_priority[2*node],
                                   level3_valid[2*node+1], level3_priority[2*node+1]);
    assign level4_valid[node] = level3_valid[2*node] | level3_valid[2*node+1];
    assign level4_priority[node] = take_right ? level3_priority[2*node+1] : level3_priority[2*node];
    assign level4_index[node] = take_right ? {1'b1, level3_index[2*node+1]} : {1'b0, level3_index[2*node]};
  end

  logic [3:0]      stage2_valid;
  logic [3:0][3:0] stage2_priority;
  logic [3:0][3:0] stage2_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= '0;
    end else begin
      stage2_valid <= level4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_priority <= level4_priority;
    stage2_index <= level4_index;
  end

  // third stage: 4 to 1
  logic [1:0]      level5_valid;
  logic [1:0][3:0] level5_priority;
  logic [1:0][4:0] level5_index;
  logic            level6_take_right;
  logic            winner_valid;
  logic [3:0]      winner_priority;
  logic [5:0]      winner_task;

  for (genvar node = 0; node < 2; node++) begin : g_level5
    logic take_right;
    assign take_right = right_wins(stage2_valid[2*node], stage2_priority[2*node],
                                   stage2_valid[2*node+1], stage2_priority[2*node+1]);
    assign level5_valid[node] = stage2_valid[2*node] | stage2_valid[2*node+1];
    assign level5_priority[node] = take_right ? stage2_priority[2*node+1] : stage2_priority[2*node];
    assign level5_index[node] = take_right ? {1'b1, stage2_index[2*node+1]} : {1'b0, stage2_index[2*node]};
  end

  assign level6_take_right = right_wins(level5_valid[0], level5_priority[0], level5_valid[1], level5_priority[1]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= |level5_valid;
    end
  end

  always_ff @(posedge clk) begin
    winner_priority <= level6_take_right ? level5_priority[1] : level5_priority[0];
    winner_task <= level6_take_right ? {1'b1, level5_index[1]} : {1'b0, level5_index[0]};
  end

  // offer control
  logic       lookup_issue;
  logic       lookup_valid;
  logic [5:0] lookup_task;
  logic [3:0] lookup_priority;
  logic       candidate_valid;
  logic       candidate_load;
  logic [5:0] candidate_task;
  logic [3:0] candidate_priority;
  logic [3:0] offer_priority;
  logic [2:0] settle;
  logic       settling;
  logic       winner_better;

  // the clear reaches the mask a cycle after the acceptance and the winner
  // follows the mask three cycles later, so the winner is ignored for four cycles
  assign settling = accepted | (|settle);
  assign winner_better = winner_valid
                       & (~core_task_valid
                          | (winner_priority > offer_priority)
                          | ((winner_priority == offer_priority) & (winner_task < core_task_id)));
  assign lookup_issue = winner_better & ~lookup_valid & ~candidate_valid & ~settling & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      accepted <= 1'b0;
      settle <= '0;
      lookup_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      accepted <= core_task_valid & core_task_ready;
      settle <= {settle[1:0], accepted};
      lookup_valid <= lookup_issue;
      candidate_valid <= lookup_valid & ~accepted;
    end
  end

  always_ff @(posedge clk) begin
    accepted_task <= core_task_id;
    lookup_task <= winner_task;
    lookup_priority <= winner_priority;
    candidate_task <= lookup_task;
    candidate_priority <= lookup_priority;
  end

  // task table port: the offer lookup has the macro first, the register access waits
  logic        table_access;
  logic        table_write;
  logic [5:0]  table_address;
  logic [27:0] table_read_word;
  logic [27:0] table_read_data;
  logic        register_read;

  assign task_grant = task_request & ~lookup_issue;
  assign table_access = lookup_issue | task_request;
  assign table_write = task_write & ~lookup_issue;
  assign table_address = lookup_issue ? winner_task : task_address;

  sram_64x28 u_task_table (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .access     (table_access),
    .write      (table_write),
    .address    (table_address),
    .write_data (task_write_data),
    .read_data  (table_read_word)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      register_read <= 1'b0;
      task_read_valid <= 1'b0;
    end else begin
      register_read <= task_grant & ~task_write;
      task_read_valid <= register_read;
    end
  end

  logic table_enable;
  logic table_clk;

  assign table_enable = lookup_valid | register_read | core_reset;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (lookup_valid || register_read) begin
      table_read_data <= table_read_word;
    end
  end

  assign task_read_data = table_read_data;

  // task start port, identifier and entry always load together
  assign candidate_load = candidate_valid & ~accepted;

  // core_task_ready reaches the valid flop through one gate, not through a port
  // register, because a registered ready would let the core take an offer twice.
  // valid drops with the early reset, so no offer is taken in the first reset cycle.

  always_ff @(posedge clk) begin
    if (core_reset || core_reset_early) begin
      core_task_valid <= 1'b0;
    end else if (candidate_load && !core_task_valid) begin
      core_task_valid <= 1'b1;
    end else if (core_task_ready) begin
      core_task_valid <= 1'b0;
    end
  end

  // on an acceptance the replacement still loads, but with valid low it is
  // never seen, and its task stays ready for the next selection
  logic offer_enable;
  logic offer_clk;

  assign offer_enable = candidate_load | core_reset;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_enable),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (core_reset) begin
      core_task_id <= '0;
      core_task_entry <= '0;
      offer_priority <= '0;
    end else if (candidate_load) begin
      core_task_id <= candidate_task;
      core_task_entry <= table_read_data[23:0];
      offer_priority <= candidate_priority;
    end
  end

endmodule
