// Request synchronizer mutant miter

module mutant_request_sync_miter
  import voq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_core,
  input  logic                        core_ready,
  input  logic                        request,
  input  logic                        request_we,
  input  logic [11:0]                 request_addr,
  input  logic [31:0]                 request_wdata,
  input  logic                        st_ack,
  input  logic [31:0]                 st_rdata,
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

  logic                         acknowledge [2];
  logic [31:0]                  response_data [2];
  logic [1:0]                   ring_enable [2];
  logic [1:0][QUANTUM_BITS-1:0] quantum [2];
  logic [1:0][COUNT_BITS-1:0]   block_limit [2];
  logic                         st_req [2];
  logic                         st_we [2];
  logic [HOP_BITS-1:0]          st_addr [2];
  logic [31:0]                  st_wdata [2];
  logic [1:0]                   mt_rd_req [2];
  logic [4:0]                   mt_rd_addr [2];

  voq_csr_core original (
    .*,
    .acknowledge   (acknowledge[0]),
    .response_data (response_data[0]),
    .ring_enable   (ring_enable[0]),
    .quantum       (quantum[0]),
    .block_limit   (block_limit[0]),
    .st_req        (st_req[0]),
    .st_we         (st_we[0]),
    .st_addr       (st_addr[0]),
    .st_wdata      (st_wdata[0]),
    .mt_rd_req     (mt_rd_req[0]),
    .mt_rd_addr    (mt_rd_addr[0])
  );

  voq_csr_core_mutant mutant (
    .*,
    .acknowledge   (acknowledge[1]),
    .response_data (response_data[1]),
    .ring_enable   (ring_enable[1]),
    .quantum       (quantum[1]),
    .block_limit   (block_limit[1]),
    .st_req        (st_req[1]),
    .st_we         (st_we[1]),
    .st_addr       (st_addr[1]),
    .st_wdata      (st_wdata[1]),
    .mt_rd_req     (mt_rd_req[1]),
    .mt_rd_addr    (mt_rd_addr[1])
  );

  // start in reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!rst_n_core);

  // The intake holds core_ready low for as long as the core reset is asserted, because its
  // sweep flag is set by that reset. The invariant task proves this on the intake.
  always_comb
    if (!rst_n_core)
      assume (!core_ready);

  // Registers without reset power up alike in both copies. The mutant's own unreset
  // stage stays free.
  always_comb
    if (first) begin
      assume (original.st_we == mutant.st_we);
      assume (original.st_addr == mutant.st_addr);
      assume (original.st_wdata == mutant.st_wdata);
      assume (original.mt_rd_addr == mutant.mt_rd_addr);
      assume (original.meter_select == mutant.meter_select);
      assume (original.response_data == mutant.response_data);
    end

  // compare every output
  always_comb begin
    assert (acknowledge[0] == acknowledge[1]);
    assert (response_data[0] == response_data[1]);
    assert (ring_enable[0] == ring_enable[1]);
    assert (quantum[0] == quantum[1]);
    assert (block_limit[0] == block_limit[1]);
    assert (st_req[0] == st_req[1]);
    assert (st_we[0] == st_we[1]);
    assert (st_addr[0] == st_addr[1]);
    assert (st_wdata[0] == st_wdata[1]);
    assert (mt_rd_req[0] == mt_rd_req[1]);
    assert (mt_rd_addr[0] == mt_rd_addr[1]);
  end

endmodule
