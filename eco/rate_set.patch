Release 1.1: a set in place with a rate above 0 keeps the bucket, in the meters, the model and the bench

diff -ruN a/rtl/voq_meter.sv b/rtl/voq_meter.sv
--- a/rtl/voq_meter.sv
+++ b/rtl/voq_meter.sv
@@ -46,6 +46,7 @@
   logic [HOP_BITS-1:0]            update_position;
   logic [RATE_BITS-1:0]           update_rate;
   logic                           update_known;
+  logic                           update_stop;
   logic                           order_write;
   logic                           order_clk;
 
@@ -86,6 +87,7 @@
   end
 
   assign update_known = {1'b0, update_index} < (CHOKE_BITS + 1)'(CHOKE_POINTS);
+  assign update_stop = update_rate == '0;
 
   always_ff @(posedge clk or negedge rst_n_core)
     if (!rst_n_core)
@@ -115,8 +117,9 @@
     logic signed [BUCKET_BITS-1:0] stored_bucket;
 
     assign target = update_valid && update_index == CHOKE_BITS'(point);
-    // Every set loads the bucket. A set of a valid point at its own position keeps a debt
-    // and drops any credit, so that a lower rate takes effect at once and a debt is still repaid.
+    // Every set loads the bucket. A set of a valid point at its own position keeps the bucket,
+    // so that a rate change leaves an open point open. With rate 0 it keeps only a debt, so
+    // that the point closes at once and a debt is still repaid.
     assign load = target && update_set;
     assign keep = valid[point] && not_above[point] && !below[point];
 
@@ -167,7 +170,7 @@
         bucket_run = gain;
 
     always_comb
-      if (load && keep && bucket_run[BUCKET_BITS-1])
+      if (load && keep && (bucket_run[BUCKET_BITS-1] || !update_stop))
         bucket_next = bucket_run;
       else if (load)
         bucket_next = '0;
diff -ruN a/tb/voq_ref_pkg.sv b/tb/voq_ref_pkg.sv
--- a/tb/voq_ref_pkg.sv
+++ b/tb/voq_ref_pkg.sv
@@ -242,6 +242,17 @@
     bit clip_credit[CHOKE_POINTS];
     bit loaded[CHOKE_POINTS];
     longint set_cycle[CHOKE_POINTS];
+
+    // highest rate since the last load or set with rate 0, for reads: a
+    // bucket kept across a lower rate keeps any difference that the old
+    // rate made at the cap
+    int rate_high[CHOKE_POINTS];
+
+    // rate before a set in place with a rate, and the cycle of its first
+    // refill at the new rate
+    int rate_before[CHOKE_POINTS];
+    longint rate_from[CHOKE_POINTS];
+
     longint debit_cycle[$];
     int debit_points[$];
     int debit_length[$];
@@ -275,6 +286,9 @@
         clip_credit[i] = 0;
         loaded[i] = 0;
         set_cycle[i] = -1000;
+        rate_high[i] = 0;
+        rate_before[i] = 0;
+        rate_from[i] = -1000;
       end
       debit_cycle.delete();
       debit_points.delete();
@@ -296,17 +310,29 @@
         return 1;
       end
       if (word[31]) begin
-        set_cycle[index] = cycle;
+        rate_before[index] = word[15:0];
+        rate_from[index] = cycle + 1;
+        if (valid[index] && position[index] == word[23:16] && word[15:0] != 0) begin
+          rate_before[index] = rate[index];
+        end
         if (valid[index] && position[index] == word[23:16]) begin
-          // limited to zero once this cycle's refill and debits are in
-          clip[index] = 1;
-          clip_credit[index] = bucket[index] > 0;
-          loaded[index] = 0;
+          // the bucket is kept, with this cycle's refill at the old rate
+          rate_high[index] = word[15:0] > rate_high[index] ? int'(word[15:0]) : rate_high[index];
+          if (word[15:0] == 0) begin
+            // limited to zero once this cycle's refill and debits are in
+            rate_high[index] = 0;
+            set_cycle[index] = cycle;
+            clip[index] = 1;
+            clip_credit[index] = bucket[index] > 0;
+            loaded[index] = 0;
+          end
         end else begin
+          set_cycle[index] = cycle;
           bucket[index] = 0;
           clip[index] = 0;
           loaded[index] = 1;
           uncertain[index] = 0;
+          rate_high[index] = word[15:0];
         end
         valid[index] = 1;
         position[index] = word[23:16];
@@ -329,9 +355,10 @@
     endfunction
 
     // The design debits a frame start before the bench sees it at the
-    // egress pins. A debit seen shortly after a set may have come before
-    // it, where a load of zero erased it or the limit to zero took it from
-    // the credit, so the bucket is then known only roughly.
+    // egress pins. A debit seen shortly after a load or a set with rate 0
+    // may have come before it, where a load of zero erased it or the limit
+    // to zero took it from the credit, so the bucket is then known only
+    // roughly. A set in place with a rate keeps the bucket either way.
     function void debit(longint cycle, int hop, int length);
       int points;
       points = 0;
@@ -373,10 +400,15 @@
       return limit;
     endfunction
 
+    // refill of one cycle, at the old rate up to the cycle of a set in place
+    function longint refill_at(int index, longint cycle);
+      return cycle >= rate_from[index] ? longint'(rate[index]) : longint'(rate_before[index]);
+    endfunction
+
     // Reach limit with the debits of the last few cycles left out, because
-    // the design sees a debit only some cycles after its pick. Two cycles of
-    // refill are granted as well, since the order of refill, debit and floor
-    // within a cycle is free.
+    // the design sees a debit only some cycles after its pick. The refills of
+    // this cycle and the one before are granted again, since the order of
+    // refill, debit and floor within a cycle is free.
     function int reach_lagged(longint cycle);
       int limit;
       longint level;
@@ -394,7 +426,7 @@
               level = level + longint'(debit_length[k]) * UNIT;
             end
           end
-          level = level + 2 * longint'(rate[i]);
+          level = level + refill_at(i, cycle) + refill_at(i, cycle - 1);
           if (level <= 0 && position[i] < limit) begin
             limit = position[i];
           end
@@ -1255,7 +1287,7 @@
             value[15:0] = m.rate[index];
           end else begin
             value = 32'(m.bucket[index]);
-            tolerance = longint'(m.rate[index]) * 48 + 1;
+            tolerance = longint'(m.rate_high[index]) * 48 + 1;
             if (m.uncertain[index]) begin
               tolerance = CAP_UNITS - FLOOR_UNITS;
             end
diff -ruN a/tb/voq_tb.sv b/tb/voq_tb.sv
--- a/tb/voq_tb.sv
+++ b/tb/voq_tb.sv
@@ -3582,6 +3582,10 @@
       end
       wait_choke_sent();
       final_checks();
+
+      // sets in place by the rule of release 1.1
+      rate_set_phases();
+      final_checks();
     endtask
 
     // Choke point 5 of ringlet 0 at position 5 fills to the cap, and 64-byte
@@ -3664,6 +3668,594 @@
       wait_choke_sent();
     endtask
 
+    // A frame of 9,000 bytes puts choke point 6 in debt, and a set in place
+    // with rate 0 keeps the debt and closes the point until the next
+    // update. The bucket then no longer moves.
+    task debt_rate_zero();
+      logic [31:0] value;
+      voq_frame waiting;
+      longint debt;
+      longint kept;
+
+      map_station(5, 0, 10);
+      send_choke(0, 1, 6, 5, 1);
+      wait_choke_sent();
+      send_frame(5, 9000);
+      wait_idle(2000);
+      csr_read(12'h216, value);
+      debt = $signed(value);
+      check(debt <= -8999 * UNIT, $sformatf("choke point 6 bucket reads %0d after a frame of 9000 bytes", debt));
+      send_choke(0, 1, 6, 5, 0);
+      wait_choke_sent();
+      waiting = frame(5, MIN_LENGTH);
+      plan.push_back(waiting);
+      csr_read(12'h216, value);
+      kept = $signed(value);
+      wait_cycles(100);
+      csr_read(12'h216, value);
+      note($sformatf("bucket %0d before the set with rate 0 and %0d after it, %0d 100 cycles later", debt, kept, $signed(value)));
+      check(kept >= debt && kept <= debt + 80, $sformatf("choke point 6 bucket reads %0d after a set in place with rate 0, the debt of %0d must stay", kept, debt));
+      check($signed(value) == kept, $sformatf("choke point 6 bucket moved from %0d to %0d with rate 0", kept, $signed(value)));
+      check(waiting.sent < 0, "frame of hop 10 crossed choke point 6 in debt with rate 0");
+      csr_expect(12'h216);
+      csr_expect(12'h206);
+      csr_expect(12'h00A);
+      send_choke(0, 0, 6, 0, 0);
+      wait_idle(2000);
+    endtask
+
+    // read a bucket of ringlet 0 and compare it with the model over the
+    // cycles of the access, within slack units
+    task bucket_near(int index, longint slack);
+      logic [31:0] value;
+      longint low;
+      longint high;
+      low = model.meter[0].bucket[index];
+      csr_read(12'h210 + index, value);
+      high = model.meter[0].bucket[index];
+      if (high < low) begin
+        high = low;
+        low = model.meter[0].bucket[index];
+      end
+      note($sformatf("choke point %0d bucket reads %0d, model %0d to %0d", index, $signed(value), low, high));
+      check(!$isunknown(value) && $signed(value) >= low - slack && $signed(value) <= high + slack,
+          $sformatf("choke point %0d bucket reads %0d, the model holds %0d to %0d within %0d", index, $signed(value), low, high, slack));
+    endtask
+
+    // Choke point 0 at position 5 fills to the cap at 32 bytes a cycle with
+    // ringlet 0 stopped and five 9,216-byte frames queued for hop 10. A set
+    // in place lowers the rate to 1 byte a cycle and keeps the full bucket,
+    // so when picks resume exactly three frames cross: after two the bucket
+    // holds only the refills, and the third takes it to about -9,100 bytes,
+    // which the new rate repays in some 9,000 cycles. Each frame start
+    // comes 72 cycles after the one before, far beyond the debit lag, so
+    // no frame slips past the closing point. The window runs from the set
+    // until the point has been closed and quiet for 600 cycles.
+    task lowered_rate_set();
+      localparam int LOW_RATE = 2048;
+      localparam int WINDOW = 1000;
+      logic [31:0] value;
+      voq_frame frames[$];
+      longint loaded;
+      longint update;
+      longint start;
+      longint crossed;
+      longint seen;
+      longint last_cross;
+      longint bound;
+      longint kept;
+      longint expected;
+      int cap;
+
+      map_station(5, 0, 10);
+      csr_write(12'h001, 32'h2);
+      send_choke(0, 1, 0, 5, 65535);
+      wait_choke_sent();
+      loaded = choke_edge[0];
+      cap = client_cap;
+      client_cap = 5 * 36 + 8;
+      for (int i = 0; i < 5; i++) begin
+        frames.push_back(frame(5, MAX_LENGTH));
+        plan.push_back(frames[i]);
+      end
+      wait_plan(3000);
+      while (cycle < loaded + 620) begin
+        @(posedge clk);
+      end
+      csr_read(12'h210, value);
+      check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d, the cap %0d expected", $signed(value), CAP_UNITS));
+
+      send_choke(0, 1, 0, 5, LOW_RATE);
+      wait_choke_sent();
+      update = choke_edge[0];
+      start = model.meter[0].crossed[0];
+      kept = model.meter[0].bucket[0];
+      csr_read(12'h210, value);
+      check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d after a set in place with rate %0d, the full bucket %0d must stay", $signed(value), LOW_RATE, CAP_UNITS));
+      csr_expect(12'h200);
+      csr_expect(12'h00A);
+
+      // the model's bucket at the set in whole frames, and the frame that
+      // takes it to zero or below
+      expected = (kept / (longint'(MAX_LENGTH) * UNIT) + 1) * MAX_LENGTH;
+      csr_write(12'h001, 32'h3);
+      seen = 0;
+      last_cross = update;
+      while (cycle < update + WINDOW) begin
+        @(posedge clk);
+        crossed = model.meter[0].crossed[0] - start;
+        if (crossed != seen) begin
+          seen = crossed;
+          last_cross = cycle;
+          bound = (cycle - update) * LOW_RATE / UNIT + BUCKET_CAP - BUCKET_FLOOR;
+          check(crossed <= bound, $sformatf("choke point 0 passed %0d bytes in %0d cycles after a set in place with rate %0d, at most %0d allowed", crossed, cycle - update, LOW_RATE, bound));
+        end
+      end
+      note($sformatf("%0d bytes crossed choke point 0 in %0d cycles after the set in place, the last at u + %0d, %0d expected, at most %0d allowed",
+          seen, WINDOW, last_cross - update, expected, WINDOW * LOW_RATE / UNIT + BUCKET_CAP - BUCKET_FLOOR));
+      check(expected == 3 * MAX_LENGTH, "lowered rate on a full bucket: model outcome not as planned");
+      check(seen == expected, $sformatf("choke point 0 passed %0d bytes after a set in place lowered its rate on a full bucket, %0d expected", seen, expected));
+      check(update + WINDOW - last_cross >= 600, "frames still crossing choke point 0 at the end of the window");
+      bucket_near(0, 4 * LOW_RATE);
+      csr_expect(12'h00A);
+
+      send_choke(0, 0, 0, 0, 0);
+      wait_idle(3000);
+      check_order(frames);
+      client_cap = cap;
+    endtask
+
+    // Choke point 1 at position 5 refills from zero at 8 bytes a cycle for
+    // 300 cycles, and two sets in place in consecutive cycles lower its
+    // rate to 2 and then to 0.5 bytes a cycle. Both keep the bucket, each
+    // with its own cycle's refill at the rate before it. A frame of 9,000
+    // bytes then puts the point in debt, and a set in place with rate 0
+    // freezes the bucket. Refills and the debit add up the same whenever
+    // the debit came, so the bucket must read exactly as the model holds it.
+    task kept_bucket_read();
+      logic [31:0] value;
+      voq_frame debtor;
+      longint loaded;
+      longint first;
+      longint second;
+      longint frozen;
+      longint expected;
+      longint count;
+
+      map_station(5, 0, 10);
+      send_choke(0, 1, 1, 5, 16384);
+      wait_choke_sent();
+      loaded = choke_edge[0];
+      while (cycle < loaded + 300) begin
+        @(posedge clk);
+      end
+      count = choke_count[0];
+      send_choke(0, 1, 1, 5, 4096);
+      send_choke(0, 1, 1, 5, 1024);
+      while (choke_count[0] < count + 1) begin
+        @(posedge clk);
+      end
+      first = choke_edge[0];
+      while (choke_count[0] < count + 2) begin
+        @(posedge clk);
+      end
+      second = choke_edge[0];
+      debtor = frame(5, 9000);
+      plan.push_back(debtor);
+      for (int c = 0; c < 500 && debtor.sent < 0; c++) begin
+        @(posedge clk);
+      end
+      wait_cycles(100);
+      send_choke(0, 1, 1, 5, 0);
+      wait_choke_sent();
+      frozen = choke_edge[0];
+      wait_cycles(10);
+
+      // An update sampled at edge u acts at edge u + 1 with that edge's
+      // refill at the rate before it.
+      expected = 16384 * (first - loaded) + 4096 * (second - first) + 1024 * (frozen - second) - 9000 * UNIT;
+      csr_read(12'h211, value);
+      note($sformatf("sets at edges u + %0d and u + %0d, frozen at u + %0d: bucket reads %0d, model %0d, %0d expected",
+          first - loaded, second - loaded, frozen - loaded, $signed(value), model.meter[0].bucket[1], expected));
+      check(second == first + 1 && model.meter[0].bucket[1] == expected, "rate-only sets in consecutive cycles: model outcome not as planned");
+      check(debtor.sent >= 0 && $signed(value) == model.meter[0].bucket[1], $sformatf("choke point 1 bucket reads %0d after two rate-only sets, a debit and a set with rate 0, %0d expected",
+          $signed(value), model.meter[0].bucket[1]));
+      csr_expect(12'h201);
+      csr_expect(12'h00A);
+      send_choke(0, 0, 1, 0, 0);
+      wait_choke_sent();
+    endtask
+
+    // DR-37. Ringlet 0 is stopped at a limit of 512, and choke point 0 is
+    // open at position 5 with a full bucket. Sets of the point that only
+    // change its rate come every 200 cycles while one-block frames for hop
+    // 10 arrive. The sets keep the bucket, so the share reach limit stays
+    // at 255 and hop 10 stops at (L + 1) / 2 = 256 blocks. All 256 frames
+    // then leave on the full bucket, 16,384 bytes in all.
+    task rate_only_sets();
+      logic [31:0] value;
+      voq_frame frames[$];
+      voq_frame taken[$];
+      longint loaded;
+      int shared;
+      int sets;
+      bit offering;
+
+      map_station(5, 0, 10);
+      csr_write(12'h006, 512);
+      csr_write(12'h001, 32'h2);
+      csr_write(12'h019, 0);
+      csr_write(12'h01D, 0);
+      send_choke(0, 1, 0, 5, 65535);
+      wait_choke_sent();
+      loaded = choke_edge[0];
+      while (cycle < loaded + 620) begin
+        @(posedge clk);
+      end
+      csr_expect(12'h00A);
+
+      offering = 1;
+      sets = 0;
+      fork
+        begin
+          while (offering) begin
+            send_choke(0, 1, 0, 5, sets % 2 == 0 ? 16384 : 12288);
+            sets++;
+            for (int c = 0; c < 200 && offering; c++) begin
+              @(posedge clk);
+            end
+          end
+        end
+        begin
+          wait_choke_sent();
+          csr_read(12'h210, value);
+          check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d after a rate-only set, the cap %0d expected", $signed(value), CAP_UNITS));
+
+          // 128 frames that pass either way, 16 built ahead, so that a drop
+          // among them shows in the counts before its block is handed out
+          // again, and the rest
+          model.exact_checks = 1;
+          for (int i = 0; i < 300; i++) begin
+            frames.push_back(frame(5, MIN_LENGTH));
+            frames[i].spacing = 2;
+            if (i == 128) begin
+              wait_plan(4000);
+            end
+            plan.push_back(frames[i]);
+            if (i == 143) begin
+              build_plan();
+              desc_hold = 0;
+              wait_plan(1000);
+              settle_checks();
+              note($sformatf("hop 10 holds %0d blocks after 144 frames", model.backlog(0, 10)));
+              expect_counts(0);
+            end
+          end
+          wait_plan(4000);
+          settle_checks();
+          model.exact_checks = 0;
+          offering = 0;
+        end
+      join
+      wait_choke_sent();
+
+      shared = 0;
+      foreach (frames[i]) begin
+        if (frames[i].fate == FATE_ENQUEUE) begin
+          taken.push_back(frames[i]);
+        end
+        shared += frames[i].fate == FATE_DROP_SHARE;
+      end
+      note($sformatf("%0d rate-only sets, hop 10 holds %0d blocks, %0d of 300 frames accepted and %0d dropped at the share",
+          sets, model.backlog(0, 10), taken.size(), shared));
+      check(model.backlog(0, 10) == 256 && taken.size() == 256 && shared == 44, "rate-only sets at a limit of 512: model outcome not as planned");
+      csr_read(12'h008, value);
+      check(value == 256, $sformatf("HELD0 reads %0d after rate-only sets, hop 10 holds 256 blocks", value));
+      csr_read(12'h019, value);
+      check(value == 256, $sformatf("ENQUEUE0 reads %0d after rate-only sets, 256 of 300 frames for hop 10 accepted", value));
+      csr_read(12'h01D, value);
+      check(value == 44, $sformatf("DROP_SHARE0 reads %0d after rate-only sets, 44 of 300 frames for hop 10 dropped at the share", value));
+      expect_counts(0);
+      csr_read(12'h210, value);
+      check(value === 32'(CAP_UNITS), $sformatf("choke point 0 bucket reads %0d after %0d rate-only sets, the cap %0d expected", $signed(value), sets, CAP_UNITS));
+      csr_expect(12'h200);
+      csr_expect(12'h00A);
+
+      csr_write(12'h001, 32'h3);
+      for (int c = 0; c < 2000 && taken[taken.size() - 1].sent < 0; c++) begin
+        @(posedge clk);
+      end
+      wait_cycles(40);
+      check_order(taken);
+      check(model.meter[0].bucket[0] > 0, "hop 10 drained on the full bucket: model outcome not as planned");
+      bucket_near(0, 4 * 12288);
+      send_choke(0, 0, 0, 0, 0);
+      wait_idle(3000);
+      settle_checks();
+      csr_write(12'h006, 1024);
+    endtask
+
+    // First edge at which a frame start of ringlet 0 can reach the egress
+    // pins after a set in place at edge u opens a bucket at zero. The reach
+    // limit rises at u + 3, the pick follows at u + 6 or u + 7 by the
+    // ringlet's phase, and its command is registered three edges later.
+    function longint opened_pins_edge(longint update);
+      longint first;
+      first = update + 9;
+      if (first % 2 != model.check_parity[0]) begin
+        first++;
+      end
+      return first;
+    endfunction
+
+    // Read REACH0 count times after an update at edge u that moves it from
+    // old_value to new_value at edge u + lag. A read takes the value in one
+    // cycle of its access, so only a read done by edge u + lag - 2 or started
+    // from edge u + lag on is bound to one value.
+    task reach_reads(longint update, int lag, int old_value, int new_value, int count);
+      logic [31:0] value;
+      longint issued;
+      bit moved;
+      moved = 0;
+      for (int k = 0; k < count; k++) begin
+        issued = cycle;
+        csr_read(12'h00A, value);
+        note($sformatf("REACH0 reads %0d, read from u + %0d to u + %0d", value, issued - update, cycle - update));
+        if (cycle <= update + lag - 2) begin
+          check(value == old_value, $sformatf("REACH0 reads %0d before edge u + %0d, %0d expected", value, lag, old_value));
+        end else if (issued >= update + lag) begin
+          check(value == new_value, $sformatf("REACH0 reads %0d from edge u + %0d on, %0d expected", value, lag, new_value));
+        end else begin
+          check(value == old_value || value == new_value, $sformatf("REACH0 reads %0d around edge u + %0d, %0d or %0d expected", value, lag, old_value, new_value));
+        end
+        check(!(moved && value == old_value), $sformatf("REACH0 went back to %0d after it read %0d", old_value, new_value));
+        moved |= value == new_value;
+      end
+      check(moved, $sformatf("REACH0 never read %0d after the update", new_value));
+    endtask
+
+    // DR-39. Ringlet 0 is stopped at a limit of 128 with a 36-block frame in
+    // hop 10, so a one-block check of hop 10 drops at half the limit
+    // (36 + 36 + 1 > 64) and passes at the whole limit. Choke point 0 at
+    // position 5 is closed by a set in place with rate 0 and opened again by
+    // a set in place with rate 16,384 at edge u. That set's own cycle
+    // refills at the old rate of 0, so the bucket is still 0 at edge u + 1,
+    // REACH0 rises at edge u + 3 and the check in cycle u + 260 is the first
+    // at the whole limit.
+    task reopened_point_share();
+      localparam int LIMIT = 128;
+      localparam int OPEN_RATE = 16384;
+      voq_frame held;
+      voq_frame probe;
+      longint opened;
+      longint earliest;
+      string outcome;
+      bit boundary[2];
+
+      // exact checks and pick edges need the ringlet's phase
+      map_station(5, 0, 10);
+      if (model.check_parity[0] < 0) begin
+        send_frame(5, MIN_LENGTH);
+        wait_idle(1000);
+      end
+
+      csr_write(12'h006, LIMIT);
+      csr_write(12'h001, 32'h2);
+      wait_cycles(ENABLE_MARGIN + 8);
+      send_choke(0, 1, 0, 5, OPEN_RATE);
+      send_choke(0, 1, 0, 5, 0);
+      wait_choke_sent();
+      held = frame(5, MAX_LENGTH);
+      plan.push_back(held);
+      wait_plan(1000);
+      settle_checks();
+      check(held.fate == FATE_ENQUEUE, "36-block frame for hop 10 dropped at a limit of 128");
+
+      // checks aimed at u + 259 and u + 260, with u on both parities
+      boundary = '{0, 0};
+      for (int i = 0; i < 2; i++) begin
+        send_choke(0, 1, 0, 5, 0);
+        wait_choke_sent();
+        probe = frame(5, MIN_LENGTH);
+        plan.push_back(probe);
+        build_plan();
+        csr_expect(12'h00A);
+        csr_expect(12'h210);
+        while (cycle % 2 != i % 2) begin
+          @(posedge clk);
+        end
+        send_choke(0, 1, 0, 5, OPEN_RATE);
+        wait_choke_sent();
+        opened = choke_edge[0];
+        reach_reads(opened, 3, 5, 255, 2);
+        while (cycle < opened + 252) begin
+          @(posedge clk);
+        end
+        model.exact_checks = 1;
+        desc_hold = 0;
+        wait_plan(500);
+        settle_checks();
+        model.exact_checks = 0;
+        outcome = probe.fate == FATE_ENQUEUE ? "accepted" : "dropped at the share";
+        note($sformatf("check at u + %0d: %s", probe.decided - opened, outcome));
+        boundary[0] |= probe.decided - opened == 259;
+        boundary[1] |= probe.decided - opened == 260;
+        if (probe.decided - opened >= 260) begin
+          check(probe.fate == FATE_ENQUEUE, $sformatf("check at u + %0d after a set in place opened the choke point from zero dropped, the whole limit applies from u + 260", probe.decided - opened));
+        end else begin
+          check(probe.fate == FATE_DROP_SHARE, $sformatf("check at u + %0d after a set in place opened the choke point from zero accepted, half the limit applies up to u + 259", probe.decided - opened));
+        end
+      end
+      check(boundary[0] && boundary[1], $sformatf("no check fell in cycle u + %s", boundary[0] ? "260" : "259"));
+      expect_counts(0);
+
+      // the head frame of hop 10 with picks on, reopened the same way
+      send_choke(0, 1, 0, 5, 0);
+      wait_choke_sent();
+      csr_write(12'h001, 32'h3);
+      wait_cycles(ENABLE_MARGIN + 8);
+      send_choke(0, 1, 0, 5, OPEN_RATE);
+      wait_choke_sent();
+      opened = choke_edge[0];
+      earliest = opened_pins_edge(opened);
+      for (int c = 0; c < 200 && held.sent < 0; c++) begin
+        @(posedge clk);
+      end
+      note($sformatf("hop 10 frame start at the pins at edge u + %0d, u + %0d at the earliest", held.sent - 1 - opened, earliest - opened));
+      check(held.sent >= 0 && held.sent - 1 >= earliest, $sformatf("hop 10 frame start at the pins at edge u + %0d, not before u + %0d after a set in place opened its choke point from zero",
+          held.sent - 1 - opened, earliest - opened));
+      send_choke(0, 0, 0, 0, 0);
+      wait_idle(2000);
+      settle_checks();
+      csr_write(12'h006, 1024);
+    endtask
+
+    // DR-40, opening refill. Choke point 0 at position 5 refills at 16 bytes
+    // a cycle, and a 1,508-byte frame for hop 10 leaves its bucket in debt
+    // by 4 bytes more than a multiple of 16. A set in place with rate 64 is
+    // sampled at the edge u where the bucket holds -4 bytes. Its own cycle
+    // refills at the old rate, to 12 bytes, so REACH0 rises at edge u + 2 as
+    // without the set, where the new rate alone would leave the point empty
+    // for 128 more cycles.
+    task opening_refill_set();
+      localparam int OLD_RATE = 32768;
+      localparam int NEW_RATE = 64;
+      voq_frame debtor;
+      longint update;
+      longint count;
+      longint at_update;
+      longint at_write;
+
+      map_station(5, 0, 10);
+      debtor = frame(5, 1508);
+      plan.push_back(debtor);
+      build_plan();
+      send_choke(0, 1, 0, 5, OLD_RATE);
+      wait_choke_sent();
+
+      // Hold the frame back until a debit can no longer be taken for one
+      // that came before the load, so that the model keeps the bucket exact.
+      wait_cycles(DEBIT_LAG);
+      desc_hold = 0;
+      wait_plan(500);
+      for (int c = 0; c < 200 && debtor.sent < 0; c++) begin
+        @(posedge clk);
+      end
+      wait_cycles(DEBIT_LAG);
+      check(model.meter[0].bucket[0] < -100 * UNIT && !model.meter[0].uncertain[0], "choke point 0 in debt after 1,508 bytes: model outcome not as planned");
+      csr_expect(12'h00A);
+
+      // the set goes on the pins two edges ahead of the one it is sampled at
+      for (int c = 0; c < 200 && model.meter[0].bucket[0] != -36 * UNIT; c++) begin
+        @(posedge clk);
+      end
+      count = choke_count[0];
+      send_choke(0, 1, 0, 5, NEW_RATE);
+      while (choke_count[0] == count) begin
+        @(posedge clk);
+      end
+      update = choke_edge[0];
+      while (cycle < update) begin
+        @(posedge clk);
+      end
+      at_update = model.meter[0].bucket[0];
+      @(posedge clk);
+      at_write = model.meter[0].bucket[0];
+      note($sformatf("choke point 0 bucket %0d at edge u and %0d at edge u + 1", at_update, at_write));
+      check(at_update == -4 * UNIT && at_write == 12 * UNIT && model.meter[0].reach() == 255, "set in place at a bucket of -4 bytes: model outcome not as planned");
+      reach_reads(update, 2, 5, 255, 2);
+      bucket_near(0, 0);
+      csr_expect(12'h200);
+      send_choke(0, 0, 0, 0, 0);
+      wait_choke_sent();
+    endtask
+
+    // DR-40, closing debit. Choke point 0 at position 5 is loaded with rate
+    // 0 while a 1,500-byte frame for hop 10 waits behind it. A set in place
+    // with rate 24,576 at edge u0 opens it from zero, and the frame start is
+    // debited with about 96 bytes in the bucket. The bench sees that debit
+    // only at the egress pins, so a second set in place with rate 64 writes
+    // the meter from one edge before the pins edge of the frame start to two
+    // edges after it, in four rounds. Whichever of these cycles the debit
+    // falls in, every round must close the point as without the set and
+    // leave the bucket as the model holds it.
+    task closing_debit_sets();
+      localparam int OPEN_RATE = 24576;
+      localparam int LOW_RATE = 64;
+      int offsets[4] = '{-1, 0, 1, 2};
+      voq_frame debtor;
+      longint opened;
+      longint earliest;
+      longint update;
+      longint pins;
+      bit met[2];
+
+      map_station(5, 0, 10);
+      met = '{0, 0};
+      for (int i = 0; i < 4; i++) begin
+        send_choke(0, 0, 0, 0, 0);
+        send_choke(0, 1, 0, 5, 0);
+        wait_choke_sent();
+        debtor = frame(5, 1500);
+        plan.push_back(debtor);
+        wait_plan(500);
+        wait_cycles(REPICK_LEAD + 4);
+        check(model.backlog(0, 10) == 1 && model.meter[0].bucket[0] == 0, "1,500-byte frame waiting behind an empty choke point: model outcome not as planned");
+        while (cycle % 2 != i % 2) begin
+          @(posedge clk);
+        end
+        send_choke(0, 1, 0, 5, OPEN_RATE);
+        wait_choke_sent();
+        opened = choke_edge[0];
+        earliest = opened_pins_edge(opened);
+        update = earliest - 1 + offsets[i];
+        while (cycle < update - 2) begin
+          @(posedge clk);
+        end
+        send_choke(0, 1, 0, 5, LOW_RATE);
+        for (int c = 0; c < 200 && debtor.sent < 0; c++) begin
+          @(posedge clk);
+        end
+        wait_cycles(2 * debtor.count + DEBIT_LAG);
+        pins = debtor.sent - 1;
+        note($sformatf("frame start at the pins at edge u0 + %0d, u0 + %0d at the earliest, second set written at edge u0 + %0d",
+            pins - opened, earliest - opened, update + 1 - opened));
+        check(choke_edge[0] == update && model.meter[0].bucket[0] < 0 && !model.meter[0].uncertain[0], "set in place around the frame start: model outcome not as planned");
+        check(debtor.sent >= 0 && pins >= earliest, $sformatf("hop 10 frame start at the pins at edge u0 + %0d, not before u0 + %0d after a set in place opened its choke point from zero",
+            pins - opened, earliest - opened));
+        met[0] |= update + 1 == pins;
+        met[1] |= update + 1 == pins + 1;
+        bucket_near(0, 0);
+        csr_expect(12'h00A);
+      end
+      check(met[0] && met[1], "no set in place wrote the meter at the pins edge of the frame start and the edge after");
+      send_choke(0, 0, 0, 0, 0);
+      wait_idle(2000);
+    endtask
+
+    task rate_set_phases();
+      phase("set with rate 0 in place on a choke point in debt");
+      debt_rate_zero();
+
+      phase("set in place lowering the rate of a full choke point");
+      lowered_rate_set();
+
+      phase("rate-only sets in consecutive cycles, bucket read back frozen");
+      kept_bucket_read();
+
+      phase("rate-only sets every 200 cycles, hop 10 at a limit of 512");
+      rate_only_sets();
+
+      phase("choke point reopened from zero by a set in place, hop 10 at its half share");
+      reopened_point_share();
+
+      phase("set in place on a choke point in debt that its old rate opens");
+      opening_refill_set();
+
+      phase("sets in place around a frame start that closes the choke point");
+      closing_debit_sets();
+    endtask
+
     task test_unreachable();
       int desc_interval[2];
       int pick_interval[2];
@@ -4769,7 +5361,7 @@
       note($sformatf("hops 6 to 19 hold %0d blocks with the choke point closed", beyond_most));
       expect_counts(0);
 
-      // the set in place leaves the bucket at zero, and the first refill opens it
+      // the set in place keeps the bucket at zero, and the first refill opens it
       opened = model.open_decisions[0];
       rotation_frames(12, next, frames);
       fork
