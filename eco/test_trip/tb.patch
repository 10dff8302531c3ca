--- a/tb/blm_tb.sv
+++ b/tb/blm_tb.sv
@@ -894,12 +894,13 @@
             merged = (32'(reg_inject_turns) & ~mask) | (data & mask);
             reg_inject_turns = merged[7:0];
         end else if (address == ADDR_REARM) begin
+            // A test trip in the write of a rearm wins, as a trip in the cycle of a rearm does
             if (strobe[0])
-                for (int c = 0; c < 4; c++)
-                    if (data[c] && tripped[c]) begin
-                        tripped[c] = 1'b0;
-                        update_permit(c, at, OTHER_SETTLE);
-                    end
+                for (int c = 0; c < 4; c++) begin
+                    if (data[c]) tripped[c] = 1'b0;
+                    if (data[4 + c] && armed[c]) tripped[c] = 1'b1;
+                    update_permit(c, at, OTHER_SETTLE);
+                end
         end else if (kind == KIND_READ_WRITE && address >= 16'h0100 && address < 16'h0300) begin
             channel = (int'(address) - 'h100) / 'h80;
             window = ((int'(address) - 'h100) % 'h80) / 'h10;
@@ -3356,6 +3357,565 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Test trip
+    // ------------------------------------------------------------------
+
+    localparam int WATCH_LENGTH = 512;
+    localparam int WATCH_TAIL = 48;
+    localparam int LOSS_WORDS = 6;
+    localparam longint THRESHOLD_FLOOR = -(longint'(1) <<< 36);
+    localparam longint THRESHOLD_CEILING = 40'sh7F_FFFF_FFFF;
+    localparam real WATCH_ALL = 1.0e18;
+    // Core reset falls this many clk_core cycles after a test-trip write is presented
+    localparam int CORE_OFFSETS [6] = '{-4, 1, 3, 5, 7, 11};
+
+    bit         watch_on = 1'b0;
+    int         watch_count = 0;
+    real        watch_time [WATCH_LENGTH];
+    logic [3:0] watch_permit [WATCH_LENGTH];
+    bit         watch_bvalid [WATCH_LENGTH];
+    real        watch_accepted;
+    real        watch_responded;
+    logic [3:0] steady_mask = 4'b0000;
+    logic [3:0] steady_value = 4'b0000;
+
+    // Sample the permits and bvalid at every clk_core edge, as the monitor does, and hold the steady permits
+    always @(posedge clk_core) begin
+        if (watch_on && watch_count < WATCH_LENGTH) begin
+            watch_time[watch_count] = $realtime;
+            watch_permit[watch_count] = prm_permit;
+            watch_bvalid[watch_count] = s_axi_bvalid === 1'b1;
+            watch_count++;
+        end
+        for (int c = 0; c < 4; c++)
+            if (steady_mask[c] && prm_permit[c] !== steady_value[c]) begin
+                fail($sformatf("prm_permit[%0d] changed to %b, it must hold %b", c, prm_permit[c], steady_value[c]));
+                steady_mask[c] = 1'b0;
+            end
+    end
+
+    function automatic void hold_permits(input logic [3:0] channels);
+        steady_value = (steady_value & ~channels) | (prm_permit & channels);
+        steady_mask = steady_mask | channels;
+    endfunction
+
+    task automatic watch_begin(input bit at_once);
+        if (!at_once) axi_align();
+        watch_count = 0;
+        watch_accepted = -1.0;
+        watch_responded = -1.0;
+        watch_on = 1'b1;
+    endtask
+
+    task automatic watch_end();
+        wait_cycles(WATCH_TAIL);
+        watch_on = 1'b0;
+        if (watch_count >= WATCH_LENGTH) fail("bench: the permit watch is full");
+    endtask
+
+    // A REARM write inside a watch, which keeps its acceptance and response
+    task automatic watch_rearm(input logic [31:0] data, input logic [3:0] strobe);
+        logic [1:0] response;
+        bit answered;
+        real accepted;
+        axi_write_now(ADDR_REARM, data, strobe, response, answered, accepted);
+        if (!answered || response !== OKAY) fail($sformatf("REARM write of %02h answered %0d", data[7:0], response));
+        watch_accepted = accepted;
+        watch_responded = write_responded;
+    endtask
+
+    task automatic watched_rearm(input logic [31:0] data, input logic [3:0] strobe, input bit at_once);
+        watch_begin(at_once);
+        watch_rearm(data, strobe);
+        watch_end();
+    endtask
+
+    // Judge the watch up to a time limit. A REARM write acts at the clk_core edge that raises bvalid, so falling
+    // and rising permits must change at that edge and only there, and the others must not move.
+    function automatic void judge_watch(input logic [3:0] falling, input logic [3:0] rising, input real limit, input string label);
+        int raise, last, change, moves, low_before, shortest, problems;
+        string problem;
+        raise = -1;
+        last = -1;
+        shortest = -1;
+        problems = 0;
+        for (int k = 0; k < watch_count && watch_time[k] <= limit; k++) begin
+            last = k;
+            if (raise < 0 && watch_accepted > 0.0 && watch_time[k] > watch_accepted && watch_bvalid[k]) raise = k;
+        end
+
+        for (int c = 0; c < 4; c++) begin
+            change = -1;
+            moves = 0;
+            for (int k = 1; k <= last; k++)
+                if (watch_permit[k][c] !== watch_permit[k - 1][c]) begin
+                    if (change < 0) change = k;
+                    moves++;
+                end
+            problem = "";
+            if (last < 1) begin
+                problem = "has no samples";
+            end else if (falling[c] || rising[c]) begin
+                if (watch_permit[0][c] !== falling[c]) problem = $sformatf("is %b before the write", watch_permit[0][c]);
+                else if (moves == 0) problem = falling[c] ? "does not fall" : "does not rise";
+                else if (moves != 1) problem = $sformatf("changes %0d times, expected once", moves);
+                else if (raise < 0) problem = $sformatf("%0s, but bvalid did not rise to time it", falling[c] ? "falls" : "rises");
+                else if (change != raise)
+                    problem = $sformatf("%0s %0d clk_core cycles %0s the edge that raises bvalid", falling[c] ? "falls" : "rises",
+                                        change > raise ? change - raise : raise - change, change > raise ? "after" : "before");
+            end else if (moves != 0) begin
+                problem = $sformatf("changes from %b to %b %0d cycles into the watch", watch_permit[0][c], watch_permit[change][c], change);
+            end
+            if (problem != "") begin
+                fail($sformatf("%0s: prm_permit[%0d] %0s", label, c, problem));
+                problems++;
+            end
+
+            // Count the cycles in which a fallen permit is low before the response is taken
+            if (problem == "" && falling[c]) begin
+                low_before = 0;
+                for (int k = change; k <= last; k++)
+                    if (watch_time[k] <= watch_responded + 0.001) low_before++;
+                if (shortest < 0 || low_before < shortest) shortest = low_before;
+            end
+        end
+
+        if (problems != 0)
+            progress($sformatf("%0s: %0d permits wrong", label, problems));
+        else if (falling != 0 && raise >= 0)
+            progress($sformatf("%0s: bvalid rose at clk_core edge %0d of the watch, permits %b fell at that edge and were low %0d cycles before the response was taken",
+                               label, raise, falling, shortest));
+        else if (rising != 0 && raise >= 0)
+            progress($sformatf("%0s: bvalid rose at clk_core edge %0d of the watch, permits %b rose at that edge", label, raise, rising));
+        else
+            progress($sformatf("%0s: permits held at %b for %0d cycles", label, watch_permit[0], last + 1));
+    endfunction
+
+    // STATUS trip latches and permits, against the values given and the model
+    task automatic expect_latches(input logic [3:0] latches, input logic [3:0] permits, input string label);
+        logic [31:0] data;
+        logic [3:0] model_latches, model_permits;
+        reg_read(ADDR_STATUS, data);
+        for (int c = 0; c < 4; c++) begin
+            model_latches[c] = tripped[c];
+            model_permits[c] = permit_model[c];
+        end
+        if (data[11:8] !== latches || data[7:4] !== permits)
+            fail($sformatf("%0s: STATUS shows trip latches %b and permits %b, expected %b and %b", label, data[11:8], data[7:4], latches, permits));
+        if (model_latches !== latches || model_permits !== permits)
+            fail($sformatf("bench: %0s: the model has trip latches %b and permits %b", label, model_latches, model_permits));
+    endtask
+
+    task automatic wait_armed(input logic [3:0] channels);
+        longint limit;
+        limit = cycle + 3 * TURN_CYCLES;
+        while (cycle < limit && (channels & {armed[3], armed[2], armed[1], armed[0]}) != channels) @(posedge clk_core);
+        if (cycle >= limit) fail($sformatf("bench: channels %b not armed within three turns", channels));
+        wait_cycles(OTHER_SETTLE);
+        progress($sformatf("channels %b armed", channels));
+    endtask
+
+    // Six invalid words in a row give two consecutive bad slots at any phase
+    task automatic lose_signal(input int channel);
+        invalid_first[channel][0] = cycle + 60;
+        invalid_last[channel][0] = cycle + 60 + LOSS_WORDS - 1;
+        progress($sformatf("%0d invalid words on channel %0d from cycle %0d", LOSS_WORDS, channel, invalid_first[channel][0]));
+        wait_cycles(60 + LOSS_WORDS + 3 * 6 + 2 * PERMIT_LIMIT);
+    endtask
+
+    task automatic run_test_trip();
+        logic [3:0] channel_bit;
+        start_run(1'b0);
+        configure(4'hF, 0, 1'b1);
+        schedule_marker(16);
+        wait_armed(4'hF);
+        expect_latches(4'h0, 4'hF, "armed");
+
+        for (int c = 0; c < 4; c++) begin
+            channel_bit = 4'(1 << c);
+
+            // Trip one armed channel
+            progress($sformatf("test trip of channel %0d", c));
+            watched_rearm(32'(channel_bit) << 4, 4'hF, 1'b0);
+            judge_watch(channel_bit, 4'h0, WATCH_ALL, $sformatf("test trip of channel %0d", c));
+            expect_latches(channel_bit, ~channel_bit, $sformatf("after the test trip of channel %0d", c));
+            reg_expect(ADDR_REARM, 32'h0, "REARM after a test trip");
+
+            // Trip it again while its latch is set
+            watched_rearm(32'(channel_bit) << 4, 4'hF, 1'b0);
+            judge_watch(4'h0, 4'h0, WATCH_ALL, $sformatf("second test trip of channel %0d", c));
+
+            // Rearm it through bit c
+            watched_rearm(32'(channel_bit), 4'hF, 1'b0);
+            judge_watch(4'h0, channel_bit, WATCH_ALL, $sformatf("rearm of channel %0d", c));
+            expect_latches(4'h0, 4'hF, $sformatf("after the rearm of channel %0d", c));
+
+            // Rearm and test trip in one write
+            watched_rearm({24'h0, channel_bit, channel_bit}, 4'hF, 1'b0);
+            judge_watch(channel_bit, 4'h0, WATCH_ALL, $sformatf("rearm and test trip of channel %0d in one write", c));
+            expect_latches(channel_bit, ~channel_bit, $sformatf("after a rearm and test trip of channel %0d in one write", c));
+            watched_rearm(32'(channel_bit), 4'hF, 1'b0);
+            judge_watch(4'h0, channel_bit, WATCH_ALL, $sformatf("second rearm of channel %0d", c));
+        end
+
+        // Trip every channel in one write, with bready held low at random
+        progress("test trip of every channel in one write, with write responses held off");
+        axi_backpressure = 1'b1;
+        watched_rearm(32'hF0, 4'hF, 1'b0);
+        axi_backpressure = 1'b0;
+        judge_watch(4'hF, 4'h0, WATCH_ALL, "test trip of every channel");
+
+        // Rearm and trip every tripped channel
+        watched_rearm(32'hFF, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "rearm and test trip of every tripped channel");
+        expect_latches(4'hF, 4'h0, "after a rearm and test trip of every tripped channel");
+
+        // Leave out byte 0, so that neither a rearm nor a test trip acts
+        progress("REARM writes without byte 0");
+        watched_rearm(32'h0F, 4'b1110, 1'b0);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "rearm without byte 0");
+        expect_latches(4'hF, 4'h0, "after a rearm without byte 0");
+        watched_rearm(32'h0F, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'hF, WATCH_ALL, "rearm of every channel");
+        watched_rearm(32'hF0, 4'b1110, 1'b0);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip without byte 0");
+        expect_latches(4'h0, 4'hF, "after a test trip without byte 0");
+        reg_expect(ADDR_REARM, 32'h0, "REARM at the end");
+    endtask
+
+    task automatic run_test_trip_rearm();
+        logic [3:0] channel_bit;
+        int window;
+        start_run(1'b0);
+        configure(4'hF, 0, 1'b1);
+        schedule_marker(16);
+        wait_armed(4'hF);
+
+        // Trip on a threshold and by test, in both orders
+        for (int c = 0; c < 4; c++) begin
+            channel_bit = 4'(1 << c);
+            window = c + 1;
+            if (c % 2 == 0) begin
+                progress($sformatf("channel %0d: threshold trip of window %0d, then a test trip", c, window));
+                set_threshold(c, window, THRESHOLD_FLOOR);
+                wait_cycles(CONFIG_SETTLE);
+                if (!tripped[c]) fail($sformatf("bench: channel %0d did not trip at the threshold floor", c));
+                if (prm_permit[c] !== 1'b0) fail($sformatf("prm_permit[%0d] is %b after a threshold trip", c, prm_permit[c]));
+                hold_permits(channel_bit);
+                watched_rearm(32'(channel_bit) << 4, 4'hF, 1'b0);
+                judge_watch(4'h0, 4'h0, WATCH_ALL, $sformatf("test trip of channel %0d over its threshold trip", c));
+            end else begin
+                progress($sformatf("channel %0d: test trip, then a threshold trip of window %0d", c, window));
+                watched_rearm(32'(channel_bit) << 4, 4'hF, 1'b0);
+                judge_watch(channel_bit, 4'h0, WATCH_ALL, $sformatf("test trip of channel %0d", c));
+                hold_permits(channel_bit);
+                set_threshold(c, window, THRESHOLD_FLOOR);
+                wait_cycles(CONFIG_SETTLE);
+            end
+            expect_latches(channel_bit, ~channel_bit, $sformatf("channel %0d with a threshold trip and a test trip", c));
+
+            // Rearm against the standing threshold trip, which sets the latch again
+            if (c % 2 == 1) begin
+                progress($sformatf("rearm of channel %0d against its standing threshold trip", c));
+                steady_mask[c] = 1'b0;
+                permit_unchecked[c] = 1'b1;
+                reg_write(ADDR_REARM, 32'(channel_bit));
+                wait_cycles(OTHER_SETTLE);
+                if (prm_permit[c] !== 1'b0) fail($sformatf("prm_permit[%0d] is %b after a rearm against a standing threshold trip", c, prm_permit[c]));
+                expect_latches(channel_bit, ~channel_bit, $sformatf("channel %0d after a rearm against its threshold trip", c));
+                permit_unchecked[c] = 1'b0;
+                hold_permits(channel_bit);
+            end
+
+            // Remove the threshold trip, then clear the latch with one rearm
+            set_threshold(c, window, THRESHOLD_CEILING);
+            wait_cycles(CONFIG_SETTLE);
+            steady_mask[c] = 1'b0;
+            watched_rearm(32'(channel_bit), 4'hF, 1'b0);
+            judge_watch(4'h0, channel_bit, WATCH_ALL, $sformatf("one rearm of channel %0d", c));
+            expect_latches(4'h0, 4'hF, $sformatf("channel %0d after one rearm", c));
+        end
+
+        // Trip on loss of signal and by test, in both orders
+        for (int c = 0; c < 4; c++) begin
+            channel_bit = 4'(1 << c);
+            if (c % 2 == 1) begin
+                progress($sformatf("channel %0d: loss of signal, then a test trip", c));
+                lose_signal(c);
+                if (!tripped[c]) fail($sformatf("bench: channel %0d did not trip on loss of signal", c));
+                if (prm_permit[c] !== 1'b0) fail($sformatf("prm_permit[%0d] is %b after a loss of signal", c, prm_permit[c]));
+                hold_permits(channel_bit);
+                watched_rearm(32'(channel_bit) << 4, 4'hF, 1'b0);
+                judge_watch(4'h0, 4'h0, WATCH_ALL, $sformatf("test trip of channel %0d over its loss of signal", c));
+            end else begin
+                progress($sformatf("channel %0d: test trip, then loss of signal", c));
+                watched_rearm(32'(channel_bit) << 4, 4'hF, 1'b0);
+                judge_watch(channel_bit, 4'h0, WATCH_ALL, $sformatf("test trip of channel %0d", c));
+                hold_permits(channel_bit);
+                lose_signal(c);
+            end
+            expect_latches(channel_bit, ~channel_bit, $sformatf("channel %0d with a loss of signal and a test trip", c));
+            steady_mask[c] = 1'b0;
+            watched_rearm(32'(channel_bit), 4'hF, 1'b0);
+            judge_watch(4'h0, channel_bit, WATCH_ALL, $sformatf("one rearm of channel %0d", c));
+            expect_latches(4'h0, 4'hF, $sformatf("channel %0d after one rearm", c));
+        end
+    endtask
+
+    // One pair disabled before a test trip of every channel and the other pair after it, each write
+    // presented in the cycle after the last response. The tripped pair is rearmed while disabled, or else
+    // one of its channels while disarmed after the enable and the other once armed.
+    task automatic disable_around_test_trip(input logic [3:0] early_pair, input logic [3:0] late_pair, input bit rearm_disabled);
+        logic [3:0] first, rest;
+        first = late_pair & -late_pair;
+        rest = late_pair & ~first;
+        if (timer_position > 3 * 400) wait_slot(relative_turn() + 1, 100);
+        progress($sformatf("channels %b disabled before a test trip of every channel, channels %b after it", early_pair, late_pair));
+        hold_permits(early_pair);
+        watch_begin(1'b0);
+        reg_write(ADDR_CONTROL, {28'h0, late_pair});
+        watch_rearm(32'hF0, 4'hF);
+        reg_write(ADDR_CONTROL, 32'h0);
+        watch_end();
+        judge_watch(late_pair, 4'h0, WATCH_ALL, "test trip between the disables");
+        hold_permits(late_pair);
+        expect_latches(late_pair, early_pair, "every channel disabled");
+
+        // Trip the disabled channels
+        watched_rearm(32'hF0, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip with every channel disabled");
+        wait_cycles(300);
+        expect_latches(late_pair, early_pair, "every channel disabled, after their test trip");
+
+        // Rearm and trip every disabled channel in one write: the rearms act alone, and the permits hold
+        if (rearm_disabled) begin
+            progress("rearm and test trip of every disabled channel in one write");
+            watched_rearm(32'hFF, 4'hF, 1'b0);
+            judge_watch(4'h0, 4'h0, WATCH_ALL, "rearm and test trip with every channel disabled");
+            expect_latches(4'h0, early_pair, "every channel disabled, after a rearm and test trip");
+        end
+
+        // Enable every channel, which stays disarmed until its baseline is valid again
+        steady_mask = 4'h0;
+        reg_write(ADDR_CONTROL, 32'hF);
+        wait_cycles(OTHER_SETTLE);
+        if (rearm_disabled) begin
+            expect_latches(4'h0, 4'h0, "after the enable");
+            watched_rearm(32'hF0, 4'hF, 1'b0);
+            judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip after the enable, before the channels are armed");
+        end else begin
+            expect_latches(late_pair, 4'h0, "after the enable");
+            progress($sformatf("test trip of every channel and rearm of channel %0d, before the channels are armed", $clog2(first)));
+            watched_rearm(32'hF0 | 32'(first), 4'hF, 1'b0);
+            judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip and rearm after the enable, before the channels are armed");
+            expect_latches(rest, 4'h0, "after a test trip and rearm before the channels are armed");
+        end
+
+        // Arm again: a channel with its latch clear comes up, and one with its latch set waits for a rearm
+        wait_armed(4'hF);
+        if (rearm_disabled) begin
+            expect_latches(4'h0, 4'hF, "armed again, with no rearm since the one while disabled");
+        end else begin
+            expect_latches(rest, ~rest, "armed again");
+            watched_rearm({28'h0, rest}, 4'hF, 1'b0);
+            judge_watch(4'h0, rest, WATCH_ALL, "rearm once armed again");
+            expect_latches(4'h0, 4'hF, "after the rearm");
+        end
+    endtask
+
+    task automatic run_test_trip_disabled();
+        start_run(1'b0);
+        configure(4'hF, 0, 1'b1);
+
+        // Trip enabled channels that are not armed
+        progress("test trip of every channel before the first marker");
+        watched_rearm(32'hF0, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip before the first marker");
+        expect_latches(4'h0, 4'h0, "after a test trip before the first marker");
+        schedule_marker(16);
+        wait_slot(0, 300);
+        progress("test trip of every channel in the prologue");
+        watched_rearm(32'hF0, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip in the prologue");
+        expect_latches(4'h0, 4'h0, "after a test trip in the prologue");
+        wait_slot(1, 300);
+        progress("test trip of every channel in the first turn, before the baselines are valid");
+        watched_rearm(32'hF0, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip before the baselines are valid");
+        expect_latches(4'h0, 4'h0, "after a test trip before the baselines are valid");
+        wait_armed(4'hF);
+        expect_latches(4'h0, 4'hF, "armed with no rearm after the ignored test trips");
+
+        // Swap the pairs, so that every channel is disabled on both sides of a test trip
+        disable_around_test_trip(4'b0101, 4'b1010, 1'b1);
+        disable_around_test_trip(4'b1010, 4'b0101, 1'b0);
+    endtask
+
+    // AXI reset at a point of a write that test-trips one pair of channels and rearms the other
+    task automatic axi_reset_trial(input int offset);
+        logic [3:0] trip_pair, rearm_pair;
+        logic [31:0] value, data;
+        logic [1:0] response;
+        bit answered, seen;
+        real accepted, presented;
+        string outcome;
+        trip_pair = offset % 2 == 0 ? 4'b0011 : 4'b1100;
+        rearm_pair = ~trip_pair;
+
+        // Latch the pair to be rearmed and clear the other
+        reg_write(ADDR_REARM, {24'h0, rearm_pair, trip_pair});
+        wait_cycles(OTHER_SETTLE);
+        expect_latches(rearm_pair, trip_pair, "before an AXI reset in a REARM write");
+
+        value = {24'h0, trip_pair, rearm_pair};
+        for (int c = 0; c < 4; c++) permit_unchecked[c] = 1'b1;
+        axi_align();
+        presented = $realtime;
+        fork
+            axi_write_now(ADDR_REARM, value, 4'hF, response, answered, accepted);
+            begin
+                repeat (offset) axi_step();
+                pulse_axi_reset(4);
+            end
+        join
+        repeat (4) @(posedge clk_axi);
+        seen = axi_b_time > presented;
+        if (seen && axi_last_bresp !== OKAY) fail($sformatf("REARM write answered %0d around an AXI reset", axi_last_bresp));
+
+        // Check that both pairs follow the write, or neither
+        reg_read(ADDR_STATUS, data);
+        if (data[11:8] === trip_pair) begin
+            outcome = seen ? "answered and done" : "abandoned and done";
+            if (!answered) model_push_write(ADDR_REARM, value, 4'hF);
+        end else if (data[11:8] === rearm_pair) begin
+            outcome = "abandoned and not done";
+            if (seen) fail($sformatf("AXI reset %0d clk_axi cycles into a REARM write: answered, but the write was not done", offset));
+        end else begin
+            outcome = "done in part";
+            fail($sformatf("AXI reset %0d clk_axi cycles into a REARM write of %02h: trip latches %b, expected %b or %b", offset, value[7:0],
+                           data[11:8], trip_pair, rearm_pair));
+        end
+        wait_cycles(OTHER_SETTLE);
+        reg_read(ADDR_STATUS, data);
+        if (data[7:4] !== ~data[11:8]) fail($sformatf("permits %b against trip latches %b after an AXI reset", data[7:4], data[11:8]));
+        reg_expect_model(ADDR_STATUS, "after an AXI reset in a REARM write");
+        for (int c = 0; c < 4; c++) permit_unchecked[c] = 1'b0;
+        progress($sformatf("AXI reset %0d clk_axi cycles into a REARM write of %02h: %0s", offset, value[7:0], outcome));
+    endtask
+
+    // Core reset at an offset from a test trip of every armed channel, then a test trip in the first
+    // clk_axi cycle after the reset, unless the first write already waited for that cycle
+    task automatic core_reset_trial(input int offset);
+        logic [1:0] response, late_response;
+        bit answered, late_answered, after;
+        real accepted, late_accepted, released;
+        string outcome;
+        expect_latches(4'h0, 4'hF, "before a core reset around a test trip");
+        progress($sformatf("core reset %0d clk_core cycles from a test trip of every channel", offset));
+        watch_begin(1'b0);
+        fork
+            begin
+                if (offset < 0) begin
+                    repeat (-offset) @(posedge clk_core);
+                    #0.5;
+                end
+                axi_write_now(ADDR_REARM, 32'hF0, 4'hF, response, answered, accepted);
+                watch_accepted = accepted;
+                watch_responded = write_responded;
+            end
+            begin
+                if (offset > 0) repeat (offset) @(posedge clk_core);
+                #1;
+                rst_core_n = 1'b0;
+                repeat (8) @(posedge clk_core);
+                #1;
+                rst_core_n = 1'b1;
+                released = $realtime;
+            end
+        join
+        if (answered && accepted < released) begin
+            axi_write_now(ADDR_REARM, 32'hF0, 4'hF, late_response, late_answered, late_accepted);
+            if (!late_answered || late_response !== OKAY) fail($sformatf("test trip presented as the core reset ended answered %0d", late_response));
+            else progress("test trip in the first clk_axi cycle after the core reset: OKAY");
+        end
+        watch_end();
+
+        // Judge the response, and the fall where it came before the reset
+        after = judge_core_caught($sformatf("test trip, core reset at %0d", offset), answered, accepted, watch_responded, response);
+        if (answered && response === OKAY && watch_responded < core_fall_time)
+            judge_watch(4'hF, 4'h0, core_fall_time, "test trip answered before the core reset");
+        outcome = !answered ? "no response" : response === SLVERR ? "SLVERR" : response !== OKAY ? "other" :
+                  after ? "OKAY, accepted after the reset" : watch_responded < core_fall_time ? "OKAY before the reset" :
+                  "OKAY before the core followed the reset";
+        progress($sformatf("core reset %0d cycles from a test trip: %0s", offset, outcome));
+        expect_latches(4'h0, 4'h0, "after a core reset around a test trip");
+
+        // Enable and arm, which raises the permits with no rearm
+        reg_write(ADDR_CONTROL, 32'hF);
+        schedule_marker(16);
+        wait_armed(4'hF);
+        expect_latches(4'h0, 4'hF, "armed again after the core reset, with no rearm");
+    endtask
+
+    task automatic run_test_trip_reset();
+        start_run(1'b0);
+        configure(4'hF, 0, 1'b1);
+        schedule_marker(16);
+        wait_armed(4'hF);
+
+        // Reset the AXI slave at each point of a REARM write
+        for (int offset = 0; offset < 6; offset++) axi_reset_trial(offset);
+
+        // Reset the AXI slave with two latches set and no write
+        progress("AXI reset with two trip latches set");
+        watch_begin(1'b0);
+        pulse_axi_reset(4);
+        watch_end();
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "AXI reset with trip latches set");
+        reg_expect_model(ADDR_STATUS, "after an AXI reset with trip latches set");
+
+        // Trip in the first clk_axi cycle after an AXI reset
+        reg_write(ADDR_REARM, 32'hF);
+        wait_cycles(OTHER_SETTLE);
+        expect_latches(4'h0, 4'hF, "before the AXI reset");
+        progress("test trip of every channel in the first clk_axi cycle after an AXI reset");
+        pulse_axi_reset(4);
+        watched_rearm(32'hF0, 4'hF, 1'b1);
+        judge_watch(4'hF, 4'h0, WATCH_ALL, "test trip in the first cycle after an AXI reset");
+        expect_latches(4'hF, 4'h0, "after a test trip in the first cycle after an AXI reset");
+        watched_rearm(32'h0F, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'hF, WATCH_ALL, "rearm after the AXI reset");
+
+        // Reset the core around test trips
+        for (int k = 0; k < 6; k++) core_reset_trial(CORE_OFFSETS[k]);
+
+        // Apply both resets at their minimum lengths, then trip in the first clk_axi cycle after them
+        axi_align();
+        #0.5;
+        rst_core_n = 1'b0;
+        rst_axi_n = 1'b0;
+        progress("rst_core_n and rst_axi_n low together at their minimum lengths");
+        repeat (4) @(posedge clk_axi);
+        #1;
+        rst_core_n = 1'b1;
+        rst_axi_n = 1'b1;
+        progress("test trip of every channel in the first clk_axi cycle after both resets");
+        watched_rearm(32'hF0, 4'hF, 1'b1);
+        judge_watch(4'h0, 4'h0, WATCH_ALL, "test trip after both resets");
+        expect_latches(4'h0, 4'h0, "after both resets and a test trip");
+        reg_write(ADDR_CONTROL, 32'hF);
+        schedule_marker(16);
+        wait_armed(4'hF);
+        expect_latches(4'h0, 4'hF, "armed after both resets, with no rearm");
+
+        // Trip and rearm once armed again
+        watched_rearm(32'hF0, 4'hF, 1'b0);
+        judge_watch(4'hF, 4'h0, WATCH_ALL, "test trip after both resets and arming");
+        watched_rearm(32'h0F, 4'hF, 1'b0);
+        judge_watch(4'h0, 4'hF, WATCH_ALL, "rearm after both resets");
+    endtask
+
+    // ------------------------------------------------------------------
     // Run selection, watchdog and verdict
     // ------------------------------------------------------------------
 
@@ -3387,6 +3947,10 @@
             "invalid_samples": run_invalid_samples();
             "registers": run_registers();
             "turn_edges": run_turn_edges();
+            "test_trip": run_test_trip();
+            "test_trip_rearm": run_test_trip_rearm();
+            "test_trip_disabled": run_test_trip_disabled();
+            "test_trip_reset": run_test_trip_reset();
             default: fail($sformatf("unknown run %0s", test_name));
         endcase
         wait_cycles(20);
