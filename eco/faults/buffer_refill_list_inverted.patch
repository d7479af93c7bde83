deliberate test bug: the refill's list test is inverted, so a cache is never refilled from a list that holds cells
--- a/rtl/pwfr_buffer_manager.v
+++ b/rtl/pwfr_buffer_manager.v
@@ -380,7 +380,7 @@
                 assign link_here = link_pending && (pair_of(link_cell[8]) == p);
                 assign spill_want = (cache_count[p] == 3'd4) && !list_stale[p];
                 assign walk_here = walk_request && (pair_of(walk_cell[8]) == p) && (cache_count[p] <= 3'd3);
-                assign refill_want = (cache_count[p] <= 3'd1) && !list_empty[p] && !list_stale[p];
+                assign refill_want = (cache_count[p] <= 3'd1) && list_empty[p] && !list_stale[p];
                 assign link_go[p] = idle_cycle && link_here;
                 assign spill_go[p] = idle_cycle && !link_here && spill_want;
                 assign walk_go[p] = idle_cycle && !link_here && !spill_want && walk_here;
