// Eligibility and deficit round robin of one ringlet

module voq_sched
  import voq_pkg::*;
#(
  parameter int RINGLET = 0
) (
  input  logic                    clk,
  input  logic                    rst_n_core,
  input  logic                    phase,
  input  logic                    scan_en,

  output logic                    egr_valid,
  output logic [EGRESS_BITS-1:0]  egr_data,
  input  logic                    egr_ready,

  input  logic [HOP_BITS-1:0]     reach,
  output logic                    debit_valid,
  output logic [HOP_BITS-1:0]     debit_hop,
  output logic [LENGTH_BITS-1:0]  debit_length,

  input  logic                    ring_enable,
  input  logic [QUANTUM_BITS-1:0] quantum,
  input  logic                    sweep_active,
  input  logic [HOP_BITS-1:0]     sweep_addr,

  output logic                    pick_block,
  output logic                    pick_frame,

  output logic                    slot_take,
  output logic                    slot_next,
  output logic                    slot_pause,
  output logic [HOP_BITS-1:0]     cand_queue,
  input  logic [HOP_BITS-1:0]     query_queue,
  output logic                    query_nonempty,
  input  logic                    commit_valid,
  input  logic [HOP_BITS-1:0]     commit_queue,
  input  logic                    run_active,
  input  logic                    run_valid,
  input  logic [BLOCK_BITS-1:0]   run_block,
  input  logic                    run_start,
  input  logic                    run_end,
  input  logic                    run_tail,
  input  logic [LENGTH_BITS-1:0]  run_length,
  input  logic                    run_empty,

  input  logic                    limit_read,
  input  logic [HOP_BITS-1:0]     limit_queue,
  output logic [COUNT_BITS-1:0]   limit_count,
  input  logic                    limit_add,
  input  logic [HOP_BITS-1:0]     add_queue,
  input  logic [FRAME_BLOCK_BITS-1:0] add_blocks
);

  localparam int GROUPS = QUEUES / 16;
  localparam int COMMAND_BITS = 34;
  localparam int EGRESS_DEPTH = 4;
  localparam logic signed [DEFICIT_BITS-1:0] FLOOR = -DEFICIT_BITS'(MAX_LENGTH);
  localparam logic signed [DEFICIT_BITS-1:0] ONE_BLOCK = DEFICIT_BITS'(BLOCK_BYTES);
  localparam logic signed [DEFICIT_BITS-1:0] SHORTEST = DEFICIT_BITS'(MIN_LENGTH);
  localparam int STATE_BITS = DEFICIT_BITS + 1;
  localparam int COUNT_LSB = STATE_BITS;

  logic slot_cycle;
  logic read_cycle;

  // queue flags and mask
  logic [QUEUES-1:0] nonempty;
  logic [QUEUES-1:0] in_flight;
  logic [QUEUES-1:0] credit;
  logic [QUEUES-1:0] mask;
  logic [QUEUES-1:0] reachable;
  logic [QUEUES-1:0] nonempty_next;
  logic [QUEUES-1:0] in_flight_next;
  logic [QUEUES-1:0] credit_next;
  logic [QUEUES-1:0] mask_next;
  logic [QUEUES-1:0] commit_hit;
  logic [QUEUES-1:0] take_hit;
  logic [QUEUES-1:0] end_hit;
  logic [QUEUES-1:0] grant_hit;
  logic [QUEUES-1:0] cand_hit;

  // arbiter
  logic [GROUPS-1:0]       first_valid;
  logic [GROUPS-1:0]       first_credit;
  logic [GROUPS-1:0][3:0]  first_index;
  logic [GROUPS-1:0][3:0]  group_pointer;
  logic [3:0]              top_pointer;
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0]       group_credit_valid;
  logic [GROUPS-1:0][3:0]  group_index;
  logic [GROUPS-1:0][3:0]  group_credit_index;
  logic                    top_valid;
  logic                    top_credit_valid;
  logic [3:0]              top_index;
  logic [3:0]              top_credit_index;
  logic [3:0]              grant_group;
  logic                    grant_valid;
  logic [HOP_BITS-1:0]     grant_queue;
  logic                    cand_valid;
  logic                    cand_load;

  // rounds
  logic round;
  logic round_next;
  logic new_round;
  logic round_found;
  logic round_force;
  logic credit_waiting;

  // slot decision
  logic                           lock;
  logic                           boundary;
  logic                           go_on;
  logic                           boundary_wait;
  logic                           boundary_held;
  logic                           cont;
  logic                           room;
  logic                           run_reachable;
  logic                           sure_credit;
  logic                           some_credit;
  logic                           cand_credit;
  logic signed [DEFICIT_BITS-1:0] refreshed;
  logic signed [DEFICIT_BITS-1:0] deficit_now;
  logic [2:0]                     egress_fill;

  // taken candidate, read cycle
  logic                take_valid;
  logic [HOP_BITS-1:0] take_queue;
  logic                take_round;

  // run stage of the slot cycle
  logic                           second_taken;
  logic [HOP_BITS-1:0]            second_queue;
  logic signed [DEFICIT_BITS-1:0] second_deficit;
  logic                           second_tag;
  logic                           second_round;
  logic [LENGTH_BITS-1:0]         second_length;
  logic [COUNT_BITS-1:0]          second_count;

  // run stage of the read cycle
  logic                           third_active;
  logic                           third_start;
  logic                           third_continue;
  logic [HOP_BITS-1:0]            third_queue;
  logic signed [DEFICIT_BITS-1:0] third_deficit;
  logic                           third_round;
  logic [LENGTH_BITS-1:0]         third_length;
  logic [COUNT_BITS-1:0]          third_count;
  logic [COUNT_BITS-1:0]          count_next;
  logic signed [DEFICIT_BITS-1:0] spent;
  logic signed [DEFICIT_BITS-1:0] deficit_after;
  logic signed [DEFICIT_BITS-1:0] deficit_stored;
  logic                           write_back;
  logic                           credit_back;

  // occupancy table
  logic                    occ_write;
  logic [HOP_BITS-1:0]     occ_addr;
  logic [31:0]             occ_data;
  logic [31:0]             occ_read;
  logic                    occ_r1_en;
  logic [HOP_BITS-1:0]     occ_addr1;
  logic [31:0]             back_data;
  logic [31:0]             count_data;
  logic [31:0]             occ_taken;

  // held blocks per queue
  logic                    look_meets_back;
  logic [HOP_BITS-1:0]     look_queue;
  logic                    look_back;
  logic                    look_run;
  logic                    look_add;
  logic                    back_valid;
  logic [HOP_BITS-1:0]     back_queue;
  logic [31:0]             back_word;
  logic [STATE_BITS-1:0]   limit_state;
  logic                    run_patch;
  logic                    count_write;
  logic                    take_meets;
  logic                    take_forward;
  logic [31:0]             forward_word;

  // egress
  logic [COMMAND_BITS-1:0] command;
  logic [COMMAND_BITS-1:0] egress_word;

  assign slot_cycle = phase != 1'(RINGLET);
  assign read_cycle = !slot_cycle;

  // Slot decision

  // refresh a deficit that was stored in an earlier round
  assign refreshed = (second_deficit < 0 ? second_deficit : '0) + DEFICIT_BITS'(quantum);
  assign deficit_now = second_taken && second_tag != second_round ? refreshed : second_deficit;

  // A one-block frame that starts in this block has no length yet, so it
  // is charged the most it can take for sure credit and the least for some.
  assign sure_credit = run_start ? deficit_now > ONE_BLOCK : deficit_now > 0;
  assign some_credit = run_start ? deficit_now > SHORTEST : deficit_now > 0;
  assign cand_credit = credit[cand_queue];

  assign run_reachable = second_queue <= reach;
  assign room = 3'(egress_fill) + 3'(run_valid) < 3'(EGRESS_DEPTH);
  assign lock = slot_cycle && run_active && !run_end;

  // A run that may still have credit keeps the link from an uncredited candidate.
  assign boundary = slot_cycle && run_active && run_end && !run_tail && run_reachable && ring_enable;
  assign go_on = boundary_held || sure_credit || !cand_valid || (some_credit && !cand_credit);
  assign cont = boundary && room && go_on;

  // A full egress FIFO pauses the run between frames as within a frame. The
  // decision of the first slot at the boundary is kept, so that the FIFO's
  // room never changes which frame goes next.
  assign boundary_wait = boundary && !room && go_on;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      boundary_held <= 1'b0;
    end else if (slot_cycle) begin
      boundary_held <= boundary_wait;
    end
  end

  assign slot_next = (lock && room) || cont;
  assign slot_pause = (lock && !room) || boundary_wait;
  assign slot_take = slot_cycle && cand_valid && !lock && !cont && ring_enable && room;

  // Queue flags

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      reachable[i] = HOP_BITS'(i) <= reach;
      commit_hit[i] = commit_valid && commit_queue == HOP_BITS'(i);
      take_hit[i] = slot_take && cand_queue == HOP_BITS'(i);
      end_hit[i] = write_back && third_queue == HOP_BITS'(i);
      grant_hit[i] = read_cycle && cand_load && grant_valid && grant_queue == HOP_BITS'(i);
      cand_hit[i] = cand_valid && cand_queue == HOP_BITS'(i);
    end
  end

  assign nonempty_next = (nonempty | commit_hit) & ~(end_hit & {QUEUES{run_empty}});
  assign in_flight_next = (in_flight | take_hit) & ~end_hit;
  assign credit_next = {QUEUES{new_round || round_force}} | (end_hit & {QUEUES{credit_back}}) | (credit & ~end_hit);

  // The winner leaves the mask at the edge that registers it and stays out
  // while it is the candidate, so a held candidate is never granted twice.
  assign mask_next = nonempty_next & reachable & ~(in_flight & ~end_hit) & ~grant_hit & ~cand_hit;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic nonempty_enable;
    logic flight_enable;
    logic credit_enable;
    logic nonempty_clk;
    logic flight_clk;
    logic credit_clk;
    logic [15:0] nonempty_bits;
    logic [15:0] flight_bits;
    logic [15:0] credit_bits;

    assign nonempty_enable = (commit_valid && commit_queue[7:4] == 4'(g))
                             || (write_back && run_empty && third_queue[7:4] == 4'(g));
    assign flight_enable = (slot_take && cand_queue[7:4] == 4'(g))
                           || (write_back && third_queue[7:4] == 4'(g));
    assign credit_enable = new_round || round_force || (write_back && third_queue[7:4] == 4'(g));

    voq_clock_gate u_nonempty_gate (
      .clk       (clk),
      .enable    (nonempty_enable),
      .scan_en   (scan_en),
      .gated_clk (nonempty_clk)
    );

    voq_clock_gate u_flight_gate (
      .clk       (clk),
      .enable    (flight_enable),
      .scan_en   (scan_en),
      .gated_clk (flight_clk)
    );

    voq_clock_gate u_credit_gate (
      .clk       (clk),
      .enable    (credit_enable),
      .scan_en   (scan_en),
      .gated_clk (credit_clk)
    );

    always_ff @(posedge nonempty_clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        nonempty_bits <= '0;
      end else begin
        nonempty_bits <= nonempty_next[g*16 +: 16];
      end
    end

    always_ff @(posedge flight_clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        flight_bits <= '0;
      end else begin
        flight_bits <= in_flight_next[g*16 +: 16];
      end
    end

    always_ff @(posedge credit_clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        credit_bits <= '0;
      end else begin
        credit_bits <= credit_next[g*16 +: 16];
      end
    end

    assign nonempty[g*16 +: 16] = nonempty_bits;
    assign in_flight[g*16 +: 16] = flight_bits;
    assign credit[g*16 +: 16] = credit_bits;

    // pick within the group, credited queues first
    voq_rr16 u_credit_pick (
      .request     (mask[g*16 +: 16] & credit[g*16 +: 16]),
      .pointer     (group_pointer[g]),
      .grant_valid (group_credit_valid[g]),
      .grant       (group_credit_index[g])
    );

    voq_rr16 u_any_pick (
      .request     (mask[g*16 +: 16]),
      .pointer     (group_pointer[g]),
      .grant_valid (group_valid[g]),
      .grant       (group_index[g])
    );
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      mask <= '0;
    end else begin
      mask <= mask_next;
    end
  end

  assign query_nonempty = nonempty[query_queue];

  // Rounds

  // The search over 256 queues is registered, and it skips the cycle in
  // which the credit flags of the round it found are being set.
  assign round_found = |(nonempty & reachable) && !(|(nonempty & reachable & credit)) && !new_round;
  assign round_next = round ^ (new_round || round_force);

  // Open the round at the edge of an uncredited take when no free eligible
  // queue holds credit, and charge the take to the new round. A queue in flight
  // does not hold the round open: it takes its new credit at writeback. Charged
  // to the old round, the frame of a queue already at the floor would cost it
  // nothing, and picks in debt behind a queue in flight would repeat.
  assign credit_waiting = |group_credit_valid;
  assign round_force = slot_take && !cand_credit && !credit_waiting;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      new_round <= 1'b0;
      round <= 1'b0;
    end else begin
      new_round <= round_found && !round_force;
      round <= round_next;
    end
  end

  // Arbiter

  // register the first stage every cycle
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      first_valid <= '0;
      first_credit <= '0;
      first_index <= '0;
    end else begin
      first_valid <= group_valid;
      first_credit <= group_credit_valid;
      for (int g = 0; g < GROUPS; g++) begin
        first_index[g] <= group_credit_valid[g] ? group_credit_index[g] : group_index[g];
      end
    end
  end

  voq_rr16 u_top_credit_pick (
    .request     (first_valid & first_credit),
    .pointer     (top_pointer),
    .grant_valid (top_credit_valid),
    .grant       (top_credit_index)
  );

  voq_rr16 u_top_any_pick (
    .request     (first_valid),
    .pointer     (top_pointer),
    .grant_valid (top_valid),
    .grant       (top_index)
  );

  assign grant_valid = top_valid;
  assign grant_group = top_credit_valid ? top_credit_index : top_index;
  assign grant_queue = {grant_group, first_index[grant_group]};

  // Hold a candidate that is not taken. Reloaded every slot, the candidate
  // alternates with the slot parity, and a queue offered only in the other
  // parity starves behind runs of an even number of slots.
  assign cand_load = !cand_valid || take_valid || (top_credit_valid && !cand_credit) || cand_queue > reach;

  // load the candidate at the edge that starts a slot cycle
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      cand_valid <= 1'b0;
      cand_queue <= '0;
    end else if (read_cycle && cand_load) begin
      cand_valid <= grant_valid;
      cand_queue <= grant_queue;
    end
  end

  // move the pointers to a taken candidate
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      top_pointer <= '0;
      group_pointer <= '0;
    end else if (slot_take) begin
      top_pointer <= cand_queue[7:4];
      group_pointer[cand_queue[7:4]] <= cand_queue[3:0];
    end
  end

  // Run stages

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      take_queue <= cand_queue;
      take_round <= round_next;
    end
  end

  // A take whose read met a count write takes the written word.
  assign occ_taken = take_forward ? forward_word : occ_read;

  // slot-cycle stage: a taken candidate with its occupancy word, or the run going on
  always_ff @(posedge clk) begin
    if (read_cycle && third_active && third_continue) begin
      second_taken <= 1'b0;
      second_queue <= third_queue;
      second_deficit <= deficit_after;
      second_round <= third_round;
      second_length <= third_length;
      second_count <= third_count;
    end else if (read_cycle && take_valid) begin
      second_taken <= 1'b1;
      second_queue <= take_queue;
      second_deficit <= occ_taken[DEFICIT_BITS-1:0];
      second_tag <= occ_taken[DEFICIT_BITS];
      second_round <= take_round;
      second_count <= occ_taken[COUNT_LSB +: COUNT_BITS];
    end
  end

  // count the pick of this slot, and an accept to the run's queue
  assign run_patch = slot_cycle && limit_add && run_active && second_queue == add_queue;
  assign count_next = second_count - COUNT_BITS'(run_valid) + (run_patch ? COUNT_BITS'(add_blocks) : '0);

  // read-cycle stage
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      third_active <= 1'b0;
      third_start <= 1'b0;
      third_continue <= 1'b0;
    end else if (slot_cycle) begin
      third_active <= run_active;
      third_start <= run_valid && run_start;
      third_continue <= slot_next || slot_pause;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle && run_active) begin
      third_queue <= second_queue;
      third_deficit <= deficit_now;
      third_round <= second_round;
      third_length <= run_valid && run_start ? run_length : second_length;
      third_count <= count_next;
    end
  end

  // charge the frame start
  assign spent = third_deficit - DEFICIT_BITS'(third_length);
  assign deficit_after = !third_start ? third_deficit : spent < FLOOR ? FLOOR : spent;

  assign write_back = read_cycle && third_active && !third_continue;
  assign deficit_stored = run_empty ? '0 : deficit_after;
  assign credit_back = deficit_stored > 0 || third_round != round_next;

  // Occupancy table

  // The pick reads in the slot cycle and writes back in the read cycle. The
  // limit stage reads a count in the read cycle and writes it in the slot cycle.
  assign back_data = 32'({third_count, third_round, deficit_stored});
  assign count_write = slot_cycle && limit_add && !run_patch;
  assign count_data = 32'({limit_count + COUNT_BITS'(add_blocks),
                           back_valid && back_queue == add_queue ? back_word[STATE_BITS-1:0] : limit_state});

  assign occ_write = sweep_active || write_back || count_write;
  assign occ_addr = sweep_active ? sweep_addr : write_back ? third_queue : add_queue;
  assign occ_data = sweep_active ? '0 : write_back ? back_data : count_data;

  // A read of the word written in the same cycle is dropped, and the reader
  // takes the written word from a register.
  assign look_meets_back = write_back && third_queue == limit_queue;
  assign take_meets = slot_take && count_write && cand_queue == add_queue;
  assign occ_r1_en = slot_cycle ? slot_take && !take_meets : limit_read && !look_meets_back;
  assign occ_addr1 = slot_cycle ? cand_queue : limit_queue;

  voq_sram_256x32 u_occ (
    .clk     (clk),
    .w_en    (occ_write),
    .r0_en   (1'b0),
    .w_mask  (4'hf),
    .addr0   (occ_addr),
    .w_data  (occ_data),
    .r0_data (),
    .r1_en   (occ_r1_en),
    .addr1   (occ_addr1),
    .r1_data (occ_read)
  );

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      take_forward <= 1'b0;
      back_valid <= 1'b0;
      look_back <= 1'b0;
    end else begin
      take_forward <= take_meets;
      if (read_cycle) begin
        back_valid <= write_back;
        look_back <= limit_read && look_meets_back;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_meets) begin
      forward_word <= count_data;
    end
    if (read_cycle) begin
      back_queue <= third_queue;
      back_word <= back_data;
      look_queue <= limit_queue;
    end
  end

  // Held blocks of the queue read by the limit stage

  // Take the count from the newest holder: the run of the queue, a count
  // written in this cycle, the word written back at the read, or the read data.
  assign look_run = run_active && second_queue == look_queue;
  assign look_add = count_write && add_queue == look_queue;

  always_ff @(posedge clk) begin
    if (slot_cycle) begin
      if (look_run) begin
        limit_count <= count_next;
        limit_state <= occ_read[STATE_BITS-1:0];
      end else if (look_add) begin
        limit_count <= count_data[COUNT_LSB +: COUNT_BITS];
        limit_state <= count_data[STATE_BITS-1:0];
      end else if (look_back) begin
        limit_count <= back_word[COUNT_LSB +: COUNT_BITS];
        limit_state <= back_word[STATE_BITS-1:0];
      end else begin
        limit_count <= occ_read[COUNT_LSB +: COUNT_BITS];
        limit_state <= occ_read[STATE_BITS-1:0];
      end
    end
  end

  // Egress and meter debit

  assign command = {run_end, run_start, run_start ? run_length : second_length, second_queue, run_block};

  voq_egress #(
    .WIDTH (COMMAND_BITS)
  ) u_egress (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .command_valid (slot_cycle && run_valid),
    .command       (command),
    .out_valid     (egr_valid),
    .out_data      (egress_word),
    .out_ready     (egr_ready),
    .fill          (egress_fill)
  );

  assign egr_data = EGRESS_BITS'(egress_word);

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      debit_valid <= 1'b0;
      pick_block <= 1'b0;
    end else begin
      debit_valid <= slot_cycle && run_valid && run_start;
      pick_block <= slot_cycle && run_valid;
    end
  end

  assign pick_frame = debit_valid;

  always_ff @(posedge clk) begin
    if (slot_cycle && run_valid && run_start) begin
      debit_hop <= second_queue;
      debit_length <= run_length;
    end
  end

endmodule
