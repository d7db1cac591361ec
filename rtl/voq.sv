// VOQ add-queue scheduler

module voq
  import voq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,

  input  logic                       desc_valid,
  input  logic [DESC_BITS-1:0]       desc_data,
  output logic                       desc_ready,

  input  logic                       alloc_req_valid,
  input  logic [15:0]                alloc_req_data,
  output logic                       alloc_req_ready,
  output logic                       alloc_rsp_valid,
  output logic [15:0]                alloc_rsp_data,

  input  logic                       free_valid,
  input  logic [15:0]                free_data,
  output logic                       free_ready,

  output logic                       r0_egr_valid,
  output logic [EGRESS_BITS-1:0]     r0_egr_data,
  input  logic                       r0_egr_ready,

  output logic                       r1_egr_valid,
  output logic [EGRESS_BITS-1:0]     r1_egr_data,
  input  logic                       r1_egr_ready,

  input  logic                       r0_choke_valid,
  input  logic [CHOKE_WORD_BITS-1:0] r0_choke_data,
  output logic                       r0_choke_ready,
  input  logic                       r1_choke_valid,
  input  logic [CHOKE_WORD_BITS-1:0] r1_choke_data,
  output logic                       r1_choke_ready,

  input  logic                       csr_req,
  input  logic                       csr_we,
  input  logic [11:0]                csr_addr,
  input  logic [31:0]                csr_wdata,
  output logic                       csr_ack,
  output logic [31:0]                csr_rdata,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // core reset and slot phase
  logic rst_n_core;
  logic phase;
  logic gate_open;

  voq_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_core)
  );

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // The meters take choke updates from the first cycle after the core reset,
  // the sweep included, which does not touch them.
  logic choke_ready;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      choke_ready <= 1'b0;
    end else begin
      choke_ready <= 1'b1;
    end
  end

  assign r0_choke_ready = choke_ready;
  assign r1_choke_ready = choke_ready;

  // Open the clock gates while the core reset is asserted. A reset that is
  // low from power-up has no falling edge, so a simulator applies it to a flop
  // only at a clock edge, and a gated flop otherwise keeps its start value.
  assign gate_open = scan_en || !rst_n_core;

  // chains are stitched after placement
  assign scan_out = '0;

  // intake and linked-list manager
  logic [1:0]                          enq_valid;
  logic [1:0][HOP_BITS-1:0]            enq_hop;
  logic [1:0][BLOCK_BITS-1:0]          enq_first;
  logic [1:0][BLOCK_BITS-1:0]          enq_last;
  logic [1:0][LENGTH_BITS-1:0]         enq_length;
  logic [1:0][FRAME_BLOCK_BITS-1:0]    enq_count;
  logic [1:0]                          enq_ready;
  logic                                splice_valid;
  logic [BLOCK_BITS-1:0]               splice_first;
  logic [BLOCK_BITS-1:0]               splice_last;
  logic                                splice_ready;
  logic [COUNT_BITS-1:0]               handed_out;
  logic [1:0]                          pick_block;
  logic [1:0]                          pick_frame;
  logic [1:0][COUNT_BITS-1:0]          block_limit;
  logic [1:0][COUNT_BITS-1:0]          held;
  logic                                sweep_active;
  logic [HOP_BITS-1:0]                 sweep_addr;
  logic                                core_ready;

  // register port to the units
  logic                                st_req;
  logic                                st_we;
  logic [HOP_BITS-1:0]                 st_addr;
  logic [31:0]                         st_wdata;
  logic                                st_ack;
  logic [31:0]                         st_rdata;
  logic [1:0]                          mt_rd_req;
  logic [4:0]                          mt_rd_addr;
  logic [1:0][31:0]                    mt_rd_data;
  logic [1:0]                          ring_enable;
  logic [1:0][QUANTUM_BITS-1:0]        quantum;

  // events for the counters
  logic                                drop_block;
  logic                                drop_length;
  logic                                drop_station;
  logic [1:0]                          drop_limit;
  logic [1:0]                          drop_share;
  logic                                free_bad;
  logic                                alloc_bad;
  logic [1:0]                          choke_bad;
  logic [1:0]                          enqueue_frame;

  // meters to schedulers
  logic [1:0][HOP_BITS-1:0]            reach;
  logic [1:0]                          debit_valid;
  logic [1:0][HOP_BITS-1:0]            debit_hop;
  logic [1:0][LENGTH_BITS-1:0]         debit_length;

  // link manager to schedulers
  logic [1:0]                          slot_take;
  logic [1:0]                          slot_next;
  logic [1:0]                          slot_pause;
  logic [1:0][HOP_BITS-1:0]            cand_queue;
  logic [1:0][HOP_BITS-1:0]            query_queue;
  logic [1:0]                          query_nonempty;
  logic [1:0]                          commit_valid;
  logic [1:0][HOP_BITS-1:0]            commit_queue;
  logic [1:0]                          run_active;
  logic [1:0]                          run_valid;
  logic [1:0][BLOCK_BITS-1:0]          run_block;
  logic [1:0]                          run_start;
  logic [1:0]                          run_end;
  logic [1:0]                          run_tail;
  logic [1:0][LENGTH_BITS-1:0]         run_length;
  logic [1:0]                          run_empty;

  // limit stages to schedulers
  logic [1:0]                          limit_read;
  logic [1:0][HOP_BITS-1:0]            limit_queue;
  logic [1:0][COUNT_BITS-1:0]          limit_count;
  logic [1:0]                          limit_add;
  logic [1:0][HOP_BITS-1:0]            add_queue;
  logic [1:0][FRAME_BLOCK_BITS-1:0]    add_blocks;

  voq_intake u_intake (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .phase         (phase),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .enq_valid     (enq_valid),
    .enq_hop       (enq_hop),
    .enq_first     (enq_first),
    .enq_last      (enq_last),
    .enq_length    (enq_length),
    .enq_count     (enq_count),
    .enq_ready     (enq_ready),
    .splice_valid  (splice_valid),
    .splice_first  (splice_first),
    .splice_last   (splice_last),
    .splice_ready  (splice_ready),
    .handed_out    (handed_out),
    .pick_block    (pick_block),
    .block_limit   (block_limit),
    .reach         (reach),
    .held          (held),
    .limit_read    (limit_read),
    .limit_queue   (limit_queue),
    .limit_count   (limit_count),
    .limit_add     (limit_add),
    .add_queue     (add_queue),
    .add_blocks    (add_blocks),
    .sweep_active  (sweep_active),
    .sweep_addr    (sweep_addr),
    .core_ready    (core_ready),
    .st_req        (st_req),
    .st_we         (st_we),
    .st_addr       (st_addr),
    .st_wdata      (st_wdata),
    .st_ack        (st_ack),
    .st_rdata      (st_rdata),
    .drop_block    (drop_block),
    .drop_length   (drop_length),
    .drop_station  (drop_station),
    .drop_limit    (drop_limit),
    .drop_share    (drop_share)
  );

  voq_llm u_llm (
    .clk             (clk),
    .rst_n_core      (rst_n_core),
    .phase           (phase),
    .core_ready      (core_ready),
    .alloc_req_valid (alloc_req_valid),
    .alloc_req_data  (alloc_req_data),
    .alloc_req_ready (alloc_req_ready),
    .alloc_rsp_valid (alloc_rsp_valid),
    .alloc_rsp_data  (alloc_rsp_data),
    .free_valid      (free_valid),
    .free_data       (free_data),
    .free_ready      (free_ready),
    .enq_valid       (enq_valid),
    .enq_hop         (enq_hop),
    .enq_first       (enq_first),
    .enq_last        (enq_last),
    .enq_length      (enq_length),
    .enq_count       (enq_count),
    .enq_ready       (enq_ready),
    .splice_valid    (splice_valid),
    .splice_first    (splice_first),
    .splice_last     (splice_last),
    .splice_ready    (splice_ready),
    .handed_out      (handed_out),
    .free_bad        (free_bad),
    .alloc_bad       (alloc_bad),
    .enqueue_frame   (enqueue_frame),
    .slot_take       (slot_take),
    .slot_next       (slot_next),
    .slot_pause      (slot_pause),
    .cand_queue      (cand_queue),
    .query_queue     (query_queue),
    .query_nonempty  (query_nonempty),
    .commit_valid    (commit_valid),
    .commit_queue    (commit_queue),
    .run_active      (run_active),
    .run_valid       (run_valid),
    .run_block       (run_block),
    .run_start       (run_start),
    .run_end         (run_end),
    .run_tail        (run_tail),
    .run_length      (run_length),
    .run_empty       (run_empty)
  );

  // ringlet 0: east arm
  voq_meter u_meter0 (
    .clk          (clk),
    .rst_n_core   (rst_n_core),
    .scan_en      (gate_open),
    .choke_ready  (choke_ready),
    .choke_valid  (r0_choke_valid),
    .choke_data   (r0_choke_data),
    .debit_valid  (debit_valid[0]),
    .debit_hop    (debit_hop[0]),
    .debit_length (debit_length[0]),
    .reach        (reach[0]),
    .choke_bad    (choke_bad[0]),
    .mt_rd_req    (mt_rd_req[0]),
    .mt_rd_addr   (mt_rd_addr),
    .mt_rd_data   (mt_rd_data[0])
  );

  voq_sched #(
    .RINGLET (0)
  ) u_sched0 (
    .clk            (clk),
    .rst_n_core     (rst_n_core),
    .phase          (phase),
    .scan_en        (gate_open),
    .egr_valid      (r0_egr_valid),
    .egr_data       (r0_egr_data),
    .egr_ready      (r0_egr_ready),
    .reach          (reach[0]),
    .debit_valid    (debit_valid[0]),
    .debit_hop      (debit_hop[0]),
    .debit_length   (debit_length[0]),
    .ring_enable    (ring_enable[0]),
    .quantum        (quantum[0]),
    .sweep_active   (sweep_active),
    .sweep_addr     (sweep_addr),
    .pick_block     (pick_block[0]),
    .pick_frame     (pick_frame[0]),
    .slot_take      (slot_take[0]),
    .slot_next      (slot_next[0]),
    .slot_pause     (slot_pause[0]),
    .cand_queue     (cand_queue[0]),
    .query_queue    (query_queue[0]),
    .query_nonempty (query_nonempty[0]),
    .commit_valid   (commit_valid[0]),
    .commit_queue   (commit_queue[0]),
    .run_active     (run_active[0]),
    .run_valid      (run_valid[0]),
    .run_block      (run_block[0]),
    .run_start      (run_start[0]),
    .run_end        (run_end[0]),
    .run_tail       (run_tail[0]),
    .run_length     (run_length[0]),
    .run_empty      (run_empty[0]),
    .limit_read     (limit_read[0]),
    .limit_queue    (limit_queue[0]),
    .limit_count    (limit_count[0]),
    .limit_add      (limit_add[0]),
    .add_queue      (add_queue[0]),
    .add_blocks     (add_blocks[0])
  );

  // ringlet 1: north arm
  voq_meter u_meter1 (
    .clk          (clk),
    .rst_n_core   (rst_n_core),
    .scan_en      (gate_open),
    .choke_ready  (choke_ready),
    .choke_valid  (r1_choke_valid),
    .choke_data   (r1_choke_data),
    .debit_valid  (debit_valid[1]),
    .debit_hop    (debit_hop[1]),
    .debit_length (debit_length[1]),
    .reach        (reach[1]),
    .choke_bad    (choke_bad[1]),
    .mt_rd_req    (mt_rd_req[1]),
    .mt_rd_addr   (mt_rd_addr),
    .mt_rd_data   (mt_rd_data[1])
  );

  voq_sched #(
    .RINGLET (1)
  ) u_sched1 (
    .clk            (clk),
    .rst_n_core     (rst_n_core),
    .phase          (phase),
    .scan_en        (gate_open),
    .egr_valid      (r1_egr_valid),
    .egr_data       (r1_egr_data),
    .egr_ready      (r1_egr_ready),
    .reach          (reach[1]),
    .debit_valid    (debit_valid[1]),
    .debit_hop      (debit_hop[1]),
    .debit_length   (debit_length[1]),
    .ring_enable    (ring_enable[1]),
    .quantum        (quantum[1]),
    .sweep_active   (sweep_active),
    .sweep_addr     (sweep_addr),
    .pick_block     (pick_block[1]),
    .pick_frame     (pick_frame[1]),
    .slot_take      (slot_take[1]),
    .slot_next      (slot_next[1]),
    .slot_pause     (slot_pause[1]),
    .cand_queue     (cand_queue[1]),
    .query_queue    (query_queue[1]),
    .query_nonempty (query_nonempty[1]),
    .commit_valid   (commit_valid[1]),
    .commit_queue   (commit_queue[1]),
    .run_active     (run_active[1]),
    .run_valid      (run_valid[1]),
    .run_block      (run_block[1]),
    .run_start      (run_start[1]),
    .run_end        (run_end[1]),
    .run_tail       (run_tail[1]),
    .run_length     (run_length[1]),
    .run_empty      (run_empty[1]),
    .limit_read     (limit_read[1]),
    .limit_queue    (limit_queue[1]),
    .limit_count    (limit_count[1]),
    .limit_add      (limit_add[1]),
    .add_queue      (add_queue[1]),
    .add_blocks     (add_blocks[1])
  );

  // register port
  voq_csr u_csr (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .core_ready    (core_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .ring_enable   (ring_enable),
    .quantum       (quantum),
    .block_limit   (block_limit),
    .st_req        (st_req),
    .st_we         (st_we),
    .st_addr       (st_addr),
    .st_wdata      (st_wdata),
    .st_ack        (st_ack),
    .st_rdata      (st_rdata),
    .mt_rd_req     (mt_rd_req),
    .mt_rd_addr    (mt_rd_addr),
    .mt_rd_data    (mt_rd_data),
    .drop_block    (drop_block),
    .drop_length   (drop_length),
    .drop_station  (drop_station),
    .drop_limit    (drop_limit),
    .drop_share    (drop_share),
    .free_bad      (free_bad),
    .alloc_bad     (alloc_bad),
    .choke_bad     (choke_bad),
    .enqueue_frame (enqueue_frame),
    .pick_frame    (pick_frame),
    .held          (held),
    .handed_out    (handed_out),
    .reach         (reach)
  );

endmodule
