--- a/rtl/pwfr_buf_writer.v
+++ b/rtl/pwfr_buf_writer.v
@@ -148,8 +148,13 @@
     wire       beat_in_head_cell = head_first || cur_in_head_cell;
     wire       beat_tag = head_first ? ~cur_tag : cur_tag;
 
-    // following cell of the packet, in the other pair unless that pair is exhausted
-    wire next_pref = other_pair(beat_pair);
+    // following cell of the packet, in the pair that the writer does not own in this cycle
+    // (the reader's pair) unless that pair is exhausted. A beat written directly is in the
+    // owned pair, so its next cell alternates as before; a finishing beat that goes to the
+    // stash is in the other pair, so its next cell stays in that pair and its first half is
+    // written beside the flush in the pair's next slot (release 1.3, ECO 2). With one pair
+    // this is the beat's own pair, as before.
+    wire next_pref = other_pair(own_pair);
     wire next_pref_ok = cache_nonempty[next_pref];
     wire next_alt_ok = (PAIRS == 2) && pair_empty[next_pref] && cache_nonempty[beat_pair];
     wire next_ok = next_pref_ok || next_alt_ok;
