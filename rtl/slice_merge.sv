// Slice layer merge

module slice_merge
  import merlin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // overflow from the insert
  input  logic                  merge_valid,
  input  logic [SLOTS-1:0]      merge_slot,
  input  logic [LAYER_BITS-1:0] near_layer,
  input  logic [LAYER_BITS-1:0] far_layer,

  // write-back into layer 7
  output logic                  done_valid,
  output logic [SLOTS-1:0]      done_slot,
  output logic [LAYER_BITS-1:0] merged_layer,
  output logic                  idle
);

  logic                  gated_clk;
  logic                  taken_valid;
  logic [SLOTS-1:0]      taken_slot;
  logic [LAYER_BITS-1:0] near;
  logic [LAYER_BITS-1:DEPTH_BITS] far;
  logic [7:0]            near_effective [4];
  logic [7:0]            far_effective [4];
  logic [COLOR_BITS-1:0] scaled_near;
  logic [COLOR_BITS-1:0] scaled_far;
  logic [DEPTH_BITS-1:0] scaled_depth;
  logic [COLOR_BITS-1:0] blended;
  logic                  scaled_valid;
  logic [SLOTS-1:0]      scaled_slot;

  merlin_clock_gate u_gate (
    .clk        (clk),
    .enable     (merge_valid || taken_valid || !rst_n),
    .test_enable(test_enable),
    .gclk       (gated_clk)
  );

  // Track the two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_slot <= '0;
      scaled_valid <= 1'b0;
      scaled_slot <= '0;
    end else begin
      taken_valid <= merge_valid;
      taken_slot <= merge_slot;
      scaled_valid <= taken_valid;
      scaled_slot <= taken_slot;
    end
  end

  // Take the two layers
  always_ff @(posedge gated_clk) begin
    if (merge_valid) begin
      near <= near_layer;
      far <= far_layer[LAYER_BITS-1:DEPTH_BITS];
    end
  end

  // Scale both layers by their coverage
  for (genvar c = 0; c < 4; c++) begin : g_channel
    slice_scale u_near (
      .value (near[DEPTH_BITS+8*c +: 8]),
      .factor(near[LAYER_BITS-1 -: 8]),
      .base  (8'd0),
      .result(near_effective[c])
    );

    slice_scale u_far (
      .value (far[DEPTH_BITS+8*c +: 8]),
      .factor(far[LAYER_BITS-1 -: 8]),
      .base  (8'd0),
      .result(far_effective[c])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (taken_valid) begin
      scaled_near <= {near_effective[3], near_effective[2], near_effective[1], near_effective[0]};
      scaled_far <= {far_effective[3], far_effective[2], far_effective[1], far_effective[0]};
      scaled_depth <= near[DEPTH_BITS-1:0];
    end
  end

  // Put the far layer under the near one
  for (genvar c = 0; c < 4; c++) begin : g_under
    slice_scale u_under (
      .value (~scaled_near[31:24]),
      .factor(scaled_far[8*c +: 8]),
      .base  (scaled_near[8*c +: 8]),
      .result(blended[8*c +: 8])
    );
  end

  assign done_valid = scaled_valid;
  assign done_slot = scaled_slot;
  assign merged_layer = {8'd255, blended, scaled_depth};
  assign idle = !taken_valid && !scaled_valid;

endmodule
