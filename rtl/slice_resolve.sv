// Slice resolve and tile end

module slice_resolve
  import merlin_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // tile end and drain
  input  logic                         frag_end,
  input  logic                         drain_ready,
  input  logic [63:0]                  touched,
  input  logic [63:0]                  stored,
  input  logic [SLOTS-1:0]             slot_valid,
  input  logic [SLOTS*6-1:0]           slot_tag,

  // pixel sources
  input  logic                         resolve_valid,
  input  logic [BEAT_BITS-1:0]         fill_data,
  input  logic [LAYERS*LAYER_BITS-1:0] read_array,
  output logic [SLOTS-1:0]             source_slot,
  output logic                         hold_beat,

  // clearing of the resolved pixel
  output logic                         clear_valid,
  output logic [5:0]                   clear_pixel,
  output logic [SLOTS-1:0]             clear_slot,

  // results and status, to the port registers
  output logic                         result_valid,
  output logic [COLOR_BITS-1:0]        result_color,
  output logic                         drained,
  output logic                         resolved,
  output logic                         active
);

  localparam int STEPS = LAYERS / RESOLVE_LAYERS;
  localparam int BEAT_LAYERS = BEAT_BITS / LAYER_BITS;
  localparam int PICK_BITS = LAYER_BITS - DEPTH_BITS;

  logic                  gated_clk;
  logic                  ending;
  logic                  resolving;
  logic                  resolving_next;
  logic                  start_resolve;
  logic                  finish_empty;
  logic                  finish_last;
  logic [5:0]            pixel;
  logic [5:0]            lookup_pixel;
  logic [SLOTS-1:0]      lookup_slot;
  logic                  source_bank;
  logic [STEPS-1:0]      step_next;
  logic [STEPS-1:0]      step;
  logic                  step_valid;
  logic                  last_step;
  logic [LAYER_BITS-1:0] cached_layer [LAYERS];
  logic [LAYER_BITS-1:0] stored_layer [LAYERS];
  logic [PICK_BITS-1:0]  step_pick [RESOLVE_LAYERS];
  logic [PICK_BITS-1:0]  picked [RESOLVE_LAYERS];
  logic [COLOR_BITS-1:0] step_effective [RESOLVE_LAYERS];
  logic [COLOR_BITS-1:0] effective [RESOLVE_LAYERS];
  logic [7:0]            transmit_chain [RESOLVE_LAYERS+1];
  logic [7:0]            transmit;
  logic [7:0]            layer_transmit [RESOLVE_LAYERS];
  logic [23:0]           layer_color [RESOLVE_LAYERS];
  logic [7:0]            transmit_after;
  logic [23:0]           color_chain [RESOLVE_LAYERS+1];
  logic [23:0]           color;
  logic                  picked_valid;
  logic                  picked_last;
  logic                  picked_final;
  logic                  effective_valid;
  logic                  effective_last;
  logic                  effective_final;
  logic                  blend_valid;
  logic                  blend_last;
  logic                  blend_final;

  merlin_clock_gate u_gate (
    .clk        (clk),
    .enable     (ending || resolving || picked_valid || effective_valid || blend_valid || !rst_n),
    .test_enable(test_enable),
    .gclk       (gated_clk)
  );

  // Wait for the drain after the tile end
  assign start_resolve = ending && drain_ready;
  assign finish_empty = start_resolve && (touched == '0);
  assign finish_last = blend_valid && blend_last && blend_final;
  assign resolving_next = (start_resolve && !finish_empty) || (resolving && !finish_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending <= 1'b0;
      resolving <= 1'b0;
    end else begin
      if (frag_end) begin
        ending <= 1'b1;
      end else if (start_resolve) begin
        ending <= 1'b0;
      end
      resolving <= resolving_next;
    end
  end

  // Step through the layers of one pixel, step 0 in the cycle of the pulse
  assign step = {step_next[STEPS-1:1], resolve_valid};
  assign step_valid = |step;
  assign last_step = step[STEPS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_next <= '0;
      pixel <= '0;
    end else begin
      step_next <= {step[STEPS-2:0], 1'b0};
      if (last_step) begin
        pixel <= pixel + 1'b1;
      end
    end
  end

  // Keep beat 1 in the fill port register until its last layers are taken
  if (STEPS > 2) begin : g_hold
    assign hold_beat = |step_next[STEPS-2:1];
  end else begin : g_no_hold
    assign hold_beat = 1'b0;
  end

  // Look up the next pixel one cycle ahead of its pulse
  assign lookup_pixel = last_step ? pixel + 1'b1 : pixel;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lookup_slot <= '0;
      source_bank <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        lookup_slot[s] <= resolving_next && slot_valid[s] && (slot_tag[6*s +: 6] == lookup_pixel);
      end
      source_bank <= stored[lookup_pixel];
    end
  end

  assign source_slot = lookup_slot;

  // Gather each layer from the slot and from the beats
  for (genvar i = 0; i < LAYERS; i++) begin : g_source
    if (i < RESOLVE_LAYERS) begin : g_direct
      assign stored_layer[i] = fill_data[i*LAYER_BITS +: LAYER_BITS];
    end else if (i < BEAT_LAYERS) begin : g_held
      logic [LAYER_BITS-1:DEPTH_BITS] held;

      always_ff @(posedge gated_clk) begin
        if (resolve_valid) begin
          held <= fill_data[i*LAYER_BITS + DEPTH_BITS +: PICK_BITS];
        end
      end

      assign stored_layer[i] = {held, {DEPTH_BITS{1'b0}}};
    end else begin : g_second
      assign stored_layer[i] = fill_data[(i-BEAT_LAYERS)*LAYER_BITS +: LAYER_BITS];
    end

    assign cached_layer[i] = read_array[i*LAYER_BITS +: LAYER_BITS];
  end

  // Pick the layers of this step
  for (genvar j = 0; j < RESOLVE_LAYERS; j++) begin : g_pick
    logic [PICK_BITS-1:0] from_slot;
    logic [PICK_BITS-1:0] from_bank;

    always_comb begin
      from_slot = '0;
      from_bank = '0;
      for (int k = 0; k < STEPS; k++) begin
        from_slot = from_slot | ({PICK_BITS{step[k]}} & cached_layer[k*RESOLVE_LAYERS + j][LAYER_BITS-1:DEPTH_BITS]);
        from_bank = from_bank | ({PICK_BITS{step[k]}} & stored_layer[k*RESOLVE_LAYERS + j][LAYER_BITS-1:DEPTH_BITS]);
      end
      if (|lookup_slot) begin
        step_pick[j] = from_slot;
      end else if (source_bank) begin
        step_pick[j] = from_bank;
      end else begin
        step_pick[j] = '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_valid) begin
      picked <= step_pick;
    end
  end

  // Scale the layers by their coverage, alpha kept as 255 minus alpha
  for (genvar j = 0; j < RESOLVE_LAYERS; j++) begin : g_scale
    logic [7:0] scaled [4];

    for (genvar c = 0; c < 4; c++) begin : g_channel
      slice_scale u_coverage (
        .value (picked[j][8*c +: 8]),
        .factor(picked[j][PICK_BITS-1 -: 8]),
        .base  (8'd0),
        .result(scaled[c])
      );
    end

    assign step_effective[j] = {~scaled[3], scaled[2], scaled[1], scaled[0]};
  end

  always_ff @(posedge gated_clk) begin
    if (picked_valid) begin
      effective <= step_effective;
    end
  end

  // Carry the transmittance (255 - alpha) front to back. Alpha under alpha becomes
  // (255 - a) - mul(255 - a, e) = mul(255 - a, 255 - e), which holds exactly.
  assign transmit_chain[0] = transmit;

  for (genvar j = 0; j < RESOLVE_LAYERS; j++) begin : g_transmit
    slice_scale u_transmit (
      .value (transmit_chain[j]),
      .factor(effective[j][31:24]),
      .base  (8'd0),
      .result(transmit_chain[j+1])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      transmit <= 8'd255;
    end else if (effective_valid) begin
      transmit <= effective_last ? 8'd255 : transmit_chain[RESOLVE_LAYERS];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (effective_valid) begin
      for (int j = 0; j < RESOLVE_LAYERS; j++) begin
        layer_transmit[j] <= transmit_chain[j];
        layer_color[j] <= effective[j][23:0];
      end
      transmit_after <= transmit_chain[RESOLVE_LAYERS];
    end
  end

  // Add the colors behind the transmittance of their layers
  assign color_chain[0] = color;

  for (genvar j = 0; j < RESOLVE_LAYERS; j++) begin : g_color
    for (genvar c = 0; c < 3; c++) begin : g_channel
      slice_scale u_color (
        .value (layer_transmit[j]),
        .factor(layer_color[j][8*c +: 8]),
        .base  (color_chain[j][8*c +: 8]),
        .result(color_chain[j+1][8*c +: 8])
      );
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      color <= '0;
    end else if (blend_valid) begin
      color <= blend_last ? '0 : color_chain[RESOLVE_LAYERS];
    end
  end

  // Move the step flags along the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked_last <= 1'b0;
      picked_final <= 1'b0;
      effective_valid <= 1'b0;
      effective_last <= 1'b0;
      effective_final <= 1'b0;
      blend_valid <= 1'b0;
      blend_last <= 1'b0;
      blend_final <= 1'b0;
    end else begin
      picked_valid <= step_valid;
      picked_last <= last_step;
      picked_final <= (pixel == 6'd63);
      effective_valid <= picked_valid;
      effective_last <= picked_last;
      effective_final <= picked_final;
      blend_valid <= effective_valid;
      blend_last <= effective_last;
      blend_final <= effective_final;
    end
  end

  // Clear the pixel once its last layers are picked
  assign clear_valid = last_step;
  assign clear_pixel = pixel;
  assign clear_slot = lookup_slot;

  // Report results and status
  assign result_valid = blend_valid && blend_last;
  assign result_color = {~transmit_after, color_chain[RESOLVE_LAYERS]};
  assign drained = resolving_next || finish_empty;
  assign resolved = finish_last || finish_empty;
  assign active = ending || resolving || step_valid || |step_next || picked_valid || effective_valid || blend_valid
                || frag_end;

`ifndef SYNTHESIS
  // Arm the checks after eight cycles of reset
  logic checks_armed;

  merlin_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // Check that pulses come only in the resolve and never while a pixel is stepped
  a_pulse_expected: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    resolve_valid |-> resolving && !(|step_next));
`endif

endmodule
