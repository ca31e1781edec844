// Slice sorted insert

module slice_insert
  import merlin_pkg::*;
(
  input  logic                         insert_valid,
  input  logic [DEPTH_BITS-1:0]        frag_depth,
  input  logic [COLOR_BITS-1:0]        frag_color,
  input  logic [7:0]                   frag_coverage,
  input  logic                         greater_nearer,
  input  logic [LAYERS*LAYER_BITS-1:0] array_in,
  output logic [LAYERS*LAYER_BITS-1:0] array_out,
  output logic                         overflow,
  output logic [LAYER_BITS-1:0]        near_layer,
  output logic [LAYER_BITS-1:0]        far_layer
);

  logic [LAYER_BITS-1:0] fragment;
  logic [LAYER_BITS-1:0] layer [LAYERS];
  logic [LAYER_BITS-1:0] sorted [LAYERS];
  logic [LAYERS-1:0]     occupied;
  logic [LAYERS-1:0]     ahead;
  logic [LAYERS-1:0]     place;

  assign fragment = {frag_coverage, frag_color, frag_depth};

  // Compare every layer with the fragment
  always_comb begin
    for (int i = 0; i < LAYERS; i++) begin
      layer[i] = array_in[i*LAYER_BITS +: LAYER_BITS];
      occupied[i] = |layer[i][LAYER_BITS-1 -: 8];
      if (greater_nearer) begin
        ahead[i] = occupied[i] && (layer[i][DEPTH_BITS-1:0] >= frag_depth);
      end else begin
        ahead[i] = occupied[i] && (layer[i][DEPTH_BITS-1:0] <= frag_depth);
      end
    end
  end

  // Find the insert position
  always_comb begin
    place[0] = !ahead[0];
    for (int i = 1; i < LAYERS; i++) begin
      place[i] = ahead[i-1] && !ahead[i];
    end
  end

  // Keep, place or shift each layer
  always_comb begin
    sorted[0] = ahead[0] ? layer[0] : fragment;
    for (int i = 1; i < LAYERS; i++) begin
      sorted[i] = ({LAYER_BITS{ahead[i]}} & layer[i])
                | ({LAYER_BITS{place[i]}} & fragment)
                | ({LAYER_BITS{!ahead[i-1]}} & layer[i-1]);
    end
  end

  always_comb begin
    for (int i = 0; i < LAYERS; i++) begin
      array_out[i*LAYER_BITS +: LAYER_BITS] = sorted[i];
    end
  end

  // Hand the two farthest of nine to the merge
  assign overflow = insert_valid && occupied[LAYERS-1];
  assign near_layer = sorted[LAYERS-1];
  assign far_layer = ahead[LAYERS-1] ? fragment : layer[LAYERS-1];

endmodule
