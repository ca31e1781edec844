// Slice miss handling, fills and evicts

module slice_fill_evict
  import merlin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // oldest miss of the window
  input  logic                   miss_valid,
  input  logic [5:0]             miss_pixel,

  // slot state
  input  logic [SLOTS-1:0]       slot_valid,
  input  logic [SLOTS*6-1:0]     slot_tag,
  input  logic [SLOTS-1:0]       slot_dirty,
  input  logic [SLOTS-1:0]       slot_ready,
  input  logic [SLOTS-1:0]       slot_waiting,
  input  logic [SLOTS-1:0]       slot_in_flight,
  input  logic [SLOTS*SLOTS-1:0] slot_older,
  input  logic [63:0]            stored,

  // slot taken for the miss
  output logic                   allocate_valid,
  output logic [SLOTS-1:0]       allocate_slot,
  output logic [5:0]             allocate_pixel,
  output logic                   allocate_empty,
  output logic                   store_valid,
  output logic [5:0]             store_pixel,

  // request, to the port registers
  output logic                   request_valid,
  output logic [5:0]             request_pixel,
  output logic [5:0]             request_victim,
  output logic                   request_dirty,
  output logic                   request_read,
  output logic [SLOTS-1:0]       request_slot,
  output logic                   outstanding,

  // answers from the bank, registered at the port
  input  logic                   credit,
  input  logic                   beat_valid,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic                   grant,

  // slot writes and reads
  output logic                   fill_write,
  output logic [SLOTS-1:0]       fill_slot,
  output logic                   fill_half,
  output logic [BEAT_BITS-1:0]   fill_layers,
  output logic [SLOTS-1:0]       fill_finish,
  output logic                   fill_done,
  output logic [SLOTS-1:0]       evict_slot,
  output logic                   evict_half,
  output logic                   evict_load,
  output logic                   evict_last
);

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] victim;
  logic             victim_found;
  logic             victim_dirty;
  logic [5:0]       victim_pixel;
  logic             read;
  logic             take;
  logic             pending_read;
  logic             pending_dirty;
  logic             beat_second;
  logic             evicting;
  logic             evicted_low;
  logic             evicted_high;

  // Choose a free slot, else the least recently used ready slot that nothing waits for
  assign free = ~slot_valid;
  assign candidate = slot_ready & ~slot_waiting & ~slot_in_flight;

  always_comb begin
    victim = '0;
    if (|free) begin
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (free[s]) begin
          victim = '0;
          victim[s] = 1'b1;
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        victim[s] = candidate[s];
        for (int j = 0; j < SLOTS; j++) begin
          if (j != s && candidate[j] && !slot_older[SLOTS*s + j]) begin
            victim[s] = 1'b0;
          end
        end
      end
    end
  end

  assign victim_found = |victim;

  always_comb begin
    victim_dirty = 1'b0;
    victim_pixel = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (victim[s]) begin
        victim_dirty = slot_valid[s] && slot_dirty[s];
        victim_pixel = slot_tag[6*s +: 6];
      end
    end
  end

  // Take one miss at a time. An untouched pixel with a free or clean victim gets
  // empty layers at once, every other miss sends a request.
  assign read = stored[miss_pixel];
  assign take = miss_valid && victim_found && !outstanding;

  assign allocate_valid = take;
  assign allocate_slot = victim;
  assign allocate_pixel = miss_pixel;
  assign allocate_empty = !read && !victim_dirty;
  assign store_valid = take && victim_dirty;
  assign store_pixel = victim_pixel;

  assign request_valid = take && (read || victim_dirty);
  assign request_pixel = miss_pixel;
  assign request_victim = victim_pixel;
  assign request_dirty = victim_dirty;
  assign request_read = read;

  // Track the outstanding request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      request_slot <= '0;
      pending_read <= 1'b0;
      pending_dirty <= 1'b0;
      beat_second <= 1'b0;
      evicting <= 1'b0;
      evicted_low <= 1'b0;
      evicted_high <= 1'b0;
    end else begin
      if (request_valid) begin
        outstanding <= 1'b1;
        request_slot <= victim;
        pending_read <= read;
        pending_dirty <= victim_dirty;
        beat_second <= 1'b0;
        evicted_low <= 1'b0;
        evicted_high <= 1'b0;
      end else if (credit) begin
        outstanding <= 1'b0;
      end
      if (beat_valid) begin
        beat_second <= !beat_second;
      end
      if (grant) begin
        evicting <= 1'b1;
        evicted_low <= 1'b1;
      end else if (evicting) begin
        evicting <= 1'b0;
        evicted_high <= 1'b1;
      end
    end
  end

  // Send the victim half by half after the grant
  assign evict_slot = request_slot;
  assign evict_half = evicting;
  assign evict_load = grant || evicting;
  assign evict_last = evicting;

  // Write the fill beats as they arrive. Without a read, clear each half in the
  // cycle that its evict beat is read, since the evict register takes the old
  // layers at the same edge.
  always_comb begin
    fill_write = 1'b0;
    fill_half = 1'b0;
    fill_layers = '0;
    if (pending_read) begin
      fill_write = beat_valid;
      fill_half = beat_second;
      fill_layers = beat_data;
    end else begin
      fill_write = evict_load;
      fill_half = evicting;
    end
  end

  assign fill_slot = request_slot;
  assign fill_finish = (fill_write && fill_half) ? request_slot : '0;
  assign fill_done = pending_read && beat_valid && beat_second;

`ifndef SYNTHESIS
  // Arm the checks after eight cycles of reset
  logic checks_armed;

  merlin_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // Check the request rules
  a_one_request: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    request_valid |-> !outstanding);

  a_beat_expected: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    beat_valid |-> outstanding && pending_read);

  a_grant_expected: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    grant |-> outstanding && pending_dirty && !evicted_low);

  a_evict_before_fill: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    beat_valid && pending_dirty |-> (beat_second ? (evicted_high || evicting) : (evicted_low || grant)));
`endif

endmodule
