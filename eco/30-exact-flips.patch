diff --git a/designs/lme_slice.json b/designs/lme_slice.json
index 8e54518..7cafa2c 100644
--- a/designs/lme_slice.json
+++ b/designs/lme_slice.json
@@ -39,7 +39,7 @@
       "+test=loads",
       "+test=prefixes",
       "+test=banks",
-      "+test=nocase"
+      "+test=nocase+flips"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/monviso_lme.json b/designs/monviso_lme.json
index 9ac4c02..de95b69 100644
--- a/designs/monviso_lme.json
+++ b/designs/monviso_lme.json
@@ -55,7 +55,7 @@
       "+test=crossings",
       "+test=random +seed=1",
       "+test=banks",
-      "+test=nocase"
+      "+test=nocase+flips"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/lme_slice_tb.sv b/tb/lme_slice_tb.sv
index 16935d8..24a28de 100644
--- a/tb/lme_slice_tb.sv
+++ b/tb/lme_slice_tb.sv
@@ -886,21 +886,28 @@ module lme_slice_tb;
       fail($sformatf("only %0d matches needed the caseless compare", folded));
   endtask
 
-  typedef string string_queue_t[$];
-  string_queue_t names;
+  // Exact needles met as they are and with one bit of one byte changed
+  task automatic run_flips();
+    lme_needle needles[$];
+    int pairs[$];
+    string gaps;
+    longint checked;
+    scoreboard.caseless = 1;
+    checked = scoreboard.plans_checked;
+    for (int p = 0; p < 32; p++)
+      pairs.push_back(p);
+    place_all(flip_needles(driver, random, pairs, needles));
+    load_all(driver);
+    gaps = flip_gaps(driver, needles, 0);
+    if (gaps != "")
+      fail({"bench: the one-bit changes leave out", gaps.substr(1, gaps.len() - 1)});
+    scoreboard.plan_from_here();
+    flip_traffic(lane, scoreboard, random, needles, 0);
+    drain(40000);
+    $display("%0d needles, %0d planned records checked", needles.size(), scoreboard.plans_checked - checked);
+  endtask
 
-  function automatic string_queue_t split_names(string text);
-    string_queue_t parts;
-    int first;
-    first = 0;
-    for (int i = 0; i <= text.len(); i++) begin
-      if (i == text.len() || text[i] == "+") begin
-        parts.push_back(text.substr(first, i - 1));
-        first = i + 1;
-      end
-    end
-    return parts;
-  endfunction
+  string_queue_t names;
 
   // Watchdog
   initial begin
@@ -949,6 +956,7 @@ module lme_slice_tb;
           "prefixes": run_prefixes();
           "banks": run_banks();
           "nocase": run_nocase();
+          "flips": run_flips();
           default: fail($sformatf("no test named %s", names[i]));
         endcase
       end
diff --git a/tb/lme_tb_pkg.sv b/tb/lme_tb_pkg.sv
index 2f10376..b93ab56 100644
--- a/tb/lme_tb_pkg.sv
+++ b/tb/lme_tb_pkg.sv
@@ -1342,4 +1342,281 @@ package lme_tb_pkg;
     return bytes;
   endfunction
 
+
+  // Exact needles against one-bit changes
+
+  // Every byte value once, in random order
+  function automatic byte_queue_t shuffled_bytes(lme_random random);
+    byte_queue_t bytes;
+    logic [7:0] value;
+    int pick;
+    for (int v = 0; v < 256; v++)
+      bytes.push_back(8'(v));
+    for (int i = 255; i > 0; i--) begin
+      pick = random.below(i + 1);
+      value = bytes[i];
+      bytes[i] = bytes[pick];
+      bytes[pick] = value;
+    end
+    return bytes;
+  endfunction
+
+  // The byte whose bit k is changed. A needle's eight changes stand from its first byte to its
+  // last, turned by its id, so that over eight needles every bit meets both ends.
+  function automatic int flip_place(lme_needle needle, int k);
+    return ((k + needle.id) % 8) * (needle.length() - 1) / 7;
+  endfunction
+
+  function automatic logic [8:0] flipped_index(lme_driver driver, lme_needle needle, int place, int k);
+    byte_queue_t head;
+    head = part(needle.text, 0, driver.prefix[needle.bucket]);
+    head[place] ^= 8'(1 << k);
+    return prefix_hash(head);
+  endfunction
+
+  function automatic int free_count(lme_driver driver, logic [8:0] index);
+    return int'(!driver.image.candidate[index][31]) + int'(!driver.image.candidate[index][63]);
+  endfunction
+
+  // A change inside the prefix would stop the candidate ahead of the compare. So that the compare
+  // meets it, the changed byte gets its mask bit, and where the changed prefix has an index of its
+  // own, that entry gets a second descriptor of the needle.
+  function automatic bit place_flipped_prefix(lme_driver driver, lme_needle needle, int k);
+    logic [31:0] descriptor;
+    logic [8:0] index;
+    logic [7:0] value;
+    int prefix;
+    int place;
+    int slot;
+    prefix = driver.prefix[needle.bucket];
+    place = flip_place(needle, k);
+    if (place >= prefix)
+      return 1;
+    value = needle.text[place] ^ 8'(1 << k);
+    driver.image.mask[value][8 * needle.bucket + prefix - 1 - place] = 1'b1;
+    index = flipped_index(driver, needle, place, k);
+    if (index == driver.needle_index(needle))
+      return 1;
+    descriptor = make_descriptor(needle.bucket, needle.bank, needle.word, needle.length(), 0, needle.id);
+    for (slot = 0; slot < 2; slot++)
+      if (driver.image.candidate[index][32*slot +: 32] == descriptor)
+        return 1;
+    slot = driver.free_slot(index);
+    if (slot < 0) begin
+      driver.reason = $sformatf("entry %0d is full for a changed prefix of needle %0d", index, needle.id);
+      return 0;
+    end
+    driver.image.candidate[index][32*slot +: 32] = descriptor;
+    return 1;
+  endfunction
+
+  // Room for a pair in one entry and for the second descriptors of both
+  function automatic bit flip_pair_fits(lme_driver driver, lme_needle short_needle, lme_needle long_needle);
+    lme_needle pair[2];
+    int need[int];
+    bit counted[int];
+    int own;
+    int index;
+    int place;
+    pair = '{short_needle, long_needle};
+    own = int'(driver.needle_index(short_needle));
+    need[own] = 2;
+    foreach (pair[n]) begin
+      counted.delete();
+      for (int k = 0; k < 8; k++) begin
+        place = flip_place(pair[n], k);
+        if (place >= driver.prefix[pair[n].bucket])
+          continue;
+        index = int'(flipped_index(driver, pair[n], place, k));
+        if (index == own || counted.exists(index))
+          continue;
+        counted[index] = 1;
+        need[index] = need.exists(index) ? need[index] + 1 : 1;
+      end
+    end
+    foreach (need[i])
+      if (need[i] > free_count(driver, 9'(i)))
+        return 0;
+    return 1;
+  endfunction
+
+  // Pairs of exact needles (ids 401 + 2p and 402 + 2p for p from 0 to 31), listed short one
+  // first. The long one has 64 - p bytes, and the short one of p + 1 bytes is its start and shares
+  // its needle words, so that the short one's masked tail holds the long one's bytes. A pair fills
+  // both descriptors of its entry, in either order, on bank p. Prefixes run from 1 to 8 bytes over
+  // all 16 buckets, and the bytes after the prefixes take every value in turn.
+  function automatic bit flip_needles(lme_driver driver, lme_random random, int pairs[$], ref lme_needle needles[$]);
+    byte_queue_t values;
+    byte_queue_t deck;
+    byte_queue_t tail;
+    lme_needle short_needle;
+    lme_needle long_needle;
+    bit placed;
+    int prefix;
+    int bank;
+    int tries;
+    int next;
+    int p;
+    values = shuffled_bytes(random);
+    deck = shuffled_bytes(random);
+    next = 0;
+    placed = 1;
+    for (int b = 0; b < BUCKETS; b++)
+      driver.set_prefix(b, b % 8 + 1);
+    foreach (pairs[n]) begin
+      p = pairs[n];
+      prefix = p % 8 + 1;
+      bank = p % driver.num_banks;
+      short_needle = new("", 401 + 2 * p, prefix - 1 + 8 * (p / 8 % 2), bank);
+      long_needle = new("", 402 + 2 * p, short_needle.bucket, bank);
+      tail.delete();
+      for (int i = prefix; i < 64 - p; i++) begin
+        tail.push_back(deck[next % 256]);
+        next++;
+      end
+      tries = 0;
+      do begin
+        long_needle.text = chain(take_bytes(random, values, prefix), tail);
+        short_needle.text = part(long_needle.text, 0, p + 1);
+        tries++;
+      end while (!flip_pair_fits(driver, short_needle, long_needle) && tries < 200);
+      if (tries >= 200) begin
+        driver.reason = $sformatf("no free entries for needles %0d and %0d", short_needle.id, long_needle.id);
+        return 0;
+      end
+      short_needle.word = driver.next_word[bank];
+      long_needle.word = short_needle.word;
+      if (p % 2 == 0) begin
+        placed &= driver.place(short_needle);
+        placed &= driver.place(long_needle);
+      end else begin
+        placed &= driver.place(long_needle);
+        placed &= driver.place(short_needle);
+      end
+      for (int k = 0; k < 8; k++) begin
+        placed &= place_flipped_prefix(driver, short_needle, k);
+        placed &= place_flipped_prefix(driver, long_needle, k);
+      end
+      needles.push_back(short_needle);
+      needles.push_back(long_needle);
+    end
+    return placed;
+  endfunction
+
+  // Stream offset of stream j of needle n, turned by the lane. The byte changed in stream 2 + k
+  // lands in compare lane (n + 3k + turn) mod 8, so that every eight needles meet bit k in every
+  // lane.
+  function automatic int flip_offset(lme_needle needle, int n, int j, int turn);
+    int offset;
+    if (j > 1)
+      return (n + 3 * (j - 2) + turn + 8 - flip_place(needle, j - 2) % 8) % 8;
+    offset = (n + j + turn) % 8;
+    // the byte after the end must lie in the last compared word
+    if (j == 1 && (offset + needle.length()) % 8 == 0)
+      offset = (offset + 1) % 8;
+    return offset;
+  endfunction
+
+  // Ten streams a needle. Stream 0 holds it as it is and must match. Stream 1 adds a byte after its
+  // end, one bit off the long partner's next byte (8'h00 for a long needle), which lies in the last
+  // compared word and is masked, so it must still match. Stream 2 + k has bit k of one byte changed
+  // and must not match. The short needle of a pair must match in the long one's streams wherever
+  // the change lies outside it.
+  function automatic void flip_traffic(lme_lane lane, lme_checker scoreboard, lme_random random, lme_needle needles[$],
+                                       int turn);
+    byte_queue_t seen;
+    planned_t items[$];
+    logic [7:0] after;
+    int length;
+    int offset;
+    int place;
+    foreach (needles[n]) begin
+      length = needles[n].length();
+      for (int j = 0; j < 10; j++) begin
+        offset = flip_offset(needles[n], n, j, turn);
+        seen = needles[n].text;
+        place = length;
+        if (j == 1) begin
+          after = n % 2 == 0 ? needles[n + 1].text[length] : 8'h00;
+          seen.push_back(after ^ 8'(1 << (n % 8)));
+        end else if (j > 1) begin
+          place = flip_place(needles[n], j - 2);
+          seen[place] ^= 8'(1 << (j - 2));
+        end
+        items.delete();
+        items.push_back(planned(needles[n].id, offset + length - 1, j < 2));
+        if (n % 2 == 1)
+          items.push_back(planned(needles[n - 1].id, offset + needles[n - 1].length() - 1,
+                                  place >= needles[n - 1].length()));
+        planned_stream(lane, scoreboard, chain(chain(quiet_bytes(random, offset), seen),
+                                            quiet_bytes(random, random.range(1, 9))), items);
+      end
+    end
+  endfunction
+
+  // What the set and its streams leave out: a byte value, a bank row, a bit in a compare lane, or
+  // a bit at a needle's first or last byte. Empty when nothing is left out.
+  function automatic string flip_gaps(lme_driver driver, lme_needle needles[$], int turn);
+    bit value_met[256];
+    bit row_met[2];
+    bit lane_met[64];
+    bit first_met[8];
+    bit last_met[8];
+    string gaps;
+    int values;
+    int lanes;
+    int ends;
+    int place;
+    int offset;
+    gaps = "";
+    foreach (needles[n]) begin
+      for (int i = 0; i < needles[n].length(); i++)
+        value_met[needles[n].text[i]] = 1;
+      row_met[needles[n].bank / 4] = 1;
+      for (int k = 0; k < 8; k++) begin
+        place = flip_place(needles[n], k);
+        offset = flip_offset(needles[n], n, 2 + k, turn);
+        lane_met[8 * ((offset + place) % 8) + k] = 1;
+        if (place == 0)
+          first_met[k] = 1;
+        if (place == needles[n].length() - 1 && place > 0)
+          last_met[k] = 1;
+      end
+    end
+    values = 0;
+    foreach (value_met[v])
+      values += value_met[v];
+    lanes = 0;
+    foreach (lane_met[i])
+      lanes += lane_met[i];
+    ends = 0;
+    for (int k = 0; k < 8; k++)
+      ends += first_met[k] + last_met[k];
+    if (values < 256)
+      gaps = {gaps, $sformatf(", %0d byte values of 256", values)};
+    if (!row_met[0] || (!row_met[1] && driver.num_banks > 4))
+      gaps = {gaps, ", a bank row"};
+    if (lanes < 64)
+      gaps = {gaps, $sformatf(", %0d lane and bit pairs of 64", lanes)};
+    if (ends < 16)
+      gaps = {gaps, $sformatf(", %0d first and last byte bits of 16", ends)};
+    return gaps;
+  endfunction
+
+  // Test names joined by "+"
+  typedef string string_queue_t[$];
+
+  function automatic string_queue_t split_names(string text);
+    string_queue_t parts;
+    int first;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == "+") begin
+        parts.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    return parts;
+  endfunction
+
 endpackage
diff --git a/tb/monviso_lme_tb.sv b/tb/monviso_lme_tb.sv
index b2ca679..7c5dab2 100644
--- a/tb/monviso_lme_tb.sv
+++ b/tb/monviso_lme_tb.sv
@@ -1721,6 +1721,36 @@ module monviso_lme_tb;
       fail($sformatf("only %0d matches side by side needed the caseless compare", -folded));
   endtask
 
+  // Exact needles met as they are and with one bit of one byte changed, in all four slices with
+  // the stream offsets turned by the slice's index. Table loads over APB take most of the run, so
+  // the engine takes half of the slice bench's pairs: short needles of 1 to 8 and 25 to 32 bytes
+  // with long ones of 57 to 64 and 33 to 40.
+  task automatic run_flips();
+    lme_needle needles[$];
+    int pairs[$];
+    longint checked[SLICES];
+    string gaps;
+    for (int p = 0; p < 32; p++)
+      if (p < 8 || p >= 24)
+        pairs.push_back(p);
+    place_all(flip_needles(driver, random, pairs, needles));
+    load_tables(driver);
+    set_enables(4'hf);
+    for (int k = 0; k < SLICES; k++) begin
+      gaps = flip_gaps(driver, needles, k);
+      if (gaps != "")
+        fail($sformatf("bench: the one-bit changes in slice %0d leave out%s", k, gaps.substr(1, gaps.len() - 1)));
+      scoreboard[k].caseless = 1;
+      scoreboard[k].plan_from_here();
+      checked[k] = scoreboard[k].plans_checked;
+      flip_traffic(lanes[k], scoreboard[k], random, needles, k);
+    end
+    drain(40000);
+    for (int k = 0; k < SLICES; k++)
+      $display("slice %0d: %0d needles, %0d planned records checked", k, needles.size(),
+               scoreboard[k].plans_checked - checked[k]);
+  endtask
+
   // Watchdog
   initial begin
     #(period_ns * 600000.0);
@@ -1728,6 +1758,8 @@ module monviso_lme_tb;
     $finish;
   end
 
+  string_queue_t names;
+
   // Start from reset: both resets held while the clocks run
   initial begin
     core_rst_n = 1'b0;
@@ -1747,21 +1779,33 @@ module monviso_lme_tb;
     core_in_reset = 0;
     start_engine();
     mvalid_forbidden = 0;
-    case (test)
-      "workload": run_workload();
-      "streams": run_streams();
-      "dashes": run_dashes();
-      "backpressure": run_backpressure();
-      "errors": run_errors();
-      "registers": run_registers();
-      "enables": run_enables();
-      "resets": run_resets();
-      "crossings": run_crossings();
-      "random": run_random();
-      "banks": run_banks();
-      "nocase": run_nocase();
-      default: fail($sformatf("no test named %s", test));
-    endcase
+    // Tests joined by "+" run one after another, each after the checks of the one before and a
+    // core reset, with a new needle set
+    names = split_names(test);
+    foreach (names[i]) begin
+      if (i > 0) begin
+        finish_checks($sformatf("after %s", names[i - 1]));
+        core_reset(RESET_MIN_NS);
+        after_core_reset();
+        driver = new(num_banks);
+      end
+      case (names[i])
+        "workload": run_workload();
+        "streams": run_streams();
+        "dashes": run_dashes();
+        "backpressure": run_backpressure();
+        "errors": run_errors();
+        "registers": run_registers();
+        "enables": run_enables();
+        "resets": run_resets();
+        "crossings": run_crossings();
+        "random": run_random();
+        "banks": run_banks();
+        "nocase": run_nocase();
+        "flips": run_flips();
+        default: fail($sformatf("no test named %s", names[i]));
+      endcase
+    end
     finish_checks("at the end");
     $display("%0d records, %0d beats, %0d core cycles", records_taken, beats_accepted, cycle);
     if (errors == 0 && scoreboard[0].errors + scoreboard[1].errors + scoreboard[2].errors + scoreboard[3].errors == 0)
