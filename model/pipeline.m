-- Linked-list pipeline, cycle by cycle

-- planted faults: 0 none, 1 mask keeps the candidate and the queue granted,
-- 2 mask takes a continuing run's queue back, 3 no hold on a shared word,
-- 4 in-flight flag never cleared, 5 run tail not patched by a commit,
-- 6 run pointer not patched by a commit, 7 pick reads the head word the
-- enqueue writes
const
  FAULT: 0;

  BLOCKS: 4;
  HALF: 2;
  PREALLOC: 3;
  FRAME_BLOCKS: 2;
  QUEUES: 3;

  -- cut down to run in five minutes: ringlet 1 has a one-entry descriptor
  -- buffer and an egress that never stalls, and only queue 0 takes
  -- two-block frames
  DEPTH0: 2;
  DEPTH1: 1;

  -- client actions beside a descriptor to a queue
  ACT_NONE: QUEUES;
  ACT_DROP: QUEUES + 1;
  ACT_SMALL: QUEUES + 2;
  ACT_LARGE: QUEUES + 3;
  ACT_EXTEND: QUEUES + 4;
  ACT_DRAIN: QUEUES + 5;

  -- slot inputs: egress room and leave to continue a run
  SLOT_FULL: 0;
  SLOT_ROOM: 1;
  SLOT_CONTINUE: 2;

  -- candidate inputs beside the first or second masked queue
  PICK_KEEP: 2;

  -- longest run of cycles with no block moving while draining
  STALL_LIMIT: 16;

type
  block_t: 0..BLOCKS-1;
  handed_t: 0..BLOCKS;
  word_t: 0..HALF-1;
  half_t: 0..1;
  count_t: 0..FRAME_BLOCKS;
  size_t: 1..FRAME_BLOCKS;
  position_t: 0..FRAME_BLOCKS-1;
  queue_t: 0..QUEUES-1;
  ringlet_t: 0..1;
  fifo_index_t: 0..PREALLOC-1;
  fifo_fill_t: 0..PREALLOC;
  action_t: 0..QUEUES+5;
  slot_t: 0..2;
  pick_t: 0..2;
  owner_t: enum { UNUSED, FREE_LIST, PREALLOC_FIFO, CLIENT, QUEUE, TRANSMITTER };

  -- next-block entry: chain link with the next frame's block count, or
  -- free-list link with its end bit
  entry_t: record
    block: block_t;
    count: count_t;
    last: boolean;
  end;

  head_word_t: record
    head: block_t;
    count: count_t;
    tail: block_t;
  end;

  descriptor_t: record
    queue: queue_t;
    first: block_t;
    last: block_t;
    count: size_t;
  end;

  -- block read in the last slot, and the read-cycle copy of it
  second_t: record
    active: boolean;
    valid: boolean;
    queue: queue_t;
    block: block_t;
    tail: block_t;
    start: boolean;
    remain: size_t;
    pointer: entry_t;
  end;

  third_t: record
    active: boolean;
    take: boolean;
    next: boolean;
    continue: boolean;
    queue: queue_t;
    block: block_t;
    tail: block_t;
    remain: size_t;
    at_tail: boolean;
    pointer: entry_t;
  end;

  word_data_t: array[half_t] of entry_t;
  length_data_t: array[half_t] of block_t;

var
  phase: ringlet_t;

  -- memories and their port 1 read data
  head_table: array[queue_t] of head_word_t;
  next_table: array[block_t] of entry_t;
  length_table: array[block_t] of block_t;
  head_read: array[ringlet_t] of head_word_t;
  next_read1: word_data_t;
  next_read0: word_data_t;
  length_read: length_data_t;

  -- descriptor buffers and enqueue stages
  pending: array[ringlet_t] of record
    fill: 0..2;
    entry: array[0..1] of descriptor_t;
  end;
  writing: array[ringlet_t] of boolean;
  writing_empty: array[ringlet_t] of boolean;
  writing_forward: array[ringlet_t] of boolean;
  forward_word: array[ringlet_t] of head_word_t;
  commit_valid: array[ringlet_t] of boolean;
  commit_queue: array[ringlet_t] of queue_t;
  commit_last: array[ringlet_t] of block_t;
  commit_pointer: array[ringlet_t] of entry_t;

  -- schedulers
  nonempty: array[queue_t] of boolean;
  in_flight: array[queue_t] of boolean;
  mask: array[queue_t] of boolean;
  cand_valid: array[ringlet_t] of boolean;
  cand_queue: array[ringlet_t] of queue_t;
  held_length: array[ringlet_t] of block_t;

  -- pick stages
  take_queue: array[ringlet_t] of queue_t;
  pick_forward: array[ringlet_t] of boolean;
  pick_word: array[ringlet_t] of head_word_t;
  pick_old_tail: array[ringlet_t] of block_t;
  pick_held: array[ringlet_t] of boolean;
  second: array[ringlet_t] of second_t;
  third: array[ringlet_t] of third_t;

  -- block pool
  handed_out: handed_t;
  fifo: array[fifo_index_t] of block_t;
  fifo_fill: fifo_fill_t;
  hold_valid: boolean;
  hold_block: block_t;
  splice_held: boolean;
  splice_first: block_t;
  splice_last: block_t;
  splice_blocks: size_t;
  insert_done: boolean;
  insert_splice: boolean;
  insert_head: block_t;
  list_valid: boolean;
  list_head: block_t;
  pop_pending: boolean;
  pop_port1: boolean;
  pop_half: half_t;
  chain_push: boolean;
  chain_block: block_t;
  link_valid: boolean;
  link_done: boolean;
  link_previous: block_t;
  link_new: block_t;

  -- client
  client: record
    blocks: count_t;
    size: size_t;
    first: block_t;
    last: block_t;
  end;

  -- transmitter
  sending: array[ringlet_t] of record
    busy: boolean;
    queue: queue_t;
    tag: block_t;
    position: position_t;
    size: size_t;
  end;
  sent: array[block_t] of block_t;
  sent_count: handed_t;

  -- checker state
  owner: array[block_t] of owner_t;
  home: array[block_t] of queue_t;
  tag: array[block_t] of block_t;
  position: array[block_t] of position_t;
  frame_size: array[block_t] of size_t;
  order: array[queue_t] of record
    count: handed_t;
    frame: array[block_t] of block_t;
  end;
  draining: boolean;
  stall: 0..STALL_LIMIT;

function ringlet_of(q: queue_t): ringlet_t;
begin
  if q = QUEUES - 1 then return 1; else return 0; end;
end;

-- entries b and b + HALF share a word
function word_of(b: block_t): word_t;
begin
  return b % HALF;
end;

function half_of(b: block_t): half_t;
begin
  return b / HALF;
end;

-- the client's frame changes hands; its links may still be queued
procedure set_owner(first: block_t; source: owner_t; target: owner_t);
begin
  for b: block_t do
    if owner[b] = source & tag[b] = first then
      owner[b] := target;
    end;
  end;
end;

-- transmitter receives one egress command
procedure transmit(r: ringlet_t; b: block_t; q: queue_t; length: block_t;
                   start: boolean; finish: boolean);
begin
  if owner[b] != QUEUE then error "block sent twice or never queued"; end;
  assert home[b] = q "block sent from the wrong queue";
  assert length = tag[b] "length field of another frame";
  if start then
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
  assert finish = (position[b] + 1 = sending[r].size) "frame end flag wrong";
  if finish then
    undefine sending[r];
    sending[r].busy := false;
  else
    sending[r].busy := true;
  end;
  owner[b] := TRANSMITTER;
  undefine home[b];
  sent[sent_count] := b;
  sent_count := sent_count + 1;
end;

-- queue behind a candidate choice, QUEUES when there is none
function candidate(p: ringlet_t; pick: half_t): 0..QUEUES;
var seen: 0..QUEUES;
begin
  seen := 0;
  for q: queue_t do
    if ringlet_of(q) = p & mask[q] then
      if seen = pick then return q; end;
      seen := seen + 1;
    end;
  end;
  return QUEUES;
end;

function pooled(): boolean;
begin
  return forall b: block_t do
           owner[b] = UNUSED | owner[b] = FREE_LIST | owner[b] = PREALLOC_FIFO
         endforall;
end;

function pending_now(r: ringlet_t): 0..2;
begin
  if commit_valid[r] then return pending[r].fill - 1; else return pending[r].fill; end;
end;

-- an allocation is promised a block
function blocks_sure(): boolean;
begin
  return fifo_fill > 0
         | (!list_valid & !pop_pending & !insert_done & handed_out < BLOCKS);
end;

function link_now(): boolean;
begin
  return link_valid & !link_done;
end;

-- the client builds one frame at a time and never waits by choice
function can_extend(): boolean;
begin
  return client.blocks > 0 & client.blocks < client.size & blocks_sure() & !link_now();
end;

function complete(): boolean;
begin
  return client.blocks > 0 & client.blocks = client.size;
end;

function depth(r: ringlet_t): 1..2;
begin
  if r = 0 then return DEPTH0; else return DEPTH1; end;
end;

function can_send(a: action_t): boolean;
begin
  if !complete() then return false; end;
  if a = ACT_DROP then return !splice_held; end;
  if a != 0 & client.blocks > 1 then return false; end;
  return pending_now(ringlet_of(a)) < depth(ringlet_of(a));
end;

function client_busy(): boolean;
begin
  if client.blocks = 0 then return blocks_sure(); end;
  if can_extend() then return true; end;
  return exists a: 0..QUEUES do can_send(a) endexists;
end;

-- draining: no new frames, every slot has room
function drain_action(): action_t;
begin
  if can_extend() then return ACT_EXTEND; end;
  for a: 0..QUEUES-1 do
    if can_send(a) then return a; end;
  end;
  return ACT_NONE;
end;

-- which inputs make sense in this state
function input_ok(act: action_t; slot: slot_t; pick: pick_t): boolean;
var p: ringlet_t;
begin
  p := phase;

  -- the candidate register of ringlet p loads at this edge, or keeps a
  -- candidate that waits (credit and reach decide that in the block)
  if pick = 1 & candidate(p, 1) = QUEUES then return false; end;
  if pick = PICK_KEEP & !cand_valid[p] then return false; end;

  -- draining follows one schedule and stops when every block is back
  if draining | act = ACT_DRAIN then
    return act = ACT_DRAIN & !(draining & pooled()) & slot = SLOT_CONTINUE & pick = 0;
  end;

  -- client
  if act = ACT_NONE then return !client_busy(); end;
  if act = ACT_SMALL | act = ACT_LARGE then return client.blocks = 0 & blocks_sure(); end;
  if act = ACT_EXTEND then return can_extend(); end;
  return can_send(act);
end;

-- free list from its head to the block with the end bit
function free_list_ok(): boolean;
var b: block_t; done: boolean; length: handed_t; listed: handed_t;
begin
  if pop_pending then return true; end;
  length := 0;
  if insert_done | list_valid then
    if insert_done then b := insert_head; else b := list_head; end;
    done := false;
    for i: block_t do
      if !done then
        if owner[b] != FREE_LIST then return false; end;
        length := length + 1;
        if isundefined(next_table[b].last) then return false; end;
        if next_table[b].last then
          done := true;
        else
          b := next_table[b].block;
        end;
      end;
    end;
    if !done then return false; end;
  end;
  if splice_held & !(insert_done & insert_splice) then
    length := length + splice_blocks;
  end;
  listed := 0;
  for c: block_t do
    if owner[c] = FREE_LIST then listed := listed + 1; end;
  end;
  return listed = length;
end;

function fifo_ok(): boolean;
var listed: handed_t;
begin
  listed := 0;
  for i: fifo_index_t do
    if i < fifo_fill then
      if owner[fifo[i]] != PREALLOC_FIFO then return false; end;
      listed := listed + 1;
    end;
  end;
  if chain_push then
    if owner[chain_block] != PREALLOC_FIFO then return false; end;
    listed := listed + 1;
  end;
  for c: block_t do
    if owner[c] = PREALLOC_FIFO then listed := listed - 1; end;
  end;
  return listed = 0;
end;

-- a queue with nothing of it in flight
function quiet(q: queue_t): boolean;
var r: ringlet_t;
begin
  r := ringlet_of(q);
  if in_flight[q] | (commit_valid[r] & commit_queue[r] = q) then return false; end;
  if third[r].active & third[r].queue = q then return false; end;
  if second[r].active & second[r].queue = q then return false; end;
  if cand_valid[r] & cand_queue[r] = q then return false; end;
  for i: 0..1 do
    if i < pending[r].fill then
      if pending[r].entry[i].queue = q then return false; end;
    end;
  end;
  return true;
end;

-- head to tail walk holds exactly the blocks queued there
function queue_ok(q: queue_t): boolean;
var b: block_t; done: boolean; length: handed_t; homed: handed_t;
begin
  homed := 0;
  for c: block_t do
    if owner[c] = QUEUE & home[c] = q then homed := homed + 1; end;
  end;
  if nonempty[q] != (homed > 0) then return false; end;
  if !nonempty[q] then return true; end;
  if isundefined(head_table[q].count) | isundefined(head_table[q].tail) then return false; end;
  if head_table[q].count = 0 then return false; end;
  b := head_table[q].head;
  length := 0;
  done := false;
  for i: block_t do
    if !done then
      if owner[b] != QUEUE | home[b] != q then return false; end;
      length := length + 1;
      if b = head_table[q].tail then
        done := true;
      elsif isundefined(next_table[b].block) then
        return false;
      else
        b := next_table[b].block;
      end;
    end;
  end;
  return done & length = homed;
end;

startstate "reset"
begin
  phase := 0;
  undefine head_table;
  undefine next_table;
  undefine length_table;
  undefine head_read;
  undefine next_read1;
  undefine next_read0;
  undefine length_read;
  undefine pending;
  undefine forward_word;
  undefine commit_queue;
  undefine commit_last;
  undefine commit_pointer;
  undefine cand_queue;
  undefine held_length;
  undefine take_queue;
  undefine pick_word;
  undefine pick_old_tail;
  undefine second;
  undefine third;
  for r: ringlet_t do
    pending[r].fill := 0;
    writing[r] := false;
    writing_empty[r] := false;
    writing_forward[r] := false;
    commit_valid[r] := false;
    cand_valid[r] := false;
    pick_forward[r] := false;
    pick_held[r] := false;
    second[r].active := false;
    second[r].valid := false;
    third[r].active := false;
    third[r].take := false;
    third[r].next := false;
    third[r].continue := false;
  end;
  for q: queue_t do
    nonempty[q] := false;
    in_flight[q] := false;
    mask[q] := false;
  end;
  handed_out := 0;
  undefine fifo;
  fifo_fill := 0;
  hold_valid := false;
  undefine hold_block;
  splice_held := false;
  undefine splice_first;
  undefine splice_last;
  undefine splice_blocks;
  insert_done := false;
  insert_splice := false;
  undefine insert_head;
  list_valid := false;
  undefine list_head;
  pop_pending := false;
  pop_port1 := false;
  undefine pop_half;
  chain_push := false;
  undefine chain_block;
  link_valid := false;
  link_done := false;
  undefine link_previous;
  undefine link_new;
  undefine client;
  client.blocks := 0;
  undefine sending;
  for r: ringlet_t do sending[r].busy := false; end;
  undefine sent;
  sent_count := 0;
  for b: block_t do owner[b] := UNUSED; end;
  undefine home;
  undefine tag;
  undefine position;
  undefine frame_size;
  undefine order;
  for q: queue_t do order[q].count := 0; end;
  draining := false;
  stall := 0;
end;

ruleset act: action_t; slot: slot_t; pick: pick_t do
rule "clock edge"
  input_ok(act, slot, pick)
==>
var
  p: ringlet_t;
  w: ringlet_t;
  q: queue_t;
  b: block_t;
  action: action_t;
  before: array[block_t] of owner_t;

  -- read cycle of ringlet p
  head_p: descriptor_t;
  patch: boolean;
  back_queue: queue_t;
  tail_now: block_t;
  pointer_now: entry_t;
  run_empty: boolean;
  write_back: boolean;
  pick_read: boolean;
  enq_start: boolean;
  meets_back: boolean;
  enqueue_empty: boolean;
  back_word: head_word_t;
  head_word: head_word_t;
  pick_block: block_t;

  -- slot cycle of ringlet w
  head_w: descriptor_t;
  write_empty: boolean;
  old_word: head_word_t;
  old_tail: block_t;
  link_needed: boolean;
  hold: boolean;
  commit: boolean;
  lock: boolean;
  room: boolean;
  cont: boolean;
  slot_next: boolean;
  slot_pause: boolean;
  slot_take: boolean;
  meets_enqueue: boolean;
  taken: queue_t;
  run_end: boolean;
  length: block_t;

  -- pool
  port1_free: boolean;
  fifo_soon: 0..PREALLOC+1;
  pop_room: boolean;
  hold_to_fifo: boolean;
  push_done: boolean;
  splice_now: boolean;
  splice_direct: boolean;
  splice_insert: boolean;
  pop_wait: boolean;
  push_want: boolean;
  insert_want: boolean;
  insert_first: block_t;
  insert_last: block_t;
  pop_entry: entry_t;
  chain_ok: boolean;
  chain: boolean;
  pop1_start: boolean;
  pop1_go: boolean;
  slot_free: boolean;
  link_go: boolean;
  insert_go: boolean;
  pop0_go: boolean;
  free_address: block_t;
  free_meets: boolean;
  link_commit: boolean;
  insert_commit: boolean;
  alloc_now: boolean;
  alloc_block: block_t;
  release: boolean;
  stale: block_t;
  has_stale: boolean;

  -- port 1 of the link and length tables
  read1: boolean;
  read1_block: block_t;
  read1_word: word_t;
  next_write: boolean;
  next_write_word: word_t;
  next_write_entry: block_t;
  next_write_data: entry_t;
  read0: boolean;

  -- new candidate and mask of ringlet p
  grant: 0..QUEUES;
  load: boolean;
  nonempty_next: array[queue_t] of boolean;
  end_hit: array[queue_t] of boolean;
begin
  p := phase;
  w := 1 - p;
  release := sent_count > 0 & !hold_valid;
  has_stale := false;
  for i: block_t do before[i] := owner[i]; end;
  if act = ACT_DRAIN then
    action := drain_action();
    draining := true;
  else
    action := act;
  end;

  ---------------------------------------------------------------- read cycle of p

  -- run of p corrected by the commit of the edge before
  write_back := false;
  pick_read := false;
  run_empty := false;
  patch := false;
  if third[p].active then
    patch := commit_valid[p] & commit_queue[p] = third[p].queue;
    if patch & FAULT != 5 then
      tail_now := commit_last[p];
    else
      tail_now := third[p].tail;
    end;
    if patch & third[p].at_tail & FAULT != 6 then
      pointer_now := commit_pointer[p];
    else
      pointer_now := third[p].pointer;
    end;
    run_empty := third[p].at_tail & !patch;
    write_back := !third[p].continue;
    if write_back then
      back_queue := third[p].queue;
      if !run_empty & isundefined(pointer_now.block) then
        error "queue head lost at the writeback";
      end;
      if !run_empty then
        back_word.head := pointer_now.block;
        back_word.count := pointer_now.count;
        back_word.tail := tail_now;
      end;
    end;
  end;
  pick_read := third[p].take | third[p].next;

  -- enqueue read of p
  enq_start := pending_now(p) > 0 & !link_now();
  meets_back := false;
  enqueue_empty := false;
  if enq_start then
    if commit_valid[p] then head_p := pending[p].entry[1]; else head_p := pending[p].entry[0]; end;
    meets_back := write_back & third[p].queue = head_p.queue;
    enqueue_empty := (meets_back & run_empty)
                     | !(nonempty[head_p.queue] | (commit_valid[p] & commit_queue[p] = head_p.queue));
  end;

  -- head word of a taken candidate
  if pick_read then
    if third[p].next & isundefined(pointer_now.block) then
      error "run lost its next block";
    end;
  end;
  if third[p].take then
    if !pick_forward[p] then
      head_word := head_read[p];
    elsif pick_held[p] then
      head_word := pick_word[p];
      head_word.tail := pick_old_tail[p];
    else
      head_word := pick_word[p];
    end;
    pick_block := head_word.head;
  elsif third[p].next then
    pick_block := pointer_now.block;
  end;
  if pick_read then
    if owner[pick_block] != QUEUE then error "block picked twice or never queued"; end;
  end;

  ---------------------------------------------------------------- slot cycle of w

  -- enqueue write of w
  link_needed := false;
  if writing[w] then
    if commit_valid[w] then head_w := pending[w].entry[1]; else head_w := pending[w].entry[0]; end;
    if writing_forward[w] then old_word := forward_word[w]; else old_word := head_read[w]; end;
    write_empty := writing_empty[w];
    link_needed := !write_empty;
    if link_needed then old_tail := old_word.tail; end;
  end;

  -- slot decision of w
  room := slot != SLOT_FULL | w = 1;
  run_end := second[w].valid & second[w].remain = 1;
  lock := second[w].active & !run_end;
  cont := second[w].active & run_end & second[w].block != second[w].tail & slot = SLOT_CONTINUE;
  slot_next := (lock & room) | cont;
  slot_pause := lock & !room;
  slot_take := cand_valid[w] & !lock & !cont & room;
  if slot_take then
    taken := cand_queue[w];
    if !nonempty[taken] then error "pick of an empty queue"; end;
  end;
  meets_enqueue := writing[w] & slot_take & cand_queue[w] = head_w.queue & FAULT != 7;

  ---------------------------------------------------------------- pool

  port1_free := !pick_read;
  fifo_soon := fifo_fill;
  if chain_push then fifo_soon := fifo_soon + 1; end;
  pop_room := fifo_soon <= PREALLOC - 2;
  push_done := insert_done & !insert_splice;
  hold_to_fifo := hold_valid & !push_done & fifo_soon <= PREALLOC - 1;
  splice_now := splice_held & !(insert_done & insert_splice);
  -- a dropped single block goes into the FIFO through the pops' write port
  splice_direct := splice_now & splice_blocks = 1 & fifo_soon <= PREALLOC - 2 & !chain_push;
  splice_insert := splice_now & !splice_direct;
  push_want := hold_valid & !push_done & !hold_to_fifo;
  insert_want := splice_insert | push_want;
  pop_wait := splice_now | push_want;
  if splice_insert then
    insert_first := splice_first;
    insert_last := splice_last;
  elsif push_want then
    insert_first := hold_block;
    insert_last := hold_block;
  end;
  chain_ok := false;
  if pop_pending then
    if pop_port1 then pop_entry := next_read1[pop_half]; else pop_entry := next_read0[pop_half]; end;
    if isundefined(pop_entry.last) then error "free-list entry missing"; end;
    if !pop_entry.last & isundefined(pop_entry.block) then error "free-list entry missing"; end;
    chain_ok := pop_port1 & port1_free & pop_room & !pop_wait;
  end;
  chain := chain_ok & !pop_entry.last;
  pop1_start := !pop_pending & !pop_wait & !insert_done & list_valid & pop_room & port1_free;
  pop1_go := chain | pop1_start;
  slot_free := !writing[w];
  link_go := slot_free & link_now();
  insert_go := slot_free & !link_go & insert_want & !pop_pending & !insert_done;
  pop0_go := slot_free & !link_go & !pop_wait & !insert_done & !pop_pending & list_valid
             & pop_room & !port1_free;

  -- port 1 of the link and length tables: the pick of p, else a pop
  read1 := pick_read | pop1_go;
  if pick_read then
    read1_block := pick_block;
  elsif pop1_start then
    read1_block := list_head;
  elsif chain then
    read1_block := pop_entry.block;
  end;
  if read1 then read1_word := word_of(read1_block); end;

  -- allocation link or insert on port 0, waiting on a shared word
  free_meets := false;
  if link_go | insert_go then
    if link_go then free_address := link_previous; else free_address := insert_last; end;
    if pick_read & word_of(free_address) = word_of(pick_block) then free_meets := true; end;
    if pop1_start & word_of(free_address) = word_of(list_head) then free_meets := true; end;
    if chain & word_of(free_address) = word_of(pop_entry.block) then free_meets := true; end;
  end;
  link_commit := link_go & !free_meets;
  insert_commit := insert_go & !free_meets;

  -- enqueue of w waits on a shared word
  hold := false;
  if writing[w] then
    if link_needed then
      if pick_read & word_of(old_tail) = word_of(pick_block) then hold := true; end;
      if pop1_start & word_of(old_tail) = word_of(list_head) then hold := true; end;
      if chain & word_of(old_tail) = word_of(pop_entry.block) then hold := true; end;
    end;
    if pick_read & word_of(head_w.first) = word_of(pick_block) then hold := true; end;
  end;
  if FAULT = 3 then hold := false; end;
  if hold then cover true "enqueue held on a shared word"; end;
  commit := writing[w] & !hold;

  ---------------------------------------------------------------- macro checks

  -- head table of p: writeback against the enqueue read
  if write_back & !run_empty & enq_start & !meets_back then
    if third[p].queue = head_p.queue then error "head word read and written in one cycle"; end;
  end;
  -- head table of w: enqueue write against the pick read
  if commit & slot_take & !meets_enqueue then
    if cand_queue[w] = head_w.queue then error "head word read and written in one cycle"; end;
  end;

  next_write := false;
  if link_needed & !hold then
    next_write := true;
    next_write_entry := old_tail;
    next_write_data.block := head_w.first;
    next_write_data.count := head_w.count;
    next_write_data.last := false;
  elsif link_commit then
    next_write := true;
    next_write_entry := link_previous;
    next_write_data.block := link_new;
    next_write_data.count := 0;
    next_write_data.last := false;
  elsif insert_commit then
    next_write := true;
    next_write_entry := insert_last;
    if list_valid then
      next_write_data.block := list_head;
    else
      undefine next_write_data.block;
    end;
    next_write_data.count := 0;
    next_write_data.last := !list_valid;
  end;
  if next_write then
    next_write_word := word_of(next_write_entry);
    if read1 & read1_word = next_write_word then
      error "link word read and written in one cycle";
    end;
  end;
  if commit & pick_read & word_of(head_w.first) = word_of(pick_block) then
    error "length word read and written in one cycle";
  end;
  read0 := pop0_go;

  ---------------------------------------------------------------- egress of w

  if second[w].valid then
    if second[w].start then
      length := length_read[half_of(second[w].block)];
      held_length[w] := length;
    else
      length := held_length[w];
    end;
    transmit(w, second[w].block, second[w].queue, length, second[w].start, run_end);
    stale := second[w].block;
    has_stale := true;
    if run_end then undefine held_length[w]; end;
  end;

  ---------------------------------------------------------------- scheduler flags

  for i: queue_t do
    end_hit[i] := write_back & third[p].queue = i;
    nonempty_next[i] := (nonempty[i] | (commit_valid[ringlet_of(i)] & commit_queue[ringlet_of(i)] = i))
                        & !(end_hit[i] & run_empty);
  end;
  if FAULT = 2 & third[p].active & third[p].continue then
    end_hit[third[p].queue] := true;
  end;

  -- candidate of p from the mask of two edges before
  load := pick != PICK_KEEP;
  if load then
    grant := candidate(p, pick);
    if cand_valid[p] then cover grant < QUEUES "waiting candidate replaced"; end;
  else
    cover true "candidate waits";
  end;

  -- mask of p for the candidate two edges on, without the candidate register
  for i: queue_t do
    if ringlet_of(i) = p then
      mask[i] := nonempty_next[i] & !(in_flight[i] & !end_hit[i]);
      if FAULT != 1 then
        if cand_valid[p] & cand_queue[p] = i then mask[i] := false; end;
        if load & grant = i then mask[i] := false; end;
      end;
    end;
  end;

  -- in-flight flags: set by a take, cleared by the writeback
  if slot_take then in_flight[cand_queue[w]] := true; end;
  if write_back & FAULT != 4 then in_flight[third[p].queue] := false; end;
  nonempty := nonempty_next;

  ---------------------------------------------------------------- pick stages

  -- slot-cycle stage of w to its read-cycle stage
  if second[w].active then
    third[w].queue := second[w].queue;
    third[w].block := second[w].block;
    third[w].tail := second[w].tail;
    third[w].remain := second[w].remain;
    third[w].at_tail := second[w].valid & second[w].block = second[w].tail;
    if second[w].valid then
      third[w].pointer := next_read1[half_of(second[w].block)];
    else
      third[w].pointer := second[w].pointer;
    end;
  else
    undefine third[w];
  end;
  third[w].active := second[w].active;
  third[w].take := slot_take;
  third[w].next := slot_next;
  third[w].continue := slot_next | slot_pause;
  undefine second[w];
  second[w].active := false;
  second[w].valid := false;
  if slot_take then
    take_queue[w] := cand_queue[w];
    pick_forward[w] := meets_enqueue;
    if meets_enqueue then
      pick_word[w].head := old_word.head;
      pick_word[w].count := old_word.count;
      pick_word[w].tail := head_w.last;
      if link_needed then pick_old_tail[w] := old_tail; end;
    end;
  end;
  pick_held[w] := hold;

  -- read-cycle stage of p to its slot-cycle stage
  second[p].active := third[p].take | (third[p].active & third[p].continue);
  second[p].valid := third[p].take | third[p].next;
  if third[p].take then
    second[p].queue := take_queue[p];
    second[p].block := head_word.head;
    if head_word.count = 0 then error "queue head is not a frame start"; end;
    second[p].remain := head_word.count;
    second[p].tail := head_word.tail;
    second[p].start := true;
    cover third[p].active "take while another run writes back";
  elsif third[p].active & third[p].next then
    second[p].queue := third[p].queue;
    second[p].block := pointer_now.block;
    second[p].tail := tail_now;
    second[p].start := third[p].remain = 1;
    if third[p].remain = 1 then
      if pointer_now.count = 0 then error "continued run does not reach a frame start"; end;
      second[p].remain := pointer_now.count;
      cover true "run continues with the next frame";
    else
      second[p].remain := third[p].remain - 1;
    end;
    if patch then cover true "run patched by a commit"; end;
  elsif third[p].active & third[p].continue then
    second[p].queue := third[p].queue;
    second[p].block := third[p].block;
    second[p].tail := tail_now;
    second[p].remain := third[p].remain;
    second[p].pointer := pointer_now;
    second[p].start := false;
    cover true "locked run paused";
  end;
  if write_back & patch then cover true "writeback patched by a commit"; end;
  undefine third[p];
  third[p].active := false;
  third[p].take := false;
  third[p].next := false;
  third[p].continue := false;
  undefine take_queue[p];
  pick_forward[p] := false;
  undefine pick_word[p];
  undefine pick_old_tail[p];
  pick_held[p] := false;

  -- candidates: a taken one leaves the register, p's register loads
  if slot_take then
    undefine cand_queue[w];
    cand_valid[w] := false;
  end;
  if load then
    if grant < QUEUES then
      cand_valid[p] := true;
      cand_queue[p] := grant;
    else
      undefine cand_queue[p];
      cand_valid[p] := false;
    end;
  end;

  ---------------------------------------------------------------- enqueue stages

  -- w writes and commits, p starts its read
  if commit then
    cover link_needed "enqueue links behind a tail";
    if meets_enqueue then cover true "pick takes the word of an enqueue"; end;
    commit_queue[w] := head_w.queue;
    commit_last[w] := head_w.last;
    commit_pointer[w].block := head_w.first;
    commit_pointer[w].count := head_w.count;
    commit_pointer[w].last := false;
  else
    undefine commit_queue[w];
    undefine commit_last[w];
    undefine commit_pointer[w];
  end;
  commit_valid[w] := commit;
  writing[w] := false;
  writing_empty[w] := false;
  writing_forward[w] := false;
  undefine forward_word[w];

  writing[p] := enq_start;
  writing_empty[p] := enqueue_empty;
  writing_forward[p] := meets_back;
  if meets_back then
    cover true "enqueue takes the word of a writeback";
    forward_word[p] := back_word;
  end;

  -- buffers drop the committed entry one edge after the commit
  for r: ringlet_t do
    if (r = p & commit_valid[p]) then
      pending[r].entry[0] := pending[r].entry[1];
      undefine pending[r].entry[1];
      pending[r].fill := pending[r].fill - 1;
    end;
  end;
  commit_valid[p] := false;
  undefine commit_queue[p];
  undefine commit_last[p];
  undefine commit_pointer[p];

  ---------------------------------------------------------------- memories

  -- head tables
  if write_back & !run_empty then
    head_table[back_queue] := back_word;
  end;
  if commit then
    -- the whole word for an empty queue, else the tail half
    if write_empty then
      head_table[head_w.queue].head := head_w.first;
      head_table[head_w.queue].count := head_w.count;
    end;
    head_table[head_w.queue].tail := head_w.last;
  end;

  -- port 1 reads of the head tables
  undefine head_read;
  if enq_start & !meets_back then
    head_read[p] := head_table[head_p.queue];
  end;
  if slot_take & !meets_enqueue then
    head_read[w] := head_table[taken];
  end;

  -- link and length tables
  if next_write then
    next_table[next_write_entry] := next_write_data;
  end;
  if commit then
    length_table[head_w.first] := head_w.first;
  end;
  -- only the half that the reader selects is kept
  undefine next_read1;
  undefine length_read;
  if read1 then
    next_read1[half_of(read1_block)] := next_table[read1_block];
  end;
  if pick_read & !isundefined(length_table[pick_block]) then
    length_read[half_of(pick_block)] := length_table[pick_block];
  end;
  undefine next_read0;
  if read0 then
    next_read0[half_of(list_head)] := next_table[list_head];
  end;

  -- entries of a block that left its list are never read again
  if has_stale then
    undefine next_table[stale];
    undefine length_table[stale];
  end;
  if chain_push then
    undefine next_table[chain_block];
  end;
  if pop1_start | pop0_go then
    undefine next_table[list_head];
  end;
  if write_back & run_empty then
    undefine head_table[back_queue];
  end;

  ---------------------------------------------------------------- pool registers

  -- allocation
  alloc_now := action = ACT_SMALL | action = ACT_LARGE | action = ACT_EXTEND;
  if alloc_now then
    if fifo_fill > 0 then
      alloc_block := fifo[0];
      assert owner[alloc_block] = PREALLOC_FIFO "allocated block was not in the FIFO";
    else
      alloc_block := handed_out;
      assert owner[alloc_block] = UNUSED "counter handed out a block in use";
      handed_out := handed_out + 1;
    end;
  end;

  -- link queue
  if link_done then
    link_valid := false;
    undefine link_previous;
    undefine link_new;
  end;
  link_done := link_commit;
  if alloc_now & client.blocks > 0 then
    link_valid := true;
    link_previous := client.last;
    link_new := alloc_block;
  end;

  -- preallocation FIFO: allocation out, held block and popped block in
  if alloc_now & fifo_fill > 0 then
    for i: fifo_index_t do
      if i + 1 < fifo_fill then fifo[i] := fifo[i + 1]; end;
    end;
    fifo_fill := fifo_fill - 1;
    undefine fifo[fifo_fill];
  end;
  if hold_to_fifo then
    fifo[fifo_fill] := hold_block;
    fifo_fill := fifo_fill + 1;
    owner[hold_block] := PREALLOC_FIFO;
  end;
  if pop1_start | pop0_go then
    assert owner[list_head] = FREE_LIST "popped block was not on the free list";
    fifo[fifo_fill] := list_head;
    fifo_fill := fifo_fill + 1;
    owner[list_head] := PREALLOC_FIFO;
  elsif chain_push then
    fifo[fifo_fill] := chain_block;
    fifo_fill := fifo_fill + 1;
  elsif splice_direct then
    cover true "dropped block straight into the FIFO";
    fifo[fifo_fill] := splice_first;
    fifo_fill := fifo_fill + 1;
    owner[splice_first] := PREALLOC_FIFO;
  end;

  -- inserts: splices first, then freed blocks that find the FIFO full
  if insert_commit then
    if !splice_insert then
      owner[hold_block] := FREE_LIST;
      cover true "free pushed onto the free list";
    else
      cover list_valid "chain spliced onto the free list";
    end;
  end;
  if insert_done then
    list_valid := true;
    list_head := insert_head;
  elsif pop_pending then
    list_valid := !pop_entry.last;
    if pop_entry.last then undefine list_head; else list_head := pop_entry.block; end;
  end;
  if (insert_done & insert_splice) | splice_direct then
    splice_held := false;
    undefine splice_first;
    undefine splice_last;
    undefine splice_blocks;
  end;
  if push_done | hold_to_fifo then
    hold_valid := false;
    undefine hold_block;
  end;
  if insert_go then
    insert_splice := splice_insert;
    insert_head := insert_first;
  else
    insert_splice := false;
    undefine insert_head;
  end;
  insert_done := insert_commit;

  -- pops
  if chain then
    assert owner[pop_entry.block] = FREE_LIST "popped block was not on the free list";
    owner[pop_entry.block] := PREALLOC_FIFO;
    chain_block := pop_entry.block;
    cover true "chained pop";
  else
    undefine chain_block;
  end;
  chain_push := chain;
  pop_pending := pop1_go | pop0_go;
  pop_port1 := pop1_go;
  if chain then
    pop_half := half_of(pop_entry.block);
  elsif pop1_start | pop0_go then
    pop_half := half_of(list_head);
    if pop0_go then cover true "pop through port 0"; end;
  else
    undefine pop_half;
  end;

  ---------------------------------------------------------------- client and transmitter

  if alloc_now then
    if action = ACT_SMALL then client.size := 1; end;
    if action = ACT_LARGE then client.size := 2; end;
    if client.blocks = 0 then
      client.first := alloc_block;
      tag[alloc_block] := alloc_block;
    else
      tag[alloc_block] := client.first;
    end;
    owner[alloc_block] := CLIENT;
    position[alloc_block] := client.blocks;
    client.last := alloc_block;
    client.blocks := client.blocks + 1;
  elsif action = ACT_DROP then
    set_owner(client.first, CLIENT, FREE_LIST);
    for i: block_t do
      if owner[i] = FREE_LIST then
        undefine tag[i];
        undefine position[i];
      end;
    end;
    splice_held := true;
    splice_first := client.first;
    splice_last := client.last;
    splice_blocks := client.blocks;
    undefine client;
    client.blocks := 0;
  elsif action < QUEUES then
    q := action;
    set_owner(client.first, CLIENT, QUEUE);
    for i: block_t do
      if owner[i] = QUEUE & isundefined(home[i]) then home[i] := q; end;
    end;
    alias e: pending[ringlet_of(q)] do
      e.entry[e.fill].queue := q;
      e.entry[e.fill].first := client.first;
      e.entry[e.fill].last := client.last;
      e.entry[e.fill].count := client.blocks;
      e.fill := e.fill + 1;
    end;
    frame_size[client.first] := client.blocks;
    order[q].frame[order[q].count] := client.first;
    order[q].count := order[q].count + 1;
    undefine client;
    client.blocks := 0;
  end;

  if release then
    b := sent[0];
    for i: block_t do
      if i + 1 < sent_count then sent[i] := sent[i + 1]; end;
    end;
    sent_count := sent_count - 1;
    undefine sent[sent_count];
    undefine tag[b];
    undefine position[b];
    hold_valid := true;
    hold_block := b;
  end;

  -- a block must move within the stall limit while draining
  cover draining & pooled() "drained";
  if draining then
    if forall i: block_t do before[i] = owner[i] endforall then
      if stall + 1 = STALL_LIMIT then
        error "no block moved while draining";
      end;
      stall := stall + 1;
    else
      stall := 0;
    end;
  end;

  phase := w;
end;
end;

invariant "free list holds its blocks"
  free_list_ok();

invariant "preallocation FIFO holds its blocks"
  fifo_ok();

invariant "idle queues match their blocks"
  forall q: queue_t do quiet(q) -> queue_ok(q) endforall;

invariant "never-used blocks unused"
  forall b: block_t do (b >= handed_out) = (owner[b] = UNUSED) endforall;
