-- local store hub with two banks, one rule per clk_core cycle.
-- bank = word mod 2. core loads and the store use words 0 to 2, so a 64-bit
-- access at word 1 takes word 2 as its high half. fabric writes use word 4
-- (lane 6, bank 0) and word 3 (lane 7, bank 1), the fabric read word 3.
-- a run accepts at most bundles core bundles, writes per fabric write lane
-- and reads fabric reads. every cycle with a request queued must grant one,
-- so a run drains within as many cycles as it has requests.
-- the sram access is taken at the grant. every lane reaches the banks
-- through the same launch register and bank pipeline, so the order of
-- accesses at one bank is the order of its grants.

const
  lanes: 9;
  queue_depth: 2;
  bundles: 2;
  writes: 1;
  reads: 1;

type
  lane: 0..lanes-1;
  core_lane: 0..5;
  bank: 0..1;
  word: 0..4;
  core_word: 0..2;
  bit: 0..1;
  queue_slot: 0..queue_depth-1;
  occupancy: 0..queue_depth;
  bundle_slot: 0..bundles-1;

  entry: record
    address: word;
    data: bit;
    last: boolean;
  end;

  half_set: array [core_lane] of boolean;

  lane_queue: record
    count: occupancy;
    slot: array [queue_slot] of entry;
  end;

var
  queue: array [lane] of lane_queue;
  pointer: array [bank] of lane;
  memory: array [core_word] of bit;

  -- ready registers of the ports
  load_ready: array [0..1] of boolean;
  store_ready: boolean;
  write_ready: array [0..1] of boolean;
  read_ready: boolean;

  -- halves of each accepted bundle still to be granted, oldest first
  pending: array [bundle_slot] of half_set;
  pending_count: 0..bundles;

  -- task trigger side of the fabric write lanes
  task_ready: array [0..1] of boolean;

  -- budgets and checking state
  bundles_left: 0..bundles;
  writes_left: array [0..1] of 0..writes;
  reads_left: 0..reads;
  reference: array [core_word] of bit;
  last_granted: array [0..1] of 0..writes;

function bank_of(w: word): bank;
begin
  return w % 2;
end;

function is_load(l: lane): boolean;
begin
  return l <= 3;
end;

function in_oldest_bundle(l: lane): boolean;
begin
  return pending_count > 0 & pending[0][l];
end;

-- a store half waits while a load half of its own bundle to the same word
-- is still queued.
function store_blocked(l: lane): boolean;
begin
  for k: 0..3 do
    if pending[0][k] & queue[k].slot[0].address = queue[l].slot[0].address then
      return true;
    end;
  end;
  return false;
end;

function eligible(l: lane; b: bank): boolean;
begin
  if queue[l].count = 0 then
    return false;
  end;
  if bank_of(queue[l].slot[0].address) != b then
    return false;
  end;
  if l <= 5 then
    if !in_oldest_bundle(l) then
      return false;
    end;
    if l >= 4 & store_blocked(l) then
      return false;
    end;
  end;
  return true;
end;

procedure push(l: lane; address: word; data: bit; last: boolean);
begin
  assert queue[l].count < queue_depth "lane queue overflow";
  queue[l].slot[queue[l].count].address := address;
  queue[l].slot[queue[l].count].data := data;
  queue[l].slot[queue[l].count].last := last;
  queue[l].count := queue[l].count + 1;
end;

procedure pop(l: lane);
begin
  if queue[l].count = 2 then
    queue[l].slot[0] := queue[l].slot[1];
  end;
  undefine queue[l].slot[queue[l].count - 1];
  queue[l].count := queue[l].count - 1;
end;

procedure accept_load(port: 0..1; address: core_word; var halves: half_set);
begin
  -- a load sees every earlier bundle but not its own store
  push(port * 2, address, reference[address], false);
  push(port * 2 + 1, address + 1, reference[address + 1], false);
  halves[port * 2] := true;
  halves[port * 2 + 1] := true;
end;

startstate "reset"
begin
  for l: lane do
    queue[l].count := 0;
    undefine queue[l].slot;
  end;
  for b: bank do
    pointer[b] := 0;
  end;
  for w: core_word do
    memory[w] := 0;
    reference[w] := 0;
  end;
  for p: 0..1 do
    load_ready[p] := true;
    write_ready[p] := true;
    task_ready[p] := false;
    writes_left[p] := writes;
    last_granted[p] := 0;
  end;
  store_ready := true;
  read_ready := true;
  undefine pending;
  pending_count := 0;
  bundles_left := bundles;
  reads_left := reads;
end;

-- choices per cycle
-- load p: 0 idle, 1 word 0, 2 word 1.
-- store: 0 idle, else word (store - 1) / 2 and data (store - 1) % 2 in both halves.
-- write l: 0 idle, 1 write, 2 write marked last.

ruleset load0: 0..2; load1: 0..2; store: 0..4; write0: 0..2; write1: 0..2; read: 0..1 do
  rule "cycle"
    (load0 = 0 | load_ready[0]) & (load1 = 0 | load_ready[1]) & (store = 0 | store_ready)
    & (load0 + load1 + store = 0 | bundles_left > 0)
    & (write0 = 0 | (write_ready[0] & writes_left[0] > 0))
    & (write1 = 0 | (write_ready[1] & writes_left[1] > 0))
    & (read = 0 | (read_ready & reads_left > 0))
  ==>
  var
    grant: array [bank] of 0..lanes;
    granted: array [lane] of boolean;
    halves: half_set;
    any_head: boolean;
    l: lane;
    store_word: core_word;
  begin

    -- bank arbitration on the heads at the start of the cycle
    for b: bank do
      grant[b] := lanes;
      for k: 0..lanes-1 do
        l := (pointer[b] + k) % lanes;
        if grant[b] = lanes & eligible(l, b) then
          grant[b] := l;
        end;
      end;
    end;

    -- grants: sram access, trigger, bundle bookkeeping
    for l2: lane do
      granted[l2] := false;
    end;
    for p: 0..1 do
      task_ready[p] := false;
    end;
    for b: bank do
      if grant[b] != lanes then
        l := grant[b];
        assert !granted[l] "lane granted twice";
        granted[l] := true;
        pointer[b] := (l + 1) % lanes;
        if l <= 3 then
          assert memory[queue[l].slot[0].address] = queue[l].slot[0].data "load returns wrong data";
        elsif l <= 5 then
          memory[queue[l].slot[0].address] := queue[l].slot[0].data;
        elsif l <= 7 then
          if queue[l].slot[0].last then
            task_ready[l - 6] := true;
            last_granted[l - 6] := last_granted[l - 6] + 1;
          end;
        end;
      end;
    end;

    -- no half of a later bundle before every half of the earlier one
    for l2: core_lane do
      if granted[l2] then
        assert pending[0][l2] "half of a later bundle granted first";
        pending[0][l2] := false;
      end;
    end;
    if pending_count > 0 then
      if forall k: core_lane do !pending[0][k] end then
        for s: bundle_slot do
          if s < pending_count - 1 then
            pending[s] := pending[s + 1];
          end;
        end;
        undefine pending[pending_count - 1];
        pending_count := pending_count - 1;
      end;
    end;

    any_head := exists l2: lane do queue[l2].count > 0 end;
    assert !any_head | exists b: bank do grant[b] != lanes end "no grant with requests queued";

    for l2: lane do
      if granted[l2] then
        pop(l2);
      end;
    end;

    -- capture of this cycle's requests
    for k: core_lane do
      halves[k] := false;
    end;
    if load0 > 0 then
      accept_load(0, load0 - 1, halves);
    end;
    if load1 > 0 then
      accept_load(1, load1 - 1, halves);
    end;
    if store > 0 then
      store_word := (store - 1) / 2;
      push(4, store_word, (store - 1) % 2, false);
      push(5, store_word + 1, (store - 1) % 2, false);
      reference[store_word] := (store - 1) % 2;
      reference[store_word + 1] := (store - 1) % 2;
      halves[4] := true;
      halves[5] := true;
    end;
    if load0 + load1 + store > 0 then
      pending[pending_count] := halves;
      pending_count := pending_count + 1;
      bundles_left := bundles_left - 1;
    end;
    if write0 > 0 then
      push(6, 4, 0, write0 = 2);
      writes_left[0] := writes_left[0] - 1;
    end;
    if write1 > 0 then
      push(7, 3, 0, write1 = 2);
      writes_left[1] := writes_left[1] - 1;
    end;
    if read > 0 then
      push(8, 3, 0, false);
      reads_left := reads_left - 1;
    end;

    -- ready registers
    load_ready[0] := queue[0].count < queue_depth & queue[1].count < queue_depth;
    load_ready[1] := queue[2].count < queue_depth & queue[3].count < queue_depth;
    store_ready := queue[4].count < queue_depth & queue[5].count < queue_depth;
    write_ready[0] := queue[6].count < queue_depth;
    write_ready[1] := queue[7].count < queue_depth;
    read_ready := queue[8].count < queue_depth;
  end;
end;

-- properties

invariant "every accepted half is queued or granted once"
  pending_count = 0
  | forall l: core_lane do
      (exists s: bundle_slot do s < pending_count & pending[s][l] end) -> queue[l].count > 0
    end;

invariant "task ready only after its last write was granted"
  forall p: 0..1 do
    task_ready[p] -> last_granted[p] > 0
  end;

invariant "finished run leaves nothing queued"
  (bundles_left = 0 & writes_left[0] = 0 & writes_left[1] = 0 & reads_left = 0
   & forall l: lane do queue[l].count = 0 end)
  -> pending_count = 0;
