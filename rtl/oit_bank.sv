// Layer store bank controller

module oit_bank
  import merlin_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       gate_open,
  input  logic                       test_enable,

  // miss requests from the four slices
  input  logic [3:0]                 fill_req_valid,
  input  logic [3:0][5:0]            fill_req_pixel,
  input  logic [3:0][5:0]            fill_req_victim,
  input  logic [3:0]                 fill_req_dirty,
  input  logic [3:0]                 fill_req_read,
  output logic [3:0]                 fill_req_credit,

  // fill and evict beats
  output logic [3:0]                 fill_valid,
  output logic [3:0][BEAT_BITS-1:0]  fill_data,
  output logic [3:0]                 evict_grant,
  input  logic [3:0]                 evict_valid,
  input  logic [3:0][BEAT_BITS-1:0]  evict_data,

  // resolve schedule
  input  logic                       resolve_hold,
  input  logic                       step_valid,
  input  logic [1:0]                 step_slot,
  input  logic [5:0]                 step_pixel,
  input  logic                       step_touched,
  output logic [3:0]                 resolve_valid,

  output logic                       idle
);

  localparam int EVICT_STAGES = 4;

  // request registers
  logic [3:0]                        pending;
  logic [3:0]                        outstanding;
  logic [3:0][5:0]                   request_pixel;
  logic [3:0][5:0]                   request_victim;
  logic [3:0]                        request_dirty;
  logic [3:0]                        request_read;

  // arbitration
  logic [1:0]                        priority_slot;
  logic [3:0]                        eligible;
  logic                              grant_valid;
  logic [1:0]                        grant_slot;
  logic [3:0]                        grant;

  // evict pipeline, stage k holds a grant of k cycles ago
  logic [EVICT_STAGES:1]             evict_stage;
  logic [EVICT_STAGES:1][1:0]        evict_slot;
  logic [BEAT_BITS-1:0]              evict_beat0;
  logic [BEAT_BITS-1:0]              evict_beat1;
  logic                              evict_beat0_seen;
  logic                              evict_beat1_seen;

  // macro pairs
  logic                              fill_read;
  logic                              resolve_read;
  logic                              evict_write;
  logic                              pair0_enable;
  logic                              pair0_write;
  logic [7:0]                        pair0_address;
  logic                              pair1_enable;
  logic                              pair1_write;
  logic [7:0]                        pair1_address;
  logic [3:0][127:0]                 read_data;

  // read pipeline
  logic                              stage1_read;
  logic [1:0]                        stage1_slot;
  logic                              stage1_credit;
  logic                              stage1_pulse;
  logic                              stage2_read;
  logic [1:0]                        stage2_slot;
  logic                              stage2_credit;
  logic [BEAT_BITS-1:0]              beat0;
  logic [BEAT_BITS-1:0]              beat1;
  logic [3:0]                        beat0_select;
  logic [3:0]                        beat1_select;

  // evicted pixel map
  logic [255:0]                      evicted;
  logic                              map_set;
  logic                              map_clear;
  logic [7:0]                        map_set_address;
  logic [7:0]                        map_clear_address;

  // capture requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      outstanding <= '0;
    end else begin
      pending <= (pending & ~grant) | fill_req_valid;
      outstanding <= (outstanding & ~fill_req_credit) | fill_req_valid;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_request
    logic       request_clk;
    logic [5:0] pixel;
    logic [5:0] victim;
    logic       dirty;
    logic       read;

    merlin_clock_gate u_gate (
      .clk        (clk),
      .enable     (fill_req_valid[j] || gate_open),
      .test_enable(test_enable),
      .gclk       (request_clk)
    );

    always_ff @(posedge request_clk) begin
      pixel <= fill_req_pixel[j];
      victim <= fill_req_victim[j];
      dirty <= fill_req_dirty[j];
      read <= fill_req_read[j];
    end

    assign request_pixel[j] = pixel;
    assign request_victim[j] = victim;
    assign request_dirty[j] = dirty;
    assign request_read[j] = read;
  end

  // Arbitrate round robin. A read cannot start in a cycle in which an evict
  // writes its first pair, since the read needs the pair then and the
  // second pair in the cycle after, as the write does.
  assign evict_write = evict_stage[EVICT_STAGES];

  for (genvar j = 0; j < 4; j++) begin : g_eligible
    assign eligible[j] = pending[j] && !resolve_hold && !(request_read[j] && evict_write);
  end

  always_comb begin
    grant_valid = 1'b0;
    grant_slot = '0;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(priority_slot + 2'(k))]) begin
        grant_valid = 1'b1;
        grant_slot = 2'(priority_slot + 2'(k));
      end
    end
    grant = '0;
    grant[grant_slot] = grant_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_slot <= '0;
    end else if (grant_valid) begin
      priority_slot <= grant_slot + 2'd1;
    end
  end

  // drive the first pair
  assign fill_read = grant_valid && request_read[grant_slot];
  assign resolve_read = step_valid && step_touched && evicted[{step_slot, step_pixel}];

  always_comb begin
    pair0_enable = fill_read || resolve_read || evict_write;
    pair0_write = evict_write;
    if (evict_write) begin
      pair0_address = {evict_slot[EVICT_STAGES], request_victim[evict_slot[EVICT_STAGES]]};
    end else if (step_valid) begin
      pair0_address = {step_slot, step_pixel};
    end else begin
      pair0_address = {grant_slot, request_pixel[grant_slot]};
    end
  end

  // The second pair repeats the first one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair1_enable <= 1'b0;
      pair1_write <= 1'b0;
    end else begin
      pair1_enable <= pair0_enable;
      pair1_write <= pair0_write;
    end
  end

  always_ff @(posedge clk) begin
    pair1_address <= pair0_address;
  end

  // macros 2k and 2k+1 hold the low and high halves of a beat
  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    if (k < 2) begin : g_pair0
      assign enable = pair0_enable;
      assign write = pair0_write;
      assign address = pair0_address;
      assign write_data = evict_beat0[128*k +: 128];
    end else begin : g_pair1
      assign enable = pair1_enable;
      assign write = pair1_write;
      assign address = pair1_address;
      assign write_data = evict_beat1[128*(k-2) +: 128];
    end

    merlin_sram u_sram (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[k])
    );
  end

  // grant evicts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_grant <= '0;
      evict_stage <= '0;
    end else begin
      evict_grant <= grant & request_dirty;
      evict_stage <= {evict_stage[EVICT_STAGES-1:1], grant_valid && request_dirty[grant_slot]};
    end
  end

  always_ff @(posedge clk) begin
    evict_slot <= {evict_slot[EVICT_STAGES-1:1], grant_slot};
  end

  // Take beat 0 three cycles after the grant and beat 1 four cycles after:
  // one cycle to the slice, two inside it, one back.
  logic evict0_clk;
  logic evict1_clk;

  merlin_clock_gate u_evict0_gate (
    .clk        (clk),
    .enable     (evict_stage[3] || gate_open),
    .test_enable(test_enable),
    .gclk       (evict0_clk)
  );

  merlin_clock_gate u_evict1_gate (
    .clk        (clk),
    .enable     (evict_stage[4] || gate_open),
    .test_enable(test_enable),
    .gclk       (evict1_clk)
  );

  always_ff @(posedge evict0_clk) begin
    evict_beat0 <= evict_data[evict_slot[3]];
  end

  always_ff @(posedge evict1_clk) begin
    evict_beat1 <= evict_data[evict_slot[4]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_beat0_seen <= 1'b0;
      evict_beat1_seen <= 1'b0;
    end else begin
      evict_beat0_seen <= evict_stage[3] && evict_valid[evict_slot[3]];
      evict_beat1_seen <= evict_stage[4] && evict_valid[evict_slot[4]];
    end
  end

  // run the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_read <= 1'b0;
      stage1_credit <= 1'b0;
      stage1_pulse <= 1'b0;
      stage2_read <= 1'b0;
      stage2_credit <= 1'b0;
    end else begin
      stage1_read <= fill_read || resolve_read;
      stage1_credit <= grant_valid && !request_dirty[grant_slot];
      stage1_pulse <= step_valid && step_touched;
      stage2_read <= stage1_read;
      stage2_credit <= stage1_credit;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot <= step_valid ? step_slot : grant_slot;
    stage2_slot <= stage1_slot;
  end

  // register the beats at the bank
  logic beat0_clk;
  logic beat1_clk;

  merlin_clock_gate u_beat0_gate (
    .clk        (clk),
    .enable     (stage1_read || gate_open),
    .test_enable(test_enable),
    .gclk       (beat0_clk)
  );

  merlin_clock_gate u_beat1_gate (
    .clk        (clk),
    .enable     (stage2_read || gate_open),
    .test_enable(test_enable),
    .gclk       (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= {read_data[1], read_data[0]};
  end

  always_ff @(posedge beat1_clk) begin
    beat1 <= {read_data[3], read_data[2]};
  end

  // drive the slice ports
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst_n) begin
        beat0_select[j] <= 1'b0;
        beat1_select[j] <= 1'b0;
        fill_valid[j] <= 1'b0;
        resolve_valid[j] <= 1'b0;
        fill_req_credit[j] <= 1'b0;
      end else begin
        beat0_select[j] <= stage1_read && stage1_slot == 2'(j);
        beat1_select[j] <= stage2_read && stage2_slot == 2'(j);
        fill_valid[j] <= (stage1_read && stage1_slot == 2'(j)) || (stage2_read && stage2_slot == 2'(j));
        resolve_valid[j] <= stage1_pulse && stage1_slot == 2'(j);
        fill_req_credit[j] <= (stage2_credit && stage2_slot == 2'(j))
                              || (evict_stage[EVICT_STAGES] && evict_slot[EVICT_STAGES] == 2'(j));
      end
    end
  end

  // Zero the beat bus of every slice that is not being filled, so that the
  // buses of idle slices do not toggle.
  for (genvar j = 0; j < 4; j++) begin : g_fill
    assign fill_data[j] = ({BEAT_BITS{beat0_select[j]}} & beat0) | ({BEAT_BITS{beat1_select[j]}} & beat1);
  end

  // Mark pixels as their evicts are written. The resolve clears them as it
  // passes.
  assign map_set = evict_write;
  assign map_set_address = {evict_slot[EVICT_STAGES], request_victim[evict_slot[EVICT_STAGES]]};

  // Clear a bit in the cycle after its read, which is the only read of that
  // pixel in the tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_clear <= 1'b0;
    end else begin
      map_clear <= step_valid && step_touched;
    end
  end

  always_ff @(posedge clk) begin
    map_clear_address <= {step_slot, step_pixel};
  end

  logic map_clk;

  merlin_clock_gate u_map_gate (
    .clk        (clk),
    .enable     (map_set || map_clear || gate_open),
    .test_enable(test_enable),
    .gclk       (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      evicted <= '0;
    end else begin
      if (map_set) begin
        evicted[map_set_address] <= 1'b1;
      end
      if (map_clear) begin
        evicted[map_clear_address] <= 1'b0;
      end
    end
  end

  assign idle = pending == '0 && outstanding == '0 && evict_stage == '0
                && !stage1_read && !stage2_read && !pair1_enable;

  // Checks sample on the falling edge, where every register and clock gate
  // enable has settled.

  // check that each macro is enabled only for a read whose data is taken or
  // for a write of an evict beat that arrived
  pair0_read_used: assert property (@(negedge clk) disable iff (!rst_n)
    pair0_enable && !pair0_write |=> stage1_read);

  pair0_write_beat: assert property (@(negedge clk) disable iff (!rst_n)
    pair0_enable && pair0_write |-> evict_beat0_seen);

  pair1_read_used: assert property (@(negedge clk) disable iff (!rst_n)
    pair1_enable && !pair1_write |=> stage2_read);

  pair1_write_beat: assert property (@(negedge clk) disable iff (!rst_n)
    pair1_enable && pair1_write |-> evict_beat1_seen);

  // check the sources of the first pair
  one_source: assert property (@(negedge clk) disable iff (!rst_n)
    $onehot0({fill_read, resolve_read, evict_write}));

  no_request_in_resolve: assert property (@(negedge clk) disable iff (!rst_n)
    !(step_valid && grant_valid));

  // check the slice side of each request
  logic [3:0] lone_request;

  for (genvar j = 0; j < 4; j++) begin : g_check
    one_outstanding: assert property (@(negedge clk) disable iff (!rst_n)
      fill_req_valid[j] |-> !outstanding[j]);

    // A read request that finds the bank idle has beat 0 at the slice port
    // three cycles after the request was there.
    assign lone_request[j] = fill_req_valid[j] && fill_req_read[j] && fill_req_valid == 4'(1 << j)
                             && pending == '0 && !evict_stage[3] && !resolve_hold;

    fill_latency: assert property (@(negedge clk) disable iff (!rst_n)
      $past(lone_request[j], 3) |-> fill_valid[j]);

    evict_on_time: assert property (@(negedge clk) disable iff (!rst_n)
      evict_valid[j] == ((evict_stage[3] && evict_slot[3] == 2'(j))
                         || (evict_stage[4] && evict_slot[4] == 2'(j))));
  end

endmodule
