--- a/tb/lepus_lap_tb.sv
+++ b/tb/lepus_lap_tb.sv
@@ -1053,6 +1053,19 @@
     endtask
 
 
+    // An invalidate walk, so that no confident APT entry of an earlier case keeps its row.
+    static task clear_tables();
+      logic [31:0] value;
+      int          reads;
+      axi_write(12'h008, 32'h1);
+      reads = 0;
+      do begin
+        axi_read(12'h008, value);
+        reads++;
+      end while (value[0] && reads < 100);
+      expect_true(!value[0], "INVALIDATE busy never cleared");
+    endtask
+
     static task wait_walk();
       int limit;
       limit = 0;
@@ -1158,6 +1171,12 @@
       return {16'h0000, $urandom} & 48'h0000_FFFF_FFFC | 48'h0000_4000_0000;
     endfunction
 
+    // PC bits 43:42 and 1:0 enter the context at bits 11:8, so they give a constant-address
+    // load one of 16 rows of its APT bank. Its LHT and APT banks stay as they are.
+    static function logic [47:0] apt_row_pc(logic [47:0] pc, int row);
+      return pc | {4'h0, 2'(row >> 2), 40'd0, 2'(row)};
+    endfunction
+
     static task steady_history();
       for (int i = 0; i < 16; i++) begin
         branch(STEADY_TARGET, i);
@@ -1565,8 +1584,9 @@
       expect_true(count_after - count_before == 1, $sformatf("LHT bank conflict counted %0d drops, expected 1", count_after - count_before));
 
       // two rows of one APT bank: constant-address loads share the APT bank,
-      // and PC bits 1:0 give them different rows
-      pc_d = pc_in_lht_bank(1);
+      // and PC bits 1:0 give them different rows, apart from the first load's
+      // confident entry too
+      pc_d = pc_in_lht_bank(1) | 48'h2;
       do
         pc_e = pc_in_lht_bank(2) | 48'h1;
       while (lht_bank_of(pc_e, STEADY_HISTORY) != 3'd2);
@@ -1802,7 +1822,8 @@
       loop_running = 1'b0;
       idle(30);
       loop_clear();
-      void'(loop_add(0, random_pc(), 45'h0_0555_0000, 1, 45'd0, 1, 0, 0, 6));
+      // PC bit 0 keeps this load off the APT row of the first one
+      void'(loop_add(0, random_pc() | 48'h1, 45'h0_0555_0000, 1, 45'd0, 1, 0, 0, 6));
       loop_running = 1'b1;
       idle(10);
       read_counter(LANE_DROPS, count_before);
@@ -2173,8 +2194,11 @@
       drain();
 
       // single allocation and single AGU check after idle cycles
+      // Constant-address loads on the steady history share one APT row unless PC bits 1:0
+      // differ, and the first load's confident entry keeps that row, so each of the cases
+      // below takes a row of its own.
       loop_clear();
-      x = loop_add(0, random_pc(), 45'h0_0ccc_0000, 1, 45'd0, 24, 0, 12, 14);
+      x = loop_add(0, random_pc() | 48'h1, 45'h0_0ccc_0000, 1, 45'd0, 24, 0, 12, 14);
       loop_running = 1'b1;
       idle(24 * 9);
       loop_running = 1'b0;
@@ -2190,7 +2214,7 @@
                   "single AGU check after idle cycles not forwarded at edge 2");
 
       // two constant-address loads in one loop, a branch between them
-      pc = random_pc();
+      pc = random_pc() | 48'h2;
       p = 0;
       q = 0;
       for (int occurrence = 0; occurrence < 12; occurrence++) begin
@@ -2217,7 +2241,7 @@
 
       // a branch in the cycle after an allocation leaves its APT index unchanged
       loop_clear();
-      x = loop_add(2, random_pc(), 45'h0_0fff_0000, 1, 45'd0, 24, 0);
+      x = loop_add(2, random_pc() | 48'h3, 45'h0_0fff_0000, 1, 45'd0, 24, 0);
       loop_running = 1'b1;
       idle(24 * 9);
       loop_running = 1'b0;
@@ -2239,6 +2263,9 @@
       idle(30);
       expect_true(was_probed(serial), "flush of zero loads killed a load");
       drain();
+
+      // the late change's cases of the APT rule
+      test_apt_keep();
     endtask
 
     // OPEN CASES
@@ -2343,9 +2370,10 @@
       startup();
       steady_history();
 
-      // a load at LQ index 67 whose context has bit 14 set, on each port
+      // a load at LQ index 67 whose context has bit 14 set, on each port, each
+      // on an APT row of its own
       for (int port = 0; port < 4; port++) begin
-        pc = random_pc() | 48'h4000_0000_0000;
+        pc = random_pc() | 48'h4000_0000_0000 | 48'(port);
         load_context = context_hash(STEADY_HISTORY, pc);
         expect_true(load_context[14], "context bit 14 of the LQ 67 load is clear");
         for (int occurrence = 0; occurrence < 12; occurrence++) begin
@@ -2362,11 +2390,12 @@
       // two LHT bank 2 loads trained a few cycles apart, so that an update
       // arrives as the other load's entry leaves the queue; they are
       // allocated in separate cycles, since their lookups meet at the bank,
-      // and PC bits 1:0 keep their APT entries apart
+      // and the sixteen loads take sixteen APT rows on clear tables
+      clear_tables();
       for (int spacing = 1; spacing <= 8; spacing++) begin
-        pc = pc_in_lht_bank(2);
+        pc = apt_row_pc(pc_in_lht_bank(2), 2 * spacing - 2);
         do
-          pc_other = random_pc() | 48'h2;
+          pc_other = apt_row_pc(random_pc(), 2 * spacing - 1);
         while (lht_bank_of(pc_other, STEADY_HISTORY) != 3'd2 ||
                lht_row_of(pc_other, STEADY_HISTORY) == lht_row_of(pc, STEADY_HISTORY));
         for (int occurrence = 0; occurrence < 10; occurrence++) begin
@@ -2393,7 +2422,7 @@
       end
       idle(4);
       for (int phase = 0; phase < 2; phase++) begin
-        pc = random_pc();
+        pc = random_pc() | 48'(phase);
         expect_true(apt_bank_of(pc, model.history, 12'd0, 12'd0, 12'd0) == 4'd9,
                     "constant-address load not in APT bank 9");
         for (int round = 0; round < 3; round++) begin
@@ -2415,14 +2444,16 @@
 
       // A flush kills the only entry of an LHT bank's queue at the edge at which an update of
       // another row enters it. The new entry must read its own row, which holds the confident
-      // entry of its load, and not the row of the killed one.
+      // entry of its load, and not the row of the killed one. The eight loads take eight APT
+      // rows on clear tables.
+      clear_tables();
       restore_steady(rename_tail);
       idle(2);
       for (int bank = 0; bank < 8; bank++) begin
         logic [6:0] lq_kept;
         logic [6:0] lq_killed;
 
-        pc = pc_in_lht_bank(bank);
+        pc = apt_row_pc(pc_in_lht_bank(bank), bank);
         do
           pc_other = random_pc();
         while (lht_bank_of(pc_other, STEADY_HISTORY) != 3'(bank) ||
@@ -2526,6 +2557,357 @@
       idle(2);
     endtask
 
+    // LATE CHANGE: APT REPLACEMENT
+    // Two constant-address loads, the resident and the other, read one APT row with their own
+    // tags. Their addresses differ above bit 14 only, so the LHT deltas stay 0 and every lookup
+    // of either load reads that row. A training is presented on the LQ index of an earlier
+    // lookup, whose in-flight record names the row.
+    static task apt_lookup(logic [47:0] pc, logic [44:0] addr, output bit probed, output logic [6:0] lq);
+      int serial;
+      serial = alloc_load(0, pc, addr, 12, 0);
+      lq = last_alloc_lq;
+      idle(30);
+      probed = was_probed(serial) && lsu_probe_addr[lq] == addr;
+    endtask
+
+    static task apt_train(logic [6:0] lq, logic [47:0] pc, logic [44:0] addr);
+      train_now(0, lq, pc, addr);
+      idle(8);
+    endtask
+
+    // Two trainings in consecutive cycles, which must merge into one queue entry.
+    static task apt_train_merged(logic [6:0] lq, logic [47:0] pc, logic [44:0] first, logic [44:0] second,
+                                 int threshold);
+      logic [15:0] load_context;
+      logic [11:0] index;
+      bit          merged;
+      load_context = context_hash(STEADY_HISTORY, pc);
+      index = apt_index(12'd0, 12'd0, 12'd0, load_context);
+      train_now(0, lq, pc, first);
+      tick();
+      train_now(0, lq, pc, second);
+      merged = 1'b0;
+      for (int c = 0; c < 10; c++) begin
+        tick();
+        if (model.queue_count[8 + int'(index[3:0])] == 1 && model.queue[8 + int'(index[3:0])][0].pending == 2'd2)
+          merged = 1'b1;
+      end
+      expect_true(merged, $sformatf("APT rule, threshold %0d: the two trainings did not merge", threshold));
+    endtask
+
+    // Two merged pairs on two rows of one APT bank, the second pair two cycles after the first,
+    // so that both queue slots hold an entry at once and each slot applies a second input.
+    static task apt_train_two_rows(logic [6:0] lq [2], logic [47:0] pc [2], logic [44:0] addr [2],
+                                   logic [63:0] history, string what);
+      logic [11:0] index [2];
+      bit   [1:0]  merged;
+      bit          both;
+      int          model_bank;
+      for (int r = 0; r < 2; r++)
+        index[r] = apt_index(12'd0, 12'd0, 12'd0, context_hash(history, pc[r]));
+      model_bank = 8 + int'(index[0][3:0]);
+      for (int r = 0; r < 2; r++) begin
+        train_now(0, lq[r], pc[r], addr[r]);
+        tick();
+        train_now(0, lq[r], pc[r], addr[r]);
+        tick();
+      end
+      merged = 2'b00;
+      both = 1'b0;
+      for (int c = 0; c < 12; c++) begin
+        tick();
+        for (int j = 0; j < int'(model.queue_count[model_bank]); j++)
+          for (int r = 0; r < 2; r++)
+            if (model.queue[model_bank][j].row == index[r][11:4] && model.queue[model_bank][j].pending == 2'd2)
+              merged[r] = 1'b1;
+        if (model.queue_count[model_bank] == 2)
+          both = 1'b1;
+      end
+      expect_true(merged == 2'b11 && both,
+                  $sformatf("APT rule, %s: the pairs did not merge in both queue slots", what));
+    endtask
+
+    // The row holds the load's entry at exactly this confidence: a lookup probes with the APT
+    // threshold at the confidence and not at one above. The model's row must hold it too.
+    static task expect_apt_entry(logic [47:0] pc, logic [44:0] addr, int confidence, int threshold,
+                                 string what, output logic [6:0] lq, input logic [63:0] history = STEADY_HISTORY);
+      bit          probed;
+      logic [15:0] load_context;
+      logic [11:0] index;
+      logic [63:0] entry;
+      load_context = context_hash(history, pc);
+      index = apt_index(12'd0, 12'd0, 12'd0, load_context);
+      entry = {1'b1, apt_tag(pc[41:2], load_context), addr, 3'(confidence)};
+      expect_true(model.table_word[8 + int'(index[3:0])][index[11:4]] == entry,
+                  $sformatf("APT rule, threshold %0d: %s: the model holds %h, expected %h", threshold, what,
+                            model.table_word[8 + int'(index[3:0])][index[11:4]], entry));
+      for (int level = confidence; level <= confidence + 1 && level <= 7; level++) begin
+        axi_write(12'h004, {21'd0, 3'(level), 8'h03});
+        apt_lookup(pc, addr, probed, lq);
+        expect_true(probed == (level == confidence),
+                    $sformatf("APT rule, threshold %0d: %s: expected confidence %0d, a lookup at threshold %0d %s",
+                              threshold, what, confidence, level, probed ? "probed" : "did not probe"));
+      end
+      axi_write(12'h004, {21'd0, 3'(threshold), 8'h03});
+    endtask
+
+    static task test_apt_keep();
+      int          thresholds [4];
+      logic [47:0] pc_resident;
+      logic [47:0] pc_other;
+      logic [44:0] address_resident;
+      logic [44:0] address_first;
+      logic [44:0] address_second;
+      logic [15:0] context_resident;
+      logic [15:0] context_other;
+      logic [6:0]  lq_resident;
+      logic [6:0]  lq_other;
+      bit          probed;
+      bit          held;
+      bit          changed;
+      int          model_bank;     // the row's bank in the model, APT banks from 8
+      int          threshold;
+      int          lowest_kept;
+      int          start;
+
+      startup();
+      steady_history();
+      thresholds = '{2, 0, 1, 7};
+      address_resident = 45'h0_0321_0000;
+      address_first = 45'h0_0654_0000;
+      address_second = 45'h0_0987_0000;
+
+      // one APT row, two tags, two LHT rows
+      pc_resident = random_pc();
+      context_resident = context_hash(STEADY_HISTORY, pc_resident);
+      do begin
+        pc_other = random_pc();
+        context_other = context_hash(STEADY_HISTORY, pc_other);
+      end while (apt_tag(pc_other[41:2], context_other) == apt_tag(pc_resident[41:2], context_resident) ||
+                 lht_index(pc_other[41:2], context_other) == lht_index(pc_resident[41:2], context_resident));
+      model_bank = 8 + int'(apt_bank_of(pc_resident, STEADY_HISTORY, 12'd0, 12'd0, 12'd0));
+
+      foreach (thresholds[t]) begin
+        threshold = thresholds[t];
+        lowest_kept = (threshold == 0) ? 1 : threshold;
+        start = (lowest_kept < 7) ? lowest_kept + 1 : 7;
+        clear_tables();
+        axi_write(12'h004, {21'd0, 3'(threshold), 8'h03});
+
+        // four trainings of each load make its LHT entry confident and leave the APT row empty
+        for (int k = 0; k < 4; k++) begin
+          void'(alloc_load(0, pc_resident, address_resident, 12, 14));
+          idle(30);
+          void'(alloc_load(0, pc_other, address_first, 12, 14));
+          idle(30);
+        end
+
+        // the resident rises to one above the lowest confidence that is kept
+        apt_lookup(pc_resident, address_resident, probed, lq_resident);
+        expect_true(!probed, $sformatf("APT rule, threshold %0d: probed from an empty row", threshold));
+        for (int k = 0; k <= start; k++)
+          apt_train(lq_resident, pc_resident, address_resident);
+        expect_apt_entry(pc_resident, address_resident, start, threshold, "resident trained", lq_resident);
+
+        // a foreign training whose queue entry a flush kills does not write the row, and one
+        // flushed after its write has written it
+        for (int delay = 2; delay <= 3; delay++) begin
+          apt_lookup(pc_other, address_first, probed, lq_other);
+          expect_true(!probed, $sformatf("APT rule, threshold %0d: the other load probed on the resident's row",
+                                         threshold));
+          train_now(0, lq_other, pc_other, address_first);
+          idle(delay);
+          flush(lq_other, 15, STEADY_TARGET);
+          tick();
+          expect_true(model.queue_count[model_bank] == 1,
+                      $sformatf("APT rule, threshold %0d: the flushed training has no queue entry", threshold));
+          idle(12);
+        end
+        expect_apt_entry(pc_resident, address_resident, start, threshold, "foreign trainings killed by a flush",
+                         lq_resident);
+        apt_lookup(pc_other, address_first, probed, lq_other);
+        train_now(0, lq_other, pc_other, address_first);
+        idle(10);
+        flush(lq_other, 15, STEADY_TARGET);
+        idle(12);
+        expect_apt_entry(pc_resident, address_resident, start - 1, threshold, "foreign training flushed after its write",
+                         lq_resident);
+        apt_train(lq_resident, pc_resident, address_resident);
+
+        // two loads in turn: the resident loses one confidence and wins it back
+        apt_lookup(pc_other, address_first, probed, lq_other);
+        for (int k = 0; k < 3; k++) begin
+          apt_train(lq_other, pc_other, address_first);
+          apt_train(lq_resident, pc_resident, address_resident);
+        end
+        expect_apt_entry(pc_resident, address_resident, start, threshold, "two loads in turn", lq_resident);
+
+        // confident misses down to the lowest kept confidence, then the other load takes the row
+        for (int confidence = start; confidence >= lowest_kept; confidence--) begin
+          apt_train(lq_other, pc_other, address_first);
+          expect_apt_entry(pc_resident, address_resident, confidence - 1, threshold, "confident miss", lq_resident);
+        end
+        apt_train(lq_other, pc_other, address_first);
+        expect_apt_entry(pc_other, address_first, 0, threshold, "miss below the threshold", lq_other);
+        apt_lookup(pc_resident, address_resident, probed, lq_resident);
+        expect_true(!probed, $sformatf("APT rule, threshold %0d: the resident probed after it lost the row", threshold));
+
+        // the resident takes the row back from confidence 0, and two merged inputs of the other
+        // load follow: at thresholds 0 and 1 a kept miss and a replacing miss, above them a
+        // replacing miss and a hit with another address
+        apt_train(lq_resident, pc_resident, address_resident);
+        apt_train(lq_resident, pc_resident, address_resident);
+        expect_apt_entry(pc_resident, address_resident, 1, threshold, "resident back on the row", lq_resident);
+        apt_train_merged(lq_other, pc_other, address_first, address_second, threshold);
+        expect_apt_entry(pc_other, address_second, 0, threshold, "two merged inputs on confidence 1", lq_other);
+
+        // a replacing miss and a hit in one entry
+        apt_train(lq_resident, pc_resident, address_resident);
+        expect_apt_entry(pc_resident, address_resident, 0, threshold, "resident on the row at confidence 0",
+                         lq_resident);
+        apt_train_merged(lq_other, pc_other, address_first, address_first, threshold);
+        expect_apt_entry(pc_other, address_first, 1, threshold, "two merged inputs on confidence 0", lq_other);
+
+        // a kept miss and a replacing miss in one entry; the other load's entry at confidence 1
+        // is kept once at thresholds 0 and 1
+        for (int k = 0; k < ((threshold <= 1) ? 2 : 1) + lowest_kept; k++)
+          apt_train(lq_resident, pc_resident, address_resident);
+        expect_apt_entry(pc_resident, address_resident, lowest_kept, threshold, "resident at the lowest kept confidence",
+                         lq_resident);
+        apt_train_merged(lq_other, pc_other, address_first, address_first, threshold);
+        expect_apt_entry(pc_other, address_first, 0, threshold, "a kept and a replacing miss merged", lq_other);
+      end
+
+      // A held input sees the threshold of the edge at which it is applied. The resident's
+      // lookups in every cycle keep the merged entry from an idle write, so it holds its second
+      // input until its age forces the write, and the threshold falls from 2 to 1 in that time.
+      // The first input is then a kept miss at 2, and the second one a kept miss at 1.
+      axi_write(12'h004, 32'h0203);
+      for (int k = 0; k < 3; k++)
+        apt_train(lq_resident, pc_resident, address_resident);
+      expect_apt_entry(pc_resident, address_resident, 2, 2, "resident before the threshold change", lq_resident);
+      apt_lookup(pc_other, address_first, probed, lq_other);
+      loop_clear();
+      void'(loop_add(0, pc_resident, address_resident, 1, 45'd0, 1, 0, 12, 0));
+      loop_running = 1'b1;
+      idle(8);
+      train_now(0, lq_other, pc_other, address_first);
+      axi_write_start(12'h004, 32'h0103);
+      tick();
+      train_now(0, lq_other, pc_other, address_first);
+      held = 1'b0;
+      changed = 1'b0;
+      for (int c = 0; c < 16; c++) begin
+        tick();
+        if (!changed && model.apt_threshold_copy == 3'd1) begin
+          changed = 1'b1;
+          held = model.queue_count[model_bank] == 1 && model.queue[model_bank][0].state == 2'(HOLDING) &&
+                 model.queue[model_bank][0].pending == 2'd2;
+        end
+      end
+      loop_running = 1'b0;
+      loop_clear();
+      axi_wait();
+      drain();
+      expect_true(held, "APT rule: the threshold did not change while the queue entry held its second input");
+      expect_apt_entry(pc_resident, address_resident, 0, 1, "held input after the threshold change", lq_resident);
+
+      // Every APT bank applies the rule in all three instances: the read, and the second input of
+      // either queue slot. A branch of target b ^ A on the steady history moves constant-address
+      // loads to APT bank b. Each bank gets two rows, a resident and an other load on each, and
+      // the two rows take the two queue slots. At threshold 7 the read keeps a miss at 7 and
+      // the slots replace one at 6, then the read replaces a miss at 3. At threshold 2 the read
+      // keeps a miss at 4 and the slots keep one at 3.
+      for (int bank = 0; bank < 16; bank++) begin
+        logic [63:0] history;
+        logic [47:0] pc_kept [2];
+        logic [47:0] pc_foreign [2];
+        logic [6:0]  lq_kept [2];
+        logic [6:0]  lq_foreign [2];
+        logic [44:0] address_kept [2];
+        logic [44:0] address_foreign [2];
+        bit          lht_bank_used [8];
+        string       what;
+
+        restore_steady(rename_tail);
+        idle(2);
+        branch(4'(bank) ^ STEADY_TARGET, 16 + bank);
+        tick();
+        history = {STEADY_HISTORY[59:0], 4'(bank) ^ STEADY_TARGET};
+        expect_true(model.history == history, $sformatf("APT rule, bank %0d: history not as planned", bank));
+        what = $sformatf("bank %0d", bank);
+
+        // four loads whose LHT banks differ, so that they are trained in one cycle
+        for (int b = 0; b < 8; b++)
+          lht_bank_used[b] = 1'b0;
+        for (int r = 0; r < 2; r++) begin
+          address_kept[r] = address_resident;
+          address_foreign[r] = address_first;
+          do
+            pc_kept[r] = apt_row_pc(random_pc(), r);
+          while (lht_bank_used[lht_bank_of(pc_kept[r], history)]);
+          lht_bank_used[lht_bank_of(pc_kept[r], history)] = 1'b1;
+          do
+            pc_foreign[r] = apt_row_pc(random_pc(), r);
+          while (lht_bank_used[lht_bank_of(pc_foreign[r], history)] ||
+                 apt_tag(pc_foreign[r][41:2], context_hash(history, pc_foreign[r])) ==
+                 apt_tag(pc_kept[r][41:2], context_hash(history, pc_kept[r])));
+          lht_bank_used[lht_bank_of(pc_foreign[r], history)] = 1'b1;
+          expect_true(apt_index(12'd0, 12'd0, 12'd0, context_hash(history, pc_kept[r])) % 16 == bank,
+                      $sformatf("APT rule, %s: load not in its APT bank", what));
+        end
+        axi_write(12'h004, 32'h0703);
+        for (int k = 0; k < 4; k++) begin
+          for (int r = 0; r < 2; r++) begin
+            void'(alloc_load(2 * r, pc_kept[r], address_resident, 12, 14));
+            void'(alloc_load(2 * r + 1, pc_foreign[r], address_first, 12, 14));
+          end
+          idle(30);
+        end
+        for (int r = 0; r < 2; r++) begin
+          void'(alloc_load(2 * r, pc_kept[r], address_resident, 12, 0));
+          lq_kept[r] = last_alloc_lq;
+          void'(alloc_load(2 * r + 1, pc_foreign[r], address_first, 12, 0));
+          lq_foreign[r] = last_alloc_lq;
+        end
+        idle(30);
+
+        // threshold 7: a kept miss at 7 in the read, a replacing miss at 6 in each slot
+        for (int r = 0; r < 2; r++)
+          for (int k = 0; k < 8; k++)
+            apt_train(lq_kept[r], pc_kept[r], address_resident);
+        apt_train_two_rows(lq_foreign, pc_foreign, address_foreign, history, what);
+        for (int r = 0; r < 2; r++)
+          expect_apt_entry(pc_foreign[r], address_first, 0, 7, $sformatf("%s row %0d, merged misses at 7", what, r),
+                           lq_foreign[r], history);
+
+        // threshold 7: a replacing miss at 3 in the read
+        for (int r = 0; r < 2; r++) begin
+          for (int k = 0; k < 4; k++)
+            apt_train(lq_kept[r], pc_kept[r], address_resident);
+          apt_train(lq_foreign[r], pc_foreign[r], address_first);
+          expect_apt_entry(pc_foreign[r], address_first, 0, 7, $sformatf("%s row %0d, miss at 3", what, r),
+                           lq_foreign[r], history);
+        end
+
+        // threshold 2: a kept miss at 4 in the read, a kept miss at 3 in each slot
+        axi_write(12'h004, 32'h0203);
+        for (int r = 0; r < 2; r++)
+          for (int k = 0; k < 5; k++)
+            apt_train(lq_kept[r], pc_kept[r], address_resident);
+        apt_train_two_rows(lq_foreign, pc_foreign, address_foreign, history, what);
+        for (int r = 0; r < 2; r++)
+          expect_apt_entry(pc_kept[r], address_resident, 2, 2, $sformatf("%s row %0d, merged misses at 2", what, r),
+                           lq_kept[r], history);
+        drain();
+      end
+      restore_steady(rename_tail);
+      idle(2);
+
+      axi_write(12'h004, 32'h0203);
+      drain();
+    endtask
+
     // RANDOM
     static task test_random();
       startup(seed[0]);
@@ -2781,6 +3163,7 @@
       "open":     bench::test_open();
       "random":   bench::test_random();
       "corner":   bench::test_corner();
+      "apt_keep": bench::test_apt_keep();
       default: bench::fail($sformatf("unknown test %s", test));
     endcase
     bench::finish_test();
