diff --git a/model/lme_model.sv b/model/lme_model.sv
index f1cd359..a155649 100644
--- a/model/lme_model.sv
+++ b/model/lme_model.sv
@@ -323,6 +323,7 @@ package lme_model;
     int bank;
     int word;
     int id;
+    bit nocase;
   } candidate_t;
 
   // Records of one slice for the shards that it takes, in the documents' order
@@ -402,17 +403,28 @@ package lme_model;
           found.bank = descriptor.bank;
           found.word = descriptor.needle_word;
           found.id = descriptor.needle_id;
+          found.nocase = descriptor.nocase;
           pending.push_back(found);
         end
       end
     endfunction
 
+    // A nocase candidate compares both bytes folded to lower case
     function bit verify(candidate_t found);
+      logic [7:0] stream_value;
+      logic [7:0] needle_value;
       if (found.start + found.length > length)
         return 0;
-      for (int i = 0; i < found.length; i++)
-        if (stream_byte(found.start + i) != tables.needle_byte(found.bank, found.word, i))
+      for (int i = 0; i < found.length; i++) begin
+        stream_value = stream_byte(found.start + i);
+        needle_value = tables.needle_byte(found.bank, found.word, i);
+        if (found.nocase) begin
+          stream_value = fold_byte(stream_value);
+          needle_value = fold_byte(needle_value);
+        end
+        if (stream_value != needle_value)
           return 0;
+      end
       return 1;
     endfunction
 
diff --git a/rtl/verify_compare.sv b/rtl/verify_compare.sv
index df2c34d..5429fa7 100644
--- a/rtl/verify_compare.sv
+++ b/rtl/verify_compare.sv
@@ -1,4 +1,7 @@
-// Masked eight-byte compare of a verify bank, one word pair a cycle
+// Masked eight-byte compare of a verify bank, one word pair a cycle. With the descriptor's nocase
+// flag set, bit 5 of a byte is left out of the compare wherever the stream byte is an ASCII letter,
+// so each letter equals its other case and no other byte folds. The letter test reads the stream
+// word alone, which comes from the history macro well before the aligned needle is ready.
 module verify_compare (
   input  logic        core_clk,
   input  logic [7:0]  issue_mask,
@@ -11,23 +14,50 @@ module verify_compare (
   // Mask and flag of the word read this cycle, beside the data that the macros return next cycle
   logic [7:0] mask;
 
-  // The nocase flag is registered here and read by nothing in the frozen design. It is kept so
-  // that the later case-insensitive change can fold letters in this module alone.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // The netlist check of the nocase path finds this register by its name, so it is kept.
   (* keep *) logic nocase;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge core_clk) begin
     mask <= issue_mask;
     nocase <= issue_nocase;
   end
 
-  // Byte compare
+  // Letter test on the stream
+  logic [63:0] stream_lower;
+  logic [7:0] stream_letter;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      stream_lower[8*i +: 8] = stream[8*i +: 8] | 8'h20;
+      stream_letter[i] = stream_lower[8*i +: 8] >= 8'h61 && stream_lower[8*i +: 8] <= 8'h7a;
+    end
+  end
+
+  // Needle values of bit 5 that match, where a letter of the stream takes both
+  logic [7:0] fold;
+  logic [7:0] bit5_one_matches;
+  logic [7:0] bit5_zero_matches;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      fold[i] = nocase && stream_letter[i];
+      bit5_one_matches[i] = stream[8*i + 5] || fold[i];
+      bit5_zero_matches[i] = !stream[8*i + 5] || fold[i];
+    end
+  end
+
+  // Byte compare. Needle bit 5 selects between values taken from the stream, so that the
+  // needle still passes a single gate ahead of the reduction, as in the exact compare.
+  logic [63:0] difference;
+  logic [7:0] bit5_equal;
   logic [7:0] byte_equal;
 
   always_comb begin
-    for (int i = 0; i < 8; i++)
-      byte_equal[i] = !mask[i] || (needle[8*i +: 8] == stream[8*i +: 8]);
+    difference = needle ^ stream;
+    for (int i = 0; i < 8; i++) begin
+      bit5_equal[i] = needle[8*i + 5] ? bit5_one_matches[i] : bit5_zero_matches[i];
+      byte_equal[i] = !mask[i] || ((difference[8*i +: 8] & 8'hdf) == 8'h00 && bit5_equal[i]);
+    end
   end
 
   assign equal = &byte_equal;
