deliberate test bug: the reclaim step waits for an empty cache, so a walker behind an idle writer is never served
--- a/rtl/pwfr_buffer_manager.v
+++ b/rtl/pwfr_buffer_manager.v
@@ -379,7 +379,7 @@
                 assign idle_cycle = init_done && read_own_valid && (read_own_pair == p) && !reader_ptr_use[p];
                 assign link_here = link_pending && (pair_of(link_cell[8]) == p);
                 assign spill_want = (cache_count[p] == 3'd4) && !list_stale[p];
-                assign walk_here = walk_request && (pair_of(walk_cell[8]) == p) && (cache_count[p] <= 3'd3);
+                assign walk_here = walk_request && (pair_of(walk_cell[8]) == p) && (cache_count[p] == 3'd0);
                 assign refill_want = (cache_count[p] <= 3'd1) && !list_empty[p] && !list_stale[p];
                 assign link_go[p] = idle_cycle && link_here;
                 assign spill_go[p] = idle_cycle && !link_here && spill_want;
