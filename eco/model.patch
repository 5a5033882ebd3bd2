--- a/tb/lap_model.sv
+++ b/tb/lap_model.sv
@@ -41,7 +41,10 @@
     return {1'b1, tag, 12'h000, 12'h000, 12'h000, a, 3'd0};
   endfunction
 
-  function automatic logic [63:0] apt_update(logic [63:0] w, logic [14:0] tag, logic [44:0] a);
+  // A confident entry, valid with a confidence above 0 and at least the threshold, is not
+  // replaced on a tag miss but loses one confidence.
+  function automatic logic [63:0] apt_update(logic [63:0] w, logic [14:0] tag, logic [44:0] a,
+                                             logic [2:0] threshold);
     if (w[63] && w[62:48] == tag) begin
       if (w[47:3] == a)
         return {w[63:3], (w[2:0] == 3'd7) ? 3'd7 : w[2:0] + 3'd1};
@@ -49,6 +52,8 @@
         return {w[63:3], w[2:0] - 3'd1};
       return {1'b1, tag, a, 3'd0};
     end
+    if (w[63] && w[2:0] != 3'd0 && w[2:0] >= threshold)
+      return {w[63:3], w[2:0] - 3'd1};
     return {1'b1, tag, a, 3'd0};
   endfunction
 
@@ -158,7 +163,7 @@
     logic [14:0] tag;
     logic [6:0]  lq;
     logic [1:0]  state;
-    logic [1:0]  pending;
+    logic [1:0]  pending;       // 2: input1 pending, also after the read until applied
     logic [44:0] input0;
     logic [44:0] input1;
     logic [63:0] word;
@@ -691,7 +696,7 @@
                    (queue_count[b] == 2 || queue[b][0].age >= 4'd8)) begin
         bank_op[b] = 1;
         bank_row[b] = queue[b][0].row;
-        bank_data[b] = queue[b][0].word;
+        bank_data[b] = written_word(b);
         bank_queue_write[b] = 1'b1;
         for (int k = 0; k < LANES; k++)
           if (lane_requests(k, b))
@@ -713,7 +718,7 @@
       end else if (queue_count[b] > 0 && queue[b][0].state == 2'(HOLDING)) begin
         bank_op[b] = 1;
         bank_row[b] = queue[b][0].row;
-        bank_data[b] = queue[b][0].word;
+        bank_data[b] = written_word(b);
         bank_queue_write[b] = 1'b1;
       end else begin
         for (int j = 0; j < 2; j++)
@@ -969,7 +974,10 @@
             match = j;
         if (match >= 0 && queue[b][match].tag == cand_tag) begin
           if (queue[b][match].state == 2'(HOLDING)) begin
-            n_queue[match].word = apply_input(b, queue[b][match].word, cand_tag, cand_input);
+            if (queue[b][match].pending == 2'd2)
+              n_queue[match].word = apply_input(b, queue[b][match].word, cand_tag, queue[b][match].input1);
+            n_queue[match].input1 = cand_input;
+            n_queue[match].pending = 2'd2;
             n_queue[match].lq = cand_lq;
           end else if (queue[b][match].pending < 2'd2) begin
             n_queue[match].input1 = cand_input;
@@ -988,16 +996,15 @@
       end
 
       // read completion, reads at this edge and ages
+      // A second input stays held after the read and is applied when the entry is written or
+      // the next input merges, so that the APT rule sees the threshold of that edge.
       for (int j = 0; j < 2; j++)
         if (j < n_count) begin
           if (queue[b][j].state == 2'(READING)) begin
-            logic [63:0] w;
-            w = apply_input(b, queue[b][j].read_data, queue[b][j].tag, n_queue[j].input0);
-            if (n_queue[j].pending == 2'd2)
-              w = apply_input(b, w, queue[b][j].tag, n_queue[j].input1);
-            n_queue[j].word = w;
+            n_queue[j].word = apply_input(b, queue[b][j].read_data, queue[b][j].tag, n_queue[j].input0);
             n_queue[j].state = 2'(HOLDING);
-            n_queue[j].pending = 2'd0;
+            if (n_queue[j].pending != 2'd2)
+              n_queue[j].pending = 2'd0;
           end
           if (entry_read[b][j]) begin
             n_queue[j].state = 2'(READING);
@@ -1245,7 +1252,14 @@
   function automatic logic [63:0] apply_input(int b, logic [63:0] w, logic [14:0] tag, logic [44:0] a);
     if (b < 8)
       return lht_update(w, tag[11:0], a[11:0]);
-    return apt_update(w, tag, a);
+    return apt_update(w, tag, a, apt_threshold_copy);
+  endfunction
+
+  // The oldest entry's word with its held input applied, as it is written.
+  function automatic logic [63:0] written_word(int b);
+    if (queue[b][0].pending == 2'd2)
+      return apply_input(b, queue[b][0].word, queue[b][0].tag, queue[b][0].input1);
+    return queue[b][0].word;
   endfunction
 
 endmodule
