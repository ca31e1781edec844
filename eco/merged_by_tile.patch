diff --git a/model/oit_model.py b/model/oit_model.py
index 24f55c6..9c86a25 100644
--- a/model/oit_model.py
+++ b/model/oit_model.py
@@ -187,6 +187,7 @@ REGISTER_CONFIG = 1
 REGISTER_STATUS = 2
 REGISTER_FRAGMENTS = 3
 REGISTER_MERGES = 5
+REGISTER_TILES = 8
 COUNTERS = range(REGISTER_FRAGMENTS, 10)
 
 STATUS_OPEN = 1 << 0
@@ -207,16 +208,20 @@ class Registers:
         self.greater_nearer = 0
         self.merged = False
         self.counters = dict.fromkeys(COUNTERS, 0)
+        self.tile_merged = False
+        self.ended_tiles = []
 
     def status(self, open_tile=False, busy=False):
         return ((STATUS_OPEN if open_tile else 0) | (STATUS_BUSY if busy else 0)
                 | (STATUS_MERGED if self.merged else 0))
 
-    def cycle(self, counts=None, access=None, open_tile=False, busy=False):
+    def cycle(self, counts=None, access=None, open_tile=False, busy=False, tile_done=False):
         """Run one core cycle and return the (status, data) of the access served in it.
 
         counts maps a counter's register number to the events it counts in the
-        cycle, and access is (write, register, data) or None.
+        cycle, and access is (write, register, data) or None. tile_done ends the
+        tile that is taking fragments, and a count of TILES is the last beat of
+        the oldest ended tile.
         """
         counts = counts or {}
         answer = None
@@ -247,9 +252,22 @@ class Registers:
             if register != written:
                 self.counters[register] = (self.counters[register] + count) & 0xFFFFFFFF
 
-        # A merge lost to a write of MERGES still sets the flag, and any merge
-        # wins over a clear in the same cycle.
+        # The flag follows tiles. A merge belongs to the tile taking fragments,
+        # even when a write of MERGES loses it, and a merge in the cycle of
+        # tile_done belongs to the tile that ends.
+        counted_merged = False
+        for _ in range(counts.get(REGISTER_TILES, 0)):
+            if not self.ended_tiles:
+                raise ValueError("TILES counts a tile that never ended")
+            counted_merged |= self.ended_tiles.pop(0)
         if counts.get(REGISTER_MERGES, 0):
+            self.tile_merged = True
+        if tile_done:
+            self.ended_tiles.append(self.tile_merged)
+            self.tile_merged = False
+
+        # A tile that merged, counted in the cycle of a clear, wins over it.
+        if counted_merged:
             self.merged = True
         elif clear:
             self.merged = False
diff --git a/model/test_model.py b/model/test_model.py
index f0ad20f..22f48f4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,8 @@
 
 from pathlib import Path
 
+import pytest
+
 import make_cases
 import oit_model as oit
 from oit_model import Layer, Tile
@@ -182,19 +184,46 @@ def test_id_of_release_1_2():
     assert registers.cycle(access=read(oit.REGISTER_ID)) == (oit.DONE, 0x4D4F0012)
 
 
-def test_merge_sets_the_flag_and_it_holds():
+TILE = {oit.REGISTER_TILES: 1}
+
+
+def merged_tile(registers):
+    registers.cycle(counts=MERGE)
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=TILE)
+
+
+def test_flag_set_when_a_merged_tile_is_counted():
     registers = oit.Registers()
     assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 0)
     registers.cycle(counts=MERGE)
+    assert registers.cycle(access=read(oit.REGISTER_STATUS), open_tile=True) == (oit.DONE, 1)
+    registers.cycle(tile_done=True)
+    for _ in range(128):
+        registers.cycle(counts={oit.REGISTER_FRAGMENTS: 4})
+    assert registers.cycle(access=read(oit.REGISTER_STATUS), busy=True) == (oit.DONE, 2)
+    registers.cycle(counts=TILE)
     for _ in range(100):
         registers.cycle(counts={oit.REGISTER_MERGES: 0, oit.REGISTER_FRAGMENTS: 4})
     assert registers.cycle(access=read(oit.REGISTER_STATUS), open_tile=True) == (oit.DONE, 5)
     assert registers.counters[oit.REGISTER_MERGES] == 1
+    assert registers.counters[oit.REGISTER_TILES] == 1
+
+
+def test_tile_without_merges_leaves_the_flag():
+    registers = oit.Registers()
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=TILE)
+    assert not registers.merged
+    merged_tile(registers)
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=TILE)
+    assert registers.merged
 
 
 def test_clear_answers_the_value_before_it():
     registers = oit.Registers()
-    registers.cycle(counts=MERGE)
+    merged_tile(registers)
     assert registers.cycle(access=write(oit.REGISTER_STATUS, 4), busy=True) == (oit.DONE, 6)
     assert not registers.merged
     assert registers.cycle(access=write(oit.REGISTER_STATUS, 4)) == (oit.DONE, 0)
@@ -203,45 +232,103 @@ def test_clear_answers_the_value_before_it():
 
 def test_read_and_bit_2_low_leave_the_flag():
     registers = oit.Registers()
-    registers.cycle(counts=MERGE)
+    merged_tile(registers)
     assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 4)
     assert registers.cycle(access=write(oit.REGISTER_STATUS, 0xFFFFFFFB)) == (oit.DONE, 4)
     assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 4)
 
 
-def test_merge_in_the_clear_cycle_wins():
+def test_tile_count_in_the_clear_cycle_wins():
     for flag in (False, True):
         registers = oit.Registers()
         if flag:
-            registers.cycle(counts=MERGE)
-        answer = registers.cycle(counts=MERGE, access=write(oit.REGISTER_STATUS, 4))
+            merged_tile(registers)
+        registers.cycle(counts=MERGE)
+        registers.cycle(tile_done=True)
+        answer = registers.cycle(counts=TILE, access=write(oit.REGISTER_STATUS, 4))
         assert answer == (oit.DONE, 4 if flag else 0)
         assert registers.merged
 
 
-def test_merges_around_a_clear():
-    # merges counted in cycles step - 1 and step, the clear served in cycle 0
+def test_merge_in_the_clear_cycle_does_not_set_the_flag():
+    registers = oit.Registers()
+    merged_tile(registers)
+    answer = registers.cycle(counts=MERGE, access=write(oit.REGISTER_STATUS, 4), open_tile=True)
+    assert answer == (oit.DONE, 5)
+    assert not registers.merged
+
+
+def test_tile_counts_around_a_clear():
+    # the tile counted in cycle step, the clear served in cycle 0, and merges
+    # of the next tile in every cycle
     for step in range(-4, 13):
         registers = oit.Registers()
+        registers.cycle(counts=MERGE)
+        registers.cycle(tile_done=True)
         answer = None
         for cycle in range(-6, 16):
-            counts = MERGE if cycle in (step - 1, step) else {}
+            counts = {oit.REGISTER_MERGES: 1}
+            if cycle == step:
+                counts[oit.REGISTER_TILES] = 1
             access = write(oit.REGISTER_STATUS, 4) if cycle == 0 else None
             result = registers.cycle(counts=counts, access=access, open_tile=True)
             if cycle == 0:
                 answer = result
-        assert answer == (oit.DONE, 5 if step <= 0 else 1), step
+        assert answer == (oit.DONE, 5 if step < 0 else 1), step
         assert registers.merged == (step >= 0), step
 
 
+def test_flag_of_each_tile():
+    # tile A without merges, tile B merging while A's results leave
+    registers = oit.Registers()
+    registers.cycle(tile_done=True)
+    for _ in range(4):
+        registers.cycle(counts=MERGE, open_tile=True)
+    registers.cycle(counts=TILE)
+    assert registers.cycle(access=write(oit.REGISTER_STATUS, 4), open_tile=True) == (oit.DONE, 1)
+    registers.cycle(tile_done=True)
+    assert registers.cycle(access=read(oit.REGISTER_STATUS), busy=True) == (oit.DONE, 2)
+    registers.cycle(counts=TILE)
+    assert registers.cycle(access=write(oit.REGISTER_STATUS, 4)) == (oit.DONE, 4)
+    assert not registers.merged
+
+
+def test_merge_in_the_tile_done_cycle_belongs_to_the_ending_tile():
+    registers = oit.Registers()
+    registers.cycle(counts=MERGE, tile_done=True)
+    registers.cycle(counts=TILE)
+    assert registers.merged
+    registers.cycle(access=write(oit.REGISTER_STATUS, 4))
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=TILE)
+    assert not registers.merged
+
+
 def test_reset_clears_the_flag():
     registers = oit.Registers()
-    registers.cycle(counts=MERGE)
+    merged_tile(registers)
     registers.reset()
     assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 0)
     assert registers.counters[oit.REGISTER_MERGES] == 0
 
 
+def test_tile_lost_to_a_reset_sets_nothing():
+    registers = oit.Registers()
+    registers.cycle(counts=MERGE)
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=MERGE)
+    registers.reset()
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=TILE)
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 0)
+
+
+def test_count_without_an_ended_tile_is_refused():
+    registers = oit.Registers()
+    with pytest.raises(ValueError):
+        registers.cycle(counts=TILE)
+
+
 def test_counter_write_loses_the_event_of_its_cycle():
     registers = oit.Registers()
     assert registers.cycle(counts=MERGE, access=write(oit.REGISTER_MERGES, 7)) == (oit.DONE, 7)
@@ -252,13 +339,25 @@ def test_counter_write_loses_the_event_of_its_cycle():
     assert registers.counters[oit.REGISTER_MERGES] == 2
 
 
-def test_merge_lost_to_a_merges_write_sets_the_flag():
+def test_merge_lost_to_a_merges_write_still_marks_its_tile():
     registers = oit.Registers()
     registers.cycle(counts=MERGE, access=write(oit.REGISTER_MERGES, 0))
     assert registers.counters[oit.REGISTER_MERGES] == 0
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 0)
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=TILE)
     assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 4)
 
 
+def test_tile_count_lost_to_a_tiles_write_still_sets_the_flag():
+    registers = oit.Registers()
+    registers.cycle(counts=MERGE)
+    registers.cycle(tile_done=True)
+    registers.cycle(counts=TILE, access=write(oit.REGISTER_TILES, 0))
+    assert registers.counters[oit.REGISTER_TILES] == 0
+    assert registers.merged
+
+
 def test_config_and_unknown_registers():
     registers = oit.Registers()
     assert registers.cycle(access=write(oit.REGISTER_CONFIG, 0xFFFFFFFF)) == (oit.DONE, 1)
diff --git a/rtl/merlin_oit.sv b/rtl/merlin_oit.sv
index e714b55..dd9177f 100644
--- a/rtl/merlin_oit.sv
+++ b/rtl/merlin_oit.sv
@@ -220,6 +220,7 @@ module merlin_oit
     .event_dropped        (event_dropped),
     .event_stall          (event_stall),
     .event_tile           (event_tile),
+    .tile_done            (tile_done),
     .slice_event_merge    (slice_event_merge),
     .slice_event_fill     (slice_event_fill),
     .slice_event_evict    (slice_event_evict)
diff --git a/rtl/oit_registers.sv b/rtl/oit_registers.sv
index 7b5e638..f40a7f3 100644
--- a/rtl/oit_registers.sv
+++ b/rtl/oit_registers.sv
@@ -28,6 +28,7 @@ module oit_registers
   input  logic [2:0]        event_dropped,
   input  logic              event_stall,
   input  logic              event_tile,
+  input  logic              tile_done,
   input  logic [SLICES-1:0] slice_event_merge,
   input  logic [SLICES-1:0] slice_event_fill,
   input  logic [SLICES-1:0] slice_event_evict
@@ -64,6 +65,8 @@ module oit_registers
   logic [31:0]                    status_value;
   logic                           merged;
   logic                           merged_clear;
+  logic                           tile_merged;
+  logic                           resolved_merged;
   logic [7:0]                     revision;
   logic [31:0]                    counter_value;
 
@@ -174,12 +177,38 @@ module oit_registers
     end
   end
 
-  // Merged flag, set as MERGES counts and cleared by writing one to its bit.
-  // A merge in the cycle of the clear wins.
+  // Merges of the tile that is taking fragments. The layer store's
+  // tile_done ends that tile: its merges are counted by then, and the next
+  // tile's fragments are taken only after it, so a merge counted in that
+  // cycle is the ending tile's.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      merged <= 1'b0;
+      tile_merged <= 1'b0;
+    end else if (tile_done) begin
+      tile_merged <= 1'b0;
     end else if (merge_sum != '0) begin
+      tile_merged <= 1'b1;
+    end
+  end
+
+  // Merges of the resolved tile, held until its last result beat has left
+  // (event_tile). The next tile_done comes only after that beat.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      resolved_merged <= 1'b0;
+    end else if (tile_done) begin
+      resolved_merged <= tile_merged || merge_sum != '0;
+    end else if (event_tile) begin
+      resolved_merged <= 1'b0;
+    end
+  end
+
+  // Merged flag, set after the last result beat of a tile with a merge and
+  // cleared by writing one to its bit. A set in the cycle of the clear wins.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      merged <= 1'b0;
+    end else if (event_tile && resolved_merged) begin
       merged <= 1'b1;
     end else if (merged_clear) begin
       merged <= 1'b0;
diff --git a/rtl/oit_ring_node.sv b/rtl/oit_ring_node.sv
index 02608fe..658bfb2 100644
--- a/rtl/oit_ring_node.sv
+++ b/rtl/oit_ring_node.sv
@@ -24,6 +24,7 @@ module oit_ring_node
   input  logic [2:0]        event_dropped,
   input  logic              event_stall,
   input  logic              event_tile,
+  input  logic              tile_done,
   input  logic [SLICES-1:0] slice_event_merge,
   input  logic [SLICES-1:0] slice_event_fill,
   input  logic [SLICES-1:0] slice_event_evict
@@ -106,6 +107,7 @@ module oit_ring_node
     .event_dropped        (event_dropped),
     .event_stall          (event_stall),
     .event_tile           (event_tile),
+    .tile_done            (tile_done),
     .slice_event_merge    (slice_event_merge),
     .slice_event_fill     (slice_event_fill),
     .slice_event_evict    (slice_event_evict)
diff --git a/tb/merlin_oit_tb.sv b/tb/merlin_oit_tb.sv
index b1f4fdb..950d840 100644
--- a/tb/merlin_oit_tb.sv
+++ b/tb/merlin_oit_tb.sv
@@ -39,12 +39,18 @@ module merlin_oit_tb;
   // multiple of neither clock period, so every clock phase is met.
   localparam real RESET_SWEEP_STEP_NS = 2.1;
 
-  // Merge offsets tried against a write of MERGES, and the offsets of the
-  // clears around the cycle that meets the write
-  localparam int MERGE_OFFSETS = 48;
+  // Offsets of a merge or a last beat tried against a write of MERGES or
+  // TILES, and the offsets of the tile counts around the cycle of a clear
+  localparam int EVENT_OFFSETS = 64;
   localparam int CLEAR_SWEEP_BEFORE = 3;
   localparam int CLEAR_SWEEP_AFTER = 12;
 
+  // B's merges are counted 25 to 35 core cycles after its fragments are
+  // taken, and its last beat comes at least 64 cycles after its first. The
+  // stall starts 50 cycles after B's end so that the merges are counted
+  // with room to spare while B's beats are still ahead.
+  localparam int STALL_AFTER_END_CYCLES = 50;
+
   // registers
   localparam bit [7:0] REGISTER_ID = 8'd0;
   localparam bit [7:0] REGISTER_CONFIG = 8'd1;
@@ -425,7 +431,6 @@ module merlin_oit_tb;
     if (merged) begin
       count_merges++;
       total_merges++;
-      status_model.cycle(1'b1);
     end
     if (window_active) begin
       window_taken++;
@@ -530,6 +535,7 @@ module merlin_oit_tb;
 
   bit result_ready_enable = 1'b0;
   bit result_ready_force_low = 1'b0;
+  bit hold_last_beat = 1'b0;
   int result_random_stalls = 0;
   int stall_remaining = 0;
   int planned_stall_tile [$];
@@ -541,6 +547,8 @@ module merlin_oit_tb;
   function automatic bit next_result_ready();
     if (!result_ready_enable || result_ready_force_low)
       return 1'b0;
+    if (hold_last_beat && beat_index == TILE_BEATS - 1)
+      return 1'b0;
     if (stall_remaining > 0) begin
       stall_remaining--;
       return 1'b0;
@@ -570,6 +578,8 @@ module merlin_oit_tb;
   bit tile_ready_held = 1'b1;
   longint last_resolve_cycles = -1;
   longint worst_resolve_cycles = -1;
+  longint last_beat_cycle = -1;
+  event tile_finished;
 
   function automatic string pixel_report(oit_tile tile, int pixel, bit [31:0] seen);
     string text;
@@ -614,6 +624,7 @@ module merlin_oit_tb;
     end
     beat_index++;
     if (beat_index == TILE_BEATS) begin
+      status_model.cycle(tile.merges != 0);
       void'(tiles_in_flight.pop_front());
       if (port_closed_tile >= 0)
         port_closed_tile--;
@@ -621,6 +632,8 @@ module merlin_oit_tb;
       finished_tiles++;
       total_tiles_checked++;
       count_tiles++;
+      last_beat_cycle = core_cycle;
+      -> tile_finished;
       note($sformatf("tile %0d checked, %0d cycles from the first to the last beat, result_ready %s",
                      total_tiles_checked - 1, core_cycle - first_beat_cycle, tile_ready_held ? "high" : "stalled"));
       if (tile_ready_held) begin
@@ -979,7 +992,7 @@ module merlin_oit_tb;
   int stream_number [8];
 
   // pixels of two slices that hold eight layers in the merged run, and the
-  // ring cycles by which a timed write waits for its merges
+  // ring cycles by which a timed write waits for its event
   int merge_pixels [2];
   int write_lead = 0;
 
@@ -992,9 +1005,10 @@ module merlin_oit_tb;
   endfunction
 
   function automatic int name_index(string name);
-    string names [13];
+    string names [14];
     names = '{"workload", "idle", "quarter", "backpressure", "ordering", "tiles",
-              "dirty_quads", "pinned", "reset_core", "reset_ring", "reset_both", "ring", "merged"};
+              "dirty_quads", "pinned", "reset_core", "reset_ring", "reset_both", "ring", "merged",
+              "merged_tiles"};
     foreach (names[index])
       if (names[index] == name)
         return index;
@@ -1258,6 +1272,7 @@ module merlin_oit_tb;
       port_closed_tile = -1;
       beat_index = 0;
       holding = 1'b0;
+      hold_last_beat = 1'b0;
       config_greater_nearer = 1'b0;
       status_model.reset();
       count_fragments = 0;
@@ -2430,12 +2445,12 @@ module merlin_oit_tb;
     endtask
 
     // Send a write from the second falling ring edge on, after write_lead more,
-    // and offer a merge of the second pixel the given number of core cycles
-    // from here, with one of the first pixel a cycle before it when a pair is
-    // asked for. The ring clock is locked in this run, so an offset always
-    // meets the same cycle of the write. The offers are queued at a rising
-    // edge, away from the port driver.
-    task timed_write(bit [7:0] number, bit [31:0] data, int offset, bit pair, output ring_answer_t answer);
+    // and the given number of core cycles from here either offer a merge of
+    // the second merge pixel or let the held last beat of a tile go. The ring
+    // clock is locked in this run, so an offset always meets the same cycle of
+    // the write. Both are done at a rising edge, away from the port driver and
+    // the result_ready process.
+    task timed_write(bit [7:0] number, bit [31:0] data, int offset, bit last_beat, output ring_answer_t answer);
       @(negedge ring_clk);
       fork
         begin
@@ -2443,11 +2458,12 @@ module merlin_oit_tb;
           ring_access(1'b1, number, data, answer);
         end
         begin
-          wait_core_cycles(offset - int'(pair));
+          wait_core_cycles(offset);
           @(posedge clk);
-          if (pair)
-            single_offer(merge_pixels[0]);
-          single_offer(merge_pixels[1]);
+          if (last_beat)
+            hold_last_beat = 1'b0;
+          else
+            single_offer(merge_pixels[1]);
         end
       join
       expect_answer(answer, $sformatf("the timed write of register %0d", number));
@@ -2455,40 +2471,71 @@ module merlin_oit_tb;
         fail($sformatf("ring: timed write of register %0d ended with status %0d", number, answer.status));
     endtask
 
-    // Write MERGES against a merge at each offset. The write loses a merge
-    // counted in its own cycle and keeps a later one, so the offset before the
-    // first kept merge meets the cycle in which the core domain serves a write.
-    // The write starts a ring cycle later each time the earliest clear would
-    // not find room for its first merge, which a slow core clock needs.
-    task find_serve_offset(output int serve_offset);
+    // End a tile with one merge and keep its last result beat on the port.
+    task held_merge_tile();
+      int waited;
+
+      prime_merge_pixels();
+      single_offer(merge_pixels[1]);
+      hold_last_beat = 1'b1;
+      stage_end();
+      wait_offers_done();
+      waited = 0;
+      while (!(holding && beat_index == TILE_BEATS - 1) && waited < 4000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (waited >= 4000)
+        fail("result port: the held last beat never came");
+      wait_core_cycles(2);
+    endtask
+
+    // Write MERGES against a merge, or TILES against a tile's last beat, at
+    // each offset. The write loses an event counted in its own cycle and keeps
+    // a later one, so the offset before the first kept event meets the cycle
+    // in which the core domain serves a write. The write starts a ring cycle
+    // later each time the earliest clear would not find room for its first
+    // event, which a slow core clock needs.
+    task find_serve_offset(bit last_beat, output int serve_offset);
       ring_answer_t answer;
+      bit [7:0] number;
+      string name;
       bit [31:0] value;
       int first_kept;
       int offset;
       string readings;
 
+      number = last_beat ? REGISTER_TILES : REGISTER_MERGES;
+      name = last_beat ? "TILES" : "MERGES";
       serve_offset = -1;
       write_lead = 0;
       forever begin
         first_kept = -1;
         readings = "";
-        for (offset = 0; offset < MERGE_OFFSETS && (first_kept < 0 || offset <= first_kept + 3); offset++) begin
-          timed_write(REGISTER_MERGES, 32'd0, offset, 1'b0, answer);
+        for (offset = 0; offset < EVENT_OFFSETS && (first_kept < 0 || offset <= first_kept + 3); offset++) begin
+          if (last_beat)
+            held_merge_tile();
+          timed_write(number, 32'd0, offset, last_beat, answer);
           if (answer.answered && answer.value != 0)
-            fail($sformatf("ring: write of 0 to MERGES answers %08h", answer.value));
-          ring_read(REGISTER_MERGES, value);
+            fail($sformatf("ring: write of 0 to %s answers %08h", name, answer.value));
+          if (last_beat)
+            wait_tiles_done();
+          ring_read(number, value);
           readings = {readings, $sformatf("%0d", value)};
           if (value > 1)
-            fail($sformatf("merged: MERGES reads %0d after one merge", value));
+            fail($sformatf("merged: %s reads %0d after one event", name, value));
           else if (value == 1 && first_kept < 0)
             first_kept = offset;
           else if (value == 0 && first_kept >= 0)
-            fail($sformatf("merged: the write of MERGES lost a merge at offset %0d but kept one at %0d", offset,
+            fail($sformatf("merged: the write of %s lost an event at offset %0d but kept one at %0d", name, offset,
                            first_kept));
-          count_merges = value;
+          if (last_beat)
+            count_tiles = value;
+          else
+            count_merges = value;
         end
-        note($sformatf("merged: MERGES after a write of 0, %0d ring cycles late, with a merge at offsets 0 to %0d: %s",
-                       write_lead, offset - 1, readings));
+        note($sformatf("merged: %s after a write of 0, %0d ring cycles late, with an event at offsets 0 to %0d: %s",
+                       name, write_lead, offset - 1, readings));
         if (first_kept > CLEAR_SWEEP_BEFORE + 1) begin
           serve_offset = first_kept - 1;
           break;
@@ -2499,52 +2546,52 @@ module merlin_oit_tb;
       end
 
       if (serve_offset < 0)
-        fail($sformatf("merged: no merge offset between %0d and %0d meets the write of MERGES", CLEAR_SWEEP_BEFORE + 1,
-                       MERGE_OFFSETS - 2));
+        fail($sformatf("merged: no offset between %0d and %0d meets the write of %s", CLEAR_SWEEP_BEFORE + 1,
+                       EVENT_OFFSETS - 2, name));
       else
-        note($sformatf("merged: a merge offered at offset %0d is counted in the cycle that serves the write",
-                       serve_offset));
+        note($sformatf("merged: an event offered at offset %0d is counted in the cycle that serves the write of %s",
+                       serve_offset, name));
     endtask
 
-    // Clear the flag with a tile open and two merges counted in consecutive
-    // cycles, the second one the given number of cycles after the clear's
-    // cycle. The reference steps through those cycles for the answer and the
-    // flag.
+    // Clear the flag while a tile that merged holds its last beat, and let the
+    // beat go so that TILES counts the tile the given number of cycles after
+    // the clear's cycle. The reference steps through those cycles for the
+    // answer and the flag. The collector is busy until the cycle of the count.
     task timed_clear(int serve_offset, int step, output bit met);
       oit_status expected;
       ring_answer_t answer;
       bit [31:0] expected_answer;
       bit [31:0] value;
-      bit merge_counted;
 
+      held_merge_tile();
       if (status_model.merged)
-        write_status(32'h0000_0004, 1'b1, 1'b0);
+        write_status(32'h0000_0004, 1'b0, 1'b1);
 
       expected = new();
-      for (int cycle = (step < 1 ? step - 1 : 0); cycle <= (step > 0 ? step : 0); cycle++) begin
-        merge_counted = cycle == step - 1 || cycle == step;
+      for (int cycle = (step < 0 ? step : 0); cycle <= (step > 0 ? step : 0); cycle++) begin
         if (cycle == 0)
-          expected_answer = expected.access(1'b1, 32'h0000_0004, 1'b1, 1'b0, merge_counted);
+          expected_answer = expected.access(1'b1, 32'h0000_0004, 1'b0, step > 0, cycle == step);
         else
-          expected.cycle(merge_counted);
+          expected.cycle(cycle == step);
       end
 
       timed_write(REGISTER_STATUS, 32'h0000_0004, serve_offset + step, 1'b1, answer);
+      wait_tiles_done();
       status_model.merged = expected.merged;
       if (answer.answered && answer.value !== expected_answer)
-        fail($sformatf("merged: clear with merges %0d and %0d cycles after it answers %08h, expected %08h",
-                       step - 1, step, answer.value, expected_answer));
+        fail($sformatf("merged: clear with the tile counted %0d cycles after it answers %08h, expected %08h",
+                       step, answer.value, expected_answer));
 
       // read at once and again later
       ring_read(REGISTER_STATUS, value);
-      note($sformatf("merged: clear with merges %0d and %0d cycles after it: answer %08h, then STATUS %08h",
-                     step - 1, step, answer.value, value));
-      if (value !== status_model.value(1'b1, 1'b0))
-        fail($sformatf("merged: STATUS reads %08h after a clear with merges %0d and %0d cycles after it, expected %08h",
-                       value, step - 1, step, status_model.value(1'b1, 1'b0)));
+      note($sformatf("merged: clear with the tile counted %0d cycles after it: answer %08h, then STATUS %08h",
+                     step, answer.value, value));
+      if (value !== status_model.value(1'b0, 1'b0))
+        fail($sformatf("merged: STATUS reads %08h after a clear with the tile counted %0d cycles after it, expected %08h",
+                       value, step, status_model.value(1'b0, 1'b0)));
       wait_ring_cycles(20);
-      check_status(1'b1, 1'b0);
-      met = answer.answered && answer.value[STATUS_MERGED] && value[STATUS_MERGED];
+      check_status(1'b0, 1'b0);
+      met = answer.answered && !answer.value[STATUS_MERGED] && value[STATUS_MERGED];
     endtask
 
     task hold_tile();
@@ -2573,7 +2620,197 @@ module merlin_oit_tb;
       check_counters();
     endtask
 
+    // Stage a tile of random fragments with coverage over the whole tile, at
+    // most eight to a pixel, so that it never merges.
+    task tile_without_merges(int fragment_count);
+      int fragments [TILE_PIXELS];
+      fragment_t fragment;
+      int pixel;
+
+      foreach (fragments[index])
+        fragments[index] = 0;
+      for (int index = 0; index < fragment_count; index++) begin
+        do
+          pixel = random_below(TILE_PIXELS);
+        while (fragments[pixel] == PIXEL_LAYERS);
+        fragments[pixel]++;
+        fragment = random_fragment(pixel);
+        if (fragment.coverage == 0)
+          fragment.coverage = 8'hFF;
+        stage(fragment);
+      end
+      stage_end();
+    endtask
+
+    // Tile A without merges, with tile B queued right behind it: twelve
+    // fragments to one pixel, which merge four times. Clear the flag after
+    // the last beat of each and compare the answers with the reference. With
+    // a stall, result_ready is held low for 400 cycles from a fixed number of
+    // cycles after B's end is taken, and MERGES is read while B's last beat
+    // is held. Bits 0 and 1 of the answers are not judged, because B's
+    // fragments and end may be taken in the cycle that serves a write.
+    task tile_pair(bit stall);
+      localparam bit [31:0] JUDGED = ~32'h3;
+      ring_answer_t answer;
+      bit [31:0] expected;
+      bit [31:0] merges_before;
+      bit [31:0] merges_after;
+      int unsigned tiles_before;
+      int unsigned ends_before;
+      longint last_beat_a;
+      longint end_b_cycle;
+      bit clear_a_done;
+      int pixel_b;
+      string round;
+
+      round = stall ? "stalled round" : "round with result_ready high";
+      note($sformatf("merged_tiles: %s", round));
+      if (status_model.merged)
+        write_status(32'h0000_0004, 1'b0, 1'b0);
+      ring_read(REGISTER_MERGES, merges_before);
+      tiles_before = finished_tiles;
+      ends_before = total_tiles_ended;
+      pixel_b = random_below(TILE_PIXELS);
+
+      // queue both tiles
+      tile_without_merges(200);
+      for (int index = 0; index < 12; index++)
+        stage(make_fragment(pixel_b, 24'(next_random()), color_from(next_random(), 8'(1 + random_below(255))),
+                            8'(1 + random_below(255))));
+      stage_end();
+
+      last_beat_a = -1;
+      clear_a_done = 1'b0;
+      fork
+        begin
+          // stall B's beats once its merges are counted
+          while (total_tiles_ended < ends_before + 2)
+            @(negedge clk);
+          end_b_cycle = core_cycle;
+          if (last_beat_a < 0)
+            note("merged_tiles: B's end taken before A's last beat");
+          else
+            note($sformatf("merged_tiles: B's end taken %0d core cycles after A's last beat",
+                           end_b_cycle - last_beat_a));
+          if (stall) begin
+            wait_core_cycles(STALL_AFTER_END_CYCLES);
+            if (finished_tiles > tiles_before + 1)
+              fail("testbench: the last beat of tile B left before the stall");
+            note($sformatf("merged_tiles: result_ready low for 400 cycles from %0d cycles after B's end",
+                           STALL_AFTER_END_CYCLES));
+            result_ready_force_low = 1'b1;
+
+            // read MERGES once the ring is free
+            while (!clear_a_done)
+              @(negedge clk);
+            ring_read(REGISTER_MERGES, merges_after);
+            note($sformatf("merged_tiles: MERGES reads %0d with B's last beat held, %0d before the pair",
+                           merges_after, merges_before));
+            if (merges_after != merges_before + 4)
+              fail($sformatf("merged_tiles: MERGES grew by %0d with B's last beat held, expected 4",
+                             merges_after - merges_before));
+            if (finished_tiles > tiles_before + 1)
+              fail("testbench: the last beat of tile B left during the stall");
+            while (core_cycle < end_b_cycle + STALL_AFTER_END_CYCLES + 400)
+              @(negedge clk);
+            result_ready_force_low = 1'b0;
+          end
+        end
+        begin
+          // clear after A
+          while (finished_tiles < tiles_before + 1)
+            @(tile_finished);
+          last_beat_a = last_beat_cycle;
+          expected = status_model.access(1'b1, 32'h0000_0004, tile_open, tiles_in_flight.size() != 0, 1'b0);
+          ring_access(1'b1, REGISTER_STATUS, 32'h0000_0004, answer);
+          clear_a_done = 1'b1;
+          expect_answer(answer, "the write of STATUS after tile A");
+          if (answer.answered && answer.status != STATUS_DONE)
+            fail($sformatf("merged_tiles: the write of STATUS after tile A ended with status %0d", answer.status));
+
+          // The reference expects B's tile uncounted when the clear is
+          // served, which holds only if B's last beat comes after the answer.
+          if (finished_tiles > tiles_before + 1)
+            fail("testbench: the last beat of tile B left before the answer to the write after tile A");
+          note($sformatf("merged_tiles: write after A answered %0d core cycles after A's last beat, answers %08h, bit 2 expected %0d",
+                         core_cycle - last_beat_a, answer.value, expected[STATUS_MERGED]));
+          if (answer.answered && (answer.value & JUDGED) !== (expected & JUDGED))
+            fail($sformatf("merged_tiles: %s: STATUS write after tile A answers %08h, expected %08h in bits 2 to 31",
+                           round, answer.value, expected & JUDGED));
+
+          // clear after B
+          while (finished_tiles < tiles_before + 2)
+            @(tile_finished);
+          if (!status_model.merged)
+            fail("testbench: tile B did not set the reference flag");
+          expected = status_model.access(1'b1, 32'h0000_0004, tile_open, tiles_in_flight.size() != 0, 1'b0);
+          note($sformatf("merged_tiles: write after B sent %0d core cycles after B's last beat",
+                         core_cycle - last_beat_cycle));
+          ring_access(1'b1, REGISTER_STATUS, 32'h0000_0004, answer);
+          expect_answer(answer, "the write of STATUS after tile B");
+          note($sformatf("merged_tiles: write after B answers %08h, bit 2 expected %0d", answer.value,
+                         expected[STATUS_MERGED]));
+          if (answer.answered && (answer.value & JUDGED) !== (expected & JUDGED))
+            fail($sformatf("merged_tiles: %s: STATUS write after tile B answers %08h, expected %08h in bits 2 to 31",
+                           round, answer.value, expected & JUDGED));
+        end
+      join
+
+      // B's four merges over the ring
+      wait_tiles_done();
+      ring_read(REGISTER_MERGES, merges_after);
+      if (merges_after != merges_before + 4)
+        fail($sformatf("merged_tiles: MERGES grew by %0d over the pair, expected 4", merges_after - merges_before));
+      check_counters();
+    endtask
+
+    // A tile that merged, with an empty tile right behind it, whose tile_done
+    // comes in the cycle of its own count. Clear the flag after the last beat
+    // of each. The empty tile must not take the merges of the first.
+    task merged_then_empty();
+      localparam bit [31:0] JUDGED = ~32'h3;
+      ring_answer_t answer;
+      bit [31:0] expected;
+      int unsigned tiles_before;
+      int pixel;
+
+      note("merged_tiles: tile that merged, then an empty tile");
+      if (status_model.merged)
+        write_status(32'h0000_0004, 1'b0, 1'b0);
+      tiles_before = finished_tiles;
+      pixel = random_below(TILE_PIXELS);
+      for (int index = 0; index < 12; index++)
+        stage(make_fragment(pixel, 24'(next_random()), color_from(next_random(), 8'(1 + random_below(255))), 8'hFF));
+      stage_end();
+      stage_end();
+
+      for (int tile = 1; tile <= 2; tile++) begin
+        while (finished_tiles < tiles_before + tile)
+          @(tile_finished);
+        expected = status_model.access(1'b1, 32'h0000_0004, tile_open, tiles_in_flight.size() != 0, 1'b0);
+        ring_access(1'b1, REGISTER_STATUS, 32'h0000_0004, answer);
+        expect_answer(answer, $sformatf("the write of STATUS after tile %0d", tile));
+        note($sformatf("merged_tiles: write after tile %0d answers %08h, bit 2 expected %0d", tile, answer.value,
+                       expected[STATUS_MERGED]));
+        if (answer.answered && (answer.value & JUDGED) !== (expected & JUDGED))
+          fail($sformatf("merged_tiles: STATUS write after tile %0d of the merged and empty pair answers %08h, expected %08h in bits 2 to 31",
+                         tile, answer.value, expected & JUDGED));
+      end
+      wait_tiles_done();
+      check_counters();
+    endtask
+
+    task test_merged_tiles();
+      startup();
+      clear_stalls();
+      tile_pair(1'b0);
+      tile_pair(1'b1);
+      merged_then_empty();
+    endtask
+
     task test_merged();
+      ring_answer_t answer;
+      bit [31:0] value;
       int serve_offset;
       bit met;
       bit clear_cycle_met;
@@ -2584,15 +2821,22 @@ module merlin_oit_tb;
       merge_pixels[1] = pixel_of(6, 9);
       check_status(1'b0, 1'b0);
 
-      note("merged: set by merges");
+      note("merged: set when TILES counts a tile that merged");
       prime_merge_pixels();
       check_status(1'b1, 1'b0);
       single_offer(merge_pixels[0]);
       settle_merges();
       check_status(1'b1, 1'b0);
       single_offer(merge_pixels[1]);
+      result_ready_force_low = 1'b1;
       stage_end();
+      wait_offers_done();
+      wait_core_cycles(400);
+      check_status(1'b0, 1'b1);
+      result_ready_force_low = 1'b0;
       wait_tiles_done();
+      if (!status_model.merged)
+        fail("testbench: the reference flag is clear after a tile that merged");
       check_counters();
 
       note("merged: reads and a write with bit 2 low");
@@ -2613,26 +2857,51 @@ module merlin_oit_tb;
       write_status(32'h0000_0004, 1'b0, 1'b0);
       check_status(1'b0, 1'b0);
 
-      note("merged: merges against the cycle of a write");
+      note("merged: merges against the cycle of a write of MERGES");
       prime_merge_pixels();
-      find_serve_offset(serve_offset);
+      find_serve_offset(1'b0, serve_offset);
+      stage_end();
+      wait_tiles_done();
+      check_counters();
+
+      // A merge that the write of MERGES loses still belongs to its tile.
+      note("merged: a tile whose only merge a write of MERGES loses");
+      if (serve_offset >= 0) begin
+        write_status(32'h0000_0004, 1'b0, 1'b0);
+        prime_merge_pixels();
+        timed_write(REGISTER_MERGES, 32'd0, serve_offset, 1'b0, answer);
+        ring_read(REGISTER_MERGES, value);
+        if (value != 0)
+          fail($sformatf("merged: MERGES reads %0d after a write that should have lost the merge", value));
+        count_merges = value;
+        check_status(1'b1, 1'b0);
+        stage_end();
+        wait_tiles_done();
+        check_counters();
+        if (!status_model.merged)
+          fail("testbench: the reference flag is clear after the tile with the lost merge");
+      end
+
+      note("merged: TILES counts against the cycle of a clear");
+      find_serve_offset(1'b1, serve_offset);
       clear_cycle_met = 1'b0;
       if (serve_offset >= 0) begin
         for (int step = -CLEAR_SWEEP_BEFORE; step <= CLEAR_SWEEP_AFTER; step++) begin
           timed_clear(serve_offset, step, met);
           if (step == 0 && met) begin
             clear_cycle_met = 1'b1;
-            note("merged: a merge met the clear's core cycle, as the answer shows the merge before it and the flag stayed set");
+            note("merged: a tile counted in the clear's core cycle kept the flag set, and the answer shows it clear");
           end
         end
         if (!clear_cycle_met)
-          fail("merged: no merge was seen in the clear's core cycle");
+          fail("merged: no tile count was seen in the clear's core cycle");
       end
-      stage_end();
-      wait_tiles_done();
       check_counters();
 
+      // The reset comes while a tile that merged holds its last beat, and
+      // the first tile after it has no merge.
       note("merged: core reset");
+      held_merge_tile();
       if (!status_model.merged)
         fail("testbench: the flag is clear before the core reset");
       assert_core_reset();
@@ -2642,6 +2911,9 @@ module merlin_oit_tb;
       after_core_reset();
       check_status(1'b0, 1'b0);
       check_counters(1'b0);
+      tile_without_merges(200);
+      wait_tiles_done();
+      check_counters(1'b0);
 
       note("merged: set again after the reset");
       prime_merge_pixels();
@@ -2649,6 +2921,11 @@ module merlin_oit_tb;
       stage_end();
       wait_tiles_done();
       check_counters(1'b0);
+
+      note("merged: the flag of each tile");
+      tile_pair(1'b0);
+      tile_pair(1'b1);
+      merged_then_empty();
     endtask
 
     task finish_run();
@@ -2746,6 +3023,7 @@ module merlin_oit_tb;
         program_tasks.test_merged();
       end
       "merged":       program_tasks.test_merged();
+      "merged_tiles": program_tasks.test_merged_tiles();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     program_tasks.finish_run();
diff --git a/tb/oit_reference.sv b/tb/oit_reference.sv
index 8defa44..fe215c0 100644
--- a/tb/oit_reference.sv
+++ b/tb/oit_reference.sv
@@ -89,7 +89,8 @@ package oit_reference;
     return make_layer(layer_depth(near_layer), color, 8'd255);
   endfunction
 
-  // STATUS register, one core cycle a step
+  // STATUS register, one core cycle a step. The merged flag follows whole
+  // tiles: it is set in the cycle in which TILES counts a tile that merged.
   class oit_status;
     bit merged;
 
@@ -111,17 +112,17 @@ package oit_reference;
     endfunction
 
     // a cycle without an access to STATUS
-    function void cycle(bit merge_counted);
-      if (merge_counted)
+    function void cycle(bit merged_tile_counted);
+      if (merged_tile_counted)
         merged = 1'b1;
     endfunction
 
     // A read or write served in this cycle answers the value before it. A
-    // merge counted in the same cycle wins over the clear of data bit 2.
-    function bit [31:0] access(bit write, bit [31:0] data, bit open, bit busy, bit merge_counted);
+    // merged tile counted in the same cycle wins over the clear of data bit 2.
+    function bit [31:0] access(bit write, bit [31:0] data, bit open, bit busy, bit merged_tile_counted);
       bit [31:0] previous;
       previous = value(open, busy);
-      if (merge_counted)
+      if (merged_tile_counted)
         merged = 1'b1;
       else if (write && data[STATUS_MERGED])
         merged = 1'b0;
@@ -134,6 +135,7 @@ package oit_reference;
     bit greater_nearer;
     layer_t layers [TILE_PIXELS][PIXEL_LAYERS];
     int unsigned counts [TILE_PIXELS];
+    int unsigned merges;
 
     function new();
       clear();
@@ -144,6 +146,7 @@ package oit_reference;
         layers[pixel][index] = '0;
       foreach (counts[pixel])
         counts[pixel] = 0;
+      merges = 0;
     endfunction
 
     // a strictly nearer than b; equal depths keep arrival order
@@ -174,8 +177,10 @@ package oit_reference;
       sorted[position] = make_layer(depth, color, coverage);
 
       merged = (count == PIXEL_LAYERS);
-      if (merged)
+      if (merged) begin
         sorted[PIXEL_LAYERS - 1] = merge(sorted[PIXEL_LAYERS - 1], sorted[PIXEL_LAYERS]);
+        merges++;
+      end
       else
         count++;
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 0cadf87..6396f61 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -34,6 +34,7 @@ if replace:
   echo tb/merlin_oit_tb.sv
   echo tb/root_gate_checks.sv
   echo tb/resolve_gate_checks.sv
+  echo tb/tile_order_checks.sv
 } > "$files"
 
 # build once, unless SIMULATOR=fourstate picks the four-state simulator
@@ -71,12 +72,19 @@ for run in "${runs[@]}"; do
     status=$?
   fi
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
-  # the root gate checks must have run to the end, and each resolve gate
-  # check must have judged idle cycles
+  # The root gate and tile order checks must have run to the end, and each
+  # resolve gate check must have judged idle cycles. The runs that close
+  # with an empty tile behind a merged one must have met a tile_done in the
+  # cycle of its own count.
+  shared_pattern='[0-9]+'
+  case "$run" in
+    ring|merged|merged_tiles) shared_pattern='[1-9][0-9]*' ;;
+  esac
   verdict=FAIL
   if [ $status -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL' "$log" && ! grep -qE '%Error|^ERROR' "$log" \
      && grep -qE '^root gates: [1-9][0-9]* slice cycles checked' "$log" \
+     && grep -qE "^tile order: [0-9]+ tiles done, $shared_pattern of them" "$log" \
      && grep -q '^resolve gate ' "$log" && ! grep -qE '^resolve gate .*: 0 idle cycles' "$log"; then
     verdict=PASS
   fi
diff --git a/tb/tile_order_checks.sv b/tb/tile_order_checks.sv
new file mode 100644
index 0000000..99902c2
--- /dev/null
+++ b/tb/tile_order_checks.sv
@@ -0,0 +1,78 @@
+// Tile order checks
+
+// The checks read the layer store and collector outputs inside the top,
+// which the sign-off bench may not do, so only tb/run_bench.sh binds them in.
+module tile_order_checks
+  import merlin_pkg::*;
+(
+  input logic              clk,
+  input logic              core_reset_n,
+  input logic              tile_done,
+  input logic              event_tile,
+  input logic [SLICES-1:0] resolve_mask
+);
+
+  localparam int ERROR_LIMIT = 20;
+
+  bit armed = 1'b0;
+  bit count_due = 1'b0;
+  int unsigned tiles_done = 0;
+  int unsigned shared_cycles = 0;
+  int errors = 0;
+
+  function automatic void report(string message);
+    errors++;
+    if (errors <= ERROR_LIMIT)
+      $error("%0.3f ns: tile order: %s", $realtime, message);
+  endfunction
+
+  // Each tile_done must be followed by the TILES count of that tile
+  // (event_tile) before the next tile_done, because the register block keeps
+  // one merge record for the tile between them. A tile that touched no slice
+  // has its tile_done in the cycle of its own count, as its schedule ends
+  // with its last beat. It cannot have merged, so that cycle is counted and
+  // not failed, unless a tile before it is still uncounted.
+  always @(negedge clk) begin
+    if (core_reset_n !== 1'b1) begin
+      count_due = 1'b0;
+      if (core_reset_n === 1'b0)
+        armed = 1'b1;
+    end
+    else if (tile_done === 1'b1 && event_tile === 1'b1) begin
+      if (count_due)
+        report("tile_done and the TILES count in the same cycle, with the tile before still uncounted");
+      else if (resolve_mask !== '0)
+        report($sformatf("tile_done and the TILES count in the same cycle for a tile that touched slices %b",
+                         resolve_mask));
+      tiles_done++;
+      shared_cycles++;
+    end
+    else if (tile_done === 1'b1) begin
+      if (count_due)
+        report("a second tile_done before the TILES count of the tile before it");
+      tiles_done++;
+      count_due = 1'b1;
+    end
+    else if (event_tile === 1'b1) begin
+      if (!count_due)
+        report("TILES counts a tile with no tile_done before it");
+      count_due = 1'b0;
+    end
+  end
+
+  final begin
+    if (!armed)
+      $error("tile order: the core reset was never seen, so the order was not checked");
+    $display("tile order: %0d tiles done, %0d of them in the cycle of their own count, %0d errors", tiles_done,
+             shared_cycles, errors);
+  end
+
+endmodule
+
+bind merlin_oit tile_order_checks u_tile_order_checks (
+  .clk         (clk),
+  .core_reset_n(core_reset_n),
+  .tile_done   (tile_done),
+  .event_tile  (event_tile),
+  .resolve_mask(resolve_mask)
+);
