// Result collector

module oit_result_collector
  import merlin_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              gate_open,
  input  logic                              test_enable,

  // slice results
  input  logic [SLICES-1:0]                 slice_result_valid,
  input  logic [SLICES-1:0][COLOR_BITS-1:0] slice_result_color,

  // resolve schedule
  input  logic                              resolve_start,
  input  logic [SLICES-1:0]                 resolve_mask,
  input  logic                              group_reserve,
  output logic                              room,

  // result port
  output logic                              result_valid,
  input  logic                              result_ready,
  output logic                              result_last,
  output logic [4*COLOR_BITS-1:0]           result_data,

  // status and events
  output logic                              event_tile,
  output logic                              busy
);

  // Each bank keeps the beats of six groups. A group is reserved as its
  // first step issues and freed as its beat leaves, about 20 cycles later
  // when a slice takes the full 12 cycles for a result, and a bank starts a
  // group every 4 cycles.
  localparam int ENTRIES = 6;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int BEATS = 128;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // slice result registers
  logic [SLICES-1:0]                       color_valid;
  logic [SLICES-1:0][COLOR_BITS-1:0]       color;
  pointer_t [SLICES-1:0]                   write_pointer;

  // group entries
  logic [1:0][ENTRIES-1:0][3:0][COLOR_BITS-1:0] lane_data;
  logic [1:0][ENTRIES-1:0][3:0]            lane_present;
  logic [1:0][ENTRIES-1:0][3:0]            lane_zero;
  pointer_t [1:0]                          reserve_pointer;
  pointer_t [1:0]                          read_pointer;
  logic [1:0][POINTER_BITS:0]              count;

  // output
  logic                                    output_bank;
  logic [6:0]                              beat_count;
  logic                                    valid_q;
  logic                                    head_ready;
  logic                                    partner_ready;
  logic                                    load;
  logic [4*COLOR_BITS-1:0]                 head_data;

  function automatic pointer_t next_pointer(input pointer_t pointer);
    next_pointer = pointer == pointer_t'(ENTRIES - 1) ? '0 : pointer + pointer_t'(1);
  endfunction

  // capture the slice results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_valid <= '0;
    end else begin
      color_valid <= slice_result_valid;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic color_clk;

    merlin_clock_gate u_gate (
      .clk        (clk),
      .enable     (slice_result_valid[s] || gate_open),
      .test_enable(test_enable),
      .gclk       (color_clk)
    );

    logic [COLOR_BITS-1:0] value;

    always_ff @(posedge color_clk) begin
      value <= slice_result_color[s];
    end

    assign color[s] = value;
  end

  // Point every slice at the first group of the tile. All results of the
  // tile before have arrived by then.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        write_pointer[s] <= '0;
      end else if (resolve_start) begin
        write_pointer[s] <= reserve_pointer[(s / 2) % 2];
      end else if (color_valid[s]) begin
        write_pointer[s] <= next_pointer(write_pointer[s]);
      end
    end
  end

  // Reserve a group in both banks. Lanes of slices without fragments in
  // the tile are present from the start and read as zero.
  for (genvar b = 0; b < 2; b++) begin : g_flags
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic       flag_clk;
      logic       reserve;
      logic [3:0] write;

      assign reserve = group_reserve && reserve_pointer[b] == pointer_t'(e);

      for (genvar j = 0; j < 4; j++) begin : g_lane
        assign write[j] = color_valid[(j / 2) * 4 + b * 2 + (j % 2)]
                          && write_pointer[(j / 2) * 4 + b * 2 + (j % 2)] == pointer_t'(e);
      end

      merlin_clock_gate u_gate (
        .clk        (clk),
        .enable     (reserve || write != '0 || gate_open),
        .test_enable(test_enable),
        .gclk       (flag_clk)
      );

      logic [3:0] present;
      logic [3:0] zero;

      always_ff @(posedge flag_clk) begin
        for (int j = 0; j < 4; j++) begin
          if (!rst_n) begin
            present[j] <= 1'b0;
            zero[j] <= 1'b0;
          end else if (reserve) begin
            present[j] <= !resolve_mask[(j / 2) * 4 + b * 2 + (j % 2)];
            zero[j] <= !resolve_mask[(j / 2) * 4 + b * 2 + (j % 2)];
          end else if (write[j]) begin
            present[j] <= 1'b1;
          end
        end
      end

      assign lane_present[b][e] = present;
      assign lane_zero[b][e] = zero;
    end
  end

  // write each lane behind its own gate
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      for (genvar j = 0; j < 4; j++) begin : g_lane
        localparam int S = (j / 2) * 4 + b * 2 + (j % 2);
        logic lane_clk;
        logic lane_write;

        assign lane_write = color_valid[S] && write_pointer[S] == pointer_t'(e);

        merlin_clock_gate u_gate (
          .clk        (clk),
          .enable     (lane_write || gate_open),
          .test_enable(test_enable),
          .gclk       (lane_clk)
        );

        logic [COLOR_BITS-1:0] value;

        always_ff @(posedge lane_clk) begin
          value <= color[S];
        end

        assign lane_data[b][e][j] = value;

        lane_free: assert property (@(negedge clk) disable iff (!rst_n)
          lane_write |-> !lane_present[b][e][j] && count[b] != '0);
      end
    end
  end

  // pick the next beat, alternating between the banks
  always_comb begin
    head_ready = 1'b0;
    head_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (output_bank == 1'(b) && read_pointer[b] == pointer_t'(e)) begin
          head_ready = count[b] != '0 && lane_present[b][e] == 4'b1111;
          for (int j = 0; j < 4; j++) begin
            if (!lane_zero[b][e][j]) begin
              head_data[j*COLOR_BITS +: COLOR_BITS] = lane_data[b][e][j];
            end
          end
        end
      end
    end
  end

  // Hold a tile's first beat until its second is complete too. Otherwise a
  // bank whose slices all read zero starts the beat count one slice latency
  // ahead of the other bank, and the tile takes longer than 256 cycles.
  always_comb begin
    partner_ready = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_pointer[1] == pointer_t'(e)) begin
        partner_ready = count[1] != '0 && lane_present[1][e] == 4'b1111;
      end
    end
  end

  assign load = head_ready && (beat_count != '0 || partner_ready) && (!valid_q || result_ready);

  // count the groups in each bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        reserve_pointer[b] <= '0;
        read_pointer[b] <= '0;
        count[b] <= '0;
      end else begin
        if (group_reserve) begin
          reserve_pointer[b] <= next_pointer(reserve_pointer[b]);
        end
        if (load && output_bank == 1'(b)) begin
          read_pointer[b] <= next_pointer(read_pointer[b]);
        end
        count[b] <= count[b] + (POINTER_BITS + 1)'(group_reserve) - (POINTER_BITS + 1)'(load && output_bank == 1'(b));
      end
    end
  end

  assign room = count[0] != (POINTER_BITS + 1)'(ENTRIES) && count[1] != (POINTER_BITS + 1)'(ENTRIES);

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      result_last <= 1'b0;
      output_bank <= 1'b0;
      beat_count <= '0;
      event_tile <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        result_last <= beat_count == 7'(BEATS - 1);
        output_bank <= !output_bank;
        beat_count <= beat_count + 7'd1;
      end else if (result_ready) begin
        valid_q <= 1'b0;
        result_last <= 1'b0;
      end
      event_tile <= valid_q && result_ready && result_last;
    end
  end

  logic data_clk;

  merlin_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (load || gate_open),
    .test_enable(test_enable),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    result_data <= head_data;
  end

  assign result_valid = valid_q && rst_n;
  assign busy = count != '0 || valid_q;

  // Checks sample on the falling edge, where every register and clock gate
  // enable has settled.

  // check the port
  valid_in_reset: assert property (@(negedge clk) !rst_n |-> !result_valid);

  no_overflow: assert property (@(negedge clk) disable iff (!rst_n)
    group_reserve |-> room);

endmodule
