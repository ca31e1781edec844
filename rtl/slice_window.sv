// Slice fragment window

module slice_window
  import merlin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // fragments from the port registers
  input  logic                  frag_valid,
  input  logic [5:0]            frag_pixel,
  input  logic [DEPTH_BITS-1:0] frag_depth,
  input  logic [COLOR_BITS-1:0] frag_color,
  input  logic [7:0]            frag_coverage,
  output logic                  credit,

  // slot state
  input  logic [SLOTS-1:0]      slot_valid,
  input  logic [SLOTS*6-1:0]    slot_tag,
  input  logic [SLOTS-1:0]      slot_ready,
  input  logic [SLOTS-1:0]      slot_filled,
  input  logic [SLOTS-1:0]      slot_busy,
  input  logic [SLOTS-1:0]      slot_full,
  input  logic [SLOTS-1:0]      slot_seven,
  output logic [SLOTS-1:0]      slot_waiting,

  // issue in this cycle
  output logic                  issue_now,
  output logic [SLOTS-1:0]      issue_now_slot,
  output logic                  issue_now_overflow,

  // issued fragment, registered for the insert
  output logic                  issue_valid,
  output logic [SLOTS-1:0]      issue_slot,
  output logic                  issue_overflow,
  output logic [DEPTH_BITS-1:0] issue_depth,
  output logic [COLOR_BITS-1:0] issue_color,
  output logic [7:0]            issue_coverage,

  // oldest miss
  output logic                  miss_valid,
  output logic [5:0]            miss_pixel,
  output logic                  empty
);

  localparam int ENTRY_BITS = 6 + DEPTH_BITS + COLOR_BITS + 8;

  logic [WINDOW-1:0]     entry_valid;
  logic [ENTRY_BITS-1:0] entry [WINDOW];
  logic [WINDOW-1:0]     entry_clk;
  logic                  issue_clk;
  logic [WINDOW-1:0]     older [WINDOW];
  logic [WINDOW-1:0]     free;
  logic [WINDOW-1:0]     allocate;
  logic [SLOTS-1:0]      hit [WINDOW];
  logic [WINDOW-1:0]     eligible;
  logic [WINDOW-1:0]     waited;
  logic [WINDOW-1:0]     candidate;
  logic [WINDOW-1:0]     missing;
  logic [WINDOW-1:0]     select;
  logic [WINDOW-1:0]     miss_select;
  logic [ENTRY_BITS-1:0] chosen;
  logic [SLOTS-1:0]      in_flight;

  // Pick the lowest free entry for an arriving fragment
  assign free = ~entry_valid;

  always_comb begin
    allocate = '0;
    for (int e = WINDOW - 1; e >= 0; e--) begin
      if (free[e]) begin
        allocate = '0;
        allocate[e] = frag_valid;
      end
    end
  end

  // Store the fragment
  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    merlin_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate[e] || !rst_n),
      .test_enable(test_enable),
      .gclk       (entry_clk[e])
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= {frag_coverage, frag_color, frag_depth, frag_pixel};
    end

    assign entry[e] = data;
  end

  // Keep the age order, older[i][j] set when entry i came before entry j
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < WINDOW; i++) begin
        older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WINDOW; i++) begin
        for (int j = 0; j < WINDOW; j++) begin
          if (allocate[j] && i != j) begin
            older[i][j] <= 1'b1;
          end else if (allocate[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Match each entry against the slot tags
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        hit[e][s] = entry_valid[e] && slot_valid[s] && (entry[e][5:0] == slot_tag[6*s +: 6]);
      end
      eligible[e] = |(hit[e] & slot_ready);
      waited[e] = |(hit[e] & slot_filled);
      missing[e] = entry_valid[e] && !(|hit[e]);
    end
  end

  always_comb begin
    slot_waiting = '0;
    for (int e = 0; e < WINDOW; e++) begin
      slot_waiting = slot_waiting | hit[e];
    end
  end

  // Give a slot whose fill ends in this cycle the issue, so the fill latency
  // never depends on other pixels in the window
  assign candidate = (|(eligible & waited)) ? (eligible & waited) : eligible;

  // Issue the oldest candidate
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      select[e] = candidate[e];
      miss_select[e] = missing[e];
      for (int j = 0; j < WINDOW; j++) begin
        if (j != e && older[j][e]) begin
          select[e] = select[e] && !candidate[j];
          miss_select[e] = miss_select[e] && !missing[j];
        end
      end
    end
  end

  always_comb begin
    chosen = '0;
    issue_now_slot = '0;
    miss_pixel = '0;
    for (int e = 0; e < WINDOW; e++) begin
      chosen = chosen | ({ENTRY_BITS{select[e]}} & entry[e]);
      issue_now_slot = issue_now_slot | ({SLOTS{select[e]}} & hit[e]);
      miss_pixel = miss_pixel | ({6{miss_select[e]}} & entry[e][5:0]);
    end
  end

  assign issue_now = |eligible;
  assign miss_valid = |missing;
  assign credit = issue_now;

  // Mark a ninth layer in its issue cycle, counting the insert in flight
  assign in_flight = issue_valid ? issue_slot : '0;
  assign issue_now_overflow = |(issue_now_slot & (slot_full | (in_flight & slot_seven)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~select) | allocate;
    end
  end

  // Register the issued fragment
  merlin_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue_now || !rst_n),
    .test_enable(test_enable),
    .gclk       (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
      issue_overflow <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      issue_slot <= issue_now_slot;
      issue_overflow <= issue_now_overflow;
    end
  end

  always_ff @(posedge issue_clk) begin
    {issue_coverage, issue_color, issue_depth} <= chosen[ENTRY_BITS-1:6];
  end

  assign empty = !(|entry_valid) && !issue_valid;

`ifndef SYNTHESIS
  // Arm the checks after eight cycles of reset
  logic checks_armed;

  merlin_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // Check the window's own rules
  a_entry_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    frag_valid |-> |free);

  a_issue_not_busy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue_now |-> !(|(issue_now_slot & slot_busy)));

  a_insert_not_busy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue_valid && !issue_overflow |-> !(|(issue_slot & slot_busy)));

  a_issue_one_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue_now |-> $onehot(issue_now_slot));
`endif

endmodule
