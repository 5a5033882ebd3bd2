--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -229,15 +229,22 @@
 * row, tag, the youngest LQ index merged into it;
 * a state: waiting for a read, reading (its row was sampled at the last
   edge and the macro output is valid now), or holding its new word;
-* up to two pending inputs while it has no word;
+* up to two pending inputs while it has no word, and at most one while it
+  holds its word;
 * an age, 0 in the cycle after it enters and one more at every edge,
   saturating at 15.
 
-At the edge after a read the entry applies its pending inputs, in order, to
-the macro output and holds the new word. An input that merges in the reading
-cycle is among them. An entry that holds a word and
-meets another update of its row and tag applies that input to its word at
-once.
+At the edge after a read the entry applies its first input to the macro
+output and holds the new word. A second input, which may merge up to the
+reading cycle, stays pending. A pending input of an entry that holds its
+word is applied at the edge at which the entry is written, or at the edge
+at which the next update of its row and tag merges, which then becomes the
+pending input. Inputs are so applied once each, in the order in which they
+entered. Each application takes the APT threshold of the core copy as it
+stands before its edge, which matters only to the APT rule.
+
+Every entry that is not killed by a flush or emptied by the walk writes its
+row once, also when the rule keeps the stored tag and address.
 
 Entry into a queue
 ~~~~~~~~~~~~~~~~~~
@@ -248,9 +255,9 @@
 cycle:
 
 1. An entry has the same row and tag and is not written at this edge: the
-   update merges. It is applied to the word if the entry holds one, or added
-   as a pending input if the entry has fewer than two. An entry that
-   already has two pending inputs drops the update.
+   update merges. It becomes the pending input if the entry holds its word,
+   or is added as a pending input if the entry has fewer than two. An entry
+   that is waiting or reading with two pending inputs drops the update.
 2. An entry has the same row with another tag: the update is dropped.
 3. Otherwise a new entry is made, waiting for its read, if fewer than two
    entries remain after this edge's write. Else the update is dropped.
@@ -270,19 +277,30 @@
   = a, confidence = W.confidence + 1, saturating at 7.
 * Otherwise: valid, tag t, deltas 0, address a, confidence 0.
 
-For the APT (``lap_apt_update``), with A the training address[47:3] and t
-the APT tag:
+For the APT (``lap_apt_update``), with A the training address[47:3], t
+the APT tag and T the APT threshold (THRESHOLD[10:8], the core copy):
 
 * W valid, W.tag = t and W.address = A: confidence + 1, saturating at 7.
 * W valid, W.tag = t, W.address differs, confidence above 0: address kept,
   confidence - 1.
 * W valid, W.tag = t, W.address differs, confidence 0: address A,
   confidence 0.
-* Otherwise (a tag miss): valid, tag t, address A, confidence 0.
+* W confident, W.tag differs: tag and address kept, confidence - 1.
+* Otherwise (a tag miss on an entry that is not confident, or an invalid
+  entry): valid, tag t, address A, confidence 0.
+
+W is confident when it is valid and its confidence is above 0 and at least
+T. This follows the probe rule of section Lookup, with one exception: at
+T = 0 an entry at confidence 0 still probes, but a tag miss replaces it,
+since it has no confidence to lose. A load whose row holds another load's
+confident entry therefore takes the row only with the first training after
+that entry has fallen below T, or to 0 at T = 0 and 1.
 
 The APT update reads the entry, like the LHT update, so that the rule sees
-the stored tag, address and confidence. The late replacement rule changes
-only the tag-miss case.
+the stored tag, address and confidence. Each APT bank has three instances
+of ``lap_apt_update``, one on the macro output for the reading entry and one
+for the pending input of each queue slot, 48 in the block, and all of them
+take T. The LHT rule has no threshold.
 
 In-flight table and training
 ----------------------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -258,7 +258,8 @@
      - THRESHOLD
      - RW
      - 0x0203
-     - [2:0] LHT confidence threshold, [10:8] APT confidence threshold
+     - [2:0] LHT confidence threshold, [10:8] APT confidence threshold,
+       which also decides whether an APT entry is kept on a tag miss
    * - 0x008
      - INVALIDATE
      - RW
@@ -358,6 +359,14 @@
    * - Two updates to one row
      - If the tags match they merge, each taking its delta from the address
        before it. With another tag the later update is dropped.
+   * - Two loads training one APT row with different tags
+     - While the resident entry is confident (valid, with a confidence above
+       0 and at least the APT threshold) it keeps its tag and address, and
+       each training of the other load lowers its confidence by one. The
+       other load takes the row, at confidence 0, with its first training
+       after the resident entry has fallen below the threshold, or to 0 at
+       thresholds 0 and 1. Trainings of the resident in between raise its
+       confidence, so two loads in turn leave the resident on the row.
    * - Two training ports on one bank in one cycle
      - The lower port enters the queue, the others are dropped and counted.
    * - A probe response and an AGU check on one value-buffer row
