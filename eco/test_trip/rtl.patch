--- a/rtl/blm_registers.sv
+++ b/rtl/blm_registers.sv
@@ -23,6 +23,7 @@
     output logic [11:0]                         window_turns,
     output logic [7:0]                          inject_turns,
     output logic [CHANNELS-1:0]                 rearm,
+    output logic [CHANNELS-1:0]                 test_trip,
 
     // Status
     input  logic                                sure,
@@ -173,8 +174,10 @@
             window_turns <= '0;
             inject_turns <= '0;
             rearm <= '0;
+            test_trip <= '0;
         end else begin
             rearm <= '0;
+            test_trip <= '0;
             if (request_start && request_write && top_region) begin
                 case (top_index)
                     6'd1: begin
@@ -198,6 +201,7 @@
                     6'd6: begin
                         if (request_strobe[0]) begin
                             rearm <= request_write_data[CHANNELS-1:0];
+                            test_trip <= request_write_data[4 +: CHANNELS];
                         end
                     end
                     default: begin
--- a/rtl/blm_running_sums.sv
+++ b/rtl/blm_running_sums.sv
@@ -28,6 +28,7 @@
 
     // Register access
     input  logic [CHANNELS-1:0]                                 rearm,
+    input  logic [CHANNELS-1:0]                                 test_trip,
     input  logic                                                config_write,
     input  logic                                                config_read,
     input  logic [1:0]                                          config_channel,
@@ -116,6 +117,7 @@
     logic [CHANNELS-1:0]                                 bad_previous;
     logic [CHANNELS-1:0]                                 signal_lost;
     logic [CHANNELS-1:0]                                 trip_detect;
+    logic [CHANNELS-1:0]                                 trip_set;
     logic [CHANNELS-1:0]                                 tripped_next;
     logic                                                turn_clock;
     logic [CHANNELS-1:0]                                 next_clock;
@@ -332,8 +334,10 @@
         end
     end
 
-    // Latch trips; a rearm in the cycle of a trip leaves the latch set
-    assign tripped_next = trip_detect | (tripped & ~rearm);
+    // Latch trips; a rearm in the cycle of a trip leaves the latch set.
+    // A test trip counts only while the channel is armed.
+    assign trip_set = trip_detect | (test_trip & armed);
+    assign tripped_next = trip_set | (tripped & ~rearm);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/blm_top.sv
+++ b/rtl/blm_top.sv
@@ -139,6 +139,7 @@
     logic [11:0]                                            window_turns;
     logic [7:0]                                             inject_turns;
     logic [CHANNELS-1:0]                                    rearm;
+    logic [CHANNELS-1:0]                                    test_trip;
     logic                                                   config_write;
     logic                                                   config_read;
     logic                                                   config_read_done;
@@ -392,6 +393,7 @@
         .unsure            (timer_unsure),
         .chan_enable       (chan_enable),
         .rearm             (rearm),
+        .test_trip         (test_trip),
         .config_write      (config_write),
         .config_read       (config_read),
         .config_channel    (config_channel),
@@ -506,6 +508,7 @@
         .window_turns         (window_turns),
         .inject_turns         (inject_turns),
         .rearm                (rearm),
+        .test_trip            (test_trip),
         .sure                 (timer_sure),
         .timing_error         (timing_error),
         .permits              (status_permits),
