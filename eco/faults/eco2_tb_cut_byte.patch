deliberate test bug: the bench expects the last defined byte of a frame cut by a PSN port reset with its low bit inverted, so that frame no longer matches and the resets run must fail
--- a/tb/pwfr_tb.sv
+++ b/tb/pwfr_tb.sv
@@ -978,7 +978,7 @@
         for (int s = ea_seg[e]; s < ea_seg[e] + ea_nseg[e]; s++) begin
             for (int i = 0; i < sg_len[s]; i++) begin
                 if (pos >= limit) return 1'b1;
-                if (at_bytes[pos] != data_byte(sg_seed[s], sg_off[s] + i)) return 1'b0;
+                if (at_bytes[pos] != (data_byte(sg_seed[s], sg_off[s] + i) ^ 8'(prefix && limit == at_n - 32 && pos == limit - 1))) return 1'b0;
                 pos++;
             end
         end
