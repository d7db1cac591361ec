diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=errors",
       "+test=registers",
       "+test=core_reset",
-      "+test=reg_reset"
+      "+test=reg_reset",
+      "+test=rate_set"
     ]
   },
   "spec": "doc/plan.rst",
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
@@ -242,6 +242,12 @@
     bit clip_credit[CHOKE_POINTS];
     bit loaded[CHOKE_POINTS];
     longint set_cycle[CHOKE_POINTS];
+
+    // highest rate since the last load or set with rate 0, for reads: a
+    // bucket kept across a lower rate keeps any difference that the old
+    // rate made at the cap
+    int rate_high[CHOKE_POINTS];
+
     longint debit_cycle[$];
     int debit_points[$];
     int debit_length[$];
@@ -275,6 +281,7 @@
         clip_credit[i] = 0;
         loaded[i] = 0;
         set_cycle[i] = -1000;
+        rate_high[i] = 0;
       end
       debit_cycle.delete();
       debit_points.delete();
@@ -296,17 +303,24 @@
         return 1;
       end
       if (word[31]) begin
-        set_cycle[index] = cycle;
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
@@ -329,9 +343,10 @@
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
@@ -1255,7 +1270,7 @@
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
@@ -3664,6 +3664,331 @@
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
+    task test_rate_set();
+      phase("set with rate 0 in place on a full choke point");
+      full_point_set();
+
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
+      final_checks();
+    endtask
+
     task test_unreachable();
       int desc_interval[2];
       int pick_interval[2];
@@ -4769,7 +5094,7 @@
       note($sformatf("hops 6 to 19 hold %0d blocks with the choke point closed", beyond_most));
       expect_counts(0);
 
-      // the set in place leaves the bucket at zero, and the first refill opens it
+      // the set in place keeps the bucket at zero, and the first refill opens it
       opened = model.open_decisions[0];
       rotation_frames(12, next, frames);
       fork
@@ -5603,6 +5928,7 @@
       "meet": scenario.test_meet();
       "choke": scenario.test_choke();
       "rate": scenario.test_rate();
+      "rate_set": scenario.test_rate_set();
       "unreachable": scenario.test_unreachable();
       "errors": scenario.test_errors();
       "registers": scenario.test_registers();
