// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 40ns;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  voq dut (.*);

  // Shift mode clocks both domains from clk through the test clock mux.
  always #(SHIFT_PERIOD / 2) clk = !clk;

  // Pattern and record of each chain
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [15:0] lfsr [CHAINS];

  int registers;
  int shortest;
  int longest;
  int cycles;
  int total;
  int failed;
  int least = MAX_CYCLES;
  int most;

  // Find the delay at which a chain returns its pattern
  //
  // The chain starts unknown, so a good chain gives X for exactly its length
  // and the pattern after that. Every delay is tried, so a broken or shortened
  // chain is reported with what it does return.
  function automatic int chain_delay(int chain, bit inverted);
    for (int delay = 1; delay < cycles / 2; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("registers=%d", registers)) begin
      $display("FAIL scan-shift: no +registers count given");
      $finish;
    end
    shortest = registers / CHAINS;
    longest = shortest + (registers % CHAINS != 0);
    cycles = 2 * longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan-shift: %0d registers need more than %0d shift cycles", registers, MAX_CYCLES);
      $finish;
    end
    $display("scan-shift: %0d registers in %0d chains, %0d or %0d each expected", registers, CHAINS, shortest,
             longest);

    // Seed each chain's generator apart
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain + 1) * 16'h1D87);
    end

    // Shift the patterns in and record what comes out
    //
    // Inputs change and outputs are read at the falling edge, half a cycle
    // away from the shifting edge.
    $display("scan-shift: shifting %0d cycles at %t", cycles, SHIFT_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
      end
      if (cycle % 500 == 499) begin
        $display("scan-shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Check each chain's length and pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted_delay;
      delay = chain_delay(chain, 1'b0);
      total += delay;
      least = delay < least ? delay : least;
      most = delay > most ? delay : most;
      if (delay == 0) begin
        inverted_delay = chain_delay(chain, 1'b1);
        failed++;
        if (inverted_delay != 0) begin
          $display("scan-shift: chain %0d returns its pattern inverted after %0d registers", chain,
                   inverted_delay);
        end else begin
          $display("scan-shift: chain %0d is broken, its pattern never comes out", chain);
        end
      end else if (delay < shortest || delay > longest) begin
        failed++;
        $display("scan-shift: chain %0d has %0d registers, %0d or %0d expected", chain, delay, shortest,
                 longest);
      end else begin
        $display("scan-shift: chain %0d has %0d registers, %0d bits intact", chain, delay, cycles - delay);
      end
    end
    if (failed == 0 && total != registers) begin
      failed++;
      $display("scan-shift: chains hold %0d of %0d registers", total, registers);
    end

    if (failed > 0) begin
      $display("FAIL scan-shift: %0d of %0d chains wrong", failed, CHAINS);
    end else begin
      $display("PASS scan-shift: %0d chains of %0d to %0d registers, %0d in all, patterns intact", CHAINS, least,
               most, total);
    end
    $finish;
  end

endmodule
