diff --git a/designs/lme_slice.json b/designs/lme_slice.json
index 3c9d4ed..8e54518 100644
--- a/designs/lme_slice.json
+++ b/designs/lme_slice.json
@@ -33,13 +33,13 @@
       "+test=rate",
       "+test=rate_alternating",
       "+test=dashes",
-      "+test=credits",
-      "+test=backpressure",
+      "+test=credits+backpressure",
       "+test=errors",
       "+test=random +seed=1",
       "+test=loads",
       "+test=prefixes",
-      "+test=banks"
+      "+test=banks",
+      "+test=nocase"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/monviso_lme.json b/designs/monviso_lme.json
index 18f89f7..9ac4c02 100644
--- a/designs/monviso_lme.json
+++ b/designs/monviso_lme.json
@@ -54,7 +54,8 @@
       "+test=resets",
       "+test=crossings",
       "+test=random +seed=1",
-      "+test=banks"
+      "+test=banks",
+      "+test=nocase"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/lme_slice_tb.sv b/tb/lme_slice_tb.sv
index 3d3fd08..16935d8 100644
--- a/tb/lme_slice_tb.sv
+++ b/tb/lme_slice_tb.sv
@@ -828,6 +828,80 @@ module lme_slice_tb;
     drain(40000);
   endtask
 
+  // Case-insensitive needles: case patterns against twins with and without nocase at every length
+  // and offset, the bytes at the edges of the letter ranges against their bit-5 partners in every
+  // bank and lane, every other byte that is not a letter against its partner, then both kinds side
+  // by side in long streams with gaps and held credits
+  task automatic run_nocase();
+    lme_needle twins[$];
+    lme_needle partners[$];
+    int lengths[$];
+    int offsets[$];
+    byte_queue_t text;
+    int length;
+    longint folded;
+    scoreboard.caseless = 1;
+    for (int n = 1; n <= 64; n++)
+      lengths.push_back(n);
+    for (int n = 0; n < 8; n++)
+      offsets.push_back(n);
+    place_all(twin_needles(driver, random, lengths, twins));
+    place_all(boundary_needles(driver, random, partners));
+    place_all(partner_needles(driver, random, partners));
+    load_all(driver);
+    scoreboard.plan_from_here();
+    twin_traffic(lane, scoreboard, random, twins, offsets);
+    foreach (partners[n])
+      partner_traffic(lane, scoreboard, random, partners[n], n < NUM_BANKS ? offsets : '{n % 8, (n + 3) % 8}, n < NUM_BANKS);
+    drain(40000);
+    $display("%0d planned records checked, %0d matches only a caseless compare gives", scoreboard.plans_checked,
+             scoreboard.folded_matches);
+    check_counts();
+
+    reset_slice(6);
+    driver = new(NUM_BANKS);
+    folded = scoreboard.folded_matches;
+    mixed_needles(driver, random, 48);
+    load_all(driver);
+    $display("%0d needles placed, %0d of them case-insensitive", driver.needles.size(), count_caseless(driver));
+    credit_delay_max = 12;
+    for (int n = 0; n < 60; n++) begin
+      length = random.chance(10) ? 0 : random.range(1, random.chance(20) ? 600 : 150);
+      text = mixed_stream(driver, random, length, "abcdeABCDE@`[{ xyz");
+      lane.add_bytes(text, 1, random.chance(30));
+      if (random.chance(20))
+        lane.add_empty(random.range(1, 4));
+      if (n == 30)
+        gap_percent = 20;
+    end
+    driving = 1;
+    repeat (1500) @(posedge core_clk);
+    withhold = 1;
+    repeat (700) @(posedge core_clk);
+    withhold = 0;
+    drain(40000);
+    folded = scoreboard.folded_matches - folded;
+    $display("%0d matches only a caseless compare gives", folded);
+    if (folded < 40)
+      fail($sformatf("only %0d matches needed the caseless compare", folded));
+  endtask
+
+  typedef string string_queue_t[$];
+  string_queue_t names;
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
   // Watchdog
   initial begin
     #(period_ns * 200000.0);
@@ -847,21 +921,37 @@ module lme_slice_tb;
       repeat (5) @(posedge core_clk);
       run_loads();
     end else begin
-      reset_slice(6);
-      case (test)
-        "latency": run_latency();
-        "rate": run_rate(0);
-        "rate_alternating": run_rate(1);
-        "streams": run_streams();
-        "dashes": run_dashes();
-        "credits": run_credits();
-        "backpressure": run_backpressure();
-        "errors": run_errors();
-        "random": run_random();
-        "prefixes": run_prefixes();
-        "banks": run_banks();
-        default: fail($sformatf("no test named %s", test));
-      endcase
+      // Tests joined by "+" run one after another, each from a reset with a new needle set, so
+      // that the bench keeps within the sign-off limit of twelve runs
+      names = split_names(test);
+      foreach (names[i]) begin
+        if (i > 0) begin
+          drain(20000);
+          check_counts();
+          scoreboard.final_check();
+          reset_slice(6);
+          driver = new(NUM_BANKS);
+          gap_percent = 0;
+          credit_delay_max = 4;
+        end else begin
+          reset_slice(6);
+        end
+        case (names[i])
+          "latency": run_latency();
+          "rate": run_rate(0);
+          "rate_alternating": run_rate(1);
+          "streams": run_streams();
+          "dashes": run_dashes();
+          "credits": run_credits();
+          "backpressure": run_backpressure();
+          "errors": run_errors();
+          "random": run_random();
+          "prefixes": run_prefixes();
+          "banks": run_banks();
+          "nocase": run_nocase();
+          default: fail($sformatf("no test named %s", names[i]));
+        endcase
+      end
     end
     drain(20000);
     check_counts();
diff --git a/tb/lme_tb_pkg.sv b/tb/lme_tb_pkg.sv
index 0adaf12..2f10376 100644
--- a/tb/lme_tb_pkg.sv
+++ b/tb/lme_tb_pkg.sv
@@ -2,6 +2,7 @@
 package lme_tb_pkg;
 
   import lme_model::*;
+  import lme_pkg::desc_t;
 
   // Repeatable generator, the same in every simulator
   class lme_random;
@@ -168,6 +169,96 @@ package lme_tb_pkg;
 
   typedef logic [63:0] record_queue_t[$];
 
+  // A record that a stream of the case-insensitive tests was built to give, or not to give
+  typedef struct {
+    longint stream;
+    int id;
+    longint position;
+    bit present;
+  } planned_t;
+
+  function automatic bit is_upper(logic [7:0] value);
+    return value >= 8'h41 && value <= 8'h5a;
+  endfunction
+
+  function automatic bit is_letter(logic [7:0] value);
+    return is_upper(value) || (value >= 8'h61 && value <= 8'h7a);
+  endfunction
+
+  // Caseless compare: equal bytes, or an upper-case letter and the same letter in lower case
+  function automatic bit caseless_equal(logic [7:0] needle_byte, logic [7:0] stream_byte);
+    return needle_byte == stream_byte || (is_upper(needle_byte) && stream_byte == needle_byte + 8'h20) ||
+           (is_upper(stream_byte) && needle_byte == stream_byte + 8'h20);
+  endfunction
+
+  // Records of one whole stream by the interface document's matching rules, with the caseless
+  // compare for descriptors that have nocase set. It uses the model's tables and hash but not its
+  // compare, so that the case-insensitive tests hold the model to the specification as well.
+  // Returns the number of matches that an exact compare would not give.
+  function automatic int caseless_records(lme_tables tables, logic [7:0] bytes[$], lme_slice_model result);
+    int folded;
+    int prefix;
+    bit hit;
+    bit exact;
+    bit caseless;
+    longint start;
+    int length;
+    logic [7:0] head[$];
+    logic [7:0] needle_byte;
+    logic [8:0] index;
+    desc_t descriptor;
+    folded = 0;
+    for (int e = 0; e < bytes.size(); e++) begin
+      for (int b = 0; b < BUCKETS; b++) begin
+        prefix = tables.prefix_length(b);
+        if (e - prefix + 1 < 0)
+          continue;
+        hit = 1'b1;
+        for (int j = 0; j < prefix; j++)
+          if (!tables.mask[bytes[e - j]][8 * b + j])
+            hit = 1'b0;
+        if (!hit)
+          continue;
+        result.lookups++;
+        head.delete();
+        for (int j = prefix - 1; j >= 0; j--)
+          head.push_back(bytes[e - j]);
+        index = prefix_hash(head);
+        for (int slot = 0; slot < 2; slot++) begin
+          descriptor = tables.candidate[index][32*slot +: 32];
+          if (!descriptor.valid || int'(descriptor.bucket) != b)
+            continue;
+          if (int'(descriptor.bank) >= tables.num_banks ||
+              int'(descriptor.needle_word) + int'(descriptor.len_m1) / 8 > NEEDLE_WORDS - 1) begin
+            result.descriptor_errors++;
+            continue;
+          end
+          result.candidates++;
+          start = e - prefix + 1;
+          length = int'(descriptor.len_m1) + 1;
+          if (start + length > bytes.size())
+            continue;
+          exact = 1'b1;
+          caseless = 1'b1;
+          for (int i = 0; i < length; i++) begin
+            needle_byte = tables.needle_byte(descriptor.bank, descriptor.needle_word, i);
+            exact &= needle_byte == bytes[start + i];
+            caseless &= caseless_equal(needle_byte, bytes[start + i]);
+          end
+          if (descriptor.nocase ? caseless : exact) begin
+            result.records.push_back(match_record(descriptor.needle_id, start + length - 1));
+            result.match_records++;
+            if (!exact)
+              folded++;
+          end
+        end
+      end
+    end
+    result.records.push_back(end_record(bytes.size()));
+    result.end_records++;
+    return folded;
+  endfunction
+
   // Expected records of one slice, checked stream by stream in order
   class lme_checker;
     string name;
@@ -186,6 +277,14 @@ package lme_tb_pkg;
     longint match_records;
     longint descriptor_errors;
 
+    // Case-insensitive tests: expected records from the caseless compare, and planned records
+    bit caseless;
+    planned_t plans[$];
+    longint planned_streams;
+    longint plans_checked;
+    longint folded_matches;
+    int folded_last;
+
     function new(string name, int slice, lme_tables tables);
       this.name = name;
       this.slice = slice;
@@ -194,6 +293,10 @@ package lme_tb_pkg;
       records_seen = 0;
       streams_closed = 0;
       cut_early = 0;
+      caseless = 0;
+      planned_streams = 0;
+      plans_checked = 0;
+      folded_matches = 0;
       clear_counts();
     endfunction
 
@@ -263,6 +366,33 @@ package lme_tb_pkg;
     endfunction
 
     function lme_slice_model run(lme_stream_log log, longint cut, bit closed);
+      if (caseless && closed)
+        return run_caseless(log, cut);
+      return run_model(log, cut, closed);
+    endfunction
+
+    function lme_slice_model run_caseless(lme_stream_log log, longint cut);
+      lme_slice_model model;
+      logic [7:0] bytes[$];
+      longint sum;
+      int count;
+      model = new(tables);
+      sum = 0;
+      foreach (log.data[i]) begin
+        if (sum >= cut)
+          break;
+        count = keep_count(log.keep[i]);
+        sum += count;
+        if (count > 0)
+          model.beats++;
+        for (int n = 0; n < count; n++)
+          bytes.push_back(log.data[i][8*n +: 8]);
+      end
+      folded_last = caseless_records(tables, bytes, model);
+      return model;
+    endfunction
+
+    function lme_slice_model run_model(lme_stream_log log, longint cut, bit closed);
       lme_slice_model model;
       longint sum;
       model = new(tables);
@@ -306,10 +436,55 @@ package lme_tb_pkg;
       end
     endfunction
 
+    // Later streams of this checker are numbered for their plans from here
+    function void plan_from_here();
+      planned_streams = streams_closed + streams.size();
+    endfunction
+
+    function void plan(planned_t items[$]);
+      foreach (items[i]) begin
+        items[i].stream = planned_streams;
+        plans.push_back(items[i]);
+      end
+      planned_streams++;
+    endfunction
+
+    // The expected records must agree with what the stream was built to give
+    function void check_plans(lme_slice_model model);
+      bit present;
+      while (plans.size() > 0 && plans[0].stream <= streams_closed) begin
+        present = 0;
+        foreach (model.records[i])
+          if (model.records[i][61:0] == match_record(plans[0].id, plans[0].position))
+            present = 1;
+        if (plans[0].stream < streams_closed || present != plans[0].present)
+          fail($sformatf("stream %0d: bench: expected records %s match(id %0d, position %0d), built %s",
+                         plans[0].stream, present ? "hold" : "lack", plans[0].id, plans[0].position,
+                         plans[0].present ? "to match" : "not to match"));
+        plans_checked++;
+        void'(plans.pop_front());
+      end
+    endfunction
+
+    // The model must give the records of the caseless compare
+    function void check_model(lme_slice_model model, lme_slice_model reference);
+      int differ;
+      differ = -1;
+      for (int i = 0; i < model.records.size() || i < reference.records.size(); i++)
+        if (differ < 0 && (i >= model.records.size() || i >= reference.records.size() ||
+                           model.records[i] != reference.records[i]))
+          differ = i;
+      if (differ >= 0)
+        fail($sformatf("stream %0d: model: %0d records where the caseless compare gives %0d, first apart at record %0d (%s)",
+                       streams_closed, model.records.size(), reference.records.size(), differ,
+                       differ < reference.records.size() ? record_text(reference.records[differ]) : "none"));
+    endfunction
+
     function void record(logic [63:0] value, longint cycle);
       lme_stream_log log;
       lme_slice_model model;
       longint length;
+      longint cut;
       records_seen++;
       if (int'(value[63:62]) != slice)
         fail($sformatf("cycle %0d: %s routed to slice %0d", cycle, record_text(value), slice));
@@ -328,9 +503,11 @@ package lme_tb_pkg;
       log = streams.pop_front();
       if (!log.ended && !log.sealed && log.cut_allowed && streams.size() == 0)
         cut_early = 1;
+      cut = log.total;
       if (log.ended && length == log.total) begin
         model = run(log, log.total, 1);
       end else if (log.cut_allowed && length >= log.cut_min && length <= log.total && log.boundary(length)) begin
+        cut = length;
         model = run(log, length, 1);
       end else begin
         fail($sformatf("stream %0d: cycle %0d: %s, expected length %0d%s", streams_closed, cycle,
@@ -339,6 +516,11 @@ package lme_tb_pkg;
                        (log.ended ? "" : " after an end that was not sent")));
         model = run(log, log.total, 1);
       end
+      if (caseless) begin
+        folded_matches += folded_last;
+        check_plans(model);
+        check_model(run_model(log, cut, 1), model);
+      end
       compare(model, cycle);
       add_counts(model);
       received.delete();
@@ -379,6 +561,8 @@ package lme_tb_pkg;
                        streams.size(), streams[0].first_cycle, streams[0].total));
       if (received.size() > 0)
         fail($sformatf("%0d match records after the last end record", received.size()));
+      if (plans.size() > 0)
+        fail($sformatf("%0d planned records never checked, the first of stream %0d", plans.size(), plans[0].stream));
     endfunction
   endclass
 
@@ -839,4 +1023,323 @@ package lme_tb_pkg;
     return bytes;
   endfunction
 
+  // Case-insensitive needles
+
+  typedef enum int {OWN_CASE, SWAPPED_CASE, UPPER_CASE, LOWER_CASE, MIXED_CASE} case_pattern_t;
+
+  function automatic byte_queue_t letters_both_cases();
+    byte_queue_t bytes;
+    for (int i = 0; i < 26; i++) begin
+      bytes.push_back(8'h41 + 8'(i));
+      bytes.push_back(8'h61 + 8'(i));
+    end
+    return bytes;
+  endfunction
+
+  // Every byte value that is not a letter
+  function automatic byte_queue_t other_bytes();
+    byte_queue_t bytes;
+    for (int value = 0; value < 256; value++)
+      if (!is_letter(8'(value)))
+        bytes.push_back(8'(value));
+    return bytes;
+  endfunction
+
+  function automatic byte_queue_t take_bytes(lme_random random, byte_queue_t alphabet, int count);
+    byte_queue_t bytes;
+    for (int i = 0; i < count; i++)
+      bytes.push_back(alphabet[random.below(alphabet.size())]);
+    return bytes;
+  endfunction
+
+  function automatic logic [7:0] swap_case(logic [7:0] value);
+    return is_letter(value) ? value ^ 8'h20 : value;
+  endfunction
+
+  function automatic byte_queue_t recase(byte_queue_t bytes, case_pattern_t pattern, lme_random random);
+    byte_queue_t result;
+    foreach (bytes[i]) begin
+      case (pattern)
+        SWAPPED_CASE: result.push_back(swap_case(bytes[i]));
+        UPPER_CASE: result.push_back(is_letter(bytes[i]) && !is_upper(bytes[i]) ? bytes[i] - 8'h20 : bytes[i]);
+        LOWER_CASE: result.push_back(fold_byte(bytes[i]));
+        MIXED_CASE: result.push_back(random.chance(50) ? swap_case(bytes[i]) : bytes[i]);
+        default: result.push_back(bytes[i]);
+      endcase
+    end
+    return result;
+  endfunction
+
+  function automatic bit same_bytes(byte_queue_t first, byte_queue_t second);
+    if (first.size() != second.size())
+      return 0;
+    foreach (first[i])
+      if (first[i] != second[i])
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic planned_t planned(int id, longint position, bit present);
+    planned_t item;
+    item.stream = 0;
+    item.id = id;
+    item.position = position;
+    item.present = present;
+    return item;
+  endfunction
+
+  // One stream, and the records that it was built to give or not to give
+  function automatic void planned_stream(lme_lane lane, lme_checker scoreboard, byte_queue_t bytes, planned_t items[$]);
+    lane.add_bytes(bytes, 1);
+    scoreboard.plan(items);
+  endfunction
+
+  // Twins of each length: a case-insensitive needle (id 2n + 1) and an exact one (id 2n + 2) with
+  // the same text, in the two descriptors of one entry, in either order. Even pairs share a bank,
+  // so that the bank takes the two flags back to back, and odd pairs sit on both bank rows.
+  // Bucket b has a prefix of b + 1 letters, and needles over 8 bytes have prefixes of 2 to 8.
+  function automatic bit twin_needles(lme_driver driver, lme_random random, int lengths[$], ref lme_needle twins[$]);
+    byte_queue_t letters;
+    byte_queue_t others;
+    byte_queue_t head;
+    byte_queue_t text;
+    lme_needle caseless;
+    lme_needle exact;
+    bit placed;
+    int length;
+    int prefix;
+    int tries;
+    letters = letters_both_cases();
+    others = other_bytes();
+    placed = 1;
+    for (int b = 0; b < 8; b++)
+      driver.set_prefix(b, b + 1);
+    foreach (lengths[n]) begin
+      length = lengths[n];
+      prefix = length <= 8 ? length : 2 + length % 7;
+      tries = 0;
+      do begin
+        head = take_bytes(random, letters, prefix);
+        tries++;
+      end while (free_slots(driver, head) < 2 && tries < 200);
+      text = head;
+      while (text.size() < length)
+        text.push_back(random.chance(70) ? letters[random.below(letters.size())] : others[random.below(others.size())]);
+      caseless = new("", 2 * n + 1, prefix - 1, n % driver.num_banks);
+      caseless.text = text;
+      caseless.nocase = 1'b1;
+      exact = new("", 2 * n + 2, prefix - 1, n % 2 == 0 ? n % driver.num_banks : (n + driver.num_banks / 2) % driver.num_banks);
+      exact.text = text;
+      if (n % 4 < 2) begin
+        placed &= driver.place(caseless);
+        placed &= driver.place(exact);
+      end else begin
+        placed &= driver.place(exact);
+        placed &= driver.place(caseless);
+      end
+      twins.push_back(caseless);
+    end
+    return placed;
+  endfunction
+
+  // Each twin at each offset with every letter in the other case and in one more case pattern, and
+  // cut by its stream's end. The exact twin matches only where the pattern leaves the text as it is.
+  function automatic void twin_traffic(lme_lane lane, lme_checker scoreboard, lme_random random, lme_needle twins[$],
+                                       int offsets[$]);
+    byte_queue_t text;
+    byte_queue_t seen;
+    planned_t items[$];
+    case_pattern_t patterns[4];
+    int length;
+    patterns = '{OWN_CASE, UPPER_CASE, LOWER_CASE, MIXED_CASE};
+    foreach (twins[n]) begin
+      text = twins[n].text;
+      length = text.size();
+      foreach (offsets[o]) begin
+        for (int turn = 0; turn < 2; turn++) begin
+          seen = recase(text, turn == 0 ? SWAPPED_CASE : patterns[(n + o) % 4], random);
+          items.delete();
+          items.push_back(planned(twins[n].id, offsets[o] + length - 1, 1));
+          items.push_back(planned(twins[n].id + 1, offsets[o] + length - 1, same_bytes(seen, text)));
+          planned_stream(lane, scoreboard, chain(chain(quiet_bytes(random, offsets[o]), seen),
+                                              quiet_bytes(random, random.range(1, 9))), items);
+        end
+      end
+      items.delete();
+      if (length > 1)
+        planned_stream(lane, scoreboard, chain(quiet_bytes(random, offsets[n % offsets.size()]),
+                                            part(recase(text, SWAPPED_CASE, random), 0, length - 1)), items);
+    end
+  endfunction
+
+  // In every bank a case-insensitive needle (id 300 + bank) with the letters at both ends of each
+  // case range, the bytes next to those ranges, and the same eight values with bit 7 set
+  function automatic bit boundary_needles(lme_driver driver, lme_random random, ref lme_needle partners[$]);
+    byte_queue_t letters;
+    byte_queue_t head;
+    lme_needle needle;
+    bit placed;
+    int tries;
+    letters = letters_both_cases();
+    placed = 1;
+    driver.set_prefix(8, 2);
+    for (int bank = 0; bank < driver.num_banks; bank++) begin
+      tries = 0;
+      do begin
+        head = take_bytes(random, letters, 2);
+        tries++;
+      end while (free_slots(driver, head) < 1 && tries < 200);
+      needle = new("AZaz@`[{", 300 + bank, 8, bank);
+      for (int i = 0; i < 8; i++)
+        needle.text.push_back(needle.text[i] | 8'h80);
+      needle.text = chain(head, needle.text);
+      needle.nocase = 1'b1;
+      placed &= driver.place(needle);
+      partners.push_back(needle);
+    end
+    return placed;
+  endfunction
+
+  // With every letter in the other case the needle matches. Each byte that is not a letter, met by
+  // the byte that differs from it only in bit 5, stops the match. With bit flips, tail byte k met
+  // with bit k flipped stops it too, for every bit but 5.
+  function automatic void partner_traffic(lme_lane lane, lme_checker scoreboard, lme_random random, lme_needle needle,
+                                          int offsets[$], bit bit_flips = 0);
+    byte_queue_t text;
+    byte_queue_t seen;
+    planned_t items[$];
+    int length;
+    text = needle.text;
+    length = text.size();
+    foreach (offsets[o]) begin
+      seen = recase(text, offsets[o] % 2 == 0 ? SWAPPED_CASE : MIXED_CASE, random);
+      items.delete();
+      items.push_back(planned(needle.id, offsets[o] + length - 1, 1));
+      planned_stream(lane, scoreboard, chain(chain(quiet_bytes(random, offsets[o]), seen), quiet_bytes(random, 3)), items);
+      for (int i = 0; i < length; i++) begin
+        if (is_letter(text[i]))
+          continue;
+        seen = recase(text, SWAPPED_CASE, random);
+        seen[i] = text[i] ^ 8'h20;
+        items.delete();
+        items.push_back(planned(needle.id, offsets[o] + length - 1, 0));
+        planned_stream(lane, scoreboard, chain(chain(quiet_bytes(random, offsets[o]), seen), quiet_bytes(random, 3)),
+                       items);
+      end
+      for (int k = 0; k < 8 && bit_flips; k++) begin
+        if (k == 5)
+          continue;
+        seen = text;
+        seen[2 + k] ^= 8'(1 << k);
+        items.delete();
+        items.push_back(planned(needle.id, offsets[o] + length - 1, 0));
+        planned_stream(lane, scoreboard, chain(chain(quiet_bytes(random, offsets[o]), seen), quiet_bytes(random, 3)),
+                       items);
+      end
+    end
+  endfunction
+
+  // Every byte that is not a letter, in the tails of case-insensitive needles (ids 320 + n) behind
+  // a two-letter prefix
+  function automatic bit partner_needles(lme_driver driver, lme_random random, ref lme_needle partners[$]);
+    byte_queue_t letters;
+    byte_queue_t others;
+    byte_queue_t head;
+    lme_needle needle;
+    bit placed;
+    int tries;
+    int pick;
+    int n;
+    letters = letters_both_cases();
+    others = other_bytes();
+    placed = 1;
+    driver.set_prefix(8, 2);
+    n = 0;
+    while (others.size() > 0) begin
+      tries = 0;
+      do begin
+        head = take_bytes(random, letters, 2);
+        tries++;
+      end while (free_slots(driver, head) < 1 && tries < 200);
+      needle = new("", 320 + n, 8, n % driver.num_banks);
+      needle.text = head;
+      while (needle.text.size() < 16 && others.size() > 0) begin
+        pick = random.below(others.size());
+        needle.text.push_back(others[pick]);
+        others.delete(pick);
+      end
+      needle.nocase = 1'b1;
+      placed &= driver.place(needle);
+      partners.push_back(needle);
+      n++;
+    end
+    return placed;
+  endfunction
+
+  function automatic int count_caseless(lme_driver driver);
+    int count;
+    count = 0;
+    foreach (driver.needles[n])
+      count += int'(driver.needles[n].nocase);
+    return count;
+  endfunction
+
+  // Case-insensitive and exact needles over one small alphabet, a quarter of them twins of
+  // another with the other flag
+  function automatic void mixed_needles(lme_driver driver, lme_random random, int count);
+    lme_needle needle;
+    lme_needle twin;
+    string alphabet;
+    int length;
+    int bucket;
+    int tries;
+    alphabet = "abcdeABCDE@`[{ ";
+    for (int b = 0; b < BUCKETS; b++)
+      driver.set_prefix(b, (b % 8) + 1);
+    tries = 0;
+    while (driver.needles.size() < count && tries < 20 * count) begin
+      tries++;
+      if (driver.needles.size() > 0 && random.chance(25)) begin
+        twin = driver.needles[random.below(driver.needles.size())];
+        needle = new("", driver.needles.size() + 1, twin.bucket, random.below(driver.num_banks));
+        needle.text = twin.text;
+        needle.nocase = !twin.nocase;
+      end else begin
+        bucket = random.below(BUCKETS);
+        length = random.chance(70) ? random.range(driver.prefix[bucket], 16) : random.range(driver.prefix[bucket], 64);
+        needle = new("", driver.needles.size() + 1, bucket, random.below(driver.num_banks));
+        for (int i = 0; i < length; i++)
+          needle.text.push_back(alphabet[random.below(alphabet.len())]);
+        needle.nocase = random.chance(50);
+      end
+      void'(driver.place(needle));
+    end
+  endfunction
+
+  // Stream bytes with the driver's needles planted in random case patterns, a few of them with
+  // one byte that is not a letter met by its bit-5 partner
+  function automatic byte_queue_t mixed_stream(lme_driver driver, lme_random random, int count, string alphabet);
+    byte_queue_t bytes;
+    byte_queue_t seen;
+    lme_needle needle;
+    int pick;
+    while (bytes.size() < count) begin
+      if (driver.needles.size() > 0 && random.chance(8)) begin
+        needle = driver.needles[random.below(driver.needles.size())];
+        seen = recase(needle.text, case_pattern_t'(random.below(5)), random);
+        if (random.chance(15)) begin
+          pick = random.below(seen.size());
+          if (!is_letter(seen[pick]))
+            seen[pick] ^= 8'h20;
+        end
+        bytes = chain(bytes, seen);
+      end else begin
+        bytes.push_back(alphabet[random.below(alphabet.len())]);
+      end
+    end
+    while (bytes.size() > count)
+      void'(bytes.pop_back());
+    return bytes;
+  endfunction
+
 endpackage
diff --git a/tb/monviso_lme_tb.sv b/tb/monviso_lme_tb.sv
index 4e76723..b2ca679 100644
--- a/tb/monviso_lme_tb.sv
+++ b/tb/monviso_lme_tb.sv
@@ -1662,6 +1662,65 @@ module monviso_lme_tb;
     ready_percent = 100;
   endtask
 
+  // Case-insensitive needles in all four slices: twins with and without nocase, the bytes at the
+  // edges of the letter ranges against their bit-5 partners in every bank and lane, every other
+  // byte that is not a letter against its partner, then all of them in random case patterns side
+  // by side with gaps and m_axis backpressure
+  task automatic run_nocase();
+    lme_needle twins[$];
+    lme_needle partners[$];
+    int lengths[$];
+    int offsets[$];
+    int length;
+    longint folded;
+    lengths = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 24, 31, 33, 48, 63, 64};
+    for (int n = 0; n < 8; n++)
+      offsets.push_back(n);
+    place_all(twin_needles(driver, random, lengths, twins));
+    place_all(boundary_needles(driver, random, partners));
+    place_all(partner_needles(driver, random, partners));
+    load_tables(driver);
+    set_enables(4'hf);
+    for (int k = 0; k < SLICES; k++) begin
+      scoreboard[k].caseless = 1;
+      scoreboard[k].plan_from_here();
+      twin_traffic(lanes[k], scoreboard[k], random, twins, offsets);
+      foreach (partners[n])
+        partner_traffic(lanes[k], scoreboard[k], random, partners[n],
+                        n < num_banks ? offsets : '{(n + k) % 8, (n + k + 4) % 8}, n < num_banks);
+    end
+    gap_percent = 10;
+    ready_percent = 70;
+    drain(60000);
+
+    folded = 0;
+    for (int k = 0; k < SLICES; k++) begin
+      folded += scoreboard[k].folded_matches;
+      $display("slice %0d: %0d planned records checked, %0d matches only a caseless compare gives", k,
+               scoreboard[k].plans_checked, scoreboard[k].folded_matches);
+      for (int n = 0; n < 15; n++) begin
+        length = random.chance(10) ? 0 : random.range(1, random.chance(20) ? 500 : 150);
+        lanes[k].add_bytes(mixed_stream(driver, random, length, "abcdeABCDE@`[{ xyz"), 1, random.chance(30));
+        if (random.chance(20))
+          lanes[k].add_empty(random.range(1, 6));
+      end
+    end
+    streaming = 1;
+    for (int phase = 0; phase < 3; phase++) begin
+      ready_percent = phase == 0 ? 100 : (phase == 1 ? 40 : 0);
+      repeat (500) @(posedge core_clk);
+    end
+    ready_percent = 80;
+    drain(40000);
+    ready_percent = 100;
+    gap_percent = 0;
+    for (int k = 0; k < SLICES; k++)
+      folded -= scoreboard[k].folded_matches;
+    $display("%0d matches side by side only a caseless compare gives", -folded);
+    if (-folded < 40)
+      fail($sformatf("only %0d matches side by side needed the caseless compare", -folded));
+  endtask
+
   // Watchdog
   initial begin
     #(period_ns * 600000.0);
@@ -1700,6 +1759,7 @@ module monviso_lme_tb;
       "crossings": run_crossings();
       "random": run_random();
       "banks": run_banks();
+      "nocase": run_nocase();
       default: fail($sformatf("no test named %s", test));
     endcase
     finish_checks("at the end");
