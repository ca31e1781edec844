// Merlin-OIT slice

module merlin_slice
  import merlin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // fragments from the distributor
  input  logic         frag_valid,
  input  logic [5:0]   frag_pixel,
  input  logic [23:0]  frag_depth,
  input  logic [31:0]  frag_color,
  input  logic [7:0]   frag_coverage,
  input  logic         frag_end,
  output logic         frag_credit,

  // miss requests to the bank
  output logic         fill_req_valid,
  output logic [5:0]   fill_req_pixel,
  output logic [5:0]   fill_req_victim,
  output logic         fill_req_dirty,
  output logic         fill_req_read,
  input  logic         fill_req_credit,

  // fill and evict beats
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         evict_grant,
  output logic         evict_valid,
  output logic [255:0] evict_data,

  // resolve
  input  logic         resolve_valid,
  output logic         result_valid,
  output logic [31:0]  result_color,

  // control
  input  logic         cfg_greater_nearer,
  output logic         event_merge,
  output logic         event_fill,
  output logic         event_evict,
  output logic         status_busy,
  output logic         status_drained,
  output logic         status_resolved,

  // test
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int ARRAY_BITS = LAYERS * LAYER_BITS;

  // Register the reset once at the port
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the inputs at the port
  logic                  frag_valid_q;
  logic [5:0]            frag_pixel_q;
  logic [DEPTH_BITS-1:0] frag_depth_q;
  logic [COLOR_BITS-1:0] frag_color_q;
  logic [7:0]            frag_coverage_q;
  logic                  frag_end_q;
  logic                  fill_req_credit_q;
  logic                  fill_valid_q;
  logic [BEAT_BITS-1:0]  fill_data_q;
  logic                  evict_grant_q;
  logic                  resolve_valid_q;
  logic                  greater_nearer_q;

  // Reset the input port registers with the port's own reset, so that a transfer in
  // the first cycle after the reset ends is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid_q <= 1'b0;
      frag_end_q <= 1'b0;
      fill_req_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
      evict_grant_q <= 1'b0;
      resolve_valid_q <= 1'b0;
      greater_nearer_q <= 1'b0;
    end else begin
      frag_valid_q <= frag_valid;
      frag_end_q <= frag_end;
      fill_req_credit_q <= fill_req_credit;
      fill_valid_q <= fill_valid;
      evict_grant_q <= evict_grant;
      resolve_valid_q <= resolve_valid;
      greater_nearer_q <= cfg_greater_nearer;
    end
  end

  always_ff @(posedge clk) begin
    frag_pixel_q <= frag_pixel;
    frag_depth_q <= frag_depth;
    frag_color_q <= frag_color;
    frag_coverage_q <= frag_coverage;
  end

  // Slot state
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS*6-1:0]    slot_tag;
  logic [SLOTS-1:0]      slot_dirty;
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      slot_filling;
  logic [SLOTS-1:0]      slot_ready;
  logic [SLOTS-1:0]      slot_full;
  logic [SLOTS-1:0]      slot_seven;
  logic [SLOTS*SLOTS-1:0] slot_older;
  logic [SLOTS-1:0]      slot_waiting;
  logic [63:0]           touched;
  logic [63:0]           stored;

  // Window and insert
  logic                  credit;
  logic                  issue_now;
  logic [SLOTS-1:0]      issue_now_slot;
  logic                  issue_now_overflow;
  logic                  issue_valid;
  logic [SLOTS-1:0]      issue_slot;
  logic                  issue_overflow;
  logic [DEPTH_BITS-1:0] issue_depth;
  logic [COLOR_BITS-1:0] issue_color;
  logic [7:0]            issue_coverage;
  logic                  miss_valid;
  logic [5:0]            miss_pixel;
  logic                  window_empty;
  logic [ARRAY_BITS-1:0] read_array;
  logic [ARRAY_BITS-1:0] insert_array;
  logic                  insert_overflow;
  logic [LAYER_BITS-1:0] near_layer;
  logic [LAYER_BITS-1:0] far_layer;

  // Merge
  logic                  merge_done;
  logic [SLOTS-1:0]      merge_slot;
  logic [LAYER_BITS-1:0] merged_layer;
  logic                  merge_idle;

  // Fill and evict
  logic                  allocate_valid;
  logic [SLOTS-1:0]      allocate_slot;
  logic [5:0]            allocate_pixel;
  logic                  allocate_empty;
  logic                  store_valid;
  logic [5:0]            store_pixel;
  logic                  request_valid;
  logic [5:0]            request_pixel;
  logic [5:0]            request_victim;
  logic                  request_dirty;
  logic                  request_read;
  logic [SLOTS-1:0]      request_slot;
  logic                  outstanding;
  logic                  fill_write;
  logic [SLOTS-1:0]      fill_slot;
  logic                  fill_half;
  logic [BEAT_BITS-1:0]  fill_layers;
  logic [SLOTS-1:0]      fill_finish;
  logic [SLOTS-1:0]      evict_slot;
  logic                  evict_half;
  logic [BEAT_BITS-1:0]  evict_layers;
  logic                  evict_load;
  logic                  evict_last;
  logic                  fill_done;
  logic                  fill_expected;

  // Resolve
  logic [SLOTS-1:0]      source_slot;
  logic                  hold_beat;
  logic                  clear_valid;
  logic [5:0]            clear_pixel;
  logic [SLOTS-1:0]      clear_slot;
  logic                  result_valid_next;
  logic [COLOR_BITS-1:0] result_color_next;
  logic                  drained;
  logic                  resolved;
  logic                  resolve_active;

  slice_window u_window (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .frag_valid        (frag_valid_q),
    .frag_pixel        (frag_pixel_q),
    .frag_depth        (frag_depth_q),
    .frag_color        (frag_color_q),
    .frag_coverage     (frag_coverage_q),
    .credit            (credit),
    .slot_valid        (slot_valid),
    .slot_tag          (slot_tag),
    .slot_ready        (slot_ready),
    .slot_filled       (fill_finish),
    .slot_busy         (slot_busy),
    .slot_full         (slot_full),
    .slot_seven        (slot_seven),
    .slot_waiting      (slot_waiting),
    .issue_now         (issue_now),
    .issue_now_slot    (issue_now_slot),
    .issue_now_overflow(issue_now_overflow),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_overflow    (issue_overflow),
    .issue_depth       (issue_depth),
    .issue_color       (issue_color),
    .issue_coverage    (issue_coverage),
    .miss_valid        (miss_valid),
    .miss_pixel        (miss_pixel),
    .empty             (window_empty)
  );

  slice_insert u_insert (
    .insert_valid  (issue_valid),
    .frag_depth    (issue_depth),
    .frag_color    (issue_color),
    .frag_coverage (issue_coverage),
    .greater_nearer(greater_nearer_q),
    .array_in      (read_array),
    .array_out     (insert_array),
    .overflow      (insert_overflow),
    .near_layer    (near_layer),
    .far_layer     (far_layer)
  );

  slice_merge u_merge (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .merge_valid (issue_valid && issue_overflow),
    .merge_slot  (issue_slot),
    .near_layer  (near_layer),
    .far_layer   (far_layer),
    .done_valid  (merge_done),
    .done_slot   (merge_slot),
    .merged_layer(merged_layer),
    .idle        (merge_idle)
  );

  slice_array_cache u_cache (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .slot_valid        (slot_valid),
    .slot_tag          (slot_tag),
    .slot_dirty        (slot_dirty),
    .slot_busy         (slot_busy),
    .slot_filling      (slot_filling),
    .slot_ready        (slot_ready),
    .slot_full         (slot_full),
    .slot_seven        (slot_seven),
    .slot_older        (slot_older),
    .issue_now         (issue_now),
    .issue_now_slot    (issue_now_slot),
    .issue_now_overflow(issue_now_overflow),
    .insert_valid      (issue_valid),
    .insert_slot       (issue_slot),
    .insert_array      (insert_array),
    .read_slot         (issue_slot | source_slot),
    .read_array        (read_array),
    .merge_valid       (merge_done),
    .merge_slot        (merge_slot),
    .merge_layer       (merged_layer),
    .allocate_valid    (allocate_valid),
    .allocate_slot     (allocate_slot),
    .allocate_pixel    (allocate_pixel),
    .allocate_empty    (allocate_empty),
    .fill_write        (fill_write),
    .fill_slot         (fill_slot),
    .fill_half         (fill_half),
    .fill_layers       (fill_layers),
    .fill_finish       (fill_finish),
    .evict_slot        (evict_slot),
    .evict_half        (evict_half),
    .evict_layers      (evict_layers),
    .touch_valid       (frag_valid_q),
    .touch_pixel       (frag_pixel_q),
    .store_valid       (store_valid),
    .store_pixel       (store_pixel),
    .clear_valid       (clear_valid),
    .clear_pixel       (clear_pixel),
    .clear_slot        (clear_slot),
    .touched           (touched),
    .stored            (stored)
  );

  slice_fill_evict u_fill_evict (
    .clk           (clk),
    .rst_n         (reset_n),
    .miss_valid    (miss_valid),
    .miss_pixel    (miss_pixel),
    .slot_valid    (slot_valid),
    .slot_tag      (slot_tag),
    .slot_dirty    (slot_dirty),
    .slot_ready    (slot_valid & ~slot_busy & ~slot_filling),
    .slot_waiting  (slot_waiting),
    .slot_in_flight(issue_valid ? issue_slot : '0),
    .slot_older    (slot_older),
    .stored        (stored),
    .allocate_valid(allocate_valid),
    .allocate_slot (allocate_slot),
    .allocate_pixel(allocate_pixel),
    .allocate_empty(allocate_empty),
    .store_valid   (store_valid),
    .store_pixel   (store_pixel),
    .request_valid (request_valid),
    .request_pixel (request_pixel),
    .request_victim(request_victim),
    .request_dirty (request_dirty),
    .request_read  (request_read),
    .request_slot  (request_slot),
    .outstanding   (outstanding),
    .credit        (fill_req_credit_q),
    .beat_valid    (fill_valid_q && outstanding),
    .beat_data     (fill_data_q),
    .grant         (evict_grant_q),
    .fill_write    (fill_write),
    .fill_slot     (fill_slot),
    .fill_half     (fill_half),
    .fill_layers   (fill_layers),
    .fill_finish   (fill_finish),
    .fill_done     (fill_done),
    .evict_slot    (evict_slot),
    .evict_half    (evict_half),
    .evict_load    (evict_load),
    .evict_last    (evict_last)
  );

  slice_resolve u_resolve (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .frag_end     (frag_end_q),
    .drain_ready  (window_empty && !frag_valid_q && merge_idle && !outstanding),
    .touched      (touched),
    .stored       (stored),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .resolve_valid(resolve_valid_q),
    .fill_data    (fill_data_q),
    .read_array   (read_array),
    .source_slot  (source_slot),
    .hold_beat    (hold_beat),
    .clear_valid  (clear_valid),
    .clear_pixel  (clear_pixel),
    .clear_slot   (clear_slot),
    .result_valid (result_valid_next),
    .result_color (result_color_next),
    .drained      (drained),
    .resolved     (resolved),
    .active       (resolve_active)
  );

  // Take fill beats only while a request or the resolve can send them
  logic fill_port_clk;

  assign fill_expected = (outstanding || resolve_active) && !hold_beat;

  merlin_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_expected || !reset_n),
    .test_enable(scan_en),
    .gclk       (fill_port_clk)
  );

  always_ff @(posedge fill_port_clk) begin
    fill_data_q <= fill_data;
  end

  // Register the outputs at the port
  logic request_clk;
  logic evict_clk;
  logic result_clk;
  logic pulse_next;
  logic busy_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frag_credit <= 1'b0;
      fill_req_valid <= 1'b0;
      evict_valid <= 1'b0;
      result_valid <= 1'b0;
      event_merge <= 1'b0;
      event_fill <= 1'b0;
      event_evict <= 1'b0;
      status_busy <= 1'b0;
      status_drained <= 1'b0;
      status_resolved <= 1'b0;
    end else begin
      frag_credit <= credit;
      fill_req_valid <= request_valid;
      evict_valid <= evict_load;
      result_valid <= result_valid_next;
      event_merge <= merge_done;
      event_fill <= fill_done;
      event_evict <= evict_last;
      status_busy <= busy_next;
      status_drained <= drained;
      status_resolved <= resolved;
    end
  end

  merlin_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_valid || !reset_n),
    .test_enable(scan_en),
    .gclk       (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      fill_req_pixel <= '0;
      fill_req_victim <= '0;
      fill_req_dirty <= 1'b0;
      fill_req_read <= 1'b0;
    end else begin
      fill_req_pixel <= request_pixel;
      fill_req_victim <= request_victim;
      fill_req_dirty <= request_dirty;
      fill_req_read <= request_read;
    end
  end

  merlin_clock_gate u_evict_gate (
    .clk        (clk),
    .enable     (evict_load || !reset_n),
    .test_enable(scan_en),
    .gclk       (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_data <= evict_layers;
  end

  merlin_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_valid_next || !reset_n),
    .test_enable(scan_en),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!reset_n) begin
      result_color <= '0;
    end else begin
      result_color <= result_color_next;
    end
  end

  // Stay busy while any work is left or a pulse is about to leave
  assign pulse_next = credit || request_valid || evict_load || result_valid_next || merge_done || fill_done
                    || evict_last || resolved;
  assign busy_next = pulse_next || !window_empty || frag_valid_q || frag_end_q || !merge_idle || outstanding
                   || resolve_active || fill_req_credit_q || fill_valid_q || evict_grant_q || resolve_valid_q;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Arm the checks after eight cycles of reset
  logic checks_armed;

  merlin_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (reset_n),
    .armed (checks_armed)
  );

  // Check the fill latency without contention. The request is at the port in
  // cycle 1, the grant in cycle 3 and the beats in cycles 4 and 5, so the
  // waiting fragment issues in cycle 6 and inserts in cycle 7.
  a_fill_in_seven: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    $past(fill_req_valid && fill_req_read, 5) && ($past(evict_grant, 3) || !$past(fill_req_dirty, 5))
    && $past(fill_valid, 2) && $past(fill_valid, 1)
    |-> issue_now && (issue_now_slot == request_slot));

  a_clear_fill_in_seven: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    $past(fill_req_valid && !fill_req_read, 4) && $past(evict_grant, 2)
    |-> issue_now && (issue_now_slot == request_slot));

  a_insert_after_issue: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    issue_now |=> issue_valid && (issue_slot == $past(issue_now_slot)));

  a_overflow_predicted: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    issue_valid |-> (insert_overflow == issue_overflow));

  a_credit_outstanding: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    fill_req_credit_q |-> outstanding);
`endif

endmodule
