deliberate test bug: the idle cycle serves the refill first and the link write last
--- a/rtl/pwfr_buffer_manager.v
+++ b/rtl/pwfr_buffer_manager.v
@@ -381,10 +381,10 @@
                 assign spill_want = (cache_count[p] == 3'd4) && !list_stale[p];
                 assign walk_here = walk_request && (pair_of(walk_cell[8]) == p) && (cache_count[p] <= 3'd3);
                 assign refill_want = (cache_count[p] <= 3'd1) && !list_empty[p] && !list_stale[p];
-                assign link_go[p] = idle_cycle && link_here;
-                assign spill_go[p] = idle_cycle && !link_here && spill_want;
-                assign walk_go[p] = idle_cycle && !link_here && !spill_want && walk_here;
-                assign refill_go[p] = idle_cycle && !link_here && !spill_want && !walk_here && refill_want;
+                assign refill_go[p] = idle_cycle && refill_want;
+                assign walk_go[p] = idle_cycle && !refill_want && walk_here;
+                assign spill_go[p] = idle_cycle && !refill_want && !walk_here && spill_want;
+                assign link_go[p] = idle_cycle && !refill_want && !walk_here && !spill_want && link_here;
                 assign cache_want[p] = spill_want || refill_want || list_stale[p];
 
                 assign cache_push = reader_ptr_use[p] || walk_go[p] || refill_go[p];
