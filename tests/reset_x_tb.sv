// Control outputs after reset

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 12.86ns;
  localparam realtime REG_CLK_PERIOD = 20ns;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;
  localparam int CONTROLS = 9;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;

  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        alloc_req_valid = 1'b0;
  logic [15:0] alloc_req_data = '0;
  logic        alloc_req_ready;
  logic        alloc_rsp_valid;
  logic [15:0] alloc_rsp_data;
  logic        free_valid = 1'b0;
  logic [15:0] free_data = '0;
  logic        free_ready;
  logic        r0_egr_valid;
  logic [47:0] r0_egr_data;
  logic        r0_egr_ready = 1'b0;
  logic        r1_egr_valid;
  logic [47:0] r1_egr_data;
  logic        r1_egr_ready = 1'b0;
  logic        r0_choke_valid = 1'b0;
  logic [31:0] r0_choke_data = '0;
  logic        r0_choke_ready;
  logic        r1_choke_valid = 1'b0;
  logic [31:0] r1_choke_data = '0;
  logic        r1_choke_ready;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  voq dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = !reg_clk;

  // Collect the control outputs
  //
  // The egress readies stay low, so that an unreset valid register, which
  // only loads while its ready is high, keeps its unknown value.
  string names [CONTROLS] = '{"desc_ready", "alloc_req_ready", "alloc_rsp_valid", "free_ready",
                              "r0_egr_valid", "r1_egr_valid", "r0_choke_ready", "r1_choke_ready",
                              "csr_ack"};
  logic [CONTROLS-1:0] controls;
  assign controls = {csr_ack, r1_choke_ready, r0_choke_ready, r1_egr_valid, r0_egr_valid, free_ready,
                     alloc_rsp_valid, alloc_req_ready, desc_ready};

  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int failed;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Run the clocks on the unknown state
    $display("reset-x: clocks running, state unknown");
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // Apply both resets and release them
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("reset-x: both resets asserted at %t", $realtime);
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reset-x: both resets released at %t", $realtime);
    repeat (SETTLE_CYCLES) @(posedge reg_clk);

    // Watch the outputs between clock edges
    $display("reset-x: watching %0d control outputs for %0d cycles from %t", CONTROLS, WATCH_CYCLES,
             $realtime);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end

    // Report each output
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        failed++;
        $display("reset-x: %s unknown in %0d of %0d cycles, first at %t", names[index], unknown[index],
                 WATCH_CYCLES, first_unknown[index]);
      end else begin
        $display("reset-x: %s known throughout, ends at %b", names[index], controls[index]);
      end
    end
    if (failed > 0) begin
      $display("FAIL reset-x: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("PASS reset-x: %0d of %0d control outputs known for %0d cycles after reset", CONTROLS, CONTROLS,
               WATCH_CYCLES);
    end
    $finish;
  end

endmodule
