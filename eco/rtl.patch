--- a/rtl/lap_apt_update.v
+++ b/rtl/lap_apt_update.v
@@ -3,21 +3,27 @@
   input  wire [63:0] entry,
   input  wire [14:0] tag,
   input  wire [44:0] address,
+  input  wire [2:0]  threshold,      // core copy of the APT threshold
   output wire [63:0] result
 );
 
   wire       hit          = entry[63] & (entry[62:48] == tag);
   wire       same_address = entry[47:3] == address;
   wire       above_zero   = entry[2:0] != 3'd0;
+  wire       keep_old     = hit & above_zero;
+  wire       confident    = entry[63] & above_zero & (entry[2:0] >= threshold);
   wire [2:0] raised       = (entry[2:0] == 3'd7) ? 3'd7 : entry[2:0] + 3'd1;
   wire [2:0] lowered      = above_zero ? entry[2:0] - 3'd1 : 3'd0;
 
   // NEW ENTRY
   // The stored address is kept on a hit with nonzero confidence. Where it equals the input the
   // choice does not matter, so the select waits for the tag compare only.
+  // A confident entry keeps its tag and address on a tag miss and loses one confidence. At
+  // threshold 0 an entry at confidence 0 still probes, but it is replaced, since it has no
+  // confidence to lose.
   assign result[63]    = 1'b1;
-  assign result[62:48] = tag;
-  assign result[47:3]  = (hit & above_zero) ? entry[47:3] : address;
-  assign result[2:0]   = hit ? (same_address ? raised : lowered) : 3'd0;
+  assign result[62:48] = confident ? entry[62:48] : tag;
+  assign result[47:3]  = (keep_old | confident) ? entry[47:3] : address;
+  assign result[2:0]   = hit ? (same_address ? raised : lowered) : (confident ? lowered : 3'd0);
 
 endmodule
--- a/rtl/lap_table_bank.v
+++ b/rtl/lap_table_bank.v
@@ -24,6 +24,7 @@
   input  wire                  kill_valid,
   input  wire [6:0]            kill_first,
   input  wire [6:0]            kill_tail,
+  input  wire [2:0]            apt_threshold,     // read by APT banks only
   output wire                  busy
 );
 
@@ -185,6 +186,7 @@
         .entry(read_data),
         .tag(entry_tag[TAG_BITS*read_slot +: TAG_BITS]),
         .address(entry_word[64*read_slot +: INPUT_BITS]),
+        .threshold(apt_threshold),
         .result(read_result)
       );
 
@@ -192,6 +194,7 @@
         .entry(entry_word[63:0]),
         .tag(entry_tag[TAG_BITS-1:0]),
         .address(entry_input[INPUT_BITS-1:0]),
+        .threshold(apt_threshold),
         .result(slot_result0)
       );
 
@@ -199,6 +202,7 @@
         .entry(entry_word[127:64]),
         .tag(entry_tag[2*TAG_BITS-1:TAG_BITS]),
         .address(entry_input[2*INPUT_BITS-1:INPUT_BITS]),
+        .threshold(apt_threshold),
         .result(slot_result1)
       );
     end else begin : lht_rule
--- a/rtl/lepus_lap.v
+++ b/rtl/lepus_lap.v
@@ -447,6 +447,7 @@
         .kill_valid   (kill_valid),
         .kill_first   (kill_first),
         .kill_tail    (kill_tail),
+        .apt_threshold (3'd0),
         .busy         (lht_busy[b])
       );
     end
@@ -498,6 +499,7 @@
         .kill_valid   (kill_valid),
         .kill_first   (kill_first),
         .kill_tail    (kill_tail),
+        .apt_threshold (apt_threshold),
         .busy         (apt_busy[b])
       );
     end
