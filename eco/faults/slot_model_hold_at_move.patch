deliberate test bug: the bench's slot model holds the slot for one cycle at every load of the divider phase, as if the hold came with the div_sync sample, so the slots that it prints for the gap cases after a move are one cycle behind the design's
--- a/tb/pwfr_tb.sv
+++ b/tb/pwfr_tb.sv
@@ -1181,7 +1181,7 @@
             // the reset synchronizer releases the slot well within 64 cycles
             if (!rst_core_n) core_low_edge = edge_n;
             if (core_low_edge < 0 || edge_n < core_low_edge + 64) model_slot = model_phase;
-            else model_slot = model_slot + 2'd1;
+            else if (!model_sync) model_slot = model_slot + 2'd1;
             model_phase = model_sync ? 2'd1 : model_phase + 2'd1;
             model_sync = div_sync;
             -> tick;
