// Layer store and resolve schedule

module oit_layer_store
  import merlin_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             gate_open,
  input  logic                             test_enable,

  // slice miss requests and beats
  input  logic [SLICES-1:0]                fill_req_valid,
  input  logic [SLICES-1:0][5:0]           fill_req_pixel,
  input  logic [SLICES-1:0][5:0]           fill_req_victim,
  input  logic [SLICES-1:0]                fill_req_dirty,
  input  logic [SLICES-1:0]                fill_req_read,
  output logic [SLICES-1:0]                fill_req_credit,
  output logic [SLICES-1:0]                fill_valid,
  output logic [SLICES-1:0][BEAT_BITS-1:0] fill_data,
  output logic [SLICES-1:0]                evict_grant,
  input  logic [SLICES-1:0]                evict_valid,
  input  logic [SLICES-1:0][BEAT_BITS-1:0] evict_data,
  output logic [SLICES-1:0]                resolve_valid,

  // slice status
  input  logic [SLICES-1:0]                status_drained,
  input  logic [SLICES-1:0]                status_resolved,

  // tile control
  input  logic [SLICES-1:0]                tile_touched,
  input  logic                             ends_delivered,
  output logic                             tile_done,

  // result collector
  input  logic                             collector_room,
  output logic                             resolve_start,
  output logic [SLICES-1:0]                resolve_mask,
  output logic                             group_reserve,
  output logic                             resolve_busy
);

  // cycles between two steps of one bank, so that a slice gets a pixel every
  // 8 / RESOLVE_LAYERS cycles, or every 4 at the fastest
  localparam int STEP_CYCLES = RESOLVE_LAYERS == 1 ? 2 : 1;

  // cycles from the ends at the slice ports to a drained flag that reflects them
  localparam int DRAIN_WAIT = 4;

  logic [1:0]              bank_idle;
  logic [SLICES-1:0]       drained_q;
  logic [SLICES-1:0]       resolved_q;
  logic [SLICES-1:0]       resolved_seen;
  logic [2:0]              end_age;
  logic                    running;
  logic                    finished;
  logic [7:0]              step;
  logic                    step_phase;
  logic                    step_issue;
  logic                    start;

  // capture the slice status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= '0;
      resolved_q <= '0;
    end else begin
      drained_q <= status_drained;
      resolved_q <= status_resolved;
    end
  end

  // wait for the drained flags to follow the ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_age <= '0;
    end else if (!ends_delivered) begin
      end_age <= '0;
    end else if (end_age != 3'(DRAIN_WAIT)) begin
      end_age <= end_age + 3'd1;
    end
  end

  // Start once every slice of the tile has drained and both banks have
  // written their last evict.
  assign start = ends_delivered && end_age == 3'(DRAIN_WAIT) && !running && !finished
                 && (drained_q | ~tile_touched) == '1 && bank_idle == 2'b11;

  // Advance only at the start of a group of four steps, when the collector
  // can take the group's beat in both banks.
  assign step_issue = running && step_phase && (step[1:0] != 2'd0 || collector_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      step <= '0;
      step_phase <= 1'b0;
      resolve_mask <= '0;
      resolved_seen <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        step <= '0;
        step_phase <= 1'b1;
        resolve_mask <= tile_touched;
        resolved_seen <= '0;
      end else begin
        if (step_issue) begin
          step <= step + 8'd1;
          if (step == 8'd255) begin
            running <= 1'b0;
            finished <= 1'b1;
          end
        end
        step_phase <= STEP_CYCLES == 1 || !step_issue;
        resolved_seen <= resolved_seen | resolved_q;
      end

      if (tile_done) begin
        finished <= 1'b0;
      end
    end
  end

  // The tile is done when the schedule has ended and every slice of the tile
  // has sent its last result.
  assign tile_done = finished && (resolved_seen | ~resolve_mask) == '1;
  assign resolve_start = start;
  assign group_reserve = step_issue && step[1:0] == 2'd0;
  assign resolve_busy = running || finished;

  // two banks, slot j of bank b serving slice {j[1], b, j[0]}
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [3:0]                 slot_req_valid;
    logic [3:0][5:0]            slot_req_pixel;
    logic [3:0][5:0]            slot_req_victim;
    logic [3:0]                 slot_req_dirty;
    logic [3:0]                 slot_req_read;
    logic [3:0]                 slot_credit;
    logic [3:0]                 slot_fill_valid;
    logic [3:0][BEAT_BITS-1:0]  slot_fill_data;
    logic [3:0]                 slot_grant;
    logic [3:0]                 slot_evict_valid;
    logic [3:0][BEAT_BITS-1:0]  slot_evict_data;
    logic [3:0]                 slot_resolve_valid;
    logic [3:0]                 slot_touched;

    for (genvar j = 0; j < 4; j++) begin : g_slot
      localparam int S = (j / 2) * 4 + b * 2 + (j % 2);

      assign slot_req_valid[j] = fill_req_valid[S];
      assign slot_req_pixel[j] = fill_req_pixel[S];
      assign slot_req_victim[j] = fill_req_victim[S];
      assign slot_req_dirty[j] = fill_req_dirty[S];
      assign slot_req_read[j] = fill_req_read[S];
      assign slot_evict_valid[j] = evict_valid[S];
      assign slot_evict_data[j] = evict_data[S];
      assign slot_touched[j] = resolve_mask[S];

      assign fill_req_credit[S] = slot_credit[j];
      assign fill_valid[S] = slot_fill_valid[j];
      assign fill_data[S] = slot_fill_data[j];
      assign evict_grant[S] = slot_grant[j];
      assign resolve_valid[S] = slot_resolve_valid[j];
    end

    oit_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .gate_open      (gate_open),
      .test_enable    (test_enable),
      .fill_req_valid (slot_req_valid),
      .fill_req_pixel (slot_req_pixel),
      .fill_req_victim(slot_req_victim),
      .fill_req_dirty (slot_req_dirty),
      .fill_req_read  (slot_req_read),
      .fill_req_credit(slot_credit),
      .fill_valid     (slot_fill_valid),
      .fill_data      (slot_fill_data),
      .evict_grant    (slot_grant),
      .evict_valid    (slot_evict_valid),
      .evict_data     (slot_evict_data),
      .resolve_hold   (running),
      .step_valid     (step_issue),
      .step_slot      (step[1:0]),
      .step_pixel     (step[7:2]),
      .step_touched   (slot_touched[step[1:0]]),
      .resolve_valid  (slot_resolve_valid),
      .idle           (bank_idle[b])
    );
  end

  // Checks sample on the falling edge, where every register and clock gate
  // enable has settled.

  // check the schedule
  if (STEP_CYCLES > 1) begin : g_spacing
    pulse_spacing: assert property (@(negedge clk) disable iff (!rst_n)
      step_issue |=> !step_issue);
  end

  no_resolve_before_drain: assert property (@(negedge clk) disable iff (!rst_n)
    start |-> ends_delivered);

endmodule
