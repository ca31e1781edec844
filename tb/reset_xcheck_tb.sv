// Reset from unknown state

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 160.0;
  localparam int CORE_ENTRY_CYCLES = 8;
  localparam int RING_ENTRY_CYCLES = 4;

  // A slice takes its reset through three registers and its root gate, so
  // its outputs are judged later than the top's.
  localparam int SLICE_ENTRY_CYCLES = 32;
  localparam int CHECK_CYCLES = 800;
  localparam int SCAN_CHAINS = 40;
  localparam int SLICES = 8;
  localparam int SLICE_CONTROLS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] frag_valid = '0;
  logic [3:0] frag_ready;
  logic [35:0] frag_pixel = '0;
  logic [95:0] frag_depth = '0;
  logic [127:0] frag_color = '0;
  logic [31:0] frag_coverage = '0;
  logic frag_end_valid = 1'b0;
  logic frag_end_ready;
  logic result_valid;
  logic result_ready = 1'b1;
  logic result_last;
  logic [127:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // slice control outputs, read at the slice ports
  logic [SLICE_CONTROLS-1:0] slice_controls [SLICES];

`define SLICE_CONTROLS(instance) \
  {instance.frag_credit, instance.fill_req_valid, instance.evict_valid, instance.result_valid, \
   instance.event_merge, instance.event_fill, instance.event_evict, \
   instance.status_busy, instance.status_drained, instance.status_resolved}

  assign slice_controls[0] = `SLICE_CONTROLS(dut.u_slice0);
  assign slice_controls[1] = `SLICE_CONTROLS(dut.u_slice1);
  assign slice_controls[2] = `SLICE_CONTROLS(dut.u_slice2);
  assign slice_controls[3] = `SLICE_CONTROLS(dut.u_slice3);
  assign slice_controls[4] = `SLICE_CONTROLS(dut.u_slice4);
  assign slice_controls[5] = `SLICE_CONTROLS(dut.u_slice5);
  assign slice_controls[6] = `SLICE_CONTROLS(dut.u_slice6);
  assign slice_controls[7] = `SLICE_CONTROLS(dut.u_slice7);

  // checks, from a few edges after each reset falls
  bit core_checking = 1'b0;
  bit slice_checking = 1'b0;
  bit ring_checking = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int results = 0;
  int responses = 0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown({frag_ready, frag_end_ready, result_valid})) begin
        errors++;
        $error("%0.2f ns: unknown core control output: frag_ready %b frag_end_ready %b result_valid %b",
               $realtime, frag_ready, frag_end_ready, result_valid);
      end
      if (result_valid === 1'b1 && $isunknown(result_last)) begin
        errors++;
        $error("%0.2f ns: result_last unknown with result_valid", $realtime);
      end
      for (int slice = 0; slice < SLICES; slice++)
        if (slice_checking && $isunknown(slice_controls[slice])) begin
          errors++;
          $error("%0.2f ns: slice %0d control outputs %b, from frag_credit to status_resolved",
                 $realtime, slice, slice_controls[slice]);
        end
      if (result_valid === 1'b1 && result_ready)
        results++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        $error("%0.2f ns: ring_out_valid unknown", $realtime);
      end
      if (ring_out_valid === 1'b1)
        responses++;
    end
  end

  // Stop at the first few errors, since one unknown spreads to many.
  always @(errors)
    if (errors >= 20) begin
      $display("XCHECK FAIL: %0d errors", errors);
      $finish;
    end

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic ring_flit(logic [15:0] flit);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = flit;
  endtask

  // one register access of three flits, answered within 12 ring cycles
  task automatic ring_access(bit write, logic [7:0] register, logic [31:0] value);
    ring_flit({4'd0, 1'b0, write, 2'b00, register});
    ring_flit(value[15:0]);
    ring_flit(value[31:16]);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (16)
      @(posedge ring_clk);
  endtask

  // Sample ready at the falling edge, where it is stable up to the rising
  // edge that takes the transfer.
  task automatic wait_taken(output bit taken, input logic ready);
    taken = (ready === 1'b1);
    @(posedge clk);
  endtask

  // one fragment on one lane, held until taken
  task automatic send_fragment(int lane, int x, int y, logic [23:0] depth, logic [31:0] color);
    bit taken;

    @(negedge clk);
    frag_valid[lane] = 1'b1;
    frag_pixel[lane*9 +: 9] = 9'(y * 32 + x);
    frag_depth[lane*24 +: 24] = depth;
    frag_color[lane*32 +: 32] = color;
    frag_coverage[lane*8 +: 8] = 8'hFF;
    forever begin
      wait_taken(taken, frag_ready[lane]);
      if (taken)
        break;
      @(negedge clk);
    end
    #0.1;
    frag_valid[lane] = 1'b0;
  endtask

  task automatic send_end();
    bit taken;

    @(negedge clk);
    frag_end_valid = 1'b1;
    forever begin
      wait_taken(taken, frag_end_ready);
      if (taken)
        break;
      @(negedge clk);
    end
    #0.1;
    frag_end_valid = 1'b0;
  endtask

  initial begin
    $display("xcheck: both resets low from an unknown state for %0.0f ns", RESET_NS);
    fork
      begin
        core_cycles(CORE_ENTRY_CYCLES);
        core_checking = 1'b1;
        core_cycles(SLICE_ENTRY_CYCLES - CORE_ENTRY_CYCLES);
        slice_checking = 1'b1;
      end
      begin
        repeat (RING_ENTRY_CYCLES)
          @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    #(RESET_NS - $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0.2f ns", $realtime);

    // fragments to four slices and an end of tile, beside a ring access
    fork
      begin
        repeat (RING_ENTRY_CYCLES)
          @(posedge ring_clk);
        ring_access(1'b1, 8'd1, 32'd1);
        ring_access(1'b0, 8'd0, 32'd0);
      end
      begin
        core_cycles(20);
        send_fragment(0, 0, 0, 24'h000100, 32'h80402010);
        send_fragment(1, 1, 0, 24'h000200, 32'h40201008);
        send_fragment(2, 0, 1, 24'h000300, 32'hFF000000);
        send_fragment(3, 3, 1, 24'h000050, 32'h20202020);
        send_fragment(0, 0, 0, 24'h000080, 32'h10101010);
        send_end();
        $display("xcheck: tile sent at %0.2f ns", $realtime);
      end
    join
    core_cycles(CHECK_CYCLES);

    $display("xcheck: %0d core cycles and %0d ring cycles checked, %0d result beats, %0d response flits",
             core_checks, ring_checks, results, responses);
    if (responses == 0) begin
      errors++;
      $error("no ring response seen");
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20000.0;
    $display("XCHECK FAIL: watchdog at %0.2f ns", $realtime);
    $finish;
  end

endmodule
