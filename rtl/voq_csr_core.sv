// Register port, core half

module voq_csr_core
  import voq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_core,
  input  logic                        core_ready,

  input  logic                        request,
  input  logic                        request_we,
  input  logic [11:0]                 request_addr,
  input  logic [31:0]                 request_wdata,
  output logic                        acknowledge,
  output logic [31:0]                 response_data,

  output logic [1:0]                  ring_enable,
  output logic [1:0][QUANTUM_BITS-1:0] quantum,
  output logic [1:0][COUNT_BITS-1:0]  block_limit,

  output logic                        st_req,
  output logic                        st_we,
  output logic [HOP_BITS-1:0]         st_addr,
  output logic [31:0]                 st_wdata,
  input  logic                        st_ack,
  input  logic [31:0]                 st_rdata,

  output logic [1:0]                  mt_rd_req,
  output logic [4:0]                  mt_rd_addr,
  input  logic [1:0][31:0]            mt_rd_data,

  input  logic                        drop_block,
  input  logic                        drop_length,
  input  logic                        drop_station,
  input  logic [1:0]                  drop_limit,
  input  logic [1:0]                  drop_share,
  input  logic                        free_bad,
  input  logic                        alloc_bad,
  input  logic [1:0]                  choke_bad,
  input  logic [1:0]                  enqueue_frame,
  input  logic [1:0]                  pick_frame,

  input  logic [1:0][COUNT_BITS-1:0]  held,
  input  logic [COUNT_BITS-1:0]       handed_out,
  input  logic [1:0][HOP_BITS-1:0]    reach
);

  localparam logic [31:0] IDENTIFICATION = 32'h564F_5101;
  localparam int COUNTERS = 15;
  localparam int COUNTER_BITS = 16;
  localparam logic [QUANTUM_BITS-1:0] QUANTUM_MIN = QUANTUM_BITS'(MAX_LENGTH);
  localparam logic [COUNT_BITS-1:0] BLOCK_LIMIT_RESET = COUNT_BITS'(BLOCKS);

  // register offsets
  localparam logic [4:0] CONTROL = 5'h01;
  localparam logic [4:0] QUANTUM0 = 5'h04;
  localparam logic [4:0] BLOCK_LIMIT0 = 5'h06;

  logic                               request_seen;
  logic                               start;
  logic                               station_access;
  logic                               meter_access;
  logic                               register_access;
  logic                               register_write;
  logic                               busy;
  logic                               abandoned;
  logic                               meter_pending;
  logic                               meter_select;
  logic                               complete;
  logic [31:0]                        register_word;
  logic [COUNTERS-1:0]                events;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0] counter;

  // The synchronizer resets to busy like its partner on the register side.
  voq_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     (request),
    .q     (request_seen)
  );

  // decode an access once the sweep is done
  assign start = request_seen && core_ready && !busy && !acknowledge;
  assign station_access = request_addr[11:8] == 4'h1;
  assign meter_access = request_addr[11:6] == 6'b001000 && !request_we;
  assign register_access = !station_access && !meter_access;
  assign register_write = start && request_we && request_addr[11:5] == '0;

  // station table access through the intake
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      st_req <= 1'b0;
    else
      st_req <= start && station_access;

  always_ff @(posedge clk)
    if (start) begin
      st_we <= request_we;
      st_addr <= request_addr[HOP_BITS-1:0];
      st_wdata <= request_wdata;
      mt_rd_addr <= request_addr[4:0];
      meter_select <= request_addr[5];
    end

  // meter readback, data one cycle after the request
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core) begin
      mt_rd_req <= 2'b00;
      meter_pending <= 1'b0;
    end else begin
      mt_rd_req[0] <= start && meter_access && !request_addr[5];
      mt_rd_req[1] <= start && meter_access && request_addr[5];
      meter_pending <= |mt_rd_req;
    end

  assign complete = busy && (st_ack || meter_pending);

  // Finish a table or meter access even when the request falls meanwhile, but do not
  // acknowledge it, so that a later request never takes its answer.
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
    end else if (start) begin
      busy <= !register_access;
      abandoned <= 1'b0;
    end else if (complete) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
    end else if (busy && !request_seen) begin
      abandoned <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      acknowledge <= 1'b0;
    else if (start && register_access)
      acknowledge <= 1'b1;
    else if (complete)
      acknowledge <= request_seen && !abandoned;
    else if (!request_seen)
      acknowledge <= 1'b0;

  // The answer register has no reset, so that a core reset never changes it while the
  // register side takes it.
  always_ff @(posedge clk)
    if (start && register_access)
      response_data <= register_word;
    else if (busy && st_ack)
      response_data <= st_rdata;
    else if (busy && meter_pending)
      response_data <= mt_rd_data[meter_select];

  // control registers
  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      ring_enable <= 2'b11;
    else if (register_write && request_addr[4:0] == CONTROL)
      ring_enable <= request_wdata[1:0];

  for (genvar ring = 0; ring < 2; ring++) begin : g_ringlet
    logic [QUANTUM_BITS-1:0] written;

    // raise a quantum below one maximum frame
    assign written = request_wdata[QUANTUM_BITS-1:0];

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        quantum[ring] <= QUANTUM_MIN;
      else if (register_write && request_addr[4:0] == QUANTUM0 + 5'(ring))
        quantum[ring] <= written < QUANTUM_MIN ? QUANTUM_MIN : written;

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        block_limit[ring] <= BLOCK_LIMIT_RESET;
      else if (register_write && request_addr[4:0] == BLOCK_LIMIT0 + 5'(ring))
        block_limit[ring] <= request_wdata[COUNT_BITS-1:0];
  end

  // event counters, saturating, cleared by a write
  assign events = {drop_share, pick_frame, enqueue_frame, choke_bad, alloc_bad, free_bad, drop_limit, drop_station, drop_length, drop_block};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;

    assign clear = register_write && request_addr[4:0] == 5'(16 + index);

    always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        counter[index] <= '0;
      else if (clear)
        counter[index] <= COUNTER_BITS'(events[index]);
      else if (events[index] && counter[index] != '1)
        counter[index] <= counter[index] + 1'b1;
  end

  // register read
  always_comb begin
    register_word = '0;
    if (request_addr[11:5] == '0) begin
      case (request_addr[4:0])
        5'h00: register_word = IDENTIFICATION;
        5'h01: register_word = 32'(ring_enable);
        5'h02: register_word = 32'(core_ready);
        5'h03: register_word = 32'(handed_out);
        5'h04: register_word = 32'(quantum[0]);
        5'h05: register_word = 32'(quantum[1]);
        5'h06: register_word = 32'(block_limit[0]);
        5'h07: register_word = 32'(block_limit[1]);
        5'h08: register_word = 32'(held[0]);
        5'h09: register_word = 32'(held[1]);
        5'h0A: register_word = 32'(reach[0]);
        5'h0B: register_word = 32'(reach[1]);
        default: register_word = '0;
      endcase
      for (int index = 0; index < COUNTERS; index++)
        if (request_addr[4:0] == 5'(16 + index))
          register_word = 32'(counter[index]);
    end
  end

endmodule
