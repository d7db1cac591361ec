// Reset synchronizer

module voq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  // Pass the raw reset in test mode so that the tester controls every flop directly.
  assign rst_n_sync = test_mode ? rst_n : stages[1];

endmodule
