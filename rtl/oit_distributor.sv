// Fragment distributor

module oit_distributor
  import merlin_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              gate_open,
  input  logic                              test_enable,

  // fragment port
  input  logic [LANES-1:0]                  frag_valid,
  output logic                              frag_ready,
  input  logic [LANES-1:0][8:0]             frag_pixel,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]  frag_depth,
  input  logic [LANES-1:0][COLOR_BITS-1:0]  frag_color,
  input  logic [LANES-1:0][7:0]             frag_coverage,
  input  logic                              frag_end_valid,

  // slice fragment ports
  output logic [SLICES-1:0]                 slice_frag_valid,
  output logic [SLICES-1:0][5:0]            slice_frag_pixel,
  output logic [SLICES-1:0][DEPTH_BITS-1:0] slice_frag_depth,
  output logic [SLICES-1:0][COLOR_BITS-1:0] slice_frag_color,
  output logic [SLICES-1:0][7:0]            slice_frag_coverage,
  output logic [SLICES-1:0]                 slice_frag_end,
  input  logic [SLICES-1:0]                 slice_frag_credit,
  output logic                              slice_greater_nearer,

  // tile control
  input  logic                              config_greater_nearer,
  output logic [SLICES-1:0]                 tile_touched,
  output logic                              ends_delivered,
  input  logic                              tile_done,

  // status and events
  output logic                              tile_open,
  output logic                              tile_closed,
  output logic [2:0]                        event_fragments,
  output logic [2:0]                        event_dropped,
  output logic                              event_stall
);

  localparam int CREDITS = WINDOW;

  // port register
  logic                              ready_q;
  logic                              port_full;
  logic [LANES-1:0]                  port_lane;
  logic                              port_end;
  logic [LANES-1:0][8:0]             port_pixel;
  logic [LANES-1:0][DEPTH_BITS-1:0]  port_depth;
  logic [LANES-1:0][COLOR_BITS-1:0]  port_color;
  logic [LANES-1:0][7:0]             port_coverage;
  logic [LANES-1:0]                  port_pending;
  logic [LANES-1:0][2:0]             port_slice;

  // work register
  logic                              work_full;
  logic [LANES-1:0]                  work_pending;
  logic                              work_end;
  logic [LANES-1:0][5:0]             work_pixel;
  logic [LANES-1:0][DEPTH_BITS-1:0]  work_depth;
  logic [LANES-1:0][COLOR_BITS-1:0]  work_color;
  logic [LANES-1:0][7:0]             work_coverage;
  logic [LANES-1:0][SLICES-1:0]      work_target;
  logic [LANES-1:0][LANES-1:0]       work_earlier;

  // dispatch
  logic [SLICES-1:0][3:0]            credit;
  logic [SLICES-1:0]                 credit_return;
  logic [SLICES-1:0]                 credit_spare;
  logic [SLICES-1:0]                 credit_ready;
  logic [SLICES-1:0][LANES-1:0]      lane_select;
  logic [LANES-1:0]                  lane_first;
  logic [LANES-1:0]                  lane_credit;
  logic [SLICES-1:0]                 send;
  logic [LANES-1:0]                  lane_sent;
  logic                              work_done;
  logic                              port_move;
  logic                              port_new;
  logic                              take;
  logic                              end_take;
  logic                              end_pending;

  // next state of the buffers
  logic                              port_full_next;
  logic                              work_full_next;
  logic                              work_sure_next;
  logic                              accept_next;

  // decode the lane slices
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    assign port_pending[n] = port_lane[n] && port_coverage[n] != 8'd0;
    assign port_slice[n] = {port_pixel[n][5], port_pixel[n][1], port_pixel[n][0]};
  end

  // take the port
  assign take = ready_q && (frag_valid != '0 || frag_end_valid);
  assign end_take = ready_q && frag_end_valid;

  // capture each lane behind its own gate
  for (genvar n = 0; n < LANES; n++) begin : g_port
    logic                  lane_clk;
    logic [8:0]            pixel;
    logic [DEPTH_BITS-1:0] depth;
    logic [COLOR_BITS-1:0] color;
    logic [7:0]            coverage;

    merlin_clock_gate u_gate (
      .clk        (clk),
      .enable     ((ready_q && frag_valid[n]) || gate_open),
      .test_enable(test_enable),
      .gclk       (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      pixel <= frag_pixel[n];
      depth <= frag_depth[n];
      color <= frag_color[n];
      coverage <= frag_coverage[n];
    end

    assign port_pixel[n] = pixel;
    assign port_depth[n] = depth;
    assign port_color[n] = color;
    assign port_coverage[n] = coverage;
  end

  // Pick the first pending lane of each slice. A lane goes first when no
  // earlier lane of its slice is still pending, which keeps the control
  // apart from the wide data selects.
  for (genvar n = 0; n < LANES; n++) begin : g_first
    assign lane_first[n] = work_pending[n] && (work_pending & work_earlier[n]) == '0;
    assign lane_credit[n] = (work_target[n] & credit_ready) != '0;
    assign lane_sent[n] = work_full && lane_first[n] && lane_credit[n];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_send
    assign credit_ready[s] = credit[s] != 4'd0;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
      assign lane_select[s][n] = lane_first[n] && work_target[n][s];
    end

    always_comb begin
      send[s] = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        send[s] = send[s] || (lane_sent[n] && work_target[n][s]);
      end
    end
  end

  assign work_done = work_full && (work_pending & ~lane_sent) == '0;
  assign port_move = port_full && (!work_full || work_done);

  // Open the port for the next cycle only where a whole group is sure to
  // fit. A group that moves to the work register this cycle leaves it in the
  // next one if its lanes go to different slices that all have a credit to
  // spare.
  for (genvar s = 0; s < SLICES; s++) begin : g_spare
    assign credit_spare[s] = credit[s] >= 4'd2;
  end

  always_comb begin
    work_sure_next = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      if (port_pending[n] && !credit_spare[port_slice[n]]) begin
        work_sure_next = 1'b0;
      end
      for (int m = n + 1; m < LANES; m++) begin
        if (port_pending[n] && port_pending[m] && port_slice[n] == port_slice[m]) begin
          work_sure_next = 1'b0;
        end
      end
    end
  end

  assign work_full_next = (work_full && !work_done) || port_full;
  assign port_full_next = take || (port_full && !port_move);
  assign accept_next = !tile_closed && !end_take;

  // port ready and buffer flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_full <= 1'b0;
      port_lane <= '0;
      port_end <= 1'b0;
      work_full <= 1'b0;
      work_pending <= '0;
      work_end <= 1'b0;
    end else begin
      ready_q <= accept_next && (!port_full_next || !work_full_next || (port_move && work_sure_next));

      if (ready_q) begin
        port_full <= take;
        port_lane <= frag_valid;
        port_end <= frag_end_valid;
      end else if (port_move) begin
        port_full <= 1'b0;
      end

      if (port_move) begin
        work_full <= 1'b1;
        work_pending <= port_pending;
        work_end <= port_end;
      end else begin
        work_full <= work_full && !work_done;
        work_pending <= work_pending & ~lane_sent;
      end
    end
  end

  assign frag_ready = ready_q && rst_n;

  // move a group into the work register
  logic work_clk;

  merlin_clock_gate u_work_gate (
    .clk        (clk),
    .enable     (port_move || gate_open),
    .test_enable(test_enable),
    .gclk       (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_depth <= port_depth;
    work_color <= port_color;
    work_coverage <= port_coverage;
    for (int n = 0; n < LANES; n++) begin
      work_pixel[n] <= {port_pixel[n][8:6], port_pixel[n][4:2]};
      work_target[n] <= SLICES'(1) << port_slice[n];
      for (int m = 0; m < LANES; m++) begin
        work_earlier[n][m] <= m < n && port_slice[m] == port_slice[n];
      end
    end
  end

  // count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_frag_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit[s] <= 4'(CREDITS);
      end else begin
        credit[s] <= credit[s] - 4'(send[s]) + 4'(credit_return[s]);
      end
    end
  end

  // Drive one output register for each slice. The end of a tile leaves in
  // the cycle after the work register has sent its last fragment, so it
  // always follows that slice's last fragment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_frag_valid <= '0;
      slice_frag_end <= '0;
    end else begin
      slice_frag_valid <= send;
      slice_frag_end <= end_pending ? tile_touched : '0;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  out_clk;
    logic [5:0]            pixel;
    logic [DEPTH_BITS-1:0] depth;
    logic [COLOR_BITS-1:0] color;
    logic [7:0]            coverage;
    logic [5:0]            out_pixel;
    logic [DEPTH_BITS-1:0] out_depth;
    logic [COLOR_BITS-1:0] out_color;
    logic [7:0]            out_coverage;

    // select the lane for this slice
    always_comb begin
      pixel = '0;
      depth = '0;
      color = '0;
      coverage = '0;
      for (int n = 0; n < LANES; n++) begin
        if (lane_select[s][n]) begin
          pixel = pixel | work_pixel[n];
          depth = depth | work_depth[n];
          color = color | work_color[n];
          coverage = coverage | work_coverage[n];
        end
      end
    end

    merlin_clock_gate u_gate (
      .clk        (clk),
      .enable     (send[s] || gate_open),
      .test_enable(test_enable),
      .gclk       (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_pixel <= pixel;
      out_depth <= depth;
      out_color <= color;
      out_coverage <= coverage;
    end

    assign slice_frag_pixel[s] = out_pixel;
    assign slice_frag_depth[s] = out_depth;
    assign slice_frag_color[s] = out_color;
    assign slice_frag_coverage[s] = out_coverage;
  end

  // tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      tile_closed <= 1'b0;
      end_pending <= 1'b0;
      ends_delivered <= 1'b0;
      tile_touched <= '0;
      slice_greater_nearer <= 1'b0;
    end else begin
      if (take && !tile_open) begin
        slice_greater_nearer <= config_greater_nearer;
      end

      if (end_take) begin
        tile_open <= 1'b0;
      end else if (take) begin
        tile_open <= 1'b1;
      end

      end_pending <= work_done && work_end;

      if (tile_done) begin
        tile_closed <= 1'b0;
        ends_delivered <= 1'b0;
        tile_touched <= '0;
      end else begin
        if (end_take) begin
          tile_closed <= 1'b1;
        end
        if (end_pending) begin
          ends_delivered <= 1'b1;
        end
        tile_touched <= tile_touched | send;
      end
    end
  end

  function automatic logic [2:0] count_lanes(input logic [LANES-1:0] lanes);
    count_lanes = '0;
    for (int n = 0; n < LANES; n++) begin
      count_lanes = count_lanes + 3'(lanes[n]);
    end
  endfunction

  // Count each group once, in its first cycle in the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_fragments <= '0;
      event_dropped <= '0;
      event_stall <= 1'b0;
      port_new <= 1'b0;
    end else begin
      port_new <= take;
      event_fragments <= port_new ? count_lanes(port_lane) : 3'd0;
      event_dropped <= port_new ? count_lanes(port_lane & ~port_pending) : 3'd0;
      event_stall <= frag_valid != '0 && !ready_q;
    end
  end

  // Checks sample on the falling edge, where every register and clock gate
  // enable has settled.

  // An open port with a full port register must move that group this cycle.
  port_overrun: assert property (@(negedge clk) disable iff (!rst_n)
    ready_q && port_full |-> port_move);

  // check the port in reset
  ready_in_reset: assert property (@(negedge clk) !rst_n |-> !frag_ready);

  for (genvar s = 0; s < SLICES; s++) begin : g_check
    credit_overflow: assert property (@(negedge clk) disable iff (!rst_n)
      credit[s] <= 4'(CREDITS));

    end_alone: assert property (@(negedge clk) disable iff (!rst_n)
      !(slice_frag_valid[s] && slice_frag_end[s]));
  end

endmodule
