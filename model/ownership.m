-- Block ownership messages

-- planted faults: 0 none, 1 free ignores a full preallocation FIFO,
-- 2 core reset does not reach the transmitter, 3 share check without the
-- ringlet's held count, 4 pick leaves its queue's count, 5 full limit as the
-- share of every queue, 6 half the limit rounded up beyond the reach limit
const
  FAULT: 0;

  BLOCKS: 4;
  FIFO_SIZE: 2;
  FRAME_BLOCKS: 2;
  QUEUES: 3;
  STATIONS: 4;
  LIMIT0: 3;
  LIMIT1: 2;
  NO_SHARE: BLOCKS;

type
  block_t: 0..BLOCKS-1;
  handed_t: 0..BLOCKS;
  unpicked_t: 0..BLOCKS + FRAME_BLOCKS;
  fifo_index_t: 0..FIFO_SIZE-1;
  fifo_count_t: 0..FIFO_SIZE;
  frame_t: 1..FRAME_BLOCKS;
  position_t: 0..FRAME_BLOCKS-1;
  ringlet_t: 0..1;
  queue_t: 0..QUEUES-1;
  station_t: 0..STATIONS-1;
  owner_t: enum { UNUSED, FREE_LIST, PREALLOC, CLIENT, QUEUE, TRANSMITTER };
  seen_t: array[block_t] of 0..BLOCKS;

  descriptor_t: record
    valid: boolean;
    queue: queue_t;
    first: block_t;
    last: block_t;
    blocks: frame_t;
  end;

var
  -- block state
  swept: boolean;
  handed_out: handed_t;
  fifo: array[fifo_index_t] of block_t;
  fifo_count: fifo_count_t;
  free_empty: boolean;
  free_head: block_t;
  next_block: array[block_t] of block_t;
  next_count: array[block_t] of 0..FRAME_BLOCKS;
  next_end: array[block_t] of boolean;
  queue: array[queue_t] of record
    nonempty: boolean;
    head: block_t;
    head_count: 0..FRAME_BLOCKS;
    tail: block_t;
  end;
  pending: array[ringlet_t] of descriptor_t;
  held: array[ringlet_t] of handed_t;
  queue_held: array[queue_t] of handed_t;
  lock: array[ringlet_t] of record
    valid: boolean;
    queue: queue_t;
    remaining: position_t;
  end;

  -- ports
  alloc_req: record
    valid: boolean;
    link: boolean;
    previous: block_t;
  end;
  alloc_rsp: record
    valid: boolean;
    block: block_t;
  end;
  desc: record
    valid: boolean;
    station: station_t;
    first: block_t;
    last: block_t;
    blocks: frame_t;
    length_ok: boolean;
  end;
  egress: array[ringlet_t] of record
    valid: boolean;
    block: block_t;
    queue: queue_t;
    start: boolean;
    finish: boolean;
  end;
  free_port: record
    valid: boolean;
    block: block_t;
  end;

  -- client
  client: record
    state: enum { IDLE, WAIT_FIRST, BUILDING, WAIT_NEXT };
    first: block_t;
    last: block_t;
    blocks: 0..FRAME_BLOCKS;
  end;

  -- transmitter
  sending: array[ringlet_t] of record
    busy: boolean;
    queue: queue_t;
    tag: block_t;
    position: position_t;
    size: frame_t;
  end;
  holds: array[block_t] of boolean;

  -- checker state
  owner: array[block_t] of owner_t;
  tag: array[block_t] of block_t;
  position: array[block_t] of position_t;
  frame_size: array[block_t] of frame_t;
  order: array[queue_t] of record
    count: handed_t;
    frame: array[block_t] of block_t;
  end;
  resets_left: 0..1;
  taken_beyond: array[block_t] of boolean;
  queue_beyond: array[queue_t] of handed_t;

-- station table: 0 invalid, 1 and 2 on ringlet 0, 3 on ringlet 1
function station_valid(s: station_t): boolean;
begin
  return s != 0;
end;

function station_queue(s: station_t): queue_t;
begin
  if s = 0 then return 0; else return s - 1; end;
end;

function ringlet_of(q: queue_t): ringlet_t;
begin
  if q = 2 then return 1; else return 0; end;
end;

function limit_of(r: ringlet_t): handed_t;
begin
  if r = 0 then return LIMIT0; else return LIMIT1; end;
end;

-- share bound as specified, for the checks
function share_of(q: queue_t; beyond: boolean): handed_t;
begin
  if beyond then return limit_of(ringlet_of(q)) / 2; end;
  return limit_of(ringlet_of(q));
end;

-- return every block to the never-used pool
procedure reset_block();
begin
  swept := false;
  handed_out := 0;
  undefine fifo;
  fifo_count := 0;
  free_empty := true;
  undefine free_head;
  undefine next_block;
  undefine next_count;
  undefine next_end;
  undefine queue;
  for q: queue_t do
    queue[q].nonempty := false;
    queue_held[q] := 0;
    queue_beyond[q] := 0;
    order[q].count := 0;
    undefine order[q].frame;
  end;
  undefine pending;
  undefine lock;
  for r: ringlet_t do
    pending[r].valid := false;
    held[r] := 0;
    lock[r].valid := false;
  end;
  undefine alloc_req;
  alloc_req.valid := false;
  undefine alloc_rsp;
  alloc_rsp.valid := false;
  undefine desc;
  desc.valid := false;
  undefine egress;
  for r: ringlet_t do
    egress[r].valid := false;
  end;
  undefine free_port;
  free_port.valid := false;
  undefine client;
  client.state := IDLE;
  client.blocks := 0;
  undefine tag;
  undefine position;
  undefine frame_size;
  for b: block_t do
    taken_beyond[b] := false;
  end;
end;

procedure reset_transmitter();
begin
  undefine sending;
  for r: ringlet_t do
    sending[r].busy := false;
  end;
  for b: block_t do
    holds[b] := false;
    owner[b] := UNUSED;
  end;
end;

-- hand a block to the client, linking it behind the previous one
procedure hand_out(b: block_t);
begin
  if alloc_req.link then
    next_block[alloc_req.previous] := b;
    next_count[alloc_req.previous] := 0;
    next_end[alloc_req.previous] := false;
  end;
  owner[b] := CLIENT;
  alloc_rsp.valid := true;
  alloc_rsp.block := b;
  alloc_req.valid := false;
  undefine alloc_req.link;
  undefine alloc_req.previous;
end;

-- take the head of the free list
procedure pop_free_list();
var b: block_t;
begin
  b := free_head;
  if next_end[b] then
    free_empty := true;
    undefine free_head;
  else
    free_head := next_block[b];
  end;
  undefine next_block[b];
  undefine next_count[b];
  undefine next_end[b];
end;

-- put a chain on top of the free list with one write of its last entry
procedure splice(first: block_t; last: block_t);
begin
  if free_empty then
    undefine next_block[last];
  else
    next_block[last] := free_head;
  end;
  next_count[last] := 0;
  next_end[last] := free_empty;
  free_head := first;
  free_empty := false;
end;

procedure set_owner(first: block_t; blocks: frame_t; source: owner_t; target: owner_t);
var b: block_t;
begin
  b := first;
  for i: position_t do
    if i < blocks then
      assert owner[b] = source "chain block has the wrong owner";
      owner[b] := target;
      if target = FREE_LIST then
        undefine tag[b];
        undefine position[b];
      end;
      if i + 1 < blocks then b := next_block[b]; end;
    end;
  end;
end;

-- block numbers from the client are checked against the counter
function out_of_range(b: block_t): boolean;
begin
  return b >= handed_out;
end;

-- checks before the descriptor FIFO
function early_drop(): boolean;
begin
  if out_of_range(desc.first) | out_of_range(desc.last) then return true; end;
  return !desc.length_ok | !station_valid(desc.station);
end;

-- limit stage checks
function limit_drop(q: queue_t; blocks: frame_t): boolean;
begin
  return held[ringlet_of(q)] + blocks > limit_of(ringlet_of(q));
end;

-- descriptor reaches the share check
function share_checked(q: queue_t; blocks: frame_t): boolean;
begin
  return !early_drop() & !limit_drop(q, blocks) & limit_of(ringlet_of(q)) < NO_SHARE;
end;

function share_drop(q: queue_t; blocks: frame_t; beyond: boolean): boolean;
var r: ringlet_t; bound: handed_t;
begin
  r := ringlet_of(q);
  if limit_of(r) >= NO_SHARE then return false; end;
  if FAULT = 5 | !beyond then
    bound := limit_of(r);
  elsif FAULT = 6 then
    bound := (limit_of(r) + 1) / 2;
  else
    bound := limit_of(r) / 2;
  end;
  if FAULT = 3 then
    return queue_held[q] + blocks > bound;
  end;
  return held[r] + queue_held[q] + blocks > bound;
end;

-- return the descriptor's chain to the free list
procedure drop_chain();
begin
  cover !free_empty "splice onto a live free list";
  set_owner(desc.first, desc.blocks, CLIENT, FREE_LIST);
  splice(desc.first, desc.last);
  undefine frame_size[desc.first];
end;

-- count one appearance of a block
procedure claim(var seen: seen_t; b: block_t; expect: owner_t; var ok: boolean);
begin
  if seen[b] != 0 | owner[b] != expect then
    ok := false;
  else
    seen[b] := 1;
  end;
end;

procedure claim_chain(var seen: seen_t; first: block_t; last: block_t; blocks: frame_t;
                      expect: owner_t; var ok: boolean);
var b: block_t;
begin
  b := first;
  for i: position_t do
    if ok & i < blocks then
      claim(seen, b, expect, ok);
      if i + 1 < blocks then
        if isundefined(next_block[b]) then ok := false; else b := next_block[b]; end;
      end;
    end;
  end;
  if ok & b != last then ok := false; end;
end;

-- walk head to tail, counting blocks
procedure claim_list(var seen: seen_t; head: block_t; tail: block_t; expect: owner_t;
                     var ok: boolean; var length: handed_t);
var b: block_t; done: boolean;
begin
  b := head;
  done := false;
  length := 0;
  for i: block_t do
    if ok & !done then
      claim(seen, b, expect, ok);
      length := length + 1;
      if b = tail then
        done := true;
      elsif isundefined(next_block[b]) then
        ok := false;
      else
        b := next_block[b];
      end;
    end;
  end;
  if !done then ok := false; end;
end;

-- walk the free list to the entry with the end bit
procedure claim_stack(var seen: seen_t; head: block_t; var ok: boolean);
var b: block_t; done: boolean;
begin
  b := head;
  done := false;
  for i: block_t do
    if ok & !done then
      claim(seen, b, FREE_LIST, ok);
      if isundefined(next_end[b]) then
        ok := false;
      elsif next_end[b] then
        done := true;
      else
        b := next_block[b];
      end;
    end;
  end;
  if !done then ok := false; end;
end;

-- every handed-out block has exactly one owner
function ownership_ok(): boolean;
var seen: seen_t; ok: boolean; length: handed_t;
begin
  ok := true;
  for b: block_t do seen[b] := 0; end;

  -- pool
  for i: fifo_index_t do
    if i < fifo_count then claim(seen, fifo[i], PREALLOC, ok); end;
  end;
  if !free_empty then
    claim_stack(seen, free_head, ok);
  end;

  -- client
  if client.blocks > 0 then
    claim_chain(seen, client.first, client.last, client.blocks, CLIENT, ok);
  end;
  if alloc_rsp.valid then claim(seen, alloc_rsp.block, CLIENT, ok); end;
  if desc.valid then
    claim_chain(seen, desc.first, desc.last, desc.blocks, CLIENT, ok);
  end;

  -- queues
  for r: ringlet_t do
    if pending[r].valid then
      claim_chain(seen, pending[r].first, pending[r].last, pending[r].blocks, QUEUE, ok);
    end;
  end;
  for q: queue_t do
    if queue[q].nonempty then
      claim_list(seen, queue[q].head, queue[q].tail, QUEUE, ok, length);
    end;
  end;

  -- transmitter
  for r: ringlet_t do
    if egress[r].valid then claim(seen, egress[r].block, TRANSMITTER, ok); end;
  end;
  for b: block_t do
    if holds[b] then claim(seen, b, TRANSMITTER, ok); end;
  end;
  if free_port.valid then claim(seen, free_port.block, TRANSMITTER, ok); end;

  -- handed out once, never used nowhere
  for b: block_t do
    if b < handed_out then
      if seen[b] != 1 then ok := false; end;
    else
      if seen[b] != 0 | owner[b] != UNUSED then ok := false; end;
    end;
  end;
  return ok;
end;

-- count the blocks of a queue not yet picked, in its chain and its
-- descriptor buffer, and those among them taken beyond the reach limit
procedure count_unpicked(q: queue_t; var count: unpicked_t; var beyond: unpicked_t);
var b: block_t; done: boolean;
begin
  count := 0;
  beyond := 0;
  alias p: pending[ringlet_of(q)] do
    if p.valid & p.queue = q then
      count := p.blocks;
      if taken_beyond[p.first] then beyond := p.blocks; end;
    end;
  end;
  if queue[q].nonempty then
    b := queue[q].head;
    done := false;
    for i: block_t do
      if !done then
        count := count + 1;
        if taken_beyond[b] then beyond := beyond + 1; end;
        if b = queue[q].tail | isundefined(next_block[b]) then
          done := true;
        else
          b := next_block[b];
        end;
      end;
    end;
  end;
end;

-- each queue counts its unpicked blocks, and each ringlet its queues' counts
function counts_ok(): boolean;
var sum: array[ringlet_t] of 0..BLOCKS * QUEUES; count: unpicked_t; beyond: unpicked_t;
begin
  for r: ringlet_t do sum[r] := 0; end;
  for q: queue_t do
    count_unpicked(q, count, beyond);
    if queue_held[q] != count | queue_beyond[q] != beyond then return false; end;
    sum[ringlet_of(q)] := sum[ringlet_of(q)] + queue_held[q];
  end;
  for r: ringlet_t do
    if sum[r] != held[r] then return false; end;
  end;
  return true;
end;

-- blocks of a ringlet taken beyond the reach limit and not yet picked
function beyond_held(r: ringlet_t): 0..BLOCKS * QUEUES;
var count: 0..BLOCKS * QUEUES;
begin
  count := 0;
  for q: queue_t do
    if ringlet_of(q) = r then count := count + queue_beyond[q]; end;
  end;
  return count;
end;

startstate "reset"
begin
  reset_block();
  reset_transmitter();
  resets_left := 1;
end;

-- core reset, shared by all three
rule "core reset"
  resets_left > 0
==>
begin
  if FAULT = 2 then
    -- the transmitter keeps its blocks and frees them later
    reset_block();
    for b: block_t do
      if !holds[b] then owner[b] := UNUSED; end;
    end;
    for r: ringlet_t do
      sending[r].busy := false;
    end;
  else
    reset_block();
    reset_transmitter();
  end;
  resets_left := 0;
end;

rule "sweep done"
  !swept
==>
begin
  swept := true;
end;

-- client
rule "client starts frame"
  client.state = IDLE & !alloc_req.valid
==>
begin
  alloc_req.valid := true;
  alloc_req.link := false;
  client.state := WAIT_FIRST;
end;

rule "client extends frame"
  client.state = BUILDING & client.blocks < FRAME_BLOCKS & !alloc_req.valid
==>
begin
  alloc_req.valid := true;
  alloc_req.link := true;
  alloc_req.previous := client.last;
  client.state := WAIT_NEXT;
end;

rule "client takes block"
  alloc_rsp.valid
==>
var b: block_t;
begin
  b := alloc_rsp.block;
  if client.state = WAIT_FIRST then
    client.first := b;
    tag[b] := b;
  elsif client.state = WAIT_NEXT then
    tag[b] := client.first;
  else
    error "allocate response while the client waits for none";
  end;
  position[b] := client.blocks;
  client.last := b;
  client.blocks := client.blocks + 1;
  client.state := BUILDING;
  alloc_rsp.valid := false;
  undefine alloc_rsp.block;
end;

-- A wrong length goes to station 1 only. Any other early drop leaves the
-- same states behind.
ruleset s: station_t; length_ok: boolean do
  rule "client sends descriptor"
    client.state = BUILDING & !desc.valid & (length_ok | s = 1)
  ==>
  begin
    desc.valid := true;
    desc.station := s;
    desc.first := client.first;
    desc.last := client.last;
    desc.blocks := client.blocks;
    desc.length_ok := length_ok;
    frame_size[client.first] := client.blocks;
    client.state := IDLE;
    client.blocks := 0;
    undefine client.first;
    undefine client.last;
  end;
end;

-- block: allocate
rule "allocate"
  swept & alloc_req.valid & !alloc_rsp.valid
  & (fifo_count > 0 | (free_empty & handed_out < BLOCKS))
==>
var b: block_t;
begin
  if fifo_count > 0 then
    b := fifo[0];
    assert owner[b] = PREALLOC "allocated block was not in the FIFO";
    for i: fifo_index_t do
      if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  else
    b := handed_out;
    assert owner[b] = UNUSED "counter handed out a block in use";
    handed_out := handed_out + 1;
  end;
  hand_out(b);
end;

-- block: intake and limit stage
-- A limit or share drop also waits for room in the descriptor buffer,
-- because the limit stage takes no decision without it. Whether the queue
-- is beyond the reach limit is chosen afresh at each share decision,
-- because choke points can move the reach limit between any two decisions.
ruleset beyond: boolean do
  rule "intake"
    swept & desc.valid
    & (early_drop() | !pending[ringlet_of(station_queue(desc.station))].valid)
    & (!beyond | share_checked(station_queue(desc.station), desc.blocks))
  ==>
  var q: queue_t; r: ringlet_t; b: block_t; before: handed_t;
  begin
    q := station_queue(desc.station);
    r := ringlet_of(q);
    if out_of_range(desc.first) | out_of_range(desc.last) then
      -- chain unknown, so nothing is spliced
    elsif early_drop() then
      drop_chain();
    elsif limit_drop(q, desc.blocks) then
      cover true "block limit drop";
      drop_chain();
    elsif share_drop(q, desc.blocks, beyond) then
      cover true "queue share drop";
      cover held[r] > queue_held[q] "share drop beside another queue";
      cover beyond "share drop beyond the reach limit";
      cover beyond & queue_held[q] > queue_beyond[q]
        "share drop beyond the reach limit, blocks taken while reachable";
      drop_chain();
    else
      cover held[r] + queue_held[q] + desc.blocks = share_of(q, beyond) "share met exactly";
      cover beyond "accept beyond the reach limit";
      set_owner(desc.first, desc.blocks, CLIENT, QUEUE);
      pending[r].valid := true;
      pending[r].queue := q;
      pending[r].first := desc.first;
      pending[r].last := desc.last;
      pending[r].blocks := desc.blocks;
      before := held[r];
      held[r] := held[r] + desc.blocks;
      queue_held[q] := queue_held[q] + desc.blocks;

      -- mark blocks taken beyond the reach limit
      if beyond then
        queue_beyond[q] := queue_beyond[q] + desc.blocks;
        b := desc.first;
        for i: position_t do
          if i < desc.blocks then
            taken_beyond[b] := true;
            if i + 1 < desc.blocks then b := next_block[b]; end;
          end;
        end;
      end;

      -- check bounds at the accept
      if limit_of(r) < NO_SHARE then
        assert !beyond | 2 * held[r] <= limit_of(r)
          "accept beyond the reach limit above half the limit";
        assert before + queue_held[q] <= share_of(q, beyond)
          "queue above its share less the held count";
        assert 2 * queue_held[q] <= share_of(q, beyond) + desc.blocks
          "queue above half its share and frame";
      end;

      cover exists other: queue_t do
        other != q & ringlet_of(other) = r & held[r] + queue_held[other] > limit_of(r)
      endexists "queue above its current share";
      cover 2 * queue_held[q] > limit_of(r) "queue above half the limit";
      order[q].frame[order[q].count] := desc.first;
      order[q].count := order[q].count + 1;
    end;
    undefine desc;
    desc.valid := false;
  end;
end;

-- block: enqueue
ruleset r: ringlet_t do
  rule "enqueue"
    swept & pending[r].valid
  ==>
  begin
    alias p: pending[r] do
    alias t: queue[p.queue] do
      if t.nonempty then
        next_block[t.tail] := p.first;
        next_count[t.tail] := p.blocks;
        undefine next_end[t.tail];
      else
        t.nonempty := true;
        t.head := p.first;
        t.head_count := p.blocks;
      end;
      t.tail := p.last;
    end;
    end;
    undefine pending[r];
    pending[r].valid := false;
  end;
end;

-- block: pick one block
ruleset q: queue_t do
  rule "pick"
    swept & queue[q].nonempty & !egress[ringlet_of(q)].valid
    & (lock[ringlet_of(q)].valid -> lock[ringlet_of(q)].queue = q)
  ==>
  var r: ringlet_t; b: block_t; start: boolean; finish: boolean;
  begin
    r := ringlet_of(q);
    b := queue[q].head;
    start := !lock[r].valid;
    if start then
      assert queue[q].head_count > 0 "queue head is not a frame start";
      finish := queue[q].head_count = 1;
      cover lock[1 - r].valid "frames locked on both ringlets";
      if !finish then
        lock[r].valid := true;
        lock[r].queue := q;
        lock[r].remaining := queue[q].head_count - 1;
      end;
    else
      finish := lock[r].remaining = 1;
      if finish then
        undefine lock[r];
        lock[r].valid := false;
      else
        lock[r].remaining := lock[r].remaining - 1;
      end;
    end;
    if b = queue[q].tail then
      assert finish "queue ends inside a frame";
      undefine queue[q];
      queue[q].nonempty := false;
    else
      queue[q].head := next_block[b];
      queue[q].head_count := next_count[b];
    end;
    undefine next_block[b];
    undefine next_count[b];
    undefine next_end[b];
    assert owner[b] = QUEUE "picked block was not queued";
    owner[b] := TRANSMITTER;
    if taken_beyond[b] then
      queue_beyond[q] := queue_beyond[q] - 1;
      taken_beyond[b] := false;
    end;
    held[r] := held[r] - 1;
    if FAULT != 4 then
      queue_held[q] := queue_held[q] - 1;
    end;
    egress[r].valid := true;
    egress[r].block := b;
    egress[r].queue := q;
    egress[r].start := start;
    egress[r].finish := finish;
  end;
end;

-- block: free port
rule "free"
  swept & free_port.valid
==>
var b: block_t;
begin
  b := free_port.block;
  assert owner[b] = TRANSMITTER "freed block was not with the transmitter";
  if out_of_range(b) then
    -- dropped and counted
  elsif fifo_count < FIFO_SIZE then
    fifo[fifo_count] := b;
    fifo_count := fifo_count + 1;
    owner[b] := PREALLOC;
  elsif FAULT = 1 then
    -- overwrite the newest entry
    fifo[FIFO_SIZE - 1] := b;
    owner[b] := PREALLOC;
  else
    cover true "free with the FIFO full";
    splice(b, b);
    owner[b] := FREE_LIST;
  end;
  undefine free_port;
  free_port.valid := false;
end;

-- block: preallocation refill
rule "refill"
  swept & fifo_count < FIFO_SIZE & !free_empty
==>
var b: block_t;
begin
  b := free_head;
  assert owner[b] = FREE_LIST "refilled block was not on the free list";
  cover alloc_req.valid & fifo_count = 0 "refill while an allocation waits";
  pop_free_list();
  fifo[fifo_count] := b;
  fifo_count := fifo_count + 1;
  owner[b] := PREALLOC;
end;

-- transmitter
ruleset r: ringlet_t do
  rule "transmit"
    egress[r].valid
  ==>
  var b: block_t; q: queue_t;
  begin
    b := egress[r].block;
    q := egress[r].queue;
    if isundefined(tag[b]) | isundefined(position[b]) then
      error "egress block carries no frame";
    end;
    if egress[r].start then
      if sending[r].busy then error "frame start inside a frame"; end;
      assert tag[b] = b & position[b] = 0 "frame start is not the first block";
      assert order[q].count > 0 & order[q].frame[0] = b "frame left its queue out of order";
      for i: block_t do
        if i + 1 < order[q].count then order[q].frame[i] := order[q].frame[i + 1]; end;
      end;
      order[q].count := order[q].count - 1;
      undefine order[q].frame[order[q].count];
      sending[r].tag := b;
      sending[r].queue := q;
      sending[r].position := 0;
      sending[r].size := frame_size[b];
      undefine frame_size[b];
    else
      if !sending[r].busy then error "continuation outside a frame"; end;
      assert q = sending[r].queue "frames interleaved on a ringlet";
      assert tag[b] = sending[r].tag "block of another frame";
      assert position[b] = sending[r].position + 1 "block out of order";
      sending[r].position := position[b];
    end;
    assert egress[r].finish = (position[b] + 1 = sending[r].size) "frame end flag wrong";
    if egress[r].finish then
      undefine sending[r];
      sending[r].busy := false;
    else
      sending[r].busy := true;
    end;
    holds[b] := true;
    undefine egress[r];
    egress[r].valid := false;
  end;
end;

ruleset b: block_t do
  rule "transmitter frees block"
    holds[b] & !free_port.valid
  ==>
  begin
    holds[b] := false;
    undefine tag[b];
    undefine position[b];
    free_port.valid := true;
    free_port.block := b;
  end;
end;

invariant "one owner per block" ownership_ok();

invariant "held counts match the queues" counts_ok();

invariant "ringlets within their limits"
  forall r: ringlet_t do held[r] <= limit_of(r) endforall;

-- H includes q at every accept, so a queue ends at most half a frame above
-- half its share bound.
invariant "queues within their shares"
  forall q: queue_t do
    limit_of(ringlet_of(q)) < NO_SHARE
    -> 2 * queue_held[q] <= limit_of(ringlet_of(q)) + FRAME_BLOCKS
       & (queue_held[q] > 0 & queue_beyond[q] = queue_held[q]
          -> 2 * queue_held[q] <= limit_of(ringlet_of(q)) / 2 + FRAME_BLOCKS)
  endforall;

invariant "half the limit left to reachable queues"
  forall r: ringlet_t do
    limit_of(r) < NO_SHARE
    -> 2 * beyond_held(r) <= limit_of(r)
  endforall;

invariant "lock on a live queue"
  forall r: ringlet_t do
    lock[r].valid -> queue[lock[r].queue].nonempty & ringlet_of(lock[r].queue) = r
  endforall;

liveness "pool refills"
  forall b: block_t do
    owner[b] = UNUSED | owner[b] = FREE_LIST | owner[b] = PREALLOC
  endforall;
