// Register port, register clock half

module voq_csr_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        request_we,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  logic request_pin;
  logic acknowledge_seen;
  logic idle;
  logic answer;

  // The synchronizer resets to busy, so that no access starts before the core side is seen idle.
  voq_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      request_pin <= 1'b0;
    else
      request_pin <= csr_req;

  // The address, direction and data registers follow the pins while no access is open and
  // freeze at the edge that raises the request. They have no reset, so that a reset here
  // never changes them under the core side.
  assign idle = !request && !csr_ack && !acknowledge_seen;

  always_ff @(posedge clk)
    if (idle) begin
      request_we <= csr_we;
      request_addr <= csr_addr;
      request_wdata <= csr_wdata;
    end

  // hold the request to the core side until it answers
  assign answer = request && acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      request <= 1'b0;
    else if (idle && request_pin)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;

  // acknowledge the host until it drops its request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      csr_ack <= 1'b0;
    else if (answer)
      csr_ack <= 1'b1;
    else if (!request_pin)
      csr_ack <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      csr_rdata <= '0;
    else if (answer && !request_we)
      csr_rdata <= response_data;

endmodule
