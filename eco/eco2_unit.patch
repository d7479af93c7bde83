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
@@ -47,6 +47,214 @@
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
+
+    // fixed bounds from the pair's capacity
+    // In one wait at most 256 spills come, since the reader returns at most the 256 cells
+    // of the pair while the writer takes none from it, and at most 256 link writes, one
+    // for each cell of the pair in a chain. A refill can lose its cycles to up to 256
+    // reclaim steps as well. Held cycles still add one cycle each.
+    localparam int PAIR_CELLS = 256;
+    int  wait_fixed [0:USERS-1] = '{WAIT_BOUND, WAIT_BOUND, WAIT_BOUND + 4 * 2 * PAIR_CELLS,
+                                    WAIT_BOUND + 4 * 3 * PAIR_CELLS};
+    int  wait_fixed_failed [0:USERS-1];
+    int  wait_case_longest [0:USERS-1];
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
+                    if (wait_cycles_now[p][u] > wait_case_longest[u]) wait_case_longest[u] = wait_cycles_now[p][u];
+                    if (wait_cycles_now[p][u] == wait_fixed[u] + wait_held[p][u] + 1) begin
+                        wait_fixed_failed[u]++;
+                        fail($sformatf("%s of pointer memory %0d waits %0d cycles, fixed bound %0d (%0d held)",
+                                       user_names[u], p, wait_cycles_now[p][u], wait_fixed[u], wait_held[p][u]));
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
+    // free caches: no refill into four cells, never more than four
+    int refills_seen = 0;
+    int refills_full = 0;
+    int cache_overflows = 0;
+
+    task automatic check_caches();
+        for (int p = 0; p < PAIRS; p++) begin
+            int count_next;
+            if (rst || !init_done) continue;
+            count_next = int'(dut.cache_count[p]) - int'(dut.cache_pop[p]) - int'(dut.spill_go[p]) +
+                         int'(dut.reader_ptr_use[p] || dut.walk_go[p] || dut.refill_go[p]);
+            if (dut.refill_go[p]) begin
+                refills_seen++;
+                if (dut.cache_count[p] == 3'd4) begin
+                    refills_full++;
+                    fail($sformatf("refill granted into the full cache of pair %0d", p));
+                end
+            end
+            if (count_next > 4) begin
+                cache_overflows++;
+                fail($sformatf("cache of pair %0d goes to %0d cells", p, count_next));
+            end
+        end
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
+        for (int u = 2; u < USERS; u++) begin
+            $display("WAIT %s, fixed bound %0d cycles: longest %0d, %0d over", user_names[u], wait_fixed[u],
+                     wait_longest[u], wait_fixed_failed[u]);
+        end
+        $display("cache check: %0d refills, %0d into a full cache, %0d over four cells", refills_seen,
+                 refills_full, cache_overflows);
+    endtask
+
     longint port_checks = 0;
 
     always @(posedge clk) begin
@@ -70,10 +278,6 @@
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
@@ -90,21 +294,73 @@
                 windows++;
             end
         end
+        check_slots();
+        check_waits();
+        check_caches();
     end
 
     function automatic int cell_id(input int p, input int row);
         return p * 256 + row;
     endfunction
 
+    // each pair's cells conserved
+    // Every cell of a pair sits in its cache, in its list, with the writer (taken and not
+    // yet committed) or in a chain, the walker's among them. The list count is updated in
+    // the cycle after a spill or refill, so a pending update is counted here.
+    int  cells_out [0:1];
+    int  cells_writer [0:1];
+    longint conserve_cycles = 0;
+    int  conserve_failed = 0;
+    int  conserve_out_most = 0;
+    int  conserve_writer_most = 0;
+    int  conserve_walker_most = 0;
+
+    task automatic check_conservation();
+        for (int p = 0; p < PAIRS; p++) begin
+            int listed;
+            int walker;
+            int total;
+            listed = dut.list_count[p];
+            if (dut.list_stale[p]) begin
+                if (p == 0) listed += dut.g_pair[0].g_used.u_cache.spilled ? 1 : -1;
+                else listed += dut.g_pair[PAIRS - 1].g_used.u_cache.spilled ? 1 : -1;
+            end
+            walker = dut.u_reclaim.walk_busy && (((PAIRS == 2) && dut.walk_cell[8]) == p[0]);
+            total = dut.cache_count[p] + listed + cells_out[p];
+            conserve_cycles += (p == 0);
+            if (cells_out[p] > conserve_out_most) conserve_out_most = cells_out[p];
+            if (cells_writer[p] > conserve_writer_most) conserve_writer_most = cells_writer[p];
+            if (walker > conserve_walker_most) conserve_walker_most = walker;
+            if (total != PAIR_CELLS) begin
+                conserve_failed++;
+                fail($sformatf("pair %0d holds %0d cells: cache %0d, list %0d, chains %0d, walker %0d, writer %0d",
+                               p, total, dut.cache_count[p], listed, cells_out[p] - cells_writer[p] - walker,
+                               walker, cells_writer[p]));
+            end
+        end
+    endtask
+
+    task automatic report_conservation();
+        $display("conservation: %0d cycles on each pair, %0d failed; most cells out %0d (writer %0d, walker %0d)",
+                 conserve_cycles, conserve_failed, conserve_out_most, conserve_writer_most, conserve_walker_most);
+    endtask
+
     // allocations come off the caches, frees go onto them
     always @(posedge clk) begin
+        if (rst) begin
+            cells_out = '{0, 0};
+            cells_writer = '{0, 0};
+        end
         if (!rst && init_done) begin
+            check_conservation();
             for (int p = 0; p < PAIRS; p++) begin
                 if (dut.cache_pop[p]) begin
                     int c;
                     c = cell_id(p, dut.cache_top[p]);
                     if (owned[c]) fail($sformatf("cell %0d allocated twice", c));
                     owned[c] = 1;
+                    cells_out[p]++;
+                    cells_writer[p]++;
                     allocations++;
                     if (c == trace_cell) $display("trace t=%0t cell %0d allocated", $time, c);
                 end
@@ -132,6 +388,7 @@
                     c = cell_id(p, row);
                     if (!owned[c]) fail($sformatf("cell %0d freed while free", c));
                     owned[c] = 0;
+                    cells_out[p]--;
                     frees++;
                     if (c == trace_cell) $display("trace t=%0t cell %0d freed", $time, c);
                 end
@@ -156,6 +413,7 @@
             end
             if (dut.u_writer.commit) begin
                 committed[cell_id(dut.u_writer.commit_cell[8] && PAIRS == 2, dut.u_writer.commit_cell[7:0])] = 1;
+                cells_writer[dut.u_writer.commit_cell[8] && PAIRS == 2]--;
             end
         end
     end
--- a/tb/unit/buffer_slot_cases.svh
+++ b/tb/unit/buffer_slot_cases.svh
@@ -364,3 +364,241 @@
         $display("random moves: %0d moves (%0d by one, %0d by two, %0d by three) in %0d frames, valid %0d%% ready %0d%%, errors %0d",
                  moves, sizes[1], sizes[2], sizes[3], frames, valid_pct, ready_pct, errors - errors_before);
     endtask
+
+    // exhausted pair after a stashed finishing beat
+    // A finishing beat that reaches the writer in the reader's slot of its pair waits
+    // while that pair has no free cell. The slot cannot hold while a beat waits, so the
+    // writer owns the pair two cycles later at most and writes the beat directly, with
+    // its next cell from the other pair.
+    localparam int FINISH_STALL_BOUND = 2;
+    localparam int DRAIN_SINGLES = 236;
+    bit     exhausted_on = 1'b0;
+    int     exhausted_cell = -1;
+    bit     exhausted_at_head;
+    longint finish_arrived = -1;
+    longint finish_placed = -1;
+    bit     finish_owned;
+    bit     finish_exhausted;
+    bit     finish_other_free;
+    bit     finish_stashed;
+    int     finish_next = -1;
+
+    always @(posedge clk) begin
+        if (!rst && init_done && exhausted_on) begin
+            if (exhausted_cell < 0 && dut.u_writer.place && dut.u_writer.head_first && !dut.u_writer.head_last) begin
+                exhausted_cell = dut.u_writer.beat_cell;
+                exhausted_at_head = dut.cache_count[dut.u_writer.beat_pair] == 3'd1 &&
+                                    dut.list_empty[dut.u_writer.beat_pair] && !dut.list_stale[dut.u_writer.beat_pair];
+            end
+            if (exhausted_cell >= 0 && finish_placed < 0 && dut.u_writer.head_valid && !dut.u_writer.head_first &&
+                dut.u_writer.beat_half && dut.u_writer.cur_cell == exhausted_cell) begin
+                if (finish_arrived < 0) begin
+                    finish_arrived = cycle;
+                    finish_owned = dut.u_writer.beat_owned;
+                    finish_exhausted = dut.pair_empty[dut.u_writer.beat_pair];
+                    finish_other_free = dut.cache_nonempty[!dut.u_writer.beat_pair];
+                end
+                if (dut.u_writer.place) begin
+                    finish_placed = cycle;
+                    finish_stashed = dut.u_writer.go_stash;
+                    finish_next = dut.u_writer.next_cell;
+                end
+            end
+        end
+    end
+
+    task automatic exhausted_pair_case();
+        int errors_before;
+        int out_before;
+        int fill;
+        int stall;
+        string placed;
+
+        if (NUM_BANKS != 4) begin
+            $display("CASE exhausted pair: not run, with two banks there is no other pair");
+            return;
+        end
+        wait_drained(100000);
+        check_free_lists();
+        errors_before = errors;
+        rst <= 1'b1;
+        wait_cycles(8);
+        rst <= 1'b0;
+        wait_cycles(2);
+        while (!init_done) @(posedge clk);
+
+        // 255 single-cell frames in one pair, held, then a frame of three cells
+        fill = PAIR_CELLS - 1;
+        frame_lengths.delete();
+        frame_kinds.delete();
+        frame_packets.delete();
+        repeat (fill) frame_lengths.push_back(1);
+        frame_lengths.push_back(192);
+        repeat (fill + 1) frame_kinds.push_back(K_PUSH);
+        repeat (fill + 1) frame_packets.push_back(1);
+        hold_mode = 1'b1;
+        valid_pct = 100;
+        ready_pct = 100;
+        control_pct = 100;
+        cadence_lag = 0;
+        open_phase = 1;
+        pause_pid = p_fid.size() + fill;
+        exhausted_cell = -1;
+        finish_arrived = -1;
+        finish_placed = -1;
+        finish_next = -1;
+        stall_cycles = 0;
+        moved_at = -1;
+        case_trace.delete();
+        case_misses.delete();
+        out_before = frames_out;
+        case_on = 1'b1;
+        exhausted_on = 1'b1;
+        frames_to_make = frames_made + fill + 1;
+
+        for (int n = 0; finish_placed < 0 && n < 20000; n++) @(posedge clk);
+        wait_cycles(20);
+        hold_mode = 1'b0;
+        wait_drained(400000);
+        exhausted_on = 1'b0;
+        case_on = 1'b0;
+        cadence_lag = -1;
+        open_phase = -1;
+        pause_pid = -1;
+        check_free_lists();
+
+        // premises of the case
+        if (exhausted_cell < 0) begin
+            case_fail("long frame never placed");
+        end else if (!exhausted_at_head) begin
+            case_fail($sformatf("head cell %0d did not take its pair's last free cell", exhausted_cell));
+        end
+        if (finish_arrived < 0) case_fail("finishing beat of the head cell never reached the writer");
+        else if (finish_owned) case_fail("finishing beat reached the writer in its own slot");
+        else if (!finish_exhausted || !finish_other_free) case_fail("its pair not exhausted or the other pair without a free cell");
+
+        // stall and placement
+        stall = (finish_placed < 0) ? -1 : int'(finish_placed - finish_arrived);
+        if (finish_placed < 0) begin
+            case_fail("finishing beat never placed");
+        end else if (stall > FINISH_STALL_BOUND) begin
+            case_fail($sformatf("finishing beat waited %0d cycles, bound %0d", stall, FINISH_STALL_BOUND));
+        end
+        if (finish_next >= 0 && finish_next[8] == exhausted_cell[8]) case_fail("next cell taken from the exhausted pair");
+        if (frames_out - out_before != fill + 1) case_fail($sformatf("%0d frames out, expected %0d", frames_out - out_before, fill + 1));
+
+        placed = (finish_placed < 0) ? "never placed" : finish_stashed ? "stashed" : "written directly";
+        cases_run++;
+        if (errors != errors_before) cases_missed++;
+        $display("CASE exhausted pair: head cell %0d, finishing beat %s after %0d cycles (bound %0d), next cell %0d, input stalls %0d: %s",
+                 exhausted_cell, placed, stall, FINISH_STALL_BOUND, finish_next, stall_cycles,
+                 (errors == errors_before) ? "pass" : "MISS");
+        foreach (case_misses[i]) $display("  miss: %s", case_misses[i]);
+        case_misses.delete();
+    endtask
+
+    // drain of a full pair
+    // Pair 0 is filled with held single-cell frames and one frame of 16 single-cell
+    // packets that is reclaimed as a chain. The writer then stays idle, the reclaim
+    // request and the held frames go out together, and the reader streams the pair while
+    // each of its reads fills the cache towards a spill.
+    bit     drain_on = 1'b0;
+    int     drain_reads;
+    int     drain_pops;
+    int     drain_spills;
+    int     drain_steps;
+    bit     drain_refill_pending;
+    bit     drain_reclaim_streamed;
+    int     drain_other_pops;
+
+    always @(posedge clk) begin
+        if (!rst && init_done && drain_on) begin
+            drain_reads += dut.reader_ptr_use[0];
+            drain_pops += dut.cache_pop[0];
+            drain_spills += dut.spill_go[0];
+            drain_steps += dut.walk_go[0];
+            if (user_wants(0, 2) && dut.reader_ptr_use[0]) drain_reclaim_streamed = 1'b1;
+        end
+        if (!rst && init_done && case_on && PAIRS == 2) drain_other_pops += dut.cache_pop[1];
+    end
+
+    task automatic drain_case();
+        int errors_before;
+        int out_before;
+        int singles;
+        int chained;
+        int cache_start;
+        int list_start;
+
+        wait_drained(100000);
+        check_free_lists();
+        errors_before = errors;
+        rst <= 1'b1;
+        wait_cycles(8);
+        rst <= 1'b0;
+        wait_cycles(2);
+        while (!init_done) @(posedge clk);
+
+        singles = DRAIN_SINGLES;
+        chained = 16;
+        frame_lengths.delete();
+        frame_kinds.delete();
+        frame_packets.delete();
+        repeat (singles) frame_lengths.push_back(1);
+        frame_lengths.push_back(chained);
+        repeat (singles) frame_kinds.push_back(K_PUSH);
+        frame_kinds.push_back(K_RECLAIM_CHAIN);
+        repeat (singles) frame_packets.push_back(1);
+        frame_packets.push_back(chained);
+        hold_mode = 1'b1;
+        valid_pct = 100;
+        ready_pct = 100;
+        control_pct = 100;
+        cadence_lag = 0;
+        open_phase = 1;
+        moved_at = -1;
+        case_trace.delete();
+        case_misses.delete();
+        out_before = frames_out;
+        drain_other_pops = 0;
+        case_on = 1'b1;
+        frames_to_make = frames_made + singles + 1;
+        for (int n = 0; (frames_made < frames_to_make || pkt_queue.size() > 0 || cur_pid >= 0 ||
+                         done_wait.size() > 0) && n < 20000; n++) @(posedge clk);
+        cadence_lag = -1;
+        open_phase = -1;
+
+        // drain with the writer idle
+        cache_start = dut.cache_count[0];
+        list_start = dut.list_count[0];
+        drain_reads = 0;
+        drain_pops = 0;
+        drain_spills = 0;
+        drain_steps = 0;
+        drain_refill_pending = user_wants(0, 3);
+        drain_reclaim_streamed = 1'b0;
+        wait_case_longest = '{0, 0, 0, 0};
+        drain_on = 1'b1;
+        hold_mode = 1'b0;
+        wait_drained(400000);
+        drain_on = 1'b0;
+        case_on = 1'b0;
+        check_free_lists();
+
+        if (drain_other_pops != 0) case_fail($sformatf("writer took %0d cells of pair 1", drain_other_pops));
+        if (drain_reads != singles) case_fail($sformatf("%0d reads of pair 0, expected %0d", drain_reads, singles));
+        if (drain_pops != 0) case_fail($sformatf("writer took %0d cells of pair 0 in the drain", drain_pops));
+        if (drain_steps != chained) case_fail($sformatf("%0d reclaim steps, expected %0d", drain_steps, chained));
+        if (!drain_refill_pending) case_fail("no refill pending when the drain starts");
+        if (!drain_reclaim_streamed) case_fail("no reclaim step pending while the reader streams");
+        if (frames_out - out_before != singles) case_fail($sformatf("%0d frames out, expected %0d", frames_out - out_before, singles));
+
+        cases_run++;
+        if (errors != errors_before) cases_missed++;
+        $display("CASE drain: pair 0 with %0d free cells (cache %0d, list %0d), %0d reads, %0d spills, %0d reclaim steps, longest waits link %0d, spill %0d, reclaim %0d, refill %0d: %s",
+                 cache_start + list_start, cache_start, list_start, drain_reads, drain_spills, drain_steps,
+                 wait_case_longest[0], wait_case_longest[1], wait_case_longest[2], wait_case_longest[3],
+                 (errors == errors_before) ? "pass" : "MISS");
+        foreach (case_misses[i]) $display("  miss: %s", case_misses[i]);
+        case_misses.delete();
+    endtask
--- a/tb/unit/buffer_tb.sv
+++ b/tb/unit/buffer_tb.sv
@@ -182,8 +182,10 @@
         $display("cells allocated %0d, freed %0d", allocations, frees);
         $display("pointer accesses per four cycles: writer max %0d, reader max %0d, all users max %0d",
                  max_window_writer, max_window_reader, max_window_total);
-        $display("windows with 0/1/2/3/4 accesses: %0d %0d %0d %0d %0d",
-                 hist_total[0], hist_total[1], hist_total[2], hist_total[3], hist_total[4]);
+        $display("windows with 0/1/2/3/4/5 accesses: %0d %0d %0d %0d %0d %0d",
+                 hist_total[0], hist_total[1], hist_total[2], hist_total[3], hist_total[4], hist_total[5]);
+        report_slots_and_waits();
+        report_conservation();
         $display("port checks on %0d cycles, %0d reads checked against their commit", port_checks, reads_checked);
         if (errors == 0) $display("PASS");
         else $fatal(1, "FAIL: %0d errors", errors);
@@ -214,6 +216,8 @@
         if (test == "moves") begin
             slot_cases();
             random_moves(frames / 4);
+            exhausted_pair_case();
+            drain_case();
             finish_run();
         end else if (test != "random") begin
             fail($sformatf("no test %s", test));
--- a/tb/unit/buffer_traffic.svh
+++ b/tb/unit/buffer_traffic.svh
@@ -49,6 +49,9 @@
     int len_mode = 0;
     int frame_lengths [$];
     int frame_kind = -1;
+    int frame_kinds [$];
+    int frame_packets [$];
+    int pause_pid = -1;
     int frames_to_make = 0;
     int frames_made = 0;
     int frames_out = 0;
@@ -101,7 +104,9 @@
             if (hold_mode || push_only) kind = K_PUSH;
         end
         if (frame_kind >= 0) kind = frame_kind;
+        if (frame_kinds.size() > 0) kind = frame_kinds.pop_front();
         npk = (kind >= K_CUT) ? 1 : $urandom_range(1, 4);
+        if (frame_packets.size() > 0) npk = frame_packets.pop_front();
         if (npk > len) npk = len;
         f_base.push_back(pool.size());
         f_len.push_back(len);
@@ -222,6 +227,7 @@
                 if (cur_pos == 0) begin
                     opened_pid = cur_pid;
                     opened_at = lead_cycle;
+                    if (cur_pid == pause_pid) pause_at = lead_cycle + 1;
                 end
                 present_beat();
             end
