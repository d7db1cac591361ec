// Descriptor intake

module voq_intake
  import voq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n_core,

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
  output logic [1:0][COUNT_BITS-1:0]       held,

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
  output logic [1:0]                       drop_limit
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
  logic [1:0]                    over_limit;
  logic                          length_drop;
  logic                          station_drop;
  logic                          limit_drop;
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

  // splice FIFO
  logic [BLOCK_BITS-1:0]         splice_first_slot [SPLICE_DEPTH];
  logic [BLOCK_BITS-1:0]         splice_last_slot [SPLICE_DEPTH];
  logic [POINTER_BITS-1:0]       splice_write;
  logic [POINTER_BITS-1:0]       splice_read;
  logic [FILL_BITS-1:0]          splice_fill;
  logic                          splice_push;
  logic                          splice_pop;
  logic                          splice_room;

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

  // apply the checks in order
  assign station_bad = !decide_entry.valid || decide_entry.hop == '0;

  for (genvar ring = 0; ring < 2; ring++) begin : g_limit
    assign over_limit[ring] = {1'b0, held[ring]} + (COUNT_BITS + 1)'(decide_count) > {1'b0, block_limit[ring]};
  end

  assign length_drop = !decide_block_bad && decide_length_bad;
  assign station_drop = !decide_block_bad && !decide_length_bad && station_bad;
  assign limit_drop = !decide_block_bad && !decide_length_bad && !station_bad && over_limit[decide_entry.ringlet];
  assign splice_drop = length_drop || station_drop || limit_drop;
  assign accepted = !decide_block_bad && !decide_length_bad && !station_bad && !over_limit[decide_entry.ringlet];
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
    end else begin
      drop_block <= decide_leave && decide_block_bad;
      drop_length <= decide_leave && length_drop;
      drop_station <= decide_leave && station_drop;
      drop_limit[0] <= decide_leave && limit_drop && !decide_entry.ringlet;
      drop_limit[1] <= decide_leave && limit_drop && decide_entry.ringlet;
    end

  // Queue dropped chains in a FIFO of their own, so that a drop waiting for
  // the linked-list manager holds up no descriptor of the other ringlet.
  assign splice_push = decide_valid && splice_drop && splice_room;
  assign splice_pop = splice_valid && splice_ready;
  assign splice_room = splice_fill != FILL_BITS'(SPLICE_DEPTH);
  assign splice_valid = splice_fill != '0;
  assign splice_first = splice_first_slot[splice_read];
  assign splice_last = splice_last_slot[splice_read];

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core) begin
      splice_write <= '0;
      splice_read <= '0;
      splice_fill <= '0;
    end else begin
      splice_write <= splice_write + POINTER_BITS'(splice_push);
      splice_read <= splice_read + POINTER_BITS'(splice_pop);
      splice_fill <= splice_fill + FILL_BITS'(splice_push) - FILL_BITS'(splice_pop);
    end

  always_ff @(posedge clk)
    if (splice_push) begin
      splice_first_slot[splice_write] <= decide_first;
      splice_last_slot[splice_write] <= decide_last;
    end

  // descriptor FIFO and held blocks of each ringlet
  for (genvar ring = 0; ring < 2; ring++) begin : g_ringlet
    frame_t                      slot [FIFO_DEPTH];
    logic [POINTER_BITS-1:0]     write_pointer;
    logic [POINTER_BITS-1:0]     read_pointer;
    logic [COUNT_BITS-1:0]       added;

    assign pop[ring] = enq_valid[ring] && enq_ready[ring];
    assign room[ring] = fill[ring] != FILL_BITS'(FIFO_DEPTH);
    assign enq_valid[ring] = fill[ring] != '0;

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

    assign enq_hop[ring] = slot[read_pointer].hop;
    assign enq_first[ring] = slot[read_pointer].first;
    assign enq_last[ring] = slot[read_pointer].last;
    assign enq_length[ring] = slot[read_pointer].length;
    assign enq_count[ring] = slot[read_pointer].count;

    assign added = push[ring] ? COUNT_BITS'(decide_count) : '0;

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        held[ring] <= '0;
      else
        held[ring] <= held[ring] + added - COUNT_BITS'(pick_block[ring]);
  end

  // The ringlet of a descriptor is known only after its lookup, so the three stages before
  // the FIFOs are counted against both. A descriptor may arrive one cycle after ready falls,
  // so ready stays high only while the stages will have room for two more, or for one more
  // with the last stage sure to leave because both ringlet FIFOs and the splice FIFO have room.
  assign occupied = {1'b0, pin_valid} + {1'b0, look_valid} + {1'b0, decide_valid};
  assign remaining = {1'b0, occupied} - {2'b00, decide_leave} + {2'b00, desc_ready};
  assign certain = fill[0] + FILL_BITS'(push[0]) < FILL_BITS'(FIFO_DEPTH)
                && fill[1] + FILL_BITS'(push[1]) < FILL_BITS'(FIFO_DEPTH)
                && splice_fill + FILL_BITS'(splice_push) < FILL_BITS'(SPLICE_DEPTH);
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
