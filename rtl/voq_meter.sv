// Choke-point rate meter

module voq_meter
  import voq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_core,
  input  logic                    scan_en,
  input  logic                    choke_ready,

  input  logic                    choke_valid,
  input  logic [CHOKE_WORD_BITS-1:0] choke_data,

  input  logic                    debit_valid,
  input  logic [HOP_BITS-1:0]     debit_hop,
  input  logic [LENGTH_BITS-1:0]  debit_length,

  output logic [HOP_BITS-1:0]     reach,
  output logic                    choke_bad,

  input  logic                    mt_rd_req,
  input  logic [4:0]              mt_rd_addr,
  output logic [31:0]             mt_rd_data
);

  // update word
  localparam int OPERATION_BIT = 31;
  localparam int INDEX_LSB = 24;
  localparam int POSITION_LSB = 16;

  localparam int PAIRS = CHOKE_POINTS * (CHOKE_POINTS - 1) / 2;

  // bucket limits in bytes scaled by the fraction
  localparam logic signed [BUCKET_BITS-1:0] CAP = BUCKET_BITS'(BUCKET_CAP * (2 ** FRACTION_BITS));
  localparam logic signed [BUCKET_BITS-1:0] FLOOR = BUCKET_BITS'(BUCKET_FLOOR * (2 ** FRACTION_BITS));

  // bit of the pair (first, second) in the order register, first < second
  function automatic int pair_index(int first, int second);
    return first * CHOKE_POINTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // update pin register
  logic                           update_valid;
  logic                           update_set;
  logic [CHOKE_BITS-1:0]          update_index;
  logic [HOP_BITS-1:0]            update_position;
  logic [RATE_BITS-1:0]           update_rate;
  logic                           update_known;
  logic                           update_stop;
  logic                           order_write;
  logic                           order_clk;

  // debit shared by every bucket
  logic signed [BUCKET_BITS-1:0]  amount;
  logic signed [BUCKET_BITS-1:0]  top;

  // choke points
  logic [CHOKE_POINTS-1:0]        valid;
  logic [CHOKE_POINTS-1:0][HOP_BITS-1:0] position;
  logic [CHOKE_POINTS-1:0][RATE_BITS-1:0] rate;
  logic signed [BUCKET_BITS-1:0]  bucket [CHOKE_POINTS];
  logic [CHOKE_POINTS-1:0]        below;
  logic [CHOKE_POINTS-1:0]        not_above;
  logic [PAIRS-1:0]               order;
  logic [CHOKE_POINTS-1:0]        blocking;
  logic [CHOKE_POINTS-1:0]        winner;
  logic [HOP_BITS-1:0]            nearest;
  logic [HOP_BITS-1:0]            reach_next;

  // readback
  logic [CHOKE_BITS-1:0]          read_index;
  logic [31:0]                    read_word;
  logic                           read_clk;

  // register the update at the pins when it is transferred
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      update_valid <= 1'b0;
    else
      update_valid <= choke_valid && choke_ready;

  always_ff @(posedge clk) begin
    update_set <= choke_data[OPERATION_BIT];
    update_index <= choke_data[INDEX_LSB +: CHOKE_BITS];
    update_position <= choke_data[POSITION_LSB +: HOP_BITS];
    update_rate <= choke_data[RATE_BITS-1:0];
  end

  assign update_known = {1'b0, update_index} < (CHOKE_BITS + 1)'(CHOKE_POINTS);
  assign update_stop = update_rate == '0;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      choke_bad <= 1'b0;
    else
      choke_bad <= update_valid && !update_known;

  // scale the frame length of a debit
  assign amount = BUCKET_BITS'({debit_length, FRACTION_BITS'(0)});
  assign top = CAP - amount;

  for (genvar point = 0; point < CHOKE_POINTS; point++) begin : g_point
    logic                          target;
    logic                          load;
    logic                          keep;
    logic                          setting_clk;
    logic                          bucket_clk;
    logic                          hit;
    logic                          full;
    logic                          low;
    logic signed [BUCKET_BITS-1:0] gain;
    logic signed [BUCKET_BITS-1:0] spend;
    logic signed [BUCKET_BITS-1:0] bucket_run;
    logic signed [BUCKET_BITS-1:0] bucket_next;
    logic [HOP_BITS-1:0]           stored_position;
    logic [RATE_BITS-1:0]          stored_rate;
    logic signed [BUCKET_BITS-1:0] stored_bucket;

    assign target = update_valid && update_index == CHOKE_BITS'(point);
    // Every set loads the bucket. A set of a valid point at its own position keeps the bucket,
    // so that a rate change leaves an open point open. With rate 0 it keeps only a debt, so
    // that the point closes at once and a debt is still repaid.
    assign load = target && update_set;
    assign keep = valid[point] && not_above[point] && !below[point];

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        valid[point] <= 1'b0;
      else if (target)
        valid[point] <= update_set;

    // position and rate change only on a set
    voq_clock_gate u_setting_gate (
      .clk       (clk),
      .enable    (target && update_set),
      .scan_en   (scan_en),
      .gated_clk (setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n_core)
      if (!rst_n_core) begin
        stored_position <= '0;
        stored_rate <= '0;
      end else begin
        stored_position <= update_position;
        stored_rate <= update_rate;
      end

    assign position[point] = stored_position;
    assign rate[point] = stored_rate;

    // Add the rate and take the debit in parallel, then pick the saturated result, so that
    // only one carry chain lies between the bucket and its next value.
    assign hit = debit_valid && position[point] < debit_hop;
    assign gain = bucket[point] + BUCKET_BITS'(rate[point]);
    assign spend = bucket[point] + BUCKET_BITS'(rate[point]) - amount;
    assign full = gain >= CAP;
    assign low = spend < FLOOR;

    always_comb
      if (full && hit)
        bucket_run = top;
      else if (full)
        bucket_run = CAP;
      else if (hit && low)
        bucket_run = FLOOR;
      else if (hit)
        bucket_run = spend;
      else
        bucket_run = gain;

    always_comb
      if (load && keep && (bucket_run[BUCKET_BITS-1] || !update_stop))
        bucket_next = bucket_run;
      else if (load)
        bucket_next = '0;
      else
        bucket_next = bucket_run;

    // the bucket runs while its point is valid
    voq_clock_gate u_bucket_gate (
      .clk       (clk),
      .enable    (valid[point] || load),
      .scan_en   (scan_en),
      .gated_clk (bucket_clk)
    );

    always_ff @(posedge bucket_clk or negedge rst_n_core)
      if (!rst_n_core)
        stored_bucket <= '0;
      else
        stored_bucket <= bucket_next;

    assign bucket[point] = stored_bucket;

    // compare the new position with this one for the order register
    assign below[point] = position[point] < update_position;
    assign not_above[point] = position[point] <= update_position;

    assign blocking[point] = valid[point] && (bucket[point][BUCKET_BITS-1] || bucket[point] == '0);
  end

  // Keep the order of every pair of positions in a register, written when a position is set,
  // so that the reach limit needs no magnitude compare after the buckets.
  assign order_write = update_valid && update_set && update_known;

  voq_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (order_write),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  for (genvar first = 0; first < CHOKE_POINTS; first++) begin : g_first
    for (genvar second = first + 1; second < CHOKE_POINTS; second++) begin : g_second
      always_ff @(posedge order_clk or negedge rst_n_core)
        if (!rst_n_core)
          order[pair_index(first, second)] <= 1'b1;
        else if (update_index == CHOKE_BITS'(first))
          order[pair_index(first, second)] <= !below[second];
        else if (update_index == CHOKE_BITS'(second))
          order[pair_index(first, second)] <= not_above[first];
    end
  end

  // find the blocking point that no other blocking point precedes
  for (genvar point = 0; point < CHOKE_POINTS; point++) begin : g_winner
    logic [CHOKE_POINTS-1:0] ahead;

    for (genvar other = 0; other < CHOKE_POINTS; other++) begin : g_other
      if (other == point) begin : g_self
        assign ahead[other] = 1'b1;
      end else if (point < other) begin : g_later
        assign ahead[other] = !blocking[other] || order[pair_index(point, other)];
      end else begin : g_earlier
        assign ahead[other] = !blocking[other] || !order[pair_index(other, point)];
      end
    end

    assign winner[point] = blocking[point] && &ahead;
  end

  always_comb begin
    nearest = '0;
    for (int point = 0; point < CHOKE_POINTS; point++)
      nearest = nearest | (position[point] & {HOP_BITS{winner[point]}});
  end

  assign reach_next = |blocking ? nearest : '1;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      reach <= '1;
    else
      reach <= reach_next;

  // readback of settings and buckets
  assign read_index = mt_rd_addr[CHOKE_BITS-1:0];

  always_comb begin
    read_word = '0;
    for (int point = 0; point < CHOKE_POINTS; point++)
      if (read_index == CHOKE_BITS'(point) && mt_rd_addr[4])
        read_word = 32'(bucket[point]);
      else if (read_index == CHOKE_BITS'(point))
        read_word = {valid[point], 7'b0, position[point], rate[point]};
  end

  voq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (mt_rd_req),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n_core)
    if (!rst_n_core)
      mt_rd_data <= '0;
    else
      mt_rd_data <= read_word;

endmodule
