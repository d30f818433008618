-- one w link from tile a to tile b, and the register port of tile b.
-- both tiles share clk_core. clk_reg ticks at most once every clock_ratio
-- clk_core cycles (14 in the design), because a faster clk_reg lets a
-- stale acknowledge of a request dropped by a register reset answer the
-- next request.
-- a run may assert at most reset_events resets, so that every state
-- after the last one must still drain without help from a reset.

const
  depth: 2;
  tags: 3;
  reset_events: 2;
  host_tags: 2;
  clock_ratio: 2;

type
  credit_count: 0..depth;
  wavelet_tag: 0..tags-1;
  fifo_slot: 0..depth-1;
  request_tag: 0..host_tags-1;
  front_state: enum { front_idle, front_busy, front_answered };

  stage: record
    valid: boolean;
    id: wavelet_tag;
  end;

var
  -- resets
  core_reset_a: boolean;
  core_reset_b: boolean;
  reg_reset_b: boolean;
  tile_reset: boolean;
  resets_used: 0..reset_events;
  core_clocked: boolean;
  reg_clocked: boolean;
  core_cycles: 0..clock_ratio;

  -- transmitter of tile a
  tx_credits: credit_count;
  tx_extra: boolean;
  tx_pin: stage;
  tx_credit_in: boolean;
  next_id: wavelet_tag;

  -- receiver of tile b
  rx_pin: stage;
  fifo: array [fifo_slot] of wavelet_tag;
  fifo_count: credit_count;
  rx_credit_pin: boolean;
  expect_id: wavelet_tag;

  -- register host
  host_req: boolean;
  host_tag: request_tag;

  -- register front end (clk_reg)
  front: front_state;
  cross_req: boolean;
  cross_tag: request_tag;
  ack_sync1: boolean;
  ack_sync2: boolean;
  reg_ack: boolean;
  reg_rdata: request_tag;

  -- register core side (clk_core)
  req_sync1: boolean;
  req_sync2: boolean;
  core_ack: boolean;
  core_rdata: request_tag;

function next_tag(t: wavelet_tag): wavelet_tag;
begin
  if t = tags - 1 then
    return 0;
  end;
  return t + 1;
end;

function in_transit(): credit_count;
var n: 0..depth + 3;
begin
  n := fifo_count;
  if rx_pin.valid then n := n + 1; end;
  if tx_pin.valid then n := n + 1; end;
  assert n <= depth "more wavelets past the numbering point than the fifo holds";
  return n;
end;

function link_total(): 0..depth * 2 + 4;
var n: 0..depth * 2 + 4;
begin
  n := tx_credits + fifo_count;
  if tx_extra then n := n + 1; end;
  if tx_pin.valid then n := n + 1; end;
  if rx_pin.valid then n := n + 1; end;
  if rx_credit_pin then n := n + 1; end;
  if tx_credit_in then n := n + 1; end;
  return n;
end;

procedure clear_link();
begin
  tx_credits := depth;
  tx_extra := false;
  tx_pin.valid := false;
  undefine tx_pin.id;
  tx_credit_in := false;
  next_id := 0;
  rx_pin.valid := false;
  undefine rx_pin.id;
  undefine fifo;
  fifo_count := 0;
  rx_credit_pin := false;
  expect_id := 0;
end;

procedure clear_front_end();
begin
  front := front_idle;
  cross_req := false;
  reg_ack := false;
  undefine reg_rdata;
end;

procedure clear_core_side();
begin
  req_sync1 := false;
  req_sync2 := false;
  core_ack := false;
  undefine core_rdata;
end;

startstate "tile reset released"
begin
  core_reset_a := false;
  core_reset_b := false;
  reg_reset_b := false;
  tile_reset := false;
  resets_used := 0;
  core_clocked := true;
  reg_clocked := true;
  core_cycles := clock_ratio;
  clear_link();
  host_req := false;
  host_tag := 0;
  clear_front_end();
  undefine cross_tag;
  ack_sync1 := true;
  ack_sync2 := true;
  clear_core_side();
end;

-- resets
-- core and register resets of tile b never overlap outside a tile reset,
-- because the overlap is a tile reset of tile b alone. a reset lasts at
-- least one cycle of every clock it reaches.

rule "core reset a asserts"
  !core_reset_a & !tile_reset & resets_used < reset_events
==>
begin
  core_reset_a := true;
  core_clocked := false;
  resets_used := resets_used + 1;
end;

rule "core reset a releases"
  core_reset_a & core_clocked
==>
begin
  core_reset_a := false;
end;

rule "core reset b asserts"
  !core_reset_b & !reg_reset_b & !tile_reset & resets_used < reset_events
==>
begin
  core_reset_b := true;
  core_clocked := false;
  resets_used := resets_used + 1;
end;

rule "core reset b releases"
  core_reset_b & core_clocked
==>
begin
  core_reset_b := false;
end;

rule "register reset b asserts"
  !reg_reset_b & !core_reset_b & !tile_reset & resets_used < reset_events
==>
begin
  reg_reset_b := true;
  reg_clocked := false;
  resets_used := resets_used + 1;
end;

rule "register reset b releases"
  reg_reset_b & reg_clocked
==>
begin
  reg_reset_b := false;
end;

rule "tile reset asserts"
  !tile_reset & resets_used < reset_events
==>
begin
  tile_reset := true;
  core_reset_a := false;
  core_reset_b := false;
  reg_reset_b := false;
  core_clocked := false;
  reg_clocked := false;
  resets_used := resets_used + 1;
end;

rule "tile reset releases"
  tile_reset & core_clocked & reg_clocked
==>
begin
  tile_reset := false;
end;

-- clk_core cycle of both tiles
-- send: the arbiter of tile a has a wavelet for the link.
-- take: the router of tile b can take the fifo head.

ruleset send: boolean; take: boolean do
  rule "core cycle"
  true
  ==>
  var
    reset_a: boolean;
    reset_b: boolean;
    grant: boolean;
    pop: boolean;
    returned: 0..3;
    arriving: stage;
  begin
    reset_a := core_reset_a | tile_reset;
    reset_b := core_reset_b | tile_reset;
    core_clocked := true;
    if core_cycles < clock_ratio then
      core_cycles := core_cycles + 1;
    end;

    if tile_reset then
      clear_link();
      clear_core_side();
    else

      -- transmitter
      -- the pin register drives the link during this cycle, so its wavelet
      -- reaches tile b even when the reset clears the register at this edge.
      -- only the extra stage's wavelet is lost, and it gives its credit back.
      grant := send & !reset_a & tx_credits > 0;
      returned := 0;
      if tx_credit_in then
        returned := returned + 1;
      end;
      if reset_a & tx_extra then
        returned := returned + 1;
      end;
      arriving := tx_pin;
      if reset_a | !tx_extra then
        tx_pin.valid := false;
        undefine tx_pin.id;
      else
        tx_pin.valid := true;
        tx_pin.id := next_id;
        next_id := next_tag(next_id);
      end;
      tx_extra := grant;
      if grant then
        tx_credits := tx_credits - 1 + returned;
      else
        tx_credits := tx_credits + returned;
      end;
      tx_credit_in := rx_credit_pin;

      -- receiver
      -- the fifo keeps its entries through a core reset and pops nothing,
      -- so no credit goes back until the reset ends.
      pop := take & !reset_b & fifo_count > 0;
      if pop then
        assert fifo[0] = expect_id "wavelet lost or duplicated";
        expect_id := next_tag(expect_id);
        for i: fifo_slot do
          if i < fifo_count - 1 then
            fifo[i] := fifo[i + 1];
          end;
        end;
        undefine fifo[fifo_count - 1];
        fifo_count := fifo_count - 1;
      end;
      rx_credit_pin := pop;
      if rx_pin.valid then
        assert fifo_count < depth "receive fifo overflow";
        fifo[fifo_count] := rx_pin.id;
        fifo_count := fifo_count + 1;
      end;
      rx_pin := arriving;

      -- register core side
      -- the request falling clears the acknowledge, also in a core reset.
      -- an open request waits until the core reset ends.
      if !req_sync2 then
        core_ack := false;
        undefine core_rdata;
      elsif !core_ack & !reset_b then
        core_ack := true;
        core_rdata := cross_tag;
      end;
      req_sync2 := req_sync1;
      req_sync1 := cross_req;
    end;
  end;
end;

-- clk_reg cycle of the register front end

rule "register cycle"
  core_cycles = clock_ratio
==>
begin
  reg_clocked := true;
  core_cycles := 0;

  -- the acknowledge synchronizer is set by the reset, so that the front end
  -- waits for a low that was sampled after the reset began.
  if reg_reset_b | tile_reset then
    clear_front_end();
    ack_sync1 := true;
    ack_sync2 := true;
  else
    switch front
    case front_idle:
      if host_req & !reg_ack & !ack_sync2 then
        cross_req := true;
        cross_tag := host_tag;
        front := front_busy;
      end;
    case front_busy:
      if ack_sync2 then
        reg_rdata := core_rdata;
        reg_ack := true;
        cross_req := false;
        front := front_answered;
      end;
    case front_answered:
      if !host_req then
        reg_ack := false;
        undefine reg_rdata;
        front := front_idle;
      end;
    end;
    ack_sync2 := ack_sync1;
    ack_sync1 := core_ack;
  end;
end;

-- register host

rule "host raises request"
  !host_req & !reg_ack
==>
begin
  host_req := true;
  if host_tag = host_tags - 1 then
    host_tag := 0;
  else
    host_tag := host_tag + 1;
  end;
end;

rule "host takes acknowledge"
  host_req & reg_ack
==>
begin
  assert reg_rdata = host_tag "register data of another request";
  host_req := false;
end;

-- properties

invariant "credit conservation"
  link_total() = depth;

invariant "no wavelet lost or duplicated"
  (next_id + tags - expect_id) % tags = in_transit();

liveness "link drains and register port goes idle"
  !core_reset_a & !core_reset_b & !reg_reset_b & !tile_reset
  & tx_credits = depth & fifo_count = 0 & !rx_pin.valid & !tx_pin.valid
  & !host_req & !reg_ack & !core_ack & !cross_req;
