// Register port

module voq_csr
  import voq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_core,
  input  logic                        core_ready,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        test_mode,

  input  logic                        csr_req,
  input  logic                        csr_we,
  input  logic [11:0]                 csr_addr,
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ack,
  output logic [31:0]                 csr_rdata,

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

  logic        register_clk;
  logic        register_rst_n;
  logic        request;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;

  // register clock, replaced by the core clock in test mode
  voq_clock_mux u_clock_mux (
    .clk_func  (reg_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (register_clk)
  );

  voq_reset_sync u_reset_sync (
    .clk        (register_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (register_rst_n)
  );

  voq_csr_port u_port (
    .clk           (register_clk),
    .rst_n         (register_rst_n),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data)
  );

  voq_csr_core u_core (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .core_ready    (core_ready),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data),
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
