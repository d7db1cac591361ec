// Core ready held low in reset

module intake_reset_check (
  input logic rst_n_core,
  input logic core_ready
);

  always_comb
    if (!rst_n_core)
      assert (!core_ready);

endmodule

bind voq_intake intake_reset_check reset_check (.rst_n_core, .core_ready);
