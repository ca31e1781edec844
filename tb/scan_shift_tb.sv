// Scan chain shift

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int SCAN_CHAINS = 40;
  localparam int PATTERN_BITS = 96;

  // CHAIN_LENGTH, CHAIN_INVERTS and CHAIN_TRACED, from the netlists
  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk;
  logic ring_rst_n = 1'b1;
  logic [3:0] frag_valid = '0;
  logic [3:0] frag_ready;
  logic [35:0] frag_pixel = '0;
  logic [95:0] frag_depth = '0;
  logic [127:0] frag_color = '0;
  logic [31:0] frag_coverage = '0;
  logic frag_end_valid = 1'b0;
  logic frag_end_ready;
  logic result_valid;
  logic result_ready = 1'b0;
  logic result_last;
  logic [127:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  merlin_oit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_pixel     (frag_pixel),
    .frag_depth     (frag_depth),
    .frag_color     (frag_color),
    .frag_coverage  (frag_coverage),
    .frag_end_valid (frag_end_valid),
    .frag_end_ready (frag_end_ready),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_last    (result_last),
    .result_data    (result_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift both domains on one waveform, so that chain 39 on the ring clock
  // keeps step with the core chains.
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  assign ring_clk = clk;

  int longest;
  int cycles;
  bit [31:0] random_state [SCAN_CHAINS];
  bit sent [SCAN_CHAINS][$];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int first_mismatch [SCAN_CHAINS];
  int failed_chains;

  function automatic bit next_bit(int chain);
    bit [31:0] value;

    value = random_state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[chain] = value;
    return value[0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      random_state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (CHAIN_TRACED[chain] && CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end
    cycles = longest + PATTERN_BITS;
    $display("scan: shifting %0d cycles, longest chain %0d flops", cycles, longest);

    // Sample each far end on the falling edge, then drive the next bit. Bit
    // k driven here comes out CHAIN_LENGTH falling edges later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (!CHAIN_TRACED[chain])
          continue;
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!CHAIN_TRACED[chain]) begin
        $display("scan: chain %0d not shifted, its trace failed", chain);
        failed_chains++;
      end else if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) begin
        $display("scan: chain %0d FAIL, %0d flops, %0d of %0d bits wrong from cycle %0d",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failed_chains++;
      end else begin
        $display("scan: chain %0d ok, %0d flops, %0d bits", chain, CHAIN_LENGTH[chain], compared[chain]);
      end
    end
    if (failed_chains == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failed_chains);
    $finish;
  end

endmodule
