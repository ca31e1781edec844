diff --git a/model/oit_model.py b/model/oit_model.py
index ccefab9..24f55c6 100644
--- a/model/oit_model.py
+++ b/model/oit_model.py
@@ -176,3 +176,81 @@ def run_tiles(tiles, greater_nearer=0):
             tile.add(*fragment)
         results.append(tile.beats())
     return results
+
+
+# Registers
+
+ID_VALUE = 0x4D4F0012
+
+REGISTER_ID = 0
+REGISTER_CONFIG = 1
+REGISTER_STATUS = 2
+REGISTER_FRAGMENTS = 3
+REGISTER_MERGES = 5
+COUNTERS = range(REGISTER_FRAGMENTS, 10)
+
+STATUS_OPEN = 1 << 0
+STATUS_BUSY = 1 << 1
+STATUS_MERGED = 1 << 2
+
+DONE = 0
+NO_REGISTER = 2
+
+
+class Registers:
+    """Core-domain registers, one core cycle a step."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.greater_nearer = 0
+        self.merged = False
+        self.counters = dict.fromkeys(COUNTERS, 0)
+
+    def status(self, open_tile=False, busy=False):
+        return ((STATUS_OPEN if open_tile else 0) | (STATUS_BUSY if busy else 0)
+                | (STATUS_MERGED if self.merged else 0))
+
+    def cycle(self, counts=None, access=None, open_tile=False, busy=False):
+        """Run one core cycle and return the (status, data) of the access served in it.
+
+        counts maps a counter's register number to the events it counts in the
+        cycle, and access is (write, register, data) or None.
+        """
+        counts = counts or {}
+        answer = None
+        written = None
+        clear = False
+
+        if access is not None:
+            write, register, data = access
+            if register == REGISTER_ID:
+                answer = (DONE, ID_VALUE)
+            elif register == REGISTER_CONFIG:
+                if write:
+                    self.greater_nearer = data & 1
+                answer = (DONE, self.greater_nearer)
+            elif register == REGISTER_STATUS:
+                answer = (DONE, self.status(open_tile, busy))
+                clear = bool(write and data & STATUS_MERGED)
+            elif register in self.counters:
+                answer = (DONE, data if write else self.counters[register])
+                if write:
+                    self.counters[register] = data & 0xFFFFFFFF
+                    written = register
+            else:
+                answer = (NO_REGISTER, 0)
+
+        # An event in the cycle of a write to its counter is lost.
+        for register, count in counts.items():
+            if register != written:
+                self.counters[register] = (self.counters[register] + count) & 0xFFFFFFFF
+
+        # A merge lost to a write of MERGES still sets the flag, and any merge
+        # wins over a clear in the same cycle.
+        if counts.get(REGISTER_MERGES, 0):
+            self.merged = True
+        elif clear:
+            self.merged = False
+        return answer
diff --git a/model/test_model.py b/model/test_model.py
index 9cf1f5c..f0ad20f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -160,3 +160,109 @@ def test_case_file_format():
 
     ends = sum(1 for line in frag_lines[1:-1] if int(line, 16) == make_cases.END_WORD)
     assert len(result_lines) - 2 == ends * oit.QUADS
+
+
+# Registers
+
+def write(register, data):
+    return (1, register, data)
+
+
+def read(register):
+    return (0, register, 0)
+
+
+MERGE = {oit.REGISTER_MERGES: 1}
+
+
+def test_id_of_release_1_2():
+    registers = oit.Registers()
+    assert registers.cycle(access=read(oit.REGISTER_ID)) == (oit.DONE, 0x4D4F0012)
+    assert registers.cycle(access=write(oit.REGISTER_ID, 0x12345678)) == (oit.DONE, 0x4D4F0012)
+    assert registers.cycle(access=read(oit.REGISTER_ID)) == (oit.DONE, 0x4D4F0012)
+
+
+def test_merge_sets_the_flag_and_it_holds():
+    registers = oit.Registers()
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 0)
+    registers.cycle(counts=MERGE)
+    for _ in range(100):
+        registers.cycle(counts={oit.REGISTER_MERGES: 0, oit.REGISTER_FRAGMENTS: 4})
+    assert registers.cycle(access=read(oit.REGISTER_STATUS), open_tile=True) == (oit.DONE, 5)
+    assert registers.counters[oit.REGISTER_MERGES] == 1
+
+
+def test_clear_answers_the_value_before_it():
+    registers = oit.Registers()
+    registers.cycle(counts=MERGE)
+    assert registers.cycle(access=write(oit.REGISTER_STATUS, 4), busy=True) == (oit.DONE, 6)
+    assert not registers.merged
+    assert registers.cycle(access=write(oit.REGISTER_STATUS, 4)) == (oit.DONE, 0)
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 0)
+
+
+def test_read_and_bit_2_low_leave_the_flag():
+    registers = oit.Registers()
+    registers.cycle(counts=MERGE)
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 4)
+    assert registers.cycle(access=write(oit.REGISTER_STATUS, 0xFFFFFFFB)) == (oit.DONE, 4)
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 4)
+
+
+def test_merge_in_the_clear_cycle_wins():
+    for flag in (False, True):
+        registers = oit.Registers()
+        if flag:
+            registers.cycle(counts=MERGE)
+        answer = registers.cycle(counts=MERGE, access=write(oit.REGISTER_STATUS, 4))
+        assert answer == (oit.DONE, 4 if flag else 0)
+        assert registers.merged
+
+
+def test_merges_around_a_clear():
+    # merges counted in cycles step - 1 and step, the clear served in cycle 0
+    for step in range(-4, 13):
+        registers = oit.Registers()
+        answer = None
+        for cycle in range(-6, 16):
+            counts = MERGE if cycle in (step - 1, step) else {}
+            access = write(oit.REGISTER_STATUS, 4) if cycle == 0 else None
+            result = registers.cycle(counts=counts, access=access, open_tile=True)
+            if cycle == 0:
+                answer = result
+        assert answer == (oit.DONE, 5 if step <= 0 else 1), step
+        assert registers.merged == (step >= 0), step
+
+
+def test_reset_clears_the_flag():
+    registers = oit.Registers()
+    registers.cycle(counts=MERGE)
+    registers.reset()
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 0)
+    assert registers.counters[oit.REGISTER_MERGES] == 0
+
+
+def test_counter_write_loses_the_event_of_its_cycle():
+    registers = oit.Registers()
+    assert registers.cycle(counts=MERGE, access=write(oit.REGISTER_MERGES, 7)) == (oit.DONE, 7)
+    registers.cycle(counts={oit.REGISTER_MERGES: 2})
+    assert registers.cycle(access=read(oit.REGISTER_MERGES)) == (oit.DONE, 9)
+    registers.cycle(access=write(oit.REGISTER_MERGES, 0xFFFFFFFF))
+    registers.cycle(counts={oit.REGISTER_MERGES: 3})
+    assert registers.counters[oit.REGISTER_MERGES] == 2
+
+
+def test_merge_lost_to_a_merges_write_sets_the_flag():
+    registers = oit.Registers()
+    registers.cycle(counts=MERGE, access=write(oit.REGISTER_MERGES, 0))
+    assert registers.counters[oit.REGISTER_MERGES] == 0
+    assert registers.cycle(access=read(oit.REGISTER_STATUS)) == (oit.DONE, 4)
+
+
+def test_config_and_unknown_registers():
+    registers = oit.Registers()
+    assert registers.cycle(access=write(oit.REGISTER_CONFIG, 0xFFFFFFFF)) == (oit.DONE, 1)
+    assert registers.cycle(access=read(oit.REGISTER_CONFIG)) == (oit.DONE, 1)
+    for register in (10, 11, 0x80, 0xFF):
+        assert registers.cycle(access=write(register, 0xDEADBEEF)) == (oit.NO_REGISTER, 0)
+        assert registers.cycle(access=read(register)) == (oit.NO_REGISTER, 0)
diff --git a/rtl/oit_registers.sv b/rtl/oit_registers.sv
index f3004ca..7b5e638 100644
--- a/rtl/oit_registers.sv
+++ b/rtl/oit_registers.sv
@@ -35,7 +35,7 @@ module oit_registers
 
   // unit code and the revision of this release, which tie cells drive
   localparam logic [23:0] ID_UNIT = 24'h4D4F_00;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h12;
 
   // register numbers
   localparam logic [7:0] REGISTER_ID = 8'd0;
@@ -62,6 +62,8 @@ module oit_registers
   logic                           counter_access;
   logic [2:0]                     counter_index;
   logic [31:0]                    status_value;
+  logic                           merged;
+  logic                           merged_clear;
   logic [7:0]                     revision;
   logic [31:0]                    counter_value;
 
@@ -104,7 +106,8 @@ module oit_registers
   assign access = access_request && !access_ack;
   assign counter_access = access_register >= REGISTER_FIRST_COUNTER && access_register <= REGISTER_LAST_COUNTER;
   assign counter_index = 3'(access_register - REGISTER_FIRST_COUNTER);
-  assign status_value = {30'd0, status_busy, status_open};
+  assign merged_clear = access && access_write && access_register == REGISTER_STATUS && access_data[2];
+  assign status_value = {29'd0, merged, status_busy, status_open};
 
   // select the counter read
   always_comb begin
@@ -171,6 +174,18 @@ module oit_registers
     end
   end
 
+  // Merged flag, set as MERGES counts and cleared by writing one to its bit.
+  // A merge in the cycle of the clear wins.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      merged <= 1'b0;
+    end else if (merge_sum != '0) begin
+      merged <= 1'b1;
+    end else if (merged_clear) begin
+      merged <= 1'b0;
+    end
+  end
+
   // Revision field
   merlin_revision #(
     .VALUE(REVISION)
diff --git a/tb/merlin_oit_tb.sv b/tb/merlin_oit_tb.sv
index d8cad92..b1f4fdb 100644
--- a/tb/merlin_oit_tb.sv
+++ b/tb/merlin_oit_tb.sv
@@ -39,6 +39,12 @@ module merlin_oit_tb;
   // multiple of neither clock period, so every clock phase is met.
   localparam real RESET_SWEEP_STEP_NS = 2.1;
 
+  // Merge offsets tried against a write of MERGES, and the offsets of the
+  // clears around the cycle that meets the write
+  localparam int MERGE_OFFSETS = 48;
+  localparam int CLEAR_SWEEP_BEFORE = 3;
+  localparam int CLEAR_SWEEP_AFTER = 12;
+
   // registers
   localparam bit [7:0] REGISTER_ID = 8'd0;
   localparam bit [7:0] REGISTER_CONFIG = 8'd1;
@@ -50,9 +56,6 @@ module merlin_oit_tb;
   localparam bit [7:0] REGISTER_EVICTS = 8'd7;
   localparam bit [7:0] REGISTER_TILES = 8'd8;
   localparam bit [7:0] REGISTER_STALLS = 8'd9;
-  // unit code, then the revision field of release 1.1
-  localparam bit [7:0] REVISION = 8'h11;
-  localparam bit [31:0] ID_VALUE = {24'h4D4F_00, REVISION};
 
   // ring status codes
   localparam bit [1:0] STATUS_DONE = 2'd0;
@@ -342,6 +345,7 @@ module merlin_oit_tb;
   bit tile_open = 1'b0;
   bit tile_touched = 1'b0;
   bit config_greater_nearer = 1'b0;
+  oit_status status_model = new();
 
   int unsigned count_fragments = 0;
   int unsigned count_dropped = 0;
@@ -421,6 +425,7 @@ module merlin_oit_tb;
     if (merged) begin
       count_merges++;
       total_merges++;
+      status_model.cycle(1'b1);
     end
     if (window_active) begin
       window_taken++;
@@ -973,6 +978,11 @@ module merlin_oit_tb;
   // fragment numbers of the workload streams
   int stream_number [8];
 
+  // pixels of two slices that hold eight layers in the merged run, and the
+  // ring cycles by which a timed write waits for its merges
+  int merge_pixels [2];
+  int write_lead = 0;
+
   initial
     foreach (stream_number[slice])
       stream_number[slice] = 0;
@@ -982,9 +992,9 @@ module merlin_oit_tb;
   endfunction
 
   function automatic int name_index(string name);
-    string names [12];
+    string names [13];
     names = '{"workload", "idle", "quarter", "backpressure", "ordering", "tiles",
-              "dirty_quads", "pinned", "reset_core", "reset_ring", "reset_both", "ring"};
+              "dirty_quads", "pinned", "reset_core", "reset_ring", "reset_both", "ring", "merged"};
     foreach (names[index])
       if (names[index] == name)
         return index;
@@ -1169,6 +1179,25 @@ module merlin_oit_tb;
       ring_write(REGISTER_CONFIG, {31'd0, greater_nearer}, {31'd0, greater_nearer});
     endtask
 
+    // STATUS once every merge taken so far has been counted
+    task check_status(bit open, bit busy);
+      ring_check(REGISTER_STATUS, status_model.value(open, busy), "STATUS");
+    endtask
+
+    task write_status(bit [31:0] data, bit open, bit busy);
+      ring_write(REGISTER_STATUS, data, status_model.access(1'b1, data, open, busy, 1'b0));
+    endtask
+
+    // a read whose request carries data, which a read ignores
+    task read_status_with_data(bit [31:0] data);
+      ring_answer_t answer;
+      ring_access(1'b0, REGISTER_STATUS, data, answer);
+      expect_answer(answer, "a read of STATUS with data");
+      if (answer.answered && (answer.status != STATUS_DONE || answer.value !== status_model.value(1'b0, 1'b0)))
+        fail($sformatf("ring: read of STATUS with data %08h answers status %0d, data %08h, expected %08h", data,
+                       answer.status, answer.value, status_model.value(1'b0, 1'b0)));
+    endtask
+
     // traffic that must have filled and evicted, once check_counters has read both
     task expect_fills_evicts();
       if (tile_open || tiles_in_flight.size() != 0 || accounting_open)
@@ -1191,6 +1220,7 @@ module merlin_oit_tb;
         close_accounting();
         ring_check(REGISTER_FILLS, count_fills, "FILLS");
         ring_check(REGISTER_EVICTS, count_evicts, "EVICTS");
+        check_status(1'b0, 1'b0);
       end
     endtask
 
@@ -1229,6 +1259,7 @@ module merlin_oit_tb;
       beat_index = 0;
       holding = 1'b0;
       config_greater_nearer = 1'b0;
+      status_model.reset();
       count_fragments = 0;
       count_dropped = 0;
       count_merges = 0;
@@ -1419,7 +1450,7 @@ module merlin_oit_tb;
           #(window_start_time + read * POWER_WINDOW_NS / 4.0 - $realtime);
         case (read)
           1:       ring_check(REGISTER_ID, ID_VALUE, "ID");
-          2:       ring_check(REGISTER_STATUS, 32'd0, "STATUS");
+          2:       check_status(1'b0, 1'b0);
           default: ring_check(REGISTER_FRAGMENTS, 32'd0, "FRAGMENTS");
         endcase
       end
@@ -2268,15 +2299,15 @@ module merlin_oit_tb;
 
       // read the reset values
       ring_check(REGISTER_CONFIG, 32'd0, "CONFIG");
-      ring_check(REGISTER_STATUS, 32'd0, "STATUS");
+      check_status(1'b0, 1'b0);
       for (int number = REGISTER_FRAGMENTS; number <= REGISTER_STALLS; number++)
         ring_check(8'(number), 32'd0, $sformatf("register %0d", number));
 
       // write the read-only registers
       ring_write(REGISTER_ID, 32'h1234_5678, ID_VALUE);
       ring_check(REGISTER_ID, ID_VALUE, "ID");
-      ring_write(REGISTER_STATUS, 32'hFFFF_FFFF, 32'd0);
-      ring_check(REGISTER_STATUS, 32'd0, "STATUS");
+      write_status(32'hFFFF_FFFF, 1'b0, 1'b0);
+      check_status(1'b0, 1'b0);
 
       // write CONFIG, which holds bit 0 only
       ring_write(REGISTER_CONFIG, 32'hFFFF_FFFF, 32'd1);
@@ -2331,7 +2362,7 @@ module merlin_oit_tb;
         stage(random_fragment(pixel_of(index % 8, index)));
       stage_flush();
       wait_offers_done();
-      ring_check(REGISTER_STATUS, 32'd1, "STATUS");
+      check_status(1'b1, 1'b0);
       result_ready_force_low = 1'b1;
       stage_end();
       wait_offers_done();
@@ -2339,7 +2370,7 @@ module merlin_oit_tb;
 
       // The closed tile alone holds bit 1 until its last result, so bit 1
       // stays set even if the end of the resolve schedule is not seen.
-      ring_check(REGISTER_STATUS, 32'd2, "STATUS");
+      check_status(1'b0, 1'b1);
 
       // offer fragments at the closed port to count stalls
       for (int index = 0; index < 6; index++)
@@ -2348,7 +2379,7 @@ module merlin_oit_tb;
       result_ready_force_low = 1'b0;
       stage_end();
       wait_tiles_done();
-      ring_check(REGISTER_STATUS, 32'd0, "STATUS");
+      check_status(1'b0, 1'b0);
       check_counters();
 
       // write the depth order in the middle of a tile
@@ -2375,6 +2406,249 @@ module merlin_oit_tb;
       wait_tiles_done();
       check_counters();
       expect_fills_evicts();
+
+      // clear the merged flag that these tiles set
+      if (!status_model.merged)
+        fail("testbench: the tiles of the ring run never merged");
+      write_status(32'hFFFF_FFFF, 1'b0, 1'b0);
+      check_status(1'b0, 1'b0);
+    endtask
+
+    // Give the merge pixels eight layers each, so that every later fragment
+    // for either of them merges.
+    task prime_merge_pixels();
+      for (int layer = 0; layer < PIXEL_LAYERS; layer++)
+        foreach (merge_pixels[index])
+          stage(make_fragment(merge_pixels[index], 24'(100 * (layer + 1)), color_from(next_random(), 8'd60), 8'hFF));
+      stage_flush();
+      settle_merges();
+    endtask
+
+    task settle_merges();
+      wait_offers_done();
+      wait_core_cycles(40);
+    endtask
+
+    // Send a write from the second falling ring edge on, after write_lead more,
+    // and offer a merge of the second pixel the given number of core cycles
+    // from here, with one of the first pixel a cycle before it when a pair is
+    // asked for. The ring clock is locked in this run, so an offset always
+    // meets the same cycle of the write. The offers are queued at a rising
+    // edge, away from the port driver.
+    task timed_write(bit [7:0] number, bit [31:0] data, int offset, bit pair, output ring_answer_t answer);
+      @(negedge ring_clk);
+      fork
+        begin
+          wait_ring_cycles(write_lead);
+          ring_access(1'b1, number, data, answer);
+        end
+        begin
+          wait_core_cycles(offset - int'(pair));
+          @(posedge clk);
+          if (pair)
+            single_offer(merge_pixels[0]);
+          single_offer(merge_pixels[1]);
+        end
+      join
+      expect_answer(answer, $sformatf("the timed write of register %0d", number));
+      if (answer.answered && answer.status != STATUS_DONE)
+        fail($sformatf("ring: timed write of register %0d ended with status %0d", number, answer.status));
+    endtask
+
+    // Write MERGES against a merge at each offset. The write loses a merge
+    // counted in its own cycle and keeps a later one, so the offset before the
+    // first kept merge meets the cycle in which the core domain serves a write.
+    // The write starts a ring cycle later each time the earliest clear would
+    // not find room for its first merge, which a slow core clock needs.
+    task find_serve_offset(output int serve_offset);
+      ring_answer_t answer;
+      bit [31:0] value;
+      int first_kept;
+      int offset;
+      string readings;
+
+      serve_offset = -1;
+      write_lead = 0;
+      forever begin
+        first_kept = -1;
+        readings = "";
+        for (offset = 0; offset < MERGE_OFFSETS && (first_kept < 0 || offset <= first_kept + 3); offset++) begin
+          timed_write(REGISTER_MERGES, 32'd0, offset, 1'b0, answer);
+          if (answer.answered && answer.value != 0)
+            fail($sformatf("ring: write of 0 to MERGES answers %08h", answer.value));
+          ring_read(REGISTER_MERGES, value);
+          readings = {readings, $sformatf("%0d", value)};
+          if (value > 1)
+            fail($sformatf("merged: MERGES reads %0d after one merge", value));
+          else if (value == 1 && first_kept < 0)
+            first_kept = offset;
+          else if (value == 0 && first_kept >= 0)
+            fail($sformatf("merged: the write of MERGES lost a merge at offset %0d but kept one at %0d", offset,
+                           first_kept));
+          count_merges = value;
+        end
+        note($sformatf("merged: MERGES after a write of 0, %0d ring cycles late, with a merge at offsets 0 to %0d: %s",
+                       write_lead, offset - 1, readings));
+        if (first_kept > CLEAR_SWEEP_BEFORE + 1) begin
+          serve_offset = first_kept - 1;
+          break;
+        end
+        if (first_kept < 0 || write_lead == 3)
+          break;
+        write_lead++;
+      end
+
+      if (serve_offset < 0)
+        fail($sformatf("merged: no merge offset between %0d and %0d meets the write of MERGES", CLEAR_SWEEP_BEFORE + 1,
+                       MERGE_OFFSETS - 2));
+      else
+        note($sformatf("merged: a merge offered at offset %0d is counted in the cycle that serves the write",
+                       serve_offset));
+    endtask
+
+    // Clear the flag with a tile open and two merges counted in consecutive
+    // cycles, the second one the given number of cycles after the clear's
+    // cycle. The reference steps through those cycles for the answer and the
+    // flag.
+    task timed_clear(int serve_offset, int step, output bit met);
+      oit_status expected;
+      ring_answer_t answer;
+      bit [31:0] expected_answer;
+      bit [31:0] value;
+      bit merge_counted;
+
+      if (status_model.merged)
+        write_status(32'h0000_0004, 1'b1, 1'b0);
+
+      expected = new();
+      for (int cycle = (step < 1 ? step - 1 : 0); cycle <= (step > 0 ? step : 0); cycle++) begin
+        merge_counted = cycle == step - 1 || cycle == step;
+        if (cycle == 0)
+          expected_answer = expected.access(1'b1, 32'h0000_0004, 1'b1, 1'b0, merge_counted);
+        else
+          expected.cycle(merge_counted);
+      end
+
+      timed_write(REGISTER_STATUS, 32'h0000_0004, serve_offset + step, 1'b1, answer);
+      status_model.merged = expected.merged;
+      if (answer.answered && answer.value !== expected_answer)
+        fail($sformatf("merged: clear with merges %0d and %0d cycles after it answers %08h, expected %08h",
+                       step - 1, step, answer.value, expected_answer));
+
+      // read at once and again later
+      ring_read(REGISTER_STATUS, value);
+      note($sformatf("merged: clear with merges %0d and %0d cycles after it: answer %08h, then STATUS %08h",
+                     step - 1, step, answer.value, value));
+      if (value !== status_model.value(1'b1, 1'b0))
+        fail($sformatf("merged: STATUS reads %08h after a clear with merges %0d and %0d cycles after it, expected %08h",
+                       value, step - 1, step, status_model.value(1'b1, 1'b0)));
+      wait_ring_cycles(20);
+      check_status(1'b1, 1'b0);
+      met = answer.answered && answer.value[STATUS_MERGED] && value[STATUS_MERGED];
+    endtask
+
+    task hold_tile();
+      int unsigned merges;
+
+      // three fragments a pixel on 16 pixels of each slice, with evicts and fills
+      merges = count_merges;
+      for (int pass = 0; pass < 3; pass++)
+        for (int local_index = 0; local_index < 16; local_index++)
+          for (int slice = 0; slice < 8; slice++)
+            stage(random_fragment(pixel_of(slice, local_index)));
+      stage_flush();
+      wait_offers_done();
+      check_status(1'b1, 1'b0);
+
+      // read it while the tile resolves
+      result_ready_force_low = 1'b1;
+      stage_end();
+      wait_offers_done();
+      wait_core_cycles(400);
+      check_status(1'b0, 1'b1);
+      result_ready_force_low = 1'b0;
+      wait_tiles_done();
+      if (count_merges != merges)
+        fail("testbench: the tile without merges merged");
+      check_counters();
+    endtask
+
+    task test_merged();
+      int serve_offset;
+      bit met;
+      bit clear_cycle_met;
+
+      startup();
+      clear_stalls();
+      merge_pixels[0] = pixel_of(1, 9);
+      merge_pixels[1] = pixel_of(6, 9);
+      check_status(1'b0, 1'b0);
+
+      note("merged: set by merges");
+      prime_merge_pixels();
+      check_status(1'b1, 1'b0);
+      single_offer(merge_pixels[0]);
+      settle_merges();
+      check_status(1'b1, 1'b0);
+      single_offer(merge_pixels[1]);
+      stage_end();
+      wait_tiles_done();
+      check_counters();
+
+      note("merged: reads and a write with bit 2 low");
+      check_status(1'b0, 1'b0);
+      read_status_with_data(32'hFFFF_FFFF);
+      check_status(1'b0, 1'b0);
+      write_status(32'hFFFF_FFFB, 1'b0, 1'b0);
+      check_status(1'b0, 1'b0);
+
+      note("merged: held across a tile without merges");
+      hold_tile();
+
+      note("merged: clear with no merge pending");
+      write_status(32'h0000_0004, 1'b0, 1'b0);
+      check_status(1'b0, 1'b0);
+      wait_core_cycles(200);
+      check_status(1'b0, 1'b0);
+      write_status(32'h0000_0004, 1'b0, 1'b0);
+      check_status(1'b0, 1'b0);
+
+      note("merged: merges against the cycle of a write");
+      prime_merge_pixels();
+      find_serve_offset(serve_offset);
+      clear_cycle_met = 1'b0;
+      if (serve_offset >= 0) begin
+        for (int step = -CLEAR_SWEEP_BEFORE; step <= CLEAR_SWEEP_AFTER; step++) begin
+          timed_clear(serve_offset, step, met);
+          if (step == 0 && met) begin
+            clear_cycle_met = 1'b1;
+            note("merged: a merge met the clear's core cycle, as the answer shows the merge before it and the flag stayed set");
+          end
+        end
+        if (!clear_cycle_met)
+          fail("merged: no merge was seen in the clear's core cycle");
+      end
+      stage_end();
+      wait_tiles_done();
+      check_counters();
+
+      note("merged: core reset");
+      if (!status_model.merged)
+        fail("testbench: the flag is clear before the core reset");
+      assert_core_reset();
+      wait_reset_minimum(core_fall_ring_edge, core_fall_time);
+      release_core_reset();
+      wait_core_ready();
+      after_core_reset();
+      check_status(1'b0, 1'b0);
+      check_counters(1'b0);
+
+      note("merged: set again after the reset");
+      prime_merge_pixels();
+      single_offer(merge_pixels[1]);
+      stage_end();
+      wait_tiles_done();
+      check_counters(1'b0);
     endtask
 
     task finish_run();
@@ -2432,6 +2706,14 @@ module merlin_oit_tb;
     // a slightly different ring period and phase in every run
     ring_period_ns = RING_PERIOD_NS + 0.001 * ((test_index * 7) % 11);
     ring_phase_ns = 2.0 + 0.7071 * (test_index + 1);
+
+    // Lock the ring clock of the ring and merged runs to whole core periods,
+    // its edges a quarter period after a falling core edge, so that each
+    // access is served a fixed number of core cycles after its flits.
+    if (test_name == "ring" || test_name == "merged") begin
+      ring_period_ns = core_period_ns * $rtoi(RING_PERIOD_NS / core_period_ns + 0.5);
+      ring_phase_ns = 2.25 * core_period_ns;
+    end
     random_state = mix(32'(seed) ^ 32'h1234_5678);
     ready_random_state = mix(32'(seed) ^ 32'h8765_4321);
     stream_seed = mix(32'(seed) ^ 32'h0F0F_F0F0);
@@ -2459,7 +2741,11 @@ module merlin_oit_tb;
       "reset_core":   program_tasks.test_reset_core();
       "reset_ring":   program_tasks.test_reset_ring();
       "reset_both":   program_tasks.test_reset_both();
-      "ring":         program_tasks.test_ring();
+      "ring": begin
+        program_tasks.test_ring();
+        program_tasks.test_merged();
+      end
+      "merged":       program_tasks.test_merged();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     program_tasks.finish_run();
diff --git a/tb/oit_reference.sv b/tb/oit_reference.sv
index f065565..8defa44 100644
--- a/tb/oit_reference.sv
+++ b/tb/oit_reference.sv
@@ -9,6 +9,14 @@ package oit_reference;
 
   typedef bit [63:0] layer_t;
 
+  // unit code and the revision field of release 1.2
+  localparam bit [31:0] ID_VALUE = 32'h4D4F_0012;
+
+  // STATUS bits
+  localparam int STATUS_OPEN = 0;
+  localparam int STATUS_BUSY = 1;
+  localparam int STATUS_MERGED = 2;
+
   // pixel mapping
   function automatic int slice_of(int pixel);
     return {pixel[5], pixel[1], pixel[0]};
@@ -81,6 +89,46 @@ package oit_reference;
     return make_layer(layer_depth(near_layer), color, 8'd255);
   endfunction
 
+  // STATUS register, one core cycle a step
+  class oit_status;
+    bit merged;
+
+    function new();
+      merged = 1'b0;
+    endfunction
+
+    function void reset();
+      merged = 1'b0;
+    endfunction
+
+    function bit [31:0] value(bit open, bit busy);
+      bit [31:0] word;
+      word = '0;
+      word[STATUS_OPEN] = open;
+      word[STATUS_BUSY] = busy;
+      word[STATUS_MERGED] = merged;
+      return word;
+    endfunction
+
+    // a cycle without an access to STATUS
+    function void cycle(bit merge_counted);
+      if (merge_counted)
+        merged = 1'b1;
+    endfunction
+
+    // A read or write served in this cycle answers the value before it. A
+    // merge counted in the same cycle wins over the clear of data bit 2.
+    function bit [31:0] access(bit write, bit [31:0] data, bit open, bit busy, bit merge_counted);
+      bit [31:0] previous;
+      previous = value(open, busy);
+      if (merge_counted)
+        merged = 1'b1;
+      else if (write && data[STATUS_MERGED])
+        merged = 1'b0;
+      return previous;
+    endfunction
+  endclass
+
   // one tile of layer arrays
   class oit_tile;
     bit greater_nearer;
