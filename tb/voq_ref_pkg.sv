// VOQ reference model

`timescale 1ns/1ps

package voq_ref_pkg;

  import voq_pkg::*;

  // block owners
  localparam int OWN_POOL = 0;
  localparam int OWN_CLIENT = 1;
  localparam int OWN_QUEUE = 2;
  localparam int OWN_TRANSMIT = 3;
  localparam int OWN_LEAKED = 4;

  // counter order, as in the register map from 0x010
  localparam int CNT_DROP_BLOCK = 0;
  localparam int CNT_DROP_LENGTH = 1;
  localparam int CNT_DROP_STATION = 2;
  localparam int CNT_DROP_LIMIT0 = 3;
  localparam int CNT_DROP_LIMIT1 = 4;
  localparam int CNT_FREE_BAD = 5;
  localparam int CNT_ALLOC_BAD = 6;
  localparam int CNT_CHOKE_BAD0 = 7;
  localparam int CNT_CHOKE_BAD1 = 8;
  localparam int CNT_ENQUEUE0 = 9;
  localparam int CNT_ENQUEUE1 = 10;
  localparam int CNT_FRAMES0 = 11;
  localparam int CNT_FRAMES1 = 12;
  localparam int CNT_DROP_SHARE0 = 13;
  localparam int CNT_DROP_SHARE1 = 14;
  localparam int COUNTERS = 15;

  // intake outcomes
  localparam int FATE_ENQUEUE = 0;
  localparam int FATE_DROP_BLOCK = 1;
  localparam int FATE_DROP_LENGTH = 2;
  localparam int FATE_DROP_STATION = 3;
  localparam int FATE_DROP_LIMIT = 4;
  localparam int FATE_DROP_SHARE = 5;
  localparam int FATE_WAITING = 6;

  // meter units are bytes with 11 fractional bits
  localparam longint UNIT = 64'd1 << FRACTION_BITS;
  localparam longint CAP_UNITS = longint'(BUCKET_CAP) * UNIT;
  localparam longint FLOOR_UNITS = longint'(BUCKET_FLOOR) * UNIT;

  // edge that registers an allocate response, after the accepting edge
  localparam int ALLOC_LATENCY = 2;

  // debits reach the reach limit some cycles after the pick
  localparam int DEBIT_LAG = 12;

  // cycles in a row above the share reach limit before it rises
  localparam int SHARE_RISE = 256;
  localparam int SHARE_HISTORY = 64;

  // pool blocks older than this must be handed out before fresh ones
  localparam int POOL_SETTLE = 48;

  localparam int ERROR_LIMIT = 12;

  // failure record
  int error_count = 0;
  string first_error = "";

  function automatic void fail(longint cycle, string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
  endfunction

  function automatic int blocks_of(int length);
    return (length + BLOCK_BYTES - 1) / BLOCK_BYTES;
  endfunction

  // xorshift generator, the same in every simulator
  class voq_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B1 + 32'h7F4A7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  class voq_frame;
    int id;
    int station;
    int length;
    int count;
    int blocks[$];
    int pending;

    // descriptor overrides for error cases
    bit raw;
    logic [63:0] raw_word;
    bit bad_link;
    int bad_link_prev;
    int parity_ring;
    int last_override;
    logic [21:0] reserved;

    // cycles after the previous descriptor transfer, or -1 for the bench's gap
    int spacing;

    // destination taken at the intake
    int fate;
    int ring;
    int hop;
    bit ambiguous;
    int alt_ring;
    int alt_hop;
    longint accepted;
    longint sent;

    // counts at the limit check
    longint decided;
    int held_ring;
    int held_queue;
    bit beyond;

    function new(int id, int station, int length);
      this.id = id;
      this.station = station;
      this.length = length;
      count = blocks_of(length);
      pending = 0;
      raw = 0;
      raw_word = '0;
      bad_link = 0;
      bad_link_prev = 0;
      parity_ring = -1;
      last_override = -1;
      reserved = '0;
      spacing = -1;
      fate = -1;
      ring = -1;
      hop = -1;
      ambiguous = 0;
      alt_ring = -1;
      alt_hop = -1;
      accepted = -1;
      sent = -1;
      decided = -1;
      held_ring = -1;
      held_queue = -1;
      beyond = 0;
    endfunction

    function bit built();
      return raw || (blocks.size() == count);
    endfunction

    function logic [63:0] word();
      logic [63:0] w;
      int last;
      if (raw) begin
        return raw_word;
      end
      last = (last_override >= 0) ? last_override : blocks[blocks.size() - 1];
      w = '0;
      w[13:0] = length[13:0];
      w[23:14] = blocks[0][9:0];
      w[33:24] = last[9:0];
      w[41:34] = station[7:0];
      w[63:42] = reserved;
      return w;
    endfunction
  endclass

  class voq_fifo;
    voq_frame item[$];
  endclass

  // Share reach limit of one ringlet. It takes the meter's reach limit at
  // once when that is not above it, and a higher value only in the 256th
  // cycle in a row above it, then the lowest value of those cycles.
  class voq_share_reach;
    int level;
    int rise;
    int lowest;

    function new();
      reset();
    endfunction

    function void reset();
      level = QUEUES - 1;
      rise = 0;
      lowest = QUEUES - 1;
    endfunction

    // reach limit of one cycle, the result holds from the next edge
    function void step(int reach);
      if (reach <= level) begin
        level = reach;
        rise = 0;
        return;
      end
      lowest = (rise == 0 || reach < lowest) ? reach : lowest;
      rise++;
      if (rise == SHARE_RISE) begin
        level = lowest;
        rise = 0;
      end
    endfunction
  endclass

  // token buckets of one ringlet
  class voq_meter_model;
    bit valid[CHOKE_POINTS];
    int position[CHOKE_POINTS];
    int rate[CHOKE_POINTS];
    longint bucket[CHOKE_POINTS];
    longint crossed[CHOKE_POINTS];
    bit uncertain[CHOKE_POINTS];
    bit clip[CHOKE_POINTS];
    bit clip_credit[CHOKE_POINTS];
    bit loaded[CHOKE_POINTS];
    longint set_cycle[CHOKE_POINTS];

    // highest rate since the last load or set with rate 0, for reads: a
    // bucket kept across a lower rate keeps any difference that the old
    // rate made at the cap
    int rate_high[CHOKE_POINTS];

    // rate before a set in place with a rate, and the cycle of its first
    // refill at the new rate
    int rate_before[CHOKE_POINTS];
    longint rate_from[CHOKE_POINTS];

    longint debit_cycle[$];
    int debit_points[$];
    int debit_length[$];

    // share reach limit, followed from the most open and the most closed
    // reach limit that the design can hold in each cycle
    voq_share_reach share_upper;
    voq_share_reach share_lower;
    int reach_before;
    int lagged_before;
    int share_high_hist[SHARE_HISTORY];
    int share_low_hist[SHARE_HISTORY];
    int reach_low_hist[SHARE_HISTORY];
    longint share_hist_cycle[SHARE_HISTORY];

    function new();
      share_upper = new();
      share_lower = new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        valid[i] = 0;
        position[i] = 0;
        rate[i] = 0;
        bucket[i] = 0;
        crossed[i] = 0;
        uncertain[i] = 0;
        clip[i] = 0;
        clip_credit[i] = 0;
        loaded[i] = 0;
        set_cycle[i] = -1000;
        rate_high[i] = 0;
        rate_before[i] = 0;
        rate_from[i] = -1000;
      end
      debit_cycle.delete();
      debit_points.delete();
      debit_length.delete();
      share_upper.reset();
      share_lower.reset();
      reach_before = QUEUES - 1;
      lagged_before = QUEUES - 1;
      for (int k = 0; k < SHARE_HISTORY; k++) begin
        share_hist_cycle[k] = -1;
      end
    endfunction

    // returns 1 for an index beyond the implemented points
    function bit update(longint cycle, logic [31:0] word);
      int index;
      index = word[27:24];
      if (index >= CHOKE_POINTS) begin
        return 1;
      end
      if (word[31]) begin
        rate_before[index] = word[15:0];
        rate_from[index] = cycle + 1;
        if (valid[index] && position[index] == word[23:16] && word[15:0] != 0) begin
          rate_before[index] = rate[index];
        end
        if (valid[index] && position[index] == word[23:16]) begin
          // the bucket is kept, with this cycle's refill at the old rate
          rate_high[index] = word[15:0] > rate_high[index] ? int'(word[15:0]) : rate_high[index];
          if (word[15:0] == 0) begin
            // limited to zero once this cycle's refill and debits are in
            rate_high[index] = 0;
            set_cycle[index] = cycle;
            clip[index] = 1;
            clip_credit[index] = bucket[index] > 0;
            loaded[index] = 0;
          end
        end else begin
          set_cycle[index] = cycle;
          bucket[index] = 0;
          clip[index] = 0;
          loaded[index] = 1;
          uncertain[index] = 0;
          rate_high[index] = word[15:0];
        end
        valid[index] = 1;
        position[index] = word[23:16];
        rate[index] = word[15:0];
      end else begin
        valid[index] = 0;
      end
      return 0;
    endfunction

    function void refill();
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        if (valid[i]) begin
          bucket[i] = bucket[i] + rate[i];
          if (bucket[i] > CAP_UNITS) begin
            bucket[i] = CAP_UNITS;
          end
        end
      end
    endfunction

    // The design debits a frame start before the bench sees it at the
    // egress pins. A debit seen shortly after a load or a set with rate 0
    // may have come before it, where a load of zero erased it or the limit
    // to zero took it from the credit, so the bucket is then known only
    // roughly. A set in place with a rate keeps the bucket either way.
    function void debit(longint cycle, int hop, int length);
      int points;
      points = 0;
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        if (valid[i] && position[i] < hop && cycle - set_cycle[i] <= DEBIT_LAG && (loaded[i] || clip_credit[i])) begin
          uncertain[i] = 1;
        end
        if (valid[i] && position[i] < hop) begin
          bucket[i] = bucket[i] - longint'(length) * UNIT;
          crossed[i] = crossed[i] + length;
          points = points | (1 << i);
          if (bucket[i] < FLOOR_UNITS) begin
            bucket[i] = FLOOR_UNITS;
          end
        end
      end
      debit_cycle.push_back(cycle);
      debit_points.push_back(points);
      debit_length.push_back(length);
    endfunction

    function void settle();
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        if (clip[i] && bucket[i] > 0) begin
          bucket[i] = 0;
        end
        clip[i] = 0;
      end
    endfunction

    function int reach();
      int limit;
      limit = QUEUES - 1;
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        if (valid[i] && bucket[i] <= 0 && position[i] < limit) begin
          limit = position[i];
        end
      end
      return limit;
    endfunction

    // refill of one cycle, at the old rate up to the cycle of a set in place
    function longint refill_at(int index, longint cycle);
      return cycle >= rate_from[index] ? longint'(rate[index]) : longint'(rate_before[index]);
    endfunction

    // Reach limit with the debits of the last few cycles left out, because
    // the design sees a debit only some cycles after its pick. The refills of
    // this cycle and the one before are granted again, since the order of
    // refill, debit and floor within a cycle is free.
    function int reach_lagged(longint cycle);
      int limit;
      longint level;
      while (debit_cycle.size() > 0 && debit_cycle[0] <= cycle - DEBIT_LAG) begin
        void'(debit_cycle.pop_front());
        void'(debit_points.pop_front());
        void'(debit_length.pop_front());
      end
      limit = QUEUES - 1;
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        if (valid[i]) begin
          level = bucket[i];
          for (int k = 0; k < debit_cycle.size(); k++) begin
            if (debit_points[k][i]) begin
              level = level + longint'(debit_length[k]) * UNIT;
            end
          end
          level = level + refill_at(i, cycle) + refill_at(i, cycle - 1);
          if (level <= 0 && position[i] < limit) begin
            limit = position[i];
          end
        end
      end
      return limit;
    endfunction

    function int lowest_position();
      int limit;
      limit = QUEUES - 1;
      for (int i = 0; i < CHOKE_POINTS; i++) begin
        if (valid[i] && position[i] < limit) begin
          limit = position[i];
        end
      end
      return limit;
    endfunction

    // Step both share trackers with the reach limit register of this cycle,
    // which holds the meter state of the edge before. The design debits a
    // frame start one edge before the bench sees it at the pins, and any
    // number of edges before while egress ready is low (loose), so the
    // closed end takes those debits early.
    function void share_step(longint cycle, bit debited, bit loose);
      int upper;
      int lower;
      int slot;
      upper = lagged_before;
      lower = reach_before;
      if (debited && reach() < lower) begin
        lower = reach();
      end
      if (loose && lowest_position() < lower) begin
        lower = lowest_position();
      end
      share_upper.step(upper);
      share_lower.step(lower);
      slot = int'((cycle + 1) % SHARE_HISTORY);
      share_high_hist[slot] = share_upper.level > share_lower.level ? share_upper.level : share_lower.level;
      share_low_hist[slot] = share_upper.level < share_lower.level ? share_upper.level : share_lower.level;
      reach_low_hist[slot] = lower;
      share_hist_cycle[slot] = cycle + 1;
      reach_before = reach();
      lagged_before = reach_lagged(cycle);
    endfunction

    // share reach limit of one cycle, unknown once it left the history
    function void share_at(longint cycle, output int low, output int high);
      int slot;
      slot = int'(cycle % SHARE_HISTORY);
      if (cycle < 0 || share_hist_cycle[slot] != cycle) begin
        low = 0;
        high = QUEUES - 1;
        return;
      end
      low = share_low_hist[slot];
      high = share_high_hist[slot];
    endfunction

    // The reach limit register of a cycle surely opens queue hop. Its
    // closed end is kept with the share of the cycle after.
    function bit surely_open(longint cycle, int hop);
      int slot;
      slot = int'((cycle + 1) % SHARE_HISTORY);
      return cycle >= 0 && share_hist_cycle[slot] == cycle + 1 && reach_low_hist[slot] >= hop;
    endfunction

    // cycles until a rise can complete, counted from the latest step
    function int rise_due();
      int due;
      due = SHARE_RISE + 1;
      if (share_upper.rise > 0) begin
        due = SHARE_RISE - share_upper.rise;
      end
      if (share_lower.rise > 0 && SHARE_RISE - share_lower.rise < due) begin
        due = SHARE_RISE - share_lower.rise;
      end
      return due;
    endfunction
  endclass

  // Deficit round robin of one ringlet, per queue and per round. The bench
  // tells it where runs are taken and frames start, in egress order, and
  // where rounds begin. The round bit is the low bit of the round number,
  // so a queue that sat out two rounds keeps its old deficit.
  class voq_drr_model;
    int round;
    longint deficit[QUEUES];
    bit tag[QUEUES];

    // account of the current round: R, B, E, F and Z
    bit joined[QUEUES];
    longint opened[QUEUES];
    longint charged[QUEUES];
    longint ended[QUEUES];
    longint clamped[QUEUES];
    longint zeroed[QUEUES];
    longint cleared[QUEUES];
    bit clearing[QUEUES];
    int frames[QUEUES];
    longint total[QUEUES];

    function new();
      reset();
    endfunction

    function void reset();
      round = 0;
      for (int q = 0; q < QUEUES; q++) begin
        deficit[q] = 0;
        tag[q] = 0;
        total[q] = 0;
      end
      open_round();
    endfunction

    function void open_round();
      for (int q = 0; q < QUEUES; q++) begin
        joined[q] = 0;
        opened[q] = 0;
        charged[q] = 0;
        ended[q] = 0;
        clamped[q] = 0;
        zeroed[q] = 0;
        cleared[q] = 0;
        clearing[q] = 0;
        frames[q] = 0;
      end
    endfunction

    function void next_round();
      round++;
      open_round();
    endfunction

    // the arbiter's credit flag of a queue that is not in flight
    function bit credited(int q);
      return tag[q] != round[0] || deficit[q] > 0;
    endfunction

    function longint refreshed(int q, int quantum);
      if (tag[q] != round[0]) begin
        return (deficit[q] < 0 ? deficit[q] : 0) + longint'(quantum);
      end
      return deficit[q];
    endfunction

    // a run is taken: refresh with the quantum of the moment and keep the round bit
    function void take(int q, int quantum);
      deficit[q] = refreshed(q, quantum);
      tag[q] = round[0];
      if (!joined[q]) begin
        joined[q] = 1;
        opened[q] = deficit[q];
      end
    endfunction

    function void charge(int q, int length);
      longint d;
      if (clearing[q]) begin
        zeroed[q] += cleared[q];
        clearing[q] = 0;
      end
      d = deficit[q] - length;
      if (d < -longint'(MAX_LENGTH)) begin
        clamped[q] += -longint'(MAX_LENGTH) - d;
        d = -longint'(MAX_LENGTH);
      end
      deficit[q] = d;
      ended[q] = d;
      charged[q] += length;
      total[q] += length;
      frames[q]++;
    endfunction

    // A run that ended on its queue's tail stores 0. The dropped deficit
    // counts in Z only when the queue starts another frame in the round.
    function void clear(int q);
      cleared[q] = deficit[q];
      clearing[q] = 1;
      deficit[q] = 0;
    endfunction

    // B(q, k) = R(q, k) - E(q, k) + F(q, k) - Z(q, k)
    function bit balanced(int q);
      return !joined[q] || charged[q] == opened[q] - ended[q] + clamped[q] - zeroed[q];
    endfunction
  endclass

  // block ownership, queues, counters and registers as seen at the ports
  class voq_model;
    int owner[BLOCKS];
    bit issued[BLOCKS];
    longint pool_time[BLOCKS];
    int handed_out;
    int leaked;
    int pool_count;

    bit station_valid[QUEUES];
    int station_ring[QUEUES];
    int station_hop[QUEUES];
    bit station_pending[QUEUES];
    bit pending_valid[QUEUES];
    int pending_ring[QUEUES];
    int pending_hop[QUEUES];

    voq_fifo fifo[2][QUEUES];
    voq_frame lock[2];
    int lock_index[2];
    int held[2];
    int held_offset[2];
    int queue_held[2][QUEUES];
    int queue_offset[2][QUEUES];
    int pick_slack[2];
    int share_low[2];
    int share_high[2];
    bit limit_writing[2];
    int limit_next[2];
    longint last_check[2];

    // checks taken in their own cycle
    bit exact_checks;
    int check_parity[2];
    longint last_exact[2];
    longint last_loose[2];
    int open_decisions[2];
    int decided_held;
    int decided_queue;
    bit decided_beyond;
    voq_frame waiting[$];
    longint check_cycle[$];
    int counter[COUNTERS];
    int quantum[2];
    int limit[2];
    int control;
    voq_meter_model meter[2];

    longint alloc_cycle[$];
    bit order_reported;

    longint sent_blocks[2];
    longint sent_frames[2];

    function new();
      for (int r = 0; r < 2; r++) begin
        meter[r] = new();
        for (int q = 0; q < QUEUES; q++) begin
          fifo[r][q] = new();
        end
      end
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BLOCKS; b++) begin
        owner[b] = OWN_POOL;
        issued[b] = 0;
        pool_time[b] = 0;
      end
      handed_out = 0;
      leaked = 0;
      pool_count = BLOCKS;
      for (int s = 0; s < QUEUES; s++) begin
        station_valid[s] = 0;
        station_ring[s] = 0;
        station_hop[s] = 0;
        station_pending[s] = 0;
        pending_valid[s] = 0;
        pending_ring[s] = 0;
        pending_hop[s] = 0;
      end
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < QUEUES; q++) begin
          fifo[r][q].item.delete();
        end
        lock[r] = null;
        lock_index[r] = 0;
        held[r] = 0;
        held_offset[r] = 0;
        pick_slack[r] = 0;
        share_low[r] = QUEUES - 1;
        share_high[r] = QUEUES - 1;
        last_exact[r] = -1000;
        last_loose[r] = -1000;
        open_decisions[r] = 0;
        limit_writing[r] = 0;
        limit_next[r] = 0;
        last_check[r] = -1000;
        check_parity[r] = -1;
        for (int q = 0; q < QUEUES; q++) begin
          queue_held[r][q] = 0;
          queue_offset[r][q] = 0;
        end
        quantum[r] = MAX_LENGTH;
        limit[r] = BLOCKS;
        meter[r].reset();
        sent_blocks[r] = 0;
        sent_frames[r] = 0;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] = 0;
      end
      control = 3;
      exact_checks = 0;
      waiting.delete();
      check_cycle.delete();
      alloc_cycle.delete();
      order_reported = 0;
    endfunction

    function void count(int index);
      if (counter[index] < 16'hFFFF) begin
        counter[index]++;
      end
    endfunction

    function int pool_size();
      int n;
      n = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        if (owner[b] == OWN_POOL) begin
          n++;
        end
      end
      return n;
    endfunction

    function int owned(int kind);
      int n;
      n = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        if (owner[b] == kind) begin
          n++;
        end
      end
      return n;
    endfunction

    // who holds a block, for messages
    function string holder(int block);
      case (owner[block])
        OWN_POOL: return "in the pool";
        OWN_CLIENT: return "the client holds it";
        OWN_TRANSMIT: return "the transmitter holds it";
        OWN_LEAKED: return "its chain was dropped for a block out of range";
        default: ;
      endcase
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < QUEUES; q++) begin
          foreach (fifo[r][q].item[i]) begin
            foreach (fifo[r][q].item[i].blocks[k]) begin
              if (fifo[r][q].item[i].blocks[k] == block) begin
                return $sformatf("frame %0d of ringlet %0d queue %0d holds it", fifo[r][q].item[i].id, r, q);
              end
            end
          end
        end
      end
      return "a queue holds it";
    endfunction

    // a block number the design has never handed out
    function bit unknown_block(int block);
      return block >= BLOCKS || block >= handed_out;
    endfunction

    function void to_pool(int block, longint since);
      if (owner[block] != OWN_POOL) begin
        pool_count++;
      end
      owner[block] = OWN_POOL;
      pool_time[block] = since;
    endfunction

    // allocate port
    function bit alloc_accept(longint cycle, bit link, int previous);
      bit bad;
      bad = link && unknown_block(previous);
      if (bad) begin
        count(CNT_ALLOC_BAD);
      end
      alloc_cycle.push_back(cycle);
      return bad;
    endfunction

    function int alloc_response(longint cycle, logic [15:0] data);
      longint requested;
      int block;
      int latency;
      block = data[9:0];
      if (data[15:10] != 0) begin
        fail(cycle, $sformatf("alloc_rsp_data reserved bits set: %h", data));
      end
      if (alloc_cycle.size() == 0) begin
        fail(cycle, $sformatf("alloc_rsp_valid without a request (block %0d)", block));
        return -1;
      end
      requested = alloc_cycle.pop_front();
      latency = int'(cycle - requested);
      if (latency != ALLOC_LATENCY) begin
        fail(cycle, $sformatf("allocate response %0d cycles after its request, %0d expected", latency, ALLOC_LATENCY));
      end
      if (owner[block] != OWN_POOL) begin
        fail(cycle, $sformatf("block %0d handed out while %s", block, holder(block)));
        return block;
      end
      if (!issued[block]) begin
        if (block != handed_out) begin
          fail(cycle, $sformatf("fresh block %0d handed out, the never-used counter stands at %0d", block, handed_out));
        end
        for (int b = 0; b < BLOCKS && !order_reported; b++) begin
          if (issued[b] && owner[b] == OWN_POOL && pool_time[b] + POOL_SETTLE < requested) begin
            fail(cycle, $sformatf("fresh block %0d handed out while freed block %0d waits since cycle %0d", block, b, pool_time[b]));
            order_reported = 1;
          end
        end
        issued[block] = 1;
        handed_out++;
      end
      owner[block] = OWN_CLIENT;
      pool_count--;
      return block;
    endfunction

    // free port
    function void free_accept(longint cycle, logic [15:0] data);
      int block;
      block = int'(data);
      if (unknown_block(block)) begin
        count(CNT_FREE_BAD);
        return;
      end
      if (owner[block] != OWN_TRANSMIT) begin
        fail(cycle, $sformatf("bench frees block %0d that the transmitter does not hold", block));
      end
      to_pool(block, cycle);
    endfunction

    // station table
    function void station_write_start(int station, logic [31:0] value);
      station_pending[station] = 1;
      pending_valid[station] = value[31];
      pending_ring[station] = value[8];
      pending_hop[station] = value[7:0];
    endfunction

    function void station_write_done(int station);
      station_pending[station] = 0;
      station_valid[station] = pending_valid[station];
      station_ring[station] = pending_ring[station];
      station_hop[station] = pending_hop[station];
    endfunction

    function logic [31:0] station_word(int station);
      logic [31:0] w;
      w = '0;
      w[31] = station_valid[station];
      w[8] = station_ring[station][0];
      w[7:0] = station_hop[station][7:0];
      return w;
    endfunction

    function void splice(voq_frame f, longint cycle);
      foreach (f.blocks[i]) begin
        if (owner[f.blocks[i]] == OWN_CLIENT) begin
          // a splice waits for a free slot, so it sets no order
          to_pool(f.blocks[i], cycle + 1000000);
        end
      end
    endfunction

    function void place(voq_frame f, int ring, int hop);
      fifo[ring][hop].item.push_back(f);
    endfunction

    function void hold(int ring, int hop, int blocks);
      held[ring] += blocks;
      queue_held[ring][hop] += blocks;
    endfunction

    // Ringlet limit first, then the queue's share while the limit is below
    // 1,024. The share bound is the limit for a queue at or below the reach
    // limit and half of it, rounded down, for a queue beyond.
    function int limit_fate(int value, bit beyond, int held_ring, int held_queue, int blocks);
      if (held_ring + blocks > value) begin
        return FATE_DROP_LIMIT;
      end
      if (value < BLOCKS && held_ring + held_queue + blocks > (beyond ? value / 2 : value)) begin
        return FATE_DROP_SHARE;
      end
      return FATE_ENQUEUE;
    endfunction

    // The limit stage counts a pick when its command is registered, which
    // the bench sees only at the pins, and it compares the hop with the
    // share reach limit of the cycle before its decision. Up to pick_slack
    // more blocks of the ringlet may be counted as picked by the time of
    // the check, and the share reach limit may lie anywhere from share_low
    // to share_high, so the outcome is taken at every end of those ranges.
    function int limit_check(longint cycle, int ring, int hop, int blocks);
      int high_ring;
      int high_queue;
      int low_ring;
      int low_queue;
      bit beyond;
      int fate;
      high_ring = held[ring] - held_offset[ring];
      high_queue = queue_held[ring][hop] - queue_offset[ring][hop];
      low_ring = high_ring - (pick_slack[ring] < high_ring ? pick_slack[ring] : high_ring);
      low_queue = high_queue - (pick_slack[ring] < high_queue ? pick_slack[ring] : high_queue);
      last_check[ring] = cycle;
      beyond = hop > share_high[ring];
      fate = limit_fate(limit[ring], beyond, high_ring, high_queue, blocks);
      if (limit_writing[ring] && limit_fate(limit_next[ring], beyond, high_ring, high_queue, blocks) != fate) begin
        fail(cycle, $sformatf("bench sent a descriptor for ringlet %0d whose limit check depends on a BLOCK_LIMIT write in flight", ring));
      end
      if (hop > share_low[ring] && hop <= share_high[ring] && limit_fate(limit[ring], 1, high_ring, high_queue, blocks) != fate) begin
        fail(cycle, $sformatf("bench sent a descriptor for ringlet %0d queue %0d whose share depends on a share reach limit from %0d to %0d", ring, hop, share_low[ring], share_high[ring]));
      end
      if (limit_fate(limit[ring], beyond, low_ring, low_queue, blocks) != fate) begin
        fail(cycle, $sformatf("bench sent a descriptor for ringlet %0d queue %0d whose limit check depends on %0d picks in flight (held %0d, queue %0d, limit %0d)",
            ring, hop, pick_slack[ring], high_ring, high_queue, limit[ring]));
      end
      decided_held = high_ring;
      decided_queue = high_queue;
      decided_beyond = beyond;
      return fate;
    endfunction

    // descriptor intake in the order of its checks
    function int desc_accept(longint cycle, voq_frame f);
      logic [63:0] w;
      int first;
      int last;
      int length;
      int station;
      int blocks;
      bit usable;
      bit other_usable;
      int ring;
      int hop;
      w = f.word();
      length = w[13:0];
      first = w[23:14];
      last = w[33:24];
      station = w[41:34];
      blocks = blocks_of(length);
      f.accepted = cycle;
      if (unknown_block(first) || unknown_block(last)) begin
        count(CNT_DROP_BLOCK);
        foreach (f.blocks[i]) begin
          if (owner[f.blocks[i]] == OWN_CLIENT) begin
            owner[f.blocks[i]] = OWN_LEAKED;
            leaked++;
          end
        end
        f.fate = FATE_DROP_BLOCK;
        return f.fate;
      end
      if (length < MIN_LENGTH || length > MAX_LENGTH) begin
        count(CNT_DROP_LENGTH);
        splice(f, cycle);
        f.fate = FATE_DROP_LENGTH;
        return f.fate;
      end
      usable = station_valid[station] && station_hop[station] != 0;
      ring = station_ring[station];
      hop = station_hop[station];
      if (station_pending[station]) begin
        other_usable = pending_valid[station] && pending_hop[station] != 0;
        if (other_usable != usable) begin
          fail(cycle, "bench sent a descriptor whose drop depends on a station write in flight");
        end
        if (usable && (pending_ring[station] != ring || pending_hop[station] != hop)) begin
          f.ambiguous = 1;
          f.alt_ring = pending_ring[station];
          f.alt_hop = pending_hop[station];
        end
      end
      if (!usable) begin
        count(CNT_DROP_STATION);
        splice(f, cycle);
        f.fate = FATE_DROP_STATION;
        return f.fate;
      end
      if (f.ambiguous && (limit[ring] < BLOCKS || limit[f.alt_ring] < BLOCKS)) begin
        fail(cycle, "bench sent a descriptor whose limit check depends on a station write in flight");
      end
      f.ring = ring;
      f.hop = hop;
      if (f.blocks.size() != blocks) begin
        fail(cycle, "bench sent a descriptor whose length does not match its chain");
      end
      if (f.ambiguous) begin
        enqueue(f);
        place(f, f.alt_ring, f.alt_hop);
        return f.fate;
      end

      // A descriptor transferred at edge T is checked in the first read
      // cycle of its ringlet from T + 5 on, when nothing waits before it.
      // Exact checks follow each other at most one per read cycle, and
      // never behind a check that the model took early.
      if (exact_checks) begin
        longint due;
        due = (cycle + 5) % 2 == check_parity[ring] ? cycle + 5 : cycle + 6;
        if (check_parity[ring] < 0 || cycle - last_loose[ring] < 16 || due <= last_exact[ring] + 6) begin
          fail(cycle, $sformatf("bench asked for an exact limit check on ringlet %0d without its phase or behind a check in flight", ring));
        end
        last_check[ring] = due;
        last_exact[ring] = cycle;
        waiting.push_back(f);
        check_cycle.push_back(due);
        f.fate = FATE_WAITING;
        return f.fate;
      end
      foreach (waiting[i]) begin
        if (waiting[i].ring == ring) begin
          fail(cycle, $sformatf("bench sent a descriptor for ringlet %0d checked at once behind an exact check", ring));
          break;
        end
      end
      last_loose[ring] = cycle;
      decide(cycle, f, limit_check(cycle, f.ring, f.hop, blocks));
      return f.fate;
    endfunction

    function void enqueue(voq_frame f);
      foreach (f.blocks[i]) begin
        owner[f.blocks[i]] = OWN_QUEUE;
      end
      f.fate = FATE_ENQUEUE;
      place(f, f.ring, f.hop);
    endfunction

    function void decide(longint cycle, voq_frame f, int fate);
      f.decided = cycle;
      f.held_ring = decided_held;
      f.held_queue = decided_queue;
      f.beyond = decided_beyond;
      if (fate == FATE_ENQUEUE) begin
        enqueue(f);
        hold(f.ring, f.hop, f.count);
        count(f.ring == 0 ? CNT_ENQUEUE0 : CNT_ENQUEUE1);
        return;
      end
      f.fate = fate;
      count(fate == FATE_DROP_LIMIT ? (f.ring == 0 ? CNT_DROP_LIMIT0 : CNT_DROP_LIMIT1) : (f.ring == 0 ? CNT_DROP_SHARE0 : CNT_DROP_SHARE1));
      splice(f, cycle);
    endfunction

    // Decide a waiting check once every pick registered by its cycle has
    // been seen at the pins, and none later. The hop is compared with the
    // share reach limit of the cycle before.
    function void take_checks(longint cycle);
      voq_frame f;
      while (waiting.size() > 0 && check_cycle[0] <= cycle) begin
        if (check_cycle[0] < cycle) begin
          fail(cycle, "exact limit check decided late");
        end
        f = waiting.pop_front();
        void'(check_cycle.pop_front());
        pick_slack[f.ring] = 0;
        meter[f.ring].share_at(cycle - 1, share_low[f.ring], share_high[f.ring]);
        if (f.hop > share_high[f.ring] && meter[f.ring].surely_open(cycle - 2, f.hop)) begin
          open_decisions[f.ring]++;
        end
        decide(cycle, f, limit_check(cycle, f.ring, f.hop, f.count));
      end
    endfunction

    // an ambiguous frame settles on one of its two queues
    function void settle(voq_frame f, int ring, int hop);
      voq_fifo other;
      if (f.ring == ring && f.hop == hop) begin
        other = fifo[f.alt_ring][f.alt_hop];
      end else begin
        other = fifo[f.ring][f.hop];
      end
      foreach (other.item[i]) begin
        if (other.item[i] == f) begin
          other.item.delete(i);
          break;
        end
      end
      f.ambiguous = 0;
      f.ring = ring;
      f.hop = hop;
      hold(ring, hop, f.count);
      count(ring == 0 ? CNT_ENQUEUE0 : CNT_ENQUEUE1);
    endfunction

    // skip heads that went to their other queue
    function voq_frame head(int ring, int hop, int block);
      voq_frame f;
      while (fifo[ring][hop].item.size() > 0) begin
        f = fifo[ring][hop].item[0];
        if (f.ambiguous && f.blocks[0] != block) begin
          if (f.ring == ring && f.hop == hop) begin
            settle(f, f.alt_ring, f.alt_hop);
          end else begin
            settle(f, f.ring, f.hop);
          end
        end else begin
          return f;
        end
      end
      return null;
    endfunction

    // one egress command transferred on ringlet r
    function void egress(int r, longint cycle, logic [47:0] data);
      int block;
      int hop;
      int length;
      bit start;
      bit finish;
      voq_frame f;
      block = data[9:0];
      hop = data[17:10];
      length = data[31:18];
      start = data[32];
      finish = data[33];
      if (data[47:34] != 0) begin
        fail(cycle, $sformatf("ringlet %0d egress reserved bits set: %h", r, data));
      end
      if (lock[r] == null) begin
        if (!start) begin
          fail(cycle, $sformatf("ringlet %0d block %0d without a frame start", r, block));
          return;
        end
        f = head(r, hop, block);
        if (f == null) begin
          fail(cycle, $sformatf("ringlet %0d frame start of block %0d from empty queue %0d", r, block, hop));
          return;
        end
        if (f.blocks[0] != block) begin
          fail(cycle, $sformatf("ringlet %0d queue %0d sent block %0d, frame %0d starts at block %0d", r, hop, block, f.id, f.blocks[0]));
          return;
        end
        if (f.ambiguous) begin
          settle(f, r, hop);
        end
        void'(fifo[r][hop].item.pop_front());
        f.sent = cycle;
        count(r == 0 ? CNT_FRAMES0 : CNT_FRAMES1);
        sent_frames[r]++;
        lock[r] = f;
        lock_index[r] = 0;
      end else begin
        f = lock[r];
        if (start) begin
          fail(cycle, $sformatf("ringlet %0d frame start of block %0d interleaves frame %0d", r, block, f.id));
        end
        if (hop != f.hop) begin
          fail(cycle, $sformatf("ringlet %0d block %0d on queue %0d inside frame %0d of queue %0d", r, block, hop, f.id, f.hop));
        end
        if (block != f.blocks[lock_index[r]]) begin
          fail(cycle, $sformatf("ringlet %0d frame %0d block %0d sent, %0d expected", r, f.id, block, f.blocks[lock_index[r]]));
        end
      end
      if (length != f.length) begin
        fail(cycle, $sformatf("ringlet %0d block %0d length %0d, frame %0d has %0d", r, block, length, f.id, f.length));
      end
      if (finish != (lock_index[r] == f.count - 1)) begin
        fail(cycle, $sformatf("ringlet %0d block %0d end flag %0d at block %0d of %0d", r, block, finish, lock_index[r] + 1, f.count));
      end
      if (owner[block] != OWN_QUEUE) begin
        fail(cycle, $sformatf("ringlet %0d sends block %0d while %s", r, block, holder(block)));
      end
      owner[block] = OWN_TRANSMIT;
      sent_blocks[r]++;
      lock_index[r]++;
      if (lock_index[r] >= f.count) begin
        lock[r] = null;
        lock_index[r] = 0;
      end
    endfunction

    // A block counts as picked once its command is registered, which the
    // bench first sees when the command is presented at the pins.
    function void pick(int r, int hop);
      held[r]--;
      queue_held[r][hop]--;
    endfunction

    function void choke_update(int r, longint cycle, logic [31:0] word);
      if (meter[r].update(cycle, word)) begin
        count(r == 0 ? CNT_CHOKE_BAD0 : CNT_CHOKE_BAD1);
      end
    endfunction

    function int backlog(int r, int hop);
      return fifo[r][hop].item.size();
    endfunction

    function int queued_frames(int r);
      int n;
      n = 0;
      for (int q = 0; q < QUEUES; q++) begin
        n += fifo[r][q].item.size();
      end
      return n;
    endfunction

    // nonempty queues of ringlet r, lowest and highest hop
    function void backlog_span(int r, output int low, output int high);
      low = QUEUES;
      high = -1;
      for (int q = 0; q < QUEUES; q++) begin
        if (fifo[r][q].item.size() > 0) begin
          if (q < low) begin
            low = q;
          end
          high = q;
        end
      end
    endfunction

    function bit idle();
      return queued_frames(0) == 0 && queued_frames(1) == 0 && lock[0] == null && lock[1] == null;
    endfunction

    // register contents that a read in a quiet period must return
    function bit expect_read(int address, output logic [31:0] value, output longint tolerance);
      int index;
      tolerance = 0;
      value = '0;
      if (address == 12'h000) begin
        value = 32'h564F5101;
      end else if (address == 12'h001) begin
        value = control;
      end else if (address == 12'h002) begin
        value = 1;
      end else if (address == 12'h003) begin
        value = handed_out;
      end else if (address == 12'h004 || address == 12'h005) begin
        value = quantum[address - 12'h004];
      end else if (address == 12'h006 || address == 12'h007) begin
        value = limit[address - 12'h006];
      end else if (address == 12'h008 || address == 12'h009) begin
        value = held[address - 12'h008] - held_offset[address - 12'h008];
      end else if (address == 12'h00A || address == 12'h00B) begin
        value = meter[address - 12'h00A].reach();
      end else if (address >= 12'h010 && address < 12'h010 + COUNTERS) begin
        value = counter[address - 12'h010];
      end else if (address >= 12'h100 && address < 12'h200) begin
        value = station_word(address - 12'h100);
      end else if (address >= 12'h200 && address < 12'h240) begin
        index = address[3:0];
        if (index < CHOKE_POINTS) begin
          voq_meter_model m;
          m = meter[address[5]];
          if (address[4] == 0) begin
            value[31] = m.valid[index];
            value[23:16] = m.position[index];
            value[15:0] = m.rate[index];
          end else begin
            value = 32'(m.bucket[index]);
            tolerance = longint'(m.rate_high[index]) * 48 + 1;
            if (m.uncertain[index]) begin
              tolerance = CAP_UNITS - FLOOR_UNITS;
            end
          end
        end
      end
      return 1;
    endfunction
  endclass

endpackage
