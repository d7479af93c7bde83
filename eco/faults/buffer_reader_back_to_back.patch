deliberate test bug: the reader keeps its cell valid after a read and may issue again in the next cycle
--- a/rtl/pwfr_egress_reader.v
+++ b/rtl/pwfr_egress_reader.v
@@ -118,9 +118,7 @@
                 cell_valid <= 1'b1;
                 follow <= start_follow0 || start_follow1;
             end else begin
-                if (read_issue) begin
-                    cell_valid <= 1'b0;
-                end else if (read_wait && !entry_end) begin
+                if (read_wait && !entry_end) begin
                     cell_valid <= 1'b1;
                 end
                 if (!tracked) begin
