// Linked-list manager

module voq_llm
  import voq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n_core,
  input  logic                                phase,
  input  logic                                core_ready,

  input  logic                                alloc_req_valid,
  input  logic [15:0]                         alloc_req_data,
  output logic                                alloc_req_ready,
  output logic                                alloc_rsp_valid,
  output logic [15:0]                         alloc_rsp_data,
  input  logic                                free_valid,
  input  logic [15:0]                         free_data,
  output logic                                free_ready,

  input  logic [1:0]                          enq_valid,
  input  logic [1:0][HOP_BITS-1:0]            enq_hop,
  input  logic [1:0][BLOCK_BITS-1:0]          enq_first,
  input  logic [1:0][BLOCK_BITS-1:0]          enq_last,
  input  logic [1:0][LENGTH_BITS-1:0]         enq_length,
  input  logic [1:0][FRAME_BLOCK_BITS-1:0]    enq_count,
  output logic [1:0]                          enq_ready,
  input  logic                                splice_valid,
  input  logic [BLOCK_BITS-1:0]               splice_first,
  input  logic [BLOCK_BITS-1:0]               splice_last,
  output logic                                splice_ready,
  output logic [COUNT_BITS-1:0]               handed_out,

  output logic                                free_bad,
  output logic                                alloc_bad,
  output logic [1:0]                          enqueue_frame,

  input  logic [1:0]                          slot_take,
  input  logic [1:0]                          slot_next,
  input  logic [1:0]                          slot_pause,
  input  logic [1:0][HOP_BITS-1:0]            cand_queue,
  output logic [1:0][HOP_BITS-1:0]            query_queue,
  input  logic [1:0]                          query_nonempty,
  output logic [1:0]                          commit_valid,
  output logic [1:0][HOP_BITS-1:0]            commit_queue,
  output logic [1:0]                          run_active,
  output logic [1:0]                          run_valid,
  output logic [1:0][BLOCK_BITS-1:0]          run_block,
  output logic [1:0]                          run_start,
  output logic [1:0]                          run_end,
  output logic [1:0]                          run_tail,
  output logic [1:0][LENGTH_BITS-1:0]         run_length,
  output logic [1:0]                          run_empty
);

  localparam int ENTRY_BITS = 16;
  localparam int WORD_BITS = BLOCK_BITS - 1;
  localparam int PREALLOC = 8;
  localparam int LINKS = 4;
  localparam int HOLDS = 3;
  localparam int END_BIT = 15;

  typedef struct packed {
    logic [HOP_BITS-1:0]         hop;
    logic [BLOCK_BITS-1:0]       first;
    logic [BLOCK_BITS-1:0]       last;
    logic [LENGTH_BITS-1:0]      length;
    logic [FRAME_BLOCK_BITS-1:0] count;
  } descriptor_t;

  // Per-ringlet state

  // descriptor buffer
  descriptor_t [1:0][1:0] pending;
  logic [1:0]             pending_read;
  logic [1:0]             pending_write;
  logic [1:0][1:0]        pending_fill;
  logic [1:0][1:0]        pending_now;
  descriptor_t [1:0]      head;

  // enqueue read and write stages
  logic [1:0]                  read_cycle;
  logic [1:0]                  enq_start;
  logic [1:0]                  enq_empty_now;
  logic [1:0]                  meets_back;
  logic [1:0]                  writing;
  logic [1:0]                  writing_empty;
  logic [1:0]                  writing_forward;
  logic [1:0][31:0]            forward_word;
  logic [1:0][31:0]            old_word;
  logic [1:0][BLOCK_BITS-1:0]  old_tail;
  logic [1:0]                  hold;
  logic [1:0]                  commit;
  logic [1:0]                  link_needed;
  logic [1:0][BLOCK_BITS-1:0]  commit_last;
  logic [1:0][ENTRY_BITS-1:0]  commit_pointer;

  // pick pointer stages
  logic [1:0]                  meets_enqueue;
  logic [1:0]                  pick_forward;
  logic [1:0][31:0]            pick_word;
  logic [1:0][BLOCK_BITS-1:0]  pick_old_tail;
  logic [1:0]                  pick_held;
  logic [1:0][31:0]            head_word;
  logic [1:0][HOP_BITS-1:0]    take_queue;
  logic [1:0]                  second_active;
  logic [1:0]                  second_valid;
  logic [1:0][HOP_BITS-1:0]    second_queue;
  logic [1:0][BLOCK_BITS-1:0]  second_block;
  logic [1:0][BLOCK_BITS-1:0]  second_tail;
  logic [1:0]                  second_start;
  logic [1:0][FRAME_BLOCK_BITS-1:0] second_remain;
  logic [1:0][ENTRY_BITS-1:0]  second_pointer;
  logic [1:0]                  third_active;
  logic [1:0]                  third_take;
  logic [1:0]                  third_next;
  logic [1:0]                  third_continue;
  logic [1:0]                  third_at_tail;
  logic [1:0][HOP_BITS-1:0]    third_queue;
  logic [1:0][BLOCK_BITS-1:0]  third_block;
  logic [1:0][BLOCK_BITS-1:0]  third_tail;
  logic [1:0][FRAME_BLOCK_BITS-1:0] third_remain;
  logic [1:0][ENTRY_BITS-1:0]  third_pointer;
  logic [1:0]                  patch;
  logic [1:0][BLOCK_BITS-1:0]  tail_now;
  logic [1:0][ENTRY_BITS-1:0]  pointer_now;
  logic [1:0]                  write_back;
  logic [1:0]                  pick_read;

  // head tables
  logic [1:0]        head_w_en;
  logic [1:0]        head_r1_en;
  logic [1:0][3:0]   head_mask;
  logic [1:0][7:0]   head_addr0;
  logic [1:0][7:0]   head_addr1;
  logic [1:0][31:0]  head_data;
  logic [1:0][31:0]  head_read;

  // Shared link and length tables

  logic                   owner;
  logic                   writer;
  logic [31:0]            next_read0;
  logic [31:0]            next_read1;
  logic [31:0]            length_read;
  logic                   next_r1_en;
  logic [WORD_BITS-1:0]   next_addr1;
  logic                   next_w_en;
  logic                   next_r0_en;
  logic [WORD_BITS-1:0]   next_addr0;
  logic [ENTRY_BITS-1:0]  next_entry;
  logic                   next_half;
  logic                   length_r1_en;
  logic [WORD_BITS-1:0]   length_addr1;
  logic                   length_w_en;
  logic [WORD_BITS-1:0]   length_addr0;
  logic                   slot_free;
  logic                   link_go;
  logic                   insert_go;
  logic                   pop0_go;
  logic                   link_commit;
  logic                   insert_commit;
  logic [1:0]             from_head;
  logic [1:0]             from_forward;
  logic [1:0]             from_pointer;
  logic [WORD_BITS-1:0]   pick_addr1;
  logic [WORD_BITS-1:0]   free_addr0;
  logic                   free_meets;

  // allocation
  logic                   alloc_pin_valid;
  logic                   alloc_pin_link;
  logic [BLOCK_BITS-1:0]  alloc_pin_prev;
  logic [14:BLOCK_BITS]   alloc_pin_high;
  logic                   alloc_offered;
  logic                   alloc_now;
  logic                   alloc_from_fifo;
  logic [BLOCK_BITS-1:0]  alloc_block;
  logic                   alloc_link_bad;
  logic                   alloc_link_push;
  logic                   reply_valid;
  logic [BLOCK_BITS-1:0]  reply_block;
  logic [3:0]             alloc_need;
  logic [COUNT_BITS-1:0]  counter_left;
  logic                   blocks_sure;
  logic                   links_sure;

  // link queue
  logic [BLOCK_BITS-1:0]  link_prev [LINKS];
  logic [BLOCK_BITS-1:0]  link_new [LINKS];
  logic [1:0]             link_read;
  logic [1:0]             link_write;
  logic [2:0]             link_fill;
  logic [1:0]             link_head;
  logic [2:0]             link_now;
  logic                   link_done;

  // free
  logic                   free_pin_valid;
  logic [BLOCK_BITS-1:0]  free_pin_block;
  logic [15:BLOCK_BITS]   free_pin_high;
  logic                   free_offered;
  logic                   free_now;
  logic                   free_good;
  logic [BLOCK_BITS-1:0]  hold_block [HOLDS];
  logic [1:0]             hold_read;
  logic [1:0]             hold_write;
  logic [1:0]             hold_fill;
  logic                   hold_to_fifo;
  logic [1:0]             hold_head;
  logic [1:0]             hold_now;

  // preallocation FIFO
  logic [BLOCK_BITS-1:0]  fifo [PREALLOC];
  logic [2:0]             fifo_read;
  logic [2:0]             fifo_write;
  logic [3:0]             fifo_fill;
  logic [3:0]             fifo_soon;
  logic                   fifo_second;
  logic [BLOCK_BITS-1:0]  fifo_second_block;

  // free list
  logic                   list_valid;
  logic [BLOCK_BITS-1:0]  list_head;
  logic                   pop_pending;
  logic                   pop_port1;
  logic                   pop_half;
  logic [ENTRY_BITS-1:0]  pop_entry;
  logic                   pop_room;
  logic                   port1_free;
  logic                   chain_ok;
  logic                   chain;
  logic                   chain_push;
  logic [BLOCK_BITS-1:0]  chain_block;
  logic                   pop1_start;
  logic                   pop1_go;
  logic                   pop_start;

  // inserts
  logic                   splice_held;
  logic                   splice_now;
  logic                   splice_single;
  logic                   splice_direct;
  logic                   splice_insert;
  logic [BLOCK_BITS-1:0]  splice_first_held;
  logic [BLOCK_BITS-1:0]  splice_last_held;
  logic                   push_want;
  logic                   insert_want;
  logic                   pop_wait;
  logic [BLOCK_BITS-1:0]  insert_first;
  logic [BLOCK_BITS-1:0]  insert_last;
  logic                   insert_done;
  logic                   insert_splice;
  logic [BLOCK_BITS-1:0]  insert_head;
  logic                   push_done;

  // the ringlet that owns port 1 of the shared tables, and the enqueue writer
  assign owner = phase;
  assign writer = !phase;

  // Enqueue and pick pointers of each ringlet

  for (genvar r = 0; r < 2; r++) begin : ring

    assign read_cycle[r] = phase == 1'(r);
    // The buffer pops at the edge after the commit, so in the cycle of the
    // registered commit its head is the next entry.
    assign head[r] = pending[r][pending_read[r] ^ commit_valid[r]];
    assign pending_now[r] = pending_fill[r] - 2'(commit_valid[r]);

    // Descriptor buffer

    assign enq_ready[r] = pending_now[r] != 2'd2;

    always_ff @(posedge clk) begin
      if (enq_valid[r] && enq_ready[r]) begin
        pending[r][pending_write[r]] <= '{enq_hop[r], enq_first[r], enq_last[r], enq_length[r], enq_count[r]};
      end
    end

    always_ff @(posedge clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        pending_read[r] <= 1'b0;
        pending_write[r] <= 1'b0;
        pending_fill[r] <= '0;
      end else begin
        pending_read[r] <= pending_read[r] ^ commit_valid[r];
        pending_write[r] <= pending_write[r] ^ (enq_valid[r] && enq_ready[r]);
        pending_fill[r] <= pending_now[r] + 2'(enq_valid[r] && enq_ready[r]);
      end
    end

    // Enqueue read, in the ringlet's read cycle

    // An enqueue waits while allocation links are queued, so that every link
    // of its frame is in the table before the frame can be picked.
    assign enq_start[r] = read_cycle[r] && pending_now[r] != '0 && link_now == '0;
    assign meets_back[r] = write_back[r] && third_queue[r] == head[r].hop;
    assign query_queue[r] = head[r].hop;
    assign enq_empty_now[r] = (meets_back[r] && run_empty[r])
                              || !(query_nonempty[r] || (commit_valid[r] && commit_queue[r] == head[r].hop));

    always_ff @(posedge clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        writing[r] <= 1'b0;
      end else begin
        writing[r] <= enq_start[r];
      end
    end

    always_ff @(posedge clk) begin
      if (enq_start[r]) begin
        writing_empty[r] <= enq_empty_now[r];
        writing_forward[r] <= meets_back[r];
        forward_word[r] <= head_data[r];
      end
    end

    // Enqueue write, in the ringlet's slot cycle

    assign old_word[r] = writing_forward[r] ? forward_word[r] : head_read[r];
    assign old_tail[r] = old_word[r][16 +: BLOCK_BITS];
    assign link_needed[r] = writing[r] && !writing_empty[r];
    assign commit[r] = writing[r] && !hold[r];

    // The commit comes late in the cycle, so it only enables the writes and
    // this register, from which everything else follows a cycle later.
    always_ff @(posedge clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        commit_valid[r] <= 1'b0;
      end else begin
        commit_valid[r] <= commit[r];
      end
    end

    always_ff @(posedge clk) begin
      if (writing[r]) begin
        commit_queue[r] <= head[r].hop;
        commit_last[r] <= head[r].last;
        commit_pointer[r] <= {head[r].count, head[r].first};
      end
    end

    assign enqueue_frame[r] = commit_valid[r];

    // Pick of a taken candidate, in the slot cycle

    // The enqueue of the same queue writes this word now, so the pick takes
    // what the enqueue read a cycle earlier, with the tail it leaves.
    assign meets_enqueue[r] = writing[r] && cand_queue[r] == head[r].hop;

    // keep both tails, since whether the enqueue commits is known late
    always_ff @(posedge clk) begin
      if (slot_take[r]) begin
        take_queue[r] <= cand_queue[r];
        pick_forward[r] <= meets_enqueue[r];
        pick_word[r] <= {6'b0, head[r].last, old_word[r][15:0]};
        pick_old_tail[r] <= old_tail[r];
      end
    end

    always_ff @(posedge clk) begin
      pick_held[r] <= hold[r];
    end

    assign head_word[r] = !pick_forward[r] ? head_read[r]
                          : pick_held[r] ? {6'b0, pick_old_tail[r], pick_word[r][15:0]} : pick_word[r];

    // Slot-cycle stage: the block read in the last slot

    assign run_active[r] = second_active[r];
    assign run_valid[r] = second_valid[r];
    assign run_block[r] = second_block[r];
    assign run_start[r] = second_valid[r] && second_start[r];
    // The end flag outlives a pause, so a run paused between two frames
    // faces the same boundary when it goes on.
    assign run_end[r] = second_remain[r] == FRAME_BLOCK_BITS'(1);
    assign run_tail[r] = second_block[r] == second_tail[r];
    assign run_length[r] = second_block[r][WORD_BITS] ? length_read[16 +: LENGTH_BITS] : length_read[LENGTH_BITS-1:0];

    always_ff @(posedge clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        third_active[r] <= 1'b0;
        third_take[r] <= 1'b0;
        third_next[r] <= 1'b0;
        third_continue[r] <= 1'b0;
      end else if (!read_cycle[r]) begin
        third_active[r] <= second_active[r];
        third_take[r] <= slot_take[r];
        third_next[r] <= slot_next[r];
        third_continue[r] <= slot_next[r] || slot_pause[r];
      end
    end

    always_ff @(posedge clk) begin
      if (!read_cycle[r] && second_active[r]) begin
        third_queue[r] <= second_queue[r];
        third_block[r] <= second_block[r];
        third_tail[r] <= second_tail[r];
        third_remain[r] <= second_remain[r];
        third_at_tail[r] <= second_valid[r] && second_block[r] == second_tail[r];
        if (second_valid[r]) begin
          third_pointer[r] <= second_block[r][WORD_BITS] ? next_read1[16 +: ENTRY_BITS] : next_read1[ENTRY_BITS-1:0];
        end else begin
          third_pointer[r] <= second_pointer[r];
        end
      end
    end

    // Read-cycle stage: correct the run by an enqueue that committed at the
    // edge before, whose link write came after the run read its block.
    assign patch[r] = commit_valid[r] && commit_queue[r] == third_queue[r];
    assign tail_now[r] = patch[r] ? commit_last[r] : third_tail[r];
    assign pointer_now[r] = patch[r] && third_at_tail[r] ? commit_pointer[r] : third_pointer[r];
    assign run_empty[r] = third_at_tail[r] && !patch[r];
    assign write_back[r] = read_cycle[r] && third_active[r] && !third_continue[r];

    // link read of the slot's pick
    assign pick_read[r] = read_cycle[r] && (third_take[r] || third_next[r]);

    always_ff @(posedge clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        second_active[r] <= 1'b0;
        second_valid[r] <= 1'b0;
      end else if (read_cycle[r]) begin
        second_active[r] <= third_take[r] || (third_active[r] && third_continue[r]);
        second_valid[r] <= third_take[r] || third_next[r];
      end
    end

    always_ff @(posedge clk) begin
      if (read_cycle[r] && third_take[r]) begin
        second_queue[r] <= take_queue[r];
        second_block[r] <= head_word[r][BLOCK_BITS-1:0];
        second_remain[r] <= head_word[r][BLOCK_BITS +: FRAME_BLOCK_BITS];
        second_tail[r] <= head_word[r][16 +: BLOCK_BITS];
        second_start[r] <= 1'b1;
      end else if (read_cycle[r] && third_active[r] && third_next[r]) begin
        second_queue[r] <= third_queue[r];
        second_block[r] <= pointer_now[r][BLOCK_BITS-1:0];
        second_tail[r] <= tail_now[r];
        second_start[r] <= third_remain[r] == FRAME_BLOCK_BITS'(1);
        if (third_remain[r] == FRAME_BLOCK_BITS'(1)) begin
          second_remain[r] <= pointer_now[r][BLOCK_BITS +: FRAME_BLOCK_BITS];
        end else begin
          second_remain[r] <= third_remain[r] - 1'b1;
        end
      end else if (read_cycle[r] && third_active[r] && third_continue[r]) begin
        second_queue[r] <= third_queue[r];
        second_block[r] <= third_block[r];
        second_tail[r] <= tail_now[r];
        second_remain[r] <= third_remain[r];
        second_pointer[r] <= pointer_now[r];
        second_start[r] <= 1'b0;
      end
    end

    // Head table ports: the enqueue reads and the run writes back in the read
    // cycle, the pick reads and the enqueue writes in the slot cycle.
    assign head_addr1[r] = read_cycle[r] ? head[r].hop : cand_queue[r];
    assign head_r1_en[r] = read_cycle[r] ? enq_start[r] && !meets_back[r] : slot_take[r] && !meets_enqueue[r];
    assign head_addr0[r] = read_cycle[r] ? third_queue[r] : head[r].hop;
    assign head_w_en[r] = (write_back[r] && !run_empty[r]) || commit[r];
    assign head_mask[r] = !read_cycle[r] && !writing_empty[r] ? 4'hc : 4'hf;
    assign head_data[r] = read_cycle[r] ? {6'b0, tail_now[r], pointer_now[r]}
                                        : {6'b0, head[r].last, head[r].count, head[r].first};
  end

  // A write that a collision may still cancel also raises the read enable of
  // its port, so that the select is early and only the write enable is late.
  // A cancelled write becomes a harmless read of port 0.
  voq_sram_256x32 u_head0 (
    .clk     (clk),
    .w_en    (head_w_en[0]),
    .r0_en   (writing[0]),
    .w_mask  (head_mask[0]),
    .addr0   (head_addr0[0]),
    .w_data  (head_data[0]),
    .r0_data (),
    .r1_en   (head_r1_en[0]),
    .addr1   (head_addr1[0]),
    .r1_data (head_read[0])
  );

  voq_sram_256x32 u_head1 (
    .clk     (clk),
    .w_en    (head_w_en[1]),
    .r0_en   (writing[1]),
    .w_mask  (head_mask[1]),
    .addr0   (head_addr0[1]),
    .w_data  (head_data[1]),
    .r0_data (),
    .r1_en   (head_r1_en[1]),
    .addr1   (head_addr1[1]),
    .r1_data (head_read[1])
  );

  // Port 1 of the link and length tables

  // Each address source of port 1 has its own select. Only the owner ringlet
  // has a pick read in a cycle, and a pop goes only where it has none.
  for (genvar o = 0; o < 2; o++) begin : source
    assign from_head[o] = pick_read[o] && third_take[o] && !pick_forward[o];
    assign from_forward[o] = pick_read[o] && third_take[o] && pick_forward[o];
    assign from_pointer[o] = pick_read[o] && !third_take[o];
  end

  assign port1_free = !pick_read[owner];
  assign pick_addr1 = ({WORD_BITS{from_head[0]}} & head_read[0][WORD_BITS-1:0])
                      | ({WORD_BITS{from_head[1]}} & head_read[1][WORD_BITS-1:0])
                      | ({WORD_BITS{from_forward[0]}} & pick_word[0][WORD_BITS-1:0])
                      | ({WORD_BITS{from_forward[1]}} & pick_word[1][WORD_BITS-1:0])
                      | ({WORD_BITS{from_pointer[0]}} & pointer_now[0][WORD_BITS-1:0])
                      | ({WORD_BITS{from_pointer[1]}} & pointer_now[1][WORD_BITS-1:0]);
  assign next_r1_en = pick_read[0] || pick_read[1] || pop1_go;
  assign next_addr1 = pick_addr1
                      | ({WORD_BITS{pop1_start}} & list_head[WORD_BITS-1:0])
                      | ({WORD_BITS{chain_ok}} & pop_entry[WORD_BITS-1:0]);
  assign length_r1_en = pick_read[0] || pick_read[1];
  assign length_addr1 = pick_addr1;

  // Word collisions

  // An enqueue waits when its link or length write meets the word that port 1
  // of the same macro reads. Each address source is compared on its own, so
  // that the compare starts as soon as the read data arrive.
  for (genvar r = 0; r < 2; r++) begin : collide
    localparam int O = 1 - r;
    logic [WORD_BITS-1:0] tail_word;
    logic [WORD_BITS-1:0] first_word;
    logic                 link_meets;
    logic                 length_meets;

    assign tail_word = old_tail[r][WORD_BITS-1:0];
    assign first_word = head[r].first[WORD_BITS-1:0];
    assign link_meets = (from_head[O] && tail_word == head_read[O][WORD_BITS-1:0])
                        || (from_forward[O] && tail_word == pick_word[O][WORD_BITS-1:0])
                        || (from_pointer[O] && tail_word == pointer_now[O][WORD_BITS-1:0])
                        || (pop1_start && tail_word == list_head[WORD_BITS-1:0])
                        || (chain_ok && tail_word == pop_entry[WORD_BITS-1:0]);
    assign length_meets = (from_head[O] && first_word == head_read[O][WORD_BITS-1:0])
                          || (from_forward[O] && first_word == pick_word[O][WORD_BITS-1:0])
                          || (from_pointer[O] && first_word == pointer_now[O][WORD_BITS-1:0]);
    assign hold[r] = writing[r] && ((link_needed[r] && link_meets) || length_meets);
  end

  // Port 0 of the link table

  assign slot_free = !writing[writer];
  assign link_go = slot_free && link_now != '0;
  assign insert_go = slot_free && !link_go && insert_want && !pop_pending && !insert_done;
  assign pop0_go = slot_free && !link_go && !pop_wait && !insert_done && !pop_pending && list_valid && pop_room
                   && !port1_free;
  assign free_addr0 = link_go ? link_prev[link_head][WORD_BITS-1:0] : insert_last[WORD_BITS-1:0];
  assign free_meets = (from_head[0] && free_addr0 == head_read[0][WORD_BITS-1:0])
                      || (from_head[1] && free_addr0 == head_read[1][WORD_BITS-1:0])
                      || (from_forward[0] && free_addr0 == pick_word[0][WORD_BITS-1:0])
                      || (from_forward[1] && free_addr0 == pick_word[1][WORD_BITS-1:0])
                      || (from_pointer[0] && free_addr0 == pointer_now[0][WORD_BITS-1:0])
                      || (from_pointer[1] && free_addr0 == pointer_now[1][WORD_BITS-1:0])
                      || (pop1_start && free_addr0 == list_head[WORD_BITS-1:0])
                      || (chain_ok && free_addr0 == pop_entry[WORD_BITS-1:0]);
  assign link_commit = link_go && !free_meets;
  assign insert_commit = insert_go && !free_meets;

  always_comb begin
    next_addr0 = old_tail[writer][WORD_BITS-1:0];
    next_entry = {head[writer].count, head[writer].first};
    next_half = old_tail[writer][WORD_BITS];
    if (link_go || insert_go) begin
      next_addr0 = free_addr0;
    end
    if (link_go) begin
      next_entry = {6'b0, link_new[link_head]};
      next_half = link_prev[link_head][WORD_BITS];
    end else if (insert_go) begin
      next_entry = {!list_valid, 5'b0, list_head};
      next_half = insert_last[WORD_BITS];
    end else if (pop0_go) begin
      next_addr0 = list_head[WORD_BITS-1:0];
    end
  end

  assign next_w_en = (link_needed[0] && !hold[0]) || (link_needed[1] && !hold[1]) || link_commit || insert_commit;
  assign next_r0_en = pop0_go || link_needed[0] || link_needed[1] || link_go || insert_go;

  voq_sram_512x32 u_next (
    .clk     (clk),
    .w_en    (next_w_en),
    .r0_en   (next_r0_en),
    .w_mask  (next_half ? 4'hc : 4'h3),
    .addr0   (next_addr0),
    .w_data  ({next_entry, next_entry}),
    .r0_data (next_read0),
    .r1_en   (next_r1_en),
    .addr1   (next_addr1),
    .r1_data (next_read1)
  );

  // Length table, written by the enqueue and read by the pick

  assign length_w_en = commit[0] || commit[1];
  assign length_addr0 = head[writer].first[WORD_BITS-1:0];

  voq_sram_512x32 u_length (
    .clk     (clk),
    .w_en    (length_w_en),
    .r0_en   (writing[0] || writing[1]),
    .w_mask  (head[writer].first[WORD_BITS] ? 4'hc : 4'h3),
    .addr0   (length_addr0),
    .w_data  ({2'b0, head[writer].length, 2'b0, head[writer].length}),
    .r0_data (),
    .r1_en   (length_r1_en),
    .addr1   (length_addr1),
    .r1_data (length_read)
  );

  // Allocation

  // register the pins
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      alloc_pin_valid <= 1'b0;
      alloc_offered <= 1'b0;
    end else begin
      alloc_pin_valid <= alloc_req_valid;
      alloc_offered <= alloc_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    alloc_pin_link <= alloc_req_data[15];
    alloc_pin_prev <= alloc_req_data[BLOCK_BITS-1:0];
    alloc_pin_high <= alloc_req_data[14:BLOCK_BITS];
  end

  assign alloc_now = alloc_pin_valid && alloc_offered;
  assign alloc_from_fifo = fifo_fill != '0;
  assign alloc_block = alloc_from_fifo ? fifo[fifo_read] : handed_out[BLOCK_BITS-1:0];
  assign alloc_link_bad = alloc_pin_link && (|alloc_pin_high || COUNT_BITS'(alloc_pin_prev) >= handed_out);
  assign alloc_link_push = alloc_now && alloc_pin_link && !alloc_link_bad;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      reply_valid <= 1'b0;
      alloc_rsp_valid <= 1'b0;
      alloc_bad <= 1'b0;
      handed_out <= '0;
    end else begin
      reply_valid <= alloc_now;
      alloc_rsp_valid <= reply_valid;
      alloc_bad <= alloc_now && alloc_link_bad;
      handed_out <= handed_out + COUNT_BITS'(alloc_now && !alloc_from_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_now) begin
      reply_block <= alloc_block;
    end
    if (reply_valid) begin
      alloc_rsp_data <= {6'b0, reply_block};
    end
  end

  // The ready register promises a block and a link slot for a request two
  // edges ahead, counting the one in process and the one it already offered.
  assign alloc_need = 4'(alloc_now) + 4'(alloc_req_ready) + 4'd1;
  assign counter_left = COUNT_BITS'(BLOCKS) - handed_out;
  assign blocks_sure = fifo_fill >= alloc_need
                       || (!list_valid && !pop_pending && !insert_done
                           && COUNT_BITS'(fifo_fill) + counter_left >= COUNT_BITS'(alloc_need));
  assign links_sure = 4'(link_fill) + alloc_need <= 4'(LINKS);

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      alloc_req_ready <= 1'b0;
    end else begin
      alloc_req_ready <= core_ready && blocks_sure && links_sure;
    end
  end

  // Link queue

  // A link write found collision-free late in the cycle pops the queue at the
  // next edge, so meanwhile the queue's head is the next entry.
  assign link_head = link_read + 2'(link_done);
  assign link_now = link_fill - 3'(link_done);

  always_ff @(posedge clk) begin
    if (alloc_link_push) begin
      link_prev[link_write] <= alloc_pin_prev;
      link_new[link_write] <= alloc_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      link_done <= 1'b0;
      link_read <= '0;
      link_write <= '0;
      link_fill <= '0;
    end else begin
      link_done <= link_commit;
      link_read <= link_head;
      link_write <= link_write + 2'(alloc_link_push);
      link_fill <= link_now + 3'(alloc_link_push);
    end
  end

  // Free

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      free_pin_valid <= 1'b0;
      free_offered <= 1'b0;
    end else begin
      free_pin_valid <= free_valid;
      free_offered <= free_ready;
    end
  end

  always_ff @(posedge clk) begin
    free_pin_block <= free_data[BLOCK_BITS-1:0];
    free_pin_high <= free_data[15:BLOCK_BITS];
  end

  assign free_now = free_pin_valid && free_offered;
  assign free_good = free_now && !(|free_pin_high) && COUNT_BITS'(free_pin_block) < handed_out;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      free_bad <= 1'b0;
    end else begin
      free_bad <= free_now && !free_good;
    end
  end

  // hold freed blocks until the FIFO or the free list takes them
  assign hold_head = hold_read == 2'(HOLDS - 1) && push_done ? '0 : hold_read + 2'(push_done);
  assign hold_now = hold_fill - 2'(push_done);
  assign hold_to_fifo = hold_now != '0 && fifo_soon <= 4'(PREALLOC - 1);

  always_ff @(posedge clk) begin
    if (free_good) begin
      hold_block[hold_write] <= free_pin_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      hold_read <= '0;
      hold_write <= '0;
      hold_fill <= '0;
      free_ready <= 1'b0;
    end else begin
      if (hold_to_fifo) begin
        hold_read <= hold_head == 2'(HOLDS - 1) ? '0 : hold_head + 1'b1;
      end else begin
        hold_read <= hold_head;
      end
      if (free_good) begin
        hold_write <= hold_write == 2'(HOLDS - 1) ? '0 : hold_write + 1'b1;
      end
      hold_fill <= hold_now + 2'(free_good) - 2'(hold_to_fifo);
      free_ready <= core_ready
                    && 3'(hold_now) - 3'(hold_to_fifo) + 3'(free_now) + 3'(free_ready) + 3'd1 <= 3'(HOLDS);
    end
  end

  // Preallocation FIFO

  // A chained pop reaches the FIFO one edge after its read, from a register.
  assign fifo_soon = fifo_fill + 4'(chain_push);
  assign pop_room = fifo_soon <= 4'(PREALLOC - 2);
  assign pop_start = pop1_start || pop0_go;
  assign fifo_second = pop_start || chain_push || splice_direct;
  assign fifo_second_block = chain_push ? chain_block : splice_direct ? splice_first_held : list_head;

  always_ff @(posedge clk) begin
    if (hold_to_fifo) begin
      fifo[fifo_write] <= hold_block[hold_head];
    end
    if (fifo_second) begin
      fifo[fifo_write + 3'(hold_to_fifo)] <= fifo_second_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_fill <= '0;
    end else begin
      fifo_read <= fifo_read + 3'(alloc_now && alloc_from_fifo);
      fifo_write <= fifo_write + 3'(hold_to_fifo) + 3'(fifo_second);
      fifo_fill <= fifo_fill + 4'(hold_to_fifo) + 4'(fifo_second) - 4'(alloc_now && alloc_from_fifo);
    end
  end

  // Free list

  // splice register
  assign splice_now = splice_held && !(insert_done && insert_splice);
  assign splice_ready = !splice_now || splice_direct;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      splice_held <= 1'b0;
    end else begin
      splice_held <= (splice_now && !splice_direct) || (splice_valid && splice_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (splice_valid && splice_ready) begin
      splice_first_held <= splice_first;
      splice_last_held <= splice_last;
      splice_single <= splice_first == splice_last;
    end
  end

  // Put a dropped chain of one block into the preallocation FIFO, like a freed
  // block. Inserted onto the free list, such drops at one every second cycle
  // would starve the pops that refill the FIFO.
  assign splice_direct = splice_now && splice_single && fifo_soon <= 4'(PREALLOC - 2) && !chain_push;
  assign splice_insert = splice_now && !splice_direct;

  // splices first, then freed blocks that find the FIFO full
  assign push_want = hold_now != '0 && !hold_to_fifo;
  assign insert_want = splice_insert || push_want;
  assign pop_wait = splice_now || push_want;
  assign insert_first = splice_insert ? splice_first_held : hold_block[hold_head];
  assign insert_last = splice_insert ? splice_last_held : hold_block[hold_head];
  assign push_done = insert_done && !insert_splice;

  // An insert found collision-free late in the cycle takes effect at the
  // next edge, and no pop or insert uses the list head in between.
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      insert_done <= 1'b0;
    end else begin
      insert_done <= insert_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_go) begin
      insert_splice <= splice_insert;
      insert_head <= insert_first;
    end
  end

  // Pops go through port 1 when the owner ringlet reads no block, and chain
  // there one a cycle, the entry of one pop addressing the next. The end bit
  // of that entry arrives late, so it only stops the read and the push.
  assign pop_entry = pop_half ? (pop_port1 ? next_read1[31:16] : next_read0[31:16])
                              : (pop_port1 ? next_read1[15:0] : next_read0[15:0]);
  assign chain_ok = pop_pending && pop_port1 && port1_free && pop_room && !pop_wait;
  assign chain = chain_ok && !pop_entry[END_BIT];
  assign pop1_start = !pop_pending && !pop_wait && !insert_done && list_valid && pop_room && port1_free;
  assign pop1_go = chain || pop1_start;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      list_valid <= 1'b0;
      pop_pending <= 1'b0;
      pop_port1 <= 1'b0;
      chain_push <= 1'b0;
    end else begin
      if (insert_done) begin
        list_valid <= 1'b1;
      end else if (pop_pending) begin
        list_valid <= !pop_entry[END_BIT];
      end
      pop_pending <= pop1_go || pop0_go;
      pop_port1 <= pop1_go;
      chain_push <= chain;
    end
  end

  // Reset the head although the list starts empty. The first insert stores it
  // as the end entry's next block, which the collision compare of a chained
  // pop reads before the end bit is known.
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      list_head <= '0;
    end else if (insert_done) begin
      list_head <= insert_head;
    end else if (pop_pending) begin
      list_head <= pop_entry[BLOCK_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    chain_block <= pop_entry[BLOCK_BITS-1:0];
    pop_half <= chain_ok ? pop_entry[WORD_BITS] : list_head[WORD_BITS];
  end

endmodule
