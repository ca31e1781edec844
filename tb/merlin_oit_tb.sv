// Merlin-OIT block testbench

`timescale 1ns/1ps

module merlin_oit_tb;
  import merlin_pkg::*;
  import oit_reference::*;

  // clocks and resets
  localparam real DEFAULT_CORE_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MINIMUM_NS = 160.0;
  localparam int RESET_MINIMUM_RING_CYCLES = 16;

  // Outputs are judged from this many edges after a reset falls, since each
  // reset reaches its domain through a two-flop synchroniser and a register.
  localparam int CORE_RESET_ENTRY_CYCLES = 4;
  localparam int RING_RESET_ENTRY_CYCLES = 4;

  // port rules
  localparam int READY_AFTER_RESET_CYCLES = 8;
  localparam int RING_ACCESS_CYCLES = 12;
  localparam int RING_RESTART_EDGE = 3;
  localparam int RING_STATUS_SETTLE_CYCLES = 4;
  localparam int FORWARD_LATENCY_CYCLES = 1;
  localparam int RESOLVE_LIMIT_CYCLES = (RESOLVE_LAYERS == 1) ? 512 : 256;

  // The port must stay closed after an end until the tile has been resolved,
  // and beat 64 cannot leave before every slice has passed its local pixel 32.
  localparam int CLOSED_UNTIL_BEAT = 64;

  // workload shape
  localparam real POWER_WINDOW_NS = 2000.0;
  localparam int WARMUP_CYCLES = 200;
  localparam int VISIT_FRAGMENTS = 6;
  localparam real WATCHDOG_NS = 400000.0;

  // Core reset starts step through one ring access by this much, which is a
  // multiple of neither clock period, so every clock phase is met.
  localparam real RESET_SWEEP_STEP_NS = 2.1;

  // registers
  localparam bit [7:0] REGISTER_ID = 8'd0;
  localparam bit [7:0] REGISTER_CONFIG = 8'd1;
  localparam bit [7:0] REGISTER_STATUS = 8'd2;
  localparam bit [7:0] REGISTER_FRAGMENTS = 8'd3;
  localparam bit [7:0] REGISTER_DROPPED = 8'd4;
  localparam bit [7:0] REGISTER_MERGES = 8'd5;
  localparam bit [7:0] REGISTER_FILLS = 8'd6;
  localparam bit [7:0] REGISTER_EVICTS = 8'd7;
  localparam bit [7:0] REGISTER_TILES = 8'd8;
  localparam bit [7:0] REGISTER_STALLS = 8'd9;
  // unit code, then the revision field of release 1.1
  localparam bit [7:0] REVISION = 8'h11;
  localparam bit [31:0] ID_VALUE = {24'h4D4F_00, REVISION};

  // ring status codes
  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_IN_RESET = 2'd1;
  localparam bit [1:0] STATUS_NO_REGISTER = 2'd2;

  typedef struct packed {
    bit [8:0]  pixel;
    bit [23:0] depth;
    bit [31:0] color;
    bit [7:0]  coverage;
  } fragment_t;

  typedef struct packed {
    bit [3:0]             valid;
    fragment_t [3:0]      lanes;
    bit                   end_of_tile;
  } offer_t;

  typedef struct {
    bit        answered;
    bit [15:0] head;
    bit [1:0]  status;
    bit [31:0] value;
    longint    latency;
  } ring_answer_t;

  typedef struct {
    bit [15:0] flits [3];
    longint    edges [3];
  } ring_packet_t;

  // run settings
  string test_name = "workload";
  int test_index = 0;
  real core_period_ns = DEFAULT_CORE_PERIOD_NS;
  real ring_period_ns = RING_PERIOD_NS;
  real ring_phase_ns = 3.0;
  bit [31:0] random_state = 32'h1;
  bit [31:0] ready_random_state = 32'h2;
  bit [31:0] stream_seed = 32'h3;
  int errors = 0;

  // block ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] frag_valid = '0;
  logic [3:0] frag_ready;
  logic [35:0] frag_pixel = '0;
  logic [95:0] frag_depth = '0;
  logic [127:0] frag_color = '0;
  logic [31:0] frag_coverage = '0;
  logic frag_end_valid = 1'b0;
  logic frag_end_ready;
  logic result_valid;
  logic result_ready = 1'b0;
  logic result_last;
  logic [127:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  merlin_oit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_pixel     (frag_pixel),
    .frag_depth     (frag_depth),
    .frag_color     (frag_color),
    .frag_coverage  (frag_coverage),
    .frag_end_valid (frag_end_valid),
    .frag_end_ready (frag_end_ready),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_last    (result_last),
    .result_data    (result_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // reporting

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // random numbers

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit [31:0] next_ready_random();
    ready_random_state = ready_random_state ^ (ready_random_state << 13);
    ready_random_state = ready_random_state ^ (ready_random_state >> 17);
    ready_random_state = ready_random_state ^ (ready_random_state << 5);
    return ready_random_state;
  endfunction

  // premultiplied color from a random word
  function automatic bit [31:0] color_from(bit [31:0] word, bit [7:0] alpha);
    bit [31:0] color;
    color[7:0] = 8'(mul(word[7:0], alpha));
    color[15:8] = 8'(mul(word[15:8], alpha));
    color[23:16] = 8'(mul(word[23:16], alpha));
    color[31:24] = alpha;
    return color;
  endfunction

  function automatic fragment_t make_fragment(int pixel, bit [23:0] depth, bit [31:0] color, bit [7:0] coverage);
    fragment_t fragment;
    fragment.pixel = 9'(pixel);
    fragment.depth = depth;
    fragment.color = color;
    fragment.coverage = coverage;
    return fragment;
  endfunction

  function automatic fragment_t random_fragment(int pixel);
    bit [31:0] word;
    bit [23:0] depth;
    bit [7:0] coverage;
    word = next_random();
    depth = (word[3:0] == 0) ? 24'(word[11:8]) : 24'(next_random());
    case (word[7:4])
      4'd0:    coverage = 8'd0;
      4'd1,
      4'd2,
      4'd3,
      4'd4:    coverage = 8'(1 + random_below(254));
      default: coverage = 8'd255;
    endcase
    return make_fragment(pixel, depth, color_from(next_random(), 8'(1 + random_below(255))), coverage);
  endfunction

  // Workload fragments depend only on the slice and its fragment number, so
  // full and quarter load give each slice the same stream.
  function automatic fragment_t workload_fragment(int slice, int number);
    bit [31:0] first;
    bit [31:0] second;
    int visit;
    int local_index;
    bit [23:0] depth;
    bit [7:0] coverage;
    first = mix(stream_seed ^ (slice << 24) ^ number);
    second = mix(first ^ 32'h9E37_79B9);
    visit = number / VISIT_FRAGMENTS;
    local_index = ((visit % 4) + visit / 8) % 64;
    depth = (first[1:0] == 0) ? 24'(first[10:8]) : first[31:8];
    if (first[7:2] == 0)
      coverage = 8'd0;
    else if (second[1:0] == 0)
      coverage = 8'(1 + second[31:24] % 254);
    else
      coverage = 8'd255;
    return make_fragment(pixel_of(slice, local_index), depth,
                         color_from(second, 8'(1 + second[15:8] % 255)), coverage);
  endfunction

  // clocks and time

  longint core_cycle = 0;
  longint ring_edge = 0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  bit clocks_running = 1'b0;

  initial begin
    wait (clocks_running);
    forever begin
      #(core_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Test program writes reach the block only through this process, because
  // the simulator does not settle logic after a write made inside a class.
  bit rst_n_drive = 1'b0;
  bit ring_rst_n_drive = 1'b0;
  bit ring_in_valid_drive = 1'b0;
  bit [15:0] ring_in_data_drive = '0;
  bit scan_mode_drive = 1'b0;
  event drive_change;

  always @(drive_change) begin
    rst_n = rst_n_drive;
    ring_rst_n = ring_rst_n_drive;
    ring_in_valid = ring_in_valid_drive;
    ring_in_data = ring_in_data_drive;
    scan_mode = scan_mode_drive;
  end

  function automatic void drive_ring(bit valid, bit [15:0] data);
    ring_in_valid_drive = valid;
    ring_in_data_drive = data;
    -> drive_change;
  endfunction

  function automatic void drive_resets(bit core, bit ring);
    rst_n_drive = core;
    ring_rst_n_drive = ring;
    -> drive_change;
  endfunction

  function automatic void drive_scan_mode(bit mode);
    scan_mode_drive = mode;
    -> drive_change;
  endfunction

  // reset state

  bit core_reset_active = 1'b1;
  bit ring_reset_active = 1'b1;
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  longint core_fall_ring_edge = 0;
  longint core_rise_ring_edge = 0;
  real core_fall_time = 0.0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = 0;
  real ring_fall_time = 0.0;
  int core_reset_epoch = 0;
  int ring_reset_epoch = 0;
  bit ready_wait = 1'b0;
  longint ready_rise_cycles = 0;
  longint worst_ready_rise = 0;
  bit entry_wait = 1'b0;
  longint worst_reset_entry = 0;

  // reference state and counts

  oit_tile tile_model = new();
  oit_tile tiles_in_flight [$];
  bit tile_open = 1'b0;
  bit tile_touched = 1'b0;
  bit config_greater_nearer = 1'b0;

  int unsigned count_fragments = 0;
  int unsigned count_dropped = 0;
  int unsigned count_merges = 0;
  int unsigned count_tiles = 0;
  int unsigned count_stalls = 0;
  bit stalls_known = 1'b0;
  int unsigned count_fills = 0;
  int unsigned count_evicts = 0;

  // Macro accesses of the tile in progress, one letter an access for each
  // bank address: W for an evict, R for a fill or resolve read. A tile's
  // accesses end before the next tile's first transfer, because the port
  // stays closed until every slice has resolved.
  localparam int MACRO_ERROR_LIMIT = 20;
  bit accounting_open = 1'b0;
  oit_tile accounting_tile = null;
  string address_history [2][256];
  bit pair0_valid [2];
  bit pair0_write [2];
  bit [7:0] pair0_address [2];
  int macro_errors = 0;
  int unsigned tile_fills = 0;
  int unsigned tile_evicts = 0;
  int unsigned tile_resolve_reads = 0;
  int unsigned total_macro_accesses = 0;
  int unsigned total_resolve_reads = 0;
  int unsigned total_accounted_tiles = 0;

  int unsigned total_fragments = 0;
  int unsigned total_tiles_ended = 0;
  int unsigned total_tiles_checked = 0;
  int unsigned total_merges = 0;

  // case file tiles to compare the model with
  localparam int CASE_WORDS = 16384;
  bit [79:0] case_words [CASE_WORDS];
  bit [127:0] case_file_beats [CASE_WORDS];
  bit [127:0] case_beats [$];
  bit case_compare = 1'b0;

  // fragment port driver

  offer_t offers [$];
  offer_t current_offer = '0;
  bit offer_on_port = 1'b0;
  bit offer_taken = 1'b0;
  bit end_offer_stalled = 1'b0;
  longint last_transfer_cycle = 0;
  longint first_transfer_cycle = -1;
  int port_closed_tile = -1;

  bit window_active = 1'b0;
  longint window_start_cycle = 0;
  real window_start_time = 0.0;
  int unsigned window_taken = 0;
  int unsigned window_slice_taken [8];

  initial
    foreach (window_slice_taken[slice])
      window_slice_taken[slice] = 0;

  function automatic void commit_fragment(fragment_t fragment);
    bit merged;
    if (!tile_open) begin
      start_accounting();
      tile_model.greater_nearer = config_greater_nearer;
      tile_open = 1'b1;
    end
    merged = tile_model.insert(int'(fragment.pixel), fragment.depth, fragment.color, fragment.coverage);
    count_fragments++;
    total_fragments++;
    if (fragment.coverage == 0)
      count_dropped++;
    else
      tile_touched = 1'b1;
    if (merged) begin
      count_merges++;
      total_merges++;
    end
    if (window_active) begin
      window_taken++;
      window_slice_taken[slice_of(int'(fragment.pixel))]++;
    end
  endfunction

  function automatic void commit_end();
    if (!tile_open) begin
      start_accounting();
      tile_model.greater_nearer = config_greater_nearer;
    end
    accounting_tile = tile_model;
    if (tile_touched)
      port_closed_tile = int'(tiles_in_flight.size());
    else
      port_closed_tile = -1;
    tiles_in_flight.push_back(tile_model);
    total_tiles_ended++;
    if (case_compare)
      compare_with_case(tile_model);
    tile_model = new();
    tile_open = 1'b0;
    tile_touched = 1'b0;
  endfunction

  function automatic void compare_with_case(oit_tile tile);
    bit [127:0] expected;
    for (int beat_index = 0; beat_index < TILE_BEATS; beat_index++) begin
      if (case_beats.size() == 0) begin
        fail("case file: fewer result beats than tiles offered");
        return;
      end
      expected = case_beats.pop_front();
      if (tile.beat(beat_index) != expected)
        fail($sformatf("case file: beat %0d of tile %0d differs from the testbench model (file %032h, model %032h)",
                       beat_index, total_tiles_ended - 1, expected, tile.beat(beat_index)));
    end
  endfunction

  always @(negedge clk) begin
    bit ready;

    if (offer_taken)
      offer_on_port = 1'b0;
    offer_taken = 1'b0;
    if (!offer_on_port && offers.size() > 0) begin
      current_offer = offers.pop_front();
      offer_on_port = 1'b1;
    end
    if (!offer_on_port)
      current_offer = '0;

    frag_valid = current_offer.valid;
    frag_end_valid = current_offer.end_of_tile;
    for (int lane = 0; lane < 4; lane++) begin
      fragment_t fragment;
      fragment = current_offer.lanes[lane];

      // put noise on idle lanes, which the block must ignore
      if (!current_offer.valid[lane])
        fragment = {mix(32'(core_cycle) * 4 + lane), mix(32'(core_cycle) ^ 32'(lane << 28)), 5'd0};
      frag_pixel[9*lane +: 9] = fragment.pixel;
      frag_depth[24*lane +: 24] = fragment.depth;
      frag_color[32*lane +: 32] = fragment.color;
      frag_coverage[8*lane +: 8] = fragment.coverage;
    end

    ready = core_judged && (frag_ready[0] === 1'b1);
    if (offer_on_port) begin
      if (current_offer.valid == 0 && !current_offer.end_of_tile) begin
        offer_taken = 1'b1;
      end
      else if (ready) begin
        offer_taken = 1'b1;
        if (!core_reset_active) begin
          if (first_transfer_cycle < 0)
            first_transfer_cycle = core_cycle;
          last_transfer_cycle = core_cycle;
          for (int lane = 0; lane < 4; lane++)
            if (current_offer.valid[lane])
              commit_fragment(current_offer.lanes[lane]);
          if (current_offer.end_of_tile)
            commit_end();
        end
      end
      else begin
        if (current_offer.end_of_tile && current_offer.valid != 0 && !core_reset_active)
          end_offer_stalled = 1'b1;
      end
    end
    if (!core_reset_active && current_offer.valid != 0 && !ready)
      count_stalls++;
  end

  // offer building

  offer_t staged = '0;
  int staged_lanes = 0;

  // result_ready pattern

  bit result_ready_enable = 1'b0;
  bit result_ready_force_low = 1'b0;
  int result_random_stalls = 0;
  int stall_remaining = 0;
  int planned_stall_tile [$];
  int planned_stall_beat [$];
  int planned_stall_cycles [$];
  int unsigned finished_tiles = 0;
  int beat_index = 0;

  function automatic bit next_result_ready();
    if (!result_ready_enable || result_ready_force_low)
      return 1'b0;
    if (stall_remaining > 0) begin
      stall_remaining--;
      return 1'b0;
    end
    for (int index = 0; index < planned_stall_tile.size(); index++)
      if (planned_stall_tile[index] == int'(finished_tiles) && planned_stall_beat[index] == beat_index) begin
        stall_remaining = planned_stall_cycles[index] - 1;
        planned_stall_tile.delete(index);
        planned_stall_beat.delete(index);
        planned_stall_cycles.delete(index);
        return 1'b0;
      end
    if (result_random_stalls > 0 && next_ready_random() % 100 < result_random_stalls) begin
      stall_remaining = int'(next_ready_random() % 20);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // result port monitor

  bit holding = 1'b0;
  bit [127:0] held_data = '0;
  bit held_last = 1'b0;
  int held_epoch = 0;
  longint first_beat_cycle = 0;
  bit tile_ready_held = 1'b1;
  longint last_resolve_cycles = -1;
  longint worst_resolve_cycles = -1;

  function automatic string pixel_report(oit_tile tile, int pixel, bit [31:0] seen);
    string text;
    text = $sformatf("pixel %0d (x %0d, y %0d, slice %0d, local %0d): expected %08h, seen %08h, layers",
                     pixel, pixel % 32, pixel / 32, slice_of(pixel), local_of(pixel),
                     tile.resolve_pixel(pixel), seen);
    for (int index = 0; index < int'(tile.counts[pixel]); index++)
      text = {text, $sformatf(" %016h", tile.layers[pixel][index])};
    return text;
  endfunction

  task automatic take_beat(bit [127:0] data, bit last);
    oit_tile tile;
    bit [127:0] expected;
    int base_pixel;
    int pixels [4];

    if (tiles_in_flight.size() == 0) begin
      fail($sformatf("result port: beat %0d with no tile ended", beat_index));
      return;
    end
    tile = tiles_in_flight[0];
    expected = tile.beat(beat_index);
    if (data !== expected) begin
      base_pixel = 64 * (beat_index / 16) + 2 * (beat_index % 16);
      pixels[0] = base_pixel;
      pixels[1] = base_pixel + 1;
      pixels[2] = base_pixel + 32;
      pixels[3] = base_pixel + 33;
      fail($sformatf("result port: tile %0d beat %0d: expected %032h, seen %032h",
                     total_tiles_checked, beat_index, expected, data));
      for (int quarter = 0; quarter < 4; quarter++)
        if (data[32*quarter +: 32] !== expected[32*quarter +: 32])
          note(pixel_report(tile, pixels[quarter], data[32*quarter +: 32]));
    end
    if (last !== (beat_index == TILE_BEATS - 1))
      fail($sformatf("result port: result_last is %b on beat %0d", last, beat_index));

    if (beat_index == 0) begin
      first_beat_cycle = core_cycle;
      tile_ready_held = 1'b1;
    end
    beat_index++;
    if (beat_index == TILE_BEATS) begin
      void'(tiles_in_flight.pop_front());
      if (port_closed_tile >= 0)
        port_closed_tile--;
      beat_index = 0;
      finished_tiles++;
      total_tiles_checked++;
      count_tiles++;
      note($sformatf("tile %0d checked, %0d cycles from the first to the last beat, result_ready %s",
                     total_tiles_checked - 1, core_cycle - first_beat_cycle, tile_ready_held ? "high" : "stalled"));
      if (tile_ready_held) begin
        last_resolve_cycles = core_cycle - first_beat_cycle;
        if (last_resolve_cycles > worst_resolve_cycles)
          worst_resolve_cycles = last_resolve_cycles;
        if (last_resolve_cycles > RESOLVE_LIMIT_CYCLES)
          fail($sformatf("result port: tile %0d took %0d cycles from the first to the last beat, limit %0d",
                         total_tiles_checked - 1, last_resolve_cycles, RESOLVE_LIMIT_CYCLES));
      end
    end
  endtask

  always @(negedge clk) begin
    bit ready;

    ready = next_result_ready();
    result_ready = ready;

    if (core_judged && !core_reset_active) begin
      if (holding && held_epoch == core_reset_epoch) begin
        if (result_valid !== 1'b1 || result_data !== held_data || result_last !== held_last)
          fail($sformatf("result port: beat changed while result_ready was low (valid %b, data %032h, was %032h)",
                         result_valid, result_data, held_data));
      end
      holding = 1'b0;

      if ($isunknown(result_valid)) begin
        fail("result port: result_valid is unknown");
      end
      else if (result_valid) begin
        if ($isunknown(result_data) || $isunknown(result_last))
          fail("result port: result_data or result_last unknown while valid");
        if (!ready) begin
          holding = 1'b1;
          held_data = result_data;
          held_last = result_last;
          held_epoch = core_reset_epoch;
          tile_ready_held = 1'b0;
        end
        else begin
          take_beat(result_data, result_last);
        end
      end
      else if (!ready && beat_index != 0) begin
        tile_ready_held = 1'b0;
      end
    end
    else begin
      holding = 1'b0;
    end
  end

  // macro accesses

  function automatic void macro_fail(string message);
    macro_errors++;
    if (macro_errors <= MACRO_ERROR_LIMIT)
      fail(message);
    else
      errors++;
  endfunction

  function automatic int bank_slice(int bank, bit [7:0] address);
    return {address[7], 1'(bank), address[6]};
  endfunction

  function automatic void clear_accounting();
    foreach (address_history[bank, address])
      address_history[bank][address] = "";
    foreach (pair0_valid[bank])
      pair0_valid[bank] = 1'b0;
    accounting_open = 1'b0;
    accounting_tile = null;
  endfunction

  // Judge the closed tile's accesses. Every pixel that a slice could not keep
  // in its slots ends the tile in the bank and is read there once by the
  // resolve, and a pixel read back by a fill and kept to the end is read by
  // the resolve too.
  function automatic void close_accounting();
    int single_reads [8];
    int double_reads [8];
    int touched [8];
    int pixel;
    int slice;
    string history;
    int length;

    if (!accounting_open)
      return;
    foreach (single_reads[index]) begin
      single_reads[index] = 0;
      double_reads[index] = 0;
      touched[index] = 0;
    end
    tile_fills = 0;
    tile_evicts = 0;
    tile_resolve_reads = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < 256; address++) begin
        history = address_history[bank][address];
        length = history.len();
        if (length == 0)
          continue;
        slice = bank_slice(bank, 8'(address));
        pixel = pixel_of(slice, address % 64);
        if (accounting_tile == null) begin
          macro_fail($sformatf("macros: bank %0d accessed pixel %0d in a tile that never ended", bank, pixel));
          continue;
        end
        if (accounting_tile.counts[pixel] == 0)
          macro_fail($sformatf("macros: bank %0d holds untouched pixel %0d (slice %0d, local %0d), accesses %s",
                               bank, pixel, slice, address % 64, history));
        if (history.getc(length - 1) != "R") begin
          macro_fail($sformatf("macros: pixel %0d was evicted to bank %0d and never read back (accesses %s)",
                               pixel, bank, history));
          continue;
        end
        if (length >= 3 && history.substr(length - 2, length - 1) == "RR")
          double_reads[slice]++;
        else
          single_reads[slice]++;
        for (int index = 0; index < length; index++)
          if (history.getc(index) == "W")
            tile_evicts++;
          else
            tile_fills++;
        tile_fills--;
        tile_resolve_reads++;
      end

    if (accounting_tile != null)
      for (int slice_index = 0; slice_index < 8; slice_index++) begin
        touched[slice_index] = int'(accounting_tile.touched_pixels(slice_index));
        if (single_reads[slice_index] != ((touched[slice_index] > SLOTS) ? touched[slice_index] - SLOTS : 0))
          macro_fail($sformatf("macros: slice %0d left %0d pixels in its bank, expected %0d of %0d touched with %0d slots",
                               slice_index, single_reads[slice_index],
                               (touched[slice_index] > SLOTS) ? touched[slice_index] - SLOTS : 0,
                               touched[slice_index], SLOTS));
        if (double_reads[slice_index] > SLOTS || (double_reads[slice_index] > 0 && touched[slice_index] <= SLOTS))
          macro_fail($sformatf("macros: slice %0d kept %0d pixels read back from its bank, with %0d touched",
                               slice_index, double_reads[slice_index], touched[slice_index]));
      end

    count_fills += tile_fills;
    count_evicts += tile_evicts;
    total_resolve_reads += tile_resolve_reads;
    total_accounted_tiles++;
    foreach (address_history[bank, address])
      address_history[bank][address] = "";
    accounting_open = 1'b0;
    accounting_tile = null;
  endfunction

  function automatic void start_accounting();
    close_accounting();
    accounting_open = 1'b1;
  endfunction

  // Take the macro edges of the last rising edge. Both macros of a pair act
  // together, and pair 1 repeats pair 0's access one cycle later.
  always @(negedge clk) begin
    fakeram_monitor::access_t access;
    bit seen [2][4];
    bit write [2][4];
    bit [7:0] address [2][4];
    string history;

    foreach (seen[bank, macro]) begin
      seen[bank][macro] = 1'b0;
      write[bank][macro] = 1'b0;
      address[bank][macro] = '0;
    end
    while (fakeram_monitor::accesses.size() > 0) begin
      access = fakeram_monitor::accesses.pop_front();
      if (core_reset_active || access.bank < 0 || access.macro < 0)
        continue;
      if (!access.enabled)
        macro_fail($sformatf("macros: macro %0d of bank %0d clocked in a cycle without an access",
                             access.macro, access.bank));
      else if (seen[access.bank][access.macro])
        macro_fail($sformatf("macros: macro %0d of bank %0d clocked twice in one cycle", access.macro, access.bank));
      else begin
        seen[access.bank][access.macro] = 1'b1;
        write[access.bank][access.macro] = access.write;
        address[access.bank][access.macro] = access.address;
        total_macro_accesses++;
      end
    end

    if (core_reset_active) begin
      foreach (pair0_valid[bank])
        pair0_valid[bank] = 1'b0;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int pair = 0; pair < 2; pair++)
          if (seen[bank][2*pair] != seen[bank][2*pair+1] ||
              (seen[bank][2*pair] && (write[bank][2*pair] != write[bank][2*pair+1] ||
                                      address[bank][2*pair] != address[bank][2*pair+1])))
            macro_fail($sformatf("macros: the two macros of pair %0d of bank %0d differ (%b %b %02h, %b %b %02h)",
                                 pair, bank, seen[bank][2*pair], write[bank][2*pair], address[bank][2*pair],
                                 seen[bank][2*pair+1], write[bank][2*pair+1], address[bank][2*pair+1]));
        if (seen[bank][2] != pair0_valid[bank] ||
            (seen[bank][2] && (write[bank][2] != pair0_write[bank] || address[bank][2] != pair0_address[bank])))
          macro_fail($sformatf("macros: pair 1 of bank %0d does not repeat pair 0 (%b %b %02h after %b %b %02h)",
                               bank, seen[bank][2], write[bank][2], address[bank][2],
                               pair0_valid[bank], pair0_write[bank], pair0_address[bank]));
        pair0_valid[bank] = seen[bank][0];
        pair0_write[bank] = write[bank][0];
        pair0_address[bank] = address[bank][0];

        // keep the access and judge its order at once
        if (seen[bank][0]) begin
          history = address_history[bank][address[bank][0]];
          if (!accounting_open) begin
            if (write[bank][0])
              macro_fail($sformatf("macros: bank %0d writes address %02h between tiles", bank, address[bank][0]));
            else
              macro_fail($sformatf("macros: bank %0d reads address %02h between tiles", bank, address[bank][0]));
          end
          else if (!write[bank][0] && history.len() == 0)
            macro_fail($sformatf("macros: bank %0d reads address %02h (pixel %0d), which no evict of this tile wrote",
                                 bank, address[bank][0],
                                 pixel_of(bank_slice(bank, address[bank][0]), address[bank][0] % 64)));
          else if (write[bank][0] && history.len() > 0 && history.getc(history.len() - 1) == "W")
            macro_fail($sformatf("macros: bank %0d writes address %02h twice with no read between", bank,
                                 address[bank][0]));
          else if (!write[bank][0] && history.len() >= 2 && history.substr(history.len() - 2, history.len() - 1) == "RR")
            macro_fail($sformatf("macros: bank %0d reads address %02h a third time after its evict", bank,
                                 address[bank][0]));
          address_history[bank][address[bank][0]] = {history, write[bank][0] ? "W" : "R"};
        end
      end
    end
  end

  // core port rules

  always @(negedge clk) begin
    if (!core_judged && core_reset_active && core_cycle >= core_fall_cycle + CORE_RESET_ENTRY_CYCLES)
      core_judged = 1'b1;

    if (core_judged) begin
      if ($isunknown(frag_ready) || $isunknown(frag_end_ready))
        fail("fragment port: frag_ready or frag_end_ready unknown");
      else if (frag_ready !== {4{frag_end_ready}})
        fail($sformatf("fragment port: frag_ready %b and frag_end_ready %b differ", frag_ready, frag_end_ready));

      if (core_reset_active && entry_wait && frag_ready === 4'b0000 && result_valid === 1'b0) begin
        if (core_cycle - core_fall_cycle > worst_reset_entry)
          worst_reset_entry = core_cycle - core_fall_cycle;
        entry_wait = 1'b0;
      end

      if (core_reset_active && core_cycle >= core_fall_cycle + CORE_RESET_ENTRY_CYCLES) begin
        if (frag_ready !== 4'b0000 || frag_end_ready !== 1'b0)
          fail("core reset: frag_ready or frag_end_ready high during reset");
        if (result_valid !== 1'b0)
          fail("core reset: result_valid high during reset");
      end

      if (!core_reset_active && port_closed_tile >= 0 && core_cycle > last_transfer_cycle) begin
        if (port_closed_tile > 0 || beat_index < CLOSED_UNTIL_BEAT)
          if (frag_ready !== 4'b0000)
            fail($sformatf("fragment port: ready again before the ended tile was resolved (beat %0d)", beat_index));
      end

      if (ready_wait && !core_reset_active) begin
        if (frag_ready[0] === 1'b1) begin
          ready_rise_cycles = core_cycle - core_rise_cycle;
          if (ready_rise_cycles > worst_ready_rise)
            worst_ready_rise = ready_rise_cycles;
          ready_wait = 1'b0;
        end
        else if (core_cycle - core_rise_cycle > READY_AFTER_RESET_CYCLES) begin
          fail($sformatf("core reset: frag_ready still low %0d cycles after rst_n rose", READY_AFTER_RESET_CYCLES));
          ready_wait = 1'b0;
        end
      end
    end
  end

  // ring agent

  ring_packet_t expected_forwards [$];
  ring_packet_t responses [$];
  bit [15:0] out_flits [3];
  longint out_edges [3];
  int out_count = 0;
  longint first_request_edge = 0;
  longint restart_edge = -1;
  longint last_request_edge = 0;
  bit access_outstanding = 1'b0;
  int unsigned forwarded_packets = 0;
  longint worst_ring_latency = 0;

  function automatic void dispatch_packet();
    ring_packet_t expected;
    if (expected_forwards.size() > 0) begin
      expected = expected_forwards.pop_front();
      forwarded_packets++;
      for (int index = 0; index < 3; index++) begin
        if (out_flits[index] !== expected.flits[index])
          fail($sformatf("ring: forwarded flit %0d is %04h, expected %04h", index, out_flits[index], expected.flits[index]));
        if (out_edges[index] != expected.edges[index] + FORWARD_LATENCY_CYCLES)
          fail($sformatf("ring: forwarded flit %0d leaves %0d cycles after it arrived, expected %0d",
                         index, out_edges[index] - expected.edges[index], FORWARD_LATENCY_CYCLES));
      end
    end
    else if (access_outstanding && out_flits[0][15:12] == 0 && out_flits[0][11]) begin
      expected.flits = out_flits;
      expected.edges = out_edges;
      responses.push_back(expected);
    end
    else begin
      fail($sformatf("ring: unexpected packet %04h %04h %04h", out_flits[0], out_flits[1], out_flits[2]));
    end
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_judged && ring_reset_active && ring_edge >= ring_fall_edge + RING_RESET_ENTRY_CYCLES)
      ring_judged = 1'b1;

    if (ring_judged) begin
      if (ring_reset_active) begin
        out_count = 0;
        if (ring_edge >= ring_fall_edge + RING_RESET_ENTRY_CYCLES && ring_out_valid !== 1'b0)
          fail("ring reset: ring_out_valid not low during reset");
      end
      else if ($isunknown(ring_out_valid)) begin
        fail("ring: ring_out_valid unknown");
      end
      else if (ring_out_valid) begin
        if ($isunknown(ring_out_data))
          fail("ring: ring_out_data unknown while valid");
        out_flits[out_count] = ring_out_data;
        out_edges[out_count] = ring_edge + 1;
        out_count++;
        if (out_count == 3) begin
          dispatch_packet();
          out_count = 0;
        end
      end
      else if (out_count != 0) begin
        fail($sformatf("ring: packet of %0d flits", out_count));
        out_count = 0;
      end
    end
  end

  // stimulus helpers

  // fragment numbers of the workload streams
  int stream_number [8];

  initial
    foreach (stream_number[slice])
      stream_number[slice] = 0;

  function automatic int quad_pixel(int quad_x, int quad_y, int corner);
    return (2 * quad_y + corner / 2) * 32 + 2 * quad_x + corner % 2;
  endfunction

  function automatic int name_index(string name);
    string names [12];
    names = '{"workload", "idle", "quarter", "backpressure", "ordering", "tiles",
              "dirty_quads", "pinned", "reset_core", "reset_ring", "reset_both", "ring"};
    foreach (names[index])
      if (names[index] == name)
        return index;
    return -1;
  endfunction

  // Tasks that wait live in a class so that the simulator builds each once,
  // not inlined at every call.
  class bench_program;

    task wait_core_cycles(int count);
      repeat (count)
        @(negedge clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count)
        @(negedge ring_clk);
    endtask

    task push_offer(offer_t offer);
      offers.push_back(offer);
    endtask

    task stage(fragment_t fragment);
      staged.valid[staged_lanes] = 1'b1;
      staged.lanes[staged_lanes] = fragment;
      staged_lanes++;
      if (staged_lanes == 4) begin
        push_offer(staged);
        staged = '0;
        staged_lanes = 0;
      end
    endtask

    task stage_flush();
      if (staged_lanes != 0)
        push_offer(staged);
      staged = '0;
      staged_lanes = 0;
    endtask

    // the end goes out with the fragments staged so far
    task stage_end();
      staged.end_of_tile = 1'b1;
      push_offer(staged);
      staged = '0;
      staged_lanes = 0;
    endtask

    task wait_offers_done(int limit_cycles = 20000);
      int waited;
      waited = 0;
      while ((offers.size() != 0 || offer_on_port) && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit_cycles)
        fail($sformatf("fragment port: %0d offers still waiting after %0d cycles", offers.size(), limit_cycles));
    endtask

    task plan_stall(int tile, int beat, int cycles);
      planned_stall_tile.push_back(tile);
      planned_stall_beat.push_back(beat);
      planned_stall_cycles.push_back(cycles);
    endtask

    task ring_send(bit [15:0] flit0, bit [15:0] flit1, bit [15:0] flit2, bit expect_forward = 1'b0,
                   bit idle_after = 1'b1);
      ring_packet_t packet;
      bit [15:0] flits [3];
      flits[0] = flit0;
      flits[1] = flit1;
      flits[2] = flit2;
      for (int index = 0; index < 3; index++) begin
        @(negedge ring_clk);
        drive_ring(1'b1, flits[index]);
        packet.flits[index] = flits[index];
        packet.edges[index] = ring_edge + 1;
      end
      first_request_edge = packet.edges[0];
      if (restart_edge >= 0 && first_request_edge != restart_edge)
        fail($sformatf("testbench: first flit on ring edge %0d, meant for %0d", first_request_edge, restart_edge));
      restart_edge = -1;
      last_request_edge = packet.edges[2];
      if (expect_forward) begin
        if (!flits[0][11])
          packet.flits[0][15:12] = flits[0][15:12] - 4'd1;
        expected_forwards.push_back(packet);
      end
      if (idle_after) begin
        @(negedge ring_clk);
        drive_ring(1'b0, 16'(mix(32'(ring_edge))));
      end
    endtask

    // one access; a missing answer is reported by the caller
    task ring_access(input bit write, input bit [7:0] number, input bit [31:0] data,
                     output ring_answer_t answer);
      int waited;
      int core_epoch;
      int ring_epoch;
      ring_packet_t response;

      answer.answered = 1'b0;
      answer.head = '0;
      answer.status = '0;
      answer.value = '0;
      answer.latency = 0;
      core_epoch = core_reset_epoch;
      ring_epoch = ring_reset_epoch;
      responses.delete();
      access_outstanding = 1'b1;
      ring_send({4'd0, 1'b0, write, 2'b00, number}, data[15:0], data[31:16]);

      waited = 0;
      while (responses.size() == 0 && waited < RING_ACCESS_CYCLES + 8 && ring_epoch == ring_reset_epoch) begin
        @(negedge ring_clk);
        waited++;
      end
      access_outstanding = 1'b0;
      if (responses.size() == 0)
        return;

      response = responses.pop_front();
      answer.answered = 1'b1;
      answer.head = response.flits[0];
      answer.status = response.flits[0][9:8];
      answer.value = {response.flits[2], response.flits[1]};
      answer.latency = response.edges[0] - last_request_edge;
      if (answer.latency > worst_ring_latency)
        worst_ring_latency = answer.latency;

      if (response.flits[0][15:12] != 0 || !response.flits[0][11] || response.flits[0][10] != write ||
          response.flits[0][7:0] != number)
        fail($sformatf("ring: response head %04h does not match request (write %b, register %0d)",
                       response.flits[0], write, number));
      if (answer.latency > RING_ACCESS_CYCLES)
        fail($sformatf("ring: response to register %0d after %0d ring cycles", number, answer.latency));
      if (answer.status != STATUS_DONE && answer.value != 0)
        fail($sformatf("ring: data %08h with status %0d", answer.value, answer.status));

      if (write && number == REGISTER_CONFIG && answer.status == STATUS_DONE && core_epoch == core_reset_epoch)
        config_greater_nearer = data[0];
    endtask

    task expect_answer(ring_answer_t answer, string what);
      if (!answer.answered)
        fail($sformatf("ring: no response to %s", what));
    endtask

    task ring_read(bit [7:0] number, output bit [31:0] value);
      ring_answer_t answer;
      ring_access(1'b0, number, 32'h0, answer);
      expect_answer(answer, $sformatf("a read of register %0d", number));
      if (answer.answered && answer.status != STATUS_DONE)
        fail($sformatf("ring: read of register %0d ended with status %0d", number, answer.status));
      value = answer.value;
    endtask

    task ring_check(bit [7:0] number, bit [31:0] expected, string name);
      bit [31:0] value;
      ring_read(number, value);
      if (value !== expected)
        fail($sformatf("ring: %s reads %0d (%08h), expected %0d (%08h)", name, value, value, expected, expected));
      else
        note($sformatf("%s = %0d", name, value));
    endtask

    task ring_write(bit [7:0] number, bit [31:0] data, bit [31:0] expected);
      ring_answer_t answer;
      ring_access(1'b1, number, data, answer);
      expect_answer(answer, $sformatf("a write of register %0d", number));
      if (answer.answered && answer.status != STATUS_DONE)
        fail($sformatf("ring: write of register %0d ended with status %0d", number, answer.status));
      if (answer.answered && answer.value !== expected)
        fail($sformatf("ring: write of %08h to register %0d answers %08h, expected %08h",
                       data, number, answer.value, expected));
    endtask

    task write_config(bit greater_nearer);
      ring_write(REGISTER_CONFIG, {31'd0, greater_nearer}, {31'd0, greater_nearer});
    endtask

    // traffic that must have filled and evicted, once check_counters has read both
    task expect_fills_evicts();
      if (tile_open || tiles_in_flight.size() != 0 || accounting_open)
        fail("testbench: FILLS and EVICTS not compared yet");
      if (count_fills == 0 || count_evicts == 0)
        fail($sformatf("fills and evicts: %0d and %0d after traffic that must cause both", count_fills, count_evicts));
    endtask

    // Counters against the testbench's own counts, on a quiet block. FILLS
    // and EVICTS are compared with the macro accesses once every tile is
    // closed.
    task check_counters(bit with_stalls = 1'b1);
      ring_check(REGISTER_FRAGMENTS, count_fragments, "FRAGMENTS");
      ring_check(REGISTER_DROPPED, count_dropped, "DROPPED");
      ring_check(REGISTER_MERGES, count_merges, "MERGES");
      ring_check(REGISTER_TILES, count_tiles, "TILES");
      if (with_stalls && stalls_known)
        ring_check(REGISTER_STALLS, count_stalls, "STALLS");
      if (!tile_open && tiles_in_flight.size() == 0) begin
        close_accounting();
        ring_check(REGISTER_FILLS, count_fills, "FILLS");
        ring_check(REGISTER_EVICTS, count_evicts, "EVICTS");
      end
    endtask

    // set FILLS and EVICTS on a quiet block, once the last tile's accesses are counted
    task write_fills_evicts(bit [31:0] fills, bit [31:0] evicts);
      if (tile_open || tiles_in_flight.size() != 0)
        fail("testbench: FILLS and EVICTS written with a tile in flight");
      close_accounting();
      ring_write(REGISTER_FILLS, fills, fills);
      ring_write(REGISTER_EVICTS, evicts, evicts);
      count_fills = fills;
      count_evicts = evicts;
    endtask

    task clear_stalls();
      ring_write(REGISTER_STALLS, 32'd0, 32'd0);
      count_stalls = 0;
      stalls_known = 1'b1;
    endtask

    task assert_core_reset();
      drive_resets(1'b0, ring_rst_n_drive);
      core_reset_active = 1'b1;
      core_fall_cycle = core_cycle;
      core_fall_ring_edge = ring_edge;
      core_fall_time = $realtime;
      core_reset_epoch++;
      ready_wait = 1'b0;
      entry_wait = 1'b1;

      tile_model = new();
      tiles_in_flight.delete();
      tile_open = 1'b0;
      tile_touched = 1'b0;
      port_closed_tile = -1;
      beat_index = 0;
      holding = 1'b0;
      config_greater_nearer = 1'b0;
      count_fragments = 0;
      count_dropped = 0;
      count_merges = 0;
      count_tiles = 0;
      count_stalls = 0;
      stalls_known = 1'b0;
      count_fills = 0;
      count_evicts = 0;
      clear_accounting();
    endtask

    task release_core_reset();
      drive_resets(1'b1, ring_rst_n_drive);
      core_reset_active = 1'b0;
      core_rise_cycle = core_cycle;
      core_rise_ring_edge = ring_edge;
      ready_wait = 1'b1;
    endtask

    task assert_ring_reset();
      drive_resets(rst_n_drive, 1'b0);
      ring_reset_active = 1'b1;
      ring_fall_edge = ring_edge;
      ring_fall_time = $realtime;
      ring_reset_epoch++;
      expected_forwards.delete();
      responses.delete();
    endtask

    task release_ring_reset();
      drive_resets(rst_n_drive, 1'b1);
      ring_reset_active = 1'b0;
      ring_rise_edge = ring_edge;
    endtask

    // minimum length: 16 ring_clk cycles and 160 ns
    task wait_reset_minimum(longint fall_edge, real fall_time);
      @(negedge ring_clk);
      while (ring_edge < fall_edge + RESET_MINIMUM_RING_CYCLES)
        @(negedge ring_clk);
      if ($realtime < fall_time + RESET_MINIMUM_NS)
        #(fall_time + RESET_MINIMUM_NS - $realtime);
    endtask

    // Stop one negedge short of the given edge after a release, so that the
    // next ring_send puts its first flit on that edge.
    task wait_ring_edge_after(longint rise_edge, int edge_number);
      do
        @(negedge ring_clk);
      while (ring_edge < rise_edge + edge_number - 2);
      restart_edge = rise_edge + edge_number;
    endtask

    task wait_core_ready();
      int waited;
      waited = 0;
      while (frag_ready[0] !== 1'b1 && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 1000)
        fail("fragment port: frag_ready stays low");
    endtask

    // both resets from the simulator's start state
    task startup();
      core_fall_cycle = 0;
      ring_fall_edge = 0;
      wait_reset_minimum(0, 0.0);
      #(0.37);
      release_ring_reset();
      #(1.1);
      release_core_reset();
      wait_core_ready();
      wait_ring_cycles(RING_STATUS_SETTLE_CYCLES + 1);
      result_ready_enable = 1'b1;
      ring_check(REGISTER_ID, ID_VALUE, "ID");
    endtask

    task wait_tiles_done(int limit_cycles = 20000);
      int waited;
      wait_offers_done(limit_cycles);
      waited = 0;
      while (tiles_in_flight.size() != 0 && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (tiles_in_flight.size() != 0)
        fail($sformatf("result port: %0d tiles without all their beats after %0d cycles, beat %0d of the first",
                       tiles_in_flight.size(), limit_cycles, beat_index));
      wait_core_cycles(4);
    endtask

    task random_tile(int fragment_count, int pixel_span = 512);
      for (int index = 0; index < fragment_count; index++)
        stage(random_fragment(random_below(pixel_span)));
      stage_end();
    endtask

    task stream_offer(bit [7:0] slices, int half);
      offer_t offer;
      int slice;
      offer = '0;
      for (int lane = 0; lane < 4; lane++) begin
        slice = 4 * half + lane;
        if (slices[slice]) begin
          offer.valid[lane] = 1'b1;
          offer.lanes[lane] = workload_fragment(slice, stream_number[slice]);
          stream_number[slice]++;
        end
      end
      push_offer(offer);
    endtask

    task open_window();
      window_active = 1'b1;
      window_start_cycle = core_cycle;
      window_start_time = $realtime;
      window_taken = 0;
      foreach (window_slice_taken[slice])
        window_slice_taken[slice] = 0;
    endtask

    // every lane full whenever the port is ready, over one window
    task full_load(input string figure_prefix, output real slice_rates [8], output real rate);
      int half;
      bit started;

      half = 0;
      started = 1'b0;
      first_transfer_cycle = -1;
      foreach (stream_number[slice])
        stream_number[slice] = 0;
      forever begin
        while (offers.size() < 4) begin
          stream_offer(8'hFF, half);
          half = 1 - half;
        end
        @(negedge clk);
        if (!started && first_transfer_cycle >= 0 && core_cycle >= first_transfer_cycle + WARMUP_CYCLES) begin
          started = 1'b1;
          open_window();
          if (figure_prefix != "")
            $display("FIGURE %s_start_ns %0d", figure_prefix, longint'(window_start_time));
        end
        if (started && $realtime >= window_start_time + POWER_WINDOW_NS)
          break;
      end
      window_active = 1'b0;
      if (figure_prefix != "")
        $display("FIGURE %s_end_ns %0d", figure_prefix, longint'($realtime));
      rate = real'(window_taken) / real'(core_cycle - window_start_cycle);
      foreach (slice_rates[slice])
        slice_rates[slice] = real'(window_slice_taken[slice]) / real'(core_cycle - window_start_cycle);
      note($sformatf("full load: %0d fragments in %0d cycles", window_taken, core_cycle - window_start_cycle));
    endtask

    task test_workload();
      real slice_rates [8];
      real rate;

      startup();
      clear_stalls();
      full_load("full_load", slice_rates, rate);
      stage_end();
      wait_tiles_done();

      $display("FIGURE fragment_rate %0.3f", rate);
      if (last_resolve_cycles < 0)
        fail("workload: no tile left with result_ready held high");
      else
        $display("FIGURE resolve_cycles %0d", last_resolve_cycles);
      check_counters();
      expect_fills_evicts();
    endtask

    task test_idle();

      startup();
      write_config(1'b0);
      wait_core_cycles(20);
      open_window();
      $display("FIGURE idle_start_ns %0d", longint'(window_start_time));

      // spread a few reads over the window
      for (int read = 1; read < 4; read++) begin
        if ($realtime < window_start_time + read * POWER_WINDOW_NS / 4.0)
          #(window_start_time + read * POWER_WINDOW_NS / 4.0 - $realtime);
        case (read)
          1:       ring_check(REGISTER_ID, ID_VALUE, "ID");
          2:       ring_check(REGISTER_STATUS, 32'd0, "STATUS");
          default: ring_check(REGISTER_FRAGMENTS, 32'd0, "FRAGMENTS");
        endcase
      end
      if ($realtime < window_start_time + POWER_WINDOW_NS)
        #(window_start_time + POWER_WINDOW_NS - $realtime);
      window_active = 1'b0;
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      if (frag_ready[0] !== 1'b1)
        fail("idle: fragment port not ready");
      check_counters();
    endtask

    task test_quarter();
      real full_rates [8];
      real full_rate;
      real credits [2];
      real rates [2];
      int slices [2];
      int number [2];
      offer_t offer;
      bit started;

      slices[0] = 0;
      slices[1] = 2;
      startup();

      // measure the rate a slice at full load
      full_load("", full_rates, full_rate);
      stage_end();
      wait_tiles_done();
      for (int index = 0; index < 2; index++) begin
        rates[index] = full_rates[slices[index]];
        credits[index] = 0.0;
        number[index] = 0;
      end
      $display("FIGURE full_load_slice_rate %0.3f", (rates[0] + rates[1]) / 2.0);

      // drive two slices at that rate
      clear_stalls();
      started = 1'b0;
      first_transfer_cycle = -1;
      forever begin
        for (int index = 0; index < 2; index++)
          if (credits[index] < 2.0)
            credits[index] += rates[index];
        if (offers.size() < 2) begin
          offer = '0;
          for (int index = 0; index < 2; index++)
            if (credits[index] >= 1.0) begin
              offer.valid[slices[index]] = 1'b1;
              offer.lanes[slices[index]] = workload_fragment(slices[index], number[index]);
              number[index]++;
              credits[index] -= 1.0;
            end
          push_offer(offer);
        end
        @(negedge clk);
        if (!started && first_transfer_cycle >= 0 && core_cycle >= first_transfer_cycle + WARMUP_CYCLES) begin
          started = 1'b1;
          open_window();
          $display("FIGURE quarter_start_ns %0d", longint'(window_start_time));
        end
        if (started && $realtime >= window_start_time + POWER_WINDOW_NS)
          break;
      end
      window_active = 1'b0;
      $display("FIGURE quarter_end_ns %0d", longint'($realtime));
      $display("FIGURE quarter_slice_rate %0.3f",
               real'(window_taken) / 2.0 / real'(core_cycle - window_start_cycle));
      for (int slice = 0; slice < 8; slice++)
        if (slice != slices[0] && slice != slices[1] && window_slice_taken[slice] != 0)
          fail($sformatf("quarter: slice %0d got fragments", slice));

      stage_end();
      wait_tiles_done();
      check_counters();
      expect_fills_evicts();
    endtask

    task test_backpressure();
      startup();
      clear_stalls();

      // stall briefly at random
      result_random_stalls = 30;
      random_tile(600);
      wait_tiles_done();

      // stall long in the middle of the resolve
      result_random_stalls = 5;
      plan_stall(int'(finished_tiles), 40, 600);
      random_tile(400);
      wait_tiles_done();

      // hold result_ready low before the first beat
      result_random_stalls = 0;
      result_ready_force_low = 1'b1;
      random_tile(300);
      wait_offers_done();
      wait_core_cycles(600);
      if (tiles_in_flight.size() != 1 || beat_index != 0)
        fail("backpressure: beats left while result_ready was low");
      result_ready_force_low = 1'b0;
      wait_tiles_done();

      // stall near the end of tiles, the next tile waiting behind
      for (int round = 0; round < 3; round++) begin
        plan_stall(int'(finished_tiles), 125 + round, 600);
        random_tile(200 + 100 * round);
        random_tile(150);
        wait_tiles_done();
      end

      // stall single cycles between short tiles
      result_random_stalls = 50;
      for (int round = 0; round < 4; round++) begin
        plan_stall(int'(finished_tiles), 127, 1 + 5 * round);
        random_tile(40);
      end
      wait_tiles_done();

      // push every slice past its credits
      result_random_stalls = 0;
      for (int round = 0; round < 20; round++)
        for (int slice = 0; slice < 8; slice++)
          stage(random_fragment(pixel_of(slice, round % 2)));
      stage_end();
      wait_tiles_done();
      check_counters();
    endtask

    task ordering_tile(bit greater_nearer);
      int pixel;
      bit [23:0] near_depth;
      bit [23:0] far_depth;

      near_depth = greater_nearer ? 24'hFFFFFF : 24'h000000;
      far_depth = greater_nearer ? 24'h000000 : 24'hFFFFFF;

      // send twelve equal depths to one pixel, several in one cycle
      pixel = 2 * 32 + 3;
      for (int index = 0; index < 12; index++)
        stage(make_fragment(pixel, 24'h000100, color_from(next_random(), 8'(20 + 19 * index)), 8'(255 - 9 * index)));

      // mix ties with other depths, other slices between
      for (int index = 0; index < 14; index++) begin
        stage(make_fragment(5 * 32 + 6, 24'(index % 3 == 0 ? 5 : index % 4), color_from(next_random(), 8'(40 + 13 * index)), 8'hFF));
        stage(random_fragment(6 * 32 + 6));
      end

      // send four pixels of one slice in one cycle, then one pixel on all lanes
      stage_flush();
      for (int round = 0; round < 3; round++) begin
        for (int lane = 0; lane < 4; lane++)
          stage(random_fragment(pixel_of(3, lane)));
        for (int lane = 0; lane < 4; lane++)
          stage(random_fragment(pixel_of(6, 10)));
      end

      // drop coverage 0 on an untouched pixel and on full ones
      stage(make_fragment(9 * 32 + 9, 24'h10, 32'hFFFF_FFFF, 8'd0));
      stage(make_fragment(pixel, 24'h000100, 32'hFFFF_FFFF, 8'd0));
      stage(make_fragment(5 * 32 + 6, 24'h0, 32'hFFFF_FFFF, 8'd0));

      // use the depth extremes
      for (int index = 0; index < 10; index++)
        stage(make_fragment(11 * 32 + 20, index % 2 ? near_depth : far_depth, color_from(next_random(), 8'd200), 8'd128));

      // fill one slice with merges, then offer the end with fragments
      stage_flush();
      for (int index = 0; index < 48; index++)
        stage(make_fragment(pixel_of(5, 33), 24'(next_random()), color_from(next_random(), 8'd90), 8'hFF));
      stage(make_fragment(pixel_of(5, 33), 24'h000200, 32'h4030_2010, 8'hFF));
      stage(make_fragment(pixel_of(5, 34), 24'h000200, 32'h8080_8080, 8'hFF));
      stage(make_fragment(pixel_of(1, 33), 24'h000200, 32'h2020_2020, 8'h80));
      stage_end();
    endtask

    task case_file_tiles();
      int file;
      fragment_t fragment;
      int tiles;

      file = $fopen("tests/cases/ordering.frag.hex", "r");
      if (file == 0) begin
        fail("case file tests/cases/ordering.frag.hex is missing");
        return;
      end
      $fclose(file);
      file = $fopen("tests/cases/ordering.result.hex", "r");
      if (file == 0) begin
        fail("case file tests/cases/ordering.result.hex is missing");
        return;
      end
      $fclose(file);

      foreach (case_words[index])
        case_words[index] = '1;
      foreach (case_file_beats[index])
        case_file_beats[index] = '1;
      $readmemh("tests/cases/ordering.frag.hex", case_words);
      $readmemh("tests/cases/ordering.result.hex", case_file_beats);

      case_beats.delete();
      for (int index = 0; index < CASE_WORDS && case_file_beats[index] != '1; index++)
        case_beats.push_back(case_file_beats[index]);
      note($sformatf("case file: %0d result beats", case_beats.size()));
      if (case_beats.size() == 0 || case_beats.size() % TILE_BEATS != 0)
        fail($sformatf("case file: %0d result beats is not a whole number of tiles", case_beats.size()));

      write_config(1'b0);
      case_compare = 1'b1;
      tiles = 0;
      for (int index = 0; index < CASE_WORDS && case_words[index] != '1; index++) begin
        if (case_words[index][79]) begin
          stage_end();
          tiles++;
        end
        else begin
          fragment = make_fragment(int'(case_words[index][72:64]), case_words[index][63:40],
                                   case_words[index][39:8], case_words[index][7:0]);
          stage(fragment);
        end
      end
      stage_flush();
      note($sformatf("case file: %0d tiles offered", tiles));
      wait_tiles_done();
      case_compare = 1'b0;
      if (case_beats.size() != 0)
        fail($sformatf("case file: %0d result beats left over", case_beats.size()));
    endtask

    // Find, for each bit of the rounded product's sum, the first value and
    // coverage pair whose result changes when that bit of value * coverage * 257
    // is forced low or high, or that bit of the rounding constant 32896 is
    // inverted. Few pairs round this close to a step (24 of 65280 for product
    // bit 12 forced high), so random layers seldom meet them.
    function automatic void rounding_pairs(ref bit [7:0] values [$], ref bit [7:0] coverages [$]);
      values.delete();
      coverages.delete();
      for (int bit_index = 0; bit_index < 16; bit_index++)
        for (int kind = 0; kind < 3; kind++) begin
          bit found;
          found = 1'b0;
          for (int value = 1; value < 256 && !found; value++)
            for (int coverage = 1; coverage < 256 && !found; coverage++) begin
              bit [24:0] product;
              bit [24:0] changed;
              product = 25'(value * coverage * 257);
              if (kind < 2) begin
                changed = product;
                changed[bit_index] = kind[0];
                changed = changed + 25'd32896;
              end
              else begin
                changed = product + (25'd32896 ^ (25'd1 << bit_index));
              end
              if ((product + 25'd32896) >> 16 != changed >> 16) begin
                found = 1'b1;
                if (!pair_listed(values, coverages, 8'(value), 8'(coverage))) begin
                  values.push_back(8'(value));
                  coverages.push_back(8'(coverage));
                end
              end
            end
        end
    endfunction

    function automatic bit pair_listed(bit [7:0] values [$], bit [7:0] coverages [$], bit [7:0] value,
                                       bit [7:0] coverage);
      foreach (values[index])
        if (values[index] == value && coverages[index] == coverage)
          return 1'b1;
      return 1'b0;
    endfunction

    // one pixel, its layers clear except the tested one
    task rounding_pixel(int pixel, int tested_layer, int layer_count, bit [31:0] color, bit [7:0] coverage);
      bit [23:0] depth;
      for (int layer = 0; layer < layer_count; layer++) begin
        depth = config_greater_nearer ? 24'(1000 - layer) : 24'(10 + layer);
        if (layer == tested_layer)
          stage(make_fragment(pixel, depth, color, coverage));
        else
          stage(make_fragment(pixel, depth, 32'h0, 8'hFF));
      end
    endtask

    // Merge and resolve layers of those pairs in every slice and channel. The
    // layers in front of the tested one are clear, so each result shows its
    // rounded product unchanged. The first tile puts a pair on the ninth layer,
    // on the eighth and alone. The second puts it behind one or seven clear
    // layers, for both resolve lanes and the last step.
    task rounding_tiles();
      bit [7:0] values [$];
      bit [7:0] coverages [$];
      int count;

      rounding_pairs(values, coverages);
      count = values.size();
      note($sformatf("rounding tiles: %0d value and coverage pairs", count));
      if (count == 0 || count > 21)
        fail($sformatf("testbench: %0d rounding pairs do not fit a tile", count));
      if (count > 21)
        count = 21;

      // ninth layer, eighth layer, alone
      for (int pair = 0; pair < count; pair++)
        for (int slice = 0; slice < 8; slice++) begin
          rounding_pixel(pixel_of(slice, pair), 8, 9, {4{values[pair]}}, coverages[pair]);
          rounding_pixel(pixel_of(slice, 21 + pair), 7, 9, {4{values[pair]}}, coverages[pair]);
          rounding_pixel(pixel_of(slice, 42 + pair), 0, 1, {4{values[pair]}}, coverages[pair]);
        end
      stage_end();

      // second and eighth layer
      for (int pair = 0; pair < count; pair++)
        for (int slice = 0; slice < 8; slice++) begin
          rounding_pixel(pixel_of(slice, pair), 1, 2, {4{values[pair]}}, coverages[pair]);
          rounding_pixel(pixel_of(slice, 21 + pair), 7, 8, {4{values[pair]}}, coverages[pair]);
        end
      stage_end();
    endtask

    task test_ordering();
      bit [31:0] value;

      startup();
      clear_stalls();

      end_offer_stalled = 1'b0;
      ordering_tile(1'b0);
      wait_tiles_done();
      if (!end_offer_stalled)
        fail("ordering: the end with fragments never waited at a full port");

      write_config(1'b1);
      ring_check(REGISTER_CONFIG, 32'd1, "CONFIG");
      end_offer_stalled = 1'b0;
      ordering_tile(1'b1);
      wait_tiles_done();
      if (!end_offer_stalled)
        fail("ordering: the end with fragments never waited at a full port");

      // crowd ties onto few pixels in both orders
      random_tile(400, 16);
      wait_tiles_done();
      write_config(1'b0);
      random_tile(400, 16);
      wait_tiles_done();

      check_counters();
      case_file_tiles();
      check_counters();

      rounding_tiles();
      wait_tiles_done();
      check_counters();
    endtask

    task test_tiles();
      startup();
      clear_stalls();

      // touch every pixel twice, so most are evicted and read again
      for (int pass = 0; pass < 2; pass++)
        for (int local_index = 0; local_index < 64; local_index++)
          for (int slice = 0; slice < 8; slice++)
            stage(random_fragment(pixel_of(slice, local_index)));
      for (int index = 0; index < 10; index++)
        for (int slice = 0; slice < 8; slice++)
          stage(random_fragment(pixel_of(slice, 63)));
      stage_end();

      // Start the next tile on the last pixels of the previous one and leave
      // the rest untouched. A lost clear of the slice's touched map or of a
      // bank's evicted map cannot show at the ports: the touched map only ends
      // a tile that sent the slice no fragment, which never gets an end, and a
      // stale evicted bit only adds a resolve read whose beats the slice drops,
      // since its own stored map picks the source.
      for (int index = 0; index < 3; index++)
        for (int slice = 0; slice < 8; slice++)
          stage(random_fragment(pixel_of(slice, 63)));
      for (int local_index = 0; local_index < 20; local_index++)
        for (int slice = 0; slice < 8; slice++)
          stage(random_fragment(pixel_of(slice, local_index)));
      stage_end();

      // end two empty tiles
      stage_end();
      stage_end();

      // send coverage 0 only, with the end
      stage(make_fragment(0, 24'd0, 32'hFFFF_FFFF, 8'd0));
      stage(make_fragment(511, 24'd0, 32'hFFFF_FFFF, 8'd0));
      stage_end();

      // send one fragment with the end
      stage(random_fragment(pixel_of(7, 63)));
      stage_end();
      stage_end();
      wait_tiles_done();

      // Hit the last pixels again after an idle gap. A root gate held open
      // too long after a send is not visible here, because the slices work the
      // same on a free-running clock and only power changes. A hold of one
      // cycle instead of three costs an idle slice one edge before its busy
      // flag reaches the spine, which delays it by a cycle and breaks no port
      // rule.
      for (int index = 0; index < 12; index++)
        for (int slice = 0; slice < 8; slice++)
          stage(random_fragment(pixel_of(slice, 63 - index % 2)));
      stage_end();
      wait_tiles_done();
      check_counters();
    endtask

    task quad_offer(int quad_x, int quad_y);
      for (int corner = 0; corner < 4; corner++)
        stage(random_fragment(quad_pixel(quad_x, quad_y, corner)));
    endtask

    task test_dirty_quads();
      startup();
      clear_stalls();

      // fill the slots with three quads a bank, then miss on four slices at once
      for (int round = 0; round < 3; round++)
        for (int quad = 0; quad < 6; quad++)
          for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
            quad_offer(2 * quad, round);
            quad_offer(2 * quad + 1, round);
          end
      for (int quad = 0; quad < 6; quad++) begin
        quad_offer(2 * quad, 0);
        quad_offer(2 * quad + 1, 0);
      end

      // miss back to back in one slice, with dirty victims
      for (int pass = 0; pass < 2; pass++)
        for (int local_index = 0; local_index < 16; local_index++)
          stage(random_fragment(pixel_of(2, local_index)));
      stage_end();
      wait_tiles_done();

      // touch pixels once each, so evicts go without a read
      for (int local_index = 0; local_index < 12; local_index++)
        for (int slice = 0; slice < 8; slice++)
          stage(random_fragment(pixel_of(slice, local_index)));
      stage_end();
      wait_tiles_done();

      check_counters();
      expect_fills_evicts();

      // Touch six pixels of slice 0 twice, one fragment at a time. With three
      // slots replaced in LRU order, each second touch reads the pixel back, so
      // FILLS counts exactly six.
      write_fills_evicts(32'd0, count_evicts);
      for (int pass = 0; pass < 2; pass++)
        for (int local_index = 0; local_index < 6; local_index++) begin
          stage(make_fragment(pixel_of(0, 9 * local_index), 24'(next_random()),
                              color_from(next_random(), 8'(1 + random_below(255))), 8'(1 + random_below(255))));
          stage_flush();
          wait_offers_done();
          wait_core_cycles(30);
        end
      stage_end();
      wait_tiles_done();
      check_counters();
      ring_check(REGISTER_FILLS, 32'd6, "FILLS");

      // sweep the arrival of a fragment for the oldest slot against a miss
      for (int gap = 0; gap < 8; gap++)
        waiting_victim_tile(gap % 8, 6, gap);
      check_counters();
    endtask

    task paced_fragment(int pixel);
      stage(make_fragment(pixel, 24'(next_random()), color_from(next_random(), 8'(1 + random_below(255))), 8'hFF));
      stage_flush();
      wait_offers_done();
      wait_core_cycles(30);
    endtask

    task single_offer(int pixel);
      offer_t offer;
      offer = '0;
      offer.valid[0] = 1'b1;
      offer.lanes[0] = make_fragment(pixel, 24'(next_random()), color_from(next_random(), 8'(1 + random_below(255))),
                                     8'hFF);
      push_offer(offer);
    endtask

    // Slots hold A, B and C, used in the order B, A, C. A burst to a new pixel
    // E evicts B, and while E's fragments issue, one fragment for A arrives and
    // waits behind them, with a miss for D right after it. The victim of D
    // must be C, since a fragment waits for A, so the tile reads nothing back.
    task waiting_victim_tile(int slice, int burst, int gap);
      int pixel_a;
      int pixel_b;
      int pixel_c;
      int pixel_d;
      int pixel_e;

      pixel_a = pixel_of(slice, 10);
      pixel_b = pixel_of(slice, 11);
      pixel_c = pixel_of(slice, 12);
      pixel_d = pixel_of(slice, 13);
      pixel_e = pixel_of(slice, 14);
      paced_fragment(pixel_a);
      paced_fragment(pixel_b);
      paced_fragment(pixel_c);
      paced_fragment(pixel_a);
      paced_fragment(pixel_c);
      for (int index = 0; index < burst; index++)
        single_offer(pixel_e);
      repeat (gap)
        push_offer('0);
      single_offer(pixel_a);
      single_offer(pixel_d);
      stage_end();
      wait_tiles_done();
      close_accounting();
      note($sformatf("waiting victim, slice %0d, gap %0d: %0d fills, %0d evicts", slice, gap, tile_fills, tile_evicts));
      if (tile_fills != 0 || tile_evicts != 2)
        fail($sformatf("waiting victim, slice %0d, gap %0d: %0d fills and %0d evicts, expected 0 and 2",
                       slice, gap, tile_fills, tile_evicts));
    endtask

    task pinned_stream(bit [7:0] slices, int rounds);
      int pixels [3];
      for (int slot = 0; slot < 3; slot++)
        for (int index = 0; index < 8; index++)
          for (int slice = 0; slice < 8; slice++)
            if (slices[slice])
              stage(random_fragment(pixel_of(slice, slot)));
      for (int round = 0; round < rounds; round++)
        for (int step = 0; step < 4; step++)
          for (int slice = 0; slice < 8; slice++)
            if (slices[slice])
              stage(random_fragment(pixel_of(slice, step == 3 ? 3 + round : step)));
    endtask

    task test_pinned();
      startup();
      clear_stalls();

      pinned_stream(8'h01, 12);
      stage_end();
      wait_tiles_done();

      pinned_stream(8'h24, 12);
      stage_end();
      wait_tiles_done();

      pinned_stream(8'hFF, 8);
      stage_end();
      wait_tiles_done();
      check_counters();
    endtask

    // Traffic that the reset interrupts: inserts, or a stalled resolve. Slot
    // arrays are rewritten whenever a slot is allocated, so their contents from
    // before the reset never reach a result.
    task reset_traffic(int mode);
      if (mode == 0) begin
        for (int index = 0; index < 400; index++)
          stage(random_fragment(random_below(512)));
        stage_flush();
      end
      else begin
        result_ready_force_low = (mode == 1);
        random_tile(80);
        for (int index = 0; index < 400; index++)
          stage(random_fragment(random_below(512)));
        stage_flush();
      end
    endtask

    task after_core_reset();
      ring_answer_t answer;

      // an access in the first ring cycle after the release may still see the reset
      ring_access(1'b0, REGISTER_ID, 32'h0, answer);
      expect_answer(answer, "the read of ID after the core reset");
      if (answer.answered && !(answer.status == STATUS_DONE && answer.value == ID_VALUE) &&
          answer.status != STATUS_IN_RESET)
        fail($sformatf("core reset: read of ID after the release ends with status %0d, data %08h",
                       answer.status, answer.value));
      while (ring_edge < core_rise_ring_edge + RING_STATUS_SETTLE_CYCLES + 1)
        @(negedge ring_clk);
      ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");
    endtask

    task test_reset_core();
      ring_answer_t answer;
      int steps;
      real offset;

      startup();
      steps = 60;
      for (int step = -1; step < steps; step++) begin
        note($sformatf("core reset, step %0d", step));
        offers.delete();
        stage_flush();
        write_config(1'b1);
        reset_traffic(step < 0 ? 0 : step % 3);
        wait_core_cycles(60 + random_below(40));

        if (step < 0) begin
          // an access that starts inside the reset
          assert_core_reset();
          fork
            begin
              wait_ring_cycles(RING_STATUS_SETTLE_CYCLES);
              ring_access(1'b0, REGISTER_ID, 32'h0, answer);
            end
            begin
              wait_reset_minimum(core_fall_ring_edge, core_fall_time);
              release_core_reset();
            end
          join
          expect_answer(answer, "a read during the core reset");
          if (answer.answered && answer.status != STATUS_IN_RESET)
            fail($sformatf("core reset: access during the reset ends with status %0d", answer.status));
        end
        else begin
          // start the reset at each point of one write
          offset = step * RESET_SWEEP_STEP_NS;
          @(negedge ring_clk);
          fork
            begin
              ring_access(1'b1, REGISTER_CONFIG, 32'd0, answer);
            end
            begin
              #(offset);
              assert_core_reset();
              wait_reset_minimum(core_fall_ring_edge, core_fall_time);
              release_core_reset();
            end
          join
          expect_answer(answer, $sformatf("the write of CONFIG with the reset %0.2f ns after its start", offset));
          note($sformatf("write of CONFIG with the reset %0.2f ns into it: status %0d", offset, answer.status));
          if (answer.answered && answer.status != STATUS_DONE && answer.status != STATUS_IN_RESET)
            fail($sformatf("core reset: write across the reset ends with status %0d", answer.status));
        end

        result_ready_force_low = 1'b0;
        after_core_reset();
        random_tile(60);
        wait_tiles_done();
        if (ready_rise_cycles > READY_AFTER_RESET_CYCLES)
          fail($sformatf("core reset: frag_ready rose %0d cycles after the release", ready_rise_cycles));
        if (step % 4 == 0)
          check_counters(1'b0);
      end
    endtask

    task ring_reset_pulse();
      assert_ring_reset();
      wait_ring_cycles(RING_RESET_ENTRY_CYCLES);

      // send flits that the reset must ignore
      ring_send({4'd0, 1'b0, 1'b0, 2'b00, REGISTER_ID}, 16'h0, 16'h0);
      ring_send({4'd2, 1'b0, 1'b1, 2'b00, REGISTER_CONFIG}, 16'h1, 16'h0);
      wait_reset_minimum(ring_fall_edge, ring_fall_time);
      #(1.7);
      release_ring_reset();
      wait_ring_edge_after(ring_rise_edge, RING_RESTART_EDGE);
    endtask

    task test_reset_ring();
      ring_answer_t answer;
      bit [31:0] value;
      bit previous_config;

      startup();
      for (int tile = 0; tile < 12; tile++)
        random_tile(150);

      // reset in the middle of a request packet
      for (int flits = 1; flits < 3; flits++) begin
        note($sformatf("ring reset after %0d request flits", flits));
        @(negedge ring_clk);
        drive_ring(1'b1, {4'd0, 1'b0, 1'b0, 2'b00, REGISTER_ID});
        if (flits == 2) begin
          @(negedge ring_clk);
          drive_ring(1'b1, 16'h0);
        end
        @(negedge ring_clk);
        drive_ring(1'b0, 16'(mix(32'(ring_edge))));
        #(0.9);
        ring_reset_pulse();
        ring_check(REGISTER_ID, ID_VALUE, "ID");
      end

      // reset in each ring cycle of an access
      for (int delay = 0; delay < 12; delay++) begin
        note($sformatf("ring reset %0d cycles into an access", delay));
        previous_config = config_greater_nearer;
        fork
          begin
            if (delay % 3 == 0)
              ring_access(1'b0, REGISTER_FRAGMENTS, 32'h0, answer);
            else
              ring_access(1'b1, REGISTER_CONFIG, {31'd0, config_greater_nearer}, answer);
          end
          begin
            repeat (3 + delay)
              @(negedge ring_clk);
            #(2.3);
            ring_reset_pulse();
          end
        join
        ring_check(REGISTER_CONFIG, {31'd0, previous_config}, "CONFIG");
      end

      // a depth-order write lost in the reset may or may not take effect
      wait_tiles_done();
      fork
        ring_access(1'b1, REGISTER_CONFIG, {31'd0, ~config_greater_nearer}, answer);
        begin
          wait_ring_cycles(7);
          ring_reset_pulse();
        end
      join
      ring_read(REGISTER_CONFIG, value);
      config_greater_nearer = value[0];
      if (value[31:1] != 0)
        fail($sformatf("ring reset: CONFIG reads %08h", value));
      random_tile(200);
      wait_tiles_done();

      // forward a packet straight after a release
      assert_ring_reset();
      wait_reset_minimum(ring_fall_edge, ring_fall_time);
      release_ring_reset();
      wait_ring_edge_after(ring_rise_edge, RING_RESTART_EDGE);
      ring_send({4'd3, 1'b0, 1'b0, 2'b00, REGISTER_ID}, 16'h1234, 16'h5678, 1'b1);
      wait_ring_cycles(4);
      if (expected_forwards.size() != 0)
        fail("ring reset: packet not forwarded after the release");
      check_counters(1'b0);
    endtask

    task test_reset_both();
      ring_answer_t answer;
      int order;

      startup();
      for (int step = 0; step < 6; step++) begin
        order = step % 3;
        note($sformatf("both resets, step %0d", step));
        offers.delete();
        stage_flush();
        reset_traffic(step % 2 == 0 ? 0 : 2);
        wait_core_cycles(50 + 7 * step);

        fork
          ring_access(1'b0, REGISTER_FRAGMENTS, 32'h0, answer);
          begin
            wait_ring_cycles(2);
            #(0.41 * step);
            assert_core_reset();
            assert_ring_reset();
          end
        join
        wait_reset_minimum(ring_fall_edge, ring_fall_time);

        if (order == 0) begin
          // release both together
          release_ring_reset();
          release_core_reset();
          wait_ring_edge_after(ring_rise_edge, RING_RESTART_EDGE);
          ring_access(1'b0, REGISTER_ID, 32'h0, answer);
          expect_answer(answer, "the read of ID at the third ring edge");
          if (answer.answered && answer.status != STATUS_IN_RESET &&
              !(answer.status == STATUS_DONE && answer.value == ID_VALUE))
            fail($sformatf("both resets: read of ID ends with status %0d, data %08h", answer.status, answer.value));
        end
        else if (order == 1) begin
          // release the ring first, the core still in reset
          release_ring_reset();
          wait_ring_edge_after(ring_rise_edge, RING_RESTART_EDGE);
          ring_access(1'b0, REGISTER_ID, 32'h0, answer);
          expect_answer(answer, "the read of ID with the core in reset");
          if (answer.answered && answer.status != STATUS_IN_RESET)
            fail($sformatf("both resets: read during the core reset ends with status %0d", answer.status));
          wait_ring_cycles(2);
          release_core_reset();
        end
        else begin
          // release the core first, the ring later
          release_core_reset();
          wait_ring_cycles(RING_STATUS_SETTLE_CYCLES + 2);
          release_ring_reset();
          wait_ring_edge_after(ring_rise_edge, RING_RESTART_EDGE);
          ring_access(1'b0, REGISTER_ID, 32'h0, answer);
          expect_answer(answer, "the read of ID at the third ring edge");
          if (answer.answered && !(answer.status == STATUS_DONE && answer.value == ID_VALUE))
            fail($sformatf("both resets: read of ID ends with status %0d, data %08h", answer.status, answer.value));
        end

        while (ring_edge < core_rise_ring_edge + RING_STATUS_SETTLE_CYCLES + 1)
          @(negedge ring_clk);
        ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");
        random_tile(60);
        wait_tiles_done();
        check_counters(1'b0);
      end

      // Repeat a tile and a reset of both domains in test mode, where the
      // resets bypass their synchronisers. Nothing else may change.
      note("both resets in test mode");
      drive_scan_mode(1'b1);
      wait_ring_cycles(2);
      ring_check(REGISTER_ID, ID_VALUE, "ID");
      random_tile(60);
      wait_tiles_done();
      check_counters(1'b0);

      assert_core_reset();
      assert_ring_reset();
      wait_reset_minimum(ring_fall_edge, ring_fall_time);
      release_ring_reset();
      release_core_reset();
      wait_core_ready();
      wait_ring_cycles(RING_STATUS_SETTLE_CYCLES + 1);
      ring_check(REGISTER_ID, ID_VALUE, "ID");
      ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");
      random_tile(60);
      wait_tiles_done();
      check_counters(1'b0);

      drive_scan_mode(1'b0);
      wait_ring_cycles(2);
      ring_check(REGISTER_ID, ID_VALUE, "ID");
    endtask

    task test_ring();
      ring_answer_t answer;
      bit [31:0] value;

      startup();

      // read the reset values
      ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");
      ring_check(REGISTER_STATUS, 32'd0, "STATUS");
      for (int number = REGISTER_FRAGMENTS; number <= REGISTER_STALLS; number++)
        ring_check(8'(number), 32'd0, $sformatf("register %0d", number));

      // write the read-only registers
      ring_write(REGISTER_ID, 32'h1234_5678, ID_VALUE);
      ring_check(REGISTER_ID, ID_VALUE, "ID");
      ring_write(REGISTER_STATUS, 32'hFFFF_FFFF, 32'd0);
      ring_check(REGISTER_STATUS, 32'd0, "STATUS");

      // write CONFIG, which holds bit 0 only
      ring_write(REGISTER_CONFIG, 32'hFFFF_FFFF, 32'd1);
      ring_check(REGISTER_CONFIG, 32'd1, "CONFIG");
      ring_write(REGISTER_CONFIG, 32'hFFFF_FFFE, 32'd0);
      ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");
      config_greater_nearer = 1'b0;

      // access unknown registers
      for (int index = 0; index < 4; index++) begin
        bit [7:0] number;
        number = (index == 0) ? 8'd10 : (index == 1) ? 8'd11 : (index == 2) ? 8'h80 : 8'hFF;
        ring_access(index % 2, number, 32'hDEAD_BEEF, answer);
        expect_answer(answer, $sformatf("an access of register %0d", number));
        if (answer.answered && (answer.status != STATUS_NO_REGISTER || answer.value != 0))
          fail($sformatf("ring: register %0d answers status %0d, data %08h", number, answer.status, answer.value));
      end

      // pass packets for other units
      ring_send({4'd1, 1'b0, 1'b1, 2'b00, REGISTER_CONFIG}, 16'h0001, 16'h0000, 1'b1);
      wait_ring_cycles(3);
      ring_send({4'd15, 1'b0, 1'b0, 2'b00, 8'h42}, 16'hA5A5, 16'h5A5A, 1'b1);
      ring_send({4'd0, 1'b1, 1'b0, 2'b01, 8'h07}, 16'h1111, 16'h2222, 1'b1);
      ring_send({4'd6, 1'b1, 1'b1, 2'b10, REGISTER_ID}, 16'hFFFF, 16'h0000, 1'b1);
      ring_send({4'd2, 1'b0, 1'b0, 2'b00, REGISTER_ID}, 16'h0BAD, 16'hCAFE, 1'b1);

      // pass two packets with no gap between them
      ring_send({4'd4, 1'b0, 1'b1, 2'b00, REGISTER_STALLS}, 16'h1357, 16'h2468, 1'b1, 1'b0);
      ring_send({4'd9, 1'b1, 1'b0, 2'b00, REGISTER_TILES}, 16'h0F0F, 16'hF0F0, 1'b1);
      wait_ring_cycles(4);
      if (expected_forwards.size() != 0)
        fail($sformatf("ring: %0d packets for other units not forwarded", expected_forwards.size()));
      ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");

      // write the counters near their wrap
      ring_write(REGISTER_FRAGMENTS, 32'hFFFF_FFFE, 32'hFFFF_FFFE);
      count_fragments = 32'hFFFF_FFFE;
      ring_write(REGISTER_DROPPED, 32'h0000_0100, 32'h0000_0100);
      count_dropped = 32'h0000_0100;
      ring_write(REGISTER_MERGES, 32'h0000_0007, 32'h0000_0007);
      count_merges = 32'h0000_0007;
      ring_write(REGISTER_TILES, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      count_tiles = 32'hFFFF_FFFF;
      write_fills_evicts(32'h0000_0005, 32'h8000_0000);
      ring_check(REGISTER_FILLS, 32'h0000_0005, "FILLS");
      ring_check(REGISTER_EVICTS, 32'h8000_0000, "EVICTS");
      clear_stalls();
      check_counters();

      // read STATUS with a tile open and while it resolves
      for (int index = 0; index < 12; index++)
        stage(random_fragment(pixel_of(index % 8, index)));
      stage_flush();
      wait_offers_done();
      ring_check(REGISTER_STATUS, 32'd1, "STATUS");
      result_ready_force_low = 1'b1;
      stage_end();
      wait_offers_done();
      wait_core_cycles(400);

      // The closed tile alone holds bit 1 until its last result, so bit 1
      // stays set even if the end of the resolve schedule is not seen.
      ring_check(REGISTER_STATUS, 32'd2, "STATUS");

      // offer fragments at the closed port to count stalls
      for (int index = 0; index < 6; index++)
        stage(random_fragment(pixel_of(index, 40)));
      wait_core_cycles(100);
      result_ready_force_low = 1'b0;
      stage_end();
      wait_tiles_done();
      ring_check(REGISTER_STATUS, 32'd0, "STATUS");
      check_counters();

      // write the depth order in the middle of a tile
      for (int index = 0; index < 120; index++)
        stage(random_fragment(random_below(32)));
      stage_flush();
      wait_offers_done();
      write_config(1'b1);
      for (int index = 0; index < 120; index++)
        stage(random_fragment(random_below(32)));
      stage_end();
      random_tile(200, 32);
      wait_tiles_done();
      write_config(1'b0);
      ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");

      // cause evicts and fills, then read every counter
      write_fills_evicts(32'd0, 32'd0);
      for (int pass = 0; pass < 3; pass++)
        for (int local_index = 0; local_index < 8; local_index++)
          for (int slice = 0; slice < 8; slice++)
            stage(random_fragment(pixel_of(slice, local_index)));
      stage_end();
      wait_tiles_done();
      check_counters();
      expect_fills_evicts();
    endtask

    task finish_run();
      if (offers.size() != 0 || offer_on_port)
        fail($sformatf("end of run: %0d offers not taken", offers.size() + offer_on_port));
      if (tiles_in_flight.size() != 0)
        fail($sformatf("end of run: %0d tiles without results", tiles_in_flight.size()));
      if (!tile_open && tiles_in_flight.size() == 0)
        close_accounting();

      // A macro model that cannot place itself leaves its accesses unjudged.
      if (fakeram_monitor::instances != 8 || fakeram_monitor::unknown_places != 0)
        fail($sformatf("macros: %0d macro models, %0d of them without a bank and macro number",
                       fakeram_monitor::instances, fakeram_monitor::unknown_places));
      note($sformatf("macros: %0d macro accesses in %0d tiles, %0d resolve reads; FILLS %0d and EVICTS %0d as counted",
                     total_macro_accesses, total_accounted_tiles, total_resolve_reads, count_fills, count_evicts));
      $display("FIGURE cycles %0d", core_cycle);
      note($sformatf("%0d fragments, %0d merges, %0d tiles ended, %0d tiles checked, %0d forwarded packets",
                     total_fragments, total_merges, total_tiles_ended, total_tiles_checked, forwarded_packets));
      note($sformatf("slowest ring response: %0d ring cycles after the request", worst_ring_latency));
      note($sformatf("core reset: ports closed at most %0d cycles after rst_n fell, frag_ready back at most %0d cycles after it rose",
                     worst_reset_entry, worst_ready_rise));
      if (worst_resolve_cycles >= 0)
        note($sformatf("worst resolve with result_ready high: %0d cycles", worst_resolve_cycles));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish(0);
    endtask

    task watchdog();
      #(WATCHDOG_NS);
      fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
      $display("BENCH FAIL");
      $finish(0);
    endtask

  endclass

  bench_program program_tasks = new();

  initial begin
    int seed;
    real period;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    test_index = name_index(test_name);
    seed = test_index + 1;
    void'($value$plusargs("seed=%d", seed));

    // a slightly different ring period and phase in every run
    ring_period_ns = RING_PERIOD_NS + 0.001 * ((test_index * 7) % 11);
    ring_phase_ns = 2.0 + 0.7071 * (test_index + 1);
    random_state = mix(32'(seed) ^ 32'h1234_5678);
    ready_random_state = mix(32'(seed) ^ 32'h8765_4321);
    stream_seed = mix(32'(seed) ^ 32'h0F0F_F0F0);
    if (random_state == 0)
      random_state = 1;
    if (ready_random_state == 0)
      ready_random_state = 1;

    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, core_period_ns, ring_period_ns);
    clocks_running = 1'b1;

    fork
      program_tasks.watchdog();
    join_none

    case (test_name)
      "workload":     program_tasks.test_workload();
      "idle":         program_tasks.test_idle();
      "quarter":      program_tasks.test_quarter();
      "backpressure": program_tasks.test_backpressure();
      "ordering":     program_tasks.test_ordering();
      "tiles":        program_tasks.test_tiles();
      "dirty_quads":  program_tasks.test_dirty_quads();
      "pinned":       program_tasks.test_pinned();
      "reset_core":   program_tasks.test_reset_core();
      "reset_ring":   program_tasks.test_reset_ring();
      "reset_both":   program_tasks.test_reset_both();
      "ring":         program_tasks.test_ring();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    program_tasks.finish_run();
  end

endmodule
