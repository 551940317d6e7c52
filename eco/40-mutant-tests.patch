diff --git a/designs/lme_slice.json b/designs/lme_slice.json
index 7cafa2c..be646cb 100644
--- a/designs/lme_slice.json
+++ b/designs/lme_slice.json
@@ -28,7 +28,7 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=streams",
+      "+test=streams+ends",
       "+test=latency",
       "+test=rate",
       "+test=rate_alternating",
@@ -38,7 +38,7 @@
       "+test=random +seed=1",
       "+test=loads",
       "+test=prefixes",
-      "+test=banks",
+      "+test=banks+waits",
       "+test=nocase+flips"
     ]
   },
diff --git a/tb/lme_slice_tb.sv b/tb/lme_slice_tb.sv
index 24a28de..f206262 100644
--- a/tb/lme_slice_tb.sv
+++ b/tb/lme_slice_tb.sv
@@ -275,12 +275,14 @@ module lme_slice_tb;
     load_valid = 1'b0;
   endtask
 
-  // One word a cycle, back to back
-  task automatic load_all(lme_driver source);
+  // One word a cycle, back to back, with or without the candidate table
+  task automatic load_all(lme_driver source, bit candidates = 1);
     logic [15:0] address[$];
     logic [63:0] data[$];
     source.loads(address, data);
     foreach (address[i]) begin
+      if (!candidates && address[i] >= CANDIDATE_BASE && address[i] < CANDIDATE_BASE + 16'h0200)
+        continue;
       @(negedge core_clk);
       load_valid = 1'b1;
       load_addr = address[i];
@@ -606,6 +608,9 @@ module lme_slice_tb;
   endtask
 
   task automatic run_errors();
+    lme_needle needle;
+    byte_queue_t text;
+    string heads;
     place_all(errors_needles(driver));
     load_all(driver);
     errors_traffic(lane, random);
@@ -614,12 +619,38 @@ module lme_slice_tb;
       fail("no descriptor error reported");
     errors_traffic(lane, random);
     drain(5000);
+
+    // A needle past word 255 in each descriptor of an entry in each candidate macro, beside a valid
+    // needle. Entries 34 and 36 are in macro 0 and entries 33 and 35 in macro 1, and the bad
+    // descriptor comes first in the even places. The prefixes lie three shards apart, so that no
+    // two errors meet in one cycle.
+    check_counts();
+    reset_slice(6);
+    driver = new(NUM_BANKS);
+    heads = "\"$!#";
+    driver.set_prefix(2, 1);
+    for (int place = 0; place < 4; place++) begin
+      needle = new({heads.substr(place, place), "-fine"}, 30 + place, 2, place + 2);
+      if (place % 2 == 1)
+        place_all(driver.place(needle));
+      place_all(driver.place_descriptor(heads.substr(place, place), 2,
+                                        make_descriptor(2, place + 3, 252, 40, 0, 40 + place)));
+      if (place % 2 == 0)
+        place_all(driver.place(needle));
+      text = chain(text, chain(chain(quiet_bytes(random, 24), needle.text), quiet_bytes(random, 3)));
+    end
+    load_all(driver);
+    lane.add_bytes(text, 1);
+    drain(5000);
+    if (stat_desc_errors != 4)
+      fail($sformatf("four needles past word 255 gave %0d descriptor errors", stat_desc_errors));
   endtask
 
   // Loads during the clear, while busy and while idle
   task automatic run_loads();
     lme_needle needle;
     lme_driver second;
+    lme_driver third;
     byte_queue_t text;
     longint previous;
 
@@ -694,6 +725,26 @@ module lme_slice_tb;
       fail("loads to an idle slice gave load errors");
     lane.add_bytes(chain(text_bytes("@ab-cd@"), quiet_bytes(random, 20)), 1);
     drain(3000);
+
+    // A core reset clears both candidate macros. Entries 33 and 34 match before it, and with the
+    // masks and needles loaded again but not the table, the same hits find no candidate.
+    third = new(NUM_BANKS);
+    third.set_prefix(2, 1);
+    needle = new("!odd", 3, 2, 5);
+    place_all(third.place(needle));
+    needle = new("\"even", 4, 2, 6);
+    place_all(third.place(needle));
+    load_all(third);
+    text = chain(chain(text_bytes("!odd "), quiet_bytes(random, 16)), text_bytes("\"even"));
+    lane.add_bytes(text, 1);
+    drain(3000);
+    check_counts();
+    reset_slice(6);
+    load_all(third, 0);
+    lane.add_bytes(text, 1);
+    drain(3000);
+    if (stat_candidates != 0)
+      fail($sformatf("%0d candidates from a table cleared by reset", stat_candidates));
   endtask
 
   // Every bucket at every prefix length in turn: each mask bit on every lane, prefixes that reach
@@ -907,6 +958,141 @@ module lme_slice_tb;
     $display("%0d needles, %0d planned records checked", needles.size(), scoreboard.plans_checked - checked);
   endtask
 
+  // Needles cut by an end that comes alone on a zero-keep shard, in every bank. The next stream
+  // continues the needle at once, so that its first word is in the history before the bank reads
+  // it, or after a pause, so that the bank finds the word missing and the stream number moved on.
+  // Then ends alone fill the record path and the queue, and the history of a candidate held
+  // behind them in the scanner must stay until it retires.
+  task automatic run_ends();
+    string letters;
+    byte_queue_t text;
+    lme_needle needle;
+    lme_needle cut[$];
+    int tries;
+    longint words_before;
+    longint words;
+    letters = "abcdefghijklmnopqrstuvwxyz";
+    driver.set_prefix(0, 2);
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      tries = 0;
+      do begin
+        text = pick_bytes(random, letters, 12);
+        tries++;
+      end while (free_slots(driver, part(text, 0, 2)) < 1 && tries < 100);
+      needle = new("", 50 + bank, 0, bank);
+      needle.text = text;
+      place_all(driver.place(needle));
+      cut.push_back(needle);
+    end
+    driver.set_prefix(1, 1);
+    needle = new("~", 60, 1, 0);
+    place_all(driver.place(needle));
+    load_all(driver);
+
+    foreach (cut[n]) begin
+      for (int split = 4; split <= 8; split += 4) begin
+        lane.add_bytes(chain(quiet_bytes(random, 16 - split), part(cut[n].text, 0, split)), 1, 1);
+        lane.add_bytes(chain(part(cut[n].text, split, 12 - split), quiet_bytes(random, 3)), 1);
+        lane.add_bytes(chain(quiet_bytes(random, 16 - split), part(cut[n].text, 0, split)), 1, 1);
+        lane.add_empty(16);
+        lane.add_bytes(chain(part(cut[n].text, split, 12 - split), quiet_bytes(random, 3)), 1);
+      end
+    end
+    drain(8000);
+
+    // With every credit held, 60 empty streams take the 16 credits, the record FIFO, the 32 queue
+    // entries and the scanner's output, so that no candidate waits in the queue. The match at the
+    // first word of the next stream stays in the scanner, and its word must not be written over.
+    // Two more shards may wait in the skid buffer ahead of the history write.
+    withhold = 1;
+    for (int n = 0; n < 60; n++)
+      lane.add_end();
+    lane.add_bytes(chain(text_bytes("~"), quiet_bytes(random, 8 * 300 - 1)), 1);
+    words_before = words_taken;
+    driving = 1;
+    repeat (1000) @(posedge core_clk);
+    words = words_taken - words_before;
+    $display("%0d words taken with every credit held behind 60 ends", words);
+    if (words > 128 + 2)
+      fail($sformatf("%0d words taken while the match at the stream's first word could not retire", words));
+    if (words < 100)
+      fail($sformatf("only %0d words taken, the ingress stopped before the history guard", words));
+    withhold = 0;
+    drain(8000);
+  endtask
+
+  // Jobs that reach their bank before the stream has brought their last word, so that the bank
+  // holds them by their stream number. In each bank, seven hits in one shard each give two
+  // candidates to the bank, and the second of each pair waits for the word after the first one's
+  // last. The needles lie above word 127, and the pairs queue in the bank's dispatch FIFO. Then 18
+  // shards in a row each end with a hit whose needle waits for the next shard, so that the
+  // candidates take every shard record of the scanner. Both parts run at stream numbers 0 and 127,
+  // which have every bit clear and every bit set.
+  task automatic run_waits();
+    byte_queue_t text;
+    byte_queue_t tail;
+    byte_queue_t bursts[NUM_BANKS];
+    lme_needle needle;
+    lme_needle trickle[NUM_BANKS];
+    int word;
+    int length;
+    driver.set_prefix(0, 1);
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      text.delete();
+      for (int e = 0; e < 7; e++)
+        text.push_back(8'h80 + 8'(8 * bank + e));
+      bursts[bank] = chain(text, quiet_bytes(random, 69));
+      word = 128;
+      for (int e = 0; e < 7; e++) begin
+        for (int n = 0; n < 2; n++) begin
+          length = 8 * (e + 1 + n) + 4 - e;
+          needle = new("", 100 + 16 * bank + 2 * e + n, 0, bank);
+          needle.text = part(bursts[bank], e, length);
+          needle.word = word;
+          word += (length + 7) / 8;
+          place_all(driver.place(needle));
+        end
+      end
+      needle = new("", 300 + bank, 0, bank);
+      needle.text = chain(repeat_byte(8'h80 + 8'(8 * bank + 7), 1), quiet_bytes(random, 5));
+      needle.word = 0;
+      place_all(driver.place(needle));
+      trickle[bank] = needle;
+    end
+    load_all(driver);
+
+    // each burst at stream numbers 0 and 127
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      for (int turn = 0; turn < 2; turn++) begin
+        for (int first = 0; first < bursts[bank].size(); first += 8) begin
+          lane.add_bytes(part(bursts[bank], first, 8), first + 8 >= bursts[bank].size());
+          if (first + 8 < bursts[bank].size())
+            lane.add_empty(24);
+        end
+        // 126 empty streams bring the stream number to 127
+        if (turn == 0)
+          for (int n = 0; n < 126; n++)
+            lane.add_end();
+      end
+    end
+
+    // the run of single hits, also at stream numbers 0 and 127
+    for (int turn = 0; turn < 2; turn++) begin
+      tail = quiet_bytes(random, 5);
+      for (int k = 0; k < 18; k++) begin
+        text = chain(chain(tail, quiet_bytes(random, 2)), part(trickle[k % NUM_BANKS].text, 0, 1));
+        lane.add_bytes(text, 0);
+        lane.add_empty(14);
+        tail = part(trickle[k % NUM_BANKS].text, 1, 5);
+      end
+      lane.add_bytes(chain(tail, quiet_bytes(random, 3)), 1);
+      if (turn == 0)
+        for (int n = 0; n < 126; n++)
+          lane.add_end();
+    end
+    drain(20000);
+  endtask
+
   string_queue_t names;
 
   // Watchdog
@@ -957,6 +1143,8 @@ module lme_slice_tb;
           "banks": run_banks();
           "nocase": run_nocase();
           "flips": run_flips();
+          "ends": run_ends();
+          "waits": run_waits();
           default: fail($sformatf("no test named %s", names[i]));
         endcase
       end
