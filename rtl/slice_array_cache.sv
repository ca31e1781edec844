// Slice pixel arrays and tags

module slice_array_cache
  import merlin_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // slot state
  output logic [SLOTS-1:0]             slot_valid,
  output logic [SLOTS*6-1:0]           slot_tag,
  output logic [SLOTS-1:0]             slot_dirty,
  output logic [SLOTS-1:0]             slot_busy,
  output logic [SLOTS-1:0]             slot_filling,
  output logic [SLOTS-1:0]             slot_ready,
  output logic [SLOTS-1:0]             slot_full,
  output logic [SLOTS-1:0]             slot_seven,
  output logic [SLOTS*SLOTS-1:0]       slot_older,

  // issue in this cycle
  input  logic                         issue_now,
  input  logic [SLOTS-1:0]             issue_now_slot,
  input  logic                         issue_now_overflow,

  // insert in the cycle after issue
  input  logic                         insert_valid,
  input  logic [SLOTS-1:0]             insert_slot,
  input  logic [LAYERS*LAYER_BITS-1:0] insert_array,
  input  logic [SLOTS-1:0]             read_slot,
  output logic [LAYERS*LAYER_BITS-1:0] read_array,

  // merged layer
  input  logic                         merge_valid,
  input  logic [SLOTS-1:0]             merge_slot,
  input  logic [LAYER_BITS-1:0]        merge_layer,

  // fill and evict
  input  logic                         allocate_valid,
  input  logic [SLOTS-1:0]             allocate_slot,
  input  logic [5:0]                   allocate_pixel,
  input  logic                         allocate_empty,
  input  logic                         fill_write,
  input  logic [SLOTS-1:0]             fill_slot,
  input  logic                         fill_half,
  input  logic [BEAT_BITS-1:0]         fill_layers,
  input  logic [SLOTS-1:0]             fill_finish,
  input  logic [SLOTS-1:0]             evict_slot,
  input  logic                         evict_half,
  output logic [BEAT_BITS-1:0]         evict_layers,

  // tile maps
  input  logic                         touch_valid,
  input  logic [5:0]                   touch_pixel,
  input  logic                         store_valid,
  input  logic [5:0]                   store_pixel,
  input  logic                         clear_valid,
  input  logic [5:0]                   clear_pixel,
  input  logic [SLOTS-1:0]             clear_slot,
  output logic [63:0]                  touched,
  output logic [63:0]                  stored
);

  localparam int ARRAY_BITS = LAYERS * LAYER_BITS;
  localparam int TAIL_BITS = (LAYERS - 1 - LAYERS / 2) * LAYER_BITS;

  logic [ARRAY_BITS-1:0] array [SLOTS];
  logic [SLOTS-1:0]      touch;
  logic                  map_clk;
  logic                  tag_clk;

  // Keep the arrays, gated in three groups: layers 0 to 3, 4 to 6 and 7
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                    write_insert;
    logic                    write_low;
    logic                    write_high;
    logic                    write_merge;
    logic                    clear;
    logic                    low_clk;
    logic                    tail_clk;
    logic                    last_clk;
    logic [BEAT_BITS-1:0]    low;
    logic [TAIL_BITS-1:0]    tail;
    logic [LAYER_BITS-1:0]   last;

    assign write_insert = insert_valid && insert_slot[s];
    assign write_low = fill_write && fill_slot[s] && !fill_half;
    assign write_high = fill_write && fill_slot[s] && fill_half;
    assign write_merge = merge_valid && merge_slot[s];
    assign clear = allocate_valid && allocate_slot[s] && allocate_empty;

    merlin_clock_gate u_low_gate (
      .clk        (clk),
      .enable     (write_insert || write_low || clear || !rst_n),
      .test_enable(test_enable),
      .gclk       (low_clk)
    );

    merlin_clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (write_insert || write_high || clear || !rst_n),
      .test_enable(test_enable),
      .gclk       (tail_clk)
    );

    merlin_clock_gate u_last_gate (
      .clk        (clk),
      .enable     (write_insert || write_high || write_merge || clear || !rst_n),
      .test_enable(test_enable),
      .gclk       (last_clk)
    );

    // Write the insert, a fill beat or empty layers. Each gated group is written
    // whole, so the flops need no hold path.
    always_ff @(posedge low_clk) begin
      low <= ({BEAT_BITS{write_insert}} & insert_array[BEAT_BITS-1:0])
           | ({BEAT_BITS{write_low}} & fill_layers);
    end

    always_ff @(posedge tail_clk) begin
      tail <= ({TAIL_BITS{write_insert}} & insert_array[ARRAY_BITS-LAYER_BITS-1:BEAT_BITS])
            | ({TAIL_BITS{write_high}} & fill_layers[TAIL_BITS-1:0]);
    end

    always_ff @(posedge last_clk) begin
      last <= ({LAYER_BITS{write_insert}} & insert_array[ARRAY_BITS-1 -: LAYER_BITS])
            | ({LAYER_BITS{write_high}} & fill_layers[BEAT_BITS-1 -: LAYER_BITS])
            | ({LAYER_BITS{write_merge}} & merge_layer);
    end

    assign array[s] = {last, tail, low};

    // Flag the seventh and eighth layer for the window, from fill beat 1 as it is written
    assign slot_full[s] = fill_finish[s] ? |fill_layers[BEAT_BITS-1 -: 8] : |last[LAYER_BITS-1 -: 8];
    assign slot_seven[s] = |tail[TAIL_BITS-1 -: 8];
  end

  // Read the slot of the insert or the resolve
  always_comb begin
    read_array = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_array = read_array | ({ARRAY_BITS{read_slot[s]}} & array[s]);
    end
  end

  // Read the victim half by half
  always_comb begin
    evict_layers = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (evict_slot[s]) begin
        evict_layers = evict_layers | (evict_half ? array[s][ARRAY_BITS-1:BEAT_BITS] : array[s][BEAT_BITS-1:0]);
      end
    end
  end

  // Track the slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_dirty <= '0;
      slot_busy <= '0;
      slot_filling <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_valid && allocate_slot[s]) begin
          slot_valid[s] <= 1'b1;
          slot_dirty[s] <= 1'b0;
          slot_filling[s] <= !allocate_empty;
        end else begin
          if (clear_valid && clear_slot[s]) begin
            slot_valid[s] <= 1'b0;
            slot_dirty[s] <= 1'b0;
          end else if (issue_now && issue_now_slot[s]) begin
            slot_dirty[s] <= 1'b1;
          end
          if (fill_finish[s]) begin
            slot_filling[s] <= 1'b0;
          end
        end
        if (issue_now && issue_now_overflow && issue_now_slot[s]) begin
          slot_busy[s] <= 1'b1;
        end else if (merge_valid && merge_slot[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  assign slot_ready = (slot_valid & ~slot_busy & ~slot_filling) | fill_finish;

  // Move the tag to the new pixel when the slot is taken
  merlin_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (allocate_valid || !rst_n),
    .test_enable(test_enable),
    .gclk       (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_tag[6*s +: 6] <= '0;
      end else if (allocate_valid && allocate_slot[s]) begin
        slot_tag[6*s +: 6] <= allocate_pixel;
      end
    end
  end

  // Order the slots by last use, older[i][j] set when slot i was used before slot j
  logic [SLOTS-1:0] older [SLOTS];

  assign touch = (issue_now ? issue_now_slot : '0) | (allocate_valid ? allocate_slot : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          older[i][j] <= (i < j);
        end
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (i == j) begin
            older[i][j] <= 1'b0;
          end else if (touch[i] && !touch[j]) begin
            older[i][j] <= 1'b0;
          end else if (touch[j] && !touch[i]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_older[SLOTS*i +: SLOTS] = older[i];
    end
  end

  // Keep the touched and stored maps of the tile
  merlin_clock_gate u_map_gate (
    .clk        (clk),
    .enable     (touch_valid || store_valid || clear_valid || !rst_n),
    .test_enable(test_enable),
    .gclk       (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      touched <= '0;
      stored <= '0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        if (touch_valid && touch_pixel == 6'(p)) begin
          touched[p] <= 1'b1;
        end else if (clear_valid && clear_pixel == 6'(p)) begin
          touched[p] <= 1'b0;
        end
        if (store_valid && store_pixel == 6'(p)) begin
          stored[p] <= 1'b1;
        end else if (clear_valid && clear_pixel == 6'(p)) begin
          stored[p] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks after eight cycles of reset
  logic checks_armed;

  merlin_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // Check that writes to one slot never meet
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    a_one_writer: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      $onehot0({insert_valid && insert_slot[s], fill_write && fill_slot[s], allocate_valid && allocate_slot[s],
                merge_valid && merge_slot[s]}));
  end
`endif

endmodule
