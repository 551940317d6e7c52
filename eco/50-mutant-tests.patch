diff --git a/designs/lme_slice.json b/designs/lme_slice.json
index be646cb..a94066c 100644
--- a/designs/lme_slice.json
+++ b/designs/lme_slice.json
@@ -28,7 +28,7 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=streams+ends",
+      "+test=streams+ends+arrivals",
       "+test=latency",
       "+test=rate",
       "+test=rate_alternating",
@@ -37,7 +37,7 @@
       "+test=errors",
       "+test=random +seed=1",
       "+test=loads",
-      "+test=prefixes",
+      "+test=prefixes+masks",
       "+test=banks+waits",
       "+test=nocase+flips"
     ]
diff --git a/tb/lme_slice_tb.sv b/tb/lme_slice_tb.sv
index f206262..943c5a1 100644
--- a/tb/lme_slice_tb.sv
+++ b/tb/lme_slice_tb.sv
@@ -1093,6 +1093,98 @@ module lme_slice_tb;
     drain(20000);
   endtask
 
+  // Prefixes of eight bytes in every bucket with one byte wrong, at every byte of the prefix and
+  // on every lane. The wrong byte has a loaded mask entry whose bit for that bucket and byte is
+  // clear, so that a mask bit that is set where the table has it clear gives a lookup. Each
+  // stream then ends with a whole needle, which must match.
+  task automatic run_masks();
+    string letters;
+    byte_queue_t heads[16];
+    byte_queue_t probe;
+    byte_queue_t text;
+    logic [7:0] wrong[$];
+    lme_needle needles[16];
+    int tries;
+    int probes;
+    letters = "ABCDEFGHIJKLMNOPQRSTUVWXYZ";
+    for (int b = 0; b < 16; b++) begin
+      driver.set_prefix(b, 8);
+      tries = 0;
+      do begin
+        heads[b] = pick_bytes(random, letters, 8);
+        tries++;
+      end while (free_slots(driver, heads[b]) < 1 && tries < 100);
+      needles[b] = new("", 200 + b, b, b % NUM_BANKS);
+      needles[b].text = chain(heads[b], pick_bytes(random, letters, 4));
+      place_all(driver.place(needles[b]));
+    end
+    load_all(driver);
+
+    // byte i of the prefix is mask bit 7 - i; probe k puts it on lane (k + i) % 8
+    probes = 0;
+    for (int b = 0; b < 16; b++)
+      for (int i = 0; i < 8; i++) begin
+        wrong.delete();
+        for (int v = 0; v < 256; v++)
+          if (driver.image.mask[v] != '0 && !driver.image.mask[v][8 * b + 7 - i])
+            wrong.push_back(8'(v));
+        if (wrong.size() == 0) begin
+          fail($sformatf("bench: no loaded byte has mask bit %0d of bucket %0d clear", 7 - i, b));
+          continue;
+        end
+        text.delete();
+        for (int k = 0; k < 8; k++) begin
+          probe = heads[b];
+          probe[i] = wrong[random.below(wrong.size())];
+          text = chain(text, chain(probe, quiet_bytes(random, 9)));
+          probes++;
+        end
+        lane.add_bytes(chain(text, chain(needles[b].text, quiet_bytes(random, 3))), 1);
+      end
+    drain(20000);
+    $display("%0d prefixes with one wrong byte, %0d lookups, %0d matches", probes, stat_lookups, stat_matches);
+    if (stat_lookups != scoreboard.lookups)
+      fail($sformatf("%0d prefixes with one wrong byte gave %0d lookups, expected %0d", probes, stat_lookups,
+                     scoreboard.lookups));
+    if (stat_matches < 128)
+      fail($sformatf("only %0d of 128 whole needles matched", stat_matches));
+  endtask
+
+  // Each shard here has one element left in the hit FIFO when the next shard arrives, so that the
+  // next shard's first element leaves beside it, from the arriving shard itself. That element is
+  // a hit at every byte and in every bucket in turn, and a later hit in the same shard shows an
+  // element taken out of order or lost.
+  task automatic run_arrivals();
+    string letters;
+    byte_queue_t text;
+    lme_needle needle;
+    letters = "ABCDEFGHIJKLMNOP";
+    for (int b = 0; b < 16; b++) begin
+      driver.set_prefix(b, 1);
+      needle = new(letters.substr(b, b), 400 + b, b, b % NUM_BANKS);
+      place_all(driver.place(needle));
+    end
+    load_all(driver);
+
+    for (int b = 0; b < 16; b++)
+      for (int p = 0; p < 8; p++) begin
+        // three hits, two leave as the shard arrives and one waits
+        text = quiet_bytes(random, 24);
+        for (int n = 1; n <= 3; n++)
+          text.push_back(letters[(b + 4 * n) % 16]);
+        text = chain(text, quiet_bytes(random, 5 + p));
+        text.push_back(letters[b]);
+        if (p < 7)
+          text = chain(text, quiet_bytes(random, 6 - p));
+        text.push_back(letters[(b + 1) % 16]);
+        lane.add_bytes(chain(text, quiet_bytes(random, 8)), 1);
+      end
+    drain(20000);
+    $display("%0d matches from %0d hits", stat_matches, 16 * 8 * 5);
+    if (stat_matches != 16 * 8 * 5)
+      fail($sformatf("%0d matches, expected %0d", stat_matches, 16 * 8 * 5));
+  endtask
+
   string_queue_t names;
 
   // Watchdog
@@ -1145,6 +1237,8 @@ module lme_slice_tb;
           "flips": run_flips();
           "ends": run_ends();
           "waits": run_waits();
+          "masks": run_masks();
+          "arrivals": run_arrivals();
           default: fail($sformatf("no test named %s", names[i]));
         endcase
       end
