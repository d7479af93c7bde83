deliberate test bug: the next cell is taken from the beat's own pair, so a finishing beat in an exhausted pair has no fallback
--- a/rtl/pwfr_buf_writer.v
+++ b/rtl/pwfr_buf_writer.v
@@ -154,7 +154,7 @@
     // stash is in the other pair, so its next cell stays in that pair and its first half is
     // written beside the flush in the pair's next slot (release 1.3, ECO 2). With one pair
     // this is the beat's own pair, as before.
-    wire next_pref = other_pair(own_pair);
+    wire next_pref = beat_pair;
     wire next_pref_ok = cache_nonempty[next_pref];
     wire next_alt_ok = (PAIRS == 2) && pair_empty[next_pref] && cache_nonempty[beat_pair];
     wire next_ok = next_pref_ok || next_alt_ok;
