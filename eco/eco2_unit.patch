--- a/tb/unit/buffer_checks.svh
+++ b/tb/unit/buffer_checks.svh
@@ -22,7 +22,7 @@
     int max_window_writer = 0;
     int max_window_reader = 0;
     int max_window_total = 0;
-    int hist_total [0:4];
+    int hist_total [0:5];
     int windows = 0;
     bit measuring = 1'b0;
     int measured_list_ops = 0;
@@ -47,6 +47,166 @@
         return n;
     endfunction
 
+    // pointer accesses in each slot
+    // A held slot lasts three cycles, so a reader slot may read two cells of one pair
+    // in it. The reader never issues in two consecutive cycles, which leaves every
+    // reader slot at least one idle cycle for the other users.
+    bit  reader_in_slot [0:1];
+    bit  reader_slot_whole [0:1];
+    int  reader_slot_cycles [0:1];
+    int  reader_slot_reads [0:1];
+    bit  writer_in_slot [0:1];
+    bit  writer_slot_whole [0:1];
+    int  writer_slot_writes [0:1];
+    int  reader_slots = 0;
+    int  reader_slots_held = 0;
+    int  reader_slots_two_reads = 0;
+    int  reader_slots_failed = 0;
+    int  writer_slots_two_writes = 0;
+
+    function automatic bit reader_owns(input int p);
+        return dut.read_own_valid && (dut.read_own_pair == p[0]);
+    endfunction
+
+    function automatic bit writer_owns(input int p);
+        return dut.write_own_valid && (dut.write_own_pair == p[0]);
+    endfunction
+
+    task automatic check_slots();
+        for (int p = 0; p < PAIRS; p++) begin
+            if (rst) begin
+                reader_in_slot[p] = 1'b0;
+                writer_in_slot[p] = 1'b0;
+            end else begin
+                if (reader_in_slot[p] && !reader_owns(p)) begin
+                    reader_in_slot[p] = 1'b0;
+                    if (reader_slot_whole[p]) begin
+                        reader_slots++;
+                        if (reader_slot_cycles[p] > 2) reader_slots_held++;
+                        if (reader_slot_reads[p] == 2) reader_slots_two_reads++;
+                        if (reader_slot_reads[p] > 2 || reader_slot_reads[p] >= reader_slot_cycles[p]) begin
+                            reader_slots_failed++;
+                            fail($sformatf("reader slot of pointer memory %0d: %0d reads in %0d cycles",
+                                           p, reader_slot_reads[p], reader_slot_cycles[p]));
+                        end
+                    end
+                end
+                if (reader_owns(p)) begin
+                    if (!reader_in_slot[p]) begin
+                        reader_in_slot[p] = 1'b1;
+                        reader_slot_whole[p] = init_done;
+                        reader_slot_cycles[p] = 0;
+                        reader_slot_reads[p] = 0;
+                    end
+                    reader_slot_cycles[p]++;
+                    reader_slot_reads[p] += dut.reader_ptr_use[p];
+                    if (!init_done) reader_slot_whole[p] = 1'b0;
+                end
+
+                if (writer_in_slot[p] && !writer_owns(p)) begin
+                    writer_in_slot[p] = 1'b0;
+                    if (writer_slot_whole[p]) begin
+                        if (writer_slot_writes[p] == 2) writer_slots_two_writes++;
+                        if (writer_slot_writes[p] > 2) begin
+                            fail($sformatf("writer slot of pointer memory %0d: %0d pointer writes",
+                                           p, writer_slot_writes[p]));
+                        end
+                    end
+                end
+                if (writer_owns(p)) begin
+                    if (!writer_in_slot[p]) begin
+                        writer_in_slot[p] = 1'b1;
+                        writer_slot_whole[p] = init_done;
+                        writer_slot_writes[p] = 0;
+                    end
+                    writer_slot_writes[p] += dut.writer_ptr_use[p];
+                    if (!init_done) writer_slot_whole[p] = 1'b0;
+                end
+            end
+        end
+    endtask
+
+    // longest wait of each idle-cycle user
+    // A wait counts the cycles in which a user asks for its pointer memory and is not
+    // served. Link writes and spills wait at most WAIT_BOUND cycles, one more for each
+    // held cycle. A full cache keeps the reader off the pair, and one link write leaves
+    // the other idle cycle of the slot to the spill. A reclaim step or a refill can lose
+    // every idle cycle to the users above it, so each of their grants in the wait adds
+    // a slot of four cycles to the bound.
+    localparam int WAIT_BOUND = 4;
+    localparam int USERS = 4;
+    string user_names [0:USERS-1] = '{"link write", "spill", "reclaim step", "refill"};
+    int  wait_cycles_now [0:1][0:USERS-1];
+    int  wait_held [0:1][0:USERS-1];
+    int  wait_taken [0:1][0:USERS-1];
+    int  wait_longest [0:USERS-1];
+    int  wait_longest_taken [0:USERS-1];
+    int  wait_served [0:USERS-1];
+    int  wait_failed [0:USERS-1];
+    logic [1:0] slot_previous = 2'd0;
+
+    function automatic bit user_wants(input int p, input int u);
+        case (u)
+            0: return dut.link_pending && (((PAIRS == 2) && dut.link_cell[8]) == p[0]);
+            1: return (dut.cache_count[p] == 3'd4) && !dut.list_stale[p];
+            2: return dut.walk_request && (((PAIRS == 2) && dut.walk_cell[8]) == p[0]);
+            default: return (dut.cache_count[p] <= 3'd1) && !dut.list_empty[p] && !dut.list_stale[p];
+        endcase
+    endfunction
+
+    function automatic bit user_go(input int p, input int u);
+        case (u)
+            0: return dut.link_go[p];
+            1: return dut.spill_go[p];
+            2: return dut.walk_go[p];
+            default: return dut.refill_go[p];
+        endcase
+    endfunction
+
+    function automatic int wait_bound(input int p, input int u);
+        return WAIT_BOUND + wait_held[p][u] + ((u >= 2) ? 4 * wait_taken[p][u] : 0);
+    endfunction
+
+    task automatic check_waits();
+        bit slot_held;
+        slot_held = (dut.slot == slot_previous);
+        for (int p = 0; p < PAIRS; p++) begin
+            for (int u = 0; u < USERS; u++) begin
+                if (rst || !init_done || !user_wants(p, u) || user_go(p, u)) begin
+                    if (!rst && init_done && user_go(p, u)) wait_served[u]++;
+                    wait_cycles_now[p][u] = 0;
+                    wait_held[p][u] = 0;
+                    wait_taken[p][u] = 0;
+                end else begin
+                    wait_cycles_now[p][u]++;
+                    wait_held[p][u] += slot_held;
+                    for (int above = 0; above < u; above++) wait_taken[p][u] += user_go(p, above);
+                    if (wait_cycles_now[p][u] > wait_longest[u]) begin
+                        wait_longest[u] = wait_cycles_now[p][u];
+                        wait_longest_taken[u] = wait_taken[p][u];
+                    end
+                    if (wait_cycles_now[p][u] == wait_bound(p, u) + 1) begin
+                        wait_failed[u]++;
+                        fail($sformatf("%s of pointer memory %0d waits %0d cycles, bound %0d (%0d held, %0d taken above it)",
+                                       user_names[u], p, wait_cycles_now[p][u], wait_bound(p, u),
+                                       wait_held[p][u], wait_taken[p][u]));
+                    end
+                end
+            end
+        end
+        slot_previous = dut.slot;
+    endtask
+
+    task automatic report_slots_and_waits();
+        $display("reader slot check: %0d slots (%0d held, %0d with two reads), %0d writer slots with two pointer writes, %0d failed",
+                 reader_slots, reader_slots_held, reader_slots_two_reads, writer_slots_two_writes, reader_slots_failed);
+        for (int u = 0; u < USERS; u++) begin
+            $display("WAIT %s: longest %0d cycles (%0d taken above it), bound %0d%s, %0d served, %0d over",
+                     user_names[u], wait_longest[u], wait_longest_taken[u], WAIT_BOUND,
+                     (u >= 2) ? " plus 4 for each grant above it" : "", wait_served[u], wait_failed[u]);
+        end
+    endtask
+
     longint port_checks = 0;
 
     always @(posedge clk) begin
@@ -70,10 +230,6 @@
                         if (measuring && window_writer[p] + window_reader[p] > measured_max_owner) begin
                             measured_max_owner = window_writer[p] + window_reader[p];
                         end
-                        if (window_reader[p] > 1 || window_writer[p] > 2) begin
-                            fail($sformatf("pointer memory %0d: writer %0d, reader %0d accesses in four cycles",
-                                           p, window_writer[p], window_reader[p]));
-                        end
                     end
                     window_writer[p] = 0;
                     window_reader[p] = 0;
@@ -90,6 +246,8 @@
                 windows++;
             end
         end
+        check_slots();
+        check_waits();
     end
 
     function automatic int cell_id(input int p, input int row);
--- a/tb/unit/buffer_tb.sv
+++ b/tb/unit/buffer_tb.sv
@@ -182,8 +182,9 @@
         $display("cells allocated %0d, freed %0d", allocations, frees);
         $display("pointer accesses per four cycles: writer max %0d, reader max %0d, all users max %0d",
                  max_window_writer, max_window_reader, max_window_total);
-        $display("windows with 0/1/2/3/4 accesses: %0d %0d %0d %0d %0d",
-                 hist_total[0], hist_total[1], hist_total[2], hist_total[3], hist_total[4]);
+        $display("windows with 0/1/2/3/4/5 accesses: %0d %0d %0d %0d %0d %0d",
+                 hist_total[0], hist_total[1], hist_total[2], hist_total[3], hist_total[4], hist_total[5]);
+        report_slots_and_waits();
         $display("port checks on %0d cycles, %0d reads checked against their commit", port_checks, reads_checked);
         if (errors == 0) $display("PASS");
         else $fatal(1, "FAIL: %0d errors", errors);
