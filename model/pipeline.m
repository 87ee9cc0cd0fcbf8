const
  PORTS: 2;
  BANKS: 2;                -- bank b sits in group b, and DMA half h goes to bank h
  DMA_POSITION: 2;         -- round-robin position of the DMA requester
  RANK_LIMIT: 4;
  WAIT_LIMIT: 6;
  FIXED_OWNER_BANKS: 1;    -- bank 0 stays with the task, bank 1 changes hands

  -- Set to false to look ownership up in the table at every arbitration
  -- instead of sampling it at acceptance.
  SAMPLE_AT_ACCEPT: true;

  -- Set to true to hold a DMA write beat until both halves win in one cycle.
  WHOLE_BEAT: false;

  -- Set to true for the run with both DMA lanes. The ports are then cut down
  -- (the second port idles and the first never reads bank 0). Otherwise the
  -- movers offer write beats only.
  DMA_READS: false;

  -- Set to false to keep the slot names that the pointers give, at four to
  -- eight times the states.
  RENAME_SLOTS: true;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  slot_t: 0..1;
  dma_t: 0..1;             -- WRITE_LANE, READ_LANE
  data_t: 0..3;            -- port p writes p+1, DMA writes 3
  rank_t: 0..RANK_LIMIT-1;
  count_t: 0..RANK_LIMIT;
  wait_t: 0..WAIT_LIMIT;
  pointer_t: 0..DMA_POSITION;
  who_t: 0..4;             -- ports, then DMA_WRITE, DMA_READ, NOBODY

  -- PORT QUEUE
  request_t: record
    valid: boolean;
    write: boolean;
    bank: bank_t;
    owned: boolean;        -- ownership sampled at acceptance
    owned_then: boolean;   -- checking only
    rank: rank_t;          -- requests of this port still ahead of it
  end;

  port_queue_t: record
    slot: array [slot_t] of request_t;
    write_pointer: slot_t;
    head: slot_t;
    ready: boolean;
  end;

  -- DMA ISSUE LANE
  beat_t: record
    valid: boolean;
    rank: rank_t;          -- beats of this half still ahead of it
  end;

  half_queue_t: record
    slot: array [slot_t] of beat_t;
    head: slot_t;
  end;

  ranks_t: array [half_t] of rank_t;
  counts_t: array [half_t] of count_t;
  flags_t: array [half_t] of boolean;

  dma_queue_t: record
    skid_valid: boolean;
    skid_rank: ranks_t;
    write_pointer: slot_t; -- shared by both halves
    half: array [half_t] of half_queue_t;
    ready: boolean;
  end;

  -- SPINE STAGE AND GROUP LANE REGISTERS
  copy_t: record
    valid: boolean;
    write: boolean;
    bank: bank_t;
    expect: data_t;        -- bank value at the replica grant of a read
  end;

  dma_copy_t: record
    valid: boolean;
    expect: data_t;
  end;

  stage_t: record
    lane: array [port_t] of copy_t;
    dma_write: flags_t;
    dma_read: array [half_t] of dma_copy_t;
    grant: array [bank_t] of who_t;   -- replica grant on these requests, checking only
  end;

  -- ARBITERS
  arbiter_t: record
    pointer: pointer_t;
    flag: boolean;         -- true gives the DMA read lane the next shared grant
  end;

  wish_t: record
    lane: array [port_t] of boolean;
    dma_write: boolean;
    dma_read: boolean;
  end;

var
  core_ready: boolean;
  owner: array [bank_t] of boolean;

  -- HUB
  port: array [port_t] of port_queue_t;
  dma: array [dma_t] of dma_queue_t;
  write_stall: wait_t;     -- cycles without a write half granted while one waits
  replica: array [bank_t] of arbiter_t;

  -- SPINE AND GROUPS
  spine: stage_t;
  lanes: stage_t;          -- group lane registers
  group: array [bank_t] of arbiter_t;
  memory: array [bank_t] of data_t;

  -- CHECKING
  shadow: array [bank_t] of data_t;    -- after every replica grant so far
  landing: array [bank_t] of data_t;   -- the same without the grants now in the spine stage
  unserved: array [port_t] of count_t;
  dma_unserved: array [dma_t] of counts_t;

const
  DMA_WRITE: 2;
  DMA_READ: 3;
  NOBODY: 4;
  WRITE_LANE: 0;
  READ_LANE: 1;

-- ARBITER

function pick(var wish: wish_t; var arbiter: arbiter_t): who_t;
var position: pointer_t;
begin
  for k: 0..DMA_POSITION do
    position := (arbiter.pointer + k) % (DMA_POSITION + 1);
    if position < PORTS then
      if wish.lane[position] then
        return position;
      endif;
    elsif wish.dma_write & wish.dma_read then
      if arbiter.flag then
        return DMA_READ;
      endif;
      return DMA_WRITE;
    elsif wish.dma_write then
      return DMA_WRITE;
    elsif wish.dma_read then
      return DMA_READ;
    endif;
  endfor;
  return NOBODY;
end;

procedure advance(var arbiter: arbiter_t; var wish: wish_t; winner: who_t);
begin
  if winner < PORTS then
    arbiter.pointer := (winner + 1) % (DMA_POSITION + 1);
  elsif winner != NOBODY then
    arbiter.pointer := 0;
    if wish.dma_write & wish.dma_read then
      arbiter.flag := !arbiter.flag;
    endif;
  endif;
end;

-- PORT QUEUE

procedure serve_head(p: port_t);
var
  head: slot_t;
  other: slot_t;
begin
  head := port[p].head;
  other := 1 - head;
  assert unserved[p] > 0 "request served that was never accepted";
  assert port[p].slot[head].rank = 0 "request served out of order";
  unserved[p] := unserved[p] - 1;
  if port[p].slot[other].valid then
    assert port[p].slot[other].rank > 0 "request served twice";
    port[p].slot[other].rank := port[p].slot[other].rank - 1;
  endif;

  undefine port[p].slot[head];
  port[p].slot[head].valid := false;
  port[p].head := other;
end;

-- DMA ISSUE LANE

function issue_valid(var queue: dma_queue_t; h: half_t): boolean;
begin
  return queue.half[h].slot[queue.half[h].head].valid;
end;

function half_full(var queue: dma_queue_t; h: half_t): boolean;
begin
  return queue.half[h].slot[0].valid & queue.half[h].slot[1].valid;
end;

procedure serve_half(var queue: dma_queue_t; var count: count_t; h: half_t);
var
  head: slot_t;
  other: slot_t;
begin
  head := queue.half[h].head;
  other := 1 - head;
  assert count > 0 "DMA half served that was never accepted";
  assert queue.half[h].slot[head].rank = 0 "DMA half served out of order";
  count := count - 1;
  if queue.half[h].slot[other].valid then
    assert queue.half[h].slot[other].rank > 0 "DMA half served twice";
    queue.half[h].slot[other].rank := queue.half[h].slot[other].rank - 1;
  endif;
  if queue.skid_valid then
    assert queue.skid_rank[h] > 0 "DMA half served twice";
    queue.skid_rank[h] := queue.skid_rank[h] - 1;
  endif;

  undefine queue.half[h].slot[head];
  queue.half[h].slot[head].valid := false;
  queue.half[h].head := other;
end;

procedure dma_edge(var queue: dma_queue_t; var count: counts_t; offered: boolean; var retire: flags_t);
var
  accept: boolean;
  push: boolean;
  slot: slot_t;
  rank: ranks_t;
begin
  accept := offered & queue.ready;
  push := (queue.skid_valid | accept) & !half_full(queue, 0) & !half_full(queue, 1);

  for h: half_t do
    if retire[h] then
      serve_half(queue, count[h], h);
    endif;
  endfor;

  -- source of the next beat
  if accept then
    for h: half_t do
      rank[h] := count[h];
      count[h] := count[h] + 1;
    endfor;
  elsif queue.skid_valid then
    for h: half_t do
      rank[h] := queue.skid_rank[h];
    endfor;
  endif;

  if push then
    slot := queue.write_pointer;
    for h: half_t do
      assert !queue.half[h].slot[slot].valid "DMA beat written over a waiting one";
      queue.half[h].slot[slot].valid := true;
      queue.half[h].slot[slot].rank := rank[h];
    endfor;
    queue.write_pointer := 1 - slot;
    undefine queue.skid_rank;
    queue.skid_valid := false;
  elsif accept then
    queue.skid_valid := true;
    for h: half_t do
      queue.skid_rank[h] := rank[h];
    endfor;
  endif;

  queue.ready := !queue.skid_valid;
end;

-- GROUPS
-- Data is checked at the macro. The return registers behind it and the
-- response shift register of the hub are the same fixed delay on every path,
-- so they are left out.

procedure group_edge();
var
  wish: wish_t;
  winner: who_t;
begin
  for b: bank_t do
    for p: port_t do
      wish.lane[p] := lanes.lane[p].valid & lanes.lane[p].bank = b;
    endfor;
    wish.dma_write := lanes.dma_write[b];
    wish.dma_read := lanes.dma_read[b].valid;
    winner := pick(wish, group[b]);
    assert winner = lanes.grant[b] "group grant differs from the replica grant";
    advance(group[b], wish, winner);

    if winner < PORTS then
      if lanes.lane[winner].write then
        memory[b] := winner + 1;
      else
        assert memory[b] = lanes.lane[winner].expect "read data differs from the last write";
      endif;
    elsif winner = DMA_WRITE then
      memory[b] := 3;
    elsif winner = DMA_READ then
      assert memory[b] = lanes.dma_read[b].expect "DMA read data differs from the last write";
    endif;
  endfor;
end;

-- SLOT RENAMING
-- Both slots of a queue have the same logic and only the reset picks slot 0,
-- so after every edge the slots are renamed to put the write pointer on slot
-- 0. This merges states that differ in slot names alone and keeps every
-- relation between the pointers, the flags and the order of the requests.

procedure rename_slots();
var
  request: request_t;
  beat: beat_t;
begin
  for p: port_t do
    if port[p].write_pointer = 1 then
      request := port[p].slot[0];
      port[p].slot[0] := port[p].slot[1];
      port[p].slot[1] := request;
      port[p].write_pointer := 0;
      port[p].head := 1 - port[p].head;
    endif;
  endfor;

  for l: dma_t do
    if dma[l].write_pointer = 1 then
      for h: half_t do
        beat := dma[l].half[h].slot[0];
        dma[l].half[h].slot[0] := dma[l].half[h].slot[1];
        dma[l].half[h].slot[1] := beat;
        dma[l].half[h].head := 1 - dma[l].half[h].head;
      endfor;
      dma[l].write_pointer := 0;
    endif;
  endfor;
end;

-- RESET

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  for p: port_t do
    stage.lane[p].valid := false;
  endfor;
  for h: half_t do
    stage.dma_write[h] := false;
    stage.dma_read[h].valid := false;
  endfor;
  for b: bank_t do
    stage.grant[b] := NOBODY;
  endfor;
end;

-- Every register of the core clears, the macros keep their contents.
procedure clear_core();
begin
  core_ready := false;
  for b: bank_t do
    owner[b] := b < FIXED_OWNER_BANKS;
    replica[b].pointer := 0;
    replica[b].flag := false;
    group[b] := replica[b];
    shadow[b] := memory[b];
    landing[b] := memory[b];
  endfor;

  for p: port_t do
    undefine port[p];
    for s: slot_t do
      port[p].slot[s].valid := false;
    endfor;
    port[p].write_pointer := 0;
    port[p].head := 0;
    port[p].ready := false;
    unserved[p] := 0;
  endfor;

  for l: dma_t do
    undefine dma[l];
    dma[l].skid_valid := false;
    dma[l].write_pointer := 0;
    for h: half_t do
      for s: slot_t do
        dma[l].half[h].slot[s].valid := false;
      endfor;
      dma[l].half[h].head := 0;
      dma_unserved[l][h] := 0;
    endfor;
    dma[l].ready := false;
  endfor;
  write_stall := 0;

  clear_stage(spine);
  clear_stage(lanes);
end;

startstate "core reset"
  for b: bank_t do
    memory[b] := 0;
  endfor;
  clear_core();
endstartstate;

-- The hub, the spine stages and the groups leave their last working edge
-- together. At the reset edge the group lane registers still reach the macros,
-- while whatever is in the spine stage is lost.
rule "core reset"
  true
==>
  group_edge();
  for b: bank_t do
    assert memory[b] = landing[b] "write at a core reset kept or lost against the specification";
  endfor;
  clear_core();
endrule;

-- The table write lands between two edges, so a request accepted at the
-- next edge sees the new mask.
ruleset b: FIXED_OWNER_BANKS..BANKS-1 do
rule "ownership change"
  core_ready
==>
  owner[b] := !owner[b];
endrule;
endruleset;

-- CLOCK EDGE

-- The first port idles, reads bank 0 or 1, or writes bank 0. The second port
-- idles or writes bank 0. The movers offer a write beat, a read beat or nothing.
ruleset first: 0..3; second: 0..1; mover: 0..2 do
rule "clock"
  DMA_READS ? first != 1 & second = 0 : mover != 2
==>
var
  wants: array [port_t] of boolean;
  wants_write: array [port_t] of boolean;
  wants_bank: array [port_t] of bank_t;
  head: array [port_t] of request_t;
  lane_valid: array [port_t] of boolean;
  deny: array [port_t] of boolean;
  leaves: array [port_t] of boolean;
  wish: wish_t;
  winner: who_t;
  retire: array [dma_t] of flags_t;
  write_won: flags_t;
  next: stage_t;
  fresh: request_t;
  slot: slot_t;
  progress: boolean;
  pending: boolean;
begin
  wants[0] := first != 0;
  wants_write[0] := first = 3;
  wants_bank[0] := (first = 2) ? 1 : 0;
  wants[1] := second != 0;
  wants_write[1] := true;
  wants_bank[1] := 0;

  -- MACRO ACCESS
  group_edge();

  -- QUEUE HEADS
  for p: port_t do
    head[p] := port[p].slot[port[p].head];
    lane_valid[p] := false;
    deny[p] := false;
    if head[p].valid then
      lane_valid[p] := SAMPLE_AT_ACCEPT & head[p].owned | !SAMPLE_AT_ACCEPT & owner[head[p].bank];
      deny[p] := !lane_valid[p];
    endif;
  endfor;

  -- the spine takes every owned head, granted or not
  clear_stage(next);
  for p: port_t do
    if lane_valid[p] then
      next.lane[p].valid := true;
      next.lane[p].write := head[p].write;
      next.lane[p].bank := head[p].bank;
    endif;
  endfor;

  -- REPLICA ARBITRATION
  progress := false;
  pending := false;
  for p: port_t do
    leaves[p] := false;
  endfor;
  for b: bank_t do
    for p: port_t do
      wish.lane[p] := lane_valid[p] & head[p].bank = b;
    endfor;
    wish.dma_write := issue_valid(dma[WRITE_LANE], b);
    wish.dma_read := issue_valid(dma[READ_LANE], b);
    pending := pending | wish.dma_write | wish.dma_read | wish.lane[0] | wish.lane[1];
    winner := pick(wish, replica[b]);
    advance(replica[b], wish, winner);

    next.grant[b] := winner;
    next.dma_write[b] := wish.dma_write;
    next.dma_read[b].valid := wish.dma_read;
    retire[WRITE_LANE][b] := winner = DMA_WRITE;
    retire[READ_LANE][b] := winner = DMA_READ;
    write_won[b] := winner = DMA_WRITE;
    landing[b] := shadow[b];

    if winner < PORTS then
      progress := true;
      leaves[winner] := true;
      assert head[winner].owned_then "request served that was not owned at acceptance";
      if head[winner].write then
        shadow[b] := winner + 1;
      else
        next.lane[winner].expect := shadow[b];
      endif;
    elsif winner = DMA_WRITE then
      progress := true;
      shadow[b] := 3;
    elsif winner = DMA_READ then
      progress := true;
      next.dma_read[b].expect := shadow[b];
    endif;
  endfor;

  -- a half that wins alone is thrown away and asked again
  if WHOLE_BEAT & write_won[0] != write_won[1] then
    for h: half_t do
      retire[WRITE_LANE][h] := false;
    endfor;
  endif;

  -- a request that is not owned leaves at once
  for p: port_t do
    if deny[p] then
      pending := true;
      progress := true;
      leaves[p] := true;
      assert !head[p].owned_then "owned request denied";
    endif;
  endfor;

  assert !pending | progress "requests pending and nothing granted";

  -- waiting bound of the DMA write lane
  if !issue_valid(dma[WRITE_LANE], 0) & !issue_valid(dma[WRITE_LANE], 1) |
     (WHOLE_BEAT ? write_won[0] & write_won[1] : write_won[0] | write_won[1]) then
    write_stall := 0;
  else
    assert write_stall < WAIT_LIMIT "DMA write beat starves";
    write_stall := write_stall + 1;
  endif;

  -- SPINE STAGE AND LANE REGISTERS
  lanes := spine;
  spine := next;

  -- PORT QUEUES
  for p: port_t do
    if leaves[p] then
      serve_head(p);
    endif;

    if port[p].ready & wants[p] then
      slot := port[p].write_pointer;
      assert !port[p].slot[slot].valid "request written over a waiting one";
      undefine fresh;
      fresh.valid := true;
      fresh.write := wants_write[p];
      fresh.bank := wants_bank[p];
      fresh.owned := owner[fresh.bank];
      fresh.owned_then := owner[fresh.bank];
      fresh.rank := unserved[p];
      unserved[p] := unserved[p] + 1;
      port[p].slot[slot] := fresh;
      port[p].write_pointer := 1 - slot;
    endif;

    port[p].ready := !(port[p].slot[0].valid & port[p].slot[1].valid);
  endfor;

  -- DMA ISSUE LANES
  dma_edge(dma[WRITE_LANE], dma_unserved[WRITE_LANE], mover = 1, retire[WRITE_LANE]);
  dma_edge(dma[READ_LANE], dma_unserved[READ_LANE], mover = 2, retire[READ_LANE]);

  if RENAME_SLOTS then
    rename_slots();
  endif;
  core_ready := true;
endrule;
endruleset;

-- INVARIANTS

invariant "port queue head names a valid slot whenever one is valid"
  forall p: port_t do
    port[p].slot[0].valid | port[p].slot[1].valid -> port[p].slot[port[p].head].valid
  endforall;

invariant "port queue write pointer leads the head by the number of valid slots"
  forall p: port_t do
    (port[p].write_pointer != port[p].head) = (port[p].slot[0].valid != port[p].slot[1].valid)
  endforall;

invariant "port queue holds exactly its unserved requests, at most two"
  forall p: port_t do
    unserved[p] <= 2 &
    unserved[p] = (port[p].slot[0].valid ? 1 : 0) + (port[p].slot[1].valid ? 1 : 0)
  endforall;

invariant "port ready equals a free slot"
  forall p: port_t do
    port[p].ready = (core_ready & !(port[p].slot[0].valid & port[p].slot[1].valid))
  endforall;

invariant "DMA half head names a valid slot whenever one is valid"
  forall l: dma_t do forall h: half_t do
    dma[l].half[h].slot[0].valid | dma[l].half[h].slot[1].valid ->
      dma[l].half[h].slot[dma[l].half[h].head].valid
  endforall endforall;

invariant "DMA write pointer leads each head by the number of valid slots"
  forall l: dma_t do forall h: half_t do
    (dma[l].write_pointer != dma[l].half[h].head) =
      (dma[l].half[h].slot[0].valid != dma[l].half[h].slot[1].valid)
  endforall endforall;

invariant "DMA half holds exactly its unserved beats, at most two and one in the skid register"
  forall l: dma_t do forall h: half_t do
    dma_unserved[l][h] <= 3 &
    dma_unserved[l][h] = (dma[l].half[h].slot[0].valid ? 1 : 0) + (dma[l].half[h].slot[1].valid ? 1 : 0) +
                         (dma[l].skid_valid ? 1 : 0)
  endforall endforall;

invariant "DMA ready equals an empty skid register"
  forall l: dma_t do
    dma[l].ready = (core_ready & !dma[l].skid_valid)
  endforall;

-- The halves fill the same slots together, so the half ahead holds a subset
-- of the beats of the half behind and presents at most the next beat.
invariant "a DMA half runs at most one beat ahead"
  forall l: dma_t do
    (forall s: slot_t do dma[l].half[0].slot[s].valid -> dma[l].half[1].slot[s].valid endforall) |
    (forall s: slot_t do dma[l].half[1].slot[s].valid -> dma[l].half[0].slot[s].valid endforall)
  endforall;

invariant "nothing is accepted before the core is ready"
  !core_ready ->
    (forall p: port_t do unserved[p] = 0 endforall) &
    (forall l: dma_t do forall h: half_t do dma_unserved[l][h] = 0 endforall endforall);
