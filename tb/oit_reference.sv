// Merlin-OIT reference model

package oit_reference;

  localparam int TILE_WIDTH = 32;
  localparam int TILE_PIXELS = 512;
  localparam int PIXEL_LAYERS = 8;
  localparam int TILE_BEATS = 128;

  typedef bit [63:0] layer_t;

  // pixel mapping
  function automatic int slice_of(int pixel);
    return {pixel[5], pixel[1], pixel[0]};
  endfunction

  function automatic int local_of(int pixel);
    return {pixel[8:6], pixel[4:2]};
  endfunction

  function automatic int bank_of(int pixel);
    return pixel[1];
  endfunction

  function automatic int pixel_of(int slice, int local_index);
    bit [4:0] x;
    bit [3:0] y;
    x = {local_index[2:0], slice[1:0]};
    y = {local_index[5:3], slice[2]};
    return int'(y) * TILE_WIDTH + int'(x);
  endfunction

  // rounded product of two 8-bit values
  function automatic int unsigned mul(int unsigned a, int unsigned b);
    return (a * b + 127) / 255;
  endfunction

  function automatic int unsigned sat(int unsigned value);
    return (value > 255) ? 255 : value;
  endfunction

  // scale every channel by coverage
  function automatic bit [31:0] effective(bit [31:0] color, bit [7:0] coverage);
    bit [31:0] result;
    for (int c = 0; c < 4; c++)
      result[8*c +: 8] = 8'(mul(color[8*c +: 8], coverage));
    return result;
  endfunction

  // add an effective layer behind an accumulated value
  function automatic bit [31:0] under(bit [31:0] front, bit [31:0] back);
    bit [31:0] result;
    int unsigned remaining;
    remaining = 255 - int'(front[31:24]);
    for (int c = 0; c < 4; c++)
      result[8*c +: 8] = 8'(sat(front[8*c +: 8] + mul(remaining, back[8*c +: 8])));
    return result;
  endfunction

  function automatic layer_t make_layer(bit [23:0] depth, bit [31:0] color, bit [7:0] coverage);
    return {coverage, color, depth};
  endfunction

  function automatic bit [23:0] layer_depth(layer_t layer);
    return layer[23:0];
  endfunction

  function automatic bit [31:0] layer_color(layer_t layer);
    return layer[55:24];
  endfunction

  function automatic bit [7:0] layer_coverage(layer_t layer);
    return layer[63:56];
  endfunction

  // merge the eighth and ninth layers
  function automatic layer_t merge(layer_t near_layer, layer_t far_layer);
    bit [31:0] color;
    color = under(effective(layer_color(near_layer), layer_coverage(near_layer)),
                  effective(layer_color(far_layer), layer_coverage(far_layer)));
    return make_layer(layer_depth(near_layer), color, 8'd255);
  endfunction

  // one tile of layer arrays
  class oit_tile;
    bit greater_nearer;
    layer_t layers [TILE_PIXELS][PIXEL_LAYERS];
    int unsigned counts [TILE_PIXELS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (layers[pixel, index])
        layers[pixel][index] = '0;
      foreach (counts[pixel])
        counts[pixel] = 0;
    endfunction

    // a strictly nearer than b; equal depths keep arrival order
    function bit nearer(bit [23:0] a, bit [23:0] b);
      return greater_nearer ? (a > b) : (a < b);
    endfunction

    // sorted insert, with the merge at the ninth layer; returns 1 for a merge
    function bit insert(int pixel, bit [23:0] depth, bit [31:0] color, bit [7:0] coverage);
      layer_t sorted [PIXEL_LAYERS + 1];
      int unsigned count;
      int unsigned position;
      bit merged;

      if (coverage == 0)
        return 1'b0;

      count = counts[pixel];
      position = count;
      for (int index = int'(count) - 1; index >= 0; index--)
        if (nearer(depth, layer_depth(layers[pixel][index])))
          position = index;

      for (int index = 0; index < PIXEL_LAYERS + 1; index++)
        sorted[index] = '0;
      for (int index = 0; index < int'(count); index++)
        sorted[(index < int'(position)) ? index : index + 1] = layers[pixel][index];
      sorted[position] = make_layer(depth, color, coverage);

      merged = (count == PIXEL_LAYERS);
      if (merged)
        sorted[PIXEL_LAYERS - 1] = merge(sorted[PIXEL_LAYERS - 1], sorted[PIXEL_LAYERS]);
      else
        count++;

      for (int index = 0; index < PIXEL_LAYERS; index++)
        layers[pixel][index] = sorted[index];
      counts[pixel] = count;
      return merged;
    endfunction

    // pixels of one slice with at least one layer
    function int unsigned touched_pixels(int slice);
      int unsigned count;
      count = 0;
      for (int local_index = 0; local_index < TILE_PIXELS / 8; local_index++)
        if (counts[pixel_of(slice, local_index)] != 0)
          count++;
      return count;
    endfunction

    // composite front to back
    function bit [31:0] resolve_pixel(int pixel);
      bit [31:0] front;
      front = '0;
      for (int index = 0; index < PIXEL_LAYERS; index++)
        front = under(front, effective(layer_color(layers[pixel][index]),
                                       layer_coverage(layers[pixel][index])));
      return front;
    endfunction

    // quad j of the 16 x 8 grid, in row order
    function bit [127:0] beat(int index);
      int x;
      int y;
      int pixel;
      x = 2 * (index % 16);
      y = 2 * (index / 16);
      pixel = y * TILE_WIDTH + x;
      return {resolve_pixel(pixel + TILE_WIDTH + 1), resolve_pixel(pixel + TILE_WIDTH),
              resolve_pixel(pixel + 1), resolve_pixel(pixel)};
    endfunction
  endclass

endpackage
