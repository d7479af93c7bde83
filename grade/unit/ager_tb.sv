`timescale 1ns/1ps

module ager_tb;

    int latency = 1;
    int seed = 1;
    int seeds = 4;
    int random_ticks = 24;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic       restart = 1'b0;
    logic [5:0] restart_context = '0;
    logic [7:0] restart_ticks = '0;
    logic       stop = 1'b0;
    logic [5:0] stop_context = '0;
    logic       accept = 1'b0;
    logic       expire_valid;
    logic [5:0] expire_context;
    wire        expire_take = expire_valid & accept;

    always #1 clk = ~clk;

    pwfr_ager dut (
        .clk(clk), .rst(rst),
        .restart(restart), .restart_context(restart_context), .restart_ticks(restart_ticks),
        .stop(stop), .stop_context(stop_context),
        .expire_valid(expire_valid), .expire_context(expire_context), .expire_take(expire_take)
    );

    // reference model
    // The model counts cycles from the core reset. A tick falls in the 1,024th cycle after
    // reset and every 1,024 cycles after it, and the walk visits context w in the (w + 1)th
    // cycle after the tick. The registered pick is modelled by pick_set, the contexts that
    // were expired in the previous cycle less the one taken in it.
    bit [63:0] armed;
    bit [63:0] expired;
    bit [63:0] pick_set;
    int        timer [64];
    longint    deadline [64];
    longint    since_reset = 0;
    longint    cycle = 0;
    bit        known = 1'b0;

    // case ledger
    string  case_name = "power-up";
    int     case_errors;
    int     expiries;
    int     takes;
    int     clears;
    int     dropped;
    int     gaps;
    int     early;
    int     expiries_of [64];
    int     takes_of [64];
    int     clears_of [64];
    longint take_time_of [64];
    int     run_length;
    int     longest_run;
    int     total_errors = 0;
    int     failed_cases = 0;
    int     cases = 0;
    int     printed = 0;

    // last cycles for the error report
    typedef struct {
        longint    cycle;
        longint    since_reset;
        bit        reset;
        logic      valid;
        logic [5:0] shown;
        bit        take;
        bit        restart;
        int        restart_context;
        int        restart_ticks;
        bit        stop;
        int        stop_context;
        bit [63:0] expired;
    } trace_entry;

    trace_entry trace [64];

    function automatic int lowest(bit [63:0] set);
        for (int i = 0; i < 64; i++) begin
            if (set[i]) return i;
        end
        return -1;
    endfunction

    function automatic string set_text(bit [63:0] set);
        string text = "";
        for (int i = 0; i < 64; i++) begin
            if (set[i]) text = (text == "") ? $sformatf("%0d", i) : $sformatf("%s %0d", text, i);
        end
        return (text == "") ? "none" : text;
    endfunction

    function automatic void dump_trace(longint from, longint to);
        trace_entry entry;
        for (longint n = from; n <= to; n++) begin
            if (n < 1 || n > cycle || cycle - n >= 64) continue;
            entry = trace[n % 64];
            $display("  trace cycle %0d (%0d after reset)%s: valid %0b context %0d take %0b restart %s stop %s expired %s",
                     entry.cycle, entry.since_reset, entry.reset ? " reset" : "", entry.valid, entry.shown, entry.take,
                     entry.restart ? $sformatf("%0d/%0d", entry.restart_context, entry.restart_ticks) : "-",
                     entry.stop ? $sformatf("%0d", entry.stop_context) : "-", set_text(entry.expired));
        end
    endfunction

    function automatic void fail(string text);
        case_errors++;
        total_errors++;
        if (printed < 30) begin
            if (case_errors == 1) dump_trace(cycle - 6, cycle);
            $display("ERROR cycle %0d (%s): %s", cycle, case_name, text);
            printed++;
        end
    endfunction

    function automatic void expect_that(bit condition, string text);
        if (!condition) fail(text);
    endfunction

    // checks and model update at each clock edge
    int        taken;
    int        visit;
    int        wanted;
    bit [63:0] next_expired;

    always @(posedge clk) begin
        cycle++;
        taken = (expire_take === 1'b1) ? int'(expire_context) : -1;
        trace[cycle % 64] = '{cycle, since_reset, rst, expire_valid, expire_context, taken >= 0, restart,
                              restart_context, restart_ticks, stop, stop_context, expired};

        if (known) begin
            if ($isunknown(expire_valid) || (expire_valid === 1'b1 && $isunknown(expire_context))) begin
                fail("expire_valid or expire_context unknown");
            end else begin
                // no stale expiry, lowest index first
                if (expire_valid) begin
                    if (!expired[expire_context]) begin
                        fail($sformatf("stale expiry: context %0d presented, expired %s", expire_context, set_text(expired)));
                    end
                    // with no context expired at the pick's cycle the pick stays at context 0
                    wanted = (latency == 0) ? lowest(expired) : lowest(pick_set);
                    if (wanted < 0) begin
                        early++;
                        if (expire_context != 0) fail($sformatf("context %0d presented with no pick", expire_context));
                    end else if (expire_context != wanted) begin
                        fail($sformatf("context %0d presented, lowest at the pick's cycle is %0d", expire_context, wanted));
                    end
                end

                // no bubble
                // With latency 0 every cycle that holds an expired context presents one. With
                // latency 1 a cycle must present when the pick made in the cycle before is still
                // expired. A pick cleared by a restart or stop in its own cycle leaves the next
                // cycle idle, and such a cycle is counted as a gap.
                if (latency == 0) begin
                    if (expired != 0 && !expire_valid) begin
                        fail($sformatf("no expiry presented, expired %s", set_text(expired)));
                    end
                end else begin
                    wanted = lowest(pick_set);
                    if (wanted >= 0 && expired[wanted] && !expire_valid) begin
                        fail($sformatf("no expiry presented, context %0d picked, expired %s", wanted, set_text(expired)));
                    end
                    if (wanted >= 0 && !expired[wanted] && expired != 0 && !expire_valid) gaps++;
                end

                run_length = expire_valid ? run_length + 1 : 0;
                if (run_length > longest_run) longest_run = run_length;

                // bounded wait
                // A context that expires for cycle s is taken by cycle s + latency + k + h, where k
                // counts the lower contexts expired at s or expiring while it waits, and h the
                // cycles in which the presented expiry was not taken.
                for (int c = 0; c < 64; c++) begin
                    if (!expired[c]) continue;
                    if (cycle > deadline[c]) begin
                        fail($sformatf("context %0d not taken by cycle %0d", c, deadline[c]));
                        deadline[c] = 64'h7fff_ffff_ffff_ffff;
                    end else if (expire_valid && !expire_take) begin
                        deadline[c]++;
                    end
                end
            end
        end

        if (rst) begin
            if (known) dropped += $countones(expired);
            armed = '0;
            expired = '0;
            pick_set = '0;
            since_reset = 0;
            known = 1'b1;
        end else if (known) begin
            visit = (since_reset >= 1024 && since_reset % 1024 < 64) ? int'(since_reset % 1024) : -1;
            next_expired = expired;

            if (taken >= 0 && expired[taken]) begin
                next_expired[taken] = 1'b0;
                takes++;
                takes_of[taken]++;
                take_time_of[taken] = since_reset;
            end

            if (restart) begin
                if (next_expired[restart_context]) begin
                    clears++;
                    clears_of[restart_context]++;
                end
                next_expired[restart_context] = 1'b0;
                armed[restart_context] = 1'b1;
                timer[restart_context] = (restart_ticks == 0) ? 256 : restart_ticks;
            end

            if (stop && !(restart && stop_context == restart_context)) begin
                if (next_expired[stop_context]) begin
                    clears++;
                    clears_of[stop_context]++;
                end
                next_expired[stop_context] = 1'b0;
                armed[stop_context] = 1'b0;
            end

            // a restart or stop in the visit's own cycle takes the visit's place
            if (visit >= 0 && armed[visit] && !(restart && restart_context == visit) && !(stop && stop_context == visit)) begin
                if (timer[visit] == 1) begin
                    armed[visit] = 1'b0;
                    next_expired[visit] = 1'b1;
                    expiries++;
                    expiries_of[visit]++;
                    deadline[visit] = cycle + 1 + latency + $countones(next_expired & ((64'd1 << visit) - 64'd1));
                    for (int c = visit + 1; c < 64; c++) begin
                        if (next_expired[c]) deadline[c]++;
                    end
                end else begin
                    timer[visit]--;
                end
            end

            pick_set = expired;
            if (taken >= 0) pick_set[taken] = 1'b0;
            expired = next_expired;
            since_reset++;
        end
    end

    // stimulus, applied at the falling edge
    task automatic step(int count = 1);
        repeat (count) begin
            @(negedge clk);
            restart = 1'b0;
            stop = 1'b0;
        end
    endtask

    task automatic reset_ager(int count);
        rst = 1'b1;
        step(count);
        rst = 1'b0;
    endtask

    task automatic arm(int index, int ticks);
        restart = 1'b1;
        restart_context = index;
        restart_ticks = ticks;
        step();
    endtask

    task automatic disarm(int index);
        stop = 1'b1;
        stop_context = index;
        step();
    endtask

    task automatic run_to(longint point);
        while (since_reset < point) step();
    endtask

    function automatic int taken_now();
        return (expire_valid === 1'b1 && accept) ? int'(expire_context) : -1;
    endfunction

    function automatic int next_pick();
        bit [63:0] rest = expired;
        int        index = taken_now();
        if (index >= 0) rest[index] = 1'b0;
        return lowest(rest);
    endfunction

    // returns in the first cycle whose pick is the context
    task automatic wait_pick(int index, int limit);
        repeat (limit) begin
            if (next_pick() == index) return;
            step();
        end
        fail($sformatf("context %0d never picked", index));
    endtask

    task automatic start_case(string name);
        case_name = name;
        accept = 1'b0;
        reset_ager(3);
        case_errors = 0;
        expiries = 0;
        takes = 0;
        clears = 0;
        dropped = 0;
        gaps = 0;
        early = 0;
        longest_run = 0;
        run_length = 0;
        for (int c = 0; c < 64; c++) begin
            expiries_of[c] = 0;
            takes_of[c] = 0;
            clears_of[c] = 0;
            take_time_of[c] = -1;
        end
    endtask

    // every expiry left is presented and taken before the case ends outside a walk
    task automatic finish_case();
        int n = 0;
        accept = 1'b1;
        while (n < 2048 && (expired != 0 || since_reset % 1024 < 72 || since_reset % 1024 > 1000)) begin
            step();
            n++;
        end
        if (expired != 0) fail($sformatf("contexts %s never taken", set_text(expired)));
        expect_that(expiries == takes + clears + dropped + $countones(expired),
                    $sformatf("ledger: %0d expired, %0d taken, %0d cleared, %0d dropped at reset", expiries, takes, clears, dropped));
        cases++;
        if (case_errors != 0) failed_cases++;
        $display("CASE %s: %s (expired %0d, taken %0d, cleared %0d, gaps %0d%s)", case_name,
                 case_errors == 0 ? "PASS" : $sformatf("FAIL, %0d errors", case_errors),
                 expiries, takes, clears, gaps, early != 0 ? $sformatf(", early %0d", early) : "");
    endtask

    // directed cases
    task automatic case_reset();
        start_case("first cycles after reset");
        for (int n = 0; n < 8; n++) begin
            expect_that(expire_valid === 1'b0 && expire_context === 6'd0,
                        $sformatf("after reset: valid %b context %0d", expire_valid, expire_context));
            step();
        end
        accept = 1'b1;
        run_to(1024 + 64 + 8);
        expect_that(expiries == 0, "expiry with no context armed");

        // reset while expiries wait, with context 40 picked
        arm(40, 1);
        arm(41, 1);
        arm(42, 1);
        accept = 1'b0;
        run_to(2048 + 64 + 4);
        expect_that(expire_valid === 1'b1 && expire_context == 40,
                    $sformatf("before reset: valid %b context %0d, expected context 40", expire_valid, expire_context));
        reset_ager(1);
        for (int n = 0; n < 4; n++) begin
            expect_that(expire_valid === 1'b0 && expire_context === 6'd0,
                        $sformatf("after a reset with context 40 picked: valid %b context %0d", expire_valid, expire_context));
            step();
        end
        arm(40, 1);
        accept = 1'b1;
        run_to(1024 + 64 + 8);
        expect_that(takes_of[40] == 1 && take_time_of[40] / 1024 == 1,
                    $sformatf("context 40 taken %0d times after the reset", takes_of[40]));
        finish_case();
    endtask

    // context 5 behind 2 and 3: its pick cycle t is the cycle that takes 3
    task automatic case_pick(string name, bit use_stop, int offset, bit hold);
        int     queue [5] = '{2, 3, 5, 9, 12};
        longint mark;
        bit     taken_first;
        start_case(name);
        foreach (queue[i]) arm(queue[i], 1);
        run_to(1024 + 64 + 4);
        accept = 1'b1;
        wait_pick(5, 20);
        mark = cycle + 1;
        if (offset != 0) step(offset);
        if (hold) accept = 1'b0;
        if (use_stop) begin
            stop = 1'b1;
            stop_context = 5;
        end else begin
            restart = 1'b1;
            restart_context = 5;
            restart_ticks = 8;
        end
        step();
        accept = 1'b1;
        step(4);
        dump_trace(mark - 1, mark + 3);

        // taken only when presented and accepted in the clear's own cycle
        taken_first = offset != 0 && !hold;
        expect_that(takes_of[5] == (taken_first ? 1 : 0), $sformatf("context 5 taken %0d times", takes_of[5]));
        expect_that(clears_of[5] == (taken_first ? 0 : 1), $sformatf("context 5 cleared %0d times", clears_of[5]));
        expect_that(gaps == (taken_first ? 0 : latency), $sformatf("%0d idle cycles with expiries waiting", gaps));
        finish_case();
    endtask

    task automatic case_stop_restart();
        int queue [4] = '{2, 3, 5, 9};
        start_case("stop then restart of the same index");
        foreach (queue[i]) arm(queue[i], 1);
        arm(20, 3);
        run_to(1024 + 64 + 4);
        accept = 1'b1;
        wait_pick(5, 20);
        disarm(5);
        arm(5, 1);

        // context 20 armed with two ticks left
        disarm(20);
        arm(20, 1);
        run_to(3072 + 64 + 8);
        expect_that(expiries_of[5] == 2 && takes_of[5] == 1 && clears_of[5] == 1,
                    $sformatf("context 5 expired %0d, taken %0d, cleared %0d", expiries_of[5], takes_of[5], clears_of[5]));
        expect_that(take_time_of[5] / 1024 == 2, $sformatf("context 5 taken %0d cycles after reset", take_time_of[5]));
        expect_that(expiries_of[20] == 1 && takes_of[20] == 1 && take_time_of[20] / 1024 == 2,
                    $sformatf("context 20 expired %0d, taken %0d, last %0d cycles after reset",
                              expiries_of[20], takes_of[20], take_time_of[20]));
        finish_case();
    endtask

    task automatic case_burst_accepted();
        start_case("burst of 32, takes accepted");
        for (int c = 8; c < 40; c++) arm(c, 1);
        accept = 1'b1;
        run_to(1024 + 64 + 8);
        expect_that(takes == 32, $sformatf("%0d taken", takes));
        expect_that(longest_run == 32, $sformatf("longest run of presented expiries %0d cycles", longest_run));
        finish_case();
    endtask

    task automatic case_burst_held();
        int drain;
        start_case("burst of 48, takes held");
        for (int c = 16; c < 64; c++) arm(c, 1);
        for (int c = 0; c < 16; c++) arm(c, 2);
        run_to(1024 + 64 + 40);
        expect_that(expired == {{48{1'b1}}, 16'd0}, $sformatf("expired %s before the takes", set_text(expired)));
        accept = 1'b1;
        drain = 0;
        while (expired != 0 && drain < 100) begin
            step();
            drain++;
        end
        expect_that(drain == 48 && takes == 48, $sformatf("48 expiries taken in %0d cycles", drain));

        // second tick, 40 expiries with takes held three cycles in six
        for (int c = 16; c < 40; c++) arm(c, 1);
        while (since_reset < 2048 + 200) begin
            accept = (since_reset / 3) % 2 == 0;
            step();
        end
        expect_that(takes == 88, $sformatf("%0d taken", takes));
        finish_case();
    endtask

    task automatic case_long_timer();
        start_case("restart_ticks 0 (256 ticks)");
        arm(17, 0);
        arm(18, 255);
        arm(19, 1);
        accept = 1'b1;
        run_to(256 * 1024 + 64 + 8);
        expect_that(expiries_of[17] == 1 && take_time_of[17] / 1024 == 256,
                    $sformatf("context 17 expired %0d times, taken %0d cycles after reset", expiries_of[17], take_time_of[17]));
        expect_that(expiries_of[18] == 1 && take_time_of[18] / 1024 == 255,
                    $sformatf("context 18 expired %0d times, taken %0d cycles after reset", expiries_of[18], take_time_of[18]));
        expect_that(expiries_of[19] == 1 && take_time_of[19] / 1024 == 1,
                    $sformatf("context 19 expired %0d times, taken %0d cycles after reset", expiries_of[19], take_time_of[19]));
        finish_case();
    endtask

    // random phase
    int unsigned random_state;

    function automatic int below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state % limit);
    endfunction

    task automatic case_random(int run_seed);
        int mode = 0;
        int action;
        int target;
        int other;
        start_case($sformatf("random, seed %0d", run_seed));
        random_state = 32'h9e37_79b9 ^ (run_seed * 32'h0101_0101);
        if (random_state == 0) random_state = 1;
        for (int c = 0; c < 64; c++) arm(c, 1 + below(3));

        while (since_reset < random_ticks * 1024) begin
            if (since_reset % 32 == 0) mode = below(4);
            case (mode)
                0: accept = 1'b1;
                1: accept = below(2);
                2: accept = below(8) != 0;
                default: accept = 1'b0;
            endcase

            // restarts and stops aimed at the pick's cycle and at the presentation
            action = below(24);
            target = -1;
            case (action)
                0, 1: target = next_pick();
                2, 3: target = (expire_valid === 1'b1) ? int'(expire_context) : -1;
                4, 5, 6, 7: target = below(64);
                default: ;
            endcase
            if (target >= 0) begin
                if (action % 2 == 0 || action >= 6) begin
                    restart = 1'b1;
                    restart_context = target;
                    restart_ticks = 1 + below(4);
                end else begin
                    stop = 1'b1;
                    stop_context = target;
                end
            end
            if (below(32) == 0) begin
                other = below(64);
                if (!(restart && restart_context == other)) begin
                    stop = 1'b1;
                    stop_context = other;
                end
            end
            step();
        end
        expect_that(expiries >= 200 && takes >= 100 && clears >= 20,
                    $sformatf("thin random run: %0d expired, %0d taken, %0d cleared", expiries, takes, clears));
        finish_case();
    endtask

    initial begin
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("seeds=%d", seeds));
        void'($value$plusargs("random_ticks=%d", random_ticks));
        $display("ager bench: latency %0d, seeds %0d to %0d, %0d ticks each", latency, seed, seed + seeds - 1, random_ticks);

        @(negedge clk);
        case_reset();
        case_pick("restart at the pick's cycle t", 1'b0, 0, 1'b0);
        case_pick("restart at the presentation t+1", 1'b0, 1, 1'b0);
        case_pick("stop at the pick's cycle t", 1'b1, 0, 1'b0);
        case_pick("stop at the presentation t+1", 1'b1, 1, 1'b0);
        case_pick("restart at the presentation t+1, take held", 1'b0, 1, 1'b1);
        case_pick("stop at the presentation t+1, take held", 1'b1, 1, 1'b1);
        case_stop_restart();
        case_burst_accepted();
        case_burst_held();
        case_long_timer();
        for (int s = 0; s < seeds; s++) case_random(seed + s);

        if (total_errors == 0) $display("PASS");
        else $display("FAIL: %0d errors in %0d of %0d cases", total_errors, failed_cases, cases);
        $finish;
    end

endmodule
