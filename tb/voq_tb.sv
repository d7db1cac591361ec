// VOQ scheduler testbench

`timescale 1ns/1ps

module voq_tb;

  import voq_pkg::*;
  import voq_ref_pkg::*;

  localparam real REG_HALF_NS = 10.0;
  localparam real REG_OFFSET_NS = 3.717;
  localparam int CSR_TIMEOUT = 3000;
  localparam int PLAN_DEPTH = 24;
  localparam int BUILD_WINDOW = 16;
  localparam int HOLD_MARGIN = 16;
  localparam int READY_SETTLE = 32;
  localparam int ENABLE_MARGIN = 24;
  localparam int STALL_LIMIT = 4000;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_SLACK = 64;
  localparam int CHOKE_BOUND = 9;
  localparam int REPICK_TARGET = 6;
  localparam int LIMIT_SETTLE = 24;
  localparam int RISE_SLACK = 40;

  // A descriptor transferred at edge D has its station entry registered at
  // D + 2, since the station table is not a half-cycle SRAM path, and it
  // enters the descriptor FIFO at D + 3. The limit stage reads its queue's
  // count in the ringlet's next read cycle, at D + 4 at the latest, and
  // decides two cycles later, so the descriptor reaches the link manager by
  // D + 7 and its enqueue commits by D + 10. Commits fall on the edges that
  // start read cycles, as does edge 3 of a pick, when its command reaches
  // the egress register. A frame transferred this many cycles or more
  // before that command is therefore in the queue at the pick's writeback.
  localparam int REPICK_LEAD = 9;

  // traffic patterns
  localparam int PAT_ALTERNATE = 0;
  localparam int PAT_PAIRED = 1;
  localparam int PAT_RANDOM = 2;
  localparam int PAT_BACKLOG = 3;
  localparam int PAT_PARITY = 4;

  // transmitter ready modes
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;

  // register request kinds
  localparam int CSR_PLAIN = 0;
  localparam int CSR_EXPECT = 1;
  localparam int CSR_RAW = 2;

  // choke measurements
  localparam int MEASURE_NONE = 0;
  localparam int MEASURE_CLOSE = 1;
  localparam int MEASURE_OPEN = 2;

  // clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // client
  logic desc_valid;
  logic [63:0] desc_data;
  logic desc_ready;
  logic alloc_req_valid;
  logic [15:0] alloc_req_data;
  logic alloc_req_ready;
  logic alloc_rsp_valid;
  logic [15:0] alloc_rsp_data;

  // transmitter
  logic free_valid;
  logic [15:0] free_data;
  logic free_ready;
  logic r0_egr_valid;
  logic [47:0] r0_egr_data;
  logic r0_egr_ready;
  logic r1_egr_valid;
  logic [47:0] r1_egr_data;
  logic r1_egr_ready;

  // fairness unit
  logic r0_choke_valid;
  logic [31:0] r0_choke_data;
  logic r0_choke_ready;
  logic r1_choke_valid;
  logic [31:0] r1_choke_data;
  logic r1_choke_ready;

  // register host
  logic csr_req;
  logic csr_we;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;

  // scan
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  voq dut (
    .clk (clk),
    .rst_n (rst_n),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .desc_valid (desc_valid),
    .desc_data (desc_data),
    .desc_ready (desc_ready),
    .alloc_req_valid (alloc_req_valid),
    .alloc_req_data (alloc_req_data),
    .alloc_req_ready (alloc_req_ready),
    .alloc_rsp_valid (alloc_rsp_valid),
    .alloc_rsp_data (alloc_rsp_data),
    .free_valid (free_valid),
    .free_data (free_data),
    .free_ready (free_ready),
    .r0_egr_valid (r0_egr_valid),
    .r0_egr_data (r0_egr_data),
    .r0_egr_ready (r0_egr_ready),
    .r1_egr_valid (r1_egr_valid),
    .r1_egr_data (r1_egr_data),
    .r1_egr_ready (r1_egr_ready),
    .r0_choke_valid (r0_choke_valid),
    .r0_choke_data (r0_choke_data),
    .r0_choke_ready (r0_choke_ready),
    .r1_choke_valid (r1_choke_valid),
    .r1_choke_data (r1_choke_data),
    .r1_choke_ready (r1_choke_ready),
    .csr_req (csr_req),
    .csr_we (csr_we),
    .csr_addr (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run state
  string test_name;
  int unsigned seed;
  voq_random rng;
  voq_model model;
  longint cycle;
  longint cycle_limit;
  bit started;
  bit finished;
  int next_id;

  // reset tracking
  bit in_reset;
  bit sweeping;
  bit reset_noise;
  longint reset_cycle;
  longint release_cycle;
  realtime release_time;
  realtime ready_time;
  bit reg_in_reset;

  // traffic generator
  bit gen_on;
  int gen_pattern;
  int gen_stations0[$];
  int gen_stations1[$];
  int gen_length_min[2];
  int gen_length_max[2];
  int station_length[QUEUES];
  int station_target[QUEUES];
  int gen_backlog;
  int gen_side_depth;
  longint gen_sequence;
  longint gen_left;
  int parity_even[2];
  int parity_odd[2];
  bit reserved_noise;

  // client
  voq_frame plan[$];
  voq_frame alloc_for[$];
  int client_blocks;
  int client_cap;
  int desc_gap;
  longint last_desc_cycle;
  bit desc_busy;
  bit desc_hold;
  voq_frame desc_frame;
  logic [63:0] desc_word;
  bit alloc_busy;
  voq_frame alloc_frame;
  logic [15:0] alloc_word;
  bit alloc_enable;
  longint desc_accepted[2];

  // pool sweep
  bit sweep_mode;
  bit sweep_probe;
  int sweep_target;
  int sweep_requested;
  int sweep_blocks[$];

  // transmitter
  int ready_mode[2];
  int ready_percent[2];
  int free_block[$];
  longint free_due[$];
  longint last_due;
  int free_delay_min;
  int free_delay_max;
  logic [15:0] free_inject[$];
  bit free_busy;
  logic [15:0] free_word;
  bit free_enable;
  longint both_transfers;
  int stale_blocks[$];

  // egress monitor
  bit egr_wait[2];
  logic [47:0] egr_prev[2];
  longint ready_low_last[2];
  longint last_activity[2];
  longint presented[2];

  // fairness unit
  logic [31:0] choke_words0[$];
  logic [31:0] choke_words1[$];
  int choke_kinds0[$];
  int choke_kinds1[$];
  bit update_valid[2];
  logic [31:0] update_word[2];
  int update_kind[2];
  bit update_due[2];
  logic [31:0] update_due_word[2];
  int update_due_kind[2];
  bit choke_busy[2];
  logic [31:0] choke_word[2];
  int choke_kind[2];
  bit choke_on_rise[2];
  longint choke_edge[2];
  longint choke_count[2];
  int choke_release_edge[2];

  // choke ready after a core reset release
  realtime release_mark;
  int release_edges;
  bit release_on_edge;
  int ready_rises;

  // meter view
  int reach_hist[2][16];
  longint reach_hist_cycle[2][16];
  int debit_hop[2][$];
  int debit_length[2][$];

  // choke figure
  int measure_kind[2];
  longint measure_cycle[2];
  int measure_after[2];
  bit measure_armed[2];
  bit measure_done[2];
  int choke_figure;
  int choke_samples;

  // commands against one closing update, for egress ready low
  bit rule_on[2];
  longint rule_edge[2];
  int rule_reach[2];
  int rule_taken[2];
  int rule_broken[2];
  longint ready_rise_edge[2];

  // repick figure
  bit measure_repick;
  longint last_present[2];
  int last_present_hop[2];
  bit last_lone[2];
  int repick_figure;
  longint repick_samples;

  // rate window
  bit window_on;
  longint win_desc_count[2];
  longint win_pick_count[2];
  longint win_cycles;
  longint win_desc_held;
  longint win_alloc_held;
  longint win_free_held;

  // blocks b and b + 512 share a link-table word
  longint first_accept_time[BLOCKS];
  longint pick_time[BLOCKS];
  longint pair_meets;

  // control register view
  longint enable_off_since[2];

  // picks stopped behind a full egress FIFO, with the hidden commands counted
  bit stall_counted[2];

  // fairness monitor
  bit fair_on[2];
  int fair_hops[2][4];
  int fair_size[2];
  longint fair_bytes[2][4];
  longint fair_since[2][4][4];
  bit fair_reported;

  // exact deficit round robin view
  voq_drr_model drr[2];
  bit drr_on[2];
  bit drr_member[2][QUEUES];
  int drr_set[2][$];
  int drr_prev[2];
  int drr_prev_blocks[2];
  longint drr_prev_before[2];
  bit drr_emptied[2];
  longint drr_seen[2][QUEUES];
  bit drr_gap[2][QUEUES];
  bit drr_counted[2];
  int drr_expect[2];
  int drr_takes[2];
  int drr_continues[2];
  int drr_rounds[2];
  int drr_orders[2];
  int drr_run_checks[2];
  int drr_exact_rounds[2];
  bit drr_pair[2];
  int drr_pair_hops[2][2];
  int drr_pair_rounds[2];
  longint drr_lowest[2];

  // round-robin order view
  bit rr_on[2];
  int rr_queue[2];
  int rr_group[2];
  int rr_index[2][16];
  int rr_checked[2];

  // lengths per station
  int station_low[QUEUES];
  int station_high[QUEUES];
  bit station_exact[QUEUES];
  longint station_deficit[QUEUES];

  // bulk counter events
  int flood_left;

  // register host
  int csr_phase;
  bit csr_keep;
  int csr_accesses;
  int csr_kind_q[$];
  bit csr_write_q[$];
  int csr_address_q[$];
  logic [31:0] csr_data_q[$];
  int csr_issued;
  int csr_completed;
  logic [31:0] csr_value;
  bit csr_ok;
  realtime csr_acked;
  realtime csr_seen;
  realtime reg_rise;
  realtime clk_rise;

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    period_ns = 12.86;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET_NS);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF_NS);
    end
  end

  // ---------------------------------------------------------------------
  // Progress and verdict

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %s (%0d errors)", first_error, error_count);
    end
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Traffic generator

  function automatic int station_backlog(int station);
    int n;
    n = 0;
    if (model.station_valid[station]) begin
      n = model.backlog(model.station_ring[station], model.station_hop[station]);
    end
    foreach (plan[i]) begin
      if (plan[i].station == station) begin
        n++;
      end
    end
    if (desc_busy && desc_frame.station == station) begin
      n++;
    end
    return n;
  endfunction

  function automatic int pick_station(int ring);
    if (ring == 0 && gen_stations0.size() > 0) begin
      return gen_stations0[rng.range(0, gen_stations0.size() - 1)];
    end
    if (gen_stations1.size() > 0) begin
      return gen_stations1[rng.range(0, gen_stations1.size() - 1)];
    end
    return gen_stations0[rng.range(0, gen_stations0.size() - 1)];
  endfunction

  function automatic int side_frames();
    int n;
    n = model.queued_frames(1);
    foreach (plan[i]) begin
      if (plan[i].station >= 0 && model.station_ring[plan[i].station] == 1) begin
        n++;
      end
    end
    return n;
  endfunction

  // Lengths of several blocks that leave exactly one byte of credit once in
  // every round, so that the queue must go on with its next frame on the
  // least credit there is. A queue of such frames is followed from the
  // state after a core reset.
  function automatic int exact_length(int station);
    longint d;
    int length;
    d = station_deficit[station];
    if (d <= 0) begin
      d = d + model.quantum[model.station_ring[station]];
    end
    if (d - 1 > BLOCK_BYTES && d - 1 <= MAX_LENGTH) begin
      length = int'(d - 1);
    end else begin
      length = rng.range(BLOCK_BYTES + 1, MAX_LENGTH);
    end
    d = d - length;
    station_deficit[station] = d < -MAX_LENGTH ? -MAX_LENGTH : d;
    return length;
  endfunction

  function automatic voq_frame make_frame();
    int ring;
    int station;
    int length;
    int best;
    int level;
    voq_frame f;
    ring = 0;
    station = -1;
    case (gen_pattern)
      PAT_ALTERNATE: ring = int'(gen_sequence % 2);
      PAT_PAIRED: ring = int'((gen_sequence / 2) % 2);
      PAT_RANDOM: ring = rng.range(0, 1);
      PAT_PARITY: ring = int'(gen_sequence % 2);
      default: ring = 0;
    endcase
    if (gen_pattern == PAT_BACKLOG) begin
      best = 0;
      foreach (gen_stations0[i]) begin
        level = station_target[gen_stations0[i]] > 0 ? station_target[gen_stations0[i]] : gen_backlog;
        level = level - station_backlog(gen_stations0[i]);
        if (level > best) begin
          best = level;
          station = gen_stations0[i];
        end
      end
      if (station < 0) begin
        if (gen_stations1.size() == 0 || side_frames() >= gen_side_depth) begin
          return null;
        end
        station = pick_station(1);
        ring = 1;
      end
    end else if (gen_pattern != PAT_PARITY) begin
      station = pick_station(ring);
    end
    if (station >= 0 && station_exact[station]) begin
      length = exact_length(station);
    end else if (station >= 0 && station_length[station] > 0) begin
      length = station_length[station];
    end else if (station >= 0 && station_high[station] > 0) begin
      length = rng.range(station_low[station], station_high[station]);
    end else begin
      length = rng.range(gen_length_min[ring], gen_length_max[ring]);
    end
    f = new(next_id, station, length);
    next_id++;
    if (gen_pattern == PAT_PARITY) begin
      f.parity_ring = ring;
    end
    if (reserved_noise) begin
      f.reserved = 22'(rng.next());
    end
    gen_sequence++;
    if (gen_left > 0) begin
      gen_left--;
    end
    return f;
  endfunction

  function automatic void generate_step();
    voq_frame f;
    if (!gen_on || sweep_mode) begin
      return;
    end
    while (plan.size() < PLAN_DEPTH && gen_left != 0) begin
      f = make_frame();
      if (f == null) begin
        break;
      end
      plan.push_back(f);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Bench state on a core reset

  function automatic void drop_bench_state();
    model.reset();
    plan.delete();
    alloc_for.delete();
    client_blocks = 0;
    desc_busy = 0;
    alloc_busy = 0;
    free_busy = 0;
    stale_blocks = free_block;
    free_block.delete();
    free_due.delete();
    last_due = 0;
    last_desc_cycle = cycle;
    for (int b = 0; b < BLOCKS; b++) begin
      first_accept_time[b] = -1000;
      pick_time[b] = -1000;
    end
    sweep_blocks.delete();
    sweep_requested = 0;
    for (int r = 0; r < 2; r++) begin
      egr_wait[r] = 0;
      update_valid[r] = 0;
      update_due[r] = 0;
      debit_hop[r].delete();
      debit_length[r].delete();
      measure_kind[r] = MEASURE_NONE;
      last_present_hop[r] = -1;
      last_lone[r] = 0;
      enable_off_since[r] = -1;
      stall_counted[r] = 0;
      for (int k = 0; k < 16; k++) begin
        reach_hist_cycle[r][k] = -1;
      end
    end
  endfunction

  function automatic void drive_idle_inputs();
    desc_valid = reset_noise ? rng.chance(50) : 1'b0;
    desc_data = {rng.next(), rng.next()};
    alloc_req_valid = reset_noise ? rng.chance(50) : 1'b0;
    alloc_req_data = 16'(rng.next());
    free_valid = reset_noise ? rng.chance(50) : 1'b0;
    free_data = 16'(rng.next());
    r0_egr_ready = rng.chance(50);
    r1_egr_ready = rng.chance(50);
    ready_low_last[0] = cycle;
    ready_low_last[1] = cycle;
  endfunction

  function automatic void quiet_check(string when);
    if (desc_ready !== 1'b0 || alloc_req_ready !== 1'b0 || free_ready !== 1'b0) begin
      fail(cycle, $sformatf("ready high %s (desc %b alloc %b free %b)", when, desc_ready, alloc_req_ready, free_ready));
    end
    if (alloc_rsp_valid !== 1'b0 || r0_egr_valid !== 1'b0 || r1_egr_valid !== 1'b0) begin
      fail(cycle, $sformatf("valid high %s (alloc_rsp %b r0 %b r1 %b)", when, alloc_rsp_valid, r0_egr_valid, r1_egr_valid));
    end
  endfunction

  function automatic void reset_step();
    if (!in_reset) begin
      in_reset = 1;
      reset_cycle = cycle;
      drop_bench_state();
    end
    if (reset_cycle > 1 || cycle >= 3) begin
      quiet_check("during core reset");
      if (r0_choke_ready !== 1'b0 || r1_choke_ready !== 1'b0) begin
        fail(cycle, $sformatf("choke ready high during core reset (r0 %b r1 %b)", r0_choke_ready, r1_choke_ready));
      end
    end
    drive_idle_inputs();
    choke_step();
  endfunction

  function automatic void sweep_step();
    bit all_ready;
    all_ready = desc_ready === 1'b1 && alloc_req_ready === 1'b1 && free_ready === 1'b1;
    if (all_ready) begin
      sweeping = 0;
      ready_time = $realtime;
      if (cycle - release_cycle < SWEEP_CYCLES) begin
        fail(cycle, $sformatf("ports ready %0d cycles after the core reset, the sweep takes %0d", cycle - release_cycle, SWEEP_CYCLES));
      end
      note($sformatf("core ready %0d cycles after reset release", cycle - release_cycle));
      return;
    end
    quiet_check("during the sweep");
    if (cycle - release_cycle == SWEEP_CYCLES + SWEEP_SLACK) begin
      fail(cycle, "ports still not ready after the sweep");
    end
    drive_idle_inputs();
    meter_step();
    choke_step();
  endfunction

  // The choke readies rise at the third edge after the release. A release
  // at an edge may count that edge or not.
  function automatic void choke_ready_check();
    logic ready[2];
    bit expected;
    ready[0] = r0_choke_ready;
    ready[1] = r1_choke_ready;
    for (int r = 0; r < 2; r++) begin
      if (release_edges <= 4) begin
        expected = release_edges >= 3;
        if (ready[r] !== expected && !(release_on_edge && release_edges == 2 && ready[r] === 1'b1)) begin
          fail(cycle, $sformatf("ringlet %0d choke ready %b at edge %0d after the core reset release, it rises at edge 3", r, ready[r], release_edges));
        end
        if (r == 0 && release_edges == 3) begin
          ready_rises++;
        end
      end else if (sweeping && ready[r] !== 1'b1) begin
        fail(cycle, $sformatf("ringlet %0d choke ready low during the sweep", r));
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Meter view, one step per cycle

  function automatic bit opening_armed(int r, int low, int high);
    int first;
    int last;
    model.backlog_span(r, first, last);
    return last >= 0 && first > low && last <= high && model.lock[r] == null;
  endfunction

  // The meter state takes an update one edge after the pins sample it.
  function automatic void meter_step();
    int earlier;
    int later;
    int slot;
    bit debited;
    for (int r = 0; r < 2; r++) begin
      slot = int'((cycle - 1) % 16);
      earlier = (reach_hist_cycle[r][slot] == cycle - 1) ? reach_hist[r][slot] : model.meter[r].reach_lagged(cycle);
      model.meter[r].refill();
      if (update_due[r]) begin
        model.choke_update(r, cycle, update_due_word[r]);
      end
      debited = debit_hop[r].size() > 0;
      while (debit_hop[r].size() > 0) begin
        model.meter[r].debit(cycle, debit_hop[r].pop_front(), debit_length[r].pop_front());
      end
      model.meter[r].settle();
      if (update_due[r]) begin
        update_due[r] = 0;
        if (update_due_kind[r] != MEASURE_NONE) begin
          later = model.meter[r].reach_lagged(cycle);
          measure_cycle[r] = cycle - 1;
          measure_after[r] = later;
          measure_done[r] = 0;
          measure_armed[r] = 0;
          if (later < earlier) begin
            measure_kind[r] = MEASURE_CLOSE;
          end else if (later > earlier) begin
            measure_kind[r] = MEASURE_OPEN;
            measure_armed[r] = opening_armed(r, earlier, later);
          end else begin
            measure_kind[r] = MEASURE_NONE;
          end
        end else begin
          measure_kind[r] = MEASURE_NONE;
        end
      end
      if (update_valid[r]) begin
        update_due[r] = 1;
        update_due_word[r] = update_word[r];
        update_due_kind[r] = update_kind[r];
        update_valid[r] = 0;
      end
      slot = int'(cycle % 16);
      reach_hist[r][slot] = model.meter[r].reach_lagged(cycle);
      reach_hist_cycle[r][slot] = cycle;
      model.meter[r].share_step(cycle, debited, cycle - ready_low_last[r] <= 12);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Port agents

  function automatic void known_check();
    if ($isunknown({desc_ready, alloc_req_ready, free_ready, alloc_rsp_valid, r0_egr_valid, r1_egr_valid})) begin
      fail(cycle, "control output unknown after reset");
    end
  endfunction

  function automatic void alloc_response_step();
    int block;
    voq_frame f;
    if (alloc_rsp_valid !== 1'b1) begin
      return;
    end
    block = model.alloc_response(cycle, alloc_rsp_data);
    if (alloc_for.size() == 0) begin
      return;
    end
    f = alloc_for.pop_front();
    if (block < 0) begin
      return;
    end
    if (f == null) begin
      sweep_blocks.push_back(block);
    end else begin
      f.blocks.push_back(block);
      f.pending = 0;
      client_blocks++;
    end
  endfunction

  function automatic void alloc_step();
    bit link;
    int previous;
    int committed;
    voq_frame f;
    if (alloc_busy && alloc_frame == null && !sweep_probe && (!sweep_mode || sweep_requested >= sweep_target)) begin
      alloc_busy = 0;
    end
    if (!alloc_busy && alloc_enable) begin
      if (sweep_mode) begin
        if (sweep_requested < sweep_target || sweep_probe) begin
          alloc_busy = 1;
          alloc_frame = null;
          alloc_word = {1'b0, 5'(rng.next()), 10'(rng.next())};
        end
      end else begin
        // A frame other than the first is started only when the blocks of
        // every started frame fit under the cap, so that partly built frames
        // cannot take it all.
        committed = 0;
        for (int i = 0; i < plan.size() && i < BUILD_WINDOW; i++) begin
          if (!plan[i].raw && (plan[i].blocks.size() > 0 || plan[i].pending > 0)) begin
            committed += plan[i].count;
          end
        end
        for (int i = 0; i < plan.size() && i < BUILD_WINDOW; i++) begin
          f = plan[i];
          if (!f.raw && f.pending == 0 && f.blocks.size() < f.count) begin
            if (f.blocks.size() == 0 && i > 0 && committed > 0 && committed + f.count > client_cap) begin
              continue;
            end
            if (f.blocks.size() == 0) begin
              link = f.bad_link;
              previous = f.bad_link ? f.bad_link_prev : int'(rng.next() % BLOCKS);
            end else begin
              link = 1;
              previous = f.blocks[f.blocks.size() - 1];
            end
            alloc_busy = 1;
            alloc_frame = f;
            alloc_word = {link, 5'd0, 10'(previous)};
            break;
          end
        end
      end
    end
    alloc_req_valid = alloc_busy;
    alloc_req_data = alloc_busy ? alloc_word : 16'(rng.next());
    if (alloc_busy && alloc_req_ready === 1'b1) begin
      if (sweep_mode && sweep_requested >= sweep_target) begin
        fail(cycle, "allocate request accepted with the pool empty");
      end
      void'(model.alloc_accept(cycle + 1, alloc_word[15], int'(alloc_word[14:0])));
      alloc_for.push_back(alloc_frame);
      if (alloc_frame != null) begin
        alloc_frame.pending = 1;
      end else begin
        sweep_requested++;
      end
      alloc_busy = 0;
    end
  endfunction

  // Frames leave in plan order, except in backlog mode, where a long
  // frame still being built must not hold up the short ones behind it.
  function automatic void desc_step();
    voq_frame f;
    int fate;
    int ring;
    int ready_index;
    int gap;
    ready_index = -1;
    for (int i = 0; i < plan.size() && i < BUILD_WINDOW; i++) begin
      if (plan[i].built()) begin
        ready_index = i;
        break;
      end
      if (gen_pattern != PAT_BACKLOG) begin
        break;
      end
    end
    gap = desc_gap;
    if (ready_index >= 0 && plan[ready_index].spacing >= 0) begin
      gap = plan[ready_index].spacing;
    end
    if (!desc_busy && !desc_hold && ready_index < 0 && flood_left > 0) begin
      f = new(next_id, 1, MIN_LENGTH);
      next_id++;
      f.raw = 1;
      f.raw_word = {22'h0, 8'd1, 10'(BLOCKS - 1), 10'(BLOCKS - 1), 14'(MIN_LENGTH)};
      plan.push_front(f);
      ready_index = 0;
      gap = 0;
      flood_left--;
    end
    if (!desc_busy && !desc_hold && ready_index >= 0 && cycle - last_desc_cycle >= gap) begin
      f = plan[ready_index];
      plan.delete(ready_index);
      if (f.parity_ring >= 0) begin
        f.station = f.blocks[0][9] ? parity_odd[f.parity_ring] : parity_even[f.parity_ring];
      end
      desc_busy = 1;
      desc_frame = f;
      desc_word = f.word();
    end
    desc_valid = desc_busy;
    desc_data = desc_busy ? desc_word : {rng.next(), rng.next()};
    if (desc_busy && desc_ready === 1'b1) begin
      f = desc_frame;
      desc_busy = 0;
      last_desc_cycle = cycle;
      client_blocks -= f.blocks.size();
      for (int r = 0; r < 2; r++) begin
        if (model.limit[r] < BLOCKS) begin
          model.pick_slack[r] = pick_slack(r);
          share_bounds(r, model.share_low[r], model.share_high[r]);
        end
      end
      fate = model.desc_accept(cycle + 1, f);
      if (fate == FATE_ENQUEUE) begin
        note_pair(f.blocks[0], first_accept_time, pick_time, cycle + 1);
      end
      ring = model.station_ring[desc_word[41:34]];
      desc_accepted[ring]++;
      if (window_on) begin
        win_desc_count[ring]++;
      end
    end
  endfunction

  // Blocks of ringlet r that the limit stage may count as picked before the
  // bench sees them: commands hidden behind the egress output register,
  // and every block that can still be picked before the check.
  function automatic int pick_slack(int r);
    int blocks;
    int reach;
    int slot;
    bit enabled;
    if (stall_counted[r]) begin
      return 0;
    end
    blocks = cycle - ready_low_last[r] <= 8 ? 3 : 0;
    reach = model.meter[r].reach();
    for (int k = 0; k < 16; k++) begin
      slot = int'((cycle - k) % 16);
      if (reach_hist_cycle[r][slot] == cycle - k && reach_hist[r][slot] > reach) begin
        reach = reach_hist[r][slot];
      end
    end
    enabled = model.control[r] || (enable_off_since[r] >= 0 && cycle - enable_off_since[r] <= ENABLE_MARGIN);
    for (int q = 0; q < QUEUES; q++) begin
      if (enabled && q <= reach) begin
        blocks += model.queue_held[r][q];
      end else if (model.lock[r] != null && model.lock[r].hop == q) begin
        blocks += model.lock[r].count - model.lock_index[r];
      end
    end
    return blocks;
  endfunction

  // Share reach limit that the limit stage may take for a descriptor sent
  // now, one cycle before a decision five or more cycles away. It can fall
  // to any position that a choke point can close at before then, and it
  // rises only when a rise of 256 cycles can end in that time.
  function automatic void share_bounds(int r, output int low, output int high);
    bit pending;
    voq_meter_model m;
    m = model.meter[r];
    m.share_at(cycle + 1, low, high);
    if (m.rise_due() <= RISE_SLACK) begin
      high = QUEUES - 1;
    end
    pending = choke_busy[r] || update_valid[r] || update_due[r]
        || (r == 0 ? choke_words0.size() > 0 : choke_words1.size() > 0);
    if (pending) begin
      low = 0;
      return;
    end
    for (int i = 0; i < CHOKE_POINTS; i++) begin
      if (m.valid[i] && (m.rate[i] != 0 || m.bucket[i] > 0) && m.position[i] < low) begin
        low = m.position[i];
      end
    end
    low = m.reach() < low ? m.reach() : low;
  endfunction

  function automatic void free_step();
    bit accepted;
    if (!free_busy) begin
      if (free_inject.size() > 0) begin
        free_word = free_inject.pop_front();
        free_busy = 1;
      end else if (free_enable && free_block.size() > 0 && free_due[0] <= cycle) begin
        free_word = {6'd0, 10'(free_block.pop_front())};
        void'(free_due.pop_front());
        free_busy = 1;
      end
    end
    free_valid = free_busy;
    free_data = free_busy ? free_word : 16'(rng.next());
    accepted = free_busy && free_ready === 1'b1;
    if (accepted) begin
      model.free_accept(cycle + 1, free_word);
      free_busy = 0;
    end
    if (accepted && alloc_req_valid && alloc_req_ready === 1'b1) begin
      both_transfers++;
    end
  endfunction

  function automatic void transmit_block(int block);
    longint due;
    due = cycle + 1 + rng.range(free_delay_min, free_delay_max);
    if (due < last_due) begin
      due = last_due;
    end
    last_due = due;
    free_block.push_back(block);
    free_due.push_back(due);
  endfunction

  // count a pick and an enqueue of the two blocks of one link-table word
  // that come within a few cycles of each other at the pins
  function automatic void note_pair(int block, ref longint mine[BLOCKS], ref longint other[BLOCKS], input longint at);
    longint gap;
    mine[block] = at;
    gap = at - other[block ^ 512];
    if (gap >= -4 && gap <= 4) begin
      pair_meets++;
    end
  endfunction

  // reach limit allowed by the choke state of the last CHOKE_BOUND cycles
  function automatic void reach_check(int r, int hop, longint at);
    bit seen;
    bit allowed;
    int slot;
    seen = 0;
    allowed = 0;
    for (longint k = at - CHOKE_BOUND + 1; k <= at; k++) begin
      slot = int'(k % 16);
      if (k >= 0 && reach_hist_cycle[r][slot] == k) begin
        seen = 1;
        if (hop <= reach_hist[r][slot]) begin
          allowed = 1;
        end
      end
    end
    if (seen && !allowed) begin
      fail(cycle, $sformatf("ringlet %0d frame start of queue %0d beyond reach limit %0d held for %0d cycles", r, hop, reach_hist[r][int'(at % 16)], CHOKE_BOUND));
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        if (model.meter[r].valid[i] && error_count <= ERROR_LIMIT) begin
          $display("  choke point %0d: position %0d rate %0d bucket %0d", i, model.meter[r].position[i], model.meter[r].rate[i], model.meter[r].bucket[i]);
        end
      end
    end
  endfunction

  function automatic void fairness_start(int r, int hop, int length);
    int index;
    int other;
    longint bound;
    index = -1;
    for (int i = 0; i < fair_size[r]; i++) begin
      if (fair_hops[r][i] == hop) begin
        index = i;
      end
    end
    if (index < 0) begin
      return;
    end
    bound = 2 * longint'(model.quantum[r]) + 4 * MAX_LENGTH;
    fair_bytes[r][index] += length;
    for (int j = 0; j < fair_size[r]; j++) begin
      if (j != index) begin
        other = fair_hops[r][j];
        if (model.backlog(r, other) > 0 && other <= model.meter[r].reach()) begin
          fair_since[r][j][index] += length;
          if (fair_since[r][j][index] > bound && !fair_reported) begin
            fair_reported = 1;
            fail(cycle, $sformatf("ringlet %0d queue %0d sent %0d bytes while queue %0d waited, the bound is %0d", r, hop, fair_since[r][j][index], other, bound));
          end
        end else begin
          fair_since[r][j][index] = 0;
        end
      end
    end
    for (int j = 0; j < fair_size[r]; j++) begin
      fair_since[r][index][j] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Exact deficit round robin
  //
  // Frame starts are followed in egress order with every checked queue kept
  // backlogged, from the state after a core reset. A frame start of the
  // queue before it continues that queue's run, and any other is a take.
  // A take of a queue without credit starts a new round, and the round
  // that ends there is checked queue by queue. The egress ready enters no
  // decision, so every check holds with ready toggling. Only a recent
  // choke update or a checked queue out of reach leaves the credit at the
  // end of a run unchecked.

  localparam int DRR_FLIGHT = 12;
  localparam int DRR_SETTLE = 20;
  localparam longint DEFICIT_FLOOR = -MAX_LENGTH;

  function automatic void drr_begin(int r, int hops[$]);
    drr[r].reset();
    drr_set[r] = hops;
    for (int q = 0; q < QUEUES; q++) begin
      drr_member[r][q] = 0;
      drr_seen[r][q] = -100000;
      drr_gap[r][q] = 0;
    end
    foreach (hops[i]) begin
      drr_member[r][hops[i]] = 1;
    end
    drr_prev[r] = -1;
    drr_prev_blocks[r] = 0;
    drr_prev_before[r] = 0;
    drr_emptied[r] = 0;
    drr_counted[r] = 0;
    drr_expect[r] = -1;
    drr_takes[r] = 0;
    drr_continues[r] = 0;
    drr_rounds[r] = 0;
    drr_orders[r] = 0;
    drr_run_checks[r] = 0;
    drr_exact_rounds[r] = 0;
    drr_on[r] = 1;
  endfunction

  function automatic bit drr_credited(int r, int q);
    return drr[r].credited(q);
  endfunction

  // the head frame was committed in time for a decision shown at cycle at
  function automatic bit drr_waiting(int r, int q, longint at);
    return model.fifo[r][q].item.size() > 0 && model.fifo[r][q].item[0].accepted <= at - DRR_SETTLE;
  endfunction

  // surely in the arbiter's mask: waiting and not picked lately
  function automatic bit drr_settled(int r, int q, longint at);
    return drr_waiting(r, q, at) && at - drr_seen[r][q] >= DRR_FLIGHT;
  endfunction

  // The run-end checks need a steady reach limit.
  function automatic bit drr_quiet(int r);
    return cycle - choke_edge[r] > DRR_SETTLE;
  endfunction

  // another checked queue may have been out of reach lately
  function automatic bit drr_blocked(int r, int skip);
    if (cycle - choke_edge[r] <= DRR_SETTLE) begin
      return 1;
    end
    foreach (drr_set[r][i]) begin
      if (drr_set[r][i] != skip && drr_set[r][i] > model.meter[r].reach()) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // another checked queue is surely the candidate or in the mask
  function automatic bit drr_waits_other(int r, int skip, longint at);
    foreach (drr_set[r][i]) begin
      if (drr_set[r][i] != skip && drr_settled(r, drr_set[r][i], at)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int drr_credit_elsewhere(int r, int skip, longint at);
    if (drr_blocked(r, skip)) begin
      return -1;
    end
    foreach (drr_set[r][i]) begin
      if (drr_set[r][i] != skip && drr_settled(r, drr_set[r][i], at) && drr_credited(r, drr_set[r][i])) begin
        return drr_set[r][i];
      end
    end
    return -1;
  endfunction

  // Group of the next credited candidate, loaded right after a take from a
  // mask without the taken queue and the run before it, or -1 when no
  // queue surely qualifies.
  function automatic int drr_next_group(int r, int taken, int previous, longint at);
    bit has[16];
    int x;
    for (int g = 0; g < 16; g++) begin
      has[g] = 0;
    end
    foreach (drr_set[r][i]) begin
      x = drr_set[r][i];
      if (x != taken && x != previous && model.backlog(r, x) > 0 && drr_credited(r, x)) begin
        if (!drr_settled(r, x, at)) begin
          return -1;
        end
        has[x / 16] = 1;
      end
    end
    for (int g = taken / 16 + 1; g < 16; g++) begin
      if (has[g]) begin
        return g;
      end
    end
    for (int g = 0; g <= taken / 16; g++) begin
      if (has[g]) begin
        return g;
      end
    end
    return -1;
  endfunction

  // credit of the run after its last frame, as the boundary decision sees it
  function automatic void drr_run_credit(int r, longint d, output bit sure, output bit some);
    if (drr_prev_blocks[r] > 1) begin
      sure = d > 0;
      some = d > 0;
    end else begin
      sure = drr_prev_before[r] > BLOCK_BYTES;
      some = drr_prev_before[r] > MIN_LENGTH;
    end
  endfunction

  // Round that ends at a take without credit, queue by queue. A queue that
  // stayed backlogged and reachable got frames, ends with no credit, and
  // its bytes equal its refreshed deficit less the one it ends with, plus
  // what the floor took. In the pair of 64-byte and 9,216-byte frames at a
  // quantum of 9,216 every such round holds 144 and 1 frames.
  function automatic void drr_round_end(int r);
    int x;
    int steady;
    steady = 0;
    foreach (drr_set[r][i]) begin
      x = drr_set[r][i];
      if (!drr[r].balanced(x)) begin
        fail(cycle, $sformatf("ringlet %0d round %0d queue %0d: %0d bytes charged, refreshed deficit %0d, %0d left, %0d taken by the floor and %0d dropped by clears",
            r, drr[r].round, x, drr[r].charged[x], drr[r].opened[x], drr[r].ended[x], drr[r].clamped[x], drr[r].zeroed[x]));
      end
      if (drr_gap[r][x]) begin
        continue;
      end
      steady++;
      if (drr[r].frames[x] == 0) begin
        fail(cycle, $sformatf("ringlet %0d queue %0d got no frame in round %0d", r, x, drr[r].round));
      end else if (drr[r].ended[x] > 0) begin
        fail(cycle, $sformatf("ringlet %0d round %0d ended while queue %0d, backlogged and reachable, kept %0d bytes of credit", r, drr[r].round, x, drr[r].ended[x]));
      end
    end
    if (steady == drr_set[r].size()) begin
      drr_exact_rounds[r]++;
    end
    if (drr_pair[r] && steady == 2 && model.quantum[r] == MAX_LENGTH) begin
      drr_pair_rounds[r]++;
      for (int k = 0; k < 2; k++) begin
        x = drr_pair_hops[r][k];
        if (drr[r].charged[x] != MAX_LENGTH || drr[r].frames[x] != (k == 0 ? MAX_LENGTH / MIN_LENGTH : 1)) begin
          fail(cycle, $sformatf("ringlet %0d round %0d: queue %0d sent %0d frames of %0d bytes in all, %0d frames of %0d bytes expected",
              r, drr[r].round, x, drr[r].frames[x], drr[r].charged[x], k == 0 ? MAX_LENGTH / MIN_LENGTH : 1, MAX_LENGTH));
        end
      end
    end
  endfunction

  function automatic void drr_start(int r, int q, int length, int blocks, int block);
    int p;
    int other;
    bit sure;
    bit some;
    longint spent;
    p = drr_prev[r];
    if (!drr_member[r][q]) begin
      fail(cycle, $sformatf("ringlet %0d frame start of queue %0d outside the checked queues", r, q));
      drr_on[r] = 0;
      return;
    end
    foreach (drr_set[r][i]) begin
      if (drr_set[r][i] != q && (model.backlog(r, drr_set[r][i]) == 0 || drr_blocked(r, q))) begin
        drr_gap[r][drr_set[r][i]] = 1;
      end
    end

    // A queue that emptied and got frames again only later is taken anew.
    if (q == p && drr_emptied[r]) begin
      if (model.fifo[r][q].item[0].accepted <= drr_seen[r][q] + DRR_SETTLE) begin
        note($sformatf("ringlet %0d queue %0d was refilled as its run ended, exact rounds stop here", r, p));
        drr_on[r] = 0;
        return;
      end
      drr[r].clear(p);
      p = -1;
    end

    if (q == p) begin
      drr_run_credit(r, drr[r].deficit[q], sure, some);
      other = drr_credit_elsewhere(r, q, cycle);
      if (!sure && !some && !drr_blocked(r, q) && drr_waits_other(r, q, cycle)) begin
        fail(cycle, $sformatf("ringlet %0d queue %0d went on with a frame with no credit left (deficit %0d, %0d before its last frame)", r, q, drr[r].deficit[q], drr_prev_before[r]));
      end else if (!sure && other >= 0) begin
        fail(cycle, $sformatf("ringlet %0d queue %0d went on with a frame past credited queue %0d (deficit %0d before its last frame)", r, q, other, drr_prev_before[r]));
      end
      drr_continues[r]++;
    end else begin
      // A run that leaves its queue empty stores no deficit. A frame that
      // came well after its last frame start was too late to go on with.
      if (p >= 0 && drr_emptied[r] && (model.backlog(r, p) == 0 || model.fifo[r][p].item[0].accepted > drr_seen[r][p] + DRR_SETTLE)) begin
        drr[r].clear(p);
      end else if (p >= 0 && !drr_waiting(r, p, cycle)) begin
        note($sformatf("ringlet %0d queue %0d was refilled as its run ended, exact rounds stop here", r, p));
        drr_on[r] = 0;
        return;
      end
      if (p >= 0 && drr_waiting(r, p, cycle) && drr_quiet(r)) begin
        drr_run_checks[r]++;
        drr_run_credit(r, drr[r].deficit[p], sure, some);
        if (sure) begin
          fail(cycle, $sformatf("ringlet %0d queue %0d ended its run with credit left (deficit %0d) and queue %0d was taken", r, p, drr[r].deficit[p], q));
        end else if (some && !drr_credited(r, q)) begin
          fail(cycle, $sformatf("ringlet %0d queue %0d ended its run with some credit (deficit %0d before its last frame) for queue %0d without credit", r, p, drr_prev_before[r], q));
        end
      end
      if (drr_expect[r] >= 0) begin
        drr_orders[r]++;
        if (q / 16 != drr_expect[r] || !drr_credited(r, q)) begin
          fail(cycle, $sformatf("ringlet %0d took queue %0d, the round robin gives a credited queue of group %0d", r, q, drr_expect[r]));
        end
      end
      if (!drr_credited(r, q)) begin
        other = drr_credit_elsewhere(r, q, cycle);
        if (other >= 0) begin
          fail(cycle, $sformatf("ringlet %0d took queue %0d without credit while queue %0d holds %0d bytes", r, q, other, drr[r].refreshed(other, model.quantum[r])));
        end
        if (drr_counted[r]) begin
          drr_round_end(r);
        end
        drr_counted[r] = 1;
        drr_rounds[r]++;
        drr[r].next_round();
        foreach (drr_set[r][i]) begin
          drr_gap[r][drr_set[r][i]] = 0;
        end
      end
      drr[r].take(q, model.quantum[r]);
      drr_takes[r]++;
      drr_expect[r] = drr_next_group(r, q, p, cycle);
    end

    spent = drr[r].deficit[q];
    drr[r].charge(q, length);
    if (drr_pair[r] && q != p && spent - length < drr_lowest[r]) begin
      drr_lowest[r] = spent - length;
    end
    if (drr_pair[r] && q != p && spent - length < DEFICIT_FLOOR) begin
      fail(cycle, $sformatf("ringlet %0d queue %0d deficit %0d after its frame, below minus one maximum frame", r, q, spent - length));
    end
    drr_prev[r] = q;
    drr_prev_before[r] = spent;
    drr_prev_blocks[r] = blocks;
    drr_emptied[r] = model.backlog(r, q) > 0 && model.fifo[r][q].item[model.backlog(r, q) - 1].blocks[0] == block;
  endfunction

  // With every queue credited and backlogged, takes visit the groups of 16
  // in turn and the queues of a group in turn.
  function automatic void rr_start(int r, int q);
    int group;
    int index;
    int expected;
    bit remaining[16][16];
    for (int x = 0; x < QUEUES; x++) begin
      remaining[x / 16][x % 16] = model.backlog(r, x) > 0;
    end
    group = q / 16;
    index = q % 16;
    if (rr_group[r] >= 0) begin
      expected = -1;
      for (int k = 1; k <= 16 && expected < 0; k++) begin
        for (int i = 0; i < 16; i++) begin
          if (remaining[(rr_group[r] + k) % 16][i] && expected < 0) begin
            expected = (rr_group[r] + k) % 16;
          end
        end
      end
      rr_checked[r]++;
      if (group != expected) begin
        fail(cycle, $sformatf("ringlet %0d took queue %0d after a take in group %0d, group %0d is next", r, q, rr_group[r], expected));
      end
    end
    if (rr_index[r][group] >= 0) begin
      expected = -1;
      for (int k = 1; k <= 16 && expected < 0; k++) begin
        if (remaining[group][(rr_index[r][group] + k) % 16]) begin
          expected = 16 * group + (rr_index[r][group] + k) % 16;
        end
      end
      rr_checked[r]++;
      if (q != expected) begin
        fail(cycle, $sformatf("ringlet %0d took queue %0d, queue %0d is next in its group", r, q, expected));
      end
    end
    rr_queue[r] = q;
    rr_group[r] = group;
    rr_index[r][group] = index;
  endfunction

  function automatic void present_command(int r, logic [47:0] data);
    int hop;
    int length;
    int count;
    hop = data[17:10];
    length = data[31:18];
    model.pick(r, hop);

    // with egress ready high a command shows at the edge that registers it
    if (cycle - ready_low_last[r] > 8) begin
      model.check_parity[r] = int'(cycle % 2);
    end
    note_pair(data[9:0], pick_time, first_accept_time, cycle);
    if (rr_on[r] && data[32] && hop != rr_queue[r]) begin
      rr_start(r, hop);
    end
    if (drr_on[r]) begin
      if (data[32]) begin
        drr_start(r, hop, length, (length + BLOCK_BYTES - 1) / BLOCK_BYTES, data[9:0]);
      end
      drr_seen[r][hop] = cycle;
    end
    last_activity[r] = cycle;
    presented[r]++;
    if (window_on) begin
      win_pick_count[r]++;
    end
    if (measure_repick && last_lone[r] && last_present_hop[r] == hop && ready_low_last[r] < last_present[r]) begin
      repick_samples++;
      if (cycle - last_present[r] > repick_figure) begin
        repick_figure = int'(cycle - last_present[r]);
      end
    end
    last_present[r] = cycle;
    last_present_hop[r] = hop;
    last_lone[r] = 0;
    if (!data[32]) begin
      return;
    end
    if (cycle - ready_low_last[r] > READY_SETTLE) begin
      reach_check(r, hop, cycle);
    end
    if (rule_on[r] && cycle >= rule_edge[r] + CHOKE_BOUND && ready_low_last[r] < rule_edge[r] - 1 && hop > rule_reach[r]) begin
      fail(cycle, $sformatf("ringlet %0d frame start of queue %0d at the pins at edge u + %0d with egress ready high, beyond reach limit %0d", r, hop, cycle - rule_edge[r], rule_reach[r]));
    end
    if (!model.control[r] && enable_off_since[r] >= 0 && cycle > enable_off_since[r] + ENABLE_MARGIN) begin
      fail(cycle, $sformatf("ringlet %0d frame start of queue %0d while its picks are disabled", r, hop));
    end
    debit_hop[r].push_back(hop);
    debit_length[r].push_back(length);
    if (measure_kind[r] == MEASURE_CLOSE && hop > measure_after[r] && cycle >= measure_cycle[r]) begin
      count = int'(cycle - measure_cycle[r]) + 1;
      if (count > choke_figure) begin
        choke_figure = count;
      end
      choke_samples++;
    end
    if (measure_kind[r] == MEASURE_OPEN && measure_armed[r] && !measure_done[r]) begin
      count = int'(cycle - measure_cycle[r]);
      if (count > choke_figure) begin
        choke_figure = count;
      end
      choke_samples++;
      measure_done[r] = 1;
    end
    if (fair_on[r]) begin
      fairness_start(r, hop, length);
    end
  endfunction

  function automatic bit lone_after(int r, int hop);
    voq_frame next;
    if (model.queued_frames(r) != model.backlog(r, hop) || hop > model.meter[r].reach()) begin
      return 0;
    end
    if (model.lock[r] != null) begin
      return 1;
    end
    if (model.backlog(r, hop) == 0) begin
      return 0;
    end
    next = model.fifo[r][hop].item[0];
    return next.accepted <= cycle - HOLD_MARGIN;
  endfunction

  function automatic void egress_step(int r);
    logic valid;
    logic [47:0] data;
    bit present;
    bit ready;
    valid = (r == 0) ? r0_egr_valid : r1_egr_valid;
    data = (r == 0) ? r0_egr_data : r1_egr_data;
    present = 0;
    if (egr_wait[r]) begin
      if (valid !== 1'b1) begin
        fail(cycle, $sformatf("ringlet %0d egress valid fell before its command was taken", r));
      end else if (data !== egr_prev[r]) begin
        fail(cycle, $sformatf("ringlet %0d egress command changed while waiting: %h to %h", r, egr_prev[r], data));
      end
    end else begin
      present = valid === 1'b1;
    end
    if (present && $isunknown(data)) begin
      fail(cycle, $sformatf("ringlet %0d egress command unknown: %h", r, data));
      present = 0;
    end
    if (present) begin
      present_command(r, data);
    end
    case (ready_mode[r])
      READY_ON: ready = 1;
      READY_RANDOM: ready = rng.chance(ready_percent[r]);
      default: ready = 0;
    endcase
    if (r == 0) begin
      r0_egr_ready = ready;
    end else begin
      r1_egr_ready = ready;
    end
    if (!ready) begin
      ready_low_last[r] = cycle;
    end else if (ready_low_last[r] == cycle - 1) begin
      ready_rise_edge[r] = cycle + 1;
    end
    if (valid === 1'b1 && ready && rule_on[r] && cycle + 1 >= rule_edge[r] + 7) begin
      rule_taken[r]++;
      if (data[32] && int'(data[17:10]) > rule_reach[r]) begin
        if (rule_taken[r] > 4) begin
          fail(cycle, $sformatf("ringlet %0d frame start of queue %0d taken at edge u + %0d as command %0d, beyond reach limit %0d from the update at edge u", r, data[17:10], cycle + 1 - rule_edge[r], rule_taken[r], rule_reach[r]));
        end else begin
          rule_broken[r]++;
        end
      end
    end
    if (valid === 1'b1 && ready) begin
      model.egress(r, cycle + 1, data);
      transmit_block(data[9:0]);
      if (present) begin
        last_lone[r] = lone_after(r, data[17:10]);
      end
    end
    egr_wait[r] = valid === 1'b1 && !ready;
    egr_prev[r] = data;
  endfunction

  // An update is held on the pins until an edge with ready high takes it.
  // The ready seen at the falling edge is the one that the next rising edge
  // samples.
  function automatic void choke_step();
    logic ready;
    logic [31:0] word;
    bit queued;
    for (int r = 0; r < 2; r++) begin
      ready = (r == 0) ? r0_choke_ready : r1_choke_ready;
      queued = (r == 0) ? choke_words0.size() > 0 : choke_words1.size() > 0;
      if (!choke_busy[r] && queued && !(choke_on_rise[r] && ready !== 1'b1)) begin
        choke_busy[r] = 1;
        choke_on_rise[r] = 0;
        choke_word[r] = (r == 0) ? choke_words0.pop_front() : choke_words1.pop_front();
        choke_kind[r] = (r == 0) ? choke_kinds0.pop_front() : choke_kinds1.pop_front();
      end
      word = choke_busy[r] ? choke_word[r] : 32'(rng.next());
      if (r == 0) begin
        r0_choke_valid = choke_busy[r];
        r0_choke_data = word;
      end else begin
        r1_choke_valid = choke_busy[r];
        r1_choke_data = word;
      end
      if (choke_busy[r] && ready === 1'b1) begin
        choke_busy[r] = 0;
        update_valid[r] = 1;
        update_word[r] = word;
        update_kind[r] = choke_kind[r];
        choke_edge[r] = cycle + 1;
        choke_release_edge[r] = release_edges + 1;
        choke_count[r]++;
      end
    end
  endfunction

  function automatic bit reachable_backlog(int r);
    int limit;
    limit = model.meter[r].reach();
    for (int q = 0; q <= limit; q++) begin
      if (model.fifo[r][q].item.size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void watch_step();
    if (cycle >= cycle_limit) begin
      fail(cycle, $sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
    if (model.alloc_cycle.size() > 0 && cycle > model.alloc_cycle[0] + ALLOC_LATENCY) begin
      fail(cycle, $sformatf("no allocate response for the request taken at edge %0d", model.alloc_cycle[0]));
      void'(model.alloc_cycle.pop_front());
    end
    if (cycle % 64 != 0) begin
      return;
    end
    for (int r = 0; r < 2; r++) begin
      if (cycle - last_activity[r] > STALL_LIMIT && ready_mode[r] == READY_ON && model.control[r] && reachable_backlog(r)) begin
        fail(cycle, $sformatf("ringlet %0d sent nothing for %0d cycles with reachable frames queued", r, cycle - last_activity[r]));
        last_activity[r] = cycle;
      end
      if (!reachable_backlog(r) || ready_mode[r] != READY_ON || !model.control[r]) begin
        last_activity[r] = cycle;
      end
      if (measure_kind[r] == MEASURE_OPEN && measure_armed[r] && !measure_done[r] && cycle - measure_cycle[r] > 100) begin
        fail(cycle, $sformatf("ringlet %0d started no frame within 100 cycles of an opening update", r));
        measure_done[r] = 1;
      end
    end
    if (plan.size() == 0 && !desc_busy) begin
      last_desc_cycle = cycle;
    end
    if (plan.size() > 0 && cycle - last_desc_cycle > STALL_LIMIT && model.pool_count > 64) begin
      fail(cycle, $sformatf("client sent no descriptor for 4000 cycles with blocks in the pool (frame %0d has %0d of %0d blocks, pending %0d, %0d requests open, alloc_req_ready %b)", plan[0].id, plan[0].blocks.size(), plan[0].count, plan[0].pending, alloc_for.size(), alloc_req_ready));
      last_desc_cycle = cycle;
    end
  endfunction

  function automatic void step();
    cycle++;
    if (rst_n !== 1'b1) begin
      reset_step();
      watch_step();
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      sweeping = 1;
      release_cycle = cycle;
    end
    choke_ready_check();
    if (sweeping) begin
      sweep_step();
      if (sweeping) begin
        watch_step();
        return;
      end
    end
    known_check();
    meter_step();
    alloc_response_step();
    egress_step(0);
    egress_step(1);
    if (model.waiting.size() > 0) begin
      model.take_checks(cycle);
    end
    free_step();
    generate_step();
    desc_step();
    alloc_step();
    choke_step();
    if (window_on) begin
      win_cycles++;
      win_desc_held += desc_valid && desc_ready !== 1'b1;
      win_alloc_held += alloc_req_valid && alloc_req_ready !== 1'b1;
      win_free_held += free_valid && free_ready !== 1'b1;
    end
    watch_step();
  endfunction

  always @(negedge clk) begin
    if (started && !finished) begin
      step();
    end
  end

  // ---------------------------------------------------------------------
  // Register host

  // register port outputs change only at an edge of the register clock
  always @(posedge reg_clk) begin
    reg_rise = $realtime;
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
    if ($realtime == release_mark) begin
      release_on_edge = 1;
    end else if (rst_n === 1'b1 && release_edges < 8) begin
      release_edges++;
    end
  end

  always @(posedge rst_n) begin
    release_time = $realtime;
    release_mark = $realtime;
    release_edges = 0;
    release_on_edge = $realtime == clk_rise;
  end

  always @(csr_ack or csr_rdata) begin
    if (started && !finished && reg_rst_n === 1'b1 && $realtime != (test_mode ? clk_rise : reg_rise)) begin
      fail(cycle, $sformatf("csr_ack or csr_rdata changed at %0t, away from a rising edge of the register clock", $realtime));
    end
  end

  // csr_ack must stay low while no access is open
  always @(negedge reg_clk) begin
    #0.5;
    if (started && !finished) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_in_reset && csr_ack !== 1'b0) begin
          fail(cycle, "csr_ack high during the register reset");
        end
        reg_in_reset = 1;
      end else begin
        if (reg_in_reset && $isunknown(csr_ack)) begin
          fail(cycle, "csr_ack unknown after the register reset");
        end
        if (csr_phase == 0 && csr_ack === 1'b1) begin
          fail(cycle, "csr_ack high with no access open");
        end
      end
    end
  end

  task automatic csr_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value, output bit ok);
    int waited;
    ok = 0;
    value = '0;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
    end
    csr_we = write;
    csr_addr = 12'(address);
    csr_wdata = data;
    csr_req = 1'b1;
    csr_phase = 1;
    csr_accesses++;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1 && !csr_keep) begin
        csr_req = 1'b0;
        csr_phase = 0;
        return;
      end
      if (reg_rst_n === 1'b1 && csr_ack === 1'b1) begin
        csr_seen = $realtime;
        break;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail(cycle, $sformatf("register access to %h got no acknowledge", address));
        csr_req = 1'b0;
        csr_phase = 0;
        return;
      end
    end
    value = csr_rdata;
    csr_req = 1'b0;
    csr_phase = 2;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1'b0 || reg_rst_n !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail(cycle, $sformatf("csr_ack stayed high after the access to %h", address));
        break;
      end
    end
    csr_phase = 0;
    csr_we = rng.chance(50);
    csr_addr = 12'(rng.next());
    csr_wdata = rng.next();
    ok = 1;
  endtask

  function automatic void apply_write(int address, logic [31:0] data);
    int value;
    if (address == 12'h001) begin
      for (int r = 0; r < 2; r++) begin
        if (!data[r]) begin
          enable_off_since[r] = cycle;
        end
      end
      model.control = data[1:0];
    end else if (address == 12'h004 || address == 12'h005) begin
      value = data[15:0];
      model.quantum[address - 12'h004] = value < MAX_LENGTH ? MAX_LENGTH : value;
    end else if (address == 12'h006 || address == 12'h007) begin
      model.limit[address - 12'h006] = data[10:0];
    end else if (address >= 12'h010 && address < 12'h010 + COUNTERS) begin
      model.counter[address - 12'h010] = 0;
    end else if (address >= 12'h100 && address < 12'h200) begin
      model.station_write_done(address - 12'h100);
    end
  endfunction

  // compare a read taken in a quiet period with the model
  function automatic void expect_value(int address, logic [31:0] value);
    logic [31:0] expected;
    longint tolerance;
    longint difference;
    void'(model.expect_read(address, expected, tolerance));
    if (tolerance == 0) begin
      check(value === expected, $sformatf("register %h reads %h, %h expected", address, value, expected));
    end else begin
      difference = longint'($signed(value)) - longint'($signed(expected));
      if (difference < 0) begin
        difference = -difference;
      end
      check(!$isunknown(value) && difference <= tolerance, $sformatf("register %h reads %0d, %0d expected within %0d", address, $signed(value), $signed(expected), tolerance));
    end
  endfunction

  // Accesses are served one at a time by this process, so that the
  // handshake code exists once.
  initial begin : csr_server
    int kind;
    bit write;
    int address;
    logic [31:0] data;
    logic [31:0] value;
    bit ok;
    wait (started);
    forever begin
      wait (csr_address_q.size() > 0);
      kind = csr_kind_q.pop_front();
      write = csr_write_q.pop_front();
      address = csr_address_q.pop_front();
      data = csr_data_q.pop_front();
      if (kind != CSR_RAW && write && address >= 12'h100 && address < 12'h200) begin
        model.station_write_start(address - 12'h100, data);
      end
      if (kind != CSR_RAW && write && address == 12'h001) begin
        model.control = model.control | data[1:0];
      end

      // A limit check takes BLOCK_LIMIT as it stands in its own cycle, some
      // cycles after the descriptor's transfer.
      if (kind != CSR_RAW && write && (address == 12'h006 || address == 12'h007)) begin
        if (cycle - model.last_check[address - 12'h006] < LIMIT_SETTLE) begin
          fail(cycle, $sformatf("bench wrote BLOCK_LIMIT%0d %0d cycles after a descriptor of that ringlet", address - 12'h006, cycle - model.last_check[address - 12'h006]));
        end
        model.limit_writing[address - 12'h006] = 1;
        model.limit_next[address - 12'h006] = data[10:0];
      end
      csr_access(write, address, data, value, ok);
      model.limit_writing = '{0, 0};
      csr_value = value;
      csr_ok = ok;
      csr_acked = $realtime;
      if (kind != CSR_RAW && ok && write) begin
        apply_write(address, data);
      end
      if (kind == CSR_EXPECT && ok) begin
        expect_value(address, value);
      end
      csr_completed++;
    end
  end

  // Scenarios run as methods of this class, so that the simulator keeps one
  // copy of each routine instead of one at every call.
  class voq_scenario;

    task csr_op(int kind, bit write, int address, logic [31:0] data);
      int ticket;
      csr_kind_q.push_back(kind);
      csr_write_q.push_back(write);
      csr_address_q.push_back(address);
      csr_data_q.push_back(data);
      csr_issued++;
      ticket = csr_issued;
      wait (csr_completed >= ticket);
    endtask

    task csr_write(int address, logic [31:0] data);
      csr_op(CSR_PLAIN, 1, address, data);
    endtask

    task csr_read(int address, output logic [31:0] value);
      csr_op(CSR_PLAIN, 0, address, '0);
      value = csr_value;
    endtask

    task csr_expect(int address);
      csr_op(CSR_EXPECT, 0, address, '0);
    endtask

    // an access with no model bookkeeping, for the reset cases
    task csr_raw(bit write, int address, logic [31:0] data, output logic [31:0] value, output bit ok);
      csr_op(CSR_RAW, write, address, data);
      value = csr_value;
      ok = csr_ok;
    endtask

    task check_registers();
      for (int a = 0; a < 12; a++) begin
        csr_expect(a);
      end
      for (int a = 12'h010; a < 12'h010 + COUNTERS; a++) begin
        csr_expect(a);
      end
    endtask

    task check_meters();
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < CHOKE_POINTS; i++) begin
          csr_expect(12'h200 + 12'h20 * r + i);
          csr_expect(12'h210 + 12'h20 * r + i);
        end
      end
    endtask

    // ---------------------------------------------------------------------
    // Scenario steps

    task wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    task phase(string name);
      @(posedge clk);
      note(name);
    endtask

    task wait_ready(int limit);
      int waited;
      waited = 0;
      while (in_reset || sweeping || rst_n !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail(cycle, "core never became ready");
          finish_run();
        end
      end
    endtask

    function bit bench_idle();
      return plan.size() == 0 && !desc_busy && alloc_for.size() == 0 && !alloc_busy && model.idle()
          && free_block.size() == 0 && !free_busy && free_inject.size() == 0
          && choke_words0.size() == 0 && choke_words1.size() == 0 && !choke_busy[0] && !choke_busy[1];
    endfunction

    task wait_idle(int limit);
      int waited;
      int settled;
      gen_on = 0;
      waited = 0;
      settled = 0;
      while (settled < 40) begin
        @(posedge clk);
        settled = bench_idle() ? settled + 1 : 0;
        waited++;
        if (waited > limit) begin
          fail(cycle, $sformatf("traffic did not drain in %0d cycles (%0d frames queued on ringlet 0, %0d on ringlet 1, %0d planned)", limit, model.queued_frames(0), model.queued_frames(1), plan.size()));
          finish_run();
        end
      end
    endtask

    task wait_plan(int limit);
      int waited;
      waited = 0;
      while (plan.size() > 0 || desc_busy) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail(cycle, "client could not send its planned frames");
          finish_run();
        end
      end
    endtask

    function void send_choke(int r, bit set, int index, int position, int rate, int kind = MEASURE_NONE);
      logic [31:0] word;
      word = '0;
      word[31] = set;
      word[30:28] = 3'(rng.next());
      word[27:24] = 4'(index);
      word[23:16] = 8'(position);
      word[15:0] = 16'(rate);
      if (r == 0) begin
        choke_words0.push_back(word);
        choke_kinds0.push_back(kind);
      end else begin
        choke_words1.push_back(word);
        choke_kinds1.push_back(kind);
      end
    endfunction

    task wait_choke_sent();
      while (choke_words0.size() > 0 || choke_words1.size() > 0 || choke_busy[0] || choke_busy[1]) begin
        @(posedge clk);
      end
      wait_cycles(2);
    endtask

    function voq_frame frame(int station, int length);
      voq_frame f;
      f = new(next_id, station, length);
      next_id++;
      return f;
    endfunction

    function void send_frame(int station, int length);
      plan.push_back(frame(station, length));
    endfunction

    task map_station(int station, int ring, int hop, bit valid = 1);
      logic [31:0] word;
      word = rng.next();
      word[31] = valid;
      word[8] = ring[0];
      word[7:0] = 8'(hop);
      csr_write(12'h100 + station, word);
    endtask

    int default_hops[16] = '{1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 120, 144, 180, 200, 233, 255};

    // stations 1 to 16 on ringlet 0 and 17 to 32 on ringlet 1
    task map_default();
      gen_stations0.delete();
      gen_stations1.delete();
      for (int i = 0; i < 16; i++) begin
        map_station(1 + i, 0, default_hops[i]);
        map_station(17 + i, 1, default_hops[i]);
        gen_stations0.push_back(1 + i);
        gen_stations1.push_back(17 + i);
      end
    endtask

    // hold the next descriptor one cycle longer than the stream's gap
    task shift_stream();
      while (plan.size() == 0) begin
        @(posedge clk);
      end
      plan[0].spacing = (desc_gap > 1 ? desc_gap : 1) + 1;
      wait_cycles(40);
    endtask

    task open_window();
      @(posedge clk);
      for (int r = 0; r < 2; r++) begin
        win_desc_count[r] = 0;
        win_pick_count[r] = 0;
      end
      win_cycles = 0;
      win_desc_held = 0;
      win_alloc_held = 0;
      win_free_held = 0;
      window_on = 1;
    endtask

    // mean interval over the whole window, in hundredths of a cycle
    function int interval_x100(longint cycles, longint count);
      if (count < 1) begin
        return 99999;
      end
      return int'((cycles * 200 + count) / (2 * count));
    endfunction

    task close_window(output int desc_interval[2], output int pick_interval[2]);
      @(posedge clk);
      window_on = 0;
      for (int r = 0; r < 2; r++) begin
        desc_interval[r] = interval_x100(win_cycles, win_desc_count[r]);
        pick_interval[r] = interval_x100(win_cycles, win_pick_count[r]);
      note($sformatf("ringlet %0d: %0d enqueues at %0d.%02d cycles, %0d picks at %0d.%02d cycles", r,
          win_desc_count[r], desc_interval[r] / 100, desc_interval[r] % 100,
          win_pick_count[r], pick_interval[r] / 100, pick_interval[r] % 100));
      end
      note($sformatf("in %0d cycles a descriptor waited %0d, an allocation %0d and a free %0d cycles for ready", win_cycles, win_desc_held, win_alloc_held, win_free_held));
    endtask

    task fairness_begin(int r, int hops[$]);
      @(posedge clk);
      fair_size[r] = hops.size();
      for (int i = 0; i < 4; i++) begin
        fair_hops[r][i] = (i < hops.size()) ? hops[i] : -1;
        fair_bytes[r][i] = 0;
        for (int j = 0; j < 4; j++) begin
          fair_since[r][i][j] = 0;
        end
      end
      fair_on[r] = 1;
    endtask

    // bytes per queue over a window in which every queue stayed backlogged
    task fairness_end(int r);
      longint low;
      longint high;
      longint bound;
      string line;
      @(posedge clk);
      fair_on[r] = 0;
      low = fair_bytes[r][0];
      high = fair_bytes[r][0];
      line = "";
      for (int i = 0; i < fair_size[r]; i++) begin
        if (fair_bytes[r][i] < low) begin
          low = fair_bytes[r][i];
        end
        if (fair_bytes[r][i] > high) begin
          high = fair_bytes[r][i];
        end
        line = {line, $sformatf(" queue %0d %0d bytes", fair_hops[r][i], fair_bytes[r][i])};
      end
      bound = 2 * (longint'(model.quantum[r]) + MAX_LENGTH) + MAX_LENGTH;
      note($sformatf("ringlet %0d service:%s", r, line));
      check(high - low <= bound, $sformatf("ringlet %0d bytes per queue differ by %0d, the bound is %0d", r, high - low, bound));
    endtask

    // a backlog watch for the fairness windows
    task keep_backlogged(int r, int hops[$], int cycles);
      for (int c = 0; c < cycles; c++) begin
        @(posedge clk);
        foreach (hops[i]) begin
          if (model.backlog(r, hops[i]) == 0 && model.lock[r] == null) begin
            fail(cycle, $sformatf("ringlet %0d queue %0d ran empty in the fairness window", r, hops[i]));
            return;
          end
        end
      end
    endtask

    // allocate blocks straight into the client's hands, in sweep_blocks
    task grab_blocks(int count);
      int waited;
      sweep_blocks.delete();
      sweep_requested = 0;
      sweep_target = count;
      sweep_probe = 0;
      sweep_mode = 1;
      waited = 0;
      while (sweep_blocks.size() < count) begin
        @(posedge clk);
        waited++;
        if (waited > 4 * BLOCKS + 1000) begin
          fail(cycle, $sformatf("allocation got %0d of %0d blocks", sweep_blocks.size(), count));
          finish_run();
        end
      end
    endtask

    // hand unused blocks back through the free port
    task return_blocks(int blocks[$]);
      foreach (blocks[i]) begin
        model.owner[blocks[i]] = OWN_TRANSMIT;
        free_block.push_back(blocks[i]);
        free_due.push_back(cycle);
      end
    endtask

    // allocate every block left in the pool, prove it empty, then free them all
    task pool_sweep();
      int expected;
      wait_idle(20000);
      expected = model.pool_count;
      note($sformatf("pool sweep of %0d blocks", expected));
      grab_blocks(expected);
      sweep_probe = 1;
      wait_cycles(40);
      sweep_probe = 0;
      wait_cycles(4);
      check(model.pool_count == 0, "pool not empty after the sweep");
      csr_expect(12'h003);
      return_blocks(sweep_blocks);
      sweep_blocks.delete();
      sweep_mode = 0;
      wait_idle(4 * BLOCKS + 1000);
    endtask

    // build every planned frame with its descriptor held back, and leave
    // desc_hold set for the caller to release
    task build_plan();
      int waited;
      bit built;
      desc_hold = 1;
      waited = 0;
      built = 0;
      while (!built) begin
        built = 1;
        foreach (plan[i]) begin
          built &= plan[i].built();
        end
        if (!built) begin
          @(posedge clk);
          waited++;
          if (waited > 2000) begin
            fail(cycle, "client could not build its planned frames");
            finish_run();
          end
        end
      end
    endtask

    function voq_frame block_frame(int station, int block);
      voq_frame f;
      f = frame(station, rng.range(MIN_LENGTH, BLOCK_BYTES));
      f.blocks.push_back(block);
      return f;
    endfunction

    // two one-block frames to one station, the second transferred spacing
    // cycles after the first
    task send_pair(int station, int spacing, output voq_frame first, output voq_frame second);
      first = frame(station, rng.range(MIN_LENGTH, BLOCK_BYTES));
      second = frame(station, rng.range(MIN_LENGTH, BLOCK_BYTES));
      second.spacing = spacing;
      plan.push_back(first);
      plan.push_back(second);
      build_plan();
      wait_cycles(rng.range(0, 1));
      desc_hold = 0;
      wait_plan(500);
      wait_idle(2000);
    endtask

    task final_checks();
      phase("drain and final checks");
      wait_idle(30000);
      wait_cycles(20);
      check_registers();
      pool_sweep();
      check(model.owned(OWN_LEAKED) == model.leaked, "leaked block count");
    endtask

    function void defaults();
      gen_on = 0;
      gen_pattern = PAT_ALTERNATE;
      gen_length_min[0] = 64;
      gen_length_max[0] = 256;
      gen_length_min[1] = 64;
      gen_length_max[1] = 256;
      gen_backlog = 4;
      gen_side_depth = 8;
      gen_left = -1;
      reserved_noise = 1;
      client_cap = 96;
      desc_gap = 0;
      alloc_enable = 1;
      free_enable = 1;
      free_delay_min = 2;
      free_delay_max = 8;
      for (int s = 0; s < QUEUES; s++) begin
        station_length[s] = 0;
        station_target[s] = 0;
        station_low[s] = 0;
        station_high[s] = 0;
        station_exact[s] = 0;
        station_deficit[s] = 0;
      end
      for (int r = 0; r < 2; r++) begin
        ready_mode[r] = READY_ON;
        ready_percent[r] = 100;
      end
    endfunction

    function void check_order(voq_frame frames[$]);
      foreach (frames[i]) begin
        check(frames[i].sent >= 0, $sformatf("frame %0d never left", frames[i].id));
        if (i > 0) begin
          check(frames[i].sent > frames[i - 1].sent, $sformatf("frame %0d left before frame %0d of the same queue", frames[i].id, frames[i - 1].id));
        end
      end
    endfunction

    // Two hops of one ringlet each get a frame that spends nearly a whole
    // quantum and then one-block frames, so that runs end for lack of credit
    // while the other hop waits as the candidate.
    task credit_turns(int r, int station_a, int station_b, int rounds);
      int stations[2];
      stations = '{station_a, station_b};
      client_cap = 128;
      for (int round = 0; round < rounds; round++) begin
        csr_write(12'h001, r == 0 ? 32'h2 : 32'h1);
        foreach (stations[i]) begin
          send_frame(stations[i], MAX_LENGTH - rng.range(100, 250));
        end
        for (int k = 0; k < 4; k++) begin
          foreach (stations[i]) begin
            send_frame(stations[i], rng.range(MIN_LENGTH, 150));
          end
        end
        build_plan();
        desc_hold = 0;
        wait_plan(4000);
        wait_cycles(20);
        csr_write(12'h001, 32'h3);
        wait_idle(4000);
      end
    endtask

    // Five queues of ringlet r stay backlogged for a number of cycles after
    // a core reset, with frames of one block at exactly 256 bytes, of one
    // block at random lengths, of several blocks that leave one byte of
    // credit, of 9,216 bytes and of random lengths. The deficit round robin
    // is followed exactly.
    task exact_rounds(int r, int hops[5], int cycles);
      int stations[5];
      int targets[5] = '{48, 72, 6, 4, 8};
      int queues[$];
      int fair[$];
      bit filled;
      int waited;

      wait_idle(20000);
      note($sformatf("core reset before exact rounds on ringlet %0d", r));
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_ready(2000);

      gen_stations0.delete();
      gen_stations1.delete();
      foreach (hops[i]) begin
        stations[i] = 200 + i;
        map_station(stations[i], r, hops[i]);
        gen_stations0.push_back(stations[i]);
        station_target[stations[i]] = targets[i];
        queues.push_back(hops[i]);
        if (i < 4) begin
          fair.push_back(hops[i]);
        end
      end
      station_length[stations[0]] = BLOCK_BYTES;
      station_low[stations[1]] = MIN_LENGTH;
      station_high[stations[1]] = BLOCK_BYTES;
      station_exact[stations[2]] = 1;
      station_deficit[stations[2]] = 0;
      station_length[stations[3]] = MAX_LENGTH;
      station_low[stations[4]] = MIN_LENGTH;
      station_high[stations[4]] = MAX_LENGTH;
      csr_write(12'h004 + r, 10240);
      csr_write(12'h001, r == 0 ? 32'h2 : 32'h1);
      drr_begin(r, queues);

      // fill the queues with the ringlet's picks stopped
      gen_pattern = PAT_BACKLOG;
      gen_side_depth = 0;
      client_cap = 200;
      gen_on = 1;
      filled = 0;
      waited = 0;
      while (!filled && waited < 3000) begin
        wait_cycles(10);
        waited += 10;
        filled = 1;
        foreach (stations[i]) begin
          filled &= model.backlog(r, hops[i]) >= targets[i];
        end
      end
      check(filled, $sformatf("ringlet %0d queues not filled for the exact rounds", r));

      // the second half runs with egress ready low at random
      csr_write(12'h001, 32'h3);
      fairness_begin(r, fair);
      keep_backlogged(r, queues, cycles / 2);
      ready_mode[r] = READY_RANDOM;
      ready_percent[r] = 60;
      keep_backlogged(r, queues, cycles / 2);
      ready_mode[r] = READY_ON;
      fairness_end(r);
      drr_on[r] = 0;
      note($sformatf("ringlet %0d: %0d rounds, %0d with every queue checked, %0d takes, %0d continued frames, %0d run ends checked, %0d takes in round-robin order",
          r, drr_rounds[r], drr_exact_rounds[r], drr_takes[r], drr_continues[r], drr_run_checks[r], drr_orders[r]));
      check(drr_exact_rounds[r] >= 6, $sformatf("ringlet %0d went through only %0d rounds with every queue checked", r, drr_exact_rounds[r]));

      gen_on = 0;
      foreach (stations[i]) begin
        station_target[stations[i]] = 0;
        station_length[stations[i]] = 0;
        station_low[stations[i]] = 0;
        station_high[stations[i]] = 0;
        station_exact[stations[i]] = 0;
      end
      wait_idle(20000);
      csr_write(12'h004 + r, 9216);
    endtask

    // Queue A of 64-byte frames and queue B of 9,216-byte frames stay
    // backlogged on ringlet r with the quantum at 9,216, from the state after
    // a core reset. Every round must hold 144 frames of A and one of B, and
    // no take may leave a deficit below minus one maximum frame. The rounds
    // run with egress ready high, then with ready low at random, then with a
    // choke point closing and opening in front of A, which ends A's runs with
    // credit left.
    task pair_rounds(int r, int hop_a, int hop_b);
      int stations[2] = '{210, 211};
      int targets[2] = '{160, 4};
      int queues[$];
      bit filled;
      int waited;

      wait_idle(20000);
      note($sformatf("core reset before the rounds on ringlet %0d", r));
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_ready(2000);

      queues = '{hop_a, hop_b};
      gen_stations0.delete();
      gen_stations1.delete();
      foreach (stations[i]) begin
        map_station(stations[i], r, queues[i]);
        gen_stations0.push_back(stations[i]);
        station_target[stations[i]] = targets[i];
      end
      station_length[stations[0]] = MIN_LENGTH;
      station_length[stations[1]] = MAX_LENGTH;
      csr_write(12'h001, r == 0 ? 32'h2 : 32'h1);
      drr_begin(r, queues);
      drr_pair[r] = 1;
      drr_pair_hops[r] = '{hop_a, hop_b};

      // fill the queues with the ringlet's picks stopped
      gen_pattern = PAT_BACKLOG;
      gen_side_depth = 0;
      client_cap = 200;
      gen_on = 1;
      filled = 0;
      waited = 0;
      while (!filled && waited < 3000) begin
        wait_cycles(10);
        waited += 10;
        filled = model.backlog(r, hop_a) >= targets[0] && model.backlog(r, hop_b) >= targets[1];
      end
      check(filled, $sformatf("ringlet %0d queues not filled for the rounds", r));

      csr_write(12'h001, 32'h3);
      pair_window(r, queues, 2500, 100, 0);
      pair_window(r, queues, 2000, 60, 0);
      pair_window(r, queues, 4500, 100, 1);
      pair_window(r, queues, 3000, 60, 1);
      drr_on[r] = 0;
      drr_pair[r] = 0;

      gen_on = 0;
      foreach (stations[i]) begin
        station_target[stations[i]] = 0;
        station_length[stations[i]] = 0;
      end
      wait_idle(20000);
    endtask

    // After a core reset queue C (hop 51) of ringlet r runs alone with 37
    // frames of 256 bytes. It spends its quantum on 36 of them and goes on
    // with the last, since no candidate waits, so it empties its queue at
    // -256, which the clear drops. With picks stopped, queue D (hop 50) then
    // gets two 9,216-byte frames and C 37 frames again. D has credit and is
    // taken first, and in the new round that C's take starts it must be
    // refreshed to the whole quantum and send 36 frames before it yields to
    // D, where a kept debt would end its run a frame early.
    task debt_rounds(int r);
      voq_frame last;

      wait_idle(20000);
      note($sformatf("core reset before the rounds of an emptied queue on ringlet %0d", r));
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_ready(2000);
      map_station(214, r, 50);
      map_station(215, r, 51);
      gen_pattern = PAT_ALTERNATE;
      client_cap = 200;
      drr_begin(r, '{50, 51});
      for (int round = 0; round < 2; round++) begin
        csr_write(12'h001, r == 0 ? 32'h2 : 32'h1);
        for (int i = 0; i < 2 * round; i++) begin
          send_frame(214, MAX_LENGTH);
        end
        for (int i = 0; i < 37; i++) begin
          last = frame(215, BLOCK_BYTES);
          plan.push_back(last);
        end
        wait_plan(4000);
        wait_cycles(DRR_SETTLE);
        csr_write(12'h001, 32'h3);
        while (last.sent < 0) begin
          @(posedge clk);
        end
      end
      wait_idle(4000);
      drr_on[r] = 0;
      note($sformatf("ringlet %0d: %0d rounds, %0d takes, %0d continued frames", r, drr_rounds[r], drr_takes[r], drr_continues[r]));
      check(drr_rounds[r] >= 3 && drr_continues[r] >= 70, $sformatf("ringlet %0d: %0d rounds and %0d continued frames, the emptied queue was not followed", r, drr_rounds[r], drr_continues[r]));
      client_cap = 96;
    endtask

    task pair_window(int r, int queues[$], int cycles, int percent, bit toggle);
      longint bytes[2];
      int rounds;
      int takes;
      int checks;
      longint window_end;
      string how;

      bytes = '{drr[r].total[queues[0]], drr[r].total[queues[1]]};
      rounds = drr_pair_rounds[r];
      takes = drr_takes[r];
      checks = drr_run_checks[r];
      drr_lowest[r] = 0;
      window_end = cycle + cycles - 300;
      ready_mode[r] = percent < 100 ? READY_RANDOM : READY_ON;
      ready_percent[r] = percent;
      fork
        keep_backlogged(r, queues, cycles);
        while (toggle && cycle < window_end) begin
          send_choke(r, 1, 6, 100, 0);
          wait_cycles(rng.range(20, 100));
          send_choke(r, 0, 6, 0, 0);
          wait_cycles(rng.range(100, 250));
        end
      join
      ready_mode[r] = READY_ON;

      rounds = drr_pair_rounds[r] - rounds;
      takes = drr_takes[r] - takes;
      checks = drr_run_checks[r] - checks;
      how = toggle ? "choke point toggled" : $sformatf("egress ready %0d%%", percent);
      note($sformatf("ringlet %0d, %s: queue %0d %0d bytes, queue %0d %0d bytes, %0d takes, %0d run ends checked",
          r, how, queues[0], drr[r].total[queues[0]] - bytes[0],
          queues[1], drr[r].total[queues[1]] - bytes[1], takes, checks));
      note($sformatf("ringlet %0d: %0d rounds of 144 and 1 frames, lowest deficit %0d after a take", r, rounds, drr_lowest[r]));
      if (toggle) begin
        check(checks >= 10, $sformatf("ringlet %0d checked only %0d run ends", r, checks));
      end else begin
        check(rounds >= 4, $sformatf("ringlet %0d went through only %0d rounds of both queues", r, rounds));
      end
    endtask

    // ---------------------------------------------------------------------
    // Runs

    task test_workload();
      int desc_interval[2];
      int pick_interval[2];
      int worst;
      int hops0[$];
      logic [31:0] value;

      phase("map stations");
      map_default();

      phase("full load, one-block frames alternating between ringlets");
      gen_pattern = PAT_ALTERNATE;
      client_cap = 64;
      gen_on = 1;
      wait_cycles(800);
      open_window();
      wait_cycles(4000);
      close_window(desc_interval, pick_interval);
      worst = 0;
      for (int r = 0; r < 2; r++) begin
        worst = desc_interval[r] > worst ? desc_interval[r] : worst;
        worst = pick_interval[r] > worst ? pick_interval[r] : worst;
      end
      $display("FIGURE op_interval_x100 %0d", worst);
      wait_idle(5000);

      phase("ringlet 0 alone at one descriptor every second cycle, at both phases");
      gen_stations1 = gen_stations0;
      desc_gap = 2;
      gen_on = 1;
      wait_cycles(300);
      for (int shift = 0; shift < 2; shift++) begin
        open_window();
        wait_cycles(1500);
        close_window(desc_interval, pick_interval);
        check(desc_interval[0] <= 205 && pick_interval[0] <= 205 && win_desc_held == 0,
            $sformatf("ringlet 0 alone: enqueue interval %0d/100 and pick interval %0d/100 cycles, desc_ready low for %0d cycles", desc_interval[0], pick_interval[0], win_desc_held));
        shift_stream();
      end
      wait_idle(5000);
      desc_gap = 0;
      gen_stations1.delete();
      for (int i = 0; i < 16; i++) begin
        gen_stations1.push_back(17 + i);
      end

      phase("mixed frame sizes, deficit round robin on ringlet 0");
      map_station(40, 0, 6);
      map_station(41, 0, 23);
      map_station(42, 0, 91);
      station_length[40] = 64;
      station_length[41] = 1500;
      station_length[42] = 9216;
      station_target[40] = 96;
      station_target[41] = 12;
      station_target[42] = 4;
      gen_stations0 = '{40, 41, 42};
      gen_length_min[1] = 64;
      gen_length_max[1] = 512;
      gen_pattern = PAT_BACKLOG;
      gen_backlog = 6;
      gen_side_depth = 4;
      client_cap = 128;
      csr_write(12'h001, 32'h2);
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < CHOKE_POINTS; i += 3) begin
          send_choke(r, 1, i, 255, rng.range(1, 65535));
        end
      end
      gen_on = 1;
      wait_cycles(1200);
      csr_write(12'h001, 32'h3);
      wait_cycles(300);
      hops0 = '{6, 23, 91};
      fairness_begin(0, hops0);
      fork
        keep_backlogged(0, hops0, 5000);
        begin
          for (int i = 0; i < 20; i++) begin
            csr_read(12'h000, value);
            check(value === 32'h564F5101, $sformatf("ID reads %h during traffic", value));
            csr_read(12'h019 + rng.range(0, 3), value);
            send_choke(1, 1, rng.range(0, CHOKE_POINTS - 1), 255, rng.range(0, 65535));
            wait_cycles(150);
          end
        end
      join
      fairness_end(0);
      gen_on = 0;

      phase("exact deficit round robin on ringlet 0, three queues in group 4");
      exact_rounds(0, '{66, 69, 75, 6, 150}, 5000);

      phase("64-byte and 9,216-byte frames on ringlet 0, bytes per round");
      pair_rounds(0, 140, 37);

      phase("a queue that empties in debt and its next round on ringlet 0");
      debt_rounds(0);

      final_checks();
    endtask

    // Each case picks block b on one ringlet while the other ringlet
    // enqueues a frame on the other block of b's link-table word. The client
    // first takes the whole pool, so that it holds both blocks of every word.
    task shared_word_sweep();
      bit in_hand[BLOCKS];
      int pairs[$];
      int unused[$];
      int latency[2][$];
      int parity[2][$];
      int base[2][2];
      int held;
      int mine;
      int spare;
      voq_frame first;
      voq_frame second;
      voq_frame third;
      string line;

      wait_idle(8000);
      grab_blocks(model.pool_count);
      sweep_mode = 0;
      foreach (sweep_blocks[i]) begin
        in_hand[sweep_blocks[i]] = 1;
      end
      for (int b = 0; b < BLOCKS / 2; b++) begin
        if (in_hand[b] && in_hand[b + BLOCKS / 2]) begin
          pairs.push_back(b);
        end
      end
      check(pairs.size() >= 68, $sformatf("client holds only %0d pairs of blocks", pairs.size()));

      for (int side = 0; side < 2 && pairs.size() >= 2; side++) begin
        for (int spacing = 1; spacing <= 17 && pairs.size() >= 2; spacing++) begin
          mine = pairs.pop_front();
          spare = pairs.pop_front();
          if (spacing % 2 == 0) begin
            mine += BLOCKS / 2;
          end
          first = block_frame(side == 0 ? 46 : 48, mine);
          second = block_frame(side == 0 ? 46 : 48, spare);
          second.spacing = 1;
          third = block_frame(side == 0 ? 48 : 46, mine ^ (BLOCKS / 2));
          third.spacing = spacing;
          in_hand[mine] = 0;
          in_hand[spare] = 0;
          in_hand[mine ^ (BLOCKS / 2)] = 0;
          plan.push_back(first);
          plan.push_back(second);
          plan.push_back(third);
          wait_plan(500);
          wait_idle(2000);
          latency[side].push_back(int'(pick_time[third.blocks[0]] - third.accepted));
          parity[side].push_back(int'(third.accepted % 2));
        end
      end
      for (int b = 0; b < BLOCKS; b++) begin
        if (in_hand[b]) begin
          unused.push_back(b);
        end
      end
      return_blocks(unused);
      wait_idle(4 * BLOCKS + 1000);

      // A held enqueue shows as one slot more from descriptor to command.
      held = 0;
      for (int side = 0; side < 2; side++) begin
        base[side] = '{1000, 1000};
        foreach (latency[side][i]) begin
          if (latency[side][i] < base[side][parity[side][i]]) begin
            base[side][parity[side][i]] = latency[side][i];
          end
        end
        line = "";
        foreach (latency[side][i]) begin
          line = {line, $sformatf(" %0d", latency[side][i])};
          held += latency[side][i] >= base[side][parity[side][i]] + 2;
        end
        note($sformatf("picks on ringlet %0d, enqueue latency by spacing:%s", side, line));
      end
      note($sformatf("%0d enqueues waited for a pick of the other entry of their word", held));
      check(held > 0, "no enqueue waited for a pick of the other entry of its word");
    endtask

    // Each group's round robin first grants its only queue from above the
    // pointer and then wraps around to it, so every stage of both searches
    // of all 16 groups decides a grant. Then each of these queues runs
    // alone on its ringlet with three frames, so that it must stay out of
    // the arbiter while its run lasts.
    task group_sweep();
      for (int g = 0; g < 16; g++) begin
        map_station(100 + g, 0, 16 * g + 15);
        map_station(116 + g, 1, 16 * g + 15);
      end
      for (int pass = 0; pass < 3; pass++) begin
        for (int g = 0; g < 16; g++) begin
          send_frame(100 + g, rng.range(MIN_LENGTH, BLOCK_BYTES));
          send_frame(116 + g, rng.range(MIN_LENGTH, BLOCK_BYTES));
        end
        wait_idle(3000);
      end
      for (int g = 0; g < 16; g++) begin
        for (int i = 0; i < 3; i++) begin
          send_frame(100 + g, rng.range(MIN_LENGTH, BLOCK_BYTES));
          send_frame(116 + g, rng.range(MIN_LENGTH, BLOCK_BYTES));
        end
        wait_idle(3000);
      end
    endtask

    task test_frames();
      int desc_interval[2];
      int pick_interval[2];
      int lengths[6] = '{256, 512, 600, 2048, 9000, 9216};
      int hops[4];
      voq_frame frames[$];

      phase("map stations");
      map_default();
      map_station(40, 0, 3);
      map_station(41, 0, 4);
      map_station(42, 1, 3);
      map_station(43, 1, 4);
      map_station(44, 0, 77);
      map_station(45, 1, 177);

      phase("one queue at the top of every group of 16, together and then alone");
      group_sweep();

      phase("two-block and 36-block frames in two queues of each ringlet");
      for (int i = 0; i < 48; i++) begin
        send_frame(40 + (i % 4), (i % 3 == 0) ? rng.range(8961, 9216) : rng.range(257, 512));
      end
      client_cap = 200;
      ready_mode[0] = READY_RANDOM;
      ready_percent[0] = 70;
      ready_mode[1] = READY_RANDOM;
      ready_percent[1] = 40;
      wait_plan(20000);
      wait_idle(20000);
      ready_mode[0] = READY_ON;
      ready_mode[1] = READY_ON;
      for (int i = 0; i < 48; i++) begin
        send_frame(40 + rng.range(0, 3), (i % 2 == 0) ? 9216 : rng.range(257, 512));
      end
      wait_idle(20000);

      phase("single frames in an idle queue");
      foreach (lengths[i]) begin
        send_frame(44, lengths[i]);
        send_frame(45, lengths[5 - i]);
        wait_idle(2000);
        wait_cycles(rng.range(0, 30));
      end
      for (int i = 0; i < 24; i++) begin
        send_frame(44 + (i % 2), rng.range(64, 768));
        if (rng.chance(50)) begin
          send_frame(44 + (i % 2), rng.range(64, 768));
        end
        wait_idle(2000);
      end

      phase("two frames in each of two hops with credit left");
      for (int round = 0; round < 12; round++) begin
        case ((round / 2) % 3)
          0: hops = '{0, 0, 1, 1};
          1: hops = '{0, 1, 0, 1};
          default: hops = '{1, 0, 1, 0};
        endcase
        frames.delete();
        foreach (hops[i]) begin
          frames.push_back(frame(40 + 2 * (round % 2) + hops[i], rng.range(MIN_LENGTH, BLOCK_BYTES)));
          frames[i].spacing = rng.range(1, 3);
          plan.push_back(frames[i]);
        end
        build_plan();
        desc_hold = 0;
        wait_plan(500);
        wait_idle(2000);
      end

      phase("two hops, runs ending for lack of credit");
      credit_turns(1, 42, 43, 2);
      client_cap = 96;

      // The stream moves by one cycle between the windows, so that the
      // pairs of each ringlet meet both of its phases.
      phase("descriptors paired R0, R0, R1, R1 at one a cycle");
      client_cap = 64;
      gen_pattern = PAT_PAIRED;
      gen_on = 1;
      wait_cycles(500);
      for (int shift = 0; shift < 2; shift++) begin
        open_window();
        wait_cycles(2500);
        close_window(desc_interval, pick_interval);
        for (int r = 0; r < 2; r++) begin
          check(desc_interval[r] <= 205, $sformatf("paired pattern: ringlet %0d enqueue interval %0d/100 cycles", r, desc_interval[r]));
          check(pick_interval[r] <= 205, $sformatf("paired pattern: ringlet %0d pick interval %0d/100 cycles", r, pick_interval[r]));
        end
        check(win_desc_held == 0, $sformatf("paired pattern: desc_ready low for %0d cycles with a descriptor waiting", win_desc_held));
        shift_stream();
      end
      wait_idle(5000);

      phase("blocks b and b+512 in different queues, mixed traffic");
      map_station(46, 0, 7);
      map_station(47, 0, 9);
      map_station(48, 1, 7);
      map_station(49, 1, 9);
      parity_even[0] = 46;
      parity_odd[0] = 47;
      parity_even[1] = 48;
      parity_odd[1] = 49;
      gen_pattern = PAT_PARITY;
      gen_length_max[0] = 1024;
      gen_length_max[1] = 1024;
      client_cap = 160;
      csr_write(12'h001, 32'h0);
      gen_on = 1;
      wait_cycles(700);
      csr_write(12'h001, 32'h3);
      wait_cycles(2500);
      wait_idle(8000);

      // After a reset the counter hands out blocks in order, so queue 7 of
      // ringlet 0 gets blocks 0 to 511 and the frames that follow get 512
      // and up while those are picked. Frees are held back meanwhile.
      for (int round = 0; round < 3; round++) begin
        phase($sformatf("blocks k and 512+k picked and enqueued together, round %0d", round));
        rst_n = 1'b0;
        wait_cycles(4);
        rst_n = 1'b1;
        wait_ready(2000);
        map_station(46, 0, 7);
        map_station(47, 0, 9);
        map_station(48, 1, 7);
        csr_write(12'h001, 32'h2);
        for (int i = 0; i < 512; i++) begin
          send_frame(46, 64);
        end
        wait_plan(4000);
        free_delay_min = 1500;
        free_delay_max = 1500;
        gen_stations0 = '{47};
        gen_stations1 = '{48};
        gen_pattern = PAT_ALTERNATE;
        gen_length_max[0] = 256;
        gen_length_max[1] = 256;
        gen_left = 512;
        fork
          csr_write(12'h001, 32'h3);
          begin
            wait_cycles(round + 4);
            gen_on = 1;
          end
        join
        wait_plan(4000);
        wait_idle(8000);
        free_delay_min = 2;
        free_delay_max = 8;
        gen_left = -1;
      end
      note($sformatf("%0d picks and enqueues of blocks b and b+512 met within 4 cycles", pair_meets));
      check(pair_meets > 0, "no pick met an enqueue of the other block of its link-table word");

      phase("pick of block b swept against an enqueue of b+512 on the other ringlet");
      map_station(46, 0, 7);
      map_station(48, 1, 7);
      shared_word_sweep();

      final_checks();
    endtask

    task test_lone();
      int desc_interval[2];
      int pick_interval[2];
      int lengths[4] = '{64, 700, 9216, 256};
      voq_frame first;
      voq_frame second;
      longint start;
      int gap;
      int lead;
      int timely;
      int returned;
      int idle_low;
      int idle_high;
      string line;

      phase("map stations");
      map_station(1, 0, 17);
      map_station(2, 1, 230);
      map_station(3, 0, 40);
      map_station(4, 1, 231);
      gen_stations0 = '{1};
      gen_stations1 = '{2};
      measure_repick = 1;

      phase("one busy queue on each ringlet, 64-byte frames");
      station_length[1] = 64;
      station_length[2] = 64;
      gen_pattern = PAT_ALTERNATE;
      client_cap = 64;
      csr_write(12'h001, 32'h0);
      gen_on = 1;
      wait_cycles(400);
      csr_write(12'h001, 32'h3);
      wait_cycles(100);
      open_window();
      wait_cycles(2500);
      close_window(desc_interval, pick_interval);
      for (int r = 0; r < 2; r++) begin
        check(pick_interval[r] <= 205, $sformatf("lone queue: ringlet %0d pick interval %0d/100 cycles", r, pick_interval[r]));
      end
      wait_idle(5000);

      foreach (lengths[i]) begin
        phase($sformatf("one busy queue on each ringlet, %0d-byte frames", lengths[i]));
        station_length[1] = lengths[i];
        station_length[2] = lengths[i];
        gen_pattern = PAT_BACKLOG;
        gen_stations0 = '{1, 2};
        gen_stations1.delete();
        gen_backlog = 12;
        client_cap = 160;
        gen_on = 1;
        wait_cycles(2500);
        wait_idle(8000);
      end

      phase("one block at a time in an idle queue");
      for (int i = 0; i < 30; i++) begin
        send_frame(1 + (i % 2), rng.range(64, 256));
        if (i % 3 == 0) begin
          send_frame(1 + (i % 2), rng.range(64, 600));
        end
        wait_idle(2000);
        wait_cycles(rng.range(0, 12));
      end
      measure_repick = 0;
      note($sformatf("%0d gaps of a queue that holds its next frame, largest %0d", repick_samples, repick_figure));

      // Only a second frame accepted REPICK_LEAD cycles or more before the
      // first frame's command is surely in the queue at the first pick's
      // writeback. Later ones may find the queue idle.
      phase("second frame of an idle queue swept around the first pick");
      timely = 0;
      returned = 0;
      idle_low = 1000;
      idle_high = 0;
      for (int r = 0; r < 2; r++) begin
        line = "";
        for (int spacing = 1; spacing <= 18; spacing++) begin
          send_pair(1 + r, spacing, first, second);
          start = pick_time[first.blocks[0]];
          gap = int'(pick_time[second.blocks[0]] - start);
          lead = int'(start - second.accepted);
          line = {line, $sformatf(" %0d:%0d", lead, gap)};
          idle_low = int'(start - first.accepted) < idle_low ? int'(start - first.accepted) : idle_low;
          idle_high = int'(start - first.accepted) > idle_high ? int'(start - first.accepted) : idle_high;
          if (lead >= REPICK_LEAD) begin
            timely++;
            returned += gap > 2;
            if (gap > repick_figure) begin
              repick_figure = gap;
            end
          end
        end
        note($sformatf("ringlet %0d lead:gap%s", r, line));
      end
      note($sformatf("descriptor to command of an idle queue %0d to %0d cycles", idle_low, idle_high));
      note($sformatf("%0d second frames in time for the writeback, %0d of them picked through the arbiter", timely, returned));
      check(returned > 0, "no second frame in time for the writeback went back through the arbiter");
      $display("FIGURE repick_cycles %0d", repick_figure);
      check(repick_figure <= REPICK_TARGET, $sformatf("a queue was picked again %0d cycles after its previous pick", repick_figure));

      phase("two hops of one ringlet, runs ending for lack of credit");
      credit_turns(0, 1, 3, 2);
      credit_turns(1, 2, 4, 2);

      phase("exact deficit round robin on ringlet 1, two queues in group 14");
      exact_rounds(1, '{226, 233, 100, 12, 180}, 5000);

      phase("64-byte and 9,216-byte frames on ringlet 1, bytes per round");
      pair_rounds(1, 180, 60);

      final_checks();
    endtask

    // A set loads an empty bucket, and the lowest rate refills it enough for
    // one frame a cycle later. The frames then take it deep into debt.
    task close_by_traffic(int index, int position, int station0, int station1);
      send_choke(0, 1, index, position, 1);
      send_choke(1, 1, index, position, 1);
      wait_choke_sent();
      send_frame(station0, MAX_LENGTH);
      send_frame(station1, MAX_LENGTH);
      wait_idle(3000);
    endtask

    task test_choke();
      logic [31:0] value;
      int hops[$];

      phase("map stations");
      for (int i = 0; i < 10; i++) begin
        map_station(1 + i, 0, 21 + i);
        map_station(17 + i, 1, 21 + i);
      end
      map_station(11, 0, 5);
      map_station(12, 0, 10);
      map_station(13, 0, 40);
      map_station(14, 0, 50);
      map_station(15, 0, 51);
      map_station(27, 1, 50);
      map_station(28, 1, 51);

      phase("closing update with egress ready low, ready raised around it");
      ready_low_updates();

      phase("updates beyond CHOKE_POINTS are ignored");
      for (int i = CHOKE_POINTS; i < 16; i++) begin
        send_choke(0, 1, i, 0, 0);
        send_choke(1, 1, i, 0, 0);
      end
      wait_choke_sent();
      wait_cycles(20);
      csr_expect(12'h017);
      csr_expect(12'h018);
      csr_expect(12'h00A);
      csr_expect(12'h00B);

      phase("choke point at hop 20 emptied by a maximum frame");
      close_by_traffic(3, 20, 1, 17);
      check_meters();
      csr_expect(12'h00A);
      csr_expect(12'h00B);

      phase("opening and closing updates with one-block frames behind the choke point");
      for (int i = 0; i < 10; i++) begin
        send_frame(1 + i, 64);
        send_frame(17 + i, 64);
      end
      gen_stations0 = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26};
      gen_stations1.delete();
      station_length = '{default: 64};
      gen_pattern = PAT_BACKLOG;
      gen_backlog = 3;
      client_cap = 96;
      gen_on = 1;
      wait_cycles(400);
      for (int i = 0; i < 16; i++) begin
        wait_cycles(rng.range(0, 3));
        send_choke(0, 1, 3, 100, 0, MEASURE_OPEN);
        wait_cycles(i % 2);
        send_choke(1, 1, 3, 100, 0, MEASURE_OPEN);
        wait_cycles(rng.range(30, 60));
        send_choke(0, 1, 3, 20, 0, MEASURE_CLOSE);
        wait_cycles((i / 2) % 2);
        send_choke(1, 1, 3, 20, 0, MEASURE_CLOSE);
        wait_cycles(80);
      end
      note($sformatf("%0d frame starts measured against updates", choke_samples));
      gen_on = 0;
      send_choke(0, 1, 3, 100, 0);
      send_choke(1, 1, 3, 100, 0);
      wait_idle(5000);

      phase("closing updates during 36-block frames");
      gen_stations0 = '{14, 15, 27, 28};
      station_length[14] = 9216;
      station_length[15] = 9216;
      station_length[27] = 9216;
      station_length[28] = 9216;
      gen_backlog = 2;
      client_cap = 160;
      gen_on = 1;
      for (int i = 0; i < 8; i++) begin
        wait_cycles(rng.range(150, 260));
        send_choke(0, 1, 3, 40, 0, MEASURE_CLOSE);
        send_choke(1, 1, 3, 40, 0, MEASURE_CLOSE);
        wait_cycles(rng.range(100, 200));
        send_choke(0, 1, 3, 100, 0, MEASURE_OPEN);
        send_choke(1, 1, 3, 100, 0, MEASURE_OPEN);
      end
      gen_on = 0;
      wait_idle(8000);
      $display("FIGURE choke_to_pick_cycles %0d", choke_figure);

      phase("queue held behind a choke point for many rounds, then opened");
      send_choke(0, 1, 3, 20, 0);
      wait_choke_sent();
      gen_stations0 = '{11, 12, 13};
      station_length[11] = 64;
      station_length[12] = 9216;
      station_length[13] = 1500;
      gen_backlog = 5;

      // Byte shares are only equal between queues that stay backlogged, and
      // a queue of 64-byte frames needs about 144 of them per quantum, so
      // fill the queues with ringlet 0's picks stopped first.
      station_target[11] = 96;
      csr_write(12'h001, 32'h2);
      gen_on = 1;
      hops = '{5, 10};
      wait_cycles(1500);
      csr_write(12'h001, 32'h3);
      wait_cycles(300);
      fairness_begin(0, hops);
      keep_backlogged(0, hops, 5000);
      fairness_end(0);
      hops = '{5, 10, 40};
      fairness_begin(0, hops);
      send_choke(0, 0, 3, 0, 0);
      for (int i = 0; i < 1500 && fair_bytes[0][2] == 0; i++) begin
        @(posedge clk);
      end
      check(fair_bytes[0][2] > 0, "queue 40 not served after its choke point cleared");
      keep_backlogged(0, hops, 3000);
      fairness_end(0);
      gen_on = 0;
      wait_idle(8000);

      phase("set and clear of one choke point in consecutive cycles");
      send_choke(0, 1, 5, 7, 100);
      send_choke(0, 0, 5, 9, 300);
      send_choke(1, 0, 6, 0, 0);
      send_choke(1, 1, 6, 33, 5);
      send_choke(0, 1, 7, 60, 10);
      send_choke(0, 1, 7, 61, 20);
      send_choke(1, 1, 5, 200, 0);
      send_choke(1, 0, 5, 0, 0);
      send_choke(1, 1, 5, 201, 7);
      wait_choke_sent();
      wait_cycles(20);
      check_meters();

      phase("sets on a valid choke point in place and moved");
      send_choke(0, 1, 8, 2, 1);
      wait_choke_sent();
      send_frame(11, 5000);
      wait_idle(2000);
      send_choke(0, 1, 8, 2, 0);
      wait_choke_sent();
      csr_expect(12'h218);
      send_choke(0, 1, 8, 3, 0);
      wait_choke_sent();
      csr_expect(12'h218);
      send_choke(0, 1, 8, 3, 3000);
      wait_choke_sent();
      csr_expect(12'h218);
      csr_expect(12'h208);
      check_meters();

      for (int i = 0; i < CHOKE_POINTS; i++) begin
        send_choke(0, 0, i, 0, 0);
        send_choke(1, 0, i, 0, 0);
      end
      wait_choke_sent();

      phase("every choke point closed at its own position, cleared from the nearest out");
      reach_steps();
      final_checks();
    endtask

    // Sixteen frames for hop 10 of ringlet 0 and one for each of hops 21 to
    // 30 wait with egress ready low, so that four of them fill the egress
    // FIFO and the rest wait in the arbiter. A set at position 5 then closes
    // them all at edge u, and ready rises at edge u + offset. Of the
    // commands taken at edge u + 7 or later only the first four may start
    // a frame beyond hop 5, and with ready high since u no such frame
    // reaches the pins at edge u + 9 or later.
    task ready_low_update(int offset, int parity, output int broken, output int rise, output int waiting);
      voq_frame frames[$];
      longint count;
      ready_mode[0] = READY_OFF;
      for (int i = 0; i < 16; i++) begin
        frames.push_back(frame(12, rng.range(MIN_LENGTH, BLOCK_BYTES)));
        plan.push_back(frames[i]);
      end
      for (int i = 0; i < 10; i++) begin
        send_frame(1 + i, rng.range(MIN_LENGTH, BLOCK_BYTES));
      end
      wait_plan(500);
      wait_cycles(24);
      while (cycle % 2 != parity) begin
        @(posedge clk);
      end
      count = choke_count[0];

      // both take effect at the edge after the next falling edge
      if (offset <= 0) begin
        ready_mode[0] = READY_ON;
        wait_cycles(-offset);
      end
      send_choke(0, 1, 4, 5, 0);
      while (choke_count[0] == count) begin
        @(posedge clk);
      end
      rule_edge[0] = choke_edge[0];
      rule_reach[0] = 5;
      rule_taken[0] = 0;
      rule_broken[0] = 0;
      rule_on[0] = 1;
      if (offset > 0) begin
        while (cycle + 2 < rule_edge[0] + offset) begin
          @(posedge clk);
        end
        ready_mode[0] = READY_ON;
      end
      wait_cycles(4);
      rise = int'(ready_rise_edge[0] - rule_edge[0]);
      check(rise == offset, $sformatf("egress ready rose at edge u + %0d, u + %0d planned", rise, offset));
      wait_cycles(60);
      rule_on[0] = 0;
      broken = rule_broken[0];
      check(model.backlog(0, 10) > 0, $sformatf("ringlet 0 sent every frame of hop 10 past a closed choke point (ready at u + %0d)", offset));
      waiting = 0;
      for (int i = 0; i < 10; i++) begin
        waiting += model.backlog(0, 21 + i);
      end
      send_choke(0, 0, 4, 0, 0);
      wait_idle(2000);
      check_order(frames);
    endtask

    task ready_low_updates();
      int offsets[$] = '{-12, -4, -1, 0, 2, 4, 5, 6, 7, 8, 10};
      int broken;
      int rise;
      int waiting;
      string line;
      for (int parity = 0; parity < 2; parity++) begin
        line = "";
        foreach (offsets[i]) begin
          ready_low_update(offsets[i], parity, broken, rise, waiting);
          line = {line, $sformatf(" %0d:%0d/%0d", rise, broken, waiting)};
        end
        note($sformatf("ready at u + offset, starts beyond hop 5 in the first four taken from u + 7, frames of hops 21 to 30 left:%s", line));
      end
    endtask

    // Ringlet 0 sets its points in the order of the position list and
    // ringlet 1 in the reverse order, so that later points sit both above
    // and below earlier ones. Each point has a rate of its own until the
    // buckets have been read back, and then a set in place with rate 0
    // empties every bucket and keeps it empty. At each step a frame at the
    // reach limit must leave and one just beyond it must wait until the
    // nearest point clears.
    task reach_steps();
      int list[16] = '{127, 20, 128, 253, 3, 77, 200, 45, 12, 100, 150, 170, 219, 240, 60, 110};
      int sorted[$];
      int position[2][CHOKE_POINTS];
      int point;
      int waited;
      bit sent;
      voq_frame at_limit[2];

      for (int i = 0; i < CHOKE_POINTS; i++) begin
        position[0][i] = list[i];
        position[1][i] = list[CHOKE_POINTS - 1 - i];
        sorted.push_back(list[i]);
      end
      sorted.sort();
      for (int r = 0; r < 2; r++) begin
        map_station(62 + r, r, 255);
        foreach (sorted[k]) begin
          map_station(64 + 32 * r + k, r, sorted[k]);
          map_station(80 + 32 * r + k, r, sorted[k] + 1);
        end
        for (int i = 0; i < CHOKE_POINTS; i++) begin
          send_choke(r, 1, i, position[r][i], 1000 * (i + 1) + 500 * r);
        end
      end
      wait_choke_sent();
      check_meters();

      // read back buckets that differ, then empty them all at once
      send_frame(62, MAX_LENGTH);
      send_frame(63, MAX_LENGTH);
      wait_idle(3000);
      check_meters();
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < CHOKE_POINTS; i++) begin
          send_choke(r, 1, i, position[r][i], 0);
        end
      end
      wait_choke_sent();
      wait_cycles(10);
      check_meters();
      csr_expect(12'h00A);
      csr_expect(12'h00B);

      foreach (sorted[k]) begin
        for (int r = 0; r < 2; r++) begin
          at_limit[r] = frame(64 + 32 * r + k, rng.range(MIN_LENGTH, BLOCK_BYTES));
          plan.push_back(at_limit[r]);
          send_frame(80 + 32 * r + k, rng.range(MIN_LENGTH, BLOCK_BYTES));
        end
        waited = 0;
        sent = 0;
        while (!sent && waited < 400) begin
          @(posedge clk);
          waited++;
          sent = at_limit[0].sent >= 0 && at_limit[1].sent >= 0;
        end
        for (int r = 0; r < 2; r++) begin
          check(at_limit[r].sent >= 0, $sformatf("ringlet %0d frame of queue %0d at the reach limit not sent", r, sorted[k]));
        end
        wait_cycles(20);
        csr_expect(12'h00A);
        csr_expect(12'h00B);
        for (int r = 0; r < 2; r++) begin
          check(model.backlog(r, sorted[k] + 1) > 0, $sformatf("ringlet %0d queue %0d beyond the reach limit %0d ran empty", r, sorted[k] + 1, sorted[k]));
          for (int i = 0; i < CHOKE_POINTS; i++) begin
            if (position[r][i] == sorted[k]) begin
              point = i;
            end
          end
          send_choke(r, 0, point, 0, 0);
        end
        wait_choke_sent();
      end
      wait_idle(3000);
      csr_expect(12'h00A);
      csr_expect(12'h00B);
    endtask

    // Hop A of ringlet r (station 1 + 2r) gets three frames back to back and
    // a fourth spacing cycles later, while egress ready is low and hop B
    // (station 2 + 2r) has put fill commands into the egress FIFO. A's run
    // then stops for lack of room, and the fourth enqueue commits around
    // the run's writeback.
    task stall_case(int r, int fill, int spacing, output bit full);
      voq_frame frames[$];
      longint rise;
      ready_mode[r] = READY_OFF;
      for (int i = 0; i < fill; i++) begin
        send_frame(2 + 2 * r, rng.range(MIN_LENGTH, BLOCK_BYTES));
      end
      wait_plan(500);
      wait_cycles(30);
      for (int i = 0; i < 4; i++) begin
        frames.push_back(frame(1 + 2 * r, rng.range(MIN_LENGTH, BLOCK_BYTES)));
        frames[i].spacing = (i == 3) ? spacing : 1;
        plan.push_back(frames[i]);
      end
      build_plan();
      desc_hold = 0;
      wait_plan(500);
      wait_cycles(40);
      rise = cycle + 2;
      ready_mode[r] = READY_ON;
      wait_idle(2000);
      check_order(frames);

      // The FIFO drains one command a cycle from the rise, so it was full
      // when A's last frame inside it leaves at the fourth edge.
      full = frames[3 - fill].sent == rise + 3 && frames[4 - fill].sent > rise + 3;
    endtask

    // four frames to hop A with ready low for a few cycles behind the first
    task ready_dip_case(int offset, int low);
      voq_frame frames[$];
      longint shown;
      for (int i = 0; i < 4; i++) begin
        frames.push_back(frame(1, rng.range(MIN_LENGTH, BLOCK_BYTES)));
        frames[i].spacing = 1;
        plan.push_back(frames[i]);
      end
      build_plan();
      shown = presented[0];
      desc_hold = 0;
      while (presented[0] == shown) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      ready_mode[0] = READY_OFF;
      wait_cycles(low);
      ready_mode[0] = READY_ON;
      wait_idle(2000);
      check_order(frames);
    endtask

    // Hop B fills the egress FIFO with ready low and hop A waits as the
    // candidate with two frames. A third frame to A is transferred offset
    // cycles from the first edge with ready high, so that its enqueue meets
    // the take of A.
    task candidate_case(int r, int offset, output bit waited);
      voq_frame frames[$];
      longint rise;
      ready_mode[r] = READY_OFF;
      for (int i = 0; i < 4; i++) begin
        send_frame(2 + 2 * r, rng.range(MIN_LENGTH, BLOCK_BYTES));
      end
      wait_plan(500);
      wait_cycles(30);
      for (int i = 0; i < 3; i++) begin
        frames.push_back(frame(1 + 2 * r, rng.range(MIN_LENGTH, BLOCK_BYTES)));
      end
      plan.push_back(frames[0]);
      plan.push_back(frames[1]);
      wait_plan(500);
      wait_cycles(20);
      plan.push_back(frames[2]);
      build_plan();

      // both take effect at the edge after the next falling edge
      if (offset < 0) begin
        desc_hold = 0;
        wait_cycles(-offset);
      end
      rise = cycle + 2;
      ready_mode[r] = READY_ON;
      if (offset >= 0) begin
        wait_cycles(offset);
        desc_hold = 0;
      end
      wait_plan(500);
      wait_idle(2000);
      check(frames[2].accepted - rise == offset, $sformatf("third frame transferred %0d cycles from ready, %0d planned", frames[2].accepted - rise, offset));
      check_order(frames);

      // Taken in the first slot with room, at the rise or one cycle later
      // by the ringlet's phase, so its command leaves right behind B's four.
      waited = frames[0].sent - rise == 4 || frames[0].sent - rise == 5;
    endtask

    task test_meet();
      voq_frame first;
      voq_frame second;
      voq_frame frames[$];
      int returned;
      int stops;
      bit full;

      phase("map stations");
      map_station(1, 0, 12);
      map_station(2, 0, 30);
      map_station(3, 1, 12);
      map_station(4, 1, 30);

      // A second frame picked 6 cycles after the first committed in the
      // cycle of the first run's writeback.
      phase("enqueue behind the last block of a run");
      returned = 0;
      for (int r = 0; r < 2; r++) begin
        for (int gap = 0; gap <= 16; gap++) begin
          send_pair(1 + 2 * r, gap + 1, first, second);
          frames = '{first, second, frame(1 + 2 * r, rng.range(MIN_LENGTH, BLOCK_BYTES))};
          plan.push_back(frames[2]);
          wait_plan(500);
          wait_idle(2000);
          check_order(frames);
          returned += second.sent - first.sent == REPICK_TARGET;
        end
      end
      note($sformatf("%0d second frames committed in the writeback of the first", returned));
      check(returned > 0, "no second frame committed in the writeback of the first");

      phase("enqueue committing in the writeback of a run stopped by a full egress FIFO");
      stops = 0;
      for (int r = 0; r < 2; r++) begin
        for (int fill = 2; fill <= 3; fill++) begin
          for (int spacing = 1; spacing <= 13; spacing++) begin
            stall_case(r, fill, spacing, full);
            stops += full;
          end
        end
      end
      note($sformatf("%0d of 52 runs of hop A stopped with the egress FIFO full", stops));
      check(stops == 52, "a run of hop A did not fill the egress FIFO and stop there");

      phase("egress ready low for 1 to 4 cycles behind four frames of one hop");
      for (int low = 1; low <= 4; low++) begin
        for (int offset = 0; offset <= 12; offset++) begin
          ready_dip_case(offset, low);
        end
      end

      phase("candidate taken while an enqueue writes its head word");
      stops = 0;
      for (int r = 0; r < 2; r++) begin
        for (int offset = -8; offset <= 8; offset++) begin
          candidate_case(r, offset, full);
          stops += full;
        end
      end
      note($sformatf("%0d of 34 waiting candidates taken at the first slot with room", stops));
      check(stops == 34, "hop A was not the waiting candidate when the egress FIFO found room");

      final_checks();
    endtask

    task test_rate();
      longint start_crossed[3];
      longint crossed;
      longint allowed;
      longint window;
      longint start_cycle;
      int rates[3] = '{49152, 12288, 40960};
      int rings[3] = '{0, 0, 1};
      int points[3] = '{0, 1, 2};

      phase("set with rate 0 in place on a full choke point");
      full_point_set();

      phase("set in place on a choke point in debt");
      debt_point_set();

      phase("map stations");
      map_station(1, 0, 5);
      map_station(2, 0, 20);
      map_station(3, 0, 60);
      map_station(17, 1, 30);
      map_station(18, 1, 3);

      phase("choke points at hops 10 and 50 on ringlet 0 and 15 on ringlet 1");
      send_choke(0, 1, 0, 10, rates[0]);
      send_choke(0, 1, 1, 50, rates[1]);
      send_choke(1, 1, 2, 15, rates[2]);
      wait_choke_sent();
      gen_stations0 = '{1, 2, 3, 17, 18};
      gen_stations1.delete();
      gen_pattern = PAT_BACKLOG;
      gen_backlog = 4;
      gen_length_min[0] = 64;
      gen_length_max[0] = 9216;
      client_cap = 200;
      gen_on = 1;
      wait_cycles(2000);

      phase("long-run rate through each choke point");
      start_cycle = cycle;
      for (int i = 0; i < 3; i++) begin
        start_crossed[i] = model.meter[rings[i]].crossed[points[i]];
      end
      wait_cycles(16000);
      window = cycle - start_cycle;
      for (int i = 0; i < 3; i++) begin
        crossed = model.meter[rings[i]].crossed[points[i]] - start_crossed[i];
        allowed = window * rates[i] / UNIT;
        note($sformatf("ringlet %0d choke point %0d: %0d bytes in %0d cycles, %0d allowed", rings[i], points[i], crossed, window, allowed));
        check(crossed <= allowed + BUCKET_CAP - BUCKET_FLOOR, $sformatf("ringlet %0d choke point %0d passed %0d bytes, at most %0d allowed", rings[i], points[i], crossed, allowed + BUCKET_CAP - BUCKET_FLOOR));
        check(i == 1 || crossed >= allowed - BUCKET_CAP + BUCKET_FLOOR, $sformatf("ringlet %0d choke point %0d passed only %0d bytes of %0d allowed", rings[i], points[i], crossed, allowed));
      end

      phase("buckets after the picks stop");
      gen_on = 0;
      csr_write(12'h001, 32'h0);
      wait_cycles(200);
      check_meters();
      csr_write(12'h001, 32'h3);
      for (int i = 0; i < 3; i++) begin
        send_choke(rings[i], 0, points[i], 0, 0);
      end
      wait_choke_sent();
      final_checks();

      // sets in place by the rule of release 1.1
      rate_set_phases();
      final_checks();
    endtask

    // Choke point 5 of ringlet 0 at position 5 fills to the cap, and 64-byte
    // frames for hop 10 stream through it. A set with rate 0 at the same
    // position must stop them as any closing update does, instead of
    // letting the credit of the cap through.
    task full_point_set();
      logic [31:0] value;
      voq_frame frames[$];
      longint count;
      longint update;
      int late;
      int sent;

      wait_idle(20000);
      map_station(5, 0, 10);
      send_choke(0, 1, 5, 5, 65535);
      wait_choke_sent();
      wait_cycles(620);
      csr_read(12'h215, value);
      check(value === 32'(CAP_UNITS), $sformatf("choke point 5 bucket reads %0d, the cap %0d expected", $signed(value), CAP_UNITS));

      csr_write(12'h001, 32'h2);
      for (int i = 0; i < 60; i++) begin
        frames.push_back(frame(5, 64));
        plan.push_back(frames[i]);
      end
      wait_plan(2000);
      csr_write(12'h001, 32'h3);
      wait_cycles(40);
      count = choke_count[0];
      send_choke(0, 1, 5, 5, 0);
      while (choke_count[0] == count) begin
        @(posedge clk);
      end
      update = choke_edge[0];
      wait_cycles(300);

      // A command taken at edge e reached the pins at edge e - 1.
      late = 0;
      sent = 0;
      foreach (frames[i]) begin
        if (frames[i].sent >= 0) begin
          sent++;
          late += frames[i].sent - 1 >= update + CHOKE_BOUND;
        end
      end
      note($sformatf("%0d of 60 frames sent, %0d of them from edge u + %0d on", sent, late, CHOKE_BOUND));
      check(late == 0, $sformatf("%0d frames of hop 10 reached the pins %0d or more cycles after a set with rate 0", late, CHOKE_BOUND));
      csr_read(12'h215, value);
      check($signed(value) <= 0, $sformatf("choke point 5 bucket reads %0d after a set in place, at most 0 expected", $signed(value)));
      csr_expect(12'h215);
      csr_expect(12'h00A);
      send_choke(0, 0, 5, 0, 0);
      wait_idle(3000);
      check_order(frames);
    endtask

    // A frame of 9,000 bytes puts choke point 5 in debt, and a set in place
    // with a new rate must keep the debt.
    task debt_point_set();
      logic [31:0] value;
      longint debt;
      send_choke(0, 1, 5, 5, 1);
      wait_choke_sent();
      send_frame(5, 9000);
      wait_idle(2000);
      csr_read(12'h215, value);
      debt = $signed(value);
      check(debt <= -8999 * UNIT, $sformatf("choke point 5 bucket reads %0d after a frame of 9000 bytes", debt));
      send_choke(0, 1, 5, 5, 2048);
      wait_choke_sent();
      wait_cycles(10);
      csr_read(12'h215, value);
      note($sformatf("bucket %0d before the set in place and %0d after it", debt, $signed(value)));
      check($signed(value) >= debt && $signed(value) <= debt + 80 * UNIT, $sformatf("choke point 5 bucket reads %0d after a set in place, the debt of %0d must stay", $signed(value), debt));
      csr_expect(12'h215);
      csr_expect(12'h205);
      send_choke(0, 0, 5, 0, 0);
      wait_choke_sent();
    endtask

    // A frame of 9,000 bytes puts choke point 6 in debt, and a set in place
    // with rate 0 keeps the debt and closes the point until the next
    // update. The bucket then no longer moves.
    task debt_rate_zero();
      logic [31:0] value;
      voq_frame waiting;
      longint debt;
      longint kept;

      map_station(5, 0, 10);
      send_choke(0, 1, 6, 5, 1);
      wait_choke_sent();
      send_frame(5, 9000);
      wait_idle(2000);
      csr_read(12'h216, value);
      debt = $signed(value);
      check(debt <= -8999 * UNIT, $sformatf("choke point 6 bucket reads %0d after a frame of 9000 bytes", debt));
      send_choke(0, 1, 6, 5, 0);
      wait_choke_sent();
      waiting = frame(5, MIN_LENGTH);
      plan.push_back(waiting);
      csr_read(12'h216, value);
      kept = $signed(value);
      wait_cycles(100);
      csr_read(12'h216, value);
      note($sformatf("bucket %0d before the set with rate 0 and %0d after it, %0d 100 cycles later", debt, kept, $signed(value)));
      check(kept >= debt && kept <= debt + 80, $sformatf("choke point 6 bucket reads %0d after a set in place with rate 0, the debt of %0d must stay", kept, debt));
      check($signed(value) == kept, $sformatf("choke point 6 bucket moved from %0d to %0d with rate 0", kept, $signed(value)));
      check(waiting.sent < 0, "frame of hop 10 crossed choke point 6 in debt with rate 0");
      csr_expect(12'h216);
      csr_expect(12'h206);
      csr_expect(12'h00A);
      send_choke(0, 0, 6, 0, 0);
      wait_idle(2000);
    endtask

    // read a bucket of ringlet r and compare it with the model over the
    // cycles of the access, within slack units
    task bucket_near(int index, longint slack, int r = 0);
      logic [31:0] value;
      longint low;
      longint high;
      string point;
      point = r == 0 ? $sformatf("choke point %0d", index) : $sformatf("ringlet %0d choke point %0d", r, index);
      low = model.meter[r].bucket[index];
      csr_read(12'h210 + 12'h20 * r + index, value);
      high = model.meter[r].bucket[index];
      if (high < low) begin
        high = low;
        low = model.meter[r].bucket[index];
      end
      note($sformatf("%s bucket reads %0d, model %0d to %0d", point, $signed(value), low, high));
      check(!$isunknown(value) && $signed(value) >= low - slack && $signed(value) <= high + slack,
          $sformatf("%s bucket reads %0d, the model holds %0d to %0d within %0d", point, $signed(value), low, high, slack));
    endtask

    // Choke point 0 at position 5 fills to the cap at 32 bytes a cycle with
    // ringlet 0 stopped and five 9,216-byte frames queued for hop 10. A set
    // in place lowers the rate to 1 byte a cycle and keeps the full bucket,
    // so when picks resume exactly three frames cross: after two the bucket
    // holds only the refills, and the third takes it to about -9,100 bytes,
    // which the new rate repays in some 9,000 cycles. Each frame start
    // comes 72 cycles after the one before, far beyond the debit lag, so
    // no frame slips past the closing point. The window runs from the set
    // until the point has been closed and quiet for 600 cycles.
    task lowered_rate_set();
      localparam int LOW_RATE = 2048;
      localparam int WINDOW = 1000;
      logic [31:0] value;
      voq_frame frames[$];
      longint loaded;
      longint update;
      longint start;
      longint crossed;
      longint seen;
      longint last_cross;
      longint bound;
      longint kept;
      longint expected;
      int cap;

      map_station(5, 0, 10);
      csr_write(12'h001, 32'h2);
      send_choke(0, 1, 0, 5, 65535);
      wait_choke_sent();
      loaded = choke_edge[0];
      cap = client_cap;
      client_cap = 5 * 36 + 8;
      for (int i = 0; i < 5; i++) begin
        frames.push_back(frame(5, MAX_LENGTH));
        plan.push_back(frames[i]);
      end
      wait_plan(3000);
      while (cycle < loaded + 620) begin
        @(posedge clk);
      end
      csr_read(12'h210, value);
      check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d, the cap %0d expected", $signed(value), CAP_UNITS));

      send_choke(0, 1, 0, 5, LOW_RATE);
      wait_choke_sent();
      update = choke_edge[0];
      start = model.meter[0].crossed[0];
      kept = model.meter[0].bucket[0];
      csr_read(12'h210, value);
      check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d after a set in place with rate %0d, the full bucket %0d must stay", $signed(value), LOW_RATE, CAP_UNITS));
      csr_expect(12'h200);
      csr_expect(12'h00A);

      // the model's bucket at the set in whole frames, and the frame that
      // takes it to zero or below
      expected = (kept / (longint'(MAX_LENGTH) * UNIT) + 1) * MAX_LENGTH;
      csr_write(12'h001, 32'h3);
      seen = 0;
      last_cross = update;
      while (cycle < update + WINDOW) begin
        @(posedge clk);
        crossed = model.meter[0].crossed[0] - start;
        if (crossed != seen) begin
          seen = crossed;
          last_cross = cycle;
          bound = (cycle - update) * LOW_RATE / UNIT + BUCKET_CAP - BUCKET_FLOOR;
          check(crossed <= bound, $sformatf("choke point 0 passed %0d bytes in %0d cycles after a set in place with rate %0d, at most %0d allowed", crossed, cycle - update, LOW_RATE, bound));
        end
      end
      note($sformatf("%0d bytes crossed choke point 0 in %0d cycles after the set in place, the last at u + %0d, %0d expected, at most %0d allowed",
          seen, WINDOW, last_cross - update, expected, WINDOW * LOW_RATE / UNIT + BUCKET_CAP - BUCKET_FLOOR));
      check(expected == 3 * MAX_LENGTH, "lowered rate on a full bucket: model outcome not as planned");
      check(seen == expected, $sformatf("choke point 0 passed %0d bytes after a set in place lowered its rate on a full bucket, %0d expected", seen, expected));
      check(update + WINDOW - last_cross >= 600, "frames still crossing choke point 0 at the end of the window");
      bucket_near(0, 4 * LOW_RATE);
      csr_expect(12'h00A);

      send_choke(0, 0, 0, 0, 0);
      wait_idle(3000);
      check_order(frames);
      client_cap = cap;
    endtask

    // Choke point 1 at position 5 refills from zero at 8 bytes a cycle for
    // 300 cycles, and two sets in place in consecutive cycles lower its
    // rate to 2 and then to 0.5 bytes a cycle. Both keep the bucket, each
    // with its own cycle's refill at the rate before it. A frame of 9,000
    // bytes then puts the point in debt, and a set in place with rate 0
    // freezes the bucket. Refills and the debit add up the same whenever
    // the debit came, so the bucket must read exactly as the model holds it.
    task kept_bucket_read();
      logic [31:0] value;
      voq_frame debtor;
      longint loaded;
      longint first;
      longint second;
      longint frozen;
      longint expected;
      longint count;

      map_station(5, 0, 10);
      send_choke(0, 1, 1, 5, 16384);
      wait_choke_sent();
      loaded = choke_edge[0];
      while (cycle < loaded + 300) begin
        @(posedge clk);
      end
      count = choke_count[0];
      send_choke(0, 1, 1, 5, 4096);
      send_choke(0, 1, 1, 5, 1024);
      while (choke_count[0] < count + 1) begin
        @(posedge clk);
      end
      first = choke_edge[0];
      while (choke_count[0] < count + 2) begin
        @(posedge clk);
      end
      second = choke_edge[0];
      debtor = frame(5, 9000);
      plan.push_back(debtor);
      for (int c = 0; c < 500 && debtor.sent < 0; c++) begin
        @(posedge clk);
      end
      wait_cycles(100);
      send_choke(0, 1, 1, 5, 0);
      wait_choke_sent();
      frozen = choke_edge[0];
      wait_cycles(10);

      // An update sampled at edge u acts at edge u + 1 with that edge's
      // refill at the rate before it.
      expected = 16384 * (first - loaded) + 4096 * (second - first) + 1024 * (frozen - second) - 9000 * UNIT;
      csr_read(12'h211, value);
      note($sformatf("sets at edges u + %0d and u + %0d, frozen at u + %0d: bucket reads %0d, model %0d, %0d expected",
          first - loaded, second - loaded, frozen - loaded, $signed(value), model.meter[0].bucket[1], expected));
      check(second == first + 1 && model.meter[0].bucket[1] == expected, "rate-only sets in consecutive cycles: model outcome not as planned");
      check(debtor.sent >= 0 && $signed(value) == model.meter[0].bucket[1], $sformatf("choke point 1 bucket reads %0d after two rate-only sets, a debit and a set with rate 0, %0d expected",
          $signed(value), model.meter[0].bucket[1]));
      csr_expect(12'h201);
      csr_expect(12'h00A);
      send_choke(0, 0, 1, 0, 0);
      wait_choke_sent();
    endtask

    // DR-37. Ringlet 0 is stopped at a limit of 512, and choke point 0 is
    // open at position 5 with a full bucket. Sets of the point that only
    // change its rate come every 200 cycles while one-block frames for hop
    // 10 arrive. The sets keep the bucket, so the share reach limit stays
    // at 255 and hop 10 stops at (L + 1) / 2 = 256 blocks. All 256 frames
    // then leave on the full bucket, 16,384 bytes in all.
    task rate_only_sets();
      logic [31:0] value;
      voq_frame frames[$];
      voq_frame taken[$];
      longint loaded;
      int shared;
      int sets;
      bit offering;

      map_station(5, 0, 10);
      csr_write(12'h006, 512);
      csr_write(12'h001, 32'h2);
      csr_write(12'h019, 0);
      csr_write(12'h01D, 0);
      send_choke(0, 1, 0, 5, 65535);
      wait_choke_sent();
      loaded = choke_edge[0];
      while (cycle < loaded + 620) begin
        @(posedge clk);
      end
      csr_expect(12'h00A);

      offering = 1;
      sets = 0;
      fork
        begin
          while (offering) begin
            send_choke(0, 1, 0, 5, sets % 2 == 0 ? 16384 : 12288);
            sets++;
            for (int c = 0; c < 200 && offering; c++) begin
              @(posedge clk);
            end
          end
        end
        begin
          wait_choke_sent();
          csr_read(12'h210, value);
          check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d after a rate-only set, the cap %0d expected", $signed(value), CAP_UNITS));

          // 128 frames that pass either way, 16 built ahead, so that a drop
          // among them shows in the counts before its block is handed out
          // again, and the rest
          model.exact_checks = 1;
          for (int i = 0; i < 300; i++) begin
            frames.push_back(frame(5, MIN_LENGTH));
            frames[i].spacing = 2;
            if (i == 128) begin
              wait_plan(4000);
            end
            plan.push_back(frames[i]);
            if (i == 143) begin
              build_plan();
              desc_hold = 0;
              wait_plan(1000);
              settle_checks();
              note($sformatf("hop 10 holds %0d blocks after 144 frames", model.backlog(0, 10)));
              expect_counts(0);
            end
          end
          wait_plan(4000);
          settle_checks();
          model.exact_checks = 0;
          offering = 0;
        end
      join
      wait_choke_sent();

      shared = 0;
      foreach (frames[i]) begin
        if (frames[i].fate == FATE_ENQUEUE) begin
          taken.push_back(frames[i]);
        end
        shared += frames[i].fate == FATE_DROP_SHARE;
      end
      note($sformatf("%0d rate-only sets, hop 10 holds %0d blocks, %0d of 300 frames accepted and %0d dropped at the share",
          sets, model.backlog(0, 10), taken.size(), shared));
      check(model.backlog(0, 10) == 256 && taken.size() == 256 && shared == 44, "rate-only sets at a limit of 512: model outcome not as planned");
      csr_read(12'h008, value);
      check(value == 256, $sformatf("HELD0 reads %0d after rate-only sets, hop 10 holds 256 blocks", value));
      csr_read(12'h019, value);
      check(value == 256, $sformatf("ENQUEUE0 reads %0d after rate-only sets, 256 of 300 frames for hop 10 accepted", value));
      csr_read(12'h01D, value);
      check(value == 44, $sformatf("DROP_SHARE0 reads %0d after rate-only sets, 44 of 300 frames for hop 10 dropped at the share", value));
      expect_counts(0);
      csr_read(12'h210, value);
      check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d after %0d rate-only sets, the cap %0d expected", $signed(value), sets, CAP_UNITS));
      csr_expect(12'h200);
      csr_expect(12'h00A);

      csr_write(12'h001, 32'h3);
      for (int c = 0; c < 2000 && taken[taken.size() - 1].sent < 0; c++) begin
        @(posedge clk);
      end
      wait_cycles(40);
      check_order(taken);
      check(model.meter[0].bucket[0] > 0, "hop 10 drained on the full bucket: model outcome not as planned");
      bucket_near(0, 4 * 12288);
      send_choke(0, 0, 0, 0, 0);
      wait_idle(3000);
      settle_checks();
      csr_write(12'h006, 1024);
    endtask

    // First edge at which a frame start of ringlet 0 can reach the egress
    // pins after a set in place at edge u opens a bucket at zero. The reach
    // limit rises at u + 3, the pick follows at u + 6 or u + 7 by the
    // ringlet's phase, and its command is registered three edges later.
    function longint opened_pins_edge(longint update);
      longint first;
      first = update + 9;
      if (first % 2 != model.check_parity[0]) begin
        first++;
      end
      return first;
    endfunction

    // Read REACH0 count times after an update at edge u that moves it from
    // old_value to new_value at edge u + lag. A read takes the value in one
    // cycle of its access, so only a read done by edge u + lag - 2 or started
    // from edge u + lag on is bound to one value.
    task reach_reads(longint update, int lag, int old_value, int new_value, int count);
      logic [31:0] value;
      longint issued;
      bit moved;
      moved = 0;
      for (int k = 0; k < count; k++) begin
        issued = cycle;
        csr_read(12'h00A, value);
        note($sformatf("REACH0 reads %0d, read from u + %0d to u + %0d", value, issued - update, cycle - update));
        if (cycle <= update + lag - 2) begin
          check(value == old_value, $sformatf("REACH0 reads %0d before edge u + %0d, %0d expected", value, lag, old_value));
        end else if (issued >= update + lag) begin
          check(value == new_value, $sformatf("REACH0 reads %0d from edge u + %0d on, %0d expected", value, lag, new_value));
        end else begin
          check(value == old_value || value == new_value, $sformatf("REACH0 reads %0d around edge u + %0d, %0d or %0d expected", value, lag, old_value, new_value));
        end
        check(!(moved && value == old_value), $sformatf("REACH0 went back to %0d after it read %0d", old_value, new_value));
        moved |= value == new_value;
      end
      check(moved, $sformatf("REACH0 never read %0d after the update", new_value));
    endtask

    // DR-39. Ringlet 0 is stopped at a limit of 128 with a 36-block frame in
    // hop 10, so a one-block check of hop 10 drops at half the limit
    // (36 + 36 + 1 > 64) and passes at the whole limit. Choke point 0 at
    // position 5 is closed by a set in place with rate 0 and opened again by
    // a set in place with rate 16,384 at edge u. That set's own cycle
    // refills at the old rate of 0, so the bucket is still 0 at edge u + 1,
    // REACH0 rises at edge u + 3 and the check in cycle u + 260 is the first
    // at the whole limit.
    task reopened_point_share();
      localparam int LIMIT = 128;
      localparam int OPEN_RATE = 16384;
      voq_frame held;
      voq_frame probe;
      longint opened;
      longint earliest;
      string outcome;
      bit boundary[2];

      // exact checks and pick edges need the ringlet's phase
      map_station(5, 0, 10);
      if (model.check_parity[0] < 0) begin
        send_frame(5, MIN_LENGTH);
        wait_idle(1000);
      end

      csr_write(12'h006, LIMIT);
      csr_write(12'h001, 32'h2);
      wait_cycles(ENABLE_MARGIN + 8);
      send_choke(0, 1, 0, 5, OPEN_RATE);
      send_choke(0, 1, 0, 5, 0);
      wait_choke_sent();
      held = frame(5, MAX_LENGTH);
      plan.push_back(held);
      wait_plan(1000);
      settle_checks();
      check(held.fate == FATE_ENQUEUE, "36-block frame for hop 10 dropped at a limit of 128");

      // checks aimed at u + 259 and u + 260, with u on both parities
      boundary = '{0, 0};
      for (int i = 0; i < 2; i++) begin
        send_choke(0, 1, 0, 5, 0);
        wait_choke_sent();
        probe = frame(5, MIN_LENGTH);
        plan.push_back(probe);
        build_plan();
        csr_expect(12'h00A);
        csr_expect(12'h210);
        while (cycle % 2 != i % 2) begin
          @(posedge clk);
        end
        send_choke(0, 1, 0, 5, OPEN_RATE);
        wait_choke_sent();
        opened = choke_edge[0];
        reach_reads(opened, 3, 5, 255, 2);
        while (cycle < opened + 252) begin
          @(posedge clk);
        end
        model.exact_checks = 1;
        desc_hold = 0;
        wait_plan(500);
        settle_checks();
        model.exact_checks = 0;
        outcome = probe.fate == FATE_ENQUEUE ? "accepted" : "dropped at the share";
        note($sformatf("check at u + %0d: %s", probe.decided - opened, outcome));
        boundary[0] |= probe.decided - opened == 259;
        boundary[1] |= probe.decided - opened == 260;
        if (probe.decided - opened >= 260) begin
          check(probe.fate == FATE_ENQUEUE, $sformatf("check at u + %0d after a set in place opened the choke point from zero dropped, the whole limit applies from u + 260", probe.decided - opened));
        end else begin
          check(probe.fate == FATE_DROP_SHARE, $sformatf("check at u + %0d after a set in place opened the choke point from zero accepted, half the limit applies up to u + 259", probe.decided - opened));
        end
      end
      check(boundary[0] && boundary[1], $sformatf("no check fell in cycle u + %s", boundary[0] ? "260" : "259"));
      expect_counts(0);

      // the head frame of hop 10 with picks on, reopened the same way
      send_choke(0, 1, 0, 5, 0);
      wait_choke_sent();
      csr_write(12'h001, 32'h3);
      wait_cycles(ENABLE_MARGIN + 8);
      send_choke(0, 1, 0, 5, OPEN_RATE);
      wait_choke_sent();
      opened = choke_edge[0];
      earliest = opened_pins_edge(opened);
      for (int c = 0; c < 200 && held.sent < 0; c++) begin
        @(posedge clk);
      end
      note($sformatf("hop 10 frame start at the pins at edge u + %0d, u + %0d at the earliest", held.sent - 1 - opened, earliest - opened));
      check(held.sent >= 0 && held.sent - 1 >= earliest, $sformatf("hop 10 frame start at the pins at edge u + %0d, not before u + %0d after a set in place opened its choke point from zero",
          held.sent - 1 - opened, earliest - opened));
      send_choke(0, 0, 0, 0, 0);
      wait_idle(2000);
      settle_checks();
      csr_write(12'h006, 1024);
    endtask

    // DR-40, opening refill. Choke point 0 at position 5 refills at 16 bytes
    // a cycle, and a 1,508-byte frame for hop 10 leaves its bucket in debt
    // by 4 bytes more than a multiple of 16. A set in place with rate 64 is
    // sampled at the edge u where the bucket holds -4 bytes. Its own cycle
    // refills at the old rate, to 12 bytes, so REACH0 rises at edge u + 2 as
    // without the set, where the new rate alone would leave the point empty
    // for 128 more cycles.
    task opening_refill_set();
      localparam int OLD_RATE = 32768;
      localparam int NEW_RATE = 64;
      voq_frame debtor;
      longint update;
      longint count;
      longint at_update;
      longint at_write;

      map_station(5, 0, 10);
      debtor = frame(5, 1508);
      plan.push_back(debtor);
      build_plan();
      send_choke(0, 1, 0, 5, OLD_RATE);
      wait_choke_sent();

      // Hold the frame back until a debit can no longer be taken for one
      // that came before the load, so that the model keeps the bucket exact.
      wait_cycles(DEBIT_LAG);
      desc_hold = 0;
      wait_plan(500);
      for (int c = 0; c < 200 && debtor.sent < 0; c++) begin
        @(posedge clk);
      end
      wait_cycles(DEBIT_LAG);
      check(model.meter[0].bucket[0] < -100 * UNIT && !model.meter[0].uncertain[0], "choke point 0 in debt after 1,508 bytes: model outcome not as planned");
      csr_expect(12'h00A);

      // the set goes on the pins two edges ahead of the one it is sampled at
      for (int c = 0; c < 200 && model.meter[0].bucket[0] != -36 * UNIT; c++) begin
        @(posedge clk);
      end
      count = choke_count[0];
      send_choke(0, 1, 0, 5, NEW_RATE);
      while (choke_count[0] == count) begin
        @(posedge clk);
      end
      update = choke_edge[0];
      while (cycle < update) begin
        @(posedge clk);
      end
      at_update = model.meter[0].bucket[0];
      @(posedge clk);
      at_write = model.meter[0].bucket[0];
      note($sformatf("choke point 0 bucket %0d at edge u and %0d at edge u + 1", at_update, at_write));
      check(at_update == -4 * UNIT && at_write == 12 * UNIT && model.meter[0].reach() == 255, "set in place at a bucket of -4 bytes: model outcome not as planned");
      reach_reads(update, 2, 5, 255, 2);
      bucket_near(0, 0);
      csr_expect(12'h200);
      send_choke(0, 0, 0, 0, 0);
      wait_choke_sent();
    endtask

    // DR-40, closing debit. Choke point 0 at position 5 is loaded with rate
    // 0 while a 1,500-byte frame for hop 10 waits behind it. A set in place
    // with rate 24,576 at edge u0 opens it from zero, and the frame start is
    // debited with about 96 bytes in the bucket. The bench sees that debit
    // only at the egress pins, so a second set in place with rate 64 writes
    // the meter from one edge before the pins edge of the frame start to two
    // edges after it, in four rounds. Whichever of these cycles the debit
    // falls in, every round must close the point as without the set and
    // leave the bucket as the model holds it.
    task closing_debit_sets();
      localparam int OPEN_RATE = 24576;
      localparam int LOW_RATE = 64;
      int offsets[4] = '{-1, 0, 1, 2};
      voq_frame debtor;
      longint opened;
      longint earliest;
      longint update;
      longint pins;
      bit met[2];

      map_station(5, 0, 10);
      met = '{0, 0};
      for (int i = 0; i < 4; i++) begin
        send_choke(0, 0, 0, 0, 0);
        send_choke(0, 1, 0, 5, 0);
        wait_choke_sent();
        debtor = frame(5, 1500);
        plan.push_back(debtor);
        wait_plan(500);
        wait_cycles(REPICK_LEAD + 4);
        check(model.backlog(0, 10) == 1 && model.meter[0].bucket[0] == 0, "1,500-byte frame waiting behind an empty choke point: model outcome not as planned");
        while (cycle % 2 != i % 2) begin
          @(posedge clk);
        end
        send_choke(0, 1, 0, 5, OPEN_RATE);
        wait_choke_sent();
        opened = choke_edge[0];
        earliest = opened_pins_edge(opened);
        update = earliest - 1 + offsets[i];
        while (cycle < update - 2) begin
          @(posedge clk);
        end
        send_choke(0, 1, 0, 5, LOW_RATE);
        for (int c = 0; c < 200 && debtor.sent < 0; c++) begin
          @(posedge clk);
        end
        wait_cycles(2 * debtor.count + DEBIT_LAG);
        pins = debtor.sent - 1;
        note($sformatf("frame start at the pins at edge u0 + %0d, u0 + %0d at the earliest, second set written at edge u0 + %0d",
            pins - opened, earliest - opened, update + 1 - opened));
        check(choke_edge[0] == update && model.meter[0].bucket[0] < 0 && !model.meter[0].uncertain[0], "set in place around the frame start: model outcome not as planned");
        check(debtor.sent >= 0 && pins >= earliest, $sformatf("hop 10 frame start at the pins at edge u0 + %0d, not before u0 + %0d after a set in place opened its choke point from zero",
            pins - opened, earliest - opened));
        met[0] |= update + 1 == pins;
        met[1] |= update + 1 == pins + 1;
        bucket_near(0, 0);
        csr_expect(12'h00A);
      end
      check(met[0] && met[1], "no set in place wrote the meter at the pins edge of the frame start and the edge after");
      send_choke(0, 0, 0, 0, 0);
      wait_idle(2000);
    endtask

    // The floor of -46,080 bytes is out of reach from the pins: a debit
    // needs a frame start behind an open point, and only the frames picked
    // within the debit lag cross once the bucket is empty. Choke point 4 at
    // position 5 is therefore taken as deep as the pins allow: two 256-byte
    // frames, a 9,216-byte frame and another 256-byte frame for hop 10 wait
    // behind it at rate 0, and a set in place with 16 units a cycle opens it
    // from zero. The first three frame starts fall within the lag, and the
    // bucket ends 9,728 bytes less its refills below zero. A set in place
    // with rate 0 must then freeze that debt exactly, and a set in place
    // with rate 65,535 at edge u must keep it: refill j at the new rate
    // takes the bucket above zero at edge u + 1 + j, the reach limit rises
    // one edge later, and the last frame reaches the pins at the earliest
    // edge after that, as a frame behind a point opened from zero does.
    task deepest_debt_sets();
      localparam int INDEX = 4;
      localparam int LOW_RATE = 16;
      localparam int OPEN_RATE = 65535;
      voq_frame frames[$];
      logic [31:0] value;
      longint update;
      longint debt;
      longint frozen;
      longint refills;
      longint earliest;
      int crossed;

      map_station(5, 0, 10);
      send_choke(0, 1, INDEX, 5, 0);
      wait_choke_sent();
      for (int i = 0; i < 4; i++) begin
        frames.push_back(frame(5, i == 2 ? MAX_LENGTH : BLOCK_BYTES));
        plan.push_back(frames[i]);
        wait_plan(1000);
      end
      wait_cycles(REPICK_LEAD + 4);
      check(model.backlog(0, 10) == 4 && model.meter[0].bucket[INDEX] == 0, "four frames waiting behind an empty choke point: model outcome not as planned");

      // open from zero
      send_choke(0, 1, INDEX, 5, LOW_RATE);
      wait_choke_sent();
      wait_cycles(2 * MAX_FRAME_BLOCKS + DEBIT_LAG + 40);
      crossed = 0;
      foreach (frames[i]) begin
        crossed += frames[i].sent >= 0;
      end
      debt = model.meter[0].bucket[INDEX];
      note($sformatf("%0d of 4 frames crossed choke point %0d, bucket %0d, the floor %0d", crossed, INDEX, debt, FLOOR_UNITS));
      check(crossed == 3 && frames[3].sent < 0 && debt < -(MAX_LENGTH + BLOCK_BYTES) * UNIT && !model.meter[0].uncertain[INDEX], "choke point 4 in its deepest debt: outcome not as planned");
      csr_expect(12'h00A);

      // freeze with rate 0
      send_choke(0, 1, INDEX, 5, 0);
      wait_choke_sent();
      frozen = model.meter[0].bucket[INDEX];
      wait_cycles(100);
      csr_read(12'h210 + INDEX, value);
      note($sformatf("bucket %0d before the set with rate 0 and %0d after it, %0d read 100 cycles later", debt, frozen, $signed(value)));
      check(frozen < debt + 200 * LOW_RATE && model.meter[0].bucket[INDEX] == frozen, "set with rate 0 on the deepest debt: model outcome not as planned");
      check(!$isunknown(value) && $signed(value) == frozen, $sformatf("choke point %0d bucket reads %0d after a set in place with rate 0 on a debt, %0d expected", INDEX, $signed(value), frozen));
      csr_expect(12'h200 + INDEX);
      csr_expect(12'h00A);

      // reopen at the new rate
      send_choke(0, 1, INDEX, 5, OPEN_RATE);
      wait_choke_sent();
      update = choke_edge[0];
      refills = -frozen / OPEN_RATE + 1;
      earliest = opened_pins_edge(update + refills - 1);
      check(frozen + (refills - 1) * OPEN_RATE <= 0 && frozen + refills * OPEN_RATE > 0, "set in place on the deepest debt: reopening not as planned");
      for (int c = 0; c < refills + 200 && frames[3].sent < 0; c++) begin
        @(posedge clk);
      end
      note($sformatf("set in place with rate %0d at edge u on a bucket of %0d: refill %0d opens it, the last frame at the pins at edge u + %0d, u + %0d expected",
          OPEN_RATE, frozen, refills, frames[3].sent - 1 - update, earliest - update));
      check(frames[3].sent >= 0 && frames[3].sent - 1 == earliest, $sformatf("frame behind choke point %0d at the pins at edge u + %0d after a set in place with rate %0d on a debt of %0d, u + %0d expected",
          INDEX, frames[3].sent - 1 - update, OPEN_RATE, frozen, earliest - update));
      wait_cycles(DEBIT_LAG);
      bucket_near(INDEX, 0);
      send_choke(0, 0, INDEX, 0, 0);
      wait_idle(2000);
      check_order(frames);
    endtask

    // sets of one choke point on both ringlets, sampled at the same edge u
    task paired_set(int index, int position, int rate0, int rate1, output longint update);
      longint count[2];
      wait_choke_sent();
      count[0] = choke_count[0];
      count[1] = choke_count[1];
      send_choke(0, 1, index, position, rate0);
      send_choke(1, 1, index, position, rate1);
      while (choke_count[0] == count[0] || choke_count[1] == count[1]) begin
        @(posedge clk);
      end
      check(choke_edge[0] == choke_edge[1], $sformatf("sets meant for one edge sampled at edge %0d on ringlet 0 and %0d on ringlet 1", choke_edge[0], choke_edge[1]));
      update = choke_edge[0];
      while (cycle < update + 4) begin
        @(posedge clk);
      end
    endtask

    // Choke point 3 of both ringlets sits at position 5 with a full bucket,
    // and each ringlet holds five 9,216-byte frames for hop 10 with its
    // picks stopped. The ringlets take sets in place at the same edge u: in
    // the first round ringlet 1 lowers its rate to 1 byte a cycle while
    // ringlet 0 sets rate 0, and in the second the two swap. The set with a
    // rate keeps the full bucket, so exactly three frames, 27,648 bytes,
    // cross in the 1,000 cycles after u, and the set with rate 0 drops the
    // credit and lets none cross. Between the rounds sets in place with a
    // rate, again at one edge, refill both buckets to the cap.
    task paired_ringlet_sets();
      localparam int INDEX = 3;
      localparam int OPEN_RATE = 65535;
      localparam int LOW_RATE = 2048;
      localparam int WINDOW = 1000;
      int stations[2] = '{5, 21};
      int rates[2];
      voq_frame frames[2][$];
      logic [31:0] value;
      longint update;
      longint start[2];
      longint crossed[2];
      longint expected[2];
      int low;
      int cap;

      map_station(stations[0], 0, 10);
      map_station(stations[1], 1, 10);
      csr_write(12'h001, 32'h0);
      wait_cycles(ENABLE_MARGIN + 8);
      cap = client_cap;
      client_cap = 10 * MAX_FRAME_BLOCKS + 8;
      for (int i = 0; i < 5; i++) begin
        for (int r = 0; r < 2; r++) begin
          frames[r].push_back(frame(stations[r], MAX_LENGTH));
          plan.push_back(frames[r][i]);
        end
      end
      wait_plan(4000);
      paired_set(INDEX, 5, OPEN_RATE, OPEN_RATE, update);

      for (int round = 0; round < 2; round++) begin
        low = round == 0 ? 1 : 0;

        // both buckets to the cap
        for (int c = 0; c < 2000 && (model.meter[0].bucket[INDEX] != CAP_UNITS || model.meter[1].bucket[INDEX] != CAP_UNITS); c++) begin
          @(posedge clk);
        end
        for (int r = 0; r < 2; r++) begin
          csr_read(12'h210 + 12'h20 * r + INDEX, value);
          check(value === 32'(CAP_UNITS), $sformatf("ringlet %0d choke point %0d bucket reads %0d, the cap %0d expected", r, INDEX, $signed(value), CAP_UNITS));
        end

        // the sets at one edge
        rates[low] = LOW_RATE;
        rates[1 - low] = 0;
        paired_set(INDEX, 5, rates[0], rates[1], update);
        for (int r = 0; r < 2; r++) begin
          start[r] = model.meter[r].crossed[INDEX];
          expected[r] = r == low ? (model.meter[r].bucket[INDEX] / (longint'(MAX_LENGTH) * UNIT) + 1) * MAX_LENGTH : 0;
        end
        note($sformatf("sets in place at edge u on both ringlets: rate %0d on ringlet 0 and %0d on ringlet 1, buckets %0d and %0d",
            rates[0], rates[1], model.meter[0].bucket[INDEX], model.meter[1].bucket[INDEX]));
        check(expected[low] == 3 * MAX_LENGTH && model.meter[1 - low].bucket[INDEX] == 0, "sets in place on both ringlets: model outcome not as planned");
        for (int r = 0; r < 2; r++) begin
          csr_read(12'h210 + 12'h20 * r + INDEX, value);
          check(value === 32'(model.meter[r].bucket[INDEX]), $sformatf("ringlet %0d choke point %0d bucket reads %0d after a set in place with rate %0d, %0d expected",
              r, INDEX, $signed(value), rates[r], model.meter[r].bucket[INDEX]));
          csr_expect(12'h200 + 12'h20 * r + INDEX);
        end
        csr_expect(12'h00A);
        csr_expect(12'h00B);

        // picks of both ringlets
        csr_write(12'h001, 32'h3);
        while (cycle < update + WINDOW) begin
          @(posedge clk);
        end
        for (int r = 0; r < 2; r++) begin
          crossed[r] = model.meter[r].crossed[INDEX] - start[r];
        end
        note($sformatf("%0d bytes crossed on ringlet 0 and %0d on ringlet 1 in %0d cycles after the sets, %0d and %0d expected",
            crossed[0], crossed[1], WINDOW, expected[0], expected[1]));
        for (int r = 0; r < 2; r++) begin
          check(crossed[r] == expected[r], $sformatf("ringlet %0d choke point %0d passed %0d bytes after a set in place with rate %0d at the edge of ringlet %0d's set, %0d expected",
              r, INDEX, crossed[r], rates[r], 1 - r, expected[r]));
          bucket_near(INDEX, 0, r);
        end
        csr_expect(12'h00A);
        csr_expect(12'h00B);

        // refill at one edge
        csr_write(12'h001, 32'h0);
        wait_cycles(ENABLE_MARGIN + 8);
        if (round == 0) begin
          paired_set(INDEX, 5, OPEN_RATE, OPEN_RATE, update);
        end
      end

      csr_write(12'h001, 32'h3);
      send_choke(0, 0, INDEX, 0, 0);
      send_choke(1, 0, INDEX, 0, 0);
      wait_idle(3000);
      check_order(frames[0]);
      check_order(frames[1]);
      client_cap = cap;
    endtask

    task rate_set_phases();
      phase("set with rate 0 in place on a choke point in debt");
      debt_rate_zero();

      phase("set in place lowering the rate of a full choke point");
      lowered_rate_set();

      phase("rate-only sets in consecutive cycles, bucket read back frozen");
      kept_bucket_read();

      phase("rate-only sets every 200 cycles, hop 10 at a limit of 512");
      rate_only_sets();

      phase("choke point reopened from zero by a set in place, hop 10 at its half share");
      reopened_point_share();

      phase("set in place on a choke point in debt that its old rate opens");
      opening_refill_set();

      phase("sets in place around a frame start that closes the choke point");
      closing_debit_sets();

      phase("sets in place on a choke point in the deepest debt that the pins reach");
      deepest_debt_sets();

      phase("sets in place on ringlet 1 at the edges of ringlet 0's sets");
      paired_ringlet_sets();
    endtask

    task test_unreachable();
      int desc_interval[2];
      int pick_interval[2];
      int waited;

      phase("map stations");
      map_default();

      phase("every block through the pool once");
      pool_sweep();

      phase("choke point at hop 0 on both ringlets, emptied by traffic");
      close_by_traffic(0, 0, 1, 17);
      csr_expect(12'h00A);
      csr_expect(12'h00B);

      phase("enqueues at full rate with every queue unreachable");
      gen_pattern = PAT_ALTERNATE;
      client_cap = 48;
      gen_on = 1;
      wait_cycles(100);
      open_window();
      waited = 0;
      while (model.pool_count > 96 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      close_window(desc_interval, pick_interval);
      gen_on = 0;
      for (int r = 0; r < 2; r++) begin
        check(desc_interval[r] <= 205, $sformatf("unreachable queues: ringlet %0d enqueue interval %0d/100 cycles", r, desc_interval[r]));
        check(win_pick_count[r] == 0, $sformatf("unreachable queues: ringlet %0d sent %0d commands", r, win_pick_count[r]));
      end
      wait_plan(2000);
      wait_cycles(50);
      csr_expect(12'h008);
      csr_expect(12'h009);
      csr_expect(12'h00A);
      csr_expect(12'h00B);

      phase("choke points cleared, queues drain");
      send_choke(0, 0, 0, 0, 0);
      send_choke(1, 0, 0, 0, 0);
      wait_choke_sent();
      wait_idle(20000);

      phase("reach limit raised one hop at a time over a frame in every queue");
      reach_sweep();

      phase("new round while the only credited queue is out of reach");
      round_beyond_reach();
      final_checks();
    endtask

    // After a core reset every deficit is 0 and no round has been counted,
    // so each queue is credited for one run that takes both of its frames.
    // Each ringlet in turn first gets two frames in every queue with its
    // picks stopped, and the round robin is followed as they leave. A choke
    // point at hop 0 with rate 0 then holds one more frame in every queue.
    // Each move loads an empty bucket, so each update raises the reach limit
    // by one hop. The frame at the new limit must leave, and the one just
    // beyond it must wait.
    task reach_sweep();
      voq_frame waiting[2][QUEUES];
      int waited;

      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_ready(2000);
      for (int r = 0; r < 2; r++) begin
        for (int h = 1; h < QUEUES; h++) begin
          map_station(h, r, h);
        end

        csr_write(12'h001, r == 0 ? 32'h2 : 32'h1);
        for (int h = 1; h < QUEUES; h++) begin
          send_frame(h, rng.range(MIN_LENGTH, BLOCK_BYTES));
          send_frame(h, rng.range(MIN_LENGTH, BLOCK_BYTES));
        end
        wait_plan(4000);
        wait_cycles(20);
        rr_queue[r] = -1;
        rr_group[r] = -1;
        rr_index[r] = '{default: -1};
        rr_checked[r] = 0;
        rr_on[r] = 1;
        csr_write(12'h001, 32'h3);
        waited = 0;
        while ((model.queued_frames(r) > 0 || model.lock[r] != null) && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        rr_on[r] = 0;
        note($sformatf("ringlet %0d: %0d steps in round-robin order", r, rr_checked[r]));
        check(model.queued_frames(r) == 0 && rr_checked[r] > 400, $sformatf("ringlet %0d left its frames in %0d cycles after %0d steps in order", r, waited, rr_checked[r]));

        send_choke(r, 1, 0, 0, 0);
        wait_choke_sent();
        for (int h = 1; h < QUEUES; h++) begin
          waiting[r][h] = frame(h, rng.range(MIN_LENGTH, BLOCK_BYTES));
          plan.push_back(waiting[r][h]);
        end
        wait_plan(4000);
      end
      wait_cycles(20);
      csr_expect(12'h008);
      csr_expect(12'h009);
      csr_expect(12'h00A);
      csr_expect(12'h00B);

      for (int h = 1; h < QUEUES; h++) begin
        send_choke(0, 1, 0, h, 0);
        send_choke(1, 1, 0, h, 0);
        waited = 0;
        while ((waiting[0][h].sent < 0 || waiting[1][h].sent < 0) && waited < 40) begin
          @(posedge clk);
          waited++;
        end
        for (int r = 0; r < 2; r++) begin
          check(waiting[r][h].sent >= 0, $sformatf("ringlet %0d frame of queue %0d not sent at reach limit %0d", r, h, h));
        end
      end
      send_choke(0, 0, 0, 0, 0);
      send_choke(1, 0, 0, 0, 0);
      wait_idle(3000);
    endtask

    // Queue B (hop 2) empties its deficit and gets a new frame while queue E
    // (hop 9) holds 100 bytes of credit behind a closed choke point at
    // position 5, with picks stopped. No reachable queue then has credit, so
    // a new round starts and E's deficit is refreshed to a whole quantum when
    // it is next read. Once the point clears and picks resume, E must send
    // its frames of 300 and 64 bytes in one run, with no frame of B between
    // them. Charged to the old 100 bytes, the first would end E's run.
    task round_beyond_reach();
      int station_b[2] = '{220, 221};
      int station_e[2] = '{222, 223};
      voq_frame first_e[2];
      voq_frame frames_e[2][2];
      voq_frame late_b[2];
      longint resumed;
      int waited;

      // start from zero deficits and round bits after a core reset
      wait_idle(20000);
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_ready(2000);
      client_cap = 96;
      for (int r = 0; r < 2; r++) begin
        map_station(station_b[r], r, 2);
        map_station(station_e[r], r, 9);
      end

      // empty the deficit of B in the first round
      for (int r = 0; r < 2; r++) begin
        send_frame(station_b[r], MIN_LENGTH);
      end
      wait_plan(1000);
      wait_idle(2000);

      // stop E after one frame with 100 bytes of credit left
      for (int r = 0; r < 2; r++) begin
        first_e[r] = frame(station_e[r], MAX_LENGTH - 100);
        plan.push_back(first_e[r]);
        for (int k = 0; k < 2; k++) begin
          frames_e[r][k] = frame(station_e[r], k == 0 ? 300 : MIN_LENGTH);
          plan.push_back(frames_e[r][k]);
        end
      end
      build_plan();
      desc_hold = 0;
      waited = 0;
      while ((first_e[0].sent < 0 || first_e[1].sent < 0) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      check(first_e[0].sent >= 0 && first_e[1].sent >= 0, "first frame of queue 9 never started");
      csr_write(12'h001, 32'h0);
      wait_plan(1000);
      wait_cycles(100);

      // close E off, then give B a frame with no credit
      for (int r = 0; r < 2; r++) begin
        send_choke(r, 1, 0, 5, 0);
      end
      wait_choke_sent();
      wait_cycles(20);
      csr_expect(12'h00A);
      csr_expect(12'h00B);
      for (int r = 0; r < 2; r++) begin
        late_b[r] = frame(station_b[r], MIN_LENGTH);
        plan.push_back(late_b[r]);
      end
      wait_plan(1000);
      wait_cycles(40);

      // reopen E and resume picks
      for (int r = 0; r < 2; r++) begin
        send_choke(r, 0, 0, 0, 0);
      end
      wait_choke_sent();
      wait_cycles(20);
      resumed = cycle;
      csr_write(12'h001, 32'h3);
      wait_idle(3000);
      for (int r = 0; r < 2; r++) begin
        note($sformatf("ringlet %0d: queue 9 frames at %0d and %0d, queue 2 frame at %0d, picks resumed at %0d",
            r, frames_e[r][0].sent, frames_e[r][1].sent, late_b[r].sent, resumed));
        check(frames_e[r][0].sent > resumed, $sformatf("ringlet %0d queue 9 went on past its first frame with picks stopped", r));
        check(late_b[r].sent < frames_e[r][0].sent || late_b[r].sent > frames_e[r][1].sent,
            $sformatf("ringlet %0d frame of queue 2 left between two frames of queue 9, whose deficit the new round refreshed", r));
      end
    endtask

    task test_limit();
      int desc_interval[2];
      int pick_interval[2];
      logic [31:0] first;
      logic [31:0] second;

      phase("map stations");
      map_default();

      // The stall fills queue 1 alone, so the commands hidden in the egress
      // FIFO are all of that queue.
      phase("ringlet 1 egress stalled with 40 frames");
      ready_mode[1] = READY_OFF;
      gen_pattern = PAT_RANDOM;
      gen_stations0.delete();
      gen_stations1 = '{17};
      gen_left = 40;
      gen_on = 1;
      wait_plan(4000);
      wait_cycles(300);
      gen_on = 0;
      csr_read(12'h009, first);
      wait_cycles(100);
      csr_read(12'h009, second);
      check(first === second, "HELD1 still moving with ringlet 1 stalled");
      model.held_offset[1] = model.held[1] - int'(second);
      model.queue_offset[1][1] = model.held_offset[1];
      stall_counted[1] = 1;
      note($sformatf("ringlet 1 holds %0d blocks, %0d more are picked and wait at the egress", second, model.held_offset[1]));
      check(model.held_offset[1] >= 1, "no command waits at the stalled egress");
      csr_write(12'h007, second + 40);

      phase("ringlet 0 at full rate while ringlet 1 sits at its block limit");
      for (int i = 0; i < 16; i++) begin
        gen_stations0.push_back(1 + i);
        if (i > 0) begin
          gen_stations1.push_back(17 + i);
        end
      end
      gen_pattern = PAT_ALTERNATE;
      gen_left = -1;
      client_cap = 64;
      gen_on = 1;
      wait_cycles(600);
      open_window();
      wait_cycles(3000);
      close_window(desc_interval, pick_interval);
      check(desc_interval[0] <= 205, $sformatf("block limit: ringlet 0 enqueue interval %0d/100 cycles", desc_interval[0]));
      check(pick_interval[0] <= 205, $sformatf("block limit: ringlet 0 pick interval %0d/100 cycles", pick_interval[0]));
      check(model.counter[CNT_DROP_LIMIT1] + model.counter[CNT_DROP_SHARE1] > 0, "no descriptor of ringlet 1 was dropped at its limit or a share");

      phase("frames of 1 to 8 blocks against the limit");
      gen_pattern = PAT_RANDOM;
      gen_length_max[1] = 2048;
      wait_cycles(1500);
      gen_on = 0;
      wait_plan(2000);
      wait_cycles(300);
      csr_expect(12'h009);
      csr_expect(12'h014);
      csr_expect(12'h013);

      phase("limit lowered below the held count");
      csr_write(12'h007, 10);
      send_frame(17, 64);
      send_frame(1, 64);
      send_frame(18, 300);
      wait_plan(1000);
      wait_cycles(50);
      csr_expect(12'h014);
      csr_expect(12'h01E);

      phase("ringlet 1 released");
      stall_counted[1] = 0;
      ready_mode[1] = READY_ON;
      wait_idle(8000);
      model.held_offset[1] = 0;
      model.queue_offset[1][1] = 0;
      csr_write(12'h007, 1024);
      csr_expect(12'h007);
      final_checks();
    endtask

    task test_errors();
      voq_frame f;
      voq_frame freed[$];
      string line;

      phase("map stations");
      map_default();
      map_station(50, 0, 0);
      map_station(52, 1, 9, 0);

      phase("light traffic with frees of blocks never handed out");
      gen_pattern = PAT_RANDOM;
      gen_length_max[0] = 1024;
      gen_length_max[1] = 1024;
      client_cap = 24;
      desc_gap = 3;
      gen_on = 1;
      wait_cycles(300);
      check(model.handed_out < 800, "too many blocks handed out for the range cases");
      for (int i = 0; i < 12; i++) begin
        free_inject.push_back({6'(rng.next()), 10'(1000 + i)});
      end

      // A free of 1,024 plus a handed-out block must not alias to that block.
      check(model.handed_out > 0, "no block handed out for the alias case");
      free_inject.push_back(16'(BLOCKS + model.handed_out / 2));
      free_inject.push_back(16'hffff);
      wait_cycles(100);

      phase("descriptors with bad blocks, lengths and stations");
      gen_on = 0;
      wait_plan(2000);
      f = frame(1, 300);
      f.last_override = 1003;
      plan.push_back(f);
      f = frame(2, 100);
      f.raw = 1;
      f.raw_word = {22'h0, 8'd2, 10'd1004, 10'd1004, 14'd100};
      plan.push_back(f);
      f = frame(3, 100);
      f.raw = 1;
      f.raw_word = {22'h3FFFFF, 8'd51, 10'd5, 10'd1005, 14'd10};
      plan.push_back(f);
      f = frame(4, 63);
      plan.push_back(f);
      f = new(next_id, 5, 9217);
      f.count = 3;
      next_id++;
      plan.push_back(f);
      f = new(next_id, 6, 0);
      f.count = 1;
      next_id++;
      plan.push_back(f);
      f = new(next_id, 7, 16383);
      f.count = 2;
      next_id++;
      plan.push_back(f);
      f = new(next_id, 51, 20);
      f.count = 1;
      next_id++;
      plan.push_back(f);
      plan.push_back(frame(51, 700));
      plan.push_back(frame(50, 64));
      plan.push_back(frame(52, 512));
      plan.push_back(frame(0, 64));
      f = frame(8, 200);
      f.bad_link = 1;
      f.bad_link_prev = 1010;
      plan.push_back(f);
      f = frame(20, 64);
      f.reserved = '1;
      plan.push_back(f);
      wait_plan(4000);
      wait_idle(4000);
      check_registers();

      // The refill leaves the preallocation FIFO one short of full, so of
      // three frees in a row at least two find it full and go onto the
      // free list.
      phase("frees into a full preallocation FIFO");
      f = frame(52, rng.range(11 * BLOCK_BYTES + 1, 12 * BLOCK_BYTES));
      plan.push_back(f);
      wait_plan(2000);
      wait_cycles(40);
      check(f.fate == FATE_DROP_STATION, "12-block frame to an invalid station was not dropped");
      free_delay_min = 1;
      free_delay_max = 1;
      freed.delete();
      for (int i = 0; i < 3; i++) begin
        freed.push_back(frame(1, rng.range(MIN_LENGTH, BLOCK_BYTES)));
        plan.push_back(freed[i]);
      end
      wait_idle(2000);
      free_delay_min = 2;
      free_delay_max = 8;
      csr_expect(12'h012);

      // The order in which allocations return blocks is free, so where the
      // three come back is only reported.
      grab_blocks(12);
      sweep_mode = 0;
      line = "";
      foreach (freed[i]) begin
        foreach (sweep_blocks[k]) begin
          if (sweep_blocks[k] == freed[i].blocks[0]) begin
            line = {line, $sformatf(" %0d", k + 1)};
          end
        end
      end
      note($sformatf("the three freed blocks come back as allocations%s of 12", line));
      return_blocks(sweep_blocks);
      sweep_blocks.delete();
      wait_idle(2000);

      phase("traffic after the errors");
      gen_on = 1;
      desc_gap = 0;
      client_cap = 96;
      gen_length_max[0] = 9216;
      gen_length_max[1] = 9216;
      wait_cycles(3000);
      gen_on = 0;
      note($sformatf("%0d cycles with an allocation and a free together", both_transfers));
      check(both_transfers > 0, "no allocation and free in one cycle");

      final_checks();
    endtask

    task test_registers();
      logic [31:0] value;
      voq_frame f;
      int saturating[$] = '{12'h010, 12'h015};
      int unused[$] = '{12'h00C, 12'h00F, 12'h01F, 12'h020, 12'h0FF, 12'h20F, 12'h21F, 12'h22C, 12'h23F, 12'h240, 12'h300, 12'h7FF, 12'hFFF};

      phase("reset values");
      check_registers();
      check_meters();
      for (int s = 0; s < QUEUES; s += 17) begin
        csr_expect(12'h100 + s);
      end
      foreach (unused[i]) begin
        csr_expect(unused[i]);
      end

      phase("writes");
      csr_write(12'h001, 32'hFFFF_FFFC);
      csr_expect(12'h001);
      csr_write(12'h001, 32'h0000_0003);
      csr_write(12'h004, 100);
      csr_write(12'h005, 32'h0001_2345);
      csr_expect(12'h004);
      csr_expect(12'h005);
      csr_write(12'h004, 40000);
      csr_write(12'h005, 32'hFFFF_FFFF);
      csr_expect(12'h004);
      csr_expect(12'h005);
      csr_write(12'h004, 9216);
      csr_write(12'h005, 9216);
      csr_write(12'h006, 32'hFFFF_FFFF);
      csr_write(12'h007, 0);
      csr_expect(12'h006);
      csr_expect(12'h007);
      csr_write(12'h006, 1024);
      csr_write(12'h007, 1024);
      for (int a = 0; a < 12; a++) begin
        if (a != 1 && !(a >= 4 && a <= 7)) begin
          csr_write(a, rng.next());
        end
      end
      foreach (unused[i]) begin
        csr_write(unused[i], rng.next());
        csr_expect(unused[i]);
      end
      csr_write(12'h200, 32'h8012_3456);
      csr_write(12'h231, 32'h0000_1000);
      check_registers();
      check_meters();
      for (int s = 0; s < 6; s++) begin
        map_station(rng.range(0, 255), rng.range(0, 1), rng.range(0, 255), rng.chance(50));
      end
      for (int s = 0; s < QUEUES; s++) begin
        csr_expect(12'h100 + s);
      end

      phase("every counter counts and clears on write");
      map_default();
      map_station(50, 0, 0);
      for (int i = 0; i < 3; i++) begin
        if (CHOKE_POINTS < 16) begin
          send_choke(0, 1, 15 - i % (16 - CHOKE_POINTS), 0, 0);
          send_choke(1, 0, 15, 0, 0);
        end
        free_inject.push_back(16'(1000 + i));
      end
      gen_pattern = PAT_RANDOM;
      gen_left = 30;
      gen_on = 1;
      while (gen_left != 0) begin
        @(posedge clk);
      end
      wait_plan(3000);
      gen_on = 0;
      check(model.handed_out < 1000, "too many blocks handed out for the range cases");
      f = frame(1, 300);
      f.last_override = 1003;
      plan.push_back(f);
      plan.push_back(frame(2, 63));
      plan.push_back(frame(50, 64));
      f = frame(3, 700);
      f.bad_link = 1;
      f.bad_link_prev = 1010;
      plan.push_back(f);
      wait_plan(3000);
      wait_idle(3000);

      // limits of 0 drop every frame of both ringlets
      csr_write(12'h006, 0);
      csr_write(12'h007, 0);
      send_frame(4, 64);
      send_frame(20, 600);
      wait_plan(3000);
      wait_cycles(20);

      // With picks stopped and limits of 10, a 5-block frame fills its
      // queue's share and the next frame of that queue is dropped there.
      csr_write(12'h001, 32'h0);
      csr_write(12'h006, 10);
      csr_write(12'h007, 10);
      wait_cycles(ENABLE_MARGIN + 8);
      send_frame(5, 5 * BLOCK_BYTES);
      send_frame(5, MIN_LENGTH);
      send_frame(21, 5 * BLOCK_BYTES);
      send_frame(21, MIN_LENGTH);
      wait_plan(3000);
      settle_checks();
      csr_write(12'h006, 1024);
      csr_write(12'h007, 1024);
      csr_write(12'h001, 32'h3);
      wait_idle(3000);
      for (int c = 0; c < COUNTERS; c++) begin
        check(model.counter[c] > 0, $sformatf("counter %h never counted", 12'h010 + c));
      end
      check_registers();
      for (int a = 12'h010; a < 12'h010 + COUNTERS; a++) begin
        csr_write(a, rng.next());
        csr_expect(a);
      end

      // Four counters take one event a cycle on ports of their own, so they
      // saturate together.
      phase("choke, free and block-range counters saturate");
      for (int i = 0; i < 65540; i++) begin
        if (CHOKE_POINTS < 16) begin
          send_choke(0, 1, 15, 0, 0);
          send_choke(1, 1, 15, 0, 0);
        end
        free_inject.push_back(16'(BLOCKS + i % (65536 - BLOCKS)));
      end
      if (CHOKE_POINTS < 16) begin
        saturating.push_back(12'h017);
        saturating.push_back(12'h018);
      end
      flood_left = 65540;
      while (flood_left > 0 || desc_busy || free_inject.size() > 0 || free_busy) begin
        @(posedge clk);
      end
      wait_choke_sent();
      wait_cycles(20);
      foreach (saturating[i]) begin
        csr_expect(saturating[i]);
        check(model.counter[saturating[i] - 12'h010] == 16'hFFFF, $sformatf("counter %h did not reach saturation", saturating[i]));
        csr_write(saturating[i], 0);
        csr_expect(saturating[i]);
      end

      phase("register accesses in test mode, on the core clock");
      test_mode = 1'b1;
      csr_expect(12'h000);
      csr_write(12'h005, 32'h0000_4D2C);
      csr_expect(12'h005);
      csr_write(12'h007, 333);
      csr_expect(12'h007);
      csr_expect(12'h002);
      csr_expect(12'h00B);
      csr_expect(12'h010);
      csr_expect(12'h100 + 17);
      csr_expect(12'h221);
      test_mode = 1'b0;
      csr_expect(12'h005);
      csr_write(12'h005, 9216);
      csr_write(12'h007, 1024);
      csr_expect(12'h007);

      phase("station entry rewritten during lookups");
      map_station(60, 0, 3);
      map_station(61, 1, 3);
      gen_stations0 = '{60};
      gen_stations1 = '{61};
      gen_pattern = PAT_ALTERNATE;
      gen_left = -1;
      gen_on = 1;
      wait_cycles(200);
      for (int i = 0; i < 8; i++) begin
        map_station(60, 1, 9);
        wait_cycles(rng.range(0, 40));
        map_station(60, 0, 3);
        wait_cycles(rng.range(0, 40));
        map_station(61, 0, 8 + i);
        wait_cycles(rng.range(0, 20));
      end
      gen_on = 0;
      wait_idle(5000);
      check_registers();

      phase("picks disabled per ringlet by CONTROL");
      map_default();
      gen_pattern = PAT_RANDOM;
      gen_length_max[0] = 2048;
      gen_length_max[1] = 2048;
      gen_on = 1;
      wait_cycles(300);
      csr_write(12'h001, 32'h2);
      wait_cycles(600);
      csr_write(12'h004, 20000);
      csr_write(12'h001, 32'h1);
      wait_cycles(600);
      gen_on = 0;
      wait_plan(3000);
      while (model.queued_frames(0) > 0 || model.lock[0] != null) begin
        @(posedge clk);
      end
      wait_cycles(50);
      csr_expect(12'h008);
      csr_expect(12'h009);
      csr_write(12'h001, 32'h3);
      wait_idle(8000);
      csr_write(12'h004, 9216);

      final_checks();
    endtask

    // One core reset in mid-traffic. Mode 0 and 1 have a read or a write in
    // flight, mode 2 starts a read in the first reg_clk cycle after release.
    task core_reset_round(int mode, int delay);
      logic [31:0] value;
      bit ok;
      realtime acked;
      fork
        begin
          if (mode == 0) begin
            csr_raw(0, 12'h005, '0, value, ok);
          end else if (mode == 1) begin
            csr_raw(1, 12'h004, 30000, value, ok);
          end else begin
            @(posedge rst_n);
            csr_raw(0, 12'h105, '0, value, ok);
          end
          acked = csr_acked;
        end
        begin
          if (mode < 2) begin
            repeat (delay) @(negedge reg_clk);
            #(rng.range(1, 9));
          end else begin
            wait_cycles(delay);
            #(rng.range(1, 5));
          end
          gen_on = 0;
          reset_noise = 1;
          rst_n = 1'b0;
          repeat (rng.range(3, 40)) @(posedge clk);
          #(rng.range(1, 5));
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      check(ok, "register access around the core reset did not complete");
      if (acked < release_time) begin
        note("register access completed before the reset took it");
        check(mode != 0 || value === 32'd20000, $sformatf("QUANTUM1 read %h before the reset", value));
        check(mode != 2, "access started after the reset completed during it");
      end else begin
        check(acked >= ready_time && !sweeping, "register access completed before the sweep was done");
        check(mode != 0 || value === 32'd9216, $sformatf("QUANTUM1 read %h after the reset, the reset value expected", value));
        check(mode != 2 || value === 32'd0, $sformatf("STATION[5] read %h after the reset", value));
      end
      if (mode == 1) begin
        csr_read(12'h004, value);
        if (acked < release_time) begin
          check(value === 32'd9216, $sformatf("QUANTUM0 reads %0d, the write before the reset must be lost", value));
        end else begin
          check(value === 32'd30000, $sformatf("QUANTUM0 reads %0d, the write after the sweep must hold", value));
        end
        model.quantum[0] = value;
      end
      if (mode != 2) begin
        csr_read(12'h105, value);
        check(value === 32'h0, $sformatf("STATION[5] reads %h after a core reset", value));
      end
      reset_noise = 0;
    endtask

    // Ringlet 0 holds a set on its pins through the reset, ringlet 1 raises
    // one in the cycle that its ready rises, and both send another set 50
    // cycles into the sweep. Each closes position 5.
    task sweep_updates();
      longint count[2];
      voq_frame waiting[$];
      voq_frame passing[$];
      logic [31:0] value;
      int addresses[4] = '{12'h200, 12'h202, 12'h221, 12'h223};

      wait_idle(8000);
      @(posedge clk);
      #2;
      rst_n = 1'b0;
      wait_cycles(3);
      send_choke(0, 1, 0, 5, 0);
      choke_on_rise[1] = 1;
      send_choke(1, 1, 1, 5, 0);
      wait_cycles(rng.range(3, 10));
      check(r0_choke_valid === 1'b1 && r1_choke_valid === 1'b0, "choke valid not as planned during the reset");
      count = '{choke_count[0], choke_count[1]};
      #3;
      rst_n = 1'b1;
      wait_cycles(50);
      for (int r = 0; r < 2; r++) begin
        check(choke_count[r] == count[r] + 1 && choke_release_edge[r] == 4, $sformatf("ringlet %0d update after the reset taken at edge %0d of the release, edge 4 expected", r, choke_release_edge[r]));
      end
      check(sweeping, "sweep over before the updates in it");
      send_choke(0, 1, 2, 5, 0);
      send_choke(1, 1, 3, 5, 0);
      wait_cycles(4);
      check(sweeping && choke_count[0] == count[0] + 2 && choke_count[1] == count[1] + 2, "updates in the sweep not taken at once");
      wait_ready(2000);
      wait_cycles(20);

      foreach (addresses[i]) begin
        csr_read(addresses[i], value);
        check(value === 32'h8005_0000, $sformatf("register %h reads %h after the sweep, a valid choke point at position 5 expected", addresses[i], value));
      end
      check_meters();
      csr_expect(12'h00A);
      csr_expect(12'h00B);

      map_station(70, 0, 10);
      map_station(71, 1, 10);
      map_station(72, 0, 3);
      map_station(73, 1, 3);
      for (int i = 0; i < 3; i++) begin
        waiting.push_back(frame(70 + i % 2, rng.range(MIN_LENGTH, 2 * BLOCK_BYTES)));
        plan.push_back(waiting[i]);
      end
      for (int i = 0; i < 2; i++) begin
        passing.push_back(frame(72 + i, rng.range(MIN_LENGTH, 2 * BLOCK_BYTES)));
        plan.push_back(passing[i]);
      end
      wait_plan(1000);
      wait_cycles(300);
      foreach (waiting[i]) begin
        check(waiting[i].sent < 0, $sformatf("frame of hop 10 on ringlet %0d crossed a choke point set during the sweep", waiting[i].ring));
      end
      foreach (passing[i]) begin
        check(passing[i].sent >= 0, $sformatf("frame of hop 3 on ringlet %0d not sent", passing[i].ring));
      end
      send_choke(0, 0, 0, 0, 0);
      send_choke(0, 0, 2, 0, 0);
      send_choke(1, 0, 1, 0, 0);
      send_choke(1, 0, 3, 0, 0);
      wait_idle(3000);
      note($sformatf("choke readies rose at the third edge after %0d releases", ready_rises));
    endtask

    // After the sweep the request has long been synchronized, so the core
    // answers within a few core cycles. The acknowledge then crosses two
    // flops and the output flop on the register clock, and the host sees it
    // at a falling edge.
    function realtime resume_bound();
      return 8 * period_ns + 5 * 2 * REG_HALF_NS;
    endfunction

    // One read of QUANTUM1, which holds 20,000 before the reset. Kind 0
    // resets the core delay cycles after csr_req rises, kind 1 starts the
    // read delay cycles into the reset, and kind 2 delay cycles into the
    // sweep.
    task reset_read(int kind, int delay, output realtime latency);
      logic [31:0] value;
      bit ok;
      bit waiting;
      csr_write(12'h005, 20000);
      wait_cycles(5);
      waiting = 1;
      fork
        begin
          if (kind == 1) begin
            wait (rst_n === 1'b0);
            wait_cycles(delay);
          end else if (kind == 2) begin
            @(posedge rst_n);
            wait_cycles(delay);
          end
          csr_raw(0, 12'h005, '0, value, ok);
        end
        begin
          if (kind == 0) begin
            wait (csr_req === 1'b1);
            repeat (delay) @(posedge clk);
            #2;
            waiting = csr_ack === 1'b0;
          end
          rst_n = 1'b0;
          if (kind == 1) begin
            wait (csr_req === 1'b1);
          end
          repeat (rng.range(3, 12)) @(posedge clk);
          #3;
          rst_n = 1'b1;
        end
      join
      check(waiting, "csr_ack rose before the core reset");
      latency = csr_seen - ready_time;
      check(ok && value === 32'd9216, $sformatf("QUANTUM1 read %h across a core reset, the reset value expected", value));
      check(csr_seen > ready_time && ready_time > release_time, "register read completed before the sweep was done");
      check(latency <= resume_bound(), $sformatf("register read acknowledged %0.1f ns after the sweep, at most %0.1f ns expected", latency, resume_bound()));
      wait_ready(2000);
    endtask

    task reset_reads();
      realtime latency;
      realtime worst;
      int kinds[8] = '{0, 0, 0, 0, 1, 1, 2, 2};
      int delays[8] = '{0, 1, 2, 3, 2, 6, 0, 50};
      worst = 0;
      foreach (kinds[i]) begin
        reset_read(kinds[i], delays[i], latency);
        worst = latency > worst ? latency : worst;
      end
      note($sformatf("register reads across a core reset acknowledged at most %0.1f ns after the sweep", worst));
    endtask

    task test_core_reset();
      phase("register reads waiting at a core reset, started in it and in the sweep");
      reset_reads();

      for (int round = 0; round < 3; round++) begin
        phase($sformatf("traffic before core reset %0d", round));
        map_default();
        csr_write(12'h005, 20000);
        csr_write(12'h007, 700);
        gen_pattern = PAT_RANDOM;
        gen_length_max[0] = 4096;
        gen_length_max[1] = 9216;
        ready_mode[0] = READY_RANDOM;
        ready_percent[0] = 85;
        client_cap = 96;
        send_choke(0, 1, 2, 150, 30000);
        free_delay_min = 150;
        free_delay_max = 250;
        gen_on = 1;
        wait_cycles(rng.range(600, 1200));

        phase($sformatf("core reset %0d in mid-traffic", round));
        core_reset_round(round, round == 2 ? rng.range(1, 20) : rng.range(0, 3));
        wait_ready(2000);
        ready_mode[0] = READY_ON;
        free_delay_min = 2;
        free_delay_max = 8;
        check_registers();
        check_meters();

        // The transmitter dropped these with the core reset, and none has
        // been handed out since.
        phase("blocks held across the reset are out of range");
        check(stale_blocks.size() > 0, "transmitter held no block at the core reset");
        check(model.handed_out == 0, "blocks handed out before the stale frees");
        for (int i = 0; i < stale_blocks.size() && i < 3; i++) begin
          free_inject.push_back(16'(stale_blocks[i]));
        end
        free_inject.push_back(16'd900);
        free_inject.push_back(16'd1023);
        wait_cycles(20);
        csr_expect(12'h015);
      end

      phase("choke updates held through a core reset and sent in the sweep");
      sweep_updates();

      phase("traffic after the resets");
      map_default();
      gen_pattern = PAT_RANDOM;
      gen_on = 1;
      wait_cycles(1500);
      gen_on = 0;
      final_checks();
    endtask

    // Ringlet 0 has a block limit of 512 and a choke point closed at
    // position 5. One-block frames alternate between hop 10, which the
    // choke point holds, and hop 2, which stays reachable. Each hop-2 frame
    // must leave before the next pair, and hop 10 stops at 128 blocks, where
    // H + q + 1 passes half the limit. Hops 11, 12 and 13 then fill in turn
    // to 64, 32 and 16 blocks, and 9,216-byte frames for hop 2 still pass.
    task closed_queue_share();
      voq_frame waiting;
      voq_frame passing;
      int passed;

      map_station(1, 0, 2);
      map_station(2, 0, 10);
      map_station(3, 0, 11);
      map_station(4, 0, 12);
      map_station(5, 0, 13);
      csr_write(12'h006, 512);
      send_choke(0, 1, 0, 5, 0);
      wait_choke_sent();
      client_cap = 8;
      passed = 0;
      for (int i = 0; i < 650; i++) begin
        waiting = frame(2, rng.range(MIN_LENGTH, BLOCK_BYTES));
        passing = frame(1, rng.range(MIN_LENGTH, BLOCK_BYTES));
        plan.push_back(waiting);
        plan.push_back(passing);
        wait_plan(1000);
        for (int c = 0; c < 60 && passing.sent < 0; c++) begin
          @(posedge clk);
        end
        if (passing.sent < 0) begin
          fail(cycle, $sformatf("hop-2 frame %0d of 650 not sent, dropped while hop 10 waits behind a closed choke point", i + 1));
          break;
        end
        passed++;
      end
      wait_cycles(40);
      note($sformatf("hop 2: %0d of 650 frames sent, hop 10 holds %0d frames, %0d dropped at its share", passed, model.backlog(0, 10), model.counter[CNT_DROP_SHARE0]));
      check(model.backlog(0, 10) == 128, $sformatf("hop 10 holds %0d blocks, its share stops it at 128", model.backlog(0, 10)));
      expect_counts(0);

      burst(3, 70, 64);
      burst(4, 40, 32);
      burst(5, 20, 16);
      expect_counts(0);
      long_frames(1);
      expect_counts(0);

      phase("seven back-to-back 9,216-byte frames for hop 2 behind hops 10 to 13");
      back_to_back_frames(1);

      send_choke(0, 0, 0, 0, 0);
      wait_idle(8000);
      csr_write(12'h006, 1024);
      client_cap = 96;
    endtask

    // Seven 9,216-byte frames for one reachable station, one descriptor in
    // every read cycle of ringlet 0, each checked in its own cycle. With
    // about 240 blocks held beyond the reach limit the first four pass, and
    // the rest meet the share before any block of the first counts as
    // picked.
    task back_to_back_frames(int station);
      voq_frame frames[$];
      int accepted;
      int shared;
      int cap;

      cap = client_cap;
      client_cap = 7 * 36 + 8;
      for (int i = 0; i < 7; i++) begin
        frames.push_back(frame(station, MAX_LENGTH));
        frames[i].spacing = 2;
        plan.push_back(frames[i]);
      end
      build_plan();
      model.exact_checks = 1;
      desc_hold = 0;
      wait_plan(2000);
      settle_checks();
      model.exact_checks = 0;
      accepted = 0;
      shared = 0;
      foreach (frames[i]) begin
        accepted += frames[i].fate == FATE_ENQUEUE;
        shared += frames[i].fate == FATE_DROP_SHARE;
      end
      note($sformatf("back-to-back 9,216-byte frames: %0d accepted, %0d dropped at the share, first check at H %0d", accepted, shared, frames[0].held_ring));
      check(accepted == 4 && shared == 3, $sformatf("back-to-back 9,216-byte frames: %0d accepted and %0d dropped at the share, where 4 and 3 are expected", accepted, shared));
      for (int c = 0; c < 1000 && frames[3].sent < 0; c++) begin
        @(posedge clk);
      end
      wait_cycles(80);
      expect_counts(0);
      client_cap = cap;
    endtask

    // Hop 10 behind the closed choke point and hop 2 alternate at one
    // descriptor in every read cycle of ringlet 0, each checked in its own
    // cycle. Hop 2 then still holds 2 or 3 blocks at every check of hop 10,
    // which stops at 127 blocks, and no hop-2 frame is dropped.
    task closed_queue_stream();
      voq_frame frames[$];
      int passed;
      int fewest;
      int most;
      int other;

      map_station(1, 0, 2);
      map_station(2, 0, 10);
      csr_write(12'h006, 512);
      send_choke(0, 1, 0, 5, 0);
      wait_choke_sent();
      client_cap = 16;
      model.exact_checks = 1;
      for (int i = 0; i < 1300; i++) begin
        frames.push_back(frame(i % 2 == 0 ? 2 : 1, rng.range(MIN_LENGTH, BLOCK_BYTES)));
        frames[i].spacing = 2;
        plan.push_back(frames[i]);
      end
      wait_plan(8000);
      settle_checks();
      model.exact_checks = 0;

      passed = 0;
      fewest = BLOCKS;
      most = -1;
      foreach (frames[i]) begin
        if (i % 2 == 1) begin
          passed += frames[i].fate == FATE_ENQUEUE;
        end else if (i >= 8) begin
          other = frames[i].held_ring - frames[i].held_queue;
          fewest = other < fewest ? other : fewest;
          most = other > most ? other : most;
        end
      end
      wait_cycles(40);
      note($sformatf("hop 2: %0d of 650 frames accepted, hop 10 holds %0d frames, hop 2 held %0d to %0d blocks at its checks", passed, model.backlog(0, 10), fewest, most));
      check(passed == 650, $sformatf("%0d of 650 hop-2 frames accepted at one descriptor in every read cycle", passed));
      check(model.backlog(0, 10) == 127, $sformatf("hop 10 holds %0d blocks at one descriptor in every read cycle, its share stops it at 127", model.backlog(0, 10)));
      check(fewest >= 2 && most <= 3, $sformatf("hop 2 held %0d to %0d blocks at the checks of hop 10, where 2 or 3 are expected", fewest, most));
      expect_counts(0);

      send_choke(0, 0, 0, 0, 0);
      wait_idle(8000);
      csr_write(12'h006, 1024);
      client_cap = 96;
    endtask

    // Frames of one station for each of hops 6 to 19 in turn, built ahead
    // and sent at one descriptor in every read cycle of ringlet 0
    task rotation_frames(int count, inout int next, output voq_frame frames[$]);
      frames.delete();
      for (int i = 0; i < count; i++) begin
        frames.push_back(frame(54 + next, MAX_LENGTH));
        frames[i].spacing = 2;
        plan.push_back(frames[i]);
        next = next == 19 ? 6 : next + 1;
      end
      build_plan();
    endtask

    // Release a stream built ahead in exact checks and take its outcome
    task rotation_send(voq_frame frames[$], inout int beyond_most);
      int beyond;
      model.exact_checks = 1;
      desc_hold = 0;
      wait_plan(2000);
      settle_checks();
      model.exact_checks = 0;
      beyond = 0;
      for (int h = 6; h <= 19; h++) begin
        beyond += model.queue_held[0][h];
      end
      beyond_most = beyond > beyond_most ? beyond : beyond_most;
    endtask

    // Ringlet 0 has a limit of 512 and a choke point at position 5 with a
    // rate of 1,024, so the bucket refills about 18,400 cycles after each
    // frame start of hops 6 to 19 and opens the reach limit for a few
    // cycles until the next one is debited. Streams of 9,216-byte frames
    // for these hops are timed to be checked across each opening. The
    // share reach limit never follows such an opening, so every check uses
    // half the limit and the hops never hold more than 256 blocks.
    task slow_point_share();
      voq_frame frames[$];
      int next;
      int beyond_most;
      int opened;
      longint due;
      longint units;
      int cap;

      map_station(1, 0, 2);
      for (int h = 6; h <= 19; h++) begin
        map_station(54 + h, 0, h);
      end
      csr_write(12'h006, 512);
      send_choke(0, 1, 0, 5, 0);
      wait_choke_sent();
      cap = client_cap;
      client_cap = 12 * 36 + 8;
      next = 6;
      beyond_most = 0;
      rotation_frames(12, next, frames);
      rotation_send(frames, beyond_most);
      note($sformatf("hops 6 to 19 hold %0d blocks with the choke point closed", beyond_most));
      expect_counts(0);

      // the set in place keeps the bucket at zero, and the first refill opens it
      opened = model.open_decisions[0];
      rotation_frames(12, next, frames);
      fork
        rotation_send(frames, beyond_most);
        begin
          wait_cycles(3);
          send_choke(0, 1, 0, 5, 1024);
        end
      join
      wait_cycles(100);
      note($sformatf("opening at the set: %0d checks beyond the share reach limit with the reach limit open", model.open_decisions[0] - opened));
      check(model.open_decisions[0] > opened, "no check fell into the opening after the set with rate 1,024");
      expect_counts(0);

      // build each stream shortly before the bucket comes back above zero
      for (int k = 0; k < 2; k++) begin
        units = -model.meter[0].bucket[0];
        due = cycle + units / 1024;
        while (cycle < due - 1000) begin
          @(posedge clk);
        end
        rotation_frames(12, next, frames);
        while (cycle < due - 8) begin
          @(posedge clk);
        end
        opened = model.open_decisions[0];
        rotation_send(frames, beyond_most);
        wait_cycles(100);
        note($sformatf("refill %0d: %0d checks beyond the share reach limit with the reach limit open, hops 6 to 19 hold at most %0d blocks",
            k + 1, model.open_decisions[0] - opened, beyond_most));
        check(model.open_decisions[0] > opened, $sformatf("no check fell into the opening after refill %0d", k + 1));
        expect_counts(0);
      end
      check(beyond_most <= 256, $sformatf("hops 6 to 19 held %0d blocks beyond the reach limit, at most 256 at a limit of 512", beyond_most));
      check(model.counter[CNT_DROP_SHARE0] > 0, "no frame of hops 6 to 19 dropped at the share");

      opened = model.counter[CNT_DROP_SHARE0];
      client_cap = cap;
      long_frames(1);
      check(model.counter[CNT_DROP_SHARE0] == opened, "a 9,216-byte frame for hop 2 dropped at the share behind the choke point with rate 1,024");
      expect_counts(0);

      send_choke(0, 0, 0, 0, 0);
      wait_idle(20000);
      csr_write(12'h006, 1024);
      client_cap = 96;
    endtask

    // Ringlet 0 is stopped with hop 10 at its half share of 128 blocks
    // behind a closed choke point. The point is cleared at edge u, and a
    // one-block frame for hop 10 is checked in a cycle D around u + 259. It
    // passes with the whole limit only from D = u + 259 on.
    task cleared_point_share();
      voq_frame probe;
      longint cleared;
      string outcome;
      bit boundary[2];
      int early;
      int late;

      map_station(2, 0, 10);
      csr_write(12'h006, 512);
      csr_write(12'h001, 32'h2);
      wait_cycles(ENABLE_MARGIN + 8);
      send_choke(0, 1, 0, 5, 0);
      wait_choke_sent();
      burst(2, 130, 128);
      expect_counts(0);
      settle_checks();

      // the clear alternates between the two phases, so that checks fall
      // on both parities of u
      early = 0;
      late = 0;
      boundary = '{0, 0};
      for (int i = 0; i < 12; i++) begin
        send_choke(0, 1, 0, 5, 0);
        wait_choke_sent();
        wait_cycles(20);
        probe = frame(2, MIN_LENGTH);
        plan.push_back(probe);
        build_plan();
        while (cycle % 2 != i % 2) begin
          @(posedge clk);
        end
        send_choke(0, 0, 0, 0, 0);
        wait_choke_sent();
        cleared = choke_edge[0];
        while (cycle < cleared + 249 + i / 2) begin
          @(posedge clk);
        end
        model.exact_checks = 1;
        desc_hold = 0;
        wait_plan(500);
        settle_checks();
        model.exact_checks = 0;
        outcome = probe.fate == FATE_ENQUEUE ? "accepted" : "dropped at the share";
        note($sformatf("check at u + %0d: %s", probe.decided - cleared, outcome));
        boundary[0] |= probe.decided - cleared == 258;
        boundary[1] |= probe.decided - cleared == 259;
        if (probe.decided - cleared >= 259) begin
          check(probe.fate == FATE_ENQUEUE, $sformatf("check at u + %0d after the choke point was cleared dropped, the whole limit applies from u + 259", probe.decided - cleared));
          late++;
        end else begin
          check(probe.fate == FATE_DROP_SHARE, $sformatf("check at u + %0d after the choke point was cleared accepted, half the limit applies up to u + 258", probe.decided - cleared));
          early++;
        end
        expect_counts(0);
      end
      check(boundary[0] && boundary[1], $sformatf("checks around u + 259: %0d before and %0d from it, none at u + %s", early, late, boundary[0] ? "259" : "258"));
      csr_write(12'h001, 32'h3);
      wait_idle(8000);
      csr_write(12'h006, 1024);
    endtask

    // Ringlet 0 has a limit of 8. With its picks stopped, queue 3 takes a
    // frame of blocks blocks, then picks are enabled and a 5-block frame for
    // queue 3 is sent some cycles later, in steps of one cycle. Its check
    // in cycle D counts the picks whose commands were registered by edge D.
    // In the case of a 4-block run taken in slot cycle D - 5 (first command
    // at edge D - 2) H and q are 2 and the frame is dropped at the share.
    task run_share_checks(int blocks);
      voq_frame run;
      voq_frame probe;
      int counted;
      int reached;
      longint first;
      string outcome;

      map_station(13, 0, 3);
      client_cap = 96;
      reached = 0;
      for (int delay = -6; delay < 10; delay++) begin
        csr_write(12'h001, 32'h2);
        csr_write(12'h006, 8);
        wait_cycles(ENABLE_MARGIN + 8);
        run = frame(13, blocks * BLOCK_BYTES);
        plan.push_back(run);
        wait_plan(1000);
        settle_checks();
        probe = frame(13, 5 * BLOCK_BYTES);
        plan.push_back(probe);
        build_plan();
        model.exact_checks = 1;
        fork
          begin
            wait_cycles(delay < 0 ? -delay : 0);
            csr_write(12'h001, 32'h3);
          end
          begin
            wait_cycles(delay > 0 ? delay : 0);
            desc_hold = 0;
          end
        join
        wait_plan(1000);
        settle_checks();
        for (int c = 0; c < 200 && run.sent < 0; c++) begin
          @(posedge clk);
        end
        model.exact_checks = 0;
        first = run.sent - 1;
        counted = 0;
        for (int k = 0; k < blocks; k++) begin
          counted += first >= 0 && first + 2 * k <= probe.decided;
        end
        check(probe.held_queue == blocks - counted, $sformatf("check in cycle D of a %0d-block run with its first command at edge D - %0d counts %0d blocks of the queue, %0d expected",
            blocks, probe.decided - first, probe.held_queue, blocks - counted));
        if (blocks == 4 && probe.decided - first == 2) begin
          reached++;
          outcome = probe.fate == FATE_DROP_SHARE ? "dropped at the share" : "not dropped at the share";
          note($sformatf("run taken in slot cycle D - 5: H %0d, q %0d, %s", probe.held_ring, probe.held_queue, outcome));
          check(probe.fate == FATE_DROP_SHARE && probe.held_ring == 2 && probe.held_queue == 2, "5-block check behind a 4-block run taken in slot cycle D - 5: 2 + 2 + 5 is above 8 and drops at the share");
        end
        wait_idle(2000);
        expect_counts(0);
      end
      if (blocks == 4) begin
        check(reached > 0, "no check fell two cycles after the first command of the 4-block run");
      end
      settle_checks();
      csr_write(12'h006, 1024);
    endtask

    // eight 9,216-byte frames for station 1, each of which must leave
    task long_frames(int station);
      voq_frame frames[$];
      for (int i = 0; i < 8; i++) begin
        frames.push_back(frame(station, MAX_LENGTH));
        plan.push_back(frames[i]);
      end
      wait_plan(4000);
      for (int c = 0; c < 1000 && frames[7].sent < 0; c++) begin
        @(posedge clk);
      end
      wait_cycles(80);
      foreach (frames[i]) begin
        check(frames[i].sent >= 0, $sformatf("9,216-byte frame %0d of 8 for station %0d not sent", i + 1, station));
      end
    endtask

    // Hops 6 to 19 of ringlet 0 fill together behind the closed choke point
    // at a limit of 512. They stop at 17 blocks each and one at 18, because
    // together they never take H past half the limit.
    task closed_group_share();
      int held;
      int most;
      int least;

      for (int h = 6; h <= 19; h++) begin
        map_station(54 + h, 0, h);
      end
      csr_write(12'h006, 512);
      send_choke(0, 1, 0, 5, 0);
      wait_choke_sent();
      for (int k = 0; k < 20; k++) begin
        for (int h = 6; h <= 19; h++) begin
          send_frame(54 + h, rng.range(MIN_LENGTH, BLOCK_BYTES));
        end
        wait_plan(2000);
      end
      held = 0;
      most = 0;
      least = QUEUES;
      for (int h = 6; h <= 19; h++) begin
        held += model.backlog(0, h);
        most = model.backlog(0, h) > most ? model.backlog(0, h) : most;
        least = model.backlog(0, h) < least ? model.backlog(0, h) : least;
      end
      note($sformatf("hops 6 to 19 hold %0d blocks, %0d to %0d each", held, least, most));
      check(held == 239 && least == 17 && most == 18, $sformatf("hops 6 to 19 hold %0d blocks, %0d to %0d each, where 239 as 17 each and one 18 are expected", held, least, most));
      expect_counts(0);
      long_frames(1);
      expect_counts(0);

      phase("seven back-to-back 9,216-byte frames for hop 2 behind hops 6 to 19");
      back_to_back_frames(1);

      send_choke(0, 0, 0, 0, 0);
      wait_idle(8000);
      csr_write(12'h006, 1024);
    endtask

    // Frames of 36 blocks at a limit of 512 meet the share bound exactly. A
    // queue of a stopped ringlet at 238 blocks takes one (238 + 238 + 36 is
    // the limit) and ends at 274. Hop 10 behind the closed choke point takes
    // one at 110 blocks (110 + 110 + 36 is half the limit) and drops one at
    // 111.
    task share_bound_frames();
      voq_frame last;

      map_station(2, 0, 10);
      map_station(13, 0, 3);
      csr_write(12'h006, 512);
      csr_write(12'h001, 32'h2);
      wait_cycles(ENABLE_MARGIN + 8);
      client_cap = 200;
      burst(13, 238, 238);
      last = frame(13, MAX_LENGTH);
      plan.push_back(last);
      wait_plan(2000);
      check(last.fate == FATE_ENQUEUE && model.queue_held[0][3] == 274, "36-block frame for a queue at 238 blocks: model outcome not as planned");
      expect_counts(0);
      settle_checks();
      csr_write(12'h001, 32'h3);
      wait_idle(8000);

      for (int held = 110; held <= 111; held++) begin
        send_choke(0, 1, 0, 5, 0);
        wait_choke_sent();
        burst(2, held, held);
        last = frame(2, MAX_LENGTH);
        plan.push_back(last);
        wait_plan(2000);
        check(last.fate == (held == 110 ? FATE_ENQUEUE : FATE_DROP_SHARE), $sformatf("36-block frame for hop 10 at %0d blocks: model outcome not as planned", held));
        expect_counts(0);
        send_choke(0, 0, 0, 0, 0);
        wait_idle(8000);
      end
      settle_checks();
      csr_write(12'h006, 1024);
      client_cap = 96;
    endtask

    // one-block frames to one station at full rate
    task burst(int station, int count, int expected);
      voq_frame frames[$];
      int accepted;
      for (int i = 0; i < count; i++) begin
        frames.push_back(frame(station, rng.range(MIN_LENGTH, BLOCK_BYTES)));
        plan.push_back(frames[i]);
      end
      wait_plan(4000);
      accepted = 0;
      foreach (frames[i]) begin
        accepted += frames[i].fate == FATE_ENQUEUE;
      end
      check(accepted == expected, $sformatf("%0d of %0d frames to station %0d accepted, %0d expected", accepted, count, station, expected));
    endtask

    // wait until no descriptor is on its way to a limit check
    task settle_checks();
      while (cycle - model.last_check[0] < LIMIT_SETTLE || cycle - model.last_check[1] < LIMIT_SETTLE) begin
        @(posedge clk);
      end
    endtask

    // compare the held count and the limit counters of ringlet r
    task expect_counts(int r);
      wait_cycles(20);
      csr_expect(12'h008 + r);
      csr_expect(12'h013 + r);
      csr_expect(12'h019 + r);
      csr_expect(12'h01D + r);
    endtask

    // Ringlet r has its picks stopped and a limit of 100, so every count at
    // a check is exact. Queue 3 fills to its share of 50 blocks and queue 4
    // to 25. Frames of 3 and 22 blocks then bring the ringlet to its limit
    // exactly, and the limit drops the next frame before the share does.
    // With the limit at 1,024 the share is off while the counts run on, and
    // a lower limit acts on them at once.
    task share_steps(int r);
      int station;
      voq_frame exact;
      voq_frame over;
      voq_frame freed;
      voq_frame capped;

      station = 13 + 10 * r;
      for (int h = 3; h <= 8; h++) begin
        map_station(station + h - 3, r, h);
      end
      csr_write(12'h001, r == 0 ? 32'h2 : 32'h1);
      csr_write(12'h006 + r, 100);
      wait_cycles(ENABLE_MARGIN + 8);

      burst(station, 60, 50);
      burst(station + 1, 30, 25);
      expect_counts(r);

      send_frame(station + 2, 3 * BLOCK_BYTES);
      exact = frame(station + 3, 22 * BLOCK_BYTES);
      over = frame(station + 4, MIN_LENGTH);
      plan.push_back(exact);
      plan.push_back(over);
      wait_plan(2000);
      check(exact.fate == FATE_ENQUEUE && over.fate == FATE_DROP_LIMIT, "ringlet limit met exactly: model outcomes not as planned");
      expect_counts(r);

      csr_write(12'h006 + r, 1024);
      freed = frame(station, MIN_LENGTH);
      plan.push_back(freed);
      wait_plan(2000);
      settle_checks();
      csr_write(12'h006 + r, 150);
      capped = frame(station, MIN_LENGTH);
      plan.push_back(capped);
      wait_plan(2000);
      settle_checks();
      check(freed.fate == FATE_ENQUEUE && capped.fate == FATE_DROP_SHARE, "share switched off and on: model outcomes not as planned");
      csr_write(12'h006 + r, 60);
      send_frame(station + 5, MIN_LENGTH);
      send_frame(station, MIN_LENGTH);
      wait_plan(2000);
      expect_counts(r);

      csr_write(12'h006 + r, 1024);
      csr_write(12'h001, 32'h3);
      wait_idle(8000);
      expect_counts(r);
    endtask

    // Frames of one to four blocks alternate between four queues of each
    // ringlet at full rate, with egress ready low at random, so that accepts
    // meet runs of their own queue in flight. Afterwards each queue, with
    // its ringlet's picks stopped and a limit of 16, must take exactly 8
    // one-block frames, which a count left over from the traffic would
    // change.
    task counts_after_traffic();
      int hops[4] = '{7, 8, 23, 120};

      gen_stations0.delete();
      gen_stations1.delete();
      for (int k = 0; k < 4; k++) begin
        map_station(90 + k, 0, hops[k]);
        map_station(94 + k, 1, hops[k]);
        gen_stations0.push_back(90 + k);
        gen_stations1.push_back(94 + k);
      end
      csr_write(12'h006, 1000);
      csr_write(12'h007, 1000);
      gen_pattern = PAT_ALTERNATE;
      gen_length_max[0] = 4 * BLOCK_BYTES;
      gen_length_max[1] = 4 * BLOCK_BYTES;
      client_cap = 64;
      for (int r = 0; r < 2; r++) begin
        ready_mode[r] = READY_RANDOM;
        ready_percent[r] = 70;
      end
      gen_on = 1;
      wait_cycles(3000);
      gen_on = 0;
      ready_mode = '{READY_ON, READY_ON};
      wait_idle(8000);

      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 4; k++) begin
          csr_write(12'h001, r == 0 ? 32'h2 : 32'h1);
          csr_write(12'h006 + r, 16);
          wait_cycles(ENABLE_MARGIN + 8);
          burst(90 + 4 * r + k, 10, 8);
          expect_counts(r);
          csr_write(12'h006 + r, 1000);
          csr_write(12'h001, 32'h3);
          wait_idle(2000);
        end
      end
      csr_write(12'h006, 1024);
      csr_write(12'h007, 1024);
      gen_length_max = '{BLOCK_BYTES, BLOCK_BYTES};
    endtask

    // Checks of one descriptor that meet the first picks of a run. Ringlet
    // 0's picks are stopped while queue 3 takes a frame of 6 blocks, so H
    // and q are 6. A 5-block descriptor for queue 3 at a limit of 16 passes
    // the share, and one for queue 4 at a limit of 10 passes the limit, only
    // when a pick of queue 3 counts at the check. Picks are enabled and the
    // descriptor is sent some cycles later, in steps of one cycle across the
    // first picks, and the model decides each check in its own cycle from
    // the commands registered by then. A take in the cycle before the check
    // counts in neither count.
    task exact_counts();
      voq_frame probe;
      int accepted[2];
      int dropped[2];

      map_station(13, 0, 3);
      map_station(14, 0, 4);
      client_cap = 96;
      for (int kind = 0; kind < 2; kind++) begin
        accepted[kind] = 0;
        dropped[kind] = 0;
        for (int delay = -4; delay < 10; delay++) begin
          csr_write(12'h001, 32'h2);
          csr_write(12'h006, kind == 0 ? 16 : 10);
          wait_cycles(ENABLE_MARGIN + 8);
          send_frame(13, 6 * BLOCK_BYTES);
          wait_plan(1000);
          settle_checks();
          probe = frame(kind == 0 ? 13 : 14, 5 * BLOCK_BYTES);
          plan.push_back(probe);
          build_plan();
          model.exact_checks = 1;
          fork
            begin
              wait_cycles(delay < 0 ? -delay : 0);
              csr_write(12'h001, 32'h3);
            end
            begin
              wait_cycles(delay > 0 ? delay : 0);
              desc_hold = 0;
            end
          join
          wait_plan(1000);
          wait_cycles(12);
          model.exact_checks = 0;
          accepted[kind] += probe.fate == FATE_ENQUEUE;
          dropped[kind] += probe.fate == (kind == 0 ? FATE_DROP_SHARE : FATE_DROP_LIMIT);
          wait_idle(2000);
          expect_counts(0);
        end
        note($sformatf("%s checks across the first picks: %0d accepted, %0d dropped", kind == 0 ? "share" : "limit", accepted[kind], dropped[kind]));
        check(accepted[kind] > 0 && dropped[kind] > 0 && accepted[kind] + dropped[kind] == 14,
            $sformatf("%s checks across the first picks: %0d accepted and %0d dropped of 14", kind == 0 ? "share" : "limit", accepted[kind], dropped[kind]));
      end
      settle_checks();
      csr_write(12'h006, 1024);
    endtask

    // Queue 3 of ringlet 0 holds 30 blocks at a core reset. Afterwards it
    // must take its whole share of 50 again, which a stale count of 30
    // would cut to 35.
    task share_after_reset();
      map_station(13, 0, 3);
      csr_write(12'h001, 32'h2);
      csr_write(12'h006, 100);
      wait_cycles(ENABLE_MARGIN + 8);
      burst(13, 30, 30);
      expect_counts(0);
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_ready(2000);

      map_station(13, 0, 3);
      csr_write(12'h001, 32'h2);
      csr_write(12'h006, 100);
      wait_cycles(ENABLE_MARGIN + 8);
      burst(13, 60, 50);
      expect_counts(0);
      csr_write(12'h006, 1024);
      csr_write(12'h001, 32'h3);
      wait_idle(8000);
    endtask

    task test_limit_share();
      phase("map stations");
      map_default();

      phase("hop 2 reachable and hop 10 behind a closed choke point, limit 512");
      closed_queue_share();

      phase("hop 2 and hop 10 alternating at one descriptor in every read cycle");
      closed_queue_stream();

      phase("hops 6 to 19 filling together behind the closed choke point");
      closed_group_share();

      phase("hops 6 to 19 fed in turn behind a choke point with rate 1,024");
      slow_point_share();

      phase("choke point cleared for good in front of hop 10 at its half share");
      cleared_point_share();

      phase("36-block frames at the share bound");
      share_bound_frames();

      phase("shares of a stopped ringlet 0");
      share_steps(0);

      phase("shares of a stopped ringlet 1");
      share_steps(1);

      phase("checks of one descriptor across the first picks of its queue");
      exact_counts();

      phase("5-block checks across a 4-block run of queue 3 at a limit of 8");
      run_share_checks(4);

      phase("5-block checks across a 2-block run of queue 3 at a limit of 8");
      run_share_checks(2);

      phase("held counts of the queues after traffic");
      counts_after_traffic();

      phase("held counts of the queues after a core reset");
      share_after_reset();
      final_checks();
    endtask

    task test_reg_reset();
      logic [31:0] value;
      logic [31:0] old_quantum;
      logic [31:0] new_quantum;
      bit ok;
      longint earlier;

      phase("map stations and registers");
      map_default();
      csr_write(12'h005, 32'h3333);
      csr_write(12'h006, 900);
      gen_pattern = PAT_RANDOM;
      gen_length_max[0] = 2048;
      gen_length_max[1] = 2048;
      gen_on = 1;
      wait_cycles(500);

      for (int round = 0; round < 10; round++) begin
        phase($sformatf("register reset %0d in the middle of an access", round));
        old_quantum = model.quantum[0];
        new_quantum = (round % 2 == 0) ? 32'h5A5A : 32'hA5A5;
        csr_keep = round % 3 == 2;
        earlier = presented[0] + presented[1];
        fork
          begin
            if (round % 4 == 1) begin
              csr_raw(0, 12'h000, '0, value, ok);
            end else begin
              csr_raw(1, 12'h004, new_quantum, value, ok);
            end
          end
          begin
            repeat (1 + round / 3) @(negedge reg_clk);
            #(rng.range(0, 19));
            reg_rst_n = 1'b0;
            repeat (rng.range(2, 6)) @(posedge reg_clk);
            #(rng.range(1, 9));
            reg_rst_n = 1'b1;
          end
        join
        if (csr_keep && round % 4 != 1) begin
          check(ok, "request held through a register reset was not served");
        end
        csr_keep = 0;
        csr_read(12'h005, value);
        check(value === 32'h3333, $sformatf("QUANTUM1 reads %h in the first access after a register reset", value));
        csr_read(12'h004, value);
        check(value === old_quantum || value === new_quantum, $sformatf("QUANTUM0 reads %h after a write cut by a register reset", value));
        model.quantum[0] = value;
        csr_expect(12'h006);
        csr_expect(12'h007);
        csr_expect(12'h001);
        for (int s = 1; s <= 4; s++) begin
          csr_expect(12'h100 + s);
        end
        check(presented[0] + presented[1] > earlier, "traffic stopped during the register reset");
      end
      gen_on = 0;

      phase("first request after a register reset");
      first_request(0, 4, 0);
      first_request(2, 4, 0);
      first_request(3, 4, 0);
      first_request(4, 5, 0);
      first_request(5, 5, 0);
      first_request(5, 6, 0);
      first_request(0, 3, 1);
      first_request(3, 3, 1);
      final_checks();
    endtask

    // Register-clock edges are counted from edge 1, the first that samples
    // reg_rst_n high. The port takes its first request at edge 5, with the
    // pins as they stand there, or one edge after the request is first
    // sampled high when that is later. Here the request is first high at
    // edge raise (0 for high during the reset), and the pins show a write
    // of QUANTUM0 up to edge swap and a write of QUANTUM1 after it. A pulse
    // drops the request after edge swap instead, which before edge 4 must
    // leave no access at all. The pins change while the request is up only
    // to show the edge that freezes them.
    task first_request(int raise, int swap, bit pulse);
      logic [31:0] value[2];
      logic [31:0] kept[2];
      logic [31:0] seen;
      int take;
      int written;
      bit acked;
      bit done;

      wait (csr_completed == csr_issued && csr_phase == 0 && csr_ack === 1'b0);
      kept = '{model.quantum[0], model.quantum[1]};
      value[0] = rng.range(MAX_LENGTH + 1, 65535);
      value[1] = rng.range(MAX_LENGTH + 1, 65535);
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      if (raise == 0) begin
        drive_request(12'h004, value[0]);
      end
      repeat (rng.range(2, 4)) @(negedge reg_clk);
      #(rng.range(1, 8));
      reg_rst_n = 1'b1;

      // pins set at the falling edge after edge k are sampled at edge k + 1
      acked = 0;
      done = 0;
      for (int k = 1; k <= 40 && !done; k++) begin
        @(negedge reg_clk);
        if (k + 1 == raise) begin
          drive_request(12'h004, value[0]);
        end
        if (k == swap && pulse) begin
          csr_req = 1'b0;
          csr_phase = 0;
        end else if (k == swap) begin
          csr_addr = 12'h005;
          csr_wdata = value[1];
        end
        if (csr_phase == 1 && csr_ack === 1'b1) begin
          acked = 1;
          csr_req = 1'b0;
          csr_phase = 2;
        end else if (csr_phase == 2 && csr_ack === 1'b0) begin
          done = 1;
        end
      end
      csr_phase = 0;

      take = raise + 1 > 5 ? raise + 1 : 5;
      written = take <= swap ? 0 : 1;
      if (pulse) begin
        check(!acked, $sformatf("request high at register-clock edges %0d to %0d after the reset was acknowledged", raise > 0 ? raise : 1, swap));
      end else begin
        check(acked && done, $sformatf("request first high at register-clock edge %0d after the reset was not served", raise));
        model.quantum[written] = value[written];
      end
      for (int r = 0; r < 2; r++) begin
        csr_read(12'h004 + r, seen);
        if (!pulse && r == written) begin
          check(seen === value[r], $sformatf("QUANTUM%0d reads %0d, the request first high at edge %0d is taken at edge %0d with %0d", r, seen, raise, take, value[r]));
        end else begin
          check(seen === kept[r], $sformatf("QUANTUM%0d reads %0d, %0d expected: the request first high at edge %0d %s", r, seen, kept[r], raise,
              pulse ? "was dropped before edge 4 and must be ignored" : $sformatf("is taken at edge %0d", take)));
        end
        model.quantum[r] = seen;
      end
    endtask

    function void drive_request(int address, logic [31:0] data);
      csr_we = 1'b1;
      csr_addr = 12'(address);
      csr_wdata = data;
      csr_req = 1'b1;
      csr_phase = 1;
    endfunction

  endclass

  voq_scenario scenario;

  // ---------------------------------------------------------------------
  // Main

  initial begin
    cycle = 0;
    started = 0;
    finished = 0;
    next_id = 0;
    in_reset = 0;
    sweeping = 0;
    reset_noise = 0;
    reset_cycle = 0;
    release_cycle = 0;
    release_time = 0;
    ready_time = 0;
    reg_in_reset = 0;
    gen_sequence = 0;
    last_desc_cycle = 0;
    desc_hold = 0;
    both_transfers = 0;
    pair_meets = 0;
    sweep_mode = 0;
    sweep_probe = 0;
    sweep_target = 0;
    choke_figure = 0;
    choke_samples = 0;
    measure_repick = 0;
    repick_figure = 0;
    repick_samples = 0;
    window_on = 0;
    fair_reported = 0;
    csr_phase = 0;
    csr_keep = 0;
    csr_accesses = 0;
    csr_issued = 0;
    csr_completed = 0;
    csr_value = '0;
    csr_ok = 0;
    csr_acked = 0;
    flood_left = 0;
    release_mark = -1.0;
    release_edges = 8;
    release_on_edge = 0;
    ready_rises = 0;
    for (int r = 0; r < 2; r++) begin
      ready_low_last[r] = 0;
      last_activity[r] = 0;
      presented[r] = 0;
      last_present[r] = 0;
      desc_accepted[r] = 0;
      fair_on[r] = 0;
      fair_size[r] = 0;
      drr[r] = new();
      drr_on[r] = 0;
      drr_pair[r] = 0;
      rr_on[r] = 0;
      rule_on[r] = 0;
      measure_kind[r] = MEASURE_NONE;
      choke_busy[r] = 0;
      choke_on_rise[r] = 0;
      choke_edge[r] = -1000;
      choke_count[r] = 0;
    end

    // pins at reset
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    desc_valid = 1'b0;
    desc_data = '0;
    alloc_req_valid = 1'b0;
    alloc_req_data = '0;
    free_valid = 1'b0;
    free_data = '0;
    r0_egr_ready = 1'b0;
    r1_egr_ready = 1'b0;
    r0_choke_valid = 1'b0;
    r0_choke_data = '0;
    r1_choke_valid = 1'b0;
    r1_choke_data = '0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    foreach (test_name[i]) begin
      seed = seed * 31 + test_name[i];
    end
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    scenario = new();
    scenario.defaults();
    drop_bench_state();
    cycle_limit = 200000;
    if (test_name == "registers") begin
      cycle_limit = 400000;
    end
    $display("[0] %s: seed %0d, clock %0.3f ns, %0d choke points", test_name, seed, period_ns, CHOKE_POINTS);
    started = 1;

    // both resets from time zero
    repeat (8) @(posedge clk);
    #(1.3);
    rst_n = 1'b1;
    release_time = $realtime;
    repeat (6) @(posedge reg_clk);
    #(2.1);
    reg_rst_n = 1'b1;
    reg_in_reset = 1;
    scenario.wait_ready(1000);

    case (test_name)
      "workload": scenario.test_workload();
      "frames": scenario.test_frames();
      "lone": scenario.test_lone();
      "meet": scenario.test_meet();
      "choke": scenario.test_choke();
      "rate": scenario.test_rate();
      "unreachable": scenario.test_unreachable();
      "errors": scenario.test_errors();
      "registers": scenario.test_registers();
      "core_reset": scenario.test_core_reset();
      "reg_reset": scenario.test_reg_reset();
      "limit_share": begin
        scenario.test_limit_share();
        scenario.test_limit();
      end
      default: fail(cycle, $sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("done after %0d cycles, %0d register accesses", cycle, csr_accesses));
    finish_run();
  end

endmodule
