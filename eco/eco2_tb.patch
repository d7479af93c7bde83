--- a/tb/pwfr_tb.sv
+++ b/tb/pwfr_tb.sv
@@ -321,6 +321,7 @@
     int ea_seg [0:MAX_EXP-1];
     int ea_nseg [0:MAX_EXP-1];
     bit ea_done [0:MAX_EXP-1];
+    bit ea_port_cut [0:MAX_EXP-1];
     int ea_next [0:MAX_EXP-1];
     int ea_head [0:1023];
     int ea_tail [0:1023];
@@ -352,6 +353,7 @@
             ep_flags[i] = 0;
             ea_flags[i] = 0;
             ea_done[i] = 0;
+            ea_port_cut[i] = 0;
             ea_next[i] = -1;
         end
         for (int i = 0; i < 1024; i++) begin
@@ -385,6 +387,16 @@
     // clk_ac phase of the clk_core edge after which rst_core_n last rose
     int core_release_phase = 0;
 
+    // divider phase and slot counter as the bench derives them
+    // The phase loads 1 at the edge after a div_sync sample and counts otherwise. The slot
+    // takes the phase of the previous cycle while the core is in reset, which leaves it one
+    // less than the phase at the release, and then counts on every cycle. The hold after a
+    // move is not modelled, so the slot is known up to the first hold after a move.
+    logic [1:0] model_phase = 2'd0;
+    logic [1:0] model_slot = 2'd0;
+    bit model_sync = 0;
+    longint core_low_edge = -1;
+
     // moves in the workload
     localparam int MOVE_WINDOW = 256;
     localparam int MOVE_SETTLE = 96;
@@ -397,7 +409,7 @@
     int refused_total = 0;
 
     // directed moves, in rounds of their own after the measured moves
-    localparam int DIRECTED_ROUNDS = 9;
+    localparam int DIRECTED_ROUNDS = 15;
     localparam int DIRECTED_CASES = 28;
     localparam int DIRECTED_COUNT = 2 * MOVE_SETTLE + MOVE_WINDOW / 2;
     localparam int IDLE_DRY = 32;
@@ -407,10 +419,21 @@
     int directed_measured = 0;
 
     // gap cases and their baselines
-    localparam int GAP_CASES = 8;
+    localparam int GAP_CASES = 22;
     int gap_measured = 0;
     int refused_after_gaps = 0;
 
+    // gaps placed against the slot
+    // A PSN beat missing at clk_psn edge g holds back the odd half of the cell before it, which
+    // would have reached the buffer writer at core edge g + WRITER_LATENCY at full rate.
+    localparam int WRITER_LATENCY = 6;
+    int psn_gap_mask = 0;
+    bit gap_hole = 0;
+    longint gap_holes [$];
+    int gap_windows = 0;
+    real gap_worst_ac_gbps = 0.0;
+    string gap_worst_after = "";
+
     bit rate_on = 0;
     int rate_skip = 0;
     longint rate_offered = 0;
@@ -448,6 +471,16 @@
         return !rst_ac_n || !rst_core_n;
     endfunction
 
+    // errored frames behind ac_tx back-pressure
+    // From the first beat of a PSN packet that ends in an error until its AC frame is done,
+    // ac_tx takes a beat at one clk_ac edge in ERR_HOLD_EVERY. The reader's cell queue then
+    // fills, and the frame's last cell waits at its head with the next frame's cells behind it.
+    localparam int ERR_HOLD_EVERY = 2;
+    localparam int ERR_HOLD_LIMIT = 256;
+    int err_hold_frame = -1;
+    int err_hold_edges = 0;
+    int err_hold_cases = 0;
+
     // PSN ingress driver
     int psn_q [$];
     int psn_cur = -1;
@@ -500,17 +533,29 @@
     function automatic void mark_ac_cut(input int idx);
         int e;
         e = fld(cmd_mem[idx], 125, 16);
-        if (e != NO_FRAME) ea_flags[e] = ea_flags[e] | F_CUT;
+        if (e != NO_FRAME) begin
+            ea_flags[e] = ea_flags[e] | F_CUT;
+            ea_port_cut[e] = 1;
+        end
     endfunction
 
     task automatic psn_rx_edge();
         if (refuse_on && psn_rx_valid && !s_psn_rx_ready) refuse_count++;
+        if (gap_hole) begin
+            gap_holes.push_back(edge_n);
+            gap_hole = 0;
+        end
         if (psn_rx_valid && s_psn_rx_ready) begin
             psn_rx_beats_total++;
             last_activity_edge = edge_n;
             if (measure_on) meas_rx_beats++;
             if (psn_dom_rst() && psn_rst_edges > K_EDGES) fail("psn_rx accepted a beat during reset");
             if (!psn_dom_rst() && psn_open_edges <= 5) fail("psn_rx accepted a beat within 5 clk_psn edges of a reset release");
+            if (psn_beat == 0 && fld(cmd_mem[psn_cur], 124, 1) != 0 && fld(cmd_mem[psn_cur], 125, 16) != NO_FRAME) begin
+                err_hold_frame = fld(cmd_mem[psn_cur], 125, 16);
+                err_hold_edges = ERR_HOLD_LIMIT;
+                err_hold_cases++;
+            end
             if (psn_beat == 0 && fld(cmd_mem[psn_cur], 141, 2) != 0) begin
                 lat_pending = 1;
                 lat_start = edge_n;
@@ -582,6 +627,16 @@
             psn_rx_valid = 1'b0;
             return;
         end
+        if (psn_gap_mask != 0) begin
+            bit hole;
+            hole = psn_gap_mask[0];
+            psn_gap_mask = psn_gap_mask >> 1;
+            if (hole) begin
+                gap_hole = 1;
+                psn_rx_valid = 1'b0;
+                return;
+            end
+        end
         if (psn_cur < 0 && psn_q.size() > 0) begin
             psn_cur = psn_q.pop_front();
             psn_beat = 0;
@@ -924,8 +979,12 @@
         int limit;
         if (ea_pw[e] != at_pw) return 1'b0;
         if (prefix) begin
-            if (!err || at_n > ea_len[e]) return 1'b0;
-            limit = at_n;
+            // a frame cut by a PSN port reset may end with an error beat of 32 undefined bytes,
+            // after whole core beats of the PSN frame less its 8-byte header
+            if (!err) return 1'b0;
+            if (ea_port_cut[e] && at_n >= 32 && at_n - 32 < ea_len[e] && (at_n - 24) % 32 == 0) limit = at_n - 32;
+            else if (at_n > ea_len[e]) return 1'b0;
+            else limit = at_n;
         end else begin
             if (at_n != ea_len[e] || err != (ea_err[e] != 0)) return 1'b0;
             limit = at_n;
@@ -1118,6 +1177,13 @@
                 if (first_ref < 0) first_ref = edge_n + 4;
             end
             psn_next = divided_edge(edge_n + 1, 2, psn_last);
+
+            // the reset synchronizer releases the slot well within 64 cycles
+            if (!rst_core_n) core_low_edge = edge_n;
+            if (core_low_edge < 0 || edge_n < core_low_edge + 64) model_slot = model_phase;
+            else model_slot = model_slot + 2'd1;
+            model_phase = model_sync ? 2'd1 : model_phase + 2'd1;
+            model_sync = div_sync;
             -> tick;
 
             // outputs of the divided domains change only after their own edges
@@ -1174,6 +1240,11 @@
             if (ac_e) begin
                 ac_rx_drive();
                 ac_tx_ready = !quiet && !gap(gap_ac_tx);
+                if (err_hold_edges > 0 && ea_done[err_hold_frame]) err_hold_edges = 0;
+                if (err_hold_edges > 0) begin
+                    err_hold_edges--;
+                    if (err_hold_edges % ERR_HOLD_EVERY != 0) ac_tx_ready = 1'b0;
+                end
             end
         end
     end
@@ -1381,7 +1452,10 @@
 
     task automatic mark_all_pending_optional();
         for (int e = ep_ptr; e < ep_n; e++) ep_flags[e] = ep_flags[e] | F_OPT;
-        for (int e = 0; e < ea_n; e++) ea_flags[e] = ea_flags[e] | F_OPT | F_CUT;
+        for (int e = 0; e < ea_n; e++) begin
+            ea_flags[e] = ea_flags[e] | F_OPT | F_CUT;
+            ea_port_cut[e] = 1;
+        end
         for (int i = 0; i < 1024; i++) begin
             seq_off[i] = 0;
             relearn_pending[i] = 0;
@@ -1790,6 +1864,100 @@
         repeat (2 * MOVE_SETTLE) @(tick);
     endtask
 
+    function automatic int slot_at(input longint e);
+        return int'((longint'(model_slot) + e - edge_n) & 3);
+    endfunction
+
+    function automatic string slot_name(input int slot);
+        return $sformatf("slot %0d (writer in pair %0d, %s cycle)", slot, slot >> 1, (slot & 1) ? "second" : "first");
+    endfunction
+
+    // Edges without a beat inside a packet, bit k of pattern for the k-th clk_psn edge from the
+    // gap. In step an odd half meets the writer on a slot's second cycle, so position picks
+    // slot 1 or 3. With shift set, a single div_sync sample one core edge after a clk_psn edge
+    // moves the phase by shift, and the gap takes the first clk_psn edge of the new phase. The
+    // writer has run dry for no cycle since the move, so the slot counter has not held and
+    // the odd half meets the writer on a slot's first cycle, at a slot that the move decides.
+    // Every beat refused from the set-up to DIRECTED_COUNT core edges after the last hole
+    // counts after the gaps.
+    task automatic gap_slot_case(input int pattern, input int position, input int shift);
+        int span;
+        int refused;
+        int holes;
+        longint start;
+        longint rx_beats;
+        longint ac_beats;
+        real window_ns;
+        real rx_gbps;
+        real ac_gbps;
+        string name;
+    
+        span = $clog2(pattern + 1);
+        holes = $countones(pattern);
+        refuse_count = 0;
+        refuse_on = 1;
+        gap_holes.delete();
+        forever begin
+            @(tick);
+            if (psn_e && psn_rx_valid && psn_cur >= 0 && psn_beat >= 1 && psn_nbeats - psn_beat >= span + 3) begin
+                if (shift == 0 && slot_at(edge_n + 2 + WRITER_LATENCY) == position) break;
+                if (shift != 0 && (model_phase + 1) % 4 == (4 - shift) % 4) break;
+            end
+            if (psn_q.size() == 0) begin
+                fail("PSN traffic ran out before a gap case");
+                refuse_on = 0;
+                return;
+            end
+        end
+        if (shift != 0) begin
+            send_div_sync(1);
+            @(tick);
+        end
+        psn_gap_mask = pattern;
+        start = edge_n;
+        rx_beats = psn_rx_beats_total;
+        ac_beats = ac_tx_beats_total;
+        while (gap_holes.size() < holes && edge_n < start + 4 * span + 8) @(tick);
+        repeat (DIRECTED_COUNT) @(tick);
+        refuse_on = 0;
+        refused = refuse_count;
+        window_ns = (edge_n - start) * period;
+        rx_gbps = 512.0 * (psn_rx_beats_total - rx_beats) / window_ns;
+        ac_gbps = 1024.0 * (ac_tx_beats_total - ac_beats) / window_ns;
+
+        if (pattern == 5) name = "one clk_psn edge without a beat, one beat and one more edge without";
+        else if (span == 1) name = "one clk_psn edge without a beat";
+        else name = $sformatf("%0d clk_psn edges without a beat", span);
+        // the move as the specification counts it: loaded phase less the phase it replaces
+        if (shift != 0) name = {name, $sformatf(" after a move by %0d", shift)};
+        else name = {name, " in step"};
+        if (gap_holes.size() != holes) begin
+            fail($sformatf("gap case, %s: %0d of %0d planned edges without a beat", name, gap_holes.size(), holes));
+        end else begin
+            for (int i = 0; i < holes; i++) begin
+                longint hole;
+                hole = gap_holes[i];
+                if (i > 0 && hole == gap_holes[i - 1] + 2) continue;
+                $display("gap case, %s: no beat at core edge %0d (clk_ac phase %0d), reached the writer at %s, odd half",
+                         name, hole, ac_phase(hole), slot_name(slot_at(hole + WRITER_LATENCY)));
+            end
+        end
+        $display("gap case, %s: %0d PSN beats refused, %0.2f Gb/s in, %0.2f Gb/s out on ac_tx over %0.1f ns",
+                 name, refused, rx_gbps, ac_gbps, window_ns);
+        if (gap_windows == 0 || ac_gbps < gap_worst_ac_gbps) begin
+            gap_worst_ac_gbps = ac_gbps;
+            gap_worst_after = name;
+        end
+        gap_windows++;
+        gap_measured++;
+        refused_after_gaps += refused;
+        if (shift == 0 && slot_at(gap_holes[0] + WRITER_LATENCY) != position)
+            fail($sformatf("gap case, %s: planned for slot %0d", name, position));
+        if (refused != 0) fail($sformatf("%0d PSN beats refused after a gap case, %s", refused, name));
+        if (psn_q.size() == 0) fail("PSN traffic ran out during a gap case");
+        repeat (2 * MOVE_SETTLE) @(tick);
+    endtask
+
     // two single-sample odd moves three core cycles apart, left in place for the next reset
     task automatic move_pair(input int shift);
         int refused;
@@ -1828,7 +1996,32 @@
             5: for (int lead = 1; lead <= 3; lead++) directed_case(1, 1, lead);
             6: for (int lead = -3; lead <= -1; lead++) directed_case(1, 1, lead);
             7: for (int lead = 1; lead <= 3; lead++) directed_case(1, 3, lead);
-            default: for (int lead = -3; lead <= -1; lead++) directed_case(1, 3, lead);
+            8: for (int lead = -3; lead <= -1; lead++) directed_case(1, 3, lead);
+
+            // gaps against the slot; a case after a move ends its round, since the
+            // slot's hold after it is not modelled
+            9: begin
+                gap_slot_case(1, 1, 0);
+                gap_slot_case(1, 3, 0);
+                gap_slot_case(1, 0, 1);
+            end
+            10: begin
+                gap_slot_case(3, 1, 0);
+                gap_slot_case(3, 3, 0);
+                gap_slot_case(1, 0, 3);
+            end
+            11: begin
+                gap_slot_case(7, 1, 0);
+                gap_slot_case(7, 3, 0);
+                gap_slot_case(3, 0, 1);
+            end
+            12: begin
+                gap_slot_case(5, 1, 0);
+                gap_slot_case(5, 3, 0);
+                gap_slot_case(3, 0, 3);
+            end
+            13: gap_slot_case(7, 0, 1);
+            default: gap_slot_case(7, 0, 3);
         endcase
     endtask
 
@@ -1847,6 +2040,9 @@
         // beats refused in the gap cases count here only beyond their baselines
         $display("FIGURE psn_rx_refused_across_moves %0d", refused_total);
         $display("FIGURE psn_rx_refused_after_gaps %0d", refused_after_gaps);
+        if (gap_windows > 0)
+            $display("gap windows: %0d, worst ac_tx rate %0.2f Gb/s, after %s", gap_windows, gap_worst_ac_gbps,
+                     gap_worst_after);
         if (worst_rx_gbps < 272.0)
             fail($sformatf("PSN ingress %0.2f Gb/s, under 272, in the steady window %s", worst_rx_gbps, worst_rx_after));
         if (worst_tx_gbps < 272.0)
@@ -2126,6 +2322,9 @@
                  psn_tx_beats_total, ac_rx_beats_total, ac_tx_beats_total);
         $display("either-way error frames: %0d came, %0d dropped; %0d overtakes by cut-through; %0d frames lost at a port reset; %0d numbers unused after an AC cut",
                  alt_came, alt_missed, overtakes, losses, relearns);
+        if (err_hold_cases > 0)
+            $display("%0d errored PSN packets with ac_tx taking one beat in %0d until their frames were done",
+                     err_hold_cases, ERR_HOLD_EVERY);
         if (random_moves) begin
             $display("div_sync pulses in mid-frame: %0d moves by 0, %0d by 1, %0d by 2, %0d by 3",
                      moves_by[0], moves_by[1], moves_by[2], moves_by[3]);
--- /dev/null
+++ b/tb/eco2_slot_monitor.sv
@@ -0,0 +1,204 @@
+`timescale 1ns/1ps
+
+module eco2_slot_monitor;
+
+    localparam int HISTORY = 1024;
+
+    // one gap: a run of clk_psn edges without a beat inside a packet
+    typedef struct {
+        longint first_hole;
+        longint last_hole;
+        bit printed;
+        longint before_edge;
+        logic [511:0] before_data;
+        longint after_edge;
+        longint even_placed;
+        longint odd_valid;
+        longint reached;
+        int design_slot;
+        bit between;
+        bit resolved;
+    } gap_t;
+
+    gap_t gaps [$];
+
+    // results
+    int cases_checked = 0;
+    int printed_gaps = 0;
+    int printed_mismatches = 0;
+    int model_gaps = 0;
+    int model_off = 0;
+    int between_gaps = 0;
+    int unresolved_gaps = 0;
+    int seen_holes = 0;
+    longint seen_skip = -1;
+    int seen_cases = 0;
+
+    // design registers by edge
+    logic [1:0] slot_by_edge [0:HISTORY-1];
+
+    // beats on psn_rx
+    logic [511:0] offered_data;
+    logic offered_eop;
+    longint beats_seen = 0;
+    longint beat_edges [$];
+    logic [511:0] beat_data [$];
+    logic beat_eop [$];
+
+    function automatic void add_gap(input longint hole, input bit printed);
+        gap_t gap;
+        if (printed && gaps.size() > 0 && gaps[$].printed && hole == gaps[$].last_hole + 2) begin
+            gaps[$].last_hole = hole;
+            return;
+        end
+        gap.first_hole = hole;
+        gap.last_hole = hole;
+        gap.printed = printed;
+        gap.before_edge = -1;
+        gap.after_edge = -1;
+        gap.even_placed = -1;
+        gap.odd_valid = -1;
+        gap.reached = -1;
+        gap.design_slot = -1;
+        gap.between = 0;
+        gap.resolved = 0;
+        gaps.push_back(gap);
+    endfunction
+
+    // compare the gaps of a case once the bench has counted it
+    // The directed-move cases print no slot, so their model slot is compared for the record
+    // but only a printed slot that differs fails the run.
+    function automatic void close_case();
+        int index;
+        int round;
+        bit checked;
+        checked = (gaps.size() > 0);
+        index = seen_cases + 1;
+        round = pwfr_tb.move_round - 4;
+        foreach (gaps[i]) begin
+            int model;
+            string where;
+            model = pwfr_tb.slot_at(gaps[i].first_hole + pwfr_tb.WRITER_LATENCY);
+            where = $sformatf("slot monitor: case %0d, round %0d, gap at core edge %0d (%0d edge%s)", index, round,
+                              gaps[i].first_hole, (gaps[i].last_hole - gaps[i].first_hole) / 2 + 1,
+                              (gaps[i].last_hole == gaps[i].first_hole) ? "" : "s");
+            if (gaps[i].between) begin
+                between_gaps++;
+                $display("%s: between packets, no half held back, model slot %0d (not printed)", where, model);
+            end else if (!gaps[i].resolved) begin
+                checked = 0;
+                unresolved_gaps++;
+                $error("%s: the missing half was not found at the writer", where);
+            end else begin
+                $display("%s: %s slot %0d, design slot %0d at core edge %0d, %0d cycles after the gap: %s", where,
+                         gaps[i].printed ? "printed" : "model", model, gaps[i].design_slot, gaps[i].reached,
+                         gaps[i].reached - gaps[i].first_hole,
+                         (model == gaps[i].design_slot) ? "agree" : (gaps[i].printed ? "MISMATCH" : "off, not printed"));
+                if (gaps[i].printed) begin
+                    printed_gaps++;
+                    if (model != gaps[i].design_slot) begin
+                        printed_mismatches++;
+                        $error("%s: printed slot %0d, design slot %0d", where, model, gaps[i].design_slot);
+                    end
+                end else begin
+                    model_gaps++;
+                    if (model != gaps[i].design_slot) model_off++;
+                end
+            end
+        end
+        if (checked) cases_checked++;
+        else $error("slot monitor: case %0d, round %0d was not checked", index, round);
+        gaps.delete();
+    endfunction
+
+    always @(negedge pwfr_tb.clk_core) begin
+        longint now;
+        now = pwfr_tb.edge_n;
+        slot_by_edge[now % HISTORY] = pwfr_tb.dut.u_buffer_manager.slot;
+
+        // accepted beat, with the data offered before the edge
+        if (pwfr_tb.psn_rx_beats_total != beats_seen) begin
+            beats_seen = pwfr_tb.psn_rx_beats_total;
+            beat_edges.push_back(now);
+            beat_data.push_back(offered_data);
+            beat_eop.push_back(offered_eop);
+            if (beat_edges.size() > 16) begin
+                void'(beat_edges.pop_front());
+                void'(beat_data.pop_front());
+                void'(beat_eop.pop_front());
+            end
+            foreach (gaps[i]) begin
+                if (gaps[i].after_edge < 0 && gaps[i].before_edge >= 0 && now > gaps[i].last_hole)
+                    gaps[i].after_edge = now;
+            end
+        end
+        offered_data = pwfr_tb.psn_rx_data;
+        offered_eop = pwfr_tb.psn_rx_eop;
+
+        // new gaps: holes of the slot cases, skipped edges of the directed moves
+        if (pwfr_tb.gap_holes.size() < seen_holes) seen_holes = 0;
+        while (seen_holes < pwfr_tb.gap_holes.size()) begin
+            add_gap(pwfr_tb.gap_holes[seen_holes], 1);
+            seen_holes++;
+        end
+        if (pwfr_tb.skip_edge != seen_skip) begin
+            seen_skip = pwfr_tb.skip_edge;
+            if (seen_skip >= 0) add_gap(seen_skip, 0);
+        end
+
+        // follow each gap's cell to the writer
+        foreach (gaps[i]) begin
+            if (gaps[i].resolved || now < gaps[i].first_hole) continue;
+            if (gaps[i].before_edge < 0) begin
+                for (int b = beat_edges.size() - 1; b >= 0; b--) begin
+                    if (beat_edges[b] < gaps[i].first_hole) begin
+                        gaps[i].before_edge = beat_edges[b];
+                        gaps[i].before_data = beat_data[b];
+                        if (beat_eop[b]) begin
+                            gaps[i].between = 1;
+                            gaps[i].resolved = 1;
+                        end
+                        break;
+                    end
+                end
+            end
+            if (gaps[i].before_edge < 0 || gaps[i].between) continue;
+            if (gaps[i].even_placed < 0 && pwfr_tb.dut.u_buffer_manager.u_writer.place &&
+                !pwfr_tb.dut.u_buffer_manager.u_writer.beat_half &&
+                pwfr_tb.dut.u_buffer_manager.u_writer.head_data == gaps[i].before_data[319:64])
+                gaps[i].even_placed = now;
+            if (gaps[i].odd_valid < 0 && pwfr_tb.dut.u_buffer_manager.bw_valid &&
+                pwfr_tb.dut.u_buffer_manager.bw_data[191:0] == gaps[i].before_data[511:320])
+                gaps[i].odd_valid = now;
+            if (gaps[i].reached < 0 && gaps[i].even_placed >= 0 && gaps[i].odd_valid >= 0 && gaps[i].after_edge >= 0) begin
+                // The missing half would have entered the queue at the missing edge plus the input
+                // latency that the late half shows, and is taken one cycle later unless the even half
+                // ahead of it is still waiting in the queue.
+                longint due;
+                due = gaps[i].first_hole + (gaps[i].odd_valid - gaps[i].after_edge) + 1;
+                gaps[i].reached = (due > gaps[i].even_placed + 1) ? due : gaps[i].even_placed + 1;
+            end
+            if (gaps[i].reached >= 0 && now >= gaps[i].reached) begin
+                gaps[i].design_slot = slot_by_edge[gaps[i].reached % HISTORY];
+                gaps[i].resolved = 1;
+            end
+        end
+
+        if (pwfr_tb.gap_measured != seen_cases) begin
+            close_case();
+            seen_cases = pwfr_tb.gap_measured;
+        end
+    end
+
+    final begin
+        $display("slot monitor: %0d of %0d gap cases checked, %0d printed slots compared, %0d mismatched",
+                 cases_checked, pwfr_tb.GAP_CASES, printed_gaps, printed_mismatches);
+        $display("slot monitor: directed-move gaps, %0d model slots compared, %0d off, %0d between packets", model_gaps,
+                 model_off, between_gaps);
+        if (cases_checked == pwfr_tb.GAP_CASES && unresolved_gaps == 0 && printed_mismatches == 0 && printed_gaps > 0)
+            $display("SLOT MONITOR PASS");
+        else
+            $display("SLOT MONITOR FAIL");
+    end
+
+endmodule
