// Descriptor intake

module voq_intake
  import voq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n_core,
  input  logic                             phase,

  input  logic                             desc_valid,
  input  logic [DESC_BITS-1:0]             desc_data,
  output logic                             desc_ready,

  output logic [1:0]                       enq_valid,
  output logic [1:0][HOP_BITS-1:0]         enq_hop,
  output logic [1:0][BLOCK_BITS-1:0]       enq_first,
  output logic [1:0][BLOCK_BITS-1:0]       enq_last,
  output logic [1:0][LENGTH_BITS-1:0]      enq_length,
  output logic [1:0][FRAME_BLOCK_BITS-1:0] enq_count,
  input  logic [1:0]                       enq_ready,

  output logic                             splice_valid,
  output logic [BLOCK_BITS-1:0]            splice_first,
  output logic [BLOCK_BITS-1:0]            splice_last,
  input  logic                             splice_ready,

  input  logic [COUNT_BITS-1:0]            handed_out,
  input  logic [1:0]                       pick_block,
  input  logic [1:0][COUNT_BITS-1:0]       block_limit,
  input  logic [1:0][HOP_BITS-1:0]         reach,
  output logic [1:0][COUNT_BITS-1:0]       held,

  output logic [1:0]                       limit_read,
  output logic [1:0][HOP_BITS-1:0]         limit_queue,
  input  logic [1:0][COUNT_BITS-1:0]       limit_count,
  output logic [1:0]                       limit_add,
  output logic [1:0][HOP_BITS-1:0]         add_queue,
  output logic [1:0][FRAME_BLOCK_BITS-1:0] add_blocks,

  output logic                             sweep_active,
  output logic [HOP_BITS-1:0]              sweep_addr,
  output logic                             core_ready,

  input  logic                             st_req,
  input  logic                             st_we,
  input  logic [HOP_BITS-1:0]              st_addr,
  input  logic [31:0]                      st_wdata,
  output logic                             st_ack,
  output logic [31:0]                      st_rdata,

  output logic                             drop_block,
  output logic                             drop_length,
  output logic                             drop_station,
  output logic [1:0]                       drop_limit,
  output logic [1:0]                       drop_share
);

  // descriptor word
  localparam int FIRST_LSB = 14;
  localparam int LAST_LSB = 24;
  localparam int STATION_LSB = 34;

  // station entry
  localparam int ENTRY_VALID = 31;
  localparam int ENTRY_RINGLET = 8;

  localparam int FIFO_DEPTH = 4;
  localparam int SPLICE_DEPTH = 4;
  localparam int POINTER_BITS = 2;
  localparam int FILL_BITS = 3;
  localparam int STAGES = 3;
  localparam int RISE_BITS = 8;

  typedef struct packed {
    logic                        valid;
    logic                        ringlet;
    logic [HOP_BITS-1:0]         hop;
  } entry_t;

  typedef struct packed {
    logic [HOP_BITS-1:0]         hop;
    logic [BLOCK_BITS-1:0]       first;
    logic [BLOCK_BITS-1:0]       last;
    logic [LENGTH_BITS-1:0]      length;
    logic [FRAME_BLOCK_BITS-1:0] count;
  } frame_t;

  // pin stage
  logic                          pin_valid;
  logic                          pin_move;
  logic                          pin_free;
  logic [LENGTH_BITS-1:0]        pin_length;
  logic [BLOCK_BITS-1:0]         pin_first;
  logic [BLOCK_BITS-1:0]         pin_last;
  logic [HOP_BITS-1:0]           pin_station;
  logic                          accept;

  // lookup stage, station read in flight
  logic                          look_valid;
  logic                          look_move;
  logic                          look_free;
  logic                          look_valid_next;
  logic [HOP_BITS-1:0]           look_station_next;
  logic [LENGTH_BITS-1:0]        look_length;
  logic [BLOCK_BITS-1:0]         look_first;
  logic [BLOCK_BITS-1:0]         look_last;
  logic [HOP_BITS-1:0]           look_station;
  logic [FRAME_BLOCK_BITS-1:0]   look_count;
  logic                          look_block_bad;
  logic                          look_length_bad;
  logic [FRAME_BLOCK_BITS-1:0]   pin_count;
  logic                          pin_block_bad;
  logic                          pin_length_bad;

  // decision stage
  logic                          decide_valid;
  logic                          decide_leave;
  logic [LENGTH_BITS-1:0]        decide_length;
  logic [BLOCK_BITS-1:0]         decide_first;
  logic [BLOCK_BITS-1:0]         decide_last;
  logic [FRAME_BLOCK_BITS-1:0]   decide_count;
  logic                          decide_block_bad;
  logic                          decide_length_bad;
  entry_t                        decide_entry;
  entry_t                        read_entry;
  logic                          station_bad;
  logic                          length_drop;
  logic                          station_drop;
  logic                          splice_drop;
  logic                          accepted;
  logic [1:0]                    push;
  frame_t                        push_frame;

  // station table ports
  logic                          port0_write;
  logic                          port0_read;
  logic [HOP_BITS-1:0]           port0_addr;
  logic [31:0]                   port0_data;
  logic [31:0]                   port0_rdata;
  logic                          port1_read;
  logic [31:0]                   port1_rdata;
  logic                          collide;
  logic                          forward;
  entry_t                        forward_entry;
  logic                          read_pending;
  logic                          access_pending;
  entry_t                        access_entry;

  // descriptor FIFOs
  logic [1:0][FILL_BITS-1:0]     fill;
  logic [1:0]                    room;
  logic [1:0]                    pop;

  // limit stages
  logic [1:0]                    checking;
  logic [1:0]                    limit_go;
  logic [1:0]                    limit_accept;
  logic [1:0]                    limit_over;
  logic [1:0]                    share_over;
  logic [1:0][HOP_BITS-1:0]      share_reach;
  logic [1:0]                    beyond;
  logic [1:0]                    limit_splice;
  logic [1:0][BLOCK_BITS-1:0]    limit_first;
  logic [1:0][BLOCK_BITS-1:0]    limit_last;
  logic                          limit_reserve;
  logic                          limit_push;
  logic [BLOCK_BITS-1:0]         limit_push_first;
  logic [BLOCK_BITS-1:0]         limit_push_last;

  // splice FIFO
  logic [BLOCK_BITS-1:0]         splice_first_slot [SPLICE_DEPTH];
  logic [BLOCK_BITS-1:0]         splice_last_slot [SPLICE_DEPTH];
  logic [POINTER_BITS-1:0]       splice_write;
  logic [POINTER_BITS-1:0]       splice_read;
  logic [FILL_BITS-1:0]          splice_fill;
  logic                          splice_push;
  logic                          splice_pop;
  logic                          splice_room;
  logic [POINTER_BITS-1:0]       splice_second;

  // ready
  logic [1:0]                    occupied;
  logic [2:0]                    remaining;
  logic                          certain;
  logic                          ready_next;

  // accept a descriptor at the pins
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      pin_valid <= 1'b0;
    else
      pin_valid <= accept || (pin_valid && !pin_move);

  // load the pin registers whenever the stage is free
  always_ff @(posedge clk)
    if (pin_free) begin
      pin_length <= desc_data[LENGTH_BITS-1:0];
      pin_first <= desc_data[FIRST_LSB +: BLOCK_BITS];
      pin_last <= desc_data[LAST_LSB +: BLOCK_BITS];
      pin_station <= desc_data[STATION_LSB +: HOP_BITS];
    end

  // advance the stages that have room ahead
  assign decide_leave = push[0] || push[1] || splice_push || (decide_valid && decide_block_bad);
  assign look_free = !look_valid || look_move;
  assign look_move = look_valid && (!decide_valid || decide_leave);
  assign pin_move = pin_valid && look_free;
  assign pin_free = !pin_valid || pin_move;

  // check length and block range before the lookup
  assign pin_count = pin_length[LENGTH_BITS-1:8] + FRAME_BLOCK_BITS'(|pin_length[7:0]);
  assign pin_length_bad = pin_length < LENGTH_BITS'(MIN_LENGTH) || pin_length > LENGTH_BITS'(MAX_LENGTH);
  assign pin_block_bad = COUNT_BITS'(pin_first) >= handed_out || COUNT_BITS'(pin_last) >= handed_out;

  assign look_valid_next = pin_move || (look_valid && !look_move);
  assign look_station_next = pin_move ? pin_station : look_station;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      look_valid <= 1'b0;
    else
      look_valid <= look_valid_next;

  always_ff @(posedge clk)
    if (pin_move) begin
      look_length <= pin_length;
      look_first <= pin_first;
      look_last <= pin_last;
      look_station <= pin_station;
      look_count <= pin_count;
      look_block_bad <= pin_block_bad;
      look_length_bad <= pin_length_bad;
    end

  // Read the station of the lookup stage at every edge, again while it waits. A write to
  // the same word in that cycle is forwarded instead because the macro cannot do both.
  assign collide = port0_write && port0_addr == look_station_next;
  assign port1_read = look_valid_next && !collide;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      forward <= 1'b0;
    else
      forward <= look_valid_next && collide;

  always_ff @(posedge clk)
    if (collide) begin
      forward_entry.valid <= port0_data[ENTRY_VALID];
      forward_entry.ringlet <= port0_data[ENTRY_RINGLET];
      forward_entry.hop <= port0_data[HOP_BITS-1:0];
    end

  // take the station entry in the half cycle after the read
  assign read_entry.valid = forward ? forward_entry.valid : port1_rdata[ENTRY_VALID];
  assign read_entry.ringlet = forward ? forward_entry.ringlet : port1_rdata[ENTRY_RINGLET];
  assign read_entry.hop = forward ? forward_entry.hop : port1_rdata[HOP_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      decide_valid <= 1'b0;
    else
      decide_valid <= look_move || (decide_valid && !decide_leave);

  always_ff @(posedge clk)
    if (look_move) begin
      decide_length <= look_length;
      decide_first <= look_first;
      decide_last <= look_last;
      decide_count <= look_count;
      decide_block_bad <= look_block_bad;
      decide_length_bad <= look_length_bad;
      decide_entry <= read_entry;
    end

  // apply the checks in order, the limits after the descriptor FIFO
  assign station_bad = !decide_entry.valid || decide_entry.hop == '0;

  assign length_drop = !decide_block_bad && decide_length_bad;
  assign station_drop = !decide_block_bad && !decide_length_bad && station_bad;
  assign splice_drop = length_drop || station_drop;
  assign accepted = !decide_block_bad && !decide_length_bad && !station_bad;
  assign push[0] = decide_valid && accepted && !decide_entry.ringlet && room[0];
  assign push[1] = decide_valid && accepted && decide_entry.ringlet && room[1];

  assign push_frame.hop = decide_entry.hop;
  assign push_frame.first = decide_first;
  assign push_frame.last = decide_last;
  assign push_frame.length = decide_length;
  assign push_frame.count = decide_count;

  // count the drops
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core) begin
      drop_block <= 1'b0;
      drop_length <= 1'b0;
      drop_station <= 1'b0;
      drop_limit <= 2'b00;
      drop_share <= 2'b00;
    end else begin
      drop_block <= decide_leave && decide_block_bad;
      drop_length <= decide_leave && length_drop;
      drop_station <= decide_leave && station_drop;
      drop_limit <= limit_go & limit_over;
      drop_share <= limit_go & ~limit_over & share_over;
    end

  // Queue dropped chains in a FIFO of their own, so that a drop waiting for
  // the linked-list manager holds up no descriptor of the other ringlet. The
  // limit stage that decides in this cycle has an entry kept for it, so
  // that it never waits for a drop of the checks before it.
  assign limit_reserve = checking[phase];
  assign limit_push = |limit_splice;
  assign limit_push_first = limit_first[phase];
  assign limit_push_last = limit_last[phase];
  assign splice_push = decide_valid && splice_drop && splice_fill + FILL_BITS'(limit_reserve) < FILL_BITS'(SPLICE_DEPTH);
  assign splice_pop = splice_valid && splice_ready;
  assign splice_room = splice_fill != FILL_BITS'(SPLICE_DEPTH);
  assign splice_valid = splice_fill != '0;
  assign splice_first = splice_first_slot[splice_read];
  assign splice_last = splice_last_slot[splice_read];
  assign splice_second = splice_write + POINTER_BITS'(limit_push);

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core) begin
      splice_write <= '0;
      splice_read <= '0;
      splice_fill <= '0;
    end else begin
      splice_write <= splice_write + POINTER_BITS'(limit_push) + POINTER_BITS'(splice_push);
      splice_read <= splice_read + POINTER_BITS'(splice_pop);
      splice_fill <= splice_fill + FILL_BITS'(limit_push) + FILL_BITS'(splice_push) - FILL_BITS'(splice_pop);
    end

  always_ff @(posedge clk) begin
    if (limit_push) begin
      splice_first_slot[splice_write] <= limit_push_first;
      splice_last_slot[splice_write] <= limit_push_last;
    end
    if (splice_push) begin
      splice_first_slot[splice_second] <= decide_first;
      splice_last_slot[splice_second] <= decide_last;
    end
  end

  // descriptor FIFO, limit stage and held blocks of each ringlet
  for (genvar ring = 0; ring < 2; ring++) begin : g_ringlet
    frame_t                      slot [FIFO_DEPTH];
    logic [POINTER_BITS-1:0]     write_pointer;
    logic [POINTER_BITS-1:0]     read_pointer;
    logic [POINTER_BITS-1:0]     next_pointer;
    logic [COUNT_BITS-1:0]       added;
    logic                        read_cycle;
    logic [COUNT_BITS:0]         held_now;
    logic [COUNT_BITS:0]         ringlet_total;
    logic [COUNT_BITS+1:0]       share_total;
    logic [COUNT_BITS-1:0]       share_limit;
    logic                        opening;
    logic [RISE_BITS-1:0]        rise_count;
    logic [HOP_BITS-1:0]         rise_low;
    logic [HOP_BITS-1:0]         rise_next;
    frame_t                      head;

    assign read_cycle = phase == 1'(ring);
    assign head = slot[read_pointer];
    assign room[ring] = fill[ring] != FILL_BITS'(FIFO_DEPTH);

    // Decide the head in the ringlet's read cycle, two cycles after its count
    // was read, once both places that its outcome may need have room.
    assign limit_go[ring] = read_cycle && checking[ring] && enq_ready[ring] && splice_room;

    // count the pick registered at the edge before the decision, as the queue's count does
    assign held_now = {1'b0, held[ring]} - (COUNT_BITS + 1)'(pick_block[ring]);
    assign ringlet_total = held_now + (COUNT_BITS + 1)'(head.count);
    assign share_total = {1'b0, ringlet_total} + (COUNT_BITS + 2)'(limit_count[ring]);
    assign limit_over[ring] = ringlet_total > {1'b0, block_limit[ring]};
    assign share_over[ring] = !block_limit[ring][COUNT_BITS-1] && share_total > {2'b00, share_limit};

    // The share follows the meter's reach limit down at once, but up only
    // after 256 cycles in a row above it, and then to the lowest value seen in
    // them. A low-rate choke point opens for a few cycles at each refill,
    // and those openings must not give the queues behind it the whole limit.
    assign opening = reach[ring] > share_reach[ring];
    assign rise_next = rise_count == '0 || reach[ring] < rise_low ? reach[ring] : rise_low;

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core) begin
        share_reach[ring] <= '1;
        rise_count <= '0;
        rise_low <= '1;
      end else if (!opening) begin
        share_reach[ring] <= reach[ring];
        rise_count <= '0;
      end else begin
        rise_count <= rise_count + 1'b1;
        rise_low <= rise_next;
        if (&rise_count)
          share_reach[ring] <= rise_next;
      end

    // Compare the head with the share's reach limit in the cycle before its
    // decision, so that the compare lies off the decision's path.
    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        beyond[ring] <= 1'b0;
      else
        beyond[ring] <= head.hop > share_reach[ring];

    // a queue beyond the reach limit shares half the limit
    assign share_limit = beyond[ring] ? block_limit[ring] >> 1 : block_limit[ring];
    assign limit_accept[ring] = limit_go[ring] && !limit_over[ring] && !share_over[ring];
    assign limit_splice[ring] = limit_go[ring] && (limit_over[ring] || share_over[ring]);
    assign limit_first[ring] = head.first;
    assign limit_last[ring] = head.last;

    assign pop[ring] = limit_go[ring];
    assign enq_valid[ring] = limit_accept[ring];

    // read the count of the entry that is decided next
    assign next_pointer = read_pointer + POINTER_BITS'(limit_go[ring]);
    assign limit_read[ring] = read_cycle && fill[ring] > FILL_BITS'(limit_go[ring]);
    assign limit_queue[ring] = slot[next_pointer].hop;

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        checking[ring] <= 1'b0;
      else if (read_cycle)
        checking[ring] <= limit_read[ring];

    // tell the scheduler the blocks that an accept adds to its queue
    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        limit_add[ring] <= 1'b0;
      else
        limit_add[ring] <= limit_accept[ring];

    always_ff @(posedge clk)
      if (limit_accept[ring]) begin
        add_queue[ring] <= head.hop;
        add_blocks[ring] <= head.count;
      end

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill[ring] <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(push[ring]);
        read_pointer <= read_pointer + POINTER_BITS'(pop[ring]);
        fill[ring] <= fill[ring] + FILL_BITS'(push[ring]) - FILL_BITS'(pop[ring]);
      end

    always_ff @(posedge clk)
      if (push[ring])
        slot[write_pointer] <= push_frame;

    assign enq_hop[ring] = head.hop;
    assign enq_first[ring] = head.first;
    assign enq_last[ring] = head.last;
    assign enq_length[ring] = head.length;
    assign enq_count[ring] = head.count;

    assign added = limit_accept[ring] ? COUNT_BITS'(head.count) : '0;

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        held[ring] <= '0;
      else
        held[ring] <= held[ring] + added - COUNT_BITS'(pick_block[ring]);
  end

  // The ringlet of a descriptor is known only after its lookup, so the three stages before
  // the FIFOs are counted against both. A descriptor may arrive one cycle after ready falls,
  // so ready stays high only while the stages will have room for two more, or for one more
  // with the last stage sure to leave because both ringlet FIFOs have room and the splice FIFO
  // has room beside the entries that the limit stages may take.
  assign occupied = {1'b0, pin_valid} + {1'b0, look_valid} + {1'b0, decide_valid};
  assign remaining = {1'b0, occupied} - {2'b00, decide_leave} + {2'b00, desc_ready};
  assign certain = fill[0] + FILL_BITS'(push[0]) < FILL_BITS'(FIFO_DEPTH)
                && fill[1] + FILL_BITS'(push[1]) < FILL_BITS'(FIFO_DEPTH)
                && splice_fill + FILL_BITS'(splice_push) + FILL_BITS'(limit_reserve) + 1'b1 < FILL_BITS'(SPLICE_DEPTH);
  assign ready_next = core_ready && (remaining < 3'(STAGES) || (remaining == 3'(STAGES) && certain));

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      desc_ready <= 1'b0;
    else
      desc_ready <= ready_next;

  // a descriptor never arrives at a full pin stage
  assert property (@(posedge clk) disable iff (!rst_n_core) !(accept && pin_valid && !pin_move));

  // clear the station table after reset
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_addr != '1;
      sweep_addr <= sweep_addr + 1'b1;
    end

  assign core_ready = !sweep_active;

  // register accesses on port 0, which the sweep owns until it is done
  assign port0_write = sweep_active || (st_req && st_we);
  assign port0_read = st_req && !st_we;
  assign port0_addr = sweep_active ? sweep_addr : st_addr;
  assign port0_data[ENTRY_VALID] = st_wdata[ENTRY_VALID] && !sweep_active;
  assign port0_data[ENTRY_VALID-1:ENTRY_RINGLET+1] = '0;
  assign port0_data[ENTRY_RINGLET:0] = st_wdata[ENTRY_RINGLET:0] & {(ENTRY_RINGLET + 1){!sweep_active}};

  voq_sram_256x32 u_station (
    .clk     (clk),
    .w_en    (port0_write),
    .r0_en   (port0_read),
    .w_mask  (4'b1111),
    .addr0   (port0_addr),
    .w_data  (port0_data),
    .r0_data (port0_rdata),
    .r1_en   (port1_read),
    .addr1   (look_station_next),
    .r1_data (port1_rdata)
  );

  // acknowledge two cycles after the request, with read data registered
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core) begin
      access_pending <= 1'b0;
      read_pending <= 1'b0;
      st_ack <= 1'b0;
    end else begin
      access_pending <= st_req;
      read_pending <= port0_read;
      st_ack <= access_pending;
    end

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      access_entry <= '0;
    else if (read_pending) begin
      access_entry.valid <= port0_rdata[ENTRY_VALID];
      access_entry.ringlet <= port0_rdata[ENTRY_RINGLET];
      access_entry.hop <= port0_rdata[HOP_BITS-1:0];
    end

  assign st_rdata = {access_entry.valid, 22'b0, access_entry.ringlet, access_entry.hop};

endmodule
