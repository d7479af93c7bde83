deliberate test bug: the refill compares only the low two bits of the cache count and no longer yields to the spill, so a full cache takes a refill
--- a/rtl/pwfr_buffer_manager.v
+++ b/rtl/pwfr_buffer_manager.v
@@ -380,11 +380,11 @@
                 assign link_here = link_pending && (pair_of(link_cell[8]) == p);
                 assign spill_want = (cache_count[p] == 3'd4) && !list_stale[p];
                 assign walk_here = walk_request && (pair_of(walk_cell[8]) == p) && (cache_count[p] <= 3'd3);
-                assign refill_want = (cache_count[p] <= 3'd1) && !list_empty[p] && !list_stale[p];
+                assign refill_want = (cache_count[p][1:0] <= 2'd1) && !list_empty[p] && !list_stale[p];
                 assign link_go[p] = idle_cycle && link_here;
                 assign spill_go[p] = idle_cycle && !link_here && spill_want;
                 assign walk_go[p] = idle_cycle && !link_here && !spill_want && walk_here;
-                assign refill_go[p] = idle_cycle && !link_here && !spill_want && !walk_here && refill_want;
+                assign refill_go[p] = idle_cycle && !link_here && !walk_here && refill_want;
                 assign cache_want[p] = spill_want || refill_want || list_stale[p];
 
                 assign cache_push = reader_ptr_use[p] || walk_go[p] || refill_go[p];
