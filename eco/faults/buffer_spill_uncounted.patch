deliberate test bug: a spill leaves the list count as it was, so each spilled cell goes missing from the pair's count
--- a/rtl/pwfr_buf_free_cache.v
+++ b/rtl/pwfr_buf_free_cache.v
@@ -67,7 +67,7 @@
             spilled <= spill;
             if (list_stale) begin
                 list_head <= spilled ? spilled_row : refill_next;
-                list_count <= spilled ? (list_count + 9'd1) : (list_count - 9'd1);
+                list_count <= spilled ? list_count : (list_count - 9'd1);
                 list_empty <= !spilled && (list_count == 9'd1);
             end
         end
